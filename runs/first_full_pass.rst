First full pass
===============

The placed database of run p3 went through the clock tree (run c1) and global
routing (run g1). Detailed routing (run r1) was stopped after its first
iteration, so this pass has no routed database, no GDS and no whole sign-off
run. Timing in the flow is
at SS for setup and at SS and FF for hold, with 30 ps setup and 8 ps hold
uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - p3
     - placement, ideal clocks
     - -16.9
     - -1.10
     - -10.7
     - 136,653
     - 15,697
     - 50.8%
     - 32.6%
   * - c1
     - clock tree, repair, placement parasitics
     - -38.8
     - -35.9
     - +11.4
     - 146,654
     - 16,569
     - 53.4%
     - 33.5%
   * - g1
     - global route, hold repair, routed parasitics
     - -97.7
     - -127.0
     - -3.0
     - 147,234
     - 16,613
     - 53.5%
     - 33.4%

Clock tree
----------

The tree builder puts macros on a tree of their own. The SRAM clock pins are
therefore taken off the clock net for the build and hung on the nearest leaf of
the register tree afterwards. The first attempt hung them on leaves of the tree
that drives the clock gates, which arrive 200 ps before the registers, and the
SRAM paths then showed 315 ps of setup skew. The registers that the clock port
drives directly get a net of their own (``clk_regs``), whose leaves are
balanced with the gated branches, and the SRAMs now hang there.

The register clock arrivals at SS still spread widely, because the builder
balances the 67 gated branches against each other only coarsely::

  check skew: FAIL clk   slow    spread 203.2 ps over 7966 sinks, 311.4 ps at
    ...u_feedback.history_2[4]$_DFF_P_/CLK to 514.6 ps at
    ...u_input_buffer_1.u_macro/wclk; 1st to 99th percentile 369.6 to 457.3 ps

With placement parasitics the spread is 203 ps at SS, 122 ps at FF and 150 ps
at TT, against the 80 ps target. Level balancing and clusters of 16 sinks
within 30 um narrowed the 1st to 99th percentile from 382..484 ps to
371..460 ps. The SRAM pins are the latest sinks, because they are hung on
leaves up to 36 um away.

The clock gates arrive about 140 ps before their registers, so the gating
checks lose that time. The worst setup paths after the tree were the gate
enables of the response register, the store write and the input write
(-153 ps), which repair took to -38.8 ps together with 4,781 Vt swaps and 166
buffers. Hold repair at both corners inserted 4,588 buffers, which raised
utilization from 50.8% to 53.4%.

The flow leaves ``scan_en`` and ``test_mode`` free so that their trees are
repaired. Their paths to the ``pclk`` registers then fell under the
one-period bound on crossings from ``clk``, which made the scan enable tree
the worst path (-254 ps). The flow stages after placement now give them the
six-period budget of shift mode (``flow/test_controls.tcl``). Sign-off holds
them by case analysis in ``func`` and times them at 10 ns in ``shift``.

Global route
------------

Global routing on M2 to M7 (clocks on M4 to M7, 45% of M2, 30% of M3 and 20%
of M4 to M7 held back) finished without overflow. The setup slack read with
global-route parasitics is about 60 ps worse than with placement parasitics.
A setup repair over the 3,157 failing endpoints ran 27 minutes without
finishing its first pass, so run g1 repairs slew and hold only and leaves setup
to an ECO on the routed database. Hold repair left -3.0 ps.

The worst setup paths are the ones known from placement: the look-ahead
candidates from the bank tag register, the derotator products and the FIR
partial sums.

Detailed route
--------------

Fill and decap cells of every threshold flavour are placed before routing, so
that each matches its neighbours' implant (the placer found no fill for an
SLVT neighbour when only LVT fill was offered). 158,987 fill and decap cells
went in.

Run r1 routed with 14 threads. Its first iteration took 35 minutes, peaked at
41.7 GB and ended with 26,135 violations and 818 mm of wire::

  Viol/Layer     M1   V1    M2   V2    M3   V3   M4   V4   M5   V5   M6   V6   M7
  CutSpcTbl       0    0     0    0     0  294    0  174    0   34    0   11    0
  EOL             0    0  1421    0   257    0  179    0   19    0    3    0    0
  Metal Spacing 206    0   708    0  1727    0  575    0   79    0   49    0    0
  Recheck        30    0  3752    0  2256    0  642    0  150    0   29    0    2
  Short           0    3  1968   51   494   22  584   29   90   10   93    3    3
  eolKeepOut      0    0  8331    0   917    0  851    0   77    0   12    0    0

The second iteration ran at about the same pace, which left no time for the
rest of the iterations, the GDS and the sign-off in this pass, so the run was
stopped. Most violations are on M2 and M3, where pin access and the hold
buffers crowd the rows at 53.5% utilization. The next pass should route from
the same global routes with the iteration time in view (about 35 minutes an
iteration at this size), and may hold back more of M2 at global route.

Sign-off on the global-route database
-------------------------------------

With ``-D stage=6_2_grt``, the sign-off's logic and layout checks that need
no wiring ran on the database of run g1, each in its own folder. Each item
passed on content. Every check still reads FAIL, because its pending row
(written for the missing routed database) has nothing under it:

.. list-table::
   :header-rows: 1

   * - Check
     - Items passed
     - Notes
   * - size
     - 2 of 2
     - 117,000 synthesized cells against 150,000
   * - structure
     - 7 of 7
     - one listed latch, the scan lockup latch
   * - equiv
     - 6 of 6
     - compared with ``scan_en`` = 0; scan outputs not compared
   * - rtl
     - 7 of 7
     - 22 of 26,015 points rest on 20,000 random cycles (FIR partial sums)
   * - crossings
     - 7 of 7
     - after the scan port fix; shift mode is not searched
   * - placement
     - 4 of 4
     - 53.5% utilization
   * - macros
     - 15 of 15
     -
   * - grid
     - 7 of 7
     - both rails reach the bump sources

The own layout checks on the same database (``make check-layout
LAYOUT_STAGE=6_2_grt``) pass for SLVT (33.4%), utilization (53.5%) and the
grid (no shape changed since the grid stage), and fail for core skew:
203.6 ps at SS, 124.0 ps at FF and 151.5 ps at TT, with placement parasitics.

What failed or went unchecked
-----------------------------

* No routed database, GDS or whole sign-off run: detailed routing was stopped.
* Core clock skew misses 80 ps at every corner.
* Setup misses at SS after the tree and at global route. No ECO has been run.
* The stages from synthesis to placement were built with the constraints before
  the scan port fix (``scan_in[1]`` and ``scan_out[0]`` were on ``pclk``). Run
  g1 and later read the fixed constraints. A rebuild from the committed files
  therefore differs in the scan port paths.
