#!/usr/bin/env bash
# Placement picture of a database, written to a PNG
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: layout_picture.sh DATABASE.odb PICTURE.png [TITLE] [WORK]"
odb=${1:?$usage}
png=${2:?$usage}
title=${3:-"mof, $(basename "$odb"): flip-flops by unit"}
work=${4:-build/picture}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }
def=$work/$(basename "$odb" .odb).def
mkdir -p "$work"

rm -f "$def"
echo "read_db $odb; write_def $def" | openroad -no_init -exit > "$work/write_def.log" 2>&1
[ -s "$def" ] || { echo "FAIL no DEF written, see $work/write_def.log"; exit 1; }
"${PYTHON_EXE:-python3}" scripts/layout_picture.py "$def" "$png" "$title" "$work"
