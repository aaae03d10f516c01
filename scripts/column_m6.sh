#!/usr/bin/env bash
# M6 use over each macro column after global routing
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:?usage: column_m6.sh GLOBAL_ROUTED.odb}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }
COLUMN_M6_ODB=$odb openroad -no_init -exit scripts/column_m6.tcl
