Scan chains ordered by clock leaf (trials t6 and t7)
====================================================

Run n2's final database holds 3,284 hold buffers, and 1,633 of their 2,587
chains end at a scan input (``scripts/hold_buffers.tcl``). The scan stage
stitches the chains by location before global placement, when the clock
leaves do not exist yet, so a chain changes leaf at most hops. Read on run
rel1's tree database before repair (``6_0_tree.odb``, which equals n2's;
placement parasitics, hold slack at the scan input, arrivals at FF), with
``scripts/scan_hops.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Shift hops of run rel1
     - Hops
     - Under the 8 ps margin
     - Median slack (ps)
   * - both flops on one leaf driver
     - 3,041
     - 0
     - 18.8
   * - flops on two leaf drivers
     - 5,241
     - 1,283
     -

The leaves' mean arrivals lie from -17.1 to +29.3 ps of the sizing target
after the tree (``cts:`` lines of the log), so a hop into a later leaf often
misses the margin: of the cross-leaf hops whose receiving flop is clocked 5 to
10 ps later at FF, 345 of 517 missed.

``SCAN_ORDER=leaf`` makes the clock tree stage stitch the ``clk`` flops again
once each hangs on its leaf driver, before the tree is built
(``flow/scan_order.tcl``, ``doc/plan.rst``, Modes and scan). Both trials ran
``flow/cts.tcl`` of this change alone, at 6 threads, on run rel1's
``5_place.odb`` (the same database as run n2's), beside rel1's sign-off.

Trial t6 connected each new hop straight to its driver's output:

::

   scan order: 8079 clk flops of 16 chains on 696 leaf drivers, 5225 leaf changes along the chains before and 771 after, 99 idle repair buffers removed

Its setup before repair fell from -34.4 to -108.3 ps. The worst path starts
at ``u_fir.filtered[16]``, whose QN now also drives the scan input of
``u_fir.taps[237]`` 90.3 um away: 18.2 fF and 234.5 ps of slew on an SDFHx1,
159.1 ps from clock to output. Placement had seen the old chain order, and
placement repair had put the old far hops behind buffers. The new order is
shorter over all (32.7 mm of hop length against 44.7 mm, 25 hops over 50 um
against 106), but its far hops land on functional nets that placement never
saw with them. Trial t7 therefore buffers each hop over 10 um beside its
driver (BUFx2 RVT), in the clock gate's group where the driver has one:

::

   scan order: 8079 clk flops of 16 chains on 696 leaf drivers, 5225 leaf changes along the chains before and 771 after, 99 idle repair buffers removed, 738 hops over 10.0 um buffered

After the clock tree stage, each with its repair (``6_1_cts.log``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - rel1 (release order)
     - t6 (leaf, straight)
     - t7 (leaf, far hops buffered)
   * - setup before repair, violating endpoints
     - -34.4 ps, 1,611
     - -108.3 ps, 2,212
     - -41.1 ps, 1,902
   * - setup after the stage, TNS
     - -4.6 ps, -20.9 ps
     - -12.0 ps, -638.4 ps
     - -1.0 ps, -2.3 ps
   * - hold after the stage
     - +5.1 ps
     - +3.3 ps
     - +3.9 ps
   * - hold endpoints repaired, hold buffers
     - 1,831, 2,677
     - 626, 1,418
     - 635, 1,424
   * - hold buffer chains ending at a scan input
     - 1,287 of 2,182
     -
     - 95 of 1,029
   * - cells, SLVT share, utilization
     - 125,847, 32.8%, 48.6%
     - 124,516, 33.4%, 48.2%
     - 125,467, 33.4%, 48.5%

The other hold chains of t7 end at 527 gate inputs, 307 flip-flop D pins and
103 SRAM inputs (rel1: 546, 307 and 100). Setup repair took longer in t7: its
log shows iteration 5,200 before the end, where rel1's ended after about
2,100, and it sized 4,840 cells against 3,753, which is where the SLVT share
grew by 0.6 points.

The trials stop at the clock tree stage and global routing. Neither was routed,
extracted or signed off, so the figures are estimates on placement parasitics;
the final hold buffer count and setup of a full build with ``SCAN_ORDER=leaf``
are not known. Release 1.0 was built with ``SCAN_ORDER=location``, the default.

Global routing of t7 (``flow/global_route.tcl`` on t7's ``6_1_cts.odb``, 6
threads), against rel1's; neither wrote a congestion report, so neither
overflowed:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at global routing
     - rel1
     - t7
   * - setup and hold before its hold repair
     - -56.5 ps, -3.3 ps
     - -61.6 ps, -4.0 ps
   * - hold endpoints repaired, hold buffers
     - 267, 267
     - 76, 77
   * - setup and TNS after, hold after
     - -57.6 ps, -12.06 ns, +2.7 ps
     - -63.0 ps, -10.63 ns, +2.0 ps
   * - cells, SLVT share, utilization
     - 126,119, 32.7%, 48.6%
     - 125,549, 33.4%, 48.5%

Through global routing, t7 holds 1,501 hold buffers against rel1's 2,944, plus
its 738 hop buffers, and 570 fewer cells. Its worst setup reads 5.4 ps worse
and its TNS 1.4 ns better. In run n2 the threshold swaps and route ECO passes
took the routed database from -41.0 ps to +2.6 ps, so a full build with
``SCAN_ORDER=leaf`` is the test of whether it closes as well; it has not been
made.

The chain walk in ``flow/scan_order.tcl`` was seen to stop on a bad input: with
the scan input of the 101st element of chain 3 disconnected in run rel1's
``4_scan.odb``, it stopped with ``scan order: _001963_ leads to 0 chain
elements``. The scan stage with its procedures moved into that file wrote a
``4_scan.odb`` equal byte for byte to rel1's (md5 6fd91920...).
