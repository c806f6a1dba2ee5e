First full pass
===============

The placed database of run p3 went through the clock tree (run c1), global
routing (run g1), detailed routing (run r2, after run r1 was stopped) and a
threshold-swap ECO (run e1), and was streamed to GDS and judged by a whole
sign-off run (see Sign-off below). Timing in the flow is at SS for setup and
at SS and FF for hold, with 30 ps setup and 8 ps hold uncertainty and 5%
derates.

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
   * - r2
     - detailed route, extracted parasitics
     - -85.6
     - -83.1
     - -9.3
     - 147,234
     - 16,613
     - 53.5%
     - 33.4%
   * - e1
     - threshold-swap ECO, extracted parasitics
     - -72.6
     - -22.9
     - -9.3
     - 147,234
     - 16,613
     - 53.5%
     - 34.9%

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
rest of the iterations, the GDS and the sign-off in that session, so run r1 was
stopped.

Run r2 routed the same global routes again at 14 threads, without the maze
log. The first iteration repeated r1's 26,135 violations exactly; the next
ones took them to 4,038, 3,064, 153, 5, 1, 1 and 0, in 2 h 02 min (25 h of
CPU). The peak was 47.5 GB, at the machine's 47 GB of memory, so a 16 GB swap
file was added while the second iteration ran; it was not used. The routed
design has 814,750 um of wire on M2 to M7 and 1,360,301 vias. On this
database (``-D stage=6_3_route``, its own GDS by ``make gds-6_3_route``) the
sign-off's routing check passed all items (20 min), antenna had nothing to
judge (the kit has no antenna rules), DRC passed on its 74 sampled windows of
368 (20 min), and LVS passed (7 min; the kit has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins).

Threshold-swap ECO
------------------

Every cell of the kit has the same outline, pins and metal in its three
threshold flavours, so a flavour swap needs no routing. ``flow/eco.tcl``
reads the routed database with parasitics extracted in a session of its own
(``flow/extract.tcl``) and, for five rounds, takes the cells on each path that
misses setup at SS and moves the slowest of them one flavour faster (RVT to
LVT, then LVT to SLVT while the SLVT share stays under 34.9%) until the
estimated gain covers the path. The clock tree's drivers and the clock gates
are left alone. Cells on paths that miss hold at FF move one flavour slower
where their setup slack allows it. Run e1 (``build/flow/reports/eco.rpt``)::

  eco start      setup WNS -85.6 ps, hold WNS -9.3 ps, SLVT 49172 of 147234 cells (33.40%)
  setup round 1: 2423 failing endpoints, 1874 cells RVT to LVT, 1022 LVT to SLVT
  setup round 2: 1575 failing endpoints, 1180 cells RVT to LVT, 968 LVT to SLVT
  setup round 3: 1213 failing endpoints, 859 cells RVT to LVT, 222 LVT to SLVT
  setup round 4: 1072 failing endpoints, 498 cells RVT to LVT, 0 LVT to SLVT
  setup round 5: 1021 failing endpoints, 277 cells RVT to LVT, 0 LVT to SLVT
  eco setup 5    setup WNS -72.6 ps, hold WNS -9.3 ps, SLVT 51384 of 147234 cells (34.90%)
  hold: 18 failing endpoints, 2 cells moved to a slower flavour

Setup TNS fell from -83.1 to -22.9 ns, WNS only from -85.6 to -72.6 ps: the
worst paths (look-ahead candidates from the bank decisions) were SLVT already,
and the SLVT cap was reached in the third round. The remaining hold misses
are flop-to-SRAM write-data pins with no cell between them.

Three earlier versions of the stage failed and were changed:

* A first step that moved SLVT cells with over 250 ps of setup slack to LVT,
  to make room under the cap, freed 253 cells but raised TNS from -83.1 to
  -93.4 ns, and was dropped.
* The hold step read setup slack while it walked the hold paths; the timing
  update invalidated the paths not yet read and OpenROAD crashed (signal 11).
  All paths are now read before the first query.
* Extraction in the ECO's own session reorders the wires it writes and drops
  the router's patches: the first GDS of run e1 lacked 144 M2 shapes, which
  the sign-off's LVS check found (``gds/wires``). Extraction now runs in a
  session that writes only the SPEF.

Clock and repair ECO (run k1)
-----------------------------

Run e1's misses came mostly from the clock tree. With the extracted
parasitics of e1 (``6_4_swap.odb``, which ``make swap`` rebuilds byte for byte
from the routed database), register clock arrivals at SS spread from 291 to
483 ps around a mean of 388 ps:

* The tree builder balanced the gated branches by depth and put chains of
  delay buffers (up to seven BUFx12) ahead of the shallow ones. The bank
  decision registers sat behind two of them at 405 to 411 ps, and launched
  the worst setup paths (-72.6 ps into the look-ahead candidates) while they
  captured with 294 ps or more to spare. The TX east registers, which drive
  ``txo_data``, arrived 443 ps, 56 ps after the mean.
* The SRAM clock pins hung on leaves of the register tree up to 36 um away;
  those leaves' registers (among them the ``smp_data`` input registers) saw
  101 to 166 ps of clock slew at SS and arrived up to 95 ps after the mean.
* Two register clock pins hung on trunk buffers over long wires (178 and
  132 ps of slew at SS).

``flow/route_eco.tcl`` (``make reroute``) edits the routed database with every
existing cell locked in place. It hoists a clock node (a clock gate, a leaf
buffer or a register) onto the net ahead of the buffer that drives it where
the registers below it launch a setup miss and capture with slack, or are
port registers that arrive late, and only as far as their capture slack and
the port window allow; it gives each SRAM a BUFx8 beside its clock pins, fed
from the net ahead of its former leaf; it puts a BUFx4 beside each register
clock pin with over 70 ps of slew at SS; and it removes the buffers left
without a load. Then ``repair_design`` and ``repair_timing -hold`` run on the
extracted parasitics (in run k1 a net that the stage created or changed had
none until it was routed again and counted only its pins; see Estimated
parasitics on the changed nets below), new cells are legalised, the
changed nets are routed again globally (``global_route -start_incremental``
and ``-end_incremental``) and in detail, and the fill goes back. Run k1
(``build/flow/reports/route_eco.rpt``, 12 threads)::

  before the ECO, extracted parasitics: setup WNS -72.6 ps at SS, hold WNS -9.3 ps at FF or SS
  hoist 3 bank decision gates by 2 levels: 63.3 to 64.0 ps earlier (launch slack -72.6, -47.1, -37.9)
  hoist u_tx_stage.u_gate_east by 1 level: 49.1 ps earlier (port registers 56.1 ps from the mean)
  hoist 8 leaf buffers by 1 level (entry gate, stage gates 7 and 11, two of the ungated registers)
  4 SRAM buffers, 2 slew buffers, 3 delay buffers removed
  after the clock edits: setup WNS -33.0 ps at SS, hold WNS -38.3 ps at FF or SS
  repair_design: 13 buffers on 13 slew violations; repair_timing -hold: 282 buffers
  repaired: setup WNS -33.0 ps at SS, hold WNS 8.2 ps at FF or SS
  301 cells new, resized or moved; 552 nets to route again

Detailed routing took 1 h 20 min of the stage's 1 h 38 min and seven
iterations (1,885, 539, 524, 9, 2, 2 and 0 violations), for 815,308 um of wire
and 1,363,309 vias, with a peak of 45.6 GB. Its first two iterations swept
the whole die (28 and 26 minutes), so a routing ECO on this block costs over
an hour however small it is. The incremental global route had already
removed the wires of the 552 changed nets, so the stage's own removal found
none left to remove.

Three earlier versions of the stage failed and were changed:

* Parasitics from the global routes that ``global_route -start_incremental``
  reads back from a routed database did not reach every pin, and
  ``repair_design`` stopped with RSZ-0074 on a net that the ECO had not
  touched. Before that, those parasitics read setup +59.6 ps and hold
  -118.3 ps after the clock edits.
* Placement parasitics read setup 32 ps and hold 20 ps better than the
  extracted ones on the same database, and ``repair_design`` found no slew
  violation on them, where the extraction has 19 to 39. The repairs now run
  on the extracted parasitics.
* A first plan hoisted the trunk buffer above the SRAM leaves for their late
  registers, which the SRAM buffers make early anyway; the registers on an
  SRAM's leaf are now left out of the hoist plan, and a hoist made for the
  port window alone must bring the port registers closer to the mean.

A draft of a further round, with delay buffers ahead of the leaves whose
registers capture a setup miss and launch with slack (the look-ahead
candidates) and one-step upsizing of weak drivers, was tried up to global
routing only and is not in the flow: with an assumed 25 ps a delay stage, its
165 planned delays took setup to -61.5 ps instead of -33.0 ps.

Further drafts placed the delays one leaf at a
time on the swapped database of run m1, up to global routing: the timer read
the leaf's registers again after each buffer, and the buffer stayed only
where the worse of their capture and launch slack gained by 2 ps and their
hold stayed above 10 ps. Each buffer (BUFx2, RVT) read 13 to 20 ps with pin
loads only.

* With the buffer ahead of the leaf, 25 leaves took 31 buffers and setup
  read -83.0 ps (TNS -12.6 ns) against -32.9 ps (-2.04 ns) without the
  delays. The net ahead of a leaf, which its sibling leaves share, loses its
  extracted parasitics once its pins change, so the sibling registers read
  their clocks early.
* With the buffer after the leaf, on the leaf's own output net, 45 leaves
  took 45 buffers and setup read -41.1 ps with TNS -0.53 ns. The worst path
  (a sample register to a FIR partial sum) was not traced; a leaf whose
  buffer was tried and taken out again keeps no parasitics on its output
  net either, which reads its registers' clocks early, and is the suspected
  cause.
* The same with the extracted parasitics read again after the trials, which
  gives the restored nets their parasitics back (296 warnings for nets and
  pins that the edits changed): setup -30.4 ps, TNS -0.32 ns and hold
  +8.0 ps after the repairs, with 945 nets to route again (409 without the
  delays on the same database). The run without the delays did not read the parasitics a second
  time, so part of the 2.5 ps may come from that read alone.

The last draft is in ``flow/route_eco.tcl`` behind ``ROUTE_ECO_DELAYS=1``,
off by default, so that ``make reroute`` still makes run k1's edits; with the
switch, the stage repeated the draft's figures at global routing
(``ROUTE_ECO_STOP=grt``), and without it repeated run m1's own route ECO
(-32.9 ps, -2.04 ns, 409 nets). Routing and extracting it decides whether it
becomes the default. None of these drafts was routed.

Estimated parasitics on the changed nets
----------------------------------------

Routing and extraction read run k1's hold 32 ps worse than the stage did
(+8.2 ps at global routing, -24.1 ps at the next swap's start, -17.7 ps at
FF in the sign-off of e2). On e2's final database, the worst of them (the
output buffer's write data into its SRAM, -19.5 ps at FF in the flow's own
timer) read +18.8 ps once the parasitics of two nets were left out of the
extracted file: the net from the register tree's trunk to the SRAM's new
clock buffer (34.0 fF of load extracted, 8.8 fF of pins alone) and that
buffer's output. The timing graph drops a net's extracted parasitics when
its pins change, and the stage had no estimator set, so every net that it
created or changed counted its pins only (its log warned ``EST-0027 no
estimated parasitics``): the SRAM's clock read early and its write-data
hold read met.

Since commit 37e286c the stage estimates those nets from placement (Steiner
trees with the kit's wire values) and keeps the extracted parasitics on the
others. It estimates every net from placement first, so that the estimator
is set up, and reads the extracted file over them; after the clock edits
and again after the repairs it estimates every changed net (every net that
it touched and every net of a new, moved or resized cell). The repairs
estimate the nets that they change the same way. The delay trials estimate
the two nets that each trial changes. Global routing on run e1's swapped
database (``ROUTE_ECO_STOP=grt``, 6 threads, ``build/eco_r60/log``)::

  after the clock edits, before the changed nets are estimated: setup WNS -33.0 ps at SS, hold WNS -38.3 ps at FF or SS
  placement parasitics on 25 changed nets, extracted on the others
  after the clock edits: setup WNS -45.5 ps at SS, hold WNS -27.0 ps at FF or SS
  hold into gen_lane\[0\].u_lane.u_output_buffer_ram.u_macro: -5.8 ps
  repair_design: 13 buffers; repair_timing -hold: 241 endpoints, 85 buffers
  repaired: setup WNS -45.5 ps at SS, hold WNS 8.1 ps at FF or SS
  hold into gen_lane\[0\].u_lane.u_output_buffer_ram.u_macro: 8.4 ps
  tns max -6732.5
  255 cells new, resized or moved; 514 nets to route again

The same edits read 12.5 ps worse in setup than with pins only (TNS -6.73
ns against -2.04 ns), and hold repair now sees the SRAM's late clock. The
worst setup path is a sample register to a FIR partial sum, whose last net
reads 13.4 fF and 19.9 ps of wire. With ``ROUTE_ECO_DELAYS=1`` on the same
database (``build/eco_r6d/log``), 43 leaves took one buffer each (each now
moved its registers' capture slack by 49 to 65 ps with the estimated load of their 7 to 16 clock pins), and
the stage read setup -42.4 ps, TNS -2.87 ns and hold +8.1 ps after 120 hold
buffers, with 937 nets to route again. Neither was routed by this run; run
m1's clone routes the first (see Rebuild from a clean checkout).

Second threshold-swap ECO (run e2)
----------------------------------

``make eco`` extracts the rerouted database and runs ``flow/eco.tcl`` on it
again (``build/flow/reports/eco_6_final.rpt``)::

  eco start      setup WNS -40.9 ps, hold WNS -24.1 ps, SLVT 51384 of 147532 cells (34.83%)
  setup round 1: 526 failing endpoints, 282 cells RVT to LVT, 104 LVT to SLVT
  setup round 5: 428 failing endpoints, 114 cells RVT to LVT, 0 LVT to SLVT
  eco setup 5    setup WNS -37.1 ps, hold WNS -24.1 ps, SLVT 51488 of 147532 cells (34.90%)
  hold: 94 failing endpoints, 3 cells moved to a slower flavour
  eco hold       setup WNS -37.1 ps, hold WNS -21.3 ps, SLVT 51488 of 147532 cells (34.90%)

Setup TNS went from -6.83 to -4.43 ns (run e1: -22.9 ns). Extraction read
the rerouted database 7.9 ps worse in setup than the stale parasitics of the
stage, and 32 ps worse in hold: the worst hold path is now ``scan_en`` to a
scan enable pin, which the flow times with the test controls free and the
sign-off holds constant in both modes.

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

Whole sign-off (run e1)
-----------------------

``signoff run signoff/bichir_dfe.toml -j 13 --record`` ran whole on the
database and GDS of run e1 in 61 minutes (``patience = 3``). It wrote
``runs/signoff.csv``. Its verdict was ``SIGNOFF FAIL``: 25 checks passed,
``slack`` and ``clocks`` were open under their pending rows, and
``electrical`` failed, since its slew misses had no pending row when the run
judged them. The row was written while the run went on, from the check's own
figures. A second run of ``--only electrical,slack,clocks`` on the same
database then read all three as open with the same figures (7 of 13, 37 of
42 and 12 of 16 items passed; ``SIGNOFF PARTIAL``, 30 minutes). With the
current ``signoff/pending``, every failing item of run e1 stands under a
row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and notes
   * - lock, design, size, structure, crossings, placement, macros, grid, sdc, constrained, exceptions, corners, parasitics, goals
     - pass
     - 116,995 synthesized cells; 53.5% utilization; 16 exceptions, 714 excepted endpoints
   * - bench, coverage, mutants
     - pass
     - 99.1% of lines, 98.9% of branches; mutants 28 of 30 and 16 of 20
   * - gatesim
     - pass
     - 22 of 22 items, synthesized and final netlists, random and all-ones starts
   * - equiv, rtl
     - pass
     - compared with ``scan_en`` = 0; scan outputs not compared
   * - routing
     - pass
     - 0 router violations, 814,751 um of wire, 1,360,301 vias
   * - drc
     - pass
     - 0 violations in 74 sampled windows of 368; 70,473 markers in 17 rules that stock blocks break too are not judged
   * - lvs
     - pass
     - no LVS deck in the kit: metal and vias traced to the cells' pins, SRAMs as LEF black boxes
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - power
     - pass
     - 90.2 mW on the virus run (38.0 switching, 39.7 internal, 0.5 leakage, 12 of SRAMs), activity without cell delays
   * - ir
     - pass
     - 9.86 mV (1.41% of 0.7 V) at 1.0 times virus power against 2.4%, with the 16 bumps
   * - slack
     - open
     - setup -72.6 ps at SS, 985 of 16,669 endpoints, -22.87 ns; hold -7.0 ps at FF (8 SRAM write-data pins), -0.9 ps at TT (one scan-in)
   * - clocks
     - open
     - port registers 83.5 ps from the mean at SS against 50; 25 clock pins at 171.6 ps of slew at TT against 60; skew 174.2 ps
   * - electrical
     - fail (pending row written during the run)
     - slew over 0.32 ns on 19 pins at SS, 15 at TT, 39 at FF, worst 0.343 ns
   * - frozen, rebuilt, levels, faults, record
     - not applicable
     - nothing listed; the record was written, not compared

The sign-off's setup slack equals the ECO's own figure (-72.6 ps) to the
tenth of a picosecond, and its hold figure at FF is 2.3 ps better.

Whole sign-off (run e2)
-----------------------

``signoff run signoff/bichir_dfe.toml -j 13 --record`` ran whole on the
database and GDS of run e2 in 53 minutes, after a run of ``--only
electrical,slack,clocks`` (25 minutes, ``-j 6``) from which the pending rows
of the three open checks were rewritten. It wrote ``runs/signoff.csv``. Its
verdict was ``SIGNOFF OPEN``: 25 checks passed, and ``slack``, ``clocks`` and
``electrical`` are open under their rows in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and notes
   * - lock, design, size, structure, crossings, placement, macros, grid, sdc, constrained, exceptions, corners, parasitics, goals
     - pass
     - 116,995 synthesized cells; 53.6% utilization; 16 exceptions, 714 excepted endpoints
   * - bench, coverage, mutants
     - pass
     - 99.1% of lines, 98.9% of branches; mutants 28 of 30 and 16 of 20
   * - gatesim, equiv, rtl
     - pass
     - 22 of 22 gate-level items on the synthesized and final netlists
   * - routing
     - pass
     - 0 router violations, 815,309 um of wire, 1,363,309 vias, 0 opens and shorts
   * - drc
     - pass
     - 0 violations in 74 sampled windows of 368; 70,570 markers in 17 rules that stock blocks break too are not judged
   * - lvs
     - pass
     - no LVS deck in the kit: metal and vias traced to the cells' pins, SRAMs as LEF black boxes
   * - power
     - pass
     - 90.3 mW on the virus run (38.1 switching, 39.8 internal, 0.5 leakage, 12.1 of SRAMs)
   * - ir
     - pass
     - VDD 9.34 mV (1.33%), VSS 9.95 mV (1.42%) at 1.0 times virus power against 2.4%, worst beside the new SRAM clock buffer ``clkbuf_sram_2``
   * - slack
     - open
     - setup -37.1 ps at SS, 412 of 16,669 endpoints, -4.43 ns; hold -17.7 ps at FF on 72 endpoints (-0.41 ns), worst the flop-to-SRAM write-data pins of the output buffer; hold at SS +4.7 ps, at TT +2.4 ps
   * - clocks
     - open
     - clock-pin slew 50.4 ps at TT (passes); port registers of clk 68.9 ps from the mean at SS (6 of 650), 59.4 ps at TT (2), 54.0 ps at FF (1), against 50 ps; skew 162.1 ps
   * - electrical
     - open
     - slew over 0.32 ns on 15 pins at FF, worst 0.3245 ns; SS and TT pass
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable
     - the kit has no antenna rules; the record was written, not compared

The sign-off's setup slack equals the ECO's own figure (-37.1 ps); its hold
figure at FF (-17.7 ps) is 3.6 ps better than the flow's, which times
``scan_en`` with the test controls free.

What the clock and repair ECO did not reach:

* The output buffer SRAM's clock pins arrive at 479.6 ps at SS, later than
  before the ECO (461.6 ps): the new BUFx8 stands at the macro's edge and is
  fed over a long branch of a trunk net, and the write-data hold at FF fell
  from -7.0 to -17.7 ps. 72 hold endpoints miss, against 8 in run e1.
* The two leaves hoisted onto the ungated trunk ``clknet_1_0_0_clk_regs``
  loaded it, so the sequencer registers below its other branch arrive later
  (``symbol_context`` at 434.7 ps in the sign-off's terms); they are the six
  port registers still outside the window.
* The incremental global route wrote its congestion report to a file with a
  control character for a name, in the working folder, listing 17 gcells of
  one hoisted clock net (``clknet_0`` of stage gate 11) with a usage of 200;
  the stage's own report file was not written. Detailed routing ended with 0
  violations and the sign-off's routing check passed.

Own checks on the final database
--------------------------------

On run e2:

* ``make check-layout``: SLVT 34.9% (51,488 of 147,532), utilization 53.6%
  and the grid unchanged since the grid stage pass; core skew fails at
  188.2 ps (SS), 117.4 ps (FF) and 143.3 ps (TT) with the extracted
  parasitics. The latest sink at SS and TT is the output buffer SRAM's
  ``wclk``, the earliest a feedback history register (``history_2[4]``).
* ``make scan-sim``: all 16 chains shift on the final netlist.
* ``make power-compare``: virus 38.00 mW against workload 30.42 mW of cell
  switching power (1.25 times); 77.8 against 64.4 mW of cell dynamic power.
* ``make ir-maps``: at 1.25 times power, virus VDD 11.67 mV and VSS 12.42 mV,
  workload VDD 10.18 mV and VSS 11.21 mV, against 21 mV; the maps are
  ``ir_e2_virus_vdd.png`` and ``ir_e2_virus_vss.png`` and the bump table
  ``ir_e2_bumps.csv``, all written by ``make ir-maps``.
* ``make bench-misses`` still fails on the back-to-back APB access (listed).

The hand-off views (LEF, netlists, SDC, SPEF and a Liberty model per corner)
were written from the final database of run e2 by ``make views``; they were
not read back by any check.

On run e1 the same checks gave: skew 191.6, 110.3 and 139.4 ps; SLVT 34.9%;
power 37.97 against 30.38 mW; IR virus VDD 11.62 and VSS 12.32 mV
(``ir_e1_virus_vdd.png``, ``ir_e1_virus_vss.png``, ``ir_e1_bumps.csv``).

Rebuild from a clean checkout (run m1)
--------------------------------------

``make signoff THREADS=14`` ran in a fresh clone of commit 3d08f17 with an
empty build folder, from 10:14 UTC on 2026-12-25. Times are wall-clock on
15 cores:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 10:18
     - netlist byte-identical to that of runs p3 to e2
   * - floorplan, grid
     - 10:22
     - 77 bytes of the databases differ from the earlier build; the scan
       database that follows is byte-identical
   * - scan, global and detailed placement, tree preparation
     - 11:11
     - byte-identical to the earlier build (``4_scan`` to ``6_0_tree``), so
       those stages match the committed constraints, scan port fix included;
       setup -16.9 ps, hold -10.7 ps (as p3)
   * - clock tree and repair
     - 12:02
     - setup -38.8 ps, hold +11.4 ps, 146,655 cells (c1: 146,654); this run
       used 14 threads where c1 used 8, and the hold repair found one more
       endpoint
   * - global route and repair
     - 12:25
     - no overflow; setup -104.9 ps, TNS -125.7 ns, hold +1.3 ps, 727 hold
       buffers, 147,390 cells, 53.6% utilization (g1: -97.7 ps, -127.0 ns,
       -3.0 ps, 570 buffers)
   * - detailed route
     - 14:27
     - 0 violations after 8 iterations (25,875, 4,071, 3,027, 134, 7, 2, 2,
       0), 1 h 54 min of routing, 816,445 um of wire, 1,362,793 vias, 46.8 GB
       peak
   * - extraction and threshold swap
     - 14:35
     - setup -102.8 to -73.6 ps, TNS -23.3 ns, hold -8.4 ps, SLVT 34.90% (e1:
       -72.6 ps, -22.9 ns, -9.3 ps)
   * - clock and repair ECO
     - stopped
     - its edits reached the global route (11 clock nodes hoisted, 4 SRAM
       buffers, 2 slew buffers; setup -32.9 ps and hold +8.1 ps on the
       extracted parasitics, against -33.0 and +8.2 in k1); stopped at 14:43
       before detailed routing
   * - clock and repair ECO, continued
     - 17:35 (failed)
     - ``make signoff THREADS=14`` again in the same clone, fast-forwarded
       to commit 0373057 (``flow/route_eco.tcl`` then held the leaf delays
       behind their switch, off), from 16:23: the stage ran again from its
       start, its detailed routing left 1,910, 522 and 515 violations after
       the first three passes and stopped in the third with ``[ERROR
       DRT-1231] Pin ...g_bank[2].u_bank.g_tap_word[0].value[17]$_DFF_P_/D
       does not have access point``; ``make`` stopped there

The committed files rebuilt the flow through the swapped routed database.
Global routing read setup 7.2 ps worse than g1, the swap ended 1.0 ps worse
than e1, and the route ECO's edits read within 0.1 ps of k1 at global route.
The route ECO's detailed routing then failed on a pin that the ECO did not
touch: the flip-flop kept its place and its D net kept its wires (read on
the stage's database at global routing). In the router's public source,
DRT-1231 is raised when none of a pin's access points falls inside the
routing box of the worker that repairs its net, and a worker finds the pin
through the net's wires inside its box. The pin access pass before routing
reported no pin without access, and running it again on the routed database
and on the ECO's database gave the pin the same preferred access point, at
x = 61.101 um. The net's wire from the full detailed route meets the pin
with a via at x = 60.990 um, exactly on gcell line 107 of the global routing
grid (570 nm a gcell). The likely mechanism, not traced inside the router, is
that a worker whose box ends on that line sees the wire and the pin but not
the access point.
Run k1 routed the ECO of the earlier build, whose wires differ, without it.

Two more runs of ``make signoff`` in the same clone followed:

* At commit 37e286c (the changed nets estimated from placement), from 18:08:
  the route ECO read setup -43.7 ps, TNS -6.54 ns and hold +8.1 ps at global
  routing, with 28 hold buffers and 469 nets to route again; its detailed
  routing (1,849 and 511 violations after the first two passes) stopped with
  the same DRT-1231 on the same pin at 19:09.
* At commit 87eb58a, from 19:32: the route ECO also removes the wires of every
  net that meets one of its pins on a line of the global routing grid (334
  nets on m1's database at global routing, the failing one among them), so
  that the router routes them again from an access point. This is a guard
  against the mechanism above, judged only by whether this run gets past
  the failing pass. It did:

  .. list-table::
     :header-rows: 1

     * - Stage
       - Ended
       - Result
     * - clock and repair ECO, global routing
       - 19:38
       - 11 clock nodes hoisted, 4 SRAM buffers, 2 slew buffers; setup -43.7
         ps, TNS -6.54 ns, hold +8.1 ps with 28 hold buffers; output buffer
         SRAM hold +8.1 ps; 229 cells new, resized or moved, 803 nets to
         route again (469 changed, 334 on grid lines)
     * - its detailed routing
       - 20:42
       - 0 violations after 5 passes (2,947, 553, 506, 3, 0), 1 h 00 min,
         816,865 um of wire, 1,365,055 vias, 47.7 GB peak
     * - extraction and second threshold swap
       - 20:50
       - start: setup -41.8 ps, hold -14.4 ps (k1 into e2: -40.9 and -24.1
         ps); after 5 setup rounds (992 cells RVT to LVT, 78 LVT to SLVT,
         SLVT 34.90%) setup still -41.8 ps, the worst path a tag-bank
         register into a look-ahead candidate; hold -14.4 ps (a soft-tag
         register, with the test controls free) after 5 cells slowed
     * - GDS, views
       - 21:00
       - written
     * - own checks
       - 22:20
       - ``bench-misses`` fails on ``back_to_back`` (listed); ``xcheck``
         passes; ``check-layout`` passes SLVT (34.9%), utilization (53.6%)
         and grid, and fails core skew: 198.2 ps at SS, 127.8 ps at FF,
         154.2 ps at TT (listed); ``scan-sim`` passes on the final netlist;
         ``power-compare`` reads 78.41 mW of cell power on the virus run
         against 64.93 mW on the workload run; ``ir-maps`` ran (its
         figures were not read before landing); the own-check step ended
         with only the two listed misses
     * - whole sign-off
       - 22:20
       - ``SIGNOFF OPEN``: 25 passed; open: slack, clocks, electrical (on
         their pending rows); power 90.5 mW, IR drop 10.07 mV (1.44%),
         wire 816,866 um

  The whole sign-off (``signoff run signoff/bichir_dfe.toml -j 12 --out
  build/signoff_m1``) was started by hand at 21:17 on the clone's final
  files, alongside the own checks of ``make signoff``, so that it ended
  inside the session; ``make signoff`` would run the same command after its
  own checks; it started at 22:20 and was stopped at landing. Against run e2 the sign-off reads setup
  4.7 ps worse (-41.8 ps, 488 endpoints, -5.98 ns), hold 2.8 ps better
  (-14.9 ps at FF on 74 endpoints, the output buffer's write data no longer
  the worst), slew worse (26 to 36 pins over 0.32 ns at every corner against
  15 at FF), and the port registers' spread a little better (5 over 50 ps at
  SS, 65.9 ps worst). The estimated parasitics gave the hold repair a truer
  picture of the SRAM's clock but left fewer hold buffers (28) and a slower
  setup. Every slew miss lies on one net, ``net58735`` (below).

* At commit 95519a0 (later than 87eb58a in documents only), from 23:19 UTC
  on 2026-12-25: every stage's stamp was unchanged, so ``make signoff`` ran
  only its own checks and then the whole sign-off, and ended at 00:11 UTC on
  2026-12-26 with exit status 0. The own checks failed only on their two
  listed misses (``bench-misses``; ``check-layout``, core skew 198.2, 127.8
  and 154.2 ps at SS, FF and TT), and ``signoff run signoff/bichir_dfe.toml
  -j 14`` ended ``SIGNOFF OPEN bichir_dfe (not signed off): 25 passed; open:
  slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults``. Its 97 figures equal those of the hand run above, apart
  from the RTL simulation time. This is the verdict of ``make signoff`` itself
  from a clean checkout. The clone has no locked limits beside it, so its
  ``lock`` check compared nothing; in the project's own checkout ``make ci``
  runs that check against them.

The slew misses of run m1 (26 pins at SS, 27 at TT, 36 at FF in the
sign-off) are all loads of ``net58735``: 65 loads over 55.6 um, driven by a
BUFx24 that the route ECO's ``repair_design`` had inserted (``wire58751``).
In the flow's timer, on the extracted parasitics, its far loads read 0.340
ns at SS and 0.328 ns at FF. ``repair_design`` judges a net by its own
Steiner estimate. In the route ECO it created the net and left it under the
limit by that estimate. In a trial of the repair pass below on m1's final
database, stopped at global routing, it reported 2 slew violations and 2
nets repaired with no buffer inserted and no cell resized, and the check
after it listed no violator, since the nets that it had touched then read
placement estimates.

Repair pass on extracted parasitics (run m2)
--------------------------------------------

Commit 8f0bc2e runs the route ECO a second time (``make repair``,
``6_7_repair.odb``, ``ROUTE_ECO_REPAIR_ONLY=1``) on the database that its
first pass and the second threshold swap left (now ``6_6_swap.odb``), and a
third threshold swap then writes ``6_final.odb``. The second pass makes no
clock edit. Every net there reads parasitics extracted from its routed wires,
the clock nets that the first pass edited included, so its repairs see what
the first pass only estimated. It splits each net whose extracted slew is
over the limit, giving the half of its loads farthest from the driver a
BUFx12 at their centroid, because ``repair_design`` would judge such a net by
its own estimate. Then it runs the slew, capacitance and hold repairs and
the reroute of the first pass.

``make signoff THREADS=14`` ran at 8f0bc2e in run m1's clone from 00:16 UTC
on 2026-12-26. The first pass's code path is unchanged there (the new code
runs only with ``ROUTE_ECO_REPAIR_ONLY=1``), but ``flow/route_eco.tcl`` is an
input of its stamp. So ``6_5_reroute.odb`` stayed from run m1, and m1's
``6_final.odb`` (the same script on the same input) became
``6_6_swap.odb``. Both stamps were written by hand, and ``make`` started
at the repair pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - repair pass, global routing
     - 00:30
     - before: setup -41.8 ps, hold -14.4 ps on the extracted parasitics;
       35 hoists and 4 SRAM moves planned and not applied; ``net58735``
       split (33 of 65 loads behind ``slewbuf_0``); 278 hold endpoints, 21
       hold buffers, estimated hold +8.0 ps (output buffer SRAM +8.0 ps),
       setup -41.8 ps; 308 cells new, resized or moved, 877 nets to route
       again (264 of them on grid lines)
   * - its detailed routing
     - 01:29
     - 0 violations after 7 passes (1,576, 341, 303, 6, 1, 1, 0), 58 min 52 s,
       817,270 um of wire, 1,366,827 vias, 47.7 GB peak
   * - extraction and third threshold swap
     - 01:34
     - start: setup -42.2 ps, hold +4.4 ps; 5 setup rounds (295 cells RVT to
       LVT, 111 LVT to SLVT, SLVT 34.90%) left setup at -42.2 ps; no hold
       endpoint failing
   * - GDS, views
     - 01:41
     - written
   * - own checks
     - 02:23
     - ``bench-misses`` fails on ``back_to_back`` (listed); ``xcheck``
       passes; ``check-layout`` passes SLVT (34.9%, 51,625 of 147,924),
       utilization (53.7%) and grid, and fails core skew: 198.1 ps at SS,
       127.7 ps at FF, 154.1 ps at TT (listed); ``scan-sim`` passes on 16
       chains; ``power-compare`` reads 38.10 mW against 30.48 mW of cell
       switching power; ``ir-maps`` at 1.25 times: virus VDD 11.73 mV, VSS
       12.61 mV, workload VDD 10.22 mV, VSS 11.21 mV, all within 21 mV
   * - whole sign-off
     - 03:10
     - ``SIGNOFF FAIL``: 24 passed; open: slack (setup only), clocks;
       failed: electrical, because nothing failed any longer under its
       pending row, and record, because hold (+5.0 ps) had moved more than
       2% of the period from ``runs/signoff.csv`` (-17.7 ps, run e2)

The sign-off reads setup -42.2 ps at SS (440 endpoints, -5.60 ns; the worst
path still a tag-bank register into a look-ahead candidate), hold +15.0,
+13.1 and +5.0 ps at SS, TT and FF in both modes, no slew, capacitance or
fanout miss at any corner, 5 of 650 port registers over 50 ps at SS (66.1
ps), clock-pin slew 51.8 ps, power 90.6 mW, IR drop VDD 9.38 mV (1.34%) and
VSS 10.09 mV (1.44%), 0 DRC violations in the sampled windows, and LVS
passes. Against m1, hold at FF rose by 19.9 ps and the slew misses are
gone, for 21 hold buffers and one split buffer, 0.1% more cell area and
an hour of detailed routing. Setup is 0.4 ps worse and TNS 0.38 ns better.

In a trial of the repair pass on run m1's final database, stopped at
global routing, a setup repair (``ROUTE_ECO_SETUP_PASSES=3``) stopped the
stage with ``[ERROR RSZ-0074] Failed to build tree from global routes``
(found route to 1 pins, expected 3); the committed pass runs none.

The electrical row then left ``signoff/pending`` and the slack, clocks and
skew rows took m2's figures (commit a9ba548). ``signoff run
signoff/bichir_dfe.toml --only slack,electrical,clocks --record`` renewed
the slack figures in ``runs/signoff.csv`` (``electrical`` passed, 13 of 13).
``make signoff THREADS=14`` then ran once more in the clone at commit
a9ba548, with that renewed file, from 03:11 UTC. Every stage was up to date,
so make ran only the own checks and the whole sign-off. The own checks
failed only on their two listed misses. The sign-off ended at 04:04 with
exit status 0 and ``SIGNOFF OPEN bichir_dfe (not signed off): 26 passed;
open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``, with the figures above: ``electrical`` and ``record`` pass. The
renewed file went in as commit a22c58a.

The layout of run m2 is ``layout_gds.png`` (then ``layout.png``) and
``layout_detail.png``, and its virus-run IR maps at 1.25 times power are
``ir_m2_virus_vdd.png`` and ``ir_m2_virus_vss.png``, with the bump table
``ir_m2_bumps.csv``: the pictures written by ``make picture`` (now
``make picture-gds``), and the maps and the table copied from what
``make ir-maps`` wrote, all on the clone's final database.

What failed or went unchecked
-----------------------------

Figures of run m2 at commit 8f0bc2e (above).

* Setup misses at SS by 42.2 ps (440 endpoints, -5.60 ns), the worst path a
  tag-bank register into a look-ahead candidate, with the SLVT share at its
  cap. Hold passes at every corner (+5.0 ps at FF).
* Core clock skew misses 80 ps at every corner (198.1 ps at SS); five port
  registers lie up to 66.1 ps from the mean at SS against 50 ps.
* DRC ran on sampled windows only (74 of 368); the kit has no LVS deck and no
  antenna rules, so LVS is a connectivity trace and antennas are unjudged.
* The SRAMs have typical timing and power views only, so their paths, power
  and IR share are estimates.
* The clone's sign-off compared no locked limits (none lie beside it).
* Run m2 carried run m1's first route ECO pass and second swap over with
  stamps written by hand; no single clean-checkout build has yet run the
  flow from synthesis through the repair pass.
* ``flow/route_eco.tcl`` repeats the fill list of ``flow/detail_route.tcl`` and
  a slack procedure of ``flow/eco.tcl``; moving them into ``flow/setup.tcl``
  would change every stage's inputs and rerun the flow from synthesis, so
  they stay until the next rebuild.
