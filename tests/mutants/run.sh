#!/bin/sh
# Equivalence proofs of the mutant survivors that no bench run can catch
#
# usage: tests/mutants/run.sh [NAME ...]
# NAME is a pair-check mutation of mutate.py, or refill_POSITION_TAKEN for
# tail[POSITION] stuck at 1 in the window's term of at least TAKEN taken.
# Without names it proves the four survivors. It stops with an error as soon
# as one proof does not pass, including a time-out.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/mutants"
rtl="$root/rtl"
out=${MUTANT_PROOF_DIR:-$root/build/mutant-proofs}
limit=${MUTANT_PROOF_SECONDS:-3600}

for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

if [ $# -eq 0 ]; then
  set -- history_rs2_7 history_barrier_4 history_rd_we_0 refill_15_1
fi

mkdir -p "$out"

for name in "$@"; do
  work="$out/$name"
  rm -rf "$work"
  mkdir -p "$work"

  # harness and sources
  case "$name" in
    refill_*)
      position=$(echo "$name" | cut -d_ -f2)
      taken=$(echo "$name" | cut -d_ -f3)
      top=window_refill_check
      sources="$rtl/mof_clock_gate.sv $root/tb/ICGx2_ASAP7_75t_L.v $here/macro_read_model.sv $rtl/mof_sram_2p.sv $rtl/mof_buffer.sv $rtl/mof_prefetch.sv $rtl/mof_window.sv $rtl/mof_select.sv $here/window_refill_check.sv"
      defines="-D TERM_POSITION=$position -D TERM_TAKEN=$taken -D ABSTRACT_LEAVE"
      # The payload registers of the queue and window only carry data, so
      # they are cut to free values, and the selector's leave bits are cut
      # and held to what the selector check proves of them. That leaves no
      # gated clock, and one solver step is one clock cycle.
      clocks=""
      depth=2
      cut="flatten
hierarchy -top $top
cutpoint w:window.entry_data w:prefetch.queue_entry w:leave
opt_clean
select -assert-none t:\$dlatch"

      # selector check
      mkdir -p "$work/select"
      cat > "$work/select/proof.sby" <<EOT
[options]
mode prove
depth 1
timeout $limit

[engines]
smtbmc yices

[script]
read_slang --top select_leave_check --compat vcs --ignore-timing $rtl/mof_select.sv $here/select_leave_check.sv
prep -top select_leave_check
EOT
      (cd "$work/select" && sby -f proof.sby > sby.log 2>&1) || :
      if ! grep -q "DONE (PASS" "$work/select/sby.log"; then
        echo "$name: selector check did not pass ($work/select/sby.log)" >&2
        exit 1
      fi
      ;;
    *)
      python3 "$here/mutate.py" "$name" "$rtl/mof_pair_check.sv" "$work/mutant.sv"
      top=pair_check_miter
      sources="$rtl/mof_clock_gate.sv $root/tb/ICGx2_ASAP7_75t_L.v $here/macro_read_model.sv $rtl/mof_sram_2p.sv $rtl/mof_buffer.sv $rtl/mof_pair_check.sv $work/mutant.sv $here/pair_check_miter.sv"
      defines=""
      # The clock gates are simulated with their latches, and two solver
      # steps make one clock cycle.
      clocks="multiclock on"
      depth=3
      cut=""
      ;;
  esac

  # The helper invariants are inductive over one clock cycle.
  cat > "$work/proof.sby" <<EOT
[options]
mode prove
depth $depth
$clocks
timeout $limit

[engines]
smtbmc yices

[script]
read_slang --top $top --compat vcs --ignore-timing $defines $sources
prep -top $top
$cut
setundef -undriven -anyseq
setundef -zero -init
EOT

  start=$(date +%s)
  if ! (cd "$work" && sby -f proof.sby > sby.log 2>&1); then
    :
  fi
  seconds=$(( $(date +%s) - start ))
  if grep -q "DONE (PASS" "$work/sby.log"; then
    echo "$name: proved equivalent in $seconds s ($work/sby.log)"
  else
    echo "$name: NOT proved after $seconds s: $(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1) ($work/sby.log)" >&2
    exit 1
  fi
done
