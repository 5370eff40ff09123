# Icefield-RDM

Icefield-RDM is the rate de-matcher and soft combiner of an NR uplink LDPC
receiver. It takes 16 descrambled 6-bit LLRs per cycle from the demapper,
undoes the bit interleaving and bit selection of TS 38.212 (5.4.2.1 and
5.4.2.2), and adds every LLR with 8-bit saturation into a soft buffer of two
halves, so that the decoder reads one code block while the next one is
combined. It is built in ASAP7 at 983.04 MHz as one top level (`icefield_rdm`,
1,431.0 x 238.4 um) with eight hardened slices (`rdm_slice`, 170.0 x 183.3
um, four 64 x 256 SRAMs each).

<img src="runs/pictures/slice_route_6.png" width="300" alt="routed slice, route-slice-6">

Two revisions are delivered. Revision A clips every soft value to -128 to
127. Revision B, for decoders that store sign-magnitude LLRs, clips to -127
to 127 and reads 1 in the ring's REVISION field; it is a functional ECO on
revision A's routed databases (see the specification's section Revisions
and the integration notes).

The slice `rdm_slice` is signed off: `signoff` gives SIGNOFF PASS on
revision A's final layout as rebuilt at ee6b0b4 to d587bc8
(signoff-slice-12), and so does revision B's slice, patched into that layout
by the ECO (signoff-revb-slice-5). The top `icefield_rdm` is **not signed off** in either revision, and
release 1.0 has not been made; the open items are listed below and in
[signoff/pending](signoff/pending).
Every figure names the run that made it (records in [runs/](runs/runs.rst))
and the commit whose files the run read.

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
port budgets, and ee6b0b4 to d587bc8 the closure stage's drive buffer and
latch hold room and the slice bench list (the slice's rebuilt signed-off
layout and the top of route-top-8 and fix-top-4).

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sustained throughput | 15.7 G LLR/s (16 LLRs per cycle) | 15.724 G LLR/s, no stall | bench-3, mutants-7-top | d1a22e6, c578488 |
| Bench runs, both levels | all pass | revision A: top 16 of 16, slice 16 of 16, and top 16 of 16 again on the new slice RTL; revision B on the patched copy: top 16 of 16, slice 15 of 15, and every run fails on revision A's RTL | bench-6, bench-slice-6, mutants-7-top, bench-revb-1, bench-revb-slice-1, bench-revb-on-a-1 | e966fbc, c578488 |
| Decoder read latency | 4 cycles, never stalled | exactly 4 in every run | every bench run | |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.0% | mutants-6 | e966fbc |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 29 / 18 on the new slice RTL; the survivors 93, 105 and 27 are proved equivalent (105 and 27 under the part rule) | mutants-8-top, proofs-m27-1 | c578488 |
| Restructured RTL against specification RTL | same port traces every cycle | equal on the sustained and bank-conflict workloads, both revisions | trace-revb, ci | c578488 |
| Sign-off RTL check, slice | pass | passes on the final netlist of the new synthesis (7 of 7 items) | signoff-slice-4 | 4e726db |
| `COMBINE_LANES` | 16 to 32 | 32 (review case C4) | | |
| Cells, slice | about 22,000 (limit 44,000, 1.5 times for synthesis) | 71,859 after synthesis (64,290 buffers and ties aside, size check passes), 85,205 in the final layout | signoff-slice-9, fix-slice-11 | b5435db |
| Cells, top logic | about 15,000 (limit 30,000) | 44,992 after synthesis with the 32 lock-up latches; 64,910 after global route, 67,266 after the closure stage | place-top-17, grt-top-20, fix-top-6 | b073b67, d571581, ece6f73 |
| Slice utilization | 52% | 52.51% in the rebuilt final layout (52.47%, 52.71% and 53.11% before) | checks-slice-7 (checks-slice-6, checks-slice-5) | d587bc8 (b5435db, c201878) |
| Slice routing | no overflow, no violation | no overflow, and no violation after detailed route and after the closure stage's reroute; sign-off's routing and DRC checks pass | grt-slice-13, route-slice-9, fix-slice-15, signoff-slice-12 | d587bc8 |
| Slice setup and hold, SS and FF | no negative slack | setup +10.0 ps (func SS), hold +6.9 ps (func FF), slew met at every corner; global route 0.0 ps, detailed route -44.3 ps, and the closure stage (798 flavour swaps, one driver sized, one OR4x2 buffered, 25 delay cells) 0.0 ps | signoff-slice-12, grt-slice-13, route-slice-9, fix-slice-15 | d587bc8 |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passing (slack, electrical, RTL check, equivalence, DRC, LVS, routing, clocks, power 34.155 mW, gatesim, bench, mutants and the die-area goal among them); `runs/signoff.csv` holds its figures. The first run on this layout failed the bench and the five checks that need it, since the slice's bench list lacked the new wrapper | signoff-slice-12 (signoff-slice-11) | d587bc8 (b45344f) |
| Top clock tree | balanced against the slices' registers; lock-up latches within 5% of the period of the registers' mean (port skew) | tree estimate: port registers within 8.5 ps (SS) and 5.4 ps (FF) of the mean, latches at their fall within -15.7 to +8.2 ps; routed spine 26 to 61 ps faster than estimated (route-top-9); after the closure stage's branch trim the latches stand 7.0, 9.1 and 10.9 ps from the mean at SS, TT and FF | cts-top-15, route-top-9, port-skew-probe-2 | d571581, ece6f73 |
| Top setup and hold | no negative slack | global route -1.6 ps, hold -4.8 ps at FF; detailed route -101.5 ps (TNS -5.30 ns), hold -15.5 ps at FF; the closure stage (3,213 flavour swaps, 2,356 delay cells, 17 latch-branch buffers) reads -12.4 ps and +5.5 ps in the flow's view, no slew pin | grt-top-20, route-top-9, fix-top-6 | d571581, ece6f73 |
| Sign-off, top | SIGNOFF PASS | not signed off: **SIGNOFF OPEN**, 28 checks passing (clocks with port skew, electrical, equivalence, RTL check, levels, DRC, LVS, routing, drop, power, bench, gatesim, mutants among them), open on slack alone: setup -12.4 ps at func SS on 11 of 13,927 endpoints (desc_valid into u_desc_queue entries), hold met; the run before the rebuild failed clocks and electrical (signoff-top-5) | signoff-top-7 (signoff-top-5) | ec0a31c (c374bce) |
| Revision B slice ECO | at most 300 cells added or moved | 256 added, 0 moved, routed with no violation on revision A's rebuilt signed-off layout, two new clip cells in the fast flavour, setup 0.0 ps and hold +6.7 ps in the stage's view (before the rebuild: eco-revb-11, the same counts) | eco-revb-12 (eco-revb-11) | 8e381da (ad906d0) |
| Sign-off, revision B slice | SIGNOFF PASS | **SIGNOFF PASS** on the rebuilt layout, 29 checks passing (frozen, equivalence against the patched RTL, the ECO goal 256 of 300, setup +9.8 ps, hold +6.8 ps, electrical, DRC, LVS, clocks, power 33.964 mW among them); on the layout before the rebuild it had passed too (signoff-revb-slice-4) | signoff-revb-slice-5 (signoff-revb-slice-4) | 8e381da (ad906d0) |
| Revision B top ECO | at most 30 cells | 2 added, 1 removed, 0 moved, routed with no violation on revision A's layout of final-top-5, fill check passes; not signed off (the first run routed too but left the removed cell's sites open) | eco-revb-top-3 (eco-revb-top-2) | 7cf722d |
| CI time | 20 min | 1,040 s in a fresh clone with an empty HOME, beside the top's detailed route on 10 threads; 6 passed, 0 failed (978 s at 5814893) | ci-fresh-6, ci-fresh-5 | d571581, 5814893 |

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
- The slice is signed off: SIGNOFF PASS with 28 checks passing, setup
  +10.0 ps, hold +6.9 ps, no slew pin, power 34.155 mW (signoff-slice-12 on
  final-slice-10). It is built from committed files by `make`. This
  machine's rebuild did not repeat the earlier stage figures (cts-slice-11
  -3.0 ps against -1.1 ps, route-slice-9 -44.3 ps against -57.4 ps; cause
  not traced), and the closure stage now buffers a slew driver that has no
  larger size (top_lockup.rst).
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
- Revision B's slice is signed off on revision A's rebuilt layout: the ECO
  adds 256 cells, moves none, gives the new clip cells near a setup miss
  the fast flavour, and passes 29 checks with frozen, equivalence and the
  ECO goal among them (eco-revb-12, signoff-revb-slice-5).
- Top mutant 101 is killed by 1,024 rejected blocks; CI runs its jobs side
  by side and fails on a failed package install.
- The top's surviving mutants 93, 105 and 27 are proved equivalent by
  proofs of their modules, 105 and 27 under the top's part rule
  (function_checks.rst, proofs-m27-1).

Open, with figures in [signoff/pending](signoff/pending):

- The top is not signed off. Its port skew miss of signoff-top-5 had
  three causes (top_port_skew.rst): the latches were balanced at the wrong
  edge, the routed spine was unevenly coupled, and the routed spine came
  out faster than its estimate. The rebuilt top (cts-top-15 to final-top-5)
  fixes the first two in the clock-tree stage and the third by a trim in
  the closure stage. Its whole run signoff-top-7 gives SIGNOFF OPEN with 28
  checks passing, clocks and electrical among them, and is open on slack
  alone (signoff-top-6 had ended without a verdict). Setup misses
  by 12.4 ps on 11 descriptor-queue entries behind the hold cells of
  `desc_valid`. The top's func SDC and sign-off configuration now give
  `scan_in[31:0]` 20% of the period, which makes the next `make` build
  the top again from its floorplan.
- The slice's utilization is 52.51% against 52% (checks-slice-7). The
  layout keeps about 7,560 buffers of synthesis. Removed ahead of
  placement, placement's repair put 8,493 back (rmbuf-slice-1), so the
  flow was not changed.
- Revision B: the top's ECO now completes (eco-revb-top-3), but revision
  B's top has no sign-off run and no views, and `make views` stops in its
  manifest unless `MANIFEST_REVISIONS=A`.
- Flat timing (flat-timing-5, on fix-top-6 with fix-slice-15) fails func
  slow by 10.9 ps between registers (hold +22.0 ps) and func fast on hold
  by 2.1 ps across the slice boundary; func typical and shift were not run
  on these layouts. The IR sum, the scan flush through all 37 chains and
  the four-state check have not run on the new layouts.
- The composed scan port budgets of slice and top (design review L1 and
  L3) are not derived again.
- The top bench takes about 49 to 63 s against the 40 s guidance.

## RTL freeze

The RTL was frozen at commit d1a22e6. From there on an RTL change needs a
reason from a report, a review or a failing test. The slice's RTL changed
twice since: at c578488, for the setup misses of signoff-slice-2, and at
9b28008, where four stage c registers of the reorder bank are reset so that
a core reset that one clock edge samples low clears the block in flight
(the same mend in the specification RTL at a5d0f05, runs/reset_rebuild.rst).
The restructured RTL gives the specification RTL's port traces on both
workloads in both revisions (ci-trace-1, at f4c235a). The top's RTL changed once, at cbe3b57, for the equivalence,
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
defaults are the settings of the runs above: the slice takes fill and GDS
from the closure stage on its routed database, the top's clock tree and routes
are built on the views of the slice's global route and its closure stage,
fill and views read the final slice's views (`SLICE_VIEWS_FROM=final` gives
every stage the final views), and the top's global route repairs hold only. Stages follow the
content of their inputs, so a change to a shared flow script runs both
levels again from the stage that reads it.

Tools the project needs, used where they are installed: the machine's
sign-off command `signoff` (1.6d), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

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
