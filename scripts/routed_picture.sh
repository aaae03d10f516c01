#!/usr/bin/env bash
# Picture of the routed layout, written to a PNG
set -euo pipefail
cd "$(dirname "$0")/.."

gds=${1:?usage: routed_picture.sh FINAL.gds PICTURE.png}
png=${2:?usage: routed_picture.sh FINAL.gds PICTURE.png}
[ -s "$gds" ] || { echo "FAIL no layout at $gds"; exit 1; }

"${PYTHON_EXE:-python3}" scripts/routed_picture.py "$gds" "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp" "$png"
