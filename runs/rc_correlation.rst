Wire RC correlation
===================

Placement and the clock tree time the design on parasitics estimated from
Steiner trees over the pin positions, with per-unit-length values from
``flow/setup.tcl`` (``set_wire_estimate``). This record compares that estimate
with the OpenRCX extraction on one routed database, so that the cells are the
same under both, and fits the estimate's values to it. Run pl13 measured
release 1.0's routed database, run rel1's ``6_3_route.odb`` against its
``6_3_route.spef`` (``flow/extract.tcl``), before any ECO. Timing is at SS
with propagated clocks.

You can repeat the measurement with::

  RC_INPUT=<build>/flow/6_3_route.odb RC_SPEF=<build>/flow/6_3_route.spef \
    RC_OUT=<folder> openroad -threads 4 -no_init -exit scripts/rc_correlation.tcl

It writes ``rc_correlation.rpt``, one row per sampled net
(``rc_correlation_nets.csv``), the slacks of the 1,000 endpoints that are worst
under extraction (``rc_correlation_worst.csv``) and the arrival at each of the
8,092 core clock sinks, register and SRAM clock pins
(``rc_correlation_clock.csv``), under every source. Run pl13 took 9
minutes at 4 threads.

Sample
------

Signal nets are drawn from 16 strata, four of pin bounding-box half-perimeter
(under 5, 5 to 15, 15 to 40 and over 40 um) by four of fanout (1, 2 to 4, 5 to
15, 16 and more), up to 250 nets each, evenly over each stratum: 3,606 of the
125,618 routed signal nets. Every one of the 1,087 clock nets is included. A
signal net's class is the highest layer its routed wire reaches. The layer
shares weight each sampled net by the size of its stratum:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Routed wire (um)
     - Routed wire by layer
   * - lower (M2, M3)
     - 977
     - 5,467
     - M2 49%, M3 51%
   * - middle (M4, M5)
     - 2,106
     - 77,711
     - M2 22%, M3 30%, M4 43%, M5 6%
   * - upper (M6, M7)
     - 523
     - 41,274
     - M2 4%, M3 10%, M4 21%, M5 9%, M6 57%
   * - clock
     - 1,087
     - 26,072
     - M2 24%, M3 36%, M4 26%, M5 11%, M6 2%

For each net the wire capacitance is read from ``report_net``, and for each
load the wire delay (its arrival less the driver's) and its slew. Delay and
slew ratios count only loads whose extracted wire delay is at least 0.5 ps.
The "sum" columns weight each sampled net by the size of its stratum, so that
they stand for the whole design. The endpoints are those worst under
extraction, each timed again under every estimate, and the clock arrival is
the late rising arrival with the functional derates and the clock port's
driving cell.

Cause
-----

Release 1.0's estimate read the routed database 34.6 ps optimistic on the
worst 100 endpoints (run m2's database had read 18.1 ps). The error is not in
the layers' resistance. A least-squares fit of the extracted resistance of
2,914 sampled signal nets to their routed length on each layer and their via
count gives 0.0304 kOhm/um on M2, 0.0313 on M3, 0.0178 on M4, 0.0182 on M5,
0.0116 on M6 and 17.5 Ohm per via, with a median error of 0.4% per net. That
is close to the kit's layer table, and its mixture over the layers that a
signal net uses lies below the estimate's 0.0323 kOhm/um.

The error lies in the nets with many loads. Routed, they run much longer
from driver to load than their Steiner tree, though their total length and
capacitance are close, so their extracted wire delay and load slew reach
about twice the estimate's. The worst paths of the extraction cross one or
two such nets, of 25 to 40 loads behind a BUFx6f or BUFx10 of the
placement's buffering. ``report_net`` and ``report_dcalc`` on one of them,
under each source::

  place35452/Y -> _117340_/A (BUFx10, 39 loads, 51.7 um)
    extraction: Rpi 1.67 kOhm, wire delay 55.4 ps, load slew 168.4 ps
    estimate:   Rpi 0.97 kOhm, wire delay 33.6 ps, load slew 107.3 ps

Nets with one to four loads read long instead, because a long two-pin net
runs straight on M4 or M6. Estimate over extraction, signal wire delay by
stratum (median over the loads):

.. list-table::
   :header-rows: 1

   * - Length (um)
     - Fanout 1
     - 2 to 4
     - 5 to 15
     - 16 and more
   * - 5 to 15
     - 0.754 / 0.985
     - 0.673 / 0.875
     - 0.572 / 0.738
     - 0.436 / 0.566
   * - 15 to 40
     - 0.998 / 1.309
     - 0.841 / 1.101
     - 0.661 / 0.859
     - 0.521 / 0.674
   * - over 40
     - 1.271 / 1.623
     - 1.078 / 1.389
     - 0.934 / 1.217
     - 0.635 / 0.820

Each cell gives release 1.0's estimate, then the fitted one. The estimate
takes one resistance per micron for every signal net, so no value fits both
ends of the table.

The clock tree read 22.2 ps late on average, because the estimate put more
capacitance than the route on the long nets at the top of the tree. On the
worst path's clock, ``report_checks`` shows the clock port's net at 16.0 fF
against 11.5 fF extracted, which alone adds about 14 ps through the port's
driving cell and the root buffer.

Fit
---

``scripts/rc_correlation.tcl`` fits the values in three steps, each after
the one before:

1. The signal capacitance, so that the sum over the design equals the
   extraction's: 0.18002 fF/um (the kit's times 1.039).
2. The clock capacitance, so that the mean arrival over the 8,092 clock
   sinks equals the extraction's, by two trials and a secant: 0.14136 fF/um
   (trials 0.16986 fF/um at +20.7 ps, 0.13589 fF/um at -4.0 ps). The clock
   resistance stays M5's, 0.0193005 kOhm/um. The clock's cell delays set its
   arrival far more than its wire resistance does.
3. The signal resistance, so that the 703 endpoints within the 20 ps repair
   margin under extraction read their extracted slack on average, the same
   way: 0.043494 kOhm/um, 1.35 times the kit's (trials 0.032315 at +14.2 ps,
   0.048473 at -6.3 ps).

The flow now takes these values. Setup at SS on run rel1's routed database:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ps)
     - TNS (ns)
     - Worst 100, mean error (ps)
     - 703 under 20 ps, mean error (10th to 90th percentile)
     - Clock arrival, mean error (10th to 90th percentile)
   * - extraction
     - -41.0
     - -2.49
     -
     -
     - 317.1 ps mean
   * - kit estimate
     - -0.4
     - -0.00
     - +43.5
     - +19.3 (+1.6 to +45.4)
     - +21.6 (+15.0 to +26.3)
   * - release 1.0 estimate
     - -8.4
     - -0.07
     - +34.6
     - +11.1 (-7.0 to +35.7)
     - +22.2 (+15.8 to +26.8)
   * - fitted estimate (flow)
     - -23.1
     - -2.33
     - +24.4
     - +0.5 (-23.5 to +27.6)
     - +0.3 (-6.4 to +5.5)

The error is estimate less extraction, so a positive error is optimistic.
By extracted slack, the fitted estimate reads the 53 endpoints under -20 ps
28.5 ps optimistic, the 133 from -20 to 0 ps 14.2 ps optimistic, the 517 from
0 to 20 ps 5.9 ps pessimistic, and the 297 above 20 ps 8.7 ps pessimistic.
Its TNS is within 7% of the extraction's, where release 1.0's read 37 times
too little. The clock error at a single sink stays within -13.3 and +11.8 ps.

Per class, estimate over extraction (median, 10th to 90th percentile, and
ratio of the sums over the design) with the fitted values:

.. list-table::
   :header-rows: 1

   * - Class
     - Wire cap
     - Wire delay
     - Load slew
   * - lower
     - 1.108 (0.874-1.526), 1.113
     - 0.730 (0.465-1.091), 0.790
     - 0.998 (0.958-1.050)
   * - middle
     - 1.002 (0.853-1.221), 0.995
     - 0.765 (0.420-1.226), 0.784
     - 0.970 (0.854-1.055)
   * - upper
     - 0.903 (0.763-1.168), 0.907
     - 0.982 (0.517-1.898), 1.058
     - 0.953 (0.801-1.277)
   * - clock
     - 1.060 (0.871-1.594), 1.003
     - 0.778 (0.432-1.128), 0.796
     - 1.000 (0.944-1.051)

Release 1.0's values (fitted to run m2's extraction, kit resistance) read
wire delay 0.572, 0.592, 0.760 and 0.624 in the same classes.

The clock insertion delay
-------------------------

The release notes put the estimate's insertion delay about 60 ps above the
extraction: 326 ps (median at the clock tree stage, placement parasitics)
against 265.5 ps (mean on the final database of run n2). The two figures are
not alike. The 265.5 ps is taken from an ideal edge at the clock port
without the port's driving cell, which adds about 30 ps at SS, and on another
database. On one database and one definition the estimate read 22.2 ps late
(339.3 against 317.1 ps), and the fitted clock capacitance takes that to
+0.3 ps.

Open items
----------

* The worst 100 endpoints still read 24.4 ps optimistic, from the nets with
  16 loads or more, which one resistance per micron cannot follow. Placement
  and the clock tree stage repair to a 20 ps margin, so the tail can miss after
  routing by a few picoseconds. Nets of that class come mainly from the
  placement's timing-driven buffering (``runs/placement_growth.rst``).
* The fit rests on one routed database. Hold at FF, the early clock arrival
  and the global-route estimate were not fitted.
* Run m2's earlier fit (capacitance only, 0.18338 and 0.17181 fF/um) is
  superseded; its measurement is in the history of this file.
