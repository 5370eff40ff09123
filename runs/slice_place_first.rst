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

Not checked in these runs: hold, clock tree, routing.
