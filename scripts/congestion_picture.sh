#!/usr/bin/env bash
# Global-route congestion map of a database, written to a PNG
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:?usage: congestion_picture.sh GRT.odb PICTURE.png}
png=${2:?usage: congestion_picture.sh GRT.odb PICTURE.png}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }

rm -f "$png"
QT_QPA_PLATFORM=offscreen CONGESTION_ODB=$odb CONGESTION_PNG=$png \
  openroad -no_init -exit scripts/congestion_picture.tcl
[ -s "$png" ] || { echo "FAIL no picture written to $png"; exit 1; }

# an 8-bit palette keeps the committed picture small
magick "$png" -resize 60% -colors 64 "PNG8:$png"
