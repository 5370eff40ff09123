===================================
Top wiring rewritten by extraction
===================================

The rebuilt top (final-top-6) had passed sign-off's slack, clocks and
electrical checks, but its routing had not been checked. Sign-off's routing
check alone on it (routing-top-1, ``signoff run signoff/icefield_rdm.toml
--only routing -j 4``, 1,270 s) found no open net and 55,813 rule violations
over the whole die:

.. code-block:: text

   opens                    pass  0 of 62890 signal nets open
   rules/Corner_Spacing/M3  fail  7674 ... _00_ and u_llr_buffer/_0235_ at 692.955 228.558 um

A fresh router session on the closure stage's database had also stopped the
clean stage with 15,683 connectivity errors and a segmentation fault
(clean-top-1), which had been put down to sizing ``wire4196``.

Cause
=====

``drt::check_drc`` on one 40 by 20 um box (560 to 600, 180 to 200 um), each
database read in a session of its own (drc-probe-1):

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
   * - route-top-10 (route.odb)
     - 15
   * - fix-top-7 (fix.odb)
     - 45,556
   * - final-top-6 (6_final.odb)
     - 45,564
   * - fix-top-8 (fix.odb, extraction in its own session)
     - 17

The markers of fix-top-7 were shorts to the M2 rails, minimum area,
rectangle-only and spacing, in every 20 um bin that holds cells, and no
instance had moved. ``extract_parasitics`` encodes every wire of the database
anew and drops the router's patches. The closure stage wrote its database
before extraction, then swapped two drivers for slew and wrote it again, so
the second file held the re-encoded wiring. The router's own count in that
session (0 violations) was taken before extraction. The slice's closure stage
made no swap after extraction (fix-slice-16), so its file was the router's.

Fix
===

The closure and clean stages now write their database, extract it in a
second openroad session (scripts/extract_apart.tcl) and read the SPEF back,
so their own wiring is never re-encoded (2c92e9c). fix-slice-17 wrote the
same database as fix-slice-16 (same sha256); fix-top-8 gave the figures of
fix-top-7 (-11.7 ps, +3.8 ps, 15 slew pins) and 17 markers in the box.

The slew pins at the far loads of ``wire4196`` came from the wire: 32.3 ps at
the driver's output and up to 353.4 ps at the loads 33 um away (39 loads,
26.5 fF of wire). The clean stage now gives the far half of such a net's loads
a buffer of the driver's cell, where the driver's own output is below half
the limit, and sizes the driver up otherwise. clean-top-3 split the moved
loads again in the same pass (four buffers in a chain) and was stopped;
clean-top-4 made one split (19 loads to ``clean_split_0``) and ended with no
slew pin, no routing violation, 0.0 ps and +3.8 ps in its view.

Slice
=====

The clean stage's rerun on the slice (clean-slice-5, same nets routed, the
same driver sized) wrote a database that differs from clean-slice-3's, so the
slice kept final-slice-11, which sign-off passed (signoff-slice-13, files of
8587d52). ``make`` at this commit builds the slice's clean stage anew, and that
layout (final-slice-12) has had no sign-off run.

Revision B slice
================

Revision B's patch of final-slice-11 (eco-revb-14) passed 28 sign-off checks
and failed slack on one endpoint at func SS by 1.2 ps, a path from
``u_combine/add_follows`` through the patch's new cells, left in R, to
``write_result_west[168]`` (signoff-revb-slice-6). The ECO now extracts in a
session of its own and then swaps the data cells of every path within 3 ps
of a miss one flavour faster, which keeps footprints and wires.

Its first run with the swap (eco-revb-15) read -7.7 ps on a reorder path
whose launch and capture clocks stood 100 ps apart. The loop had no guard
against cells that drive a clock net and logged no names, so the cause is
not confirmed. With the guard, eco-revb-16 swapped 14 data cells and ended
at 0.0 ps and +7.8 ps in its view.
