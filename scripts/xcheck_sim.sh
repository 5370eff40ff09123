#!/bin/sh
# usage: scripts/xcheck_sim.sh [CASE_DIR]
#   Four-state run of icefield_rdm with Icarus: both resets, idle, then the
#   first block of CASE_DIR (default tests/cases/short). Icarus 13 cannot
#   elaborate the slice RTL, so each rdm_slice is its synthesized netlist
#   (SLICE_NETLIST, default build/rdm_slice/synth.v, made by make synth-slice
#   when missing) on the kit's cell models, and the rest of the top is RTL.

name=xcheck
fail() {
  echo "FAIL $name: $*"
  exit 1
}

case_dir=${1:-tests/cases/short}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
kit=$platform/verilog/stdcell
out=${OUT_DIR:-build/checks/xcheck}

# tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v timeout >/dev/null || fail "timeout not found"
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -r "$kit/asap7sc7p5t_$file.v" ] || fail "cannot read $kit/asap7sc7p5t_$file.v"
done
[ -r "$kit/empty.v" ] || fail "cannot read $kit/empty.v"
[ -r rtl/model/fakeram7_64x256.sv ] || fail "cannot read rtl/model/fakeram7_64x256.sv"
[ -r tests/xcheck/xcheck_tb.sv ] || fail "cannot read tests/xcheck/xcheck_tb.sv"
[ -d "$case_dir" ] || fail "no case directory $case_dir"
top_files=$(python3 scripts/design_files.py designs/icefield_rdm.json) || fail "cannot read designs/icefield_rdm.json"
slice_files=$(python3 scripts/design_files.py designs/rdm_slice.json) || fail "cannot read designs/rdm_slice.json"
mkdir -p "$out" || fail "cannot make $out"

# slice netlist
netlist=${SLICE_NETLIST:-build/rdm_slice/synth.v}
if [ ! -e "$netlist" ] && [ -z "$SLICE_NETLIST" ]; then
  command -v make >/dev/null || fail "make not found"
  echo "no $netlist, running make synth-slice"
  make synth-slice THREADS=2 > "$out/synth.log" 2>&1 || fail "make synth-slice failed, see $out/synth.log"
fi
[ -r "$netlist" ] || fail "cannot read $netlist"

# the flow can rewrite the netlist during a run, so the check works on a
# copy and refuses one that was caught half written
cp "$netlist" "$out/rdm_slice.v" || fail "cannot copy $netlist"
grep -q '^module rdm_slice *(' "$out/rdm_slice.v" || fail "no module rdm_slice in $netlist"
[ "$(tail -n 1 "$out/rdm_slice.v")" = endmodule ] || fail "$netlist does not end with endmodule"

# top RTL without the slice, keeping the slice files that it also uses
rtl=
for file in $top_files; do
  case " $slice_files " in
    *" $file "*) ;;
    *) rtl="$rtl $file" ;;
  esac
done
[ -n "$rtl" ] || fail "no top RTL outside the slice"
shared=
for file in $slice_files; do
  for unit in $(sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' "$file"); do
    if [ "$unit" != rdm_slice ] && grep -q -w "$unit" $rtl; then
      shared="$shared $file"
      break
    fi
  done
done

# cell models: the kit repeats its UDPs in several files, so each is kept once
awk '
  /^primitive / { name = $2; sub(/[[:space:]]*\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
  keep { print }
  /^endprimitive/ { keep = 0 }
' "$kit"/asap7sc7p5t_*_RVT_TT_*.v > "$out/primitives.v"
grep -q '^primitive altos_dff ' "$out/primitives.v" || fail "no flop primitive in the kit models"

# Icarus rejects some of the kit's specify blocks, so each timing section is
# dropped and the function reads the pins in place of the delayed inputs of
# the timing checks. Gated flops see their clock edge a few deltas after
# flops on the root clock, and with zero-delay outputs they would take the
# new data, so every flop output is given 10 ps. The kit ships RVT models
# only, and the LVT and SLVT cells have the same function, so the models are
# also written under their names.
echo '`timescale 1ns / 1ps' > "$out/cells_R.v"
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$kit/asap7sc7p5t_$file.v"
done | sed 's/^\([[:space:]]*\)buf (\(QN\{0,1\}\), int_fwire_\(IQN\{0,1\}\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
  | awk '
    /^[[:space:]]*wire delayed_[A-Za-z]*(, delayed_[A-Za-z]*)*;/ { next }
    /^[[:space:]]*\/\/ Timing/ { skip = 1 }
    /^endmodule/ { skip = 0 }
    !skip { gsub(/delayed_/, ""); print }
  ' >> "$out/cells_R.v"
grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$out/cells_R.v" || fail "no flop output found in the kit models"
grep -q '^module ICGx1_ASAP7_75t_R' "$out/cells_R.v" || fail "no clock gate found in the kit models"
grep -q -E 'specify|delayed_' "$out/cells_R.v" && fail "timing checks are left in $out/cells_R.v"
cat "$kit/empty.v" >> "$out/cells_R.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v" > "$out/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_R.v" > "$out/cells_SL.v"

# compile, then simulate in what is left of the time limit
iverilog -V 2>&1 | head -n 1
timeout_seconds=${TIMEOUT:-540}
start=$(date +%s)
rm -f "$out/xcheck.vvp" "$out/run.log"
timeout "$timeout_seconds" iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv \
  $shared $rtl "$out/rdm_slice.v" rtl/model/fakeram7_64x256.sv \
  "$out/primitives.v" "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $timeout_seconds s"
compiled=$(date +%s)
echo "compile $((compiled - start)) s"
if [ $status -ne 0 ] || [ ! -s "$out/xcheck.vvp" ]; then
  grep -E 'error' "$out/compile.log" | head -n 20
  first=$(grep -m 1 -E ': error:|: syntax error|: sorry: .*not supported' "$out/compile.log")
  [ -n "$first" ] || first=$(grep -m 1 . "$out/compile.log")
  fail "Icarus cannot compile the design ($(grep -c -E ': error:' "$out/compile.log") errors, see $out/compile.log): $first"
fi

left=$((timeout_seconds - (compiled - start)))
[ $left -gt 0 ] || fail "no time left to simulate within $timeout_seconds s"
timeout "$left" vvp -n "$out/xcheck.vvp" +case="$case_dir" > "$out/run.log" 2>&1
status=$?
echo "simulation $(($(date +%s) - compiled)) s"
grep -v -E '^(VCD|WARNING: .*readmem)|finish called' "$out/run.log" | tail -n 20
[ $status -eq 124 ] && fail "simulation timed out, $timeout_seconds s in all"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^PASS xcheck$' "$out/run.log" && exit 0
grep -q '^FAIL xcheck' "$out/run.log" || fail "no verdict in $out/run.log"
exit 1
