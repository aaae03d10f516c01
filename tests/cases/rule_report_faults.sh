#!/usr/bin/env bash
# Bad copies of a routed database for the rule report, one per rule
set -euo pipefail

cd "$(dirname "$0")/../.."

odb=${1:?usage: rule_report_faults.sh ROUTED.odb OUTPUT_FOLDER}
out=${2:?usage: rule_report_faults.sh ROUTED.odb OUTPUT_FOLDER}
[ -s "$odb" ] || { echo "no database at $odb"; exit 1; }
mkdir -p "$out"

for fault in padding trunk track; do
  FAULT=$fault FAULT_ODB=$odb FAULT_OUT=$out/$fault.odb \
    openroad -no_init -threads 4 -exit tests/cases/rule_report_faults.tcl
done
