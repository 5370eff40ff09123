=======
CI time
=======

Runs ``ci-time-1`` and ``ci-time-2``: the time of ``make ci`` before and after
its targets were made to run side by side, and the package install of
``.ci/run``.

Where the time went
===================

Each ci target was run alone in a scratch clone with ``THREADS=3 JOBS=3``,
one after the other. The load average of the machine was 3 to 13 from other
work during these runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
     - Main steps
   * - ci-model
     - 19
     - unit tests of the model, case check
   * - ci-unit
     - 114
     - five Verilator builds at -O0, then their runs
   * - ci-rtl
     - 107
     - trace build 66 s, both workloads 39 s
   * - ci-flow
     - 921
     - slice synthesis 140 s, floorplan 22 s, scan 18 s, power grid 55 s,
       placement and image 278 s, top synthesis 60 s, early sign-off 216 s
       (slice) and 122 s (top)
   * - ci-function
     - 1,279
     - slice 504 s, then top 766 s (bench, coverage and mutants in each)
   * - Sum
     - 2,440
     -

The last CI run before the change took 1,966 s on a fresh clone with
``THREADS=8``, every target in sequence. About 5,800 CPU seconds went into
the sequence above, so 15 cores could finish it in well under ten minutes if
the chain allowed it. The longest chain is the slice's flow: synthesis,
floorplan, scan, power grid and placement are each one session in order,
mostly on one thread, and the slice's early sign-off follows them. The
function checks of the top come next at 766 s on three cores.

The slice's bench check runs the top's testbench (the slice is tested
through ``icefield_rdm_tb.dut.u_slice0`` to ``u_slice7``), so the same bench
is built and run once for each level. Both runs stay, because each level's
configuration judges its own items (15 at the slice, 16 at the top), and the
sign-off command's checks are not the project's to merge.

What changed
============

``make ci`` starts a second make with eight job slots, keep-going and output
grouped by target. The two levels' function checks and the two levels' early
sign-off are separate targets, so the top's early run starts as soon as its
netlist exists instead of after the slice's placement. Each job has a fixed
share of the 15 cores:

.. list-table::
   :header-rows: 1

   * - Job
     - Share
   * - ci-function, top
     - 5 cores
   * - ci-function, slice
     - 3 cores
   * - ci-flow, both levels
     - 4 threads
   * - ci-rtl
     - 2 compile jobs
   * - ci-unit
     - 1 compile job

The model's tests take one more core for their 20 s at the start, and the
top's early sign-off overlaps the slice's synthesis by one thread, so the
sum reaches 16 for short periods. No check was dropped or narrowed, and the
sign-off command is called with the same checks, configurations and output
folders as before.

The first side-by-side run failed in the trace build. The compiler crashed
with a bus error on the slice model's precompiled header, and the header was
built a second time by the same build, as the log shows::

  c++: internal compiler error: Bus error signal terminated program cc1plus
  make[3]: *** [.../verilated.mk:283: Vrdm_slice___024root__10.o] Error 4
  cc1plus: error: one or more PCH files were found, but they were invalid

Verilator's own make had inherited ci's ``MAKEFLAGS`` (keep-going, output
sync, the job server). The tools of the ci targets now run under
``env -u MAKEFLAGS -u MFLAGS``, as they did when ``make ci`` ran its targets
in sequence, and the trace build passed in the second run. Whether the flags
caused the crash, or the load alone, was not isolated.

Verilator optimization
======================

The trace testbench was built at -O1 instead of -O0 for comparison, three
compile jobs each:

.. list-table::
   :header-rows: 1

   * - Setting
     - Build (s)
     - Both workloads (s)
     - CPU (s)
     - Load average
   * - -O0
     - 66
     - 39
     - 261
     - 4
   * - -O1
     - 118
     - 8
     - 338
     - 16

-O1 trades 31 s of simulation for 52 s of compile and more CPU time, and
ci-rtl is not on the longest chain, so -O0 stays for the trace and unit
testbenches. The two builds ran at different load, so the comparison is
rough.

Packages
========

``.ci/run`` no longer ignores a failed ``apt-get update`` or
``apt-get install``. It installs make, python3, perl, g++ and mawk, which
Verilator's builds and the scripts call. The essential packages (coreutils,
gzip, diffutils, sed, grep, findutils) are on every Debian system, and the
EDA tools and ``signoff`` are installed outside apt. A copy of the script
with a package name that does not exist stopped before the build with exit
status 100::

  E: Unable to locate package no-such-package-rdm

Result
======

``.ci/run`` was run on a fresh clone of commit 7c8bc74 with the edited
Makefile and ``.ci/run`` copied in, an empty ``HOME`` and ``env -i``, as CI
runs it. It passed in 1,124 s, package install included::

  SIGNOFF PARTIAL rdm_slice (not signed off): 4 passed; not applicable: lock; ...
  ci: 5 passed, 0 failed

The load average was 13.6 when the run started, all of it from other work,
and 21.8 on average during the run (13.2 to 29.6, sampled every 10 s), so
every job ran slower than in the measurements above. Before is each job's
time when run alone (first table), after is the end of each job counted from
the start of ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Job
     - Before (s)
     - After (s)
   * - ci-model
     - 19
     - 20
   * - ci-rtl
     - 107
     - 202
   * - ci-unit
     - 114
     - 560
   * - ci-function, slice
     - 504
     - 897
   * - ci-function, top
     - 766
     - 1,045
   * - ci-flow, top (synthesis and early sign-off)
     - 182
     - 321
   * - ci-flow, slice (through placement and early sign-off)
     - 737
     - 1,124
   * - make ci
     - 1,966 (previous CI run)
     - 1,124

The slice's chain ended last: synthesis at 263 s, floorplan 317 s, scan
344 s, power grid 453 s, placement and image 983 s, early sign-off 135 s at
four threads. The unit testbenches took 560 s on one compile job under this
load, well inside the chain.

Not measured: a full run on an idle machine, and the shares at any other
split, since the measurement budget allowed three threads outside the two
full runs. On the timings of the first table, the slice's chain takes about
740 s, which sets the expected CI time on a quiet machine. The first
side-by-side run (with inherited ``MAKEFLAGS``) was stopped after the trace
failure and gave no times.

Run ``ci-fresh-2``: ``.ci/run`` in a fresh clone of 1e27731 with an empty
HOME, after revision B's trace comparison joined CI and while a sign-off run
of the slice held 8 cores. ``ci: 6 passed, 0 failed`` in 1,241 s. An earlier
run of 542876e, beside the slice's repair stage, passed in 1,384 s.

Run ``ci-fresh-4``: ``.ci/run`` in a fresh clone of f8aded6 with an empty
HOME, beside the top's detailed route on 8 threads. ``ci: 6 passed, 0
failed`` in 995 s.

Run ``ci-fresh-5``: the same on 5814893, which changed records only.
``ci: 6 passed, 0 failed`` in 978 s.

Run ``ci-fresh-6``: ``.ci/run`` in a fresh clone of d571581 with an empty
HOME, beside the top's detailed route on 10 threads. ``ci: 6 passed, 0
failed`` in 1,040 s (17 min 20 s).

Run ``ci-fresh-7``: ``.ci/run`` in a fresh clone of e99128d with an empty
HOME on a new machine, beside the first stages of ``make gds`` (synthesis to
the slice's clock tree on 7 threads each). ``ci: 6 passed, 0 failed`` in
1,092 s (18 min 12 s).
