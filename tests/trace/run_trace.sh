#!/bin/sh
# usage: run_trace.sh [--rtl DIR] [--spec DIR] [--build DIR] [--netlist FILE] [--blocks N]
#   --netlist puts a gate netlist of rdm_slice (for example build/rdm_slice/synth.v)
#   in place of the slice RTL on the restructured side. --blocks N runs only the
#   first N blocks of each workload.
set -eu

cd "$(dirname "$0")/../.."

rtl=rtl
spec=rtl_spec
build=build/trace/run
netlist=
blocks=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --spec) spec=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --blocks) blocks=$2; shift 2 ;;
    *) echo "run_trace.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "run_trace.sh: TRACE FAIL, $*" >&2
  exit 1
}

PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
PYTHON=${PYTHON:-python3}
VERILATOR=${VERILATOR:-verilator}
JOBS=${JOBS:-4}
OPT=${OPT:--O0}
TIMEOUT=${TIMEOUT:-7200}
kit=$PLATFORM_DIR/verilog/stdcell

command -v "$VERILATOR" >/dev/null || fail "$VERILATOR not found"
command -v "$PYTHON" >/dev/null || fail "$PYTHON not found"
command -v timeout >/dev/null || fail "timeout not found"
case $blocks in
  '' | *[!0-9]*) fail "--blocks takes a number, not $blocks" ;;
esac

start=$(date +%s)

# frozen copy intact and renamed
scripts/check_spec_frozen.sh --spec "$spec" || fail "$spec differs from its manifest"
mkdir -p "$build"
rm -rf "$build/obj"
$PYTHON scripts/make_spec_copy.py --spec "$spec" --rtl "$rtl" --out "$build/spec" \
  || fail "cannot make the renamed copy of $spec"

# both designs share one macro model, so the frozen one must be the current one
for model in "$spec"/model/*.sv; do
  cmp -s "$model" "$rtl/model/$(basename "$model")" || fail "$model differs from $rtl/model"
done

spec_files=$(cat "$build/spec/files.txt")
rtl_files="$rtl/rdm_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rdm_pkg\.sv$')"
cells=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
plusargs=

if [ -n "$netlist" ]; then
  [ -r "$netlist" ] || fail "cannot read $netlist"
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -r "$kit/asap7sc7p5t_$file.v" ] || fail "cannot read $kit/asap7sc7p5t_$file.v"
  done
  [ -r "$kit/empty.v" ] || fail "cannot read $kit/empty.v"

  # the flow can rewrite the netlist during a run, so the check works on a
  # copy and refuses one that was caught half written
  cp "$netlist" "$build/rdm_slice.v" || fail "cannot copy $netlist"
  grep -q '^module rdm_slice *(' "$build/rdm_slice.v" || fail "no module rdm_slice in $netlist"
  [ "$(tail -n 1 "$build/rdm_slice.v")" = endmodule ] || fail "$netlist does not end with endmodule"

  # a module that the netlist uses but does not declare would bind to the RTL
  # of the same name and hide the gates, so only kit cells and the RAM model
  # may come from outside
  awk '
    { sub(/\/\/.*/, "") }
    /^[[:space:]]*module[[:space:]]/ { name = $2; sub(/[(].*/, "", name); declared[name] = 1; next }
    /^[[:space:]]*(input|output|inout|wire|reg|assign|endmodule)([^A-Za-z0-9_$]|$)/ { next }
    /^[[:space:]]*[A-Za-z_\\][^[:space:]]*[[:space:]]+[^[:space:]]+[[:space:]]*\(/ { used[$1] = 1 }
    END {
      for (name in used) {
        if (!(name in declared) && name !~ /_ASAP7_75t_(R|L|SL)$/ && name != "fakeram7_64x256") {
          print name; undeclared++
        }
      }
      exit undeclared > 0
    }
  ' "$build/rdm_slice.v" >"$build/undeclared.txt" \
    || fail "$netlist uses modules it does not declare: $(head -5 "$build/undeclared.txt" | tr '\n' ' ')"
  rtl_files=$(echo "$rtl_files" | tr ' ' '\n' | grep -v '/rdm_slice\.sv$' | tr '\n' ' ')

  # the flow stitches the chains into the slice's scan_out, which the RTL ties low
  if grep -q -E '^[[:space:]]*SDF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)[[:space:]]' "$build/rdm_slice.v"; then
    plusargs=+stitched
    echo "run_trace.sh: $netlist has scan flops, so the slices' scan_out bits are not compared"
  fi

  # cell models: the kit repeats its UDPs in several files, so each is kept once
  awk '
    /^primitive / { name = $2; sub(/[[:space:]]*\(.*/, "", name); keep = !(name in seen) && name != "altos_dff"; seen[name] = 1 }
    keep { print }
    /^endprimitive/ { keep = 0 }
  ' "$kit"/asap7sc7p5t_*_RVT_TT_*.v >"$build/primitives.v"

  # Verilator turns the flop UDP into blocking assignments and evaluates the
  # flops that feed a clock gate enable ahead of the others, so their
  # successors would take the new data. The scan and X checks give every flop
  # output 10 ps instead, but a hierarchical block cannot contain delays, so
  # here the UDP is replaced by a module with a nonblocking assignment.
  cat >>"$build/primitives.v" <<'EOF'
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
EOF

  # the timing sections only feed the specify blocks, so they are dropped and
  # the delayed inputs follow the pins; the LVT and SLVT cells have the
  # function of the RVT models, which are the only ones the kit ships
  echo '`timescale 1ns / 1ps' >"$build/cells_R.v"
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$kit/asap7sc7p5t_$file.v"
  done | sed 's/^\([[:space:]]*\)altos_dff (/\1altos_dff flop (/' | awk '
      /^module / {
        line = $0; sub(/^module [^(]*\(/, "", line); gsub(/[);,]/, " ", line)
        split(line, names, " "); delete port; for (i in names) port[names[i]] = 1
        delete delayed
      }
      /^[[:space:]]*wire delayed_/ {
        line = $0; sub(/^[[:space:]]*wire/, "", line); gsub(/[;,]/, " ", line)
        split(line, names, " ")
        for (i in names) { pin = substr(names[i], 9); if (pin in port) delayed[pin] = 1 }
      }
      /^[[:space:]]*\/\/ Timing/ { skip = 1; for (pin in delayed) print "\tassign delayed_" pin " = " pin ";" }
      /^endmodule/ { skip = 0 }
      !skip { print }
    ' >>"$build/cells_R.v"
  grep -q '^[[:space:]]*altos_dff flop (' "$build/cells_R.v" || fail "no flop found in the kit models"
  grep -q '^[[:space:]]*altos_dff (' "$build/cells_R.v" && fail "a flop UDP is left in the kit models"
  grep -q 'assign delayed_ENA = ENA;' "$build/cells_R.v" || fail "no clock gate found in the kit models"
  cat "$kit/empty.v" >>"$build/cells_R.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$build/cells_R.v" >"$build/cells_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$build/cells_R.v" >"$build/cells_SL.v"
  cells="$build/rdm_slice.v $build/primitives.v $build/cells_R.v $build/cells_L.v $build/cells_SL.v"
fi

if [ "$blocks" -gt 0 ]; then
  plusargs="$plusargs +blocks=$blocks"
fi

# the generated C++ is large, so it is compiled without optimization to keep the build short
status=0
timeout "$TIMEOUT" $VERILATOR --binary --timing --hierarchical -j "$JOBS" --top-module trace_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=$OPT OPT_SLOW=$OPT OPT_GLOBAL=$OPT" \
  -Mdir "$build/obj" -o trace_tb tests/trace/trace.vlt \
  $rtl_files "$rtl"/model/*.sv $spec_files $cells \
  tests/trace/trace_source.sv tests/trace/trace_decoder.sv tests/trace/trace_ring.sv tests/trace/trace_tb.sv \
  >"$build/build.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -30 "$build/build.log" >&2
  [ $status -eq 124 ] && fail "the testbench build timed out after $TIMEOUT s"
  fail "the testbench does not build"
fi
built=$(date +%s)
echo "run_trace.sh: built in $((built - start)) s"

# both workloads at once, each must end with TRACE PASS
for workload in sustained conflict; do
  rm -f "$build/$workload.rc"
  (
    status=0
    timeout "$TIMEOUT" "$build/obj/trace_tb" +workload=$workload +cases=tests/cases $plusargs \
      >"$build/$workload.log" 2>&1 || status=$?
    echo $status >"$build/$workload.rc"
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
    if [ "$(cat "$build/$workload.rc" 2>/dev/null)" = 124 ]; then
      echo "TRACE FAIL $workload: the simulation timed out after $TIMEOUT s"
    elif ! grep -q "^TRACE FAIL" "$log"; then
      tail -5 "$log"
      echo "TRACE FAIL $workload: the simulation ended without a verdict"
    fi
    status=1
  fi
done

echo "run_trace.sh: $(($(date +%s) - start)) s in all"
exit $status
