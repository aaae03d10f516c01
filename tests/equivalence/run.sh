#!/bin/bash
# Sequential equivalence of the RTL at the default WINDOW_DEPTH against a reference commit
#
# Usage: tests/equivalence/run.sh [RTL_DIR]
# RTL_DIR defaults to rtl/. FROZEN names the reference commit, EQUIVALENCE_SECONDS limits the proof
# (default 1800). The reference was the frozen RTL, 9679dfb, until the two mends of 82fd844 changed
# the block's behaviour on purpose; it is now 92e30a4, the mended RTL that run r25 lays out. (The
# variable keeps its name.)
#
# Against 92e30a4 the check was seen to fail on a copy of rtl/ whose mof_csr.sv drives
# apb_pslverr with error | ready: "EQUIVALENCE FAIL: not equivalent" in 6 s. (A copy with
# error & ready passed: ABC proved it equal, so the error output is never high without ready.)
#
# Against 9679dfb the check was seen to fail on a copy of rtl/ in build/equivalence_bad whose refill limit was forced
# to the whole window at every depth (REFILL_LIMIT = WINDOW_DEPTH in mof.sv, mof_prefetch.sv and
# mof_window.sv). ABC found no proof and no counterexample, and overran its own limit after its
# retiming stage: "EQUIVALENCE FAIL: yosys-abc stopped with status 124 (124 is the hard limit of
# 2400 s)". The bench at depth 16 shows that copy differing from the model at rename in six runs.

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
frozen=${FROZEN:-92e30a4}
limit=${EQUIVALENCE_SECONDS:-1800}
work=build/equivalence
rm -rf "$work"
mkdir -p "$work/frozen" "$work/changed"

for tool in yosys yosys-abc git python3 timeout stdbuf; do
  if ! command -v "$tool" >/dev/null; then
    echo "EQUIVALENCE FAIL: $tool not found"
    exit 1
  fi
done

# both sets of sources
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for file in $files; do
  name=$(basename "$file")
  if ! git show "$frozen:$file" > "$work/frozen/$name" 2>/dev/null; then
    echo "EQUIVALENCE FAIL: $file is not in commit $frozen"
    exit 1
  fi
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "EQUIVALENCE FAIL: $rtl_dir/$name missing"
    exit 1
  fi
  cp "$rtl_dir/$name" "$work/changed/$name"
done

# One AIGER file per side. The macros are cut out, so their read data are free
# inputs shared by both sides and their pins are compared as outputs. Clock
# gates keep their latch model, and every flip-flop and latch is turned into
# logic on one global step, so that both clocks and the gated clocks may take
# any waveform.
for side in frozen changed; do
  sources=""
  for file in $files; do
    sources="$sources $work/$side/$(basename "$file")"
  done
  cat > "$work/$side.ys" <<EOF
read_slang $sources tb/fakeregfile_32x46.v tb/ICGx2_ASAP7_75t_L.v --top mof --blackboxed-module fakeregfile_32x46
hierarchy -top mof
proc
flatten
memory_map
expose -evert t:fakeregfile_32x46
opt_clean
select -assert-none t:fakeregfile_32x46
clk2fflogic
setundef -init -zero
setundef -undriven -zero
opt -fast
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -symbols $work/$side.aig
EOF
  if ! yosys -q -l "$work/$side.log" -s "$work/$side.ys" > /dev/null 2>&1; then
    tail -20 "$work/$side.log"
    echo "EQUIVALENCE FAIL: Yosys did not write the $side side"
    exit 1
  fi
done

# proof
# ABC's own limit is approximate, so a hard limit ten minutes later backs it
# up. Its log is line-buffered to keep the stages that ran before a kill.
status=0
timeout $((limit + 600)) stdbuf -oL yosys-abc -c "dsec -T $limit -v $work/frozen.aig $work/changed.aig" \
  > "$work/dsec.log" 2>&1 || status=$?
grep -E "Networks are" "$work/dsec.log" || true
if [ "$status" -ne 0 ]; then
  echo "EQUIVALENCE FAIL: yosys-abc stopped with status $status (124 is the hard limit of $((limit + 600)) s)"
  exit 1
fi
if grep -q "Networks are NOT EQUIVALENT" "$work/dsec.log"; then
  echo "EQUIVALENCE FAIL: not equivalent"
  exit 1
fi
if ! grep -q "Networks are equivalent" "$work/dsec.log"; then
  echo "EQUIVALENCE FAIL: undecided"
  exit 1
fi
echo "EQUIVALENCE PASS: $rtl_dir at the default depth against commit $frozen"
