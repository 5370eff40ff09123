# Icefield-RDM

Icefield-RDM is the rate de-matcher and soft combiner of an NR uplink LDPC
receiver. It takes 16 descrambled 6-bit LLRs per cycle from the demapper,
undoes the bit interleaving and bit selection of TS 38.212 (5.4.2.1 and
5.4.2.2), and adds every LLR with 8-bit saturation into a soft buffer of two
halves, so that the decoder reads one code block while the next one is
combined. It is built in ASAP7 at 983.04 MHz as one top level (`icefield_rdm`,
1,431.0 x 238.4 um) with eight hardened slices (`rdm_slice`, 170.0 x 183.3
um, four 64 x 256 SRAMs each).

<img src="runs/pictures/slice_route_11.png" width="300" alt="routed slice, route-slice-11"> <img src="runs/pictures/top_route_11.png" width="600" alt="routed top, route-top-11">

Two revisions are delivered. Revision A clips every soft value to -128 to
127. Revision B, for decoders that store sign-magnitude LLRs, clips to -127
to 127 and reads 1 in the ring's REVISION field; it is a functional ECO on
revision A's routed databases (see the specification's section Revisions
and the integration notes).

Both levels are signed off in both revisions. Every layout was
built again from committed files on a new machine (`make gds` at e99128d,
runs/machine_rebuild.rst). `signoff` gives SIGNOFF PASS on revision A's
final slice layout, with 28 checks passing, setup +9.4 ps, hold +7.8 ps and
33.984 mW (signoff-slice-14, files of e99128d), and on revision B's slice,
patched into that layout by the ECO stage (eco-revb-17: 256 cells added,
none moved), with 29 checks passing (signoff-revb-slice-7, files of
e99128d; again with the files of 099db83, signoff-revb-slice-8, whose
mutant check leaves only the proved survivor 7). The top `icefield_rdm` was
built again to its final layout (final-top-8) and is signed off: SIGNOFF
PASS with 29 checks passing, setup +8.8 ps, hold +2.5 ps, port skew
24.7 ps, 292.44 mW (signoff-top-10, files of b37ce42). Revision B's top ECO
completed on it (eco-revb-top-4: 2 cells added, 1 removed, none moved) and
its views are written (views-revb-top-1); SIGNOFF PASS with 30 checks
passing, frozen and the ECO goal among them, setup +8.8 ps, hold +2.5 ps,
290.84 mW (signoff-revb-top-3, files of 099db83). All four configurations
are signed off on the layouts of this machine. The project's own flat
timing of slices and top together fails by 17.4 ps of setup and 15.1 ps of
hold (flat-timing-7, flat-timing-8), and the slice's utilization is 52.21%
against 52%, so release 1.0 (`signoff run --release`, with nothing open)
has not been made; the open items are listed below and in
[signoff/pending](signoff/pending). Every figure names
the run that made it (records in [runs/](runs/runs.rst)) and the commit
whose files the run read.

## Targets and results

RTL commits: d1a22e6 is the RTL freeze, c578488 the slice RTL with
registered lane-gate enables. Flow commits: 7e39e3e built the first routed
slice, 5f27fde the reworked top, 287fcff the slice's closure flow,
757634f the top's designed clock tree, 60e995b the slice's synthesis with
the slot store mapped into the reorder bank, 4e726db the closure stage's
detour reroute, 9884e6f the top's router options and broadcast stems, and
c201878 the timing-driven global route of both levels, 7efcc63 the
closure stage's driver sizing and the top's clock rule at legal widths,
b5435db the closure stage's delay-cell chains, ad906d0 revision B's fast
flavour for new cells near a miss, cbe3b57 and b073b67 the top's RTL
lock-up latches with their clock branches, split lane-tag nets and scan
port budgets, ee6b0b4 to d587bc8 the closure stage's drive buffer and
latch hold room and the slice bench list, and 9b28008 to 8587d52 the reset
mend, the SRAM check derate, the clean stage and the top's tree on the
slice's global-route views (the slice of signoff-slice-13 and the top up to
fix-top-7), and 2c92e9c the closure and clean stages' extraction in a
session of their own and the clean stage's load split (the top from
fix-top-8).

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sustained throughput | 15.7 G LLR/s (16 LLRs per cycle) | 15.724 G LLR/s, no stall | bench-3, mutants-7-top | d1a22e6, c578488 |
| Bench runs, both levels | all pass | on the layouts of this machine: revision A slice 15 of 15, revision B slice 15 of 15, both with the one-edge reset test `short_reset` (which fails on the RTL before the mend); with the block of -128 sums added to `newdata`: revision B slice 15 of 15, revision A top 16 of 16; before: revision B top 16 of 16, and every revision B run fails on revision A's RTL | signoff-slice-14, signoff-revb-slice-7, bench-newdata-1 (bench-short-1, bench-revb-1, bench-revb-on-a-1) | e99128d, 95ef31f (f22a243, e966fbc, c578488) |
| Decoder read latency | 4 cycles, never stalled | exactly 4 in every run | every bench run | |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.0% | mutants-6 | e966fbc |
| Mutants, all / control | 26 of 30 / 14 of 20 | slice 29 of 30 / 20 of 20, survivor 6 proved equivalent under the pending limit; revision B slice 29 of 30 / 20 of 20 with the `newdata` block of -128 sums, survivor 7 (the same as 6; before that block survivor 5, the -128 clip, survived too); top 29 of 30 / 18 of 20 with survivors 27, 93 and 105, proved equivalent (105 and 27 under the part rule) | signoff-slice-14, signoff-revb-slice-8 (signoff-revb-slice-7), bench-mut5-1, proofs-m6-1, signoff-top-10, proofs-m27-1 | e99128d, 099db83, b37ce42, c578488 |
| Restructured RTL against specification RTL | same port traces every cycle | equal on the sustained and bank-conflict workloads, both revisions, and the slice's final gate netlist against the specification RTL (scan outputs aside) | ci-trace-2, trace-netlist-2 | e99128d |
| One-edge core reset | a reset that one edge samples low is a full reset (integration notes, section Resets) | both RTLs pass the reset check from random state (25 seeds, core and ring, 8,050 cycles after each reset); before the mend 8 of 24 seeds hang (restructured) and 3 of 24 fail (specification) | reset-check-3 (reset-check-1, reset-check-2) | e99128d (a5d0f05) |
| Sign-off RTL check, slice | pass | passes on the final netlist (7 of 7 items) | signoff-slice-14 | e99128d |
| `COMBINE_LANES` | 16 to 32 | 32 (review case C4) | | |
| Cells, slice | about 22,000 (limit 44,000, 1.5 times for synthesis) | 71,859 after synthesis (size check passes), 84,796 in the final layout | signoff-slice-14, final-slice-13 | e99128d |
| Cells, top logic | about 15,000 (limit 30,000) | 61,174 after placement with the 32 lock-up latches, 64,823 after global route, 67,103 after the closure stage | place-top-19, grt-top-22, fix-top-10 | e99128d |
| Slice utilization | 52% | 52.21% in the final layout | checks-slice-9 | e99128d |
| Slice routing | no overflow, no violation | no overflow; no violation after detailed route, after the closure stage's own reroute and after the clean stage; sign-off's routing and DRC checks pass | grt-slice-15, route-slice-11, fix-slice-19, clean-slice-6, signoff-slice-14 | e99128d |
| Slice setup and hold, SS and FF | no negative slack | setup +9.4 ps, hold +7.8 ps, slew met at every corner; SRAM inputs setup +115.3 ps (SS) and hold +26.0 ps (FF) against check times of 55.0 ps; global route 0.0 ps, detailed route -35.9 ps, closure stage 0.0 ps | signoff-slice-14, checks-slice-9, grt-slice-15, route-slice-11, fix-slice-19 | e99128d |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passing (slack, electrical, RTL check, equivalence, DRC, LVS, routing, clocks with port skew 35.9 ps, IR 0.29%, power 33.984 mW, gatesim, bench, mutants and the die-area goal among them) | signoff-slice-14 | e99128d |
| Top clock tree | balanced against the slices' registers; lock-up latches within 5% of the period of the registers' mean (port skew) | tree estimate on the slice's global-route views: port registers within 10.1 ps (SS) and 6.2 ps (FF) of the mean; after the closure stage's trim on the final views the latches' branches stand within -7.1 to +9.1 ps (SS) in the stage's view; sign-off's clocks check passes, 16 of 16 items: port skew 24.7 ps (SS), 20.5 ps (TT), 18.4 ps (FF) against 50.9 ps, 0 of 380 port registers over, clock slew 21.1 ps at TT | cts-top-17, fix-top-10, signoff-top-10 | e99128d, b37ce42 |
| Top setup and hold | no negative slack | global route -8.3 ps, hold +0.9 ps at FF; detailed route -110.6 ps (TNS -8.29 ns), hold -6.7 ps; closure stage (3,708 flavour swaps, 2,280 delay cells, 17 latch buffers) -11.7 ps and +2.5 ps in its view, clean stage 0.0 ps after 50 swaps and one load split, no slew pin; sign-off's slack check passes, 30 of 30 items: setup +8.8 ps (func SS), hold +2.5 ps (func FF) | grt-top-22, route-top-11, fix-top-10, clean-top-5, signoff-top-10 | e99128d, b37ce42 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** on final-top-8, 29 checks passing (slack, electrical, clocks, DRC, LVS, routing, equivalence, RTL check, bench, gatesim, mutants with survivors 27, 93 and 105, power 292.44 mW, IR 1.306% of 2%, levels and goals among them); a first run (signoff-top-9) was killed for lack of memory after 24 checks | signoff-top-10 | b37ce42 |
| Revision B slice ECO | at most 300 cells added or moved | 256 added, 0 moved, 14 data cells on paths within 3 ps one flavour faster after routing, no violation, fill check passes, 0.0 ps in the stage's view | eco-revb-17 | e99128d |
| Sign-off, revision B slice | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passing (frozen, goals with 256 cells, slack +6.4 ps, hold +7.9 ps, electrical, clocks, equivalence, RTL check, DRC, LVS, routing, power 33.801 mW among them); again with the `newdata` block of -128 sums, mutants 29 of 30 with survivor 7 alone | signoff-revb-slice-7, signoff-revb-slice-8 | e99128d, 099db83 |
| Revision B top ECO | at most 30 cells | on final-top-8 with revision B's slice views: 2 added, 1 removed, 0 moved, 21 nets routed with no violation, fill check passes, 0.0 ps in the stage's view | eco-revb-top-4 | 95ef31f |
| Sign-off, revision B top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passing (frozen, ECO goal with 2 cells, slack +8.8 ps, hold +2.5 ps, electrical, clocks with port skew 24.7 ps, DRC, LVS, routing, power 290.84 mW, IR 1.299% of 2%, mutants 29 of 30 and 18 of 20, levels among them); a first run failed the frozen check on the ring cell that the ECO replaces, now listed under its except, and a second was stopped before DRC, levels and goals ended | signoff-revb-top-3 (signoff-revb-top-1, signoff-revb-top-2) | 099db83 (a6ff8d2) |
| CI time | 20 min | about 15 min in a fresh clone with an empty HOME, beside a flat timing session; 6 passed, 0 failed (earlier 1,092 s beside the first stages of `make gds`) | ci-fresh-8 (ci-fresh-7) | f38664a (e99128d) |

## Closed and open

Closed, with the runs that show it:

- Specification, reference model and review table with every case closed
  by a test, R8 by measured counts (place-slice-10, grt-slice-6).
- Both revisions in the specification, the model, the bench and the trace
  comparison, revision B as patches in `eco/` applied to a copy
  (`make revb-src`, `make trace-revb`).
- The slice's lane-gate enables and the reorder bank's pre-rotation are
  registered a stage earlier, cycle-exact (slice_rtl_timing.rst), and the
  combine engine's entry arrays are named registers, which the sign-off RTL
  check reads.
- The slice's cell count: with the slot store mapped together with the
  reorder bank, synthesis gives 64,290 cells, buffers and ties aside,
  against 66,000, and the size, RTL and equivalence checks pass on the
  final netlist (slice_size.rst, signoff-slice-4).
- A core reset that one clock edge samples low is a full reset: the
  reorder bank's stage c closes, lane ownership and last token are reset in
  both RTLs, the testbench's `short_reset` and the reset check from random
  state fail before the mend and pass after it (reset_rebuild.rst,
  reset-check-1, reset-check-2; again on this machine, reset-check-3).
- The SRAM's 10% derate reaches its setup and hold checks (55 ps, and
  55 + 8 ps of hold), and the bank inputs meet them with +115.3 ps of setup
  and +26.0 ps of hold (checks-slice-9).
- Every layout is built from committed files: after the earlier build was
  lost with its machine, `make gds` at e99128d built both levels again on a
  new machine (machine_rebuild.rst). With the thread count pinned, the
  slice repeats its earlier figures up to global route and the top up to
  detailed route; the slice's detailed route at 7 threads differs from the
  earlier one at 10, and its closure stage then routed to no violation.
- The slice is signed off on the mended RTL: SIGNOFF PASS with 28 checks
  passing, setup +9.4 ps, hold +7.8 ps, no slew pin, power 33.984 mW
  (signoff-slice-14 on final-slice-13, files of e99128d).
- Revision B's slice is signed off: the ECO on final-slice-13 adds 256
  cells, moves none and swaps 14 data cells on paths within 3 ps one
  flavour faster after routing (eco-revb-17); SIGNOFF PASS with 29 checks
  passing, setup +6.4 ps, hold +7.9 ps, power 33.801 mW
  (signoff-revb-slice-7, files of e99128d).
- The top's lock-up latches are in the RTL (`rdm_lockup`), the stitcher
  keeps them and the scan check requires one ahead of each slice. The
  clock-tree stage balances them at their opening edge (the fall), the
  spine keeps a free track on each side on M6, and the closure stage trims
  each latch branch on the routed wires, so the latches stand 7.0, 9.1 and
  10.9 ps from the registers' mean at SS, TT and FF on the final layout
  (top_port_skew.rst, port-skew-probe-2). The lane-tag nets are split at
  placement (no slew pin over the limit in place-top-17).
- The top's broadcast trunk and status return meet setup at global route,
  with resistance-aware layer assignment for the critical nets, sized stem
  drivers and the credit registers on the late status clock; the top's
  global route on the final slice views reads -54.3 ps, against -161.3 ps
  before (top_trunk.rst, grt-top-11).
- Top mutant 101 is killed by 1,024 rejected blocks; CI runs its jobs side
  by side and fails on a failed package install.
- The top's surviving mutants 93, 105 and 27 are proved equivalent by
  proofs of their modules, 105 and 27 under the top's part rule
  (function_checks.rst, proofs-m27-1).
- The slice's survivors of signoff-slice-13: 13 (`rdm_reorder.sv` line
  307, a head select for Qm 1 runs that open mid-beat) is killed by a
  block added to the `smallzc` case (the bench fails on the mutant and
  passes on the RTL), and 6 (`rdm_bank_arbiter.sv` line 70, room at four
  pending entries) is proved equivalent under the pending limit, with the
  proof failing as it must once the limit is dropped (`tests/proofs/run.sh`,
  10 of 10 verdicts as expected, proofs-m6-1, bench-mut13-1). The sign-off
  mutant check with the new case leaves survivor 6 alone (signoff-slice-14).
- Revision B's slice survivor 5 (the clip of a sum of exactly -128) is
  killed by a block of -128 sums added to the `newdata` case: the bench
  fails on the mutant and passes on the RTL of both revisions
  (bench-mut5-1, bench-newdata-1, function_checks.rst), and the sign-off
  mutant check with it leaves survivor 7 alone, which is revision A's
  survivor 6 (signoff-revb-slice-8).
- The top is signed off on the mended RTL. On this machine it was built
  again (place-top-19 to final-top-8): the closure stage leaves -11.7 ps
  and +2.5 ps of hold in its view, and the clean stage ends at 0.0 ps with
  no slew pin after splitting the far loads of `wire4196` (clean-top-5).
  SIGNOFF PASS with 29 checks passing, setup +8.8 ps, hold +2.5 ps, port
  skew 24.7 ps, 292.44 mW, drop 1.306% of 2% (signoff-top-10, files of
  b37ce42), run alone after a first run beside another top sign-off was
  killed for lack of memory (signoff-top-9). The sum of both levels' drop
  is 1.592% of 3% (ir-sum-a-1).
- Revision B's top is signed off: the ECO on final-top-8 with revision
  B's slice views adds 2 cells, removes 1 and moves none, with no
  violation and the fill check passing (eco-revb-top-4); SIGNOFF PASS with
  30 checks passing, frozen and the ECO goal among them (signoff-revb-top-3,
  files of 099db83). Its views are written (`make views-revb-top`,
  views-revb-top-1), and the manifest of both revisions lists its 36 files.
- Extraction no longer rewrites a stage's routing: `extract_parasitics`
  encodes every wire anew and drops the router's patches, and the top's
  closure stage had written its layout after it, which left 55,813 rule
  violations in the top's final layout (routing-top-1). The closure and
  clean stages now extract in a session of their own (top_extraction.rst,
  drc-probe-1, fix-top-8).

Open, with figures in [signoff/pending](signoff/pending):

- The slice's utilization is 52.21% against 52% (checks-slice-9). The
  layout keeps about 7,560 buffers of synthesis. Removed ahead of
  placement, placement's repair put 8,493 back (rmbuf-slice-1), so the
  flow was not changed.
- The project's flat timing, slices and top in one session, fails on the
  final layouts (flat-timing-7): in func slow by 17.4 ps of setup between
  registers (`u_dispatch` `bc_word[58]` into `u_slice7`), and in func fast
  and shift fast by 15.1 ps of hold (`bc_llr[22]` into `u_slice3`); func
  typical, shift slow and shift typical pass. Between registers 21 setup
  endpoints fail at func slow (TNS -132.1 ps) and 8 hold endpoints at func
  fast (TNS -20.2 ps) (flat-timing-8). On the two worst paths
  sign-off, which times the top on the slice views, reads +8.8 ps and
  +2.5 ps, so the views are 17.6 to 26.2 ps more optimistic than the flat
  netlist there. The cause is traced on both paths (view-gap-probe-1,
  view-gap-probe-2, runs/machine_rebuild.rst): the slice views' timing
  model is written without the session's 5% derates (hold constraint
  153.6 ps at `bc_llr[22]` instead of 170.7 ps, setup constraint -127.8 ps
  at `bc_word[58]` instead of -96.0 ps), so sign-off's top timing on the
  views sees the slice's inside paths without on-chip variation. Neither
  the views nor the layout were changed for it.
  The IR sum of both levels passes for both
  revisions (ir-sum-a-1, ir-sum-revb-2). The other lines of `make checks`
  ran level by level: on the slice all pass but utilization
  (checks-slice-9, trace-netlist-2); on the top the floorplan check (after
  its latch rule, 600a807), SLVT share, hold buffers and clock report pass
  (checks-top-1, clock-report-top-2), the scan flush passes through all 37
  chains of final-top-8 (scan-flush-top-1), and the reset checks and the
  four-state check pass (reset-check-3, xcheck-2).
- The composed scan port budgets of slice and top (design review L1 and
  L3) are not derived again.
- The top bench takes about 49 to 63 s against the 40 s guidance.
- The project's clock report on final-top-8 (clock-report-top-2) passes,
  but its session also prints a worst slack of -474.5 ps (setup) and
  -494.3 ps (hold) at SS, which the script does not judge and which
  disagrees with sign-off's +8.8 ps and +2.5 ps; the script reads the SDC
  without marking the clock tree as built, which probably leaves the port
  budgets off the registers' mean in its session, but the paths were not
  traced.

## RTL freeze

The RTL was frozen at commit d1a22e6. From there on an RTL change needs a
reason from a report, a review or a failing test. The slice's RTL changed
twice since: at c578488, for the setup misses of signoff-slice-2, and at
9b28008, where four stage c registers of the reorder bank are reset so that
a core reset that one clock edge samples low clears the block in flight
(the same mend in the specification RTL at a5d0f05, runs/reset_rebuild.rst).
The restructured RTL gives the specification RTL's port traces on both
workloads in both revisions (ci-trace-2, at e99128d). The top's RTL changed once, at cbe3b57, for the equivalence,
RTL and port skew failures of signoff-top-4: the lock-up latches on the 32
slice chain inputs, which the clock-tree stage used to insert, are kit cells
behind the wrapper `rdm_lockup` (design review, section Changes after the
RTL freeze). The outline was derived at the freeze from the measured cell
area at 52% of the core less the banks, with the die at 6:1: 170.0 x
183.3 um per slice and 1,431.0 x 238.4 um for the die, now locked.

## Building and testing

The README's test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the frozen-RTL check, the trace comparison of the
restructured RTL against the specification RTL for both revisions (revision B
on the patched tree of `make revb-src`), the five unit testbenches,
the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the slice's flow
through placement with the floorplan check, and `signoff run --early` at both
levels.

`make ci` runs these targets side by side, with the two levels' sign-off
runs as separate jobs, so the slice's flow through placement and its early
sign-off set the run time. Every job has a fixed share of the CI machine's
15 cores, and `THREADS` on the command line replaces the shares of the
sign-off and flow jobs.

| Job | Share |
|---|---|
| `ci-function`, top | 5 cores (`signoff -j 5`) |
| `ci-function`, slice | 3 cores |
| `ci-flow`, both levels | 4 threads for OpenROAD and `signoff -j` |
| `ci-rtl` | 2 Verilator compile jobs |
| `ci-revb` | 1 Verilator compile job |
| `ci-unit` | 1 Verilator compile job |

`.ci/run` installs the Debian packages that CI calls beyond the essential
set (make, python3, perl and g++ for Verilator's builds, mawk). A failed
package update or install fails CI. The EDA tools and `signoff` are installed
outside apt.

`make signoff` builds both revisions of both levels to GDS (revision B by
the ECO stage on revision A's final databases), writes the hand-off views
with their manifest, runs the sign-off command on the four configurations
and then the project's own checks; it takes hours and runs outside CI. Its
defaults are the settings of the runs above: both levels take fill and GDS
from the clean stage after the closure stage, the top's clock tree and routes
are built on the views of the slice's global route and its closure stage,
fill and views read the final slice's views (`SLICE_VIEWS_FROM=final` gives
every stage the final views), and the top's global route repairs hold only. Stages follow the
content of their inputs, so a change to a shared flow script runs both
levels again from the stage that reads it.

Tools the project needs, used where they are installed: the machine's
sign-off command `signoff` (1.6d), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

Scripts that the current layouts do not need stay in the tree, outside
`make gds` and CI: `scripts/rename_clashing_nets.tcl` renamed four bank
clock nets in the routed slice at cdf7bfe, before the clock-tree stage
named them apart; `scripts/route_probe.tcl` judged floorplans by a global
route before the clock tree at 09b07d7; `flow/eco.tcl`, the repair stage on
the routed layout (`make eco-slice`, `FINAL_SOURCE_slice=eco`), last made a
layout at 67b81e3 (eco-slice-7), before the closure stage replaced it.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/model/` holds the SRAM's behavioural model |
| `rtl_spec/` | the frozen specification RTL and its manifest |
| `model/` | Python reference model, its tests and the case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit tests, trace comparison, scan and X checks, proofs of equivalent mutants |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/`, `scripts/`, `Makefile` | Yosys and OpenROAD stage scripts and the project's own checks |
| `signoff/`, `designs/` | sign-off configurations of both revisions, locked limits and open items |
| `eco/` | revision B's patches to the RTL, the model and the bench, and the script that applies them to a copy |
| `runs/` | table of runs and run records |
