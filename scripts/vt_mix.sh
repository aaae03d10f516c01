#!/usr/bin/env bash
# Threshold flavours and utilization of a placed or final database
set -euo pipefail

# Seen to fail with VT_MIX_SLVT_LIMIT=5 on the placed database, where SLVT
# is 8.3% of the instances, and on a path with no database.
cd "$(dirname "$0")/.."

odb=${1:?usage: vt_mix.sh DATABASE.odb}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }

VT_MIX_ODB=$odb VT_MIX_SLVT_LIMIT=${VT_MIX_SLVT_LIMIT:-25} \
  openroad -no_init -threads ${CHECK_THREADS:-4} -exit scripts/vt_mix.tcl
