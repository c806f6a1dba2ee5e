CI run time
===========

CI runs ``.ci/run``, which calls ``make ci`` in a clean clone with an empty
``build/`` folder and an empty ``HOME``, and aims at 20 minutes.
Before this record ``make ci`` ran its parts one after another: the sign-off's
function checks as one run, the flow through global placement, the early
sign-off on the placed database, the floorplan and scan targets, and the own
checks ``xcheck``, ``bench-misses`` and ``check-bump-sources``.

``make ci`` now runs two sides at once (``make -k -j 2``). You can set the
thread counts with the variables below, whose defaults fill the CI machine's
15 cores:

.. list-table::
   :header-rows: 1

   * - Side
     - Parts
     - Threads (variable, default)
   * - function
     - ``--only lock,design,bench``, ``--only coverage`` and ``--only
       mutants`` as three sign-off runs with their own ``--out`` folders,
       and ``xcheck``
     - ``CI_BENCH_JOBS`` 1, ``CI_COVERAGE_JOBS`` 2, ``CI_MUTANT_JOBS`` 6
   * - layout
     - synthesis, floorplan, power grid, scan, global placement, the
       constraint check on the logs, the early sign-off, ``check-floorplan``
       and ``check-bump-sources``
     - ``CI_FLOW_THREADS`` 6

Each side runs to its end when the other fails, and ``make ci`` then fails.
Both cases were seen once in the clone of run ci1: with the sign-off command
replaced by ``false``, both sides reported ``failed``, and with a line
``[WARNING STA-0337] port 'no_such_port' not found.`` added to the scan log,
``ci-flow: a constraint matches nothing`` ended the layout side while the
function side passed. ``make ci`` exited with status 2 each time.

``bench-misses`` no longer runs in CI. Its one run (``+test=back_to_back``)
fails on the miss that ``signoff/pending`` lists as ``own:bench-misses``, so
``scripts/own_checks.sh`` passes it either way, and its own Verilator build
took 1,202 s. It still runs in ``make signoff``. The SRAM Liberty copies are
built for the early sign-off only, which reads them; the function checks
passed without them.

Measurements
------------

The machine was shared with other work, so every time is given with the
one-minute load average of the 15-core machine at its start and end, and
the runs kept to 6 threads in total. In run ci0 the load reached 14.7 while
the function checks ran. Neither run could use the 15 cores that CI has.

Run ci0 timed each part of the old ``make ci`` separately at commit dfd00cc
from an empty ``build/`` folder. The function checks ran as one sign-off run
at ``-j 2`` beside the flow parts at ``THREADS=4``.

Run ci1 ran ``.ci/run`` in a clean clone of commit 4c9142c with an empty
``HOME``, at ``CI_FLOW_THREADS=2``, ``CI_BENCH_JOBS=1``,
``CI_COVERAGE_JOBS=1`` and ``CI_MUTANT_JOBS=2``. The stage times of the
layout side come from the times at which its logs appeared and were last
written.

Run ci2 timed two parts alone at their default of 6 threads: ``--only
mutants -j 6`` from an empty folder took 978 s (load 13.2 at the start, 8.4
at the end), and the early sign-off at ``-j 6`` on run ci1's placed database
took 155 s (load 7.5 to 10.7). The mutants check gave the same figures.

.. list-table::
   :header-rows: 1

   * - Part
     - ci0 threads
     - ci0 wall (s)
     - ci0 load
     - ci1 threads
     - ci1 wall (s)
   * - function checks, total
     - 2
     - 2,855
     - 6.2 to 6.7
     - 4
     - 1,282
   * - of which bench
     - 2
     - 1,489
     -
     - 1
     - 824
   * - of which coverage
     - 2
     - 1,494
     -
     - 1
     - 810
   * - of which mutants
     - 2
     - 2,853
     -
     - 2
     - 1,276
   * - synthesis
     - 4 (107% CPU)
     - 192
     - 6.2 to 9.9
     - 2
     - 202
   * - floorplan
     - 4 (100% CPU)
     - 29
     - 9.9 to 9.2
     - 2
     - 27
   * - power grid
     - 4 (99% CPU)
     - 137
     - 9.2 to 9.2
     - 2
     - 121
   * - scan
     - 4 (193% CPU)
     - 107
     - 9.2 to 10.0
     - 2
     - 110
   * - global placement
     - 4 (182% CPU)
     - 589
     - 10.0 to 13.0
     - 2
     - 605
   * - constraint check, SRAM Liberty
     - 1
     - 1
     - 13.0, 6.1
     - 1
     - under 1
   * - early sign-off
     - 4 (244% CPU)
     - 185
     - 6.1 to 7.1
     - 2
     - 310
   * - check-floorplan, check-bump-sources
     - 1
     - 10
     - 7.1 to 6.7
     - 2
     - 12
   * - xcheck
     - 1
     - 3
     - 6.7 to 7.0
     - 1
     - 3
   * - bench-misses
     - 4 (104% CPU)
     - 1,202
     - 7.0 to 11.8
     - not run
     -
   * - make ci
     - one after another
     - 5,310 (sum)
     -
     - 6
     - 1,387

Run ci1 took 23 min 7 s. The load was 5.5 at its start, 9.7 at its end and
up to 12.0 in between. The function side ended
after 1,282 s and the layout side after 1,387 s. Both runs gave the same
results: global placement ended at -181.2 ps WNS and -164.3 ns TNS with
137,518 cells, every function check and early sign-off check passed, and the
mutants check caught 93.3% of all mutants and 80.0% of the control mutants.
The lock check was not applicable in either run, because no lock file was
present for it to compare.

What remains over 20 minutes
----------------------------

The layout side is one chain of tool sessions, and at this load it takes
about 21 minutes with 4 threads. Synthesis, the floorplan and the
power grid run on one core (about 6 min), and scan on two (1.8 min). Global
placement took 589 s at 4 threads and 605 s at 2. Most of it is the two
timing-driven iterations at overflow 0.634 and 0.194, about 3.5 and 3.7 min
in run ci1. Each one runs ``repair_design`` over the whole netlist, which
inserted 2,046 and then 169 buffers:

::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0101]    Iter: 239, overflow: 0.634, keep resizer changes at: 1, HPWL: 405264161
  [INFO RSZ-0038] Inserted 2046 buffers in 569 nets.
  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
  [INFO GPL-0101]    Iter: 338, overflow: 0.194, keep resizer changes at: 1, HPWL: 685785326
  [INFO RSZ-0038] Inserted 169 buffers in 101 nets.
  [INFO GPL-1013] Total timing-driven delta area: 3469.98 (+18.91%)

Each iteration then removes and inserts buffers over 113,245 pins (2,046
removed and 22,630 inserted in the first, 22,799 and 24,216 in the second).
The Nesterov iterations of the top level and the two transmit-column regions
take under 1.5 min in all. The placement settings belong to timing closure and were not changed.
The early sign-off scales with its cores (310 s at 2, 185 s at 4).

The function side is bound by its three bench builds, each dominated by the
compile of one large generated C++ file on one core. In run ci1 the
mutated bench's build took 12.5 min and the mutant runs 7.7 min at ``-j
2``. Only the runs gain from more jobs. At ``-j 6`` (run ci2) the build took
12.1 min and the runs 3.3 min, 16.3 min in all.

With the defaults, the sum of the layout side's parts from runs ci0 to ci2
(global placement at 4 threads, the early sign-off at 6) is about 20.3
minutes, and the function side should end about 4 minutes before it. This
is an estimate: all 15 threads of the defaults were never run together, so
the first CI run with them gives the figure.

Two later runs of ``.ci/run`` with an empty HOME, each in a clean clone
(runs ci3 at commit c065da6 and ci4 at commit 6f36de8), passed in 1,449 s
and 1,404 s. Both shared the machine with a detailed routing run of 10
threads and about 41 GB, so they bound the time from above rather than
measure it alone.

Run ci5 ran ``.ci/run`` with an empty HOME in a clean clone of commit
a6ba371, at the default thread counts, while the sign-off command ran at
``-j 8`` in another clone (one-minute load 3.0 at the start and 7.7 at the
end, about 9 in between). It passed in 1,186 s (19 min 46 s). The function
side ended with the mutants check (1,182 s, bench 975 s and coverage 1,047
s beside it), and the layout side (synthesis to global placement, the early
sign-off, the floorplan and bump checks) ended before it. This is the first
run at the default thread counts on a machine that was not also routing, so
it gives CI's time: about 20 minutes, bound by the function side's bench
builds.

Run ci7 ran the same way at commit 6a189da while the release build ran its
placement and clock tree stages at 8 threads in another clone, and passed in
1,196 s (19 min 56 s).

Run ci8 ran the same way at commit f95ee14, which adds the scan order of the
clock tree stage and moves the scan stage's procedures into
``flow/scan_order.tcl``, while release 1.0's ``signoff run --release`` ran at
``-j 8`` in another clone (one-minute load 8 to 10). It passed in 1,411 s
(23 min 31 s). Its scan stage wrote a ``4_scan.odb`` equal byte for byte to
run rel1's, and global placement read -120.3 ps as in runs n2 and rel1. The
shared machine makes this an upper bound, as for ci3 and ci4.

Run ci9 ran the same way at commit d2231c0, which adds the clock slew limit
to both SDC files and the estimate fitted to run rel1's extraction, while
flow trials at 3 and 4 threads each held the one-minute load at 22 to 27 on
the 15 cores. It passed in 2,689 s (44 min 49 s), an upper bound that says
nothing of CI's own time. Global placement read -113.3 ps and 122,440 cells
with the fitted estimate (ci8: -120.3 ps, 121,613 cells).

Runs ci10 and ci11 ran the same way at commits 8122f6c and 3cb340e, which
add the lane's queue and sequencer fixes, the 3:2 die, the bench sequences
of the disable cases and the clock tree slew fix, while run n3 built its
clock tree and global routing stages at 8 threads in another clone
(one-minute load 7 to 10). They passed in 1,034 s (17 min 14 s) and 862 s
(14 min 22 s). Global placement of ci11 read -124.1 ps, TNS -42.39 ns and
116,369 cells, equal to run n3's at 8 threads.

Runs ci12 and ci13 ran the same way at commits 5a63ef6 (the route ECO's
clock slew repair) and b9d15da (run n5's sign-off record). They passed in
1,221 s (20 min 21 s) and 767 s (12 min 47 s). What else ran on the machine
beside them was not recorded, so both are upper bounds only.

Run ci14 ran the same way at commit 2c49fd5 (the route ECO's copies of the
driver and run n7's records) with no flow run beside it, and passed in
986 s (16 min 26 s).

Run ci15 ran the same way at commit 9db18f8 (the ECO stages' reading of the
parasitics and the electrical record), beside run n9's ``make signoff`` at
8 threads, and passed in 734 s (12 min 14 s).

Run ci16 ran the same way at commit 7fe91c5 (run n9's records and the empty
pending file) and passed in 743 s (12 min 23 s). What ran beside it was
not recorded, so it is an upper bound only.

Run ci17 ran the same way at commit 20522ef (run n10's records), after run
n10's sign-off had ended and before run n11 started, and passed in 842 s
(14 min 2 s).

Run ci18 ran the same way at commit a8880b7, whose code and flow files are
those of the signed-off commit e4c73de, beside the last 20 minutes of run
n12's sign-off, and passed in 1,183 s (19 min 43 s). That is an upper bound.

Run ci19 ran the same way at commit c62d310 (the bench's reversed
interleaved rounds in the ``orders`` run and run fn1's records) with no flow
or sign-off run beside it, and passed in 1,408 s (23 min 28 s), bound by the
mutant check (1,403 s).
