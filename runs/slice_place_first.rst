=============================
First placement of the slice
=============================

Runs ``place-slice-1`` to ``place-slice-3``: ``make place-slice THREADS=4``
on the specification RTL before restructuring, slow corner (SS, 0.63 V,
100 C), 5% derate, 30 ps setup uncertainty, ideal clocks, no timing repair
after placement.

Size
====

Synthesis gave 64,702 cells with 11,190 flops, 2.9 times the 22,000 cells that
the plan had estimated; the reorder bank alone is 32,064 cells and its slot
store 9,188. The plan's first outline, 118 x 142 um, would have been 103%
full, so the outline was set to 146 x 179 um, which places at 52.0% of the
rows (9,917 of 19,069 um2). The top then becomes 1240.7 x 206 um, still 6:1.

Timing
======

The first run's worst path started at ``scan_en``::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: dec_rd_data[182]$_DFF_P_
      50 x BUFx16f in a chain from repair_design
                            -1764.9   slack (VIOLATED)

``scan_en`` is held constant by case analysis in both sign-off modes, so its
fan-out needs only slew repair. The flow's SDC keeps it free so that repair
still sees the shift paths through the scan inputs, and now cuts paths that
start at the port itself. The second run (16-slot RTL) then showed the RTL's
own long paths:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - From, to
   * - -530
     - 192
     - close FIFO head sequence, read of the head slot, ``pkt_llr``
   * - -279
     - 4
     - ``b_pre_close``, ``sequence_next``
   * - -211
     - 1
     - write buffer address, ``write_clipped``
   * - -204
     - 38
     - ``bc_stream``/``bc_col`` pin registers, opening counts
   * - -162
     - 768
     - ``dec_req_col`` pin register, write buffer data
   * - -141
     - 248
     - ``dec_req_col`` pin register, adder operand

With the 20-slot RTL (``place-slice-3``) WNS was -570 ps and TNS -222,400 ps,
on the same path. These paths are closed by cycle-exact
restructuring of the RTL (see the trace comparison in tests/trace/).

After restructuring
===================

The restructured RTL (combine engine and reorder bank, cycle-exact against the
specification RTL) placed at WNS -115 ps and TNS -11.6 ns (``place-slice-4``),
with its worst paths from the close FIFO's ``head_offset`` into the eight
head-select copies. A second restructuring of that path was tried and not kept,
because it moved the failure into new stage-c registers (-177 ps). The worst
path then showed x1 cells driving 8 to 16 fF with slews up to 190 ps, so the
placement stage now ends with a setup repair and a second legalization. With
Kogge-Stone carries from synthesis, ``place-slice-5`` gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-slice-4
     - place-slice-5
   * - Setup WNS (ps)
     - -115
     - -1.8
   * - Setup TNS (ps)
     - -11,566
     - -6.4
   * - Cells placed
     - 73,300
     - 73,460
   * - Utilization of the rows
     - 55.6%
     - 55.6%

The repair inserted one buffer and resized 147 cells (133 by threshold
voltage), after repair_design had inserted 1,468 buffers on 475 nets.

Not checked in these runs: hold, clock tree, routing. The utilization is above
the 52% target, since the outline was set before restructuring added cells.
