#!/usr/bin/env bash
# Holds a placed database and the flow's settings to the floorplan and scan targets
set -euo pipefail

# Seen to fail on a copy of the placed database with bank 0 half 1 turned MY
# and dec_uop[5] moved to the east edge: wrong orientation, pins not facing
# west, a 23.9 um channel, cells in a keep-out and a port off its edge. The
# chain walk failed on a copy of the clock-tree database with one scan input
# moved to its flip-flop's data net ("chains hold 9312 of 9314").
cd "$(dirname "$0")/.."

odb=${1:?usage: check_floorplan.sh PLACED.odb [SYNTHESIZED.odb]}
synth=${2:-$(dirname "$odb")/1_synth.odb}
for file in "$odb" "$synth"; do
  [ -s "$file" ] || { echo "FAIL no database at $file"; exit 1; }
done

settings=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" \
  print-DIE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  print-MIN_CLK_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y)
setting() {
  sed -n "s/^$1: //p" <<< "$settings"
}

CHECK_ODB=$odb CHECK_SYNTH_ODB=$synth \
  CHECK_DIE="$(setting DIE_AREA)" \
  CHECK_MIN_LAYER=$(setting MIN_ROUTING_LAYER) CHECK_MAX_LAYER=$(setting MAX_ROUTING_LAYER) \
  CHECK_CLOCK_LAYER=$(setting MIN_CLK_ROUTING_LAYER) \
  CHECK_HALO_X=$(setting MACRO_ROWS_HALO_X) CHECK_HALO_Y=$(setting MACRO_ROWS_HALO_Y) \
  openroad -no_init -threads ${CHECK_THREADS:-8} -exit scripts/check_floorplan.tcl
