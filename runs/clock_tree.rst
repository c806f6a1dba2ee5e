Clock tree at leaf level (trials t1 to t5, runs q1, n1 and n2)
==============================================================

The stock tree of runs c1 to m2 spread the ``clk`` arrivals over about 200 ps
already at the clock tree stage, against the specification's 80 ps on the
final database. The tree builder put the 67 clock gates on a tree of their own
("Clock net "clk" for macros has 66 sinks"), built a subtree under each gate
and balanced the gated branches by depth with chains of up to seven BUFx12.
The SRAM clock pins were taken off the tree for the build and hung on the
nearest register leaf afterwards. Read with the same script on run c1's clock
tree database (run p3's placement, placement parasitics at SS):

::

   clk sinks 7970: min 309.4 p1 365.2 p50 397.0 p99 452.0 max 515.7 spread 206.3
   late 513.184448 {gen_lane[0].u_lane.u_context_store.u_macro/clk}
   late 515.641663 {gen_lane[0].u_lane.u_input_buffer_1.u_macro/rclk}

The gates themselves were clocked 140 to 170 ps before their registers (run
m2's worst setup path: ``g_stage_gate[7]`` at 0.213 ns, its register at 0.356
ns), so every gating check lost that time.

The tree is now built in two parts (``flow/cts.tcl``, ``flow/clock_leaves.tcl``,
derived in ``doc/plan.rst``, Clocking). Each gate is split into one copy per
cluster of its registers, the ungated registers and each SRAM clock pin get
leaf buffers, the tree builder builds only the tree from the port to those
leaf drivers (``-clk_nets {clk pclk}``), and each leaf driver of ``clk`` is
then sized so that its registers' mean arrival comes nearest the median.
Trials t1 to t3 ran the tree alone on run p3's placement (``5_place.odb`` of
the build that runs m1 and m2 share), with the wire estimate of the time, and
were read with placement parasitics at SS.

.. list-table::
   :header-rows: 1
   :widths: 10 42 14 34

   * - Trial
     - Leaf rule
     - Leaf drivers
     - ``clk`` arrivals over 7,970 sinks (ps)
   * - c1
     - stock tree, SRAM pins on register leaves
     - none
     - 309.4 to 515.7, spread 206.3
   * - t1
     - at most 24 pins within 20 um, drive by pin count, no sizing
     - 796 gates, 82 buffers
     - 272.9 to 388.7, spread 115.8 (SRAM pins 372 to 389 behind BUFx2)
   * - t2
     - t1, tree clustering of 8 inputs within 30 um, leaves stepped one size a
       round towards the median
     - 641 gates, 65 buffers
     - 285.7 to 359.0, spread 73.4
   * - t3
     - t2, clusters under 4 pins merged into a neighbour within 50 um, each
       leaf set to the best of three sizes a round
     - 604 gates, 56 buffers
     - 301.7 to 349.0, spread 47.3

In t1 the 20 um span cut sparse gates into clusters of one to five registers
(91 leaves drove a single register). Their leaf delay was 18 ps against 45 ps
for a full cluster, and the SRAM pins, each behind a BUFx2, came 40 ps late.
In t2 the stepping oscillated, because a resized leaf changes the load of the
tree above it, and left 16-register clusters on ICGx1 at +35 ps. Merging the
tiny clusters and keeping the best of three sizes settled in four rounds:

::

   cts: median register arrival 325.9 ps, 644 leaves
   cts: leaf round 1, mean arrival from -35.3 to +30.1 ps of the target, 387 leaves resized
   cts: leaf round 2, mean arrival from -34.9 to +28.7 ps of the target, 171 leaves resized
   cts: leaf round 3, mean arrival from -34.9 to +15.8 ps of the target, 32 leaves resized
   cts: leaf round 4, mean arrival from -34.9 to +15.8 ps of the target, 3 leaves resized

In t3 the leaf inputs arrive from 258.6 to 297.7 ps and the leaf delays run
from 28 to 86 ps, so the sizing takes up most of the tree's spread. The
remaining early sinks are small clusters far from others (one transmit
register alone behind a BUFx2 at 301.7 ps), which no smaller drive can slow.
The SRAM clock pins arrive at 331.5 to 344.1 ps, inside the register spread.

Run q1 ran the new placement, tree and global routing scripts (placement
repair to a 20 ps margin, wire capacitance fitted to run m2's extraction) on
run p3's global placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup -22.1 ps, TNS -7.28 ns, hold -10.5 ps (ideal clocks); SLVT 34.1%;
       136,917 cells, 50.9% utilization; 30 min 31 s
   * - clock tree
     - 604 gates (537 copies), 47 + 9 leaf buffers; spread over 7,970 ``clk``
       sinks 297.6 to 345.1 ps, 47.5 ps, median 321.9 ps
   * - repair after the tree
     - setup from -840.1 ps (copied gates' enables not yet buffered) to
       -48.0 ps, TNS -45.3 ns; 4,776 cells swapped to a lower threshold, 370
       buffers; 3,894 hold endpoints took 5,383 hold buffers; SLVT 35.8%,
       143,454 cells; 33 min 20 s
   * - global routing
     - setup -103.3 ps before repair, 653 hold endpoints; stopped during the
       hold repair, because run n1 (the changed RTL) had reached the same
       stage's inputs

The setup repair after the tree swapped thresholds on 4,776 cells to reach
endpoints 20 ps short of the margin, and those faster paths raised the hold
repair from the 4,588 buffers of run c1 to 5,383. Of the 739 endpoints under
the 15 ps hold margin before any repair, 304 are the transmit and sample
input ports (down to -52.6 ps at SS). Their input delay counts from a
register's early (0.95) clock arrival, and the capture register's late (1.05)
arrival is 56 ps later, without reconvergence credit, so those ports need
hold buffers with any tree.

Rebuild with the path-fixed RTL (run n1)
----------------------------------------

Run n1 is ``make grt THREADS=8`` in a clean clone with an empty build folder,
at commit 577e317 up to placement and at 236848f from the clock tree on (the
commits between them changed no input of the earlier stages, so their content
stamps held). It is the first build of the RTL with the path fixes
(``rtl_path_fixes.rst``), the wire capacitance fitted to run m2's extraction
(``rc_correlation.rst``), placement repair to a 20 ps margin, and the
leaf-level tree. The first clock tree stage of n1, at 577e317, measured a
spread of 60.1 ps, and on its database a second sizing round after
legalization and an RVT step below the weakest LVT drive brought that to
54.2 ps. Both went into commit 236848f, and the stage ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 112,510 cells, 14,132 um2 with macros, 8,282 flip-flops, 67 clock gates
   * - floorplan, grid, scan
     - 5 min
     - outline as frozen, 42.7% after the floorplan, SLVT 36.8% of cells
   * - global placement
     - 9 min
     - setup -65.8 ps, TNS -7.84 ns
   * - placement
     - 9 min
     - setup +20.5 ps, TNS 0, hold -10.5 ps (ideal clocks); SLVT 31.1%;
       123,643 cells, 47.6% utilization
   * - clock tree
     - 12 min
     - 639 gates (572 copies), 47 + 9 leaf buffers; ``clk`` arrivals over
       8,092 sinks at SS from 303.1 to 354.9 ps, spread 51.8 ps
   * - repair after the tree
     - 26 min
     - setup from -50.7 ps (a copied gate's enable) to +2.2 ps, TNS 0; 3,599
       cells swapped to a lower threshold, 389 sized up, 215 buffers; 3,983
       hold endpoints took 5,492 hold buffers; SLVT 32.2%, 130,193 cells,
       49.6% utilization

The tree meets its 60 ps budget at the stage, and placement closes at the
20 ps margin with the SLVT share under 32%. Two targets are missed. The
repair after the tree ends at +2.2 ps, not +20 ps, with the estimate still
18 ps optimistic against extraction. Hold repair needed 5,492 buffers, not a
few hundred. Before any repair only 739 endpoints of run q1's tree were
inside the 15 ps hold margin, 304 of them at the input ports, while the hold
repair found 3,894 to 3,983 after the setup repair's threshold swaps. The
likely cause is that the swaps which speed the setup paths also shorten the
hold paths through the same cells. Among the endpoints under the margin
before repair (run q1, both corners), scan shift paths (Q to SI) and SRAM
data and address inputs form the largest classes after the ports, about 170
endpoints each. The class split after
the swaps was not measured. Hold repair ahead of the threshold swaps, and
scan chains ordered by leaf cluster, were not tried.

Global and detailed routing of run n1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global routing and hold repair
     - 23 min
     - no overflow; setup -53.6 ps before the repair, 370 hold buffers, then
       -87.1 ps, TNS -9.23 ns, hold -12.1 ps on the global routes; SLVT
       32.1%, 130,601 cells, 49.7% utilization
   * - detailed routing, 12 threads
     - stopped
     - 22,337 violations after the first pass (18 min, 39.0 GB peak); the run
       ended without a message halfway through the second pass at 41.2 GB,
       at the moment the session's shell also ended
   * - detailed routing, 10 threads
     - 1 h 14 min
     - 0 violations after 7 passes (22,337, 3,132, 2,162, 100, 3, 3, 0),
       782,221 um of wire, 1,248,396 vias, 40.9 GB peak (41.85 GB resident
       for the whole make)

The first pass gave the same 22,337 violations at both thread counts, and
its peak fell only from 39.0 GB to 38.4 GB, so the memory is set by the
design and not by the threads. Run m2 had peaked at 47.7 GB at 14 threads on
a netlist 15% larger. Ten threads leave about 6 GB for other work on this
machine, which is what the flow should be given.

The project's skew check (``scripts/check_skew.tcl``) on the routed database
of run n1 with the flow's extraction (``6_3_route.spef``), before any ECO:

::

   check skew: FAIL clk   slow    spread 94.6 ps over 8088 sinks, 275.2 ps at gen_lane[0].u_lane.u_input.sample_data[4]$_DFF_P_/CLK to 369.8 ps at gen_lane[0].u_lane.u_sequencer.store_write_data[14]$_DFF_P_/CLK; 1st to 99th percentile 295.7 to 329.6 ps, 5 sinks outside the best 80 ps window; 155 tree buffers; limit 80 ps
   check skew: PASS clk   fast    spread 52.8 ps over 8088 sinks, ... 1st to 99th percentile 169.6 to 192.5 ps, 0 sinks outside the best 80 ps window
   check skew: PASS clk   typical spread 67.2 ps over 8088 sinks, ... 1st to 99th percentile 214.7 to 240.6 ps, 0 sinks outside the best 80 ps window

.. list-table::
   :header-rows: 1

   * - ``clk`` skew, extracted
     - SS
     - TT
     - FF
   * - stock tree after the route ECO (run m2)
     - 198.1 ps
     - 154.1 ps
     - 127.7 ps
   * - leaf-level tree, routed, before any ECO (run n1)
     - 94.6 ps
     - 67.2 ps
     - 52.8 ps

TT and FF meet the 80 ps limit. At SS the 1st to 99th percentile spans 34 ps
and all but 5 of 8,088 sinks fit an 80 ps window, so the miss rests on a few
outliers at both ends (a sample register at 275.2 ps and a store write-data
register at 369.8 ps), which a leaf move inside the budget can address. Their
cause was not traced in this run. The port registers' window of the
sign-off was not run.

Timing of the routed database on the same extraction, both corners, with the
test controls free as in the flow (an own STA session, not the sign-off):
setup -84.5 ps at SS, TNS -1.43 ns over 125 endpoints, the worst three into
``fir_held[66]``, ``[65]`` and ``[76]`` (-84.5 to -59.4 ps), then FIR partial
sums and the derotator's sine and cosine registers near -30 ps; hold -11.6
ps, TNS -0.03 ns. Run m1 read -102.8 ps and -23.3 ns at the same point. The
threshold swaps and the route ECO's repairs have not run on it.

Leaf slew and the leaf net names (trial t4, run n2)
---------------------------------------------------

Two faults of the leaf-level tree showed up on run n1's extraction.

The leaf buffers' nets had the buffers' own names (``clkleaf_21_clk``), and
the SPEF reader takes a net node ``clkleaf_21_clk:95`` for pin 95 of the
instance of that name, so it dropped those nodes with more than 1,000
warnings (``STA-1652 ... pin clkleaf_21_clk:95 not found``). Every figure
read on that extraction, the skew and routed timing above included, missed
part of the parasitics of 56 leaf nets. The nets are now named
``clkleaf_N_clk_net``. With the nets of n1's routed database renamed and
extracted again (no warning), the skew read 91.8, 65.5 and 51.5 ps at SS, TT
and FF, setup stayed at -84.5 ps (TNS -1.43 ns, 125 endpoints) and hold at
SS read +7.9 ps. A two-corner session read hold -11.8 ps at FF.

The sizing had balanced early clusters by weakening their leaves down to
ICGx1 and BUFx2, and slew was never bounded. On the renamed extraction 426 of
695 leaf drivers gave their clock pins more than 60 ps of slew at SS (5,002
sinks), and 153 did at TT (1,921 sinks), where the sign-off holds clock-pin
slew to 60 ps. The late outlier of the SS skew was one of them:

::

   4   14.5  182.7   91.1  357.3 ^ gen_lane[0].u_lane.u_sequencer.u_gate_store_write.u_cell_leaf1/GCLK (ICGx1_ASAP7_75t_L)
             185.2   12.5  369.8 ^ gen_lane[0].u_lane.u_sequencer.store_write_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The sizing now keeps each leaf's sink slew within 60 ps at SS on placement
parasitics, and a leaf still more than 15 ps early at its weakest allowed
drive gets a BUFx2 (RVT) ahead of it, in up to two passes, before the sizing
runs again. Trial t4 ran the tree stage alone on run n1's placement; run n2
is the rebuild at the current commit (clean clone, empty build folder, 8
threads).

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics at SS
     - n1
     - t4
     - n2
   * - ``clk`` sinks
     - 8,092
     - 8,092
     - 8,092
   * - spread
     - 51.8 ps
     - 42.2 ps
     - 41.9 ps
   * - delay buffers ahead of leaves
     - 0
     - 249
     - 249
   * - clock pins over 60 ps of slew
     - not read
     - 74
     - not read
   * - leaves with a clock pin over 60 ps of slew
     - not read
     - not read
     - 2 (18 pins on them), worst 78.9 ps

The worst remaining leaf in n2 is an ICGx5, the top of its ladder, on 10
registers spread over 45.9 um (a small cluster merged into another).

Trial t5 raised the sizing target, after a first sizing round, to the 90th
percentile of the leaves' arrivals, so that the ICGx4 and ICGx5 leaves at
the top of their ladder (250 of the 280 leaves more than 10 ps late in run
n2) would meet it and the early leaves would be delayed instead. On run n2's
placement (tree stage alone, 4 threads) the target rose by 7.2 ps, 374 delay
buffers went in, the leaf means still ranged from -19.4 to +24.6 ps of the
target, and the spread over every clk sink was 49.8 ps at SS. Run n2 itself
(8 threads) read 41.9 ps. The change was not kept. The late leaves are late
at their inputs, which the tree builder delivers, so the next step is the
tree above the leaves rather than the leaf target.

Run n2
------

Run n2 is the rebuild of commit 891ba26 (the leaf nets named apart, the
slew bound and delay buffers, hold repaired to 8 ps, the route ECO's setup
repair) in a clean clone with an empty build folder, at 8 threads (routing
stages 10). Its RTL carries R25, which n1's did not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global placement
     - 19 min
     - 110,358 cells from synthesis; -120.3 ps at global placement
   * - placement
     - 10 min
     - +20.2 ps; 121,911 cells, SLVT 31.1%, 47.1% utilization
   * - clock tree
     - 19 min
     - 596 gate copies, 46 + 9 leaf buffers, 249 delay buffers; spread 41.9
       ps over 8,092 clk sinks at SS
   * - repair after the tree
     - 25 min
     - setup from -34.4 ps to -4.6 ps, TNS -20.9 ps; 3,441 cells to a lower
       threshold, 312 sized up; 1,831 hold endpoints took 2,677 hold buffers
       (n1: 5,492); SLVT 32.8%, 125,847 cells, 48.6% utilization
   * - global routing and hold repair
     - 20 min
     - no overflow; setup -56.5 ps before the repair, 267 hold buffers, then
       -57.6 ps, TNS -12.06 ns, hold +2.7 ps; SLVT 32.7%, 126,119 cells
   * - detailed routing, 10 threads
     - 1 h 17 min
     - 0 violations after 8 passes (21,421, 2,873, 1,902, 71, 16, 9, 9, 0),
       762,849 um of wire, 1,205,049 vias, 40.5 GB peak
   * - threshold swaps
     - 6 min
     - on the extraction: setup -41.0 ps over 186 endpoints before, -9.2 ps
       and TNS -16.4 ps after five rounds (145 cells to LVT, 48 to SLVT);
       hold -0.3 ps at one endpoint; SLVT 32.73%
   * - route ECO, first pass
     - 53 min
     - 2 slew splits; setup repair by sizing and threshold swaps from -9.2 to
       +2.9 ps (231 cells to LVT, 34 sized up); 348 hold endpoints under the
       8 ps margin took 330 hold buffers, hold +8.0 ps, all on the stage's
       own estimate of the changed nets; 367 cells changed, 1,076 nets routed
       again, 0 violations after the router's passes (36 min, 41.6 GB peak),
       763,218 um
   * - threshold swaps, second round
     - 7 min
     - on the new extraction: setup -2.1 ps (2 endpoints, TNS -3.8 ps) and
       hold +7.0 ps before, setup +0.1 ps and hold +7.0 ps after one cell to
       LVT; SLVT 32.80%, 126,457 cells
   * - route ECO, second pass
     - 51 min
     - setup +5.1 ps and hold +8.0 ps on the stage's own estimate; 9 cells
       changed, 288 nets routed again, 0 violations (38 min, 42.0 GB peak),
       763,228 um
   * - threshold swaps, third round (the final database)
     - 5 min
     - on the new extraction: setup +2.6 ps at SS and hold +6.3 ps, nothing
       to swap; SLVT 32.82%, 126,462 cells

Setup and hold thus meet at SS and FF on the flow's extraction of the final
database (+2.6 ps and +6.3 ps), with the SLVT share 2.2 points under its
cap. This is the flow's own timing session, not the sign-off. The stages
from detailed routing to the final database took 3 h 29 min with a peak of
43.0 GB for the whole make. The GDS, the views and the sign-off had not run
at this record.

The skew check on the extraction of n2's routed database, before any ECO:

::

   check skew: PASS clk   slow    spread 49.6 ps over 8088 sinks, 291.2 ps at gen_lane[0].u_lane.u_datapath.u_fir.partial[208]$_DFF_P_/CLK to 340.8 ps at gen_lane[0].u_lane.u_datapath.fir_held[64]$_DFF_P_/CLK; 1st to 99th percentile 297.4 to 334.4 ps, 0 sinks outside the best 80 ps window; 410 tree buffers; limit 80 ps
   check skew: PASS clk   typical spread 40.3 ps over 8088 sinks, ... 1st to 99th percentile 216.5 to 244.3 ps
   check skew: PASS clk   fast    spread 37.1 ps over 8088 sinks, ... 1st to 99th percentile 171.5 to 195.8 ps

.. list-table::
   :header-rows: 1

   * - ``clk`` skew, extracted, routed before any ECO
     - SS
     - TT
     - FF
   * - stock tree (run m2, after the route ECO)
     - 198.1 ps
     - 154.1 ps
     - 127.7 ps
   * - leaf-level tree, weak leaves (run n1, nets renamed)
     - 91.8 ps
     - 65.5 ps
     - 51.5 ps
   * - leaf-level tree, slew-bound leaves (run n2)
     - 49.6 ps
     - 40.3 ps
     - 37.1 ps

On the final database ``make check-layout`` reads 49.3, 40.0 and 36.8 ps
of ``clk`` skew at SS, TT and FF (0 sinks outside the best 80 ps window at
any corner), SLVT 32.8% and 48.7% utilization, with the power grid unchanged
from the grid stage.

The tree now meets the 80 ps at every corner with 30 ps to spare at SS, and
the extraction adds 7.7 ps to the 41.9 ps read at the tree stage, inside the
10 ps routing budget of ``doc/plan.rst``.

Sign-off of run n2
------------------

The sign-off command read n2's final database in the same clone (``make
signoff`` at commit 9cab3b4, whose flow inputs equal those of 891ba26, so
every stage stayed up to date). Its clock, timing and electrical items, with
the lines of the report:

::

   PASS  clocks       16 of 16 items passed
           pass port_skew/func/SS/clk: 0.014807 ns (at most 0.05), gen_lane[0].u_lane.u_input.sample_data[25]$_DFF_P_/CLK at 0.3098, mean 0.295; 0 of 648 port registers over
           pass slew/func/TT: 58.911 ps (at most 60), gen_lane[0].u_lane.u_datapath.g_tag[5].bank[1]$_DFF_P_/CLK; 0 of 8287 pins over
   PASS  slack        42 of 42 items passed
           pass setup/func/SS: 0.002559 ns (at least 0), gen_lane[0].u_lane.u_datapath.u_fir.digits[79]$_DFF_P_/QN to gen_lane[0].u_lane.u_datapath.u_fir.partial[45]$_DFF_P_/D
           pass hold/func/FF: 0.00415 ns (at least 0), txi_data[206] to u_tx_stage.west_data[206]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run m2 (stock tree)
     - Run n2 (leaf-level tree)
   * - setup at SS, functional mode
     - -42.2 ps, 440 endpoints
     - +2.6 ps
   * - hold at FF, worst corner
     - +5.0 ps
     - +4.2 ps
   * - port registers of ``clk`` from the mean, SS (limit 50 ps)
     - 66.1 ps, 5 of 650 over
     - 14.8 ps, 0 of 648 over
   * - clock-pin slew at TT (limit 60 ps)
     - 51.8 ps
     - 58.9 ps

The clock-pin slew has 1.1 ps left at TT. Its worst pin is a tag-bank
register on one of the two leaves that stay over 60 ps at SS on placement
parasitics. On the final database the spread between the earliest early
arrival and the latest late arrival of ``clk`` is 84.2 ps at SS with the
functional derates and 57.7 ps without (``report_clock_latency``), against
the 49.3 ps between late arrivals that ``make check-layout`` judges. The
difference is the 5% derate on both ends and the early and late slews,
which setup and hold analysis carries as variation.
