#!/usr/bin/env bash
# Core clock insertion delay and skew on the routed layout at SS, TT and FF
set -euo pipefail

# Seen to fail on a clock-tree database without routing (estimate only),
# with CLOCK_TREE_MAX_INSERTION=180 at SS and TT, and on a database whose
# macro clock pins had been left off the tree (32 sinks without an
# arrival). CLOCK_TREE_MAX_SKEW sets the skew limit in the same way.
cd "$(dirname "$0")/.."

estimate=0
if [ "${1:-}" = --estimate ]; then
  estimate=1
  shift
fi
odb=${1:?usage: clock_tree_report.sh [--estimate] ROUTED.odb}
[ -s "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }

libraries=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" \
  print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES)
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one session per corner, each with its own Liberty only
failed=""
for corner in SS TT FF; do
  case $corner in
    SS) variable=WC_NLDM_LIB_FILES ;;
    TT) variable=TC_NLDM_LIB_FILES ;;
    FF) variable=BC_NLDM_LIB_FILES ;;
  esac
  libs=$(sed -n "s/^$variable: //p" <<< "$libraries")
  if [ -z "$libs" ]; then
    echo "FAIL $corner: no Liberty files for $variable"
    failed="$failed $corner"
    continue
  fi
  CLOCK_TREE_ODB=$odb CLOCK_TREE_CORNER=$corner CLOCK_TREE_LIBS="$libs $macro_lib" \
    CLOCK_TREE_SPEF=$work/$corner.spef CLOCK_TREE_ESTIMATE=$estimate \
    CLOCK_TREE_MAX_INSERTION=${CLOCK_TREE_MAX_INSERTION:-350} CLOCK_TREE_MAX_SKEW=${CLOCK_TREE_MAX_SKEW:-80} \
    openroad -no_init -threads ${CHECK_THREADS:-4} -exit scripts/clock_tree_report.tcl > "$work/$corner.log" 2>&1 \
    || failed="$failed $corner"
  grep -E "^(FAIL |$corner: |  )" "$work/$corner.log" || true
  if ! grep -qE "^$corner: (passed|[0-9]+ failures)" "$work/$corner.log"; then
    echo "FAIL $corner: the session ended early"
    tail -5 "$work/$corner.log"
    failed="$failed $corner"
  fi
done

if [ -n "$failed" ]; then
  echo "clock tree report: failed at$failed"
  exit 1
fi
echo "clock tree report: passed"
