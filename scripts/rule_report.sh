#!/usr/bin/env bash
# Rule report of the added manufacturability rules on the final layout
set -euo pipefail

# Seen to fail on copies of a clock-tree database made by
# tests/cases/rule_report_faults.sh: a cell moved against an OA222x2 (rule 1),
# a 10 um M3 wire on clk (rule 2, where a 0.1 um M2 stub on the root buffer's
# input passed) and M6 and M7 wires on reserved tracks (rule 3). Rules 2 and 3
# also fail on any database without routing, as they cannot be checked there.
cd "$(dirname "$0")/.."

odb=${1:?usage: rule_report.sh FINAL.odb}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }

RULE_REPORT_ODB=$odb openroad -no_init -threads ${CHECK_THREADS:-4} -exit scripts/rule_report.tcl
