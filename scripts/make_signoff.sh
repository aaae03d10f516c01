#!/usr/bin/env bash
# Rebuilds mof to GDS, runs signoff on it and the project's own checks; fails if any of them fails
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/mof/base
reports=build/flow/reports/asap7/mof/base
final=build/flow/results/asap7/mof/eco
mkdir -p build/make-signoff
failed=()

run() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/make-signoff/$name.log" 2>&1; then
    echo "== $name: pass"
    echo pass > "build/make-signoff/$name.status"
  else
    echo "== $name: FAIL (build/make-signoff/$name.log)"
    tail -5 "build/make-signoff/$name.log"
    echo fail > "build/make-signoff/$name.status"
  fi
}

# The flow must finish before anything else can run.
if ! scripts/flow_run.sh final 2>&1 | tee build/make-signoff/flow.log; then
  echo "make signoff: FAIL, the flow stopped (build/make-signoff/flow.log)"
  exit 1
fi

# signoff on ten cores, and the project's checks in two lanes beside it
rm -f build/make-signoff/*.status
checks="signoff views pin_order clock_tree rule_report vt_mix column_m6 scan_shift reset_xcheck throughput netlist"
run signoff signoff run signoff/mof.toml -j 10 --out build/signoff &
(
  run views scripts/handoff_views.sh $final build/views
  run pin_order scripts/pin_order.sh --check $final/6_final.odb handoff/mof_pin_order.csv
  CHECK_THREADS=2 run clock_tree scripts/clock_tree_report.sh $final/6_final.odb
  run rule_report scripts/rule_report.sh $final/6_final.odb
  run vt_mix scripts/vt_mix.sh $final/6_final.odb
  run column_m6 scripts/column_m6.sh $results/5_1_grt.odb
) &
(
  run scan_shift scripts/scan_shift.sh $final/6_final.v $reports/scan_chains.tsv
  run reset_xcheck scripts/reset_xcheck.sh
  run throughput scripts/throughput_depths.sh
  run netlist scripts/netlist.sh check
) &
wait

# A check without a status did not run to its end, and fails.
for check in $checks; do
  if [ "$(cat "build/make-signoff/$check.status" 2>/dev/null)" != pass ]; then
    failed+=("$check")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: FAIL in ${failed[*]}"
  exit 1
fi
echo "make signoff: all passed"
