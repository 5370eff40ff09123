#!/bin/sh
# usage: run_reset.sh [--rtl DIR] [--build DIR] [--seeds "N ..."] [--modes "core ring"] [--dump]
#   --dump builds with VCD support and writes the state of the first 64 cycles
#   after the short reset to BUILD/MODE_SEED.vcd
set -eu

cd "$(dirname "$0")/../.."

rtl=rtl
build=build/reset
seeds=$(seq -s " " 1 24)
modes="core ring"
dump=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --dump) dump=1; shift ;;
    *) echo "run_reset.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "RESET FAIL $rtl: $*"
  exit 1
}

PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
VERILATOR=${VERILATOR:-verilator}
JOBS=${JOBS:-4}
OPT=${OPT:--O1}
TIMEOUT=${TIMEOUT:-3600}

command -v "$VERILATOR" >/dev/null || fail "$VERILATOR not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -r "$rtl/rdm_pkg.sv" ] || fail "no rdm_pkg.sv in $rtl"
cells=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -r "$cells" ] || fail "cannot read $cells"
[ -r tests/cases/short/count.hex ] || fail "no case files in tests/cases"
case " $seeds " in
  *" 0 "*) fail "seed 0 is the idle reference and is always run" ;;
esac

start=$(date +%s)
mkdir -p "$build"
rm -rf "$build/obj"

# random initial state and random X, so that a register without reset carries
# a different value in every seed
rtl_files="$rtl/rdm_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rdm_pkg\.sv$')"
trace_options=
defines=
if [ -n "$dump" ]; then
  trace_options=--trace
  defines=+define+RESET_DUMP
fi
status=0
timeout "$TIMEOUT" $VERILATOR --binary --timing -j "$JOBS" --top-module reset_tb \
  --x-assign unique --x-initial unique $trace_options $defines \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=$OPT OPT_SLOW=$OPT OPT_GLOBAL=$OPT" \
  -Mdir "$build/obj" -o reset_tb \
  $rtl_files "$rtl"/model/*.sv "$cells" tests/reset/reset_tb.sv \
  >"$build/build.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -30 "$build/build.log"
  fail "the testbench does not build"
fi
built=$(date +%s)
echo "run_reset.sh: built in $((built - start)) s"

# seed 0 has no traffic before the short reset and is the reference
run() {
  mode=$1
  seed=$2
  plus=
  [ -n "$dump" ] && plus="+dump=$build/${mode}_$seed.vcd"
  status=0
  timeout "$TIMEOUT" "$build/obj/reset_tb" +verilator+rand+reset+2 +verilator+seed+$((seed + 1)) \
    +work=$seed +short=$mode +trace="$build/${mode}_$seed.trace" $plus \
    >"$build/${mode}_$seed.log" 2>&1 || status=$?
  echo $status >"$build/${mode}_$seed.rc"
}

for mode in $modes; do
  running=0
  for seed in 0 $seeds; do
    run "$mode" "$seed" &
    running=$((running + 1))
    if [ $running -ge "$JOBS" ]; then
      wait
      running=0
    fi
  done
  wait
done
echo "run_reset.sh: simulated in $(($(date +%s) - built)) s"

status=0
for mode in $modes; do
  reference=$build/${mode}_0.trace
  for seed in 0 $seeds; do
    log=$build/${mode}_$seed.log
    trace=$build/${mode}_$seed.trace
    if [ "$(cat "$build/${mode}_$seed.rc")" != 0 ] || ! grep -q '^RESET RUN OK' "$log"; then
      grep -E '^(RESET|%Error)' "$log" | head -5
      echo "RESET FAIL $mode seed $seed: the run did not finish"
      status=1
      continue
    fi
    grep '^reset_tb:' "$log" | sed "s/^/  $mode seed $seed: /"
    [ "$seed" = 0 ] && continue
    if ! cmp -s "$reference" "$trace"; then
      first=$(diff "$reference" "$trace" | sed -n '2p' | cut -c1-160)
      echo "RESET FAIL $mode seed $seed: trace differs from the idle run, first at $first"
      status=1
    fi
  done
done

cycles=$(wc -l <"$build/$(echo $modes | cut -d' ' -f1)_0.trace")
if [ $status -eq 0 ]; then
  echo "RESET PASS $rtl: modes $modes, seeds 0 $seeds, $cycles cycles traced after each short reset, every output equal"
else
  echo "RESET FAIL $rtl: see above"
fi
echo "run_reset.sh: $(($(date +%s) - start)) s in all"
exit $status
