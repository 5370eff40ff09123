#!/bin/sh
# usage: run.sh [--build DIR]
# proofs behind the top's surviving mutants 93, 105 and 27 and the slice's
# surviving mutant 6; each proof runs with its environment rule and again
# without it, where it must fail, so that a rule that makes the proof vacuous
# shows
set -eu

cd "$(dirname "$0")/../.."
build=build/proofs
[ "${1:-}" = "--build" ] && build=$2
TIMEOUT=${TIMEOUT:-900}
command -v sby >/dev/null || { echo "run.sh: PROOF FAIL, sby not found" >&2; exit 1; }

rm -rf "$build"
mkdir -p "$build"
cp rtl/*.sv tests/proofs/stubs.sv tests/proofs/arbiter_miter.sv "$build"/
patch -s -o "$build"/rdm_bank_arbiter_mutant.sv rtl/rdm_bank_arbiter.sv tests/proofs/m93_arbiter_mutant.patch
patch -s -o "$build"/rdm_bank_arbiter_m6.sv rtl/rdm_bank_arbiter.sv tests/proofs/m6_arbiter_mutant.patch
patch -s -o "$build"/combine_pending.sv rtl/rdm_combine.sv tests/proofs/m93_combine_pending.patch
sed 's/pending <= 3.d3);$/pending <= 3'"'"'d2);/' "$build"/combine_pending.sv >"$build"/combine_pending_tight.sv
# the free runs also drop the proof's lemmas, so that they fail on the
# property itself and not on a lemma that needs the rule
for mutant in 27 105; do
  patch -s -o "$build"/reorder_$mutant.sv rtl/rdm_reorder.sv tests/proofs/m${mutant}_reorder.patch
  sed -e 's/assume (!stream_open\[s\] || in_has\[s\]);/assume (1);/' -e '/^  \/\/ lemmas/,/^  end$/d' \
    "$build"/reorder_$mutant.sv >"$build"/reorder_${mutant}_free.sv
done

# name, engine, top, sources, extra read options, extra option
write_sby() {
  {
    printf '[options]\nmode prove\nmulticlock on\ntimeout %s\n%s\n\n[engines]\n%s\n\n[script]\n' "$TIMEOUT" "${6:-}" "$2"
    printf 'read_slang %s --top %s %s\n' "$4" "$3" "${5:-}"
    printf 'prep -top %s\nflatten\nsetundef -undriven -anyseq\nsetundef -init -zero\nopt_clean -purge\nrename -enumerate w:$* c:$*\nsplitnets\nopt_clean\n' "$3"
    printf '\n[files]\n'
    for file in $4; do printf '%s\n' "$file"; done
  } >"$build/$1.sby"
}

combine="rdm_pkg.sv stubs.sv rdm_lane_add.sv rdm_valid_bits.sv rdm_bank.sv rdm_bank_arbiter.sv rdm_dec_read.sv"
reorder="rdm_pkg.sv stubs.sv rdm_slot_store.sv rdm_free_list.sv rdm_close_fifo.sv rdm_head_copy.sv"
write_sby m93_miter "smtbmc yices" arbiter_miter "rdm_pkg.sv rdm_bank_arbiter.sv rdm_bank_arbiter_mutant.sv arbiter_miter.sv" "-G LIMIT_PENDING=1"
write_sby m93_miter_free "smtbmc yices" arbiter_miter "rdm_pkg.sv rdm_bank_arbiter.sv rdm_bank_arbiter_mutant.sv arbiter_miter.sv" "-G LIMIT_PENDING=0"
# the slice's mutant 6 acts only at pending = 4, which m93_pending excludes
write_sby m6_miter "smtbmc yices" arbiter_miter "rdm_pkg.sv rdm_bank_arbiter.sv rdm_bank_arbiter_m6.sv arbiter_miter.sv" "-G LIMIT_PENDING=1"
write_sby m6_miter_free "smtbmc yices" arbiter_miter "rdm_pkg.sv rdm_bank_arbiter.sv rdm_bank_arbiter_m6.sv arbiter_miter.sv" "-G LIMIT_PENDING=0"
write_sby m93_pending "abc pdr" rdm_combine "$combine combine_pending.sv"
write_sby m93_pending_tight "abc pdr" rdm_combine "$combine combine_pending_tight.sv"
write_sby m105 "abc pdr" rdm_reorder "$reorder reorder_105.sv"
write_sby m105_free "abc pdr" rdm_reorder "$reorder reorder_105_free.sv"
write_sby m27 "smtbmc yices" rdm_reorder "$reorder reorder_27.sv" "" "depth 10"
write_sby m27_free "smtbmc yices" rdm_reorder "$reorder reorder_27_free.sv" "" "depth 10"

# proof, expected verdict
failed=0
for job in m93_miter:PASS m93_miter_free:FAIL m93_pending:PASS m93_pending_tight:FAIL \
           m6_miter:PASS m6_miter_free:FAIL m105:PASS m105_free:FAIL m27:PASS m27_free:FAIL; do
  name=${job%%:*}
  expected=${job#*:}
  (cd "$build" && sby -f "$name.sby" >"$name.log" 2>&1) || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$build/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict=ERROR

  # sby ends in ERROR when pdr's counterexample cannot be turned into a
  # witness, although the engine itself returned FAIL
  if [ "$verdict" = ERROR ] && grep -q 'engine_0 (abc pdr) returned FAIL' "$build/$name.log"; then
    verdict=FAIL
  fi
  if [ "$verdict" = "$expected" ]; then
    echo "$name: $verdict as expected"
  else
    echo "$name: $verdict, expected $expected"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || { echo "run.sh: PROOF FAIL, $failed of 10 proofs" >&2; exit 1; }
echo "run.sh: PROOF PASS"
