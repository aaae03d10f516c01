#!/usr/bin/env bash
# Pin order file of the block, generated from a final database.
#   pin_order.sh FINAL.odb OUT.csv SOURCE    writes the file
#   pin_order.sh --check FINAL.odb FILE.csv  fails unless FILE.csv is what
#                                            the database gives
# Seen to fail on a copy of r12b's final database with dec_uop[5] moved to
# the south edge, and with --check on a file with one position changed.
set -euo pipefail
cd "$(dirname "$0")/.."

check=0
if [ "${1:-}" = --check ]; then
  check=1
  shift
fi
odb=${1:?usage: pin_order.sh [--check] FINAL.odb FILE.csv [SOURCE]}
file=${2:?usage: pin_order.sh [--check] FINAL.odb FILE.csv [SOURCE]}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
if [ $check -eq 1 ]; then
  [ -s "$file" ] || { echo "FAIL no pin order file at $file"; exit 1; }
  # the committed file names its source in its second line
  source_name=$(sed -n '2s/^# from \(.*\); do not edit.*/\1/p' "$file")
  [ -n "$source_name" ] || { echo "FAIL $file names no source"; exit 1; }
  out=$work/pin_order.csv
else
  source_name=${3:?usage: pin_order.sh FINAL.odb OUT.csv SOURCE}
  out=$file
fi

PIN_ORDER_ODB=$odb PIN_ORDER_OUT=$out PIN_ORDER_SOURCE=$source_name \
  openroad -no_init -exit scripts/pin_order.tcl > "$work/log" 2>&1 || {
  grep -E '^(FAIL|pin order|\[ERROR)' "$work/log" || tail -5 "$work/log"
  echo "pin order: FAIL"
  exit 1
}
grep -E '^pin order' "$work/log"

if [ $check -eq 1 ]; then
  if ! diff -q <(grep -v '^#' "$file") <(grep -v '^#' "$out") > /dev/null; then
    diff <(grep -v '^#' "$file") <(grep -v '^#' "$out") | head -10  || true
    echo "pin order: FAIL $file differs from $odb"
    exit 1
  fi
  echo "pin order: $file agrees with $odb"
fi
