#!/bin/sh
# usage: scripts/xcheck_sim.sh [CASE_DIR]
#   Four-state run of the icefield_rdm RTL with Icarus: both resets, idle,
#   then the first block of CASE_DIR (default tests/cases/short).

name=xcheck
fail() {
  echo "FAIL $name: $*"
  exit 1
}

case_dir=${1:-tests/cases/short}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seq=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=${OUT_DIR:-build/checks/xcheck}
timeout_seconds=${TIMEOUT:-600}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -r "$seq" ] || fail "cannot read $seq"
[ -r rtl/model/fakeram7_64x256.sv ] || fail "cannot read rtl/model/fakeram7_64x256.sv"
[ -d "$case_dir" ] || fail "no case directory $case_dir"
files=$(python3 scripts/design_files.py designs/icefield_rdm.json) || fail "cannot read designs/icefield_rdm.json"
mkdir -p "$out" || fail "cannot make $out"

# the kit's clock gate; Icarus rejects some specify blocks of the same file,
# so the timing section is dropped and the delayed inputs follow the pins
awk '
  /^primitive altos_latch \(/ && !latch { keep = 1; latch = 1 }
  /^module ICGx1_ASAP7_75t_R / { keep = 1; module = 1 }
  module && /^[[:space:]]*\/\/ Timing/ {
    print "\tassign delayed_ENA = ENA;\n\tassign delayed_SE = SE;\n\tassign delayed_CLK = CLK;"
    keep = 0
  }
  keep { print }
  /^endprimitive/ && keep { keep = 0 }
  /^endmodule/ && module { print; module = 0 }
' "$seq" > "$out/clock_gate.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$out/clock_gate.v" && grep -q '^primitive altos_latch' "$out/clock_gate.v" \
  || fail "no ICGx1_ASAP7_75t_R model in $seq"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv $files \
  rtl/model/fakeram7_64x256.sv "$out/clock_gate.v" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/xcheck.vvp" ]; then
  grep -E 'error' "$out/compile.log" | head -n 20
  first=$(grep -m 1 -E ': error:|: syntax error|unpacked array parameters|packed array parameters' "$out/compile.log")
  [ -n "$first" ] || first=$(grep -m 1 . "$out/compile.log")
  fail "Icarus cannot compile the RTL ($(grep -c -E ': error:|array parameters are not supported' "$out/compile.log") errors, see $out/compile.log): $first"
fi

timeout "$timeout_seconds" vvp -n "$out/xcheck.vvp" +case="$case_dir" > "$out/run.log" 2>&1
status=$?
grep -v -E '^(VCD|WARNING: .*readmem)|finish called' "$out/run.log" | tail -n 20
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^PASS xcheck$' "$out/run.log" && exit 0
grep -q '^FAIL xcheck' "$out/run.log" || fail "no verdict in $out/run.log"
exit 1
