#!/usr/bin/env bash
# Runs the flow up to a stage; a step runs again only when the content of its inputs changed
set -euo pipefail

cd "$(dirname "$0")/.."

# A parallel make above must not reach the flow's own makefile, whose
# targets of one step depend on each other in order.
unset MAKEFLAGS MFLAGS MAKELEVEL
root=$(pwd)
target=${1:?usage: flow_run.sh netlist|synth|floorplan|place|place-timing|cts|grt|trunks|route|eco|final}

# MOF_FLOW_WORK gives a run a work folder of its own (scripts/netlist.sh
# synthesizes there); by default the flow works in build/flow.
work=$root/${MOF_FLOW_WORK:-build/flow}
work_home=
[ -n "${MOF_FLOW_WORK:-}" ] && work_home="WORK_HOME=$work"
results=$work/results/asap7/mof/base
keys=$work/keys
mkdir -p "$keys" build/flow/keys

# The platform sets its own list after the design's, so the list goes on the
# command line. DFFHQx4 has no scan twin; SDF cells stay out of synthesis
# only, so that repair can size the scan flip-flops later.
dont_use_common='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*'
dont_use_synth="$dont_use_common SDF*"

tools=$( (openroad -version; yosys -V) 2>/dev/null | sha256sum | cut -c1-64)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The flow reads the RTL list of design.json and nothing else there, so a
# change to its bench runs leaves every step as it is.
# Written whole and then moved into place, so that a flow run beside another
# (scripts/netlist.sh in its own folder) never reads it half written.
python3 -c 'import json; design = json.load(open("design.json"))
print(json.dumps({key: design.get(key) for key in ("top", "files", "inc", "flow")}, indent=1, sort_keys=True))' \
  > build/flow/keys/design.flow.json.$$
mv -f build/flow/keys/design.flow.json.$$ build/flow/keys/design.flow.json
common="flow/config.mk build/flow/keys/design.flow.json"
constraints="constraints/mof_func.sdc constraints/mof_flow.sdc /opt/signoff/sdc.tcl"

digest() {
  cat "$@" 2>/dev/null | sha256sum | cut -c1-64
}

# step NAME DONT_USE "ORFS TARGETS" "RESULT FILES" "INPUT FILES"
previous=$tools
variant=base
before_step=
step() {
  local name=$1 dont_use=$2 targets=$3 outputs=$4 inputs=$5
  local key out
  # The checkout's own path is left out of the key, so that a clone
  # elsewhere finds the steps of the same files up to date.
  local threads_arg= threads_key=
  if [ -n "${step_threads:-}" ]; then
    threads_arg="NUM_CORES=$step_threads"
    threads_key=" threads $step_threads"
  fi
  key=$( (echo "$name $dont_use ${targets//$root\//} $tools $previous$threads_key"; for file in $inputs; do echo "$file"; cat "$file"; done) | sha256sum | cut -c1-64)
  local missing=0
  for file in $outputs; do
    [ -s "$results/$file" ] || missing=1
  done
  if [ $missing -eq 0 ] && [ -f "$keys/$name.key" ] && [ "$(cat "$keys/$name.key")" = "$key" ]; then
    echo "flow: $name is up to date"
  else
    echo "flow: running $name"
    rm -f "$keys/$name.key"
    local start=$SECONDS
    if [ -n "$before_step" ]; then
      $before_step
    fi
    if [ "$name" = yosys ] && restore_netlist "$key"; then
      echo "flow: yosys restored from the committed netlist in flow/netlist (same key)"
    else
      make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
        FLOW_VARIANT=$variant DONT_USE_CELLS="$dont_use" $work_home $threads_arg $targets
    fi
    echo "flow: $name took $((SECONDS - start)) s"
    echo "$key" > "$keys/$name.key"
  fi
  # The next step depends on what this one wrote, not on how: a change
  # upstream that leaves the results the same reruns nothing after it.
  out=$(cd "$results" && digest $outputs)
  previous="$name $out"
}

# The committed synthesis result (flow/netlist, written by scripts/netlist.sh)
# stands for the yosys step when its key equals the step's key, which holds
# the tools' versions, the synthesis settings, the RTL and the canonical RTLIL.
# MOF_NETLIST=off synthesizes in every case.
netlist=$root/flow/netlist
restore_netlist() {
  local key=$1 committed sha
  [ "${MOF_NETLIST:-use}" = off ] && return 1
  [ -f "$netlist/manifest.txt" ] || return 1
  committed=$(sed -n 's/^yosys key: //p' "$netlist/manifest.txt")
  if [ "$committed" != "$key" ]; then
    echo "flow: the committed netlist has another key ($committed); synthesizing"
    return 1
  fi
  mkdir -p "$results" "$reports"
  gzip -dc "$netlist/mof_synth.v.gz" > "$results/1_2_yosys.v"
  cp "$netlist/synth_stat.txt" "$netlist/synth_check.txt" "$reports/"
  # as the flow's own yosys step does
  cp constraints/mof_flow.sdc "$results/1_2_yosys.sdc"
  for file in "$results/1_2_yosys.v" "$reports/synth_stat.txt" "$reports/synth_check.txt"; do
    sha=$(sha256sum < "$file" | cut -c1-64)
    if ! grep -qx "sha256 ${file##*/} $sha" "$netlist/manifest.txt"; then
      echo "flow: ${file##*/} from flow/netlist does not match its manifest" >&2
      rm -f "$results/1_2_yosys.v"
      exit 1
    fi
  done
  return 0
}
reports=$work/reports/asap7/mof/base

synth_inputs="$common flow/synth.mk $rtl"
floorplan_inputs="$common $constraints flow/floorplan.mk flow/tracks.tcl"
place_inputs="$common $constraints flow/place.mk flow/padding.tcl flow/supplies.tcl"
cts_inputs="$place_inputs flow/cts.mk flow/pre_cts.tcl flow/scan_stitch.tcl flow/post_cts.tcl flow/tracks.tcl flow/wires.tcl flow/trunks.tcl"
route_inputs="$cts_inputs flow/route.mk flow/pre_grt.tcl"
detail_inputs="$route_inputs flow/tracks.tcl flow/wires.tcl flow/trunks.tcl flow/trunk_stacks.tcl flow/trunk_stack_route.tcl flow/trunk_taps.tcl flow/route_trunks.tcl flow/detail_route.tcl"

# Floorplan repair, global placement, repair and detailed placement, the
# longest steps of the test command, run on 14 threads instead of the
# flow's 8: at 8 and at 14 each wrote the same database, byte for byte
# (runs/r18_ci_time.rst). The count is part of their keys.
place_threads=14

step canonicalize "$dont_use_synth" do-yosys-canonicalize 1_1_yosys_canonicalize.rtlil "$synth_inputs"
step yosys "$dont_use_synth" do-yosys 1_2_yosys.v "$synth_inputs"
[ "$target" = netlist ] && exit 0
step synth "$dont_use_synth" do-1_synth "1_synth.odb 1_synth.sdc" "$synth_inputs $constraints"
[ "$target" = synth ] && exit 0

step_threads=$place_threads step floorplan "$dont_use_common" do-2_1_floorplan "2_1_floorplan.odb 2_1_floorplan.sdc" \
  "$floorplan_inputs flow/pins.tcl flow/scan_swap.tcl"
step macros "$dont_use_common" do-2_2_floorplan_macro 2_2_floorplan_macro.odb "$floorplan_inputs flow/macros.tcl"
step tapcell "$dont_use_common" do-2_3_floorplan_tapcell 2_3_floorplan_tapcell.odb "$floorplan_inputs"
step pdn "$dont_use_common" "do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc" \
  "2_floorplan.odb 2_floorplan.sdc" "$floorplan_inputs flow/pdn.tcl flow/pdn_post.tcl"
[ "$target" = floorplan ] && exit 0

step global_place_skip_io "$dont_use_common" do-3_1_place_gp_skip_io 3_1_place_gp_skip_io.odb "$place_inputs"
step pin_place "$dont_use_common" do-3_2_place_iop 3_2_place_iop.odb "$place_inputs"
step_threads=$place_threads step global_place "$dont_use_common" do-3_3_place_gp 3_3_place_gp.odb "$place_inputs"
step_threads=$place_threads step repair "$dont_use_common" do-3_4_place_resized 3_4_place_resized.odb "$place_inputs"
step_threads=$place_threads step detail_place "$dont_use_common" "do-3_5_place_dp do-3_place do-3_place.sdc" "3_place.odb 3_place.sdc" "$place_inputs"
[ "$target" = place ] && exit 0

# Timing repair after placement is a trial stage of its own: the clock
# tree starts from 3_place.odb and repairs every endpoint once it is built.
if [ "$target" = place-timing ]; then
  step repair_timing "$dont_use_common" do-3_6_place_repair_timing 3_6_place_repair_timing.odb "$place_inputs"
  exit 0
fi

step cts "$dont_use_common" "do-4_1_cts do-4_cts" "4_cts.odb 4_cts.sdc" "$cts_inputs"
[ "$target" = cts ] && exit 0

step global_route "$dont_use_common" do-5_1_grt "5_1_grt.odb 5_1_grt.sdc" "$route_inputs"
[ "$target" = grt ] && exit 0

# The clock trunks are built ahead of the other nets, in four sessions
# (flow/trunks.tcl): stacks from each pin to a pad on M6, the stacks routed,
# access to the taps that their M6 metal gives the trunks, and the trunks
# routed between the taps. Detailed routing then holds them.
trunk_inputs="$route_inputs flow/tracks.tcl flow/wires.tcl flow/trunks.tcl"
step trunk_stacks "$dont_use_common" "RUN_SCRIPT=$root/flow/trunk_stacks.tcl RUN_LOG_NAME_STEM=5_2_stacks run" \
  5_2_stacks.odb "$trunk_inputs flow/trunk_stacks.tcl"
step trunk_stack_route "$dont_use_common" "RUN_SCRIPT=$root/flow/trunk_stack_route.tcl RUN_LOG_NAME_STEM=5_2_stack_route run" \
  5_2_taps.odb "$trunk_inputs flow/trunk_stack_route.tcl"
step trunk_taps "$dont_use_common" "RUN_SCRIPT=$root/flow/trunk_taps.tcl RUN_LOG_NAME_STEM=5_2_taps run" \
  5_2_taps_access.odb "$trunk_inputs flow/trunk_taps.tcl"
step trunks "$dont_use_common" "RUN_SCRIPT=$root/flow/route_trunks.tcl RUN_LOG_NAME_STEM=5_2_trunks run" \
  5_2_trunks.odb "$trunk_inputs flow/route_trunks.tcl"
[ "$target" = trunks ] && exit 0
step detail_route "$dont_use_common" "RUN_SCRIPT=$root/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route run" \
  5_2_route.odb "$detail_inputs"
[ "$target" = route ] && exit 0

# The ECO on the routed database and every step after it run in the variant
# eco, so that the router's own database stays as it was written and the
# ECO can be run again from it.
routed=$results
variant=eco
results=$work/results/asap7/mof/eco
start_eco() {
  mkdir -p "$results"
  cp "$routed/5_2_route.odb" "$routed/5_1_grt.sdc" "$results/"
}
before_step=start_eco
step eco_repair "$dont_use_common" "RUN_SCRIPT=$root/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco run" \
  5_2_eco.odb "$detail_inputs flow/eco.tcl"
before_step=
step eco_route "$dont_use_common" "RUN_SCRIPT=$root/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route run" \
  5_2_eco_route.odb "$detail_inputs flow/eco.tcl flow/eco_route.tcl flow/wires.tcl flow/trunk_restore.tcl"
# Fixes that need no new routing: the trunks' wiring and threshold-voltage swaps.
step eco_fix "$dont_use_common" "RUN_SCRIPT=$root/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_2_eco_fix run" \
  5_2_eco_fix.odb "$detail_inputs flow/eco.tcl flow/eco_route.tcl flow/wires.tcl flow/trunk_restore.tcl flow/eco_fix.tcl"
# The nets that the router's checker marks beside a trunk, taken up, then
# routed again in a session of their own.
step eco_clean "$dont_use_common" "RUN_SCRIPT=$root/flow/eco_clean.tcl RUN_LOG_NAME_STEM=5_2_eco_clean run" \
  "5_2_eco_clean.odb 5_2_eco_clean_nets.txt" "$detail_inputs flow/eco.tcl flow/eco_route.tcl flow/wires.tcl flow/trunk_restore.tcl flow/eco_fix.tcl flow/eco_clean.tcl"
step eco_clean_route "$dont_use_common" "RUN_SCRIPT=$root/flow/eco_clean_route.tcl RUN_LOG_NAME_STEM=5_2_eco_clean_route run" \
  5_2_eco_clean_route.odb "$detail_inputs flow/eco.tcl flow/eco_route.tcl flow/wires.tcl flow/trunk_restore.tcl flow/eco_fix.tcl flow/eco_clean.tcl flow/eco_clean_route.tcl"
# The router's patches that still face a trunk's corner, left out or moved
eco_inputs="$detail_inputs flow/eco.tcl flow/eco_route.tcl flow/wires.tcl flow/trunk_restore.tcl flow/eco_fix.tcl flow/eco_clean.tcl flow/eco_clean_route.tcl flow/wire_edit.tcl flow/drc_check.tcl flow/eco_corner.tcl"
step eco_corner "$dont_use_common" "RUN_SCRIPT=$root/flow/eco_corner.tcl RUN_LOG_NAME_STEM=5_2_eco_corner run" \
  5_2_route.odb "$eco_inputs"
[ "$target" = eco ] && exit 0

step final "$dont_use_common" \
  "do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
  "6_final.odb 6_final.def 6_final.v 6_final.gds" "$eco_inputs flow/final.tcl"
[ "$target" = final ] && exit 0

echo "flow: unknown stage $target" >&2
exit 2
