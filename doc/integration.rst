========================
Icefield-RDM integration
========================

``icefield_rdm`` is a hard macro of 1,431.0 x 238.4 um in ASAP7. Eight
instances of the hardened ``rdm_slice`` (170.0 x 183.3 um each) stand in a row
along the south edge, and the top logic fills a 52.84 um strip along the
north edge. The demapper connects at the north edge, the decoder at the south
edge under each slice, and the register ring at the west end. Function, ports
and registers are defined in the specification (Icefield-RDM rate de-matcher)
and in Icefield-RDM interfaces. This document gives what a chip team needs in
addition to place, time, power and test the block.

The design is not signed off. The sign-off command has not given SIGNOFF PASS
at either level, and the open items are listed at the end. Every figure below
names the run that produced it. Figures that no run has produced are marked
as not measured.


Outline and pins
================

Top level
---------

Slice n is placed in orientation R0 at x = 180.144 n um, 2.16 um above the
south edge. The band below the slices holds the top's decoder port buffers,
so a slice pin is never a port of the macro. Signals of the top route up to
M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 32 12

   * - Pins
     - Count
     - Edge
     - Position
     - Layer
   * - ``llr_*``, ``desc_*``, ``clk``, ``rst_n``
     - 169
     - north
     - within 150 um of the centre line (x = 715.5 um)
     - M5
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 8
     - north
     - within 150 um of the centre line
     - M5
   * - ``scan_in[36]``, ``scan_out[36]``
     - 2
     - north
     - x = 0 to 60 um, above the ring
     - M5
   * - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - 65
     - north
     - anywhere
     - M5
   * - ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)
     - 7
     - west
     - within the height of the strip
     - M4
   * - ``dec_req_*``, ``dec_rd_*``
     - 2,136
     - south
     - directly below the pin of the slice that serves it
     - M3
   * - ``dec_done_*``
     - 3
     - south
     - in the channel between slices 3 and 4
     - M5
   * - ``VDD``, ``VSS``
     -
     - face
     - M9 straps on a 50 um pitch for each rail
     - M9

The decoder ports are on M3 because the band's M5 straps could otherwise land
on them. Each of them is joined to its slice pin through one BUFx4 in the
band.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Pins
     - Count
     - Edge
     - Layer
   * - ``bc_*``, ``sts_*``, ``clk``, ``rst_n``, ``scan_*``
     - 388
     - north
     - M5
   * - ``dec_*``
     - 267
     - south
     - M5
   * - ``VDD``, ``VSS``
     -
     - face
     - M6 straps, with the M1 and M2 rails in the abstract

The slice routes on M1 to M6. At the top, the M7 straps that cross a slice
connect to its M6 strap pins.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty, setup / hold
     - Domain
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 10 ns
     - 30 / 8 ps
     - top logic and every slice
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 30 / 8 ps
     - register ring and its synchronizers

The two clocks are asynchronous. Every crossing passes a two-flop
synchronizer or is qualified by a synchronized handshake, and the SDC bounds
each direction by one core period of maximum delay without clock latency and
checks no hold. The chip's constraints must not time these paths as
synchronous. Timing uses a 5% early and late derate, and 10% on the SRAM
cells.

Insertion delay
---------------

Each figure is the late arrival at the slow (SS), typical (TT) or fast (FF)
corner, from the clock port of the level, on the final SPEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Path
     - Layout
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Slice ``clk`` pin to slice registers, from the slice's views
     - route-slice-3
     - 289.1 to 431.3
     - 222.5 to 338.5
     - 184.8 to 287.4
   * - Top ``clk`` to top registers (mean)
     - route-top-1
     - 1,084.2 to 1,525.6 (1,128.4)
     - 834.5 to 1,224.6 (870.9)
     - 694.4 to 1,055.2 (726.4)
   * - Top ``clk`` to the slice clock pins
     - route-top-1
     - 620.5 to 728.3
     - 487.6 to 564.0
     - 413.6 to 472.5
   * - ``ring_clk`` to ring registers
     - route-top-1
     - 613.5 to 616.2
     - 527.8 to 530.3
     - 482.4 to 485.0
   * - Top ``clk`` to every ``clk`` register, slices included
     - route-top-1
     - 1,002.1 to 1,525.6
     - not measured
     - 651.4 to 1,055.2

All rows but the first come from run checks-top-2, which also read the slice
views of the first row. The slice's final layout (fix-slice-7) clocks its
12,189 registers 338.5 to 416.6 ps behind the ``clk`` pin at SS (mean
378.9 ps), 256.3 to 317.5 ps at TT (mean 287.7 ps) and 210.0 to 266.1 ps at
FF (mean 236.3 ps), without derates, as its views give them
(``rdm_slice_insertion_*.txt`` beside the Liberty views). The sign-off clock
checks pass on that layout (signoff-slice-6). The banks inside a slice are clocked 41.2 ps ahead of
the registers that drive them at FF, with parasitics estimated from placement
(checks-slice-2).

The reworked top (route-top-2) has had no clock report. Its clock tree
estimated a register mean of 846.0 ps at SS and 551.7 ps at FF (cts-top-5),
with the slice clock pins at 531 to 614 ps at SS (cts-top-4 and cts-top-5).
After routing, a broadcast register of ``u_dispatch`` is clocked at
1,177.2 ps and ``u_slice7/clk`` at 423.4 ps at SS (route-top-2). The top's
register insertion exceeds one period at SS on both layouts, so the chip's
clock tree must balance the block's ``clk`` port against it.


Resets
======

Both reset ports are active low and asynchronous at the port. Each is
synchronized by two flops in its own domain and then acts as a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. The clock of
a domain must therefore run while its reset is asserted. A minimum assertion
length is not specified. The cycle-by-cycle behaviour of every port is given
in Icefield-RDM interfaces, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset, ``rst_n`` on ``clk``
     - Ring reset, ``ring_rst_n`` on ``ring_clk``
   * - Register stages
     - Four: two synchronizer flops, the top's reset register and each
       slice's pin register. The top logic uses a copy of the same depth
     - Two synchronizer flops
   * - Cleared
     - Top logic, slices, valid bits and counters. Blocks in progress never
       complete
     - Ring registers, to ENABLE = 1, CLEAR = 0 and SNAP_REQ = 0
   * - Not affected
     - Ring registers, snapshot and acknowledge
     - Core traffic
   * - Constraint
     - Maximum delay of one core period from the port, no hold check
     - Maximum delay of 10 ns from the port, no hold check

Apply a ring reset with ``clk`` running before the first counter snapshot,
because the snapshot and its acknowledge have no reset. A slice's ``rst_n``
pin is an ordinary synchronous input with the ``bc_`` budget.


Port budgets
============

A budget is the delay outside the level. The SDC counts it from the mean clock
arrival at the level's registers, and every minimum delay is zero. Every
input is driven by BUFx4_ASAP7_75t_R and every output loaded with 2.0 fF in
sign-off. The time left inside is derived in the specification (Icefield-RDM
rate de-matcher, section Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``llr_*``, ``desc_*`` inputs
     - ``clk``
     - 460 ps
     - 4.52 ns
   * - ``llr_ready``, ``desc_ready``
     - ``clk``
     - 510 ps
     - 5.01 ns
   * - ``dec_*`` inputs and outputs
     - ``clk``
     - 410 ps
     - 4.03 ns
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``ring_out``
     - ``ring_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_en``, ``scan_in``
     - ``clk``, chain 36 on ``ring_clk``
     - 406 ps
     - 4.0 ns
   * - ``scan_out``
     - ``clk``, chain 36 on ``ring_clk``
     - 203 ps
     - 4.0 ns

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``bc_*``, ``rst_n``
     - ``clk``
     - 610 ps
     - 6.0 ns
   * - ``sts_*``
     - ``clk``
     - 610 ps
     - 6.0 ns
   * - ``dec_*`` inputs and outputs
     - ``clk``
     - 410 ps
     - 4.03 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 406 ps
     - 4.0 ns

In mode ``func`` the scan ports are held out of use by ``scan_en`` = 0. The
slice's ``bc_`` and ``sts_`` budgets are the top's 60% of the period, so they
concern only the top. The top's ``scan_out`` keeps 20% of the period outside
in ``func``: at speed a capture ends in the chains' own registers and
``scan_out`` is read only in ``shift``, and the slices' chain ends reach the
ports with no top register while the clock tree clocks the top's registers
ahead of the slices' (the whole top run signoff-top-4 read -42.1 ps there
against 40%).


Power and IR drop
=================

Power is taken on the sustained workload (``test=sustained``). The static
IR-drop limit is 3% of the supply, of which 1% is allotted to the slice and
2% to the top from the bumps to the slice pins. The top's drop was analysed
with 560 VDD and 725 VSS source points on the M9 straps under bumps of 50 um
pitch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 20 15

   * - Level
     - Layout
     - Power (mW)
     - Static drop
     - Run
   * - ``rdm_slice``
     - fix-slice-7
     - 34.1
     - 0.26% of 1% (1.83 mV)
     - signoff-slice-6
   * - ``icefield_rdm``, slices included
     - route-top-1
     - 283.8
     - 1.264% of 2%
     - signoff-top-3, drop signoff-top-1
   * - Sum of both levels
     - route-top-1
     -
     - 1.557% of 3%
     - checks-top-2
   * - ``icefield_rdm``, reworked
     - route-top-2
     - not measured
     - not measured
     -
   * - Revision B, both levels
     -
     - not measured
     - not measured
     -

In the top's power check each slice counts 32.96 mW, the figure of its own
run (signoff-top-1). The worst VDD drop of the top is 8.85 mV
(signoff-top-1).


Scan
====

Every flop is a scan flop (SDFHx), and every clock gate is the kit's ICG with
its test enable on ``scan_en``. In mode ``shift``, ``scan_en`` = 1 and ``clk``
and ``ring_clk`` run at 10 ns. Mode ``func`` with ``scan_en`` = 0 is also the
at-speed capture mode. The chains are stitched at placement, so the
synthesized netlist has no chains apart from the lock-up latches on
``scan_in[31:0]``, and ties ``scan_out`` to zero. Test
patterns must be generated on the hand-off netlist, which carries the
chains.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 22 16

   * - Chains
     - Ports
     - Clock
     - Flops a chain
     - Run
   * - Slice chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 2,964 or 2,965
     - checks-slice-2
   * - Top chains 0 to 31, chains 4n to 4n+3 through ``u_slice<n>``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - those of the slice, none of the top, behind one lock-up latch
     - place-top-9
   * - Top core chains 32 to 35
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk``
     - 1,328, 1,329, 1,328, 1,329
     - place-top-9
   * - Ring chain 36
     - ``scan_in[36]``, ``scan_out[36]``
     - ``ring_clk``
     - 81
     - place-top-9

Each slice chain enters its slice through a lock-up latch of the top's RTL
(``u_scan_lockup``, the kit's DLLx1, open while the clock is low), clocked
with the top's registers: it holds each shifted bit for half a cycle across
the skew between the top's registers and the slice's. The latch does not
invert and adds no shift cycle.

The top has 37 chains. The scan flop's output is inverting, so a chain
inverts its data once per flop, and a chain of odd length shifts out the
complement. The whole top shifts a pattern through all 37 chains in
simulation of its final netlist (checks-top-2, first routed top).


Revisions
=========

Both revisions have the same ports, pin positions, budgets, clocks and scan
chains. Software tells them apart by the REVISION field of a ring capture
(Icefield-RDM interfaces, section Revisions).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A
     - Revision B
   * - Clip of a combine lane
     - -128 to 127
     - -127 to 127
   * - REVISION, ring bits 71:69
     - 0
     - 1
   * - Change to the netlist
     - none
     - the clip of every ``rdm_lane_add`` (32 a slice) and the REVISION
       constant of the ring
   * - Back-end figures
     - as in this document
     - not measured

No back-end run of revision B is recorded, so its timing, power, drop and
cell count are not measured. Its hand-off files will take the layout of
revision A's under ``build/revb/``.


SRAM model
==========

The SRAM (``fakeram7_64x256``, four a slice) has a Liberty view at the
typical corner only and no layout. These figures rest on that model and are
estimates:

- Every bank arc, which is the typical arc with a 10% derate at every
  corner. This covers the slice's timing into and out of the banks, the bank
  hold margin that the early bank clock provides, and the slice's Liberty
  views at all three corners.
- Power and IR drop of both levels, in which each SRAM counts 3 mW, 96 mW for
  the 32 banks.

Because the SRAM has no layout, the GDS holds it as a black box that the chip
team must fill. DRC does not see inside it, LVS traced metal and vias to its
pins, and gate-level simulations use the repository's behavioural model.


Hand-off files
==============

``make gds`` writes each level's GDS, and ``make views`` the other files from
the same final database. The Liberty views are written one corner a session,
so that each keeps its own clock to output. They are timed with the flow's
SDC, which leaves the driving cell off the clock ports because a timing model
written with it counts the driver into every arc, and which leaves
``scan_en`` free so that the shift paths get arcs too. The chip team adds its
own clock driver.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - File
     - Path, revision A (B under ``build/revb/``)
     - Source
   * - GDS
     - ``build/<level>/6_final.gds``
     - KLayout stream of the final DEF with the kit's cell layouts. The top
       merges the slice's GDS. The SRAM is a black box
   * - LEF abstract
     - ``views/<level>.lef``
     - ``write_abstract_lef`` in the SS session
   * - Liberty SS, TT, FF
     - ``views/<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one session each, at 0.63 V 100 C, 0.70 V
       25 C and 0.77 V 0 C
   * - Gate netlist
     - ``views/6_final.v``
     - Copy of the final stage's netlist, scan chains stitched, no supply
       pins
   * - SPEF
     - ``views/6_final.spef``
     - Copy of the final stage's extraction
   * - SDC, ``func`` and ``shift``
     - ``views/<level>_func.sdc``, ``views/<level>_shift.sdc``
     - Copies of the mode constraints used in sign-off, clock driver
       included

The ``views/`` folders lie in ``build/<level>/``. ``make views-manifest``
lists the 36 files of both revisions with size and sha256 in
``build/views_manifest.txt`` and fails if any of them is missing or empty.
``make views`` runs it last. ``MANIFEST_REVISIONS=A`` limits it to one
revision.

Two points need care when the files are written or read:

- The top's Liberty embeds the slice's timing from the slice views that the
  make run points to. These are the views of the slice's global route unless
  ``SLICE_VIEWS_FROM=final`` is set, and the hand-off views must be written
  with that setting.
- The mode SDCs read the level's common constraints by their repository path
  and use the sign-off command's SDC procedures (``at_mean_arrival``), so
  they are read from the repository root on a machine with that command.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Revision and level
     - Layout
     - State
   * - A, ``rdm_slice``
     - route-slice-4
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode SDCs
       written from the routed database, the layout of signoff-slice-3
   * - A, ``icefield_rdm``
     - route-top-2
     - No views written. views-top-1 wrote the views of the first routed top
       (route-top-1), which the reworked top replaces
   * - B, both levels
     -
     - Not built


Open items
==========

The items below come from the sign-off's pending list and the run records.

- Slice timing. Setup misses by 74.5 ps at SS on 13 endpoints and 6 pins
  exceed the slew limit at SS, worst 473.5 ps, on one net of ten loads in
  the reorder bank whose BUFx2 driver the closure stage cannot size up.
  Hold is met at every corner (signoff-slice-6).
- Slice utilization is 52.47% against 52% (checks-slice-5).
- Top timing. The reworked top with its designed clock tree is not yet
  routed on the final slice views. At global route it misses setup by
  15.4 ps at SS and hold by 8.2 ps at FF (grt-top-13). The routed top of route-top-2
  missed setup by 416.6 ps at SS and 102.2 ps at TT, hold by
  71.9 ps at SS from ``scan_in`` into the slices and 40.9 ps at FF, and 277
  pins exceed the slew limit at SS (partial-top-4). Port skew is 76.9 ps
  against 50.9 ps and clock slew 82.8 ps against 60 ps at TT (partial-top-4).
  The top's clock tree loses its balance after routing, by up to about
  300 ps (route-top-2).
- The reworked top has had no whole sign-off run, so DRC, LVS, power and drop
  have not read it, and the recorded sign-off figures are those of the first
  routed top (signoff-top-3).
- Timing across the slice boundary fails in the flat netlist, with setup
  -885.0 ps and hold -1,065.3 ps at SS, and setup -348.8 ps and hold
  -665.6 ps at FF in mode ``func`` (flat-timing-1, first routed top). The
  reworked top has not been timed flat.
- Revision B's slice was built by the ECO on revision A's earlier layout
  (eco-revb-5) and has not been rebuilt on the new one (eco-revb-6 was
  killed for memory). Revision B's top does not exist (eco-revb-top-1).
- The hand-off files of the reworked top and of revision B have not been
  written, and the mode SDCs are not self-contained.
