#!/bin/sh
# usage: run_trace.sh [--rtl DIR] [--spec DIR] [--build DIR]
set -eu

cd "$(dirname "$0")/../.."

rtl=rtl
spec=rtl_spec
build=build/trace/run
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --spec) spec=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "run_trace.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
PYTHON=${PYTHON:-python3}
VERILATOR=${VERILATOR:-verilator}
JOBS=${JOBS:-4}
OPT=${OPT:--O0}
kit_cells=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

start=$(date +%s)

# frozen copy intact and renamed
scripts/check_spec_frozen.sh --spec "$spec"
mkdir -p "$build"
rm -rf "$build/obj"
$PYTHON scripts/make_spec_copy.py --spec "$spec" --rtl "$rtl" --out "$build/spec"

# both designs share one macro model, so the frozen one must be the current one
for model in "$spec"/model/*.sv; do
  if ! cmp -s "$model" "$rtl/model/$(basename "$model")"; then
    echo "run_trace.sh: TRACE FAIL, $model differs from $rtl/model" >&2
    exit 1
  fi
done

spec_files=$(cat "$build/spec/files.txt")
rtl_files="$rtl/rdm_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rdm_pkg\.sv$')"

# the generated C++ is large, so it is compiled without optimization to keep the build short
$VERILATOR --binary --timing --hierarchical -j "$JOBS" --top-module trace_tb -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=$OPT OPT_SLOW=$OPT OPT_GLOBAL=$OPT" \
  -Mdir "$build/obj" -o trace_tb tests/trace/trace.vlt \
  $rtl_files "$rtl"/model/*.sv $spec_files "$kit_cells" \
  tests/trace/trace_source.sv tests/trace/trace_decoder.sv tests/trace/trace_ring.sv tests/trace/trace_tb.sv \
  >"$build/build.log" 2>&1 || {
  tail -30 "$build/build.log" >&2
  echo "run_trace.sh: TRACE FAIL, the testbench does not build" >&2
  exit 1
}
built=$(date +%s)
echo "run_trace.sh: built in $((built - start)) s"

# both workloads at once, each must end with TRACE PASS
for workload in sustained conflict; do
  rm -f "$build/$workload.rc"
  (
    "$build/obj/trace_tb" +workload=$workload +cases=tests/cases >"$build/$workload.log" 2>&1
    echo $? >"$build/$workload.rc"
  ) &
done
wait
echo "run_trace.sh: simulated in $(($(date +%s) - built)) s"

status=0
for workload in sustained conflict; do
  log=$build/$workload.log
  if [ "$(cat "$build/$workload.rc" 2>/dev/null)" = 0 ] && grep -q "^TRACE PASS" "$log" \
    && ! grep -q "^TRACE FAIL" "$log"; then
    grep "^TRACE PASS" "$log"
  else
    grep -E "^(MISMATCH|TRACE|ERROR|%Error)" "$log" | head -20
    if ! grep -q "^TRACE FAIL" "$log"; then
      tail -5 "$log"
      echo "TRACE FAIL $workload: the simulation ended without a verdict"
    fi
    status=1
  fi
done

echo "run_trace.sh: $(($(date +%s) - start)) s in all"
exit $status
