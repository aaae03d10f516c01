#!/usr/bin/env bash
# Hand-off views of the final layout for chip integration
set -uo pipefail

# Seen to fail on r09's abstract without the pin dec_uop[17], and on r09's raw models with VDD and VSS as inputs.
cd "$(dirname "$0")/.."

final=${1:?usage: handoff_views.sh FINAL_DIR OUT_DIR}
out=${2:?usage: handoff_views.sh FINAL_DIR OUT_DIR}
for file in 6_final.odb 6_final.v 6_final.gds; do
  [ -s "$final/$file" ] || { echo "FAIL no $file in $final"; exit 1; }
done
mkdir -p "$out/logs"
rm -f "$out"/mof.* "$out"/mof_* "$out"/logs/*
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=()

timed() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/logs/$name.log" 2>&1; then
    echo "$name: $((SECONDS - start)) s"
  else
    echo "FAIL $name after $((SECONDS - start)) s ($out/logs/$name.log)"
    tail -5 "$out/logs/$name.log"
    failed+=("$name")
  fi
}

libraries=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" \
  print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES)
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

openroad_session() {
  local step=$1 corner=$2 variable
  case $corner in
    ss) variable=WC_NLDM_LIB_FILES ;;
    tt) variable=TC_NLDM_LIB_FILES ;;
    ff) variable=BC_NLDM_LIB_FILES ;;
  esac
  local libs
  libs=$(sed -n "s/^$variable: //p" <<< "$libraries")
  [ -n "$libs" ] || { echo "no Liberty files for $variable"; return 1; }
  HANDOFF_STEP=$step HANDOFF_CORNER=$corner HANDOFF_LIBS="$libs $macro_lib" \
    HANDOFF_ODB=$final/6_final.odb HANDOFF_OUT=$out HANDOFF_WORK=$work \
    HANDOFF_RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
    openroad -no_init -threads ${CHECK_THREADS:-4} -exit scripts/handoff_views.tcl
}

# layout and netlist
timed gds cp "$final/6_final.gds" "$out/mof.gds"
timed netlist cp "$final/6_final.v" "$out/mof.v"

# abstract, constraints and the slow corner's parasitics
timed layout openroad_session layout ss

# Each timing model is written in a session with that corner's Liberty
# alone. With several corners loaded the fast view got the slow corner's
# clock-to-output.
if [ -s "$out/mof.sdc" ]; then
  for corner in ss tt ff; do
    timed "model_$corner" openroad_session model $corner
  done
fi

# the models as the top reads them
for corner in ss tt ff; do
  echo "read_liberty $out/mof_$corner.lib"
done > "$work/read_models.tcl"
timed read_models openroad -no_init -exit "$work/read_models.tcl"

# every view present, and the same pins in each
views="mof.gds mof.lef mof.v mof.sdc mof_ss.lib mof_tt.lib mof_ff.lib mof_ss.spef mof_tt.spef mof_ff.spef"
for view in $views; do
  if [ ! -s "$out/$view" ]; then
    echo "FAIL $view is missing or empty"
    failed+=("$view")
  fi
done
timed pins tclsh scripts/handoff_pins.tcl "$out/mof.lef" "$out/mof.v" "$out"/mof_ss.lib "$out"/mof_tt.lib "$out"/mof_ff.lib
grep -E '^(FAIL|pins)' "$out/logs/pins.log"

if [ ${#failed[@]} -gt 0 ]; then
  echo "views: FAIL in ${failed[*]}"
  exit 1
fi
ls -l "$out"/mof*
echo "views: all written to $out"
