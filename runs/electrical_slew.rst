Data slew at FF and how the ECO stages read the parasitics (runs n7, n8)
========================================================================

Run n7's sign-off failed electrical at FF alone: twelve load pins of
net37953 read 320.6 to 326.9 ps of slew against the 320 ps limit of the
kit's Liberty. The net is driven by ``place37970`` (a BUFx10 SLVT that
timing repair placed) and has 54 loads of one FIR Booth digit, spread over
about 35 x 36 um; the driver's own output slew is 12 ps, so the wire's RC
makes the slew. SS and TT passed. This record finds why the route ECO,
which splits nets over the limit, let the net be, and what changed.

Readings of run n7's final database
-----------------------------------

``scripts/parasitics_reading.tcl`` opens a routed database with the given
corners, reads its SPEF once or for each corner, before or after the
constraints, and prints the slew violators, the slew at given pins, the
worst setup and hold slack over the loaded corners, and the signal nets
over a slew bound. On run n7's final database (``6_final.odb`` and its
SPEF, 2 threads a session):

.. list-table::
   :header-rows: 1

   * - Session
     - ``_111954_/A2``
     - Slew violators
     - Setup WNS
     - Hold WNS
   * - slow and fast, SPEF read once, constraints first (the ECO stages
       until commit 71d1d73)
     - 313.2 ps
     - 0
     - +0.9 ps
     - +6.4 ps
   * - slow and fast, SPEF read for each corner, constraints first
     - 326.9 ps
     - 12
     - +0.9 ps
     - +4.6 ps
   * - slow and fast, SPEF read for each corner, constraints after
     - 326.9 ps
     - 12
     - +0.9 ps
     - +7.3 ps
   * - fast alone, constraints after (the sign-off's way)
     - 326.9 ps
     - 12
     - +284.0 ps
     - +7.3 ps
   * - slow alone, constraints after
     - 313.2 ps
     - 0
     - +0.9 ps
     - +24.3 ps

The sign-off read setup +0.9 ps at SS, +284.0 ps at FF, hold +24.3 ps at
SS and +7.3 ps at FF, and 326.9 ps at ``_111954_/A2``
(``runs/signoff_n7.txt``). Two causes show:

* With two corners loaded and the SPEF read once, the fast corner reads
  the slow corner's slew on this net (313.2 ps), so the route ECO's slew
  split, which took the violators of ``report_check_types -max_slew`` in
  such a session, saw none. Read for each corner (``read_spef -corner``),
  the session reads the sign-off's 326.9 ps.
* The port constraints take their clock latency from the register nearest
  the mean clock arrival, chosen when they are read (``at_mean_arrival``).
  Read before the parasitics, they chose on the placement estimate, and
  hold at FF read +4.6 ps; read after, +7.3 ps, the sign-off's figure.

A probe of the same kind on run n7's second-pass output (``6_7_repair``,
before the final stage's swaps) read the same slews (313.2 and 326.9 ps),
so the final stage's threshold swaps did not raise this net's slew.

What changed (commit 71d1d73)
-----------------------------

* ``flow/parasitics.tcl`` reads the SPEF for each corner of the session;
  ``flow/eco.tcl`` and ``flow/route_eco.tcl`` read the parasitics first and
  the constraints after, as the sign-off does. ``scripts/hold_paths.tcl``
  reads them the same way.
* The route ECO's slew split judges every signal net by the worst slew of
  its pins at either corner, against the limit less 16 ps (304 ps): a net
  split by the second pass is judged only on its estimate, and the final
  stage's threshold swaps raise a load's pin capacitance (OA21x2 A2 at FF:
  0.65 fF in RVT, 0.71 fF in SLVT). On run n7's first-pass input
  (``6_4_swap``) 13 nets were over 304 ps and 8 over 320 ps; on its
  second-pass output one net (net37953) was over 304 ps.
* Where the driver is a buffer or inverter with two loads or more, the far
  half of the loads moves onto a copy of the driver, fed from its input and
  placed at their centre, as the clock slew repair does; through
  ``place37970`` setup had +2.0 ps at SS on run n7's first-pass input, less
  than a buffer stage costs. Other drivers get a buffer for the far half,
  as before.
* The final stage (``flow/eco_hold.tcl``) fails on any slew, capacitance or
  fanout violation at its corner, in its FF session after the hold swaps
  and in its SS session. Run on run n7's ``6_8_swap.odb`` it failed with
  the twelve violations at FF.

Runs n8 and n9
--------------

Run n8 is run n3's clone pulled to commit 71d1d73 and rebuilt from the
threshold swaps after detailed routing (``6_4_swap``) on. At the start of
the run the floorplan stage ran again, on an edit of ``flow/setup.tcl``
that was taken back before the commit, since every stage's stamp holds
that file; its two stamps were set back by hand to the content of their
inputs, and the stages from the power grid to detailed routing are run
n3's.

* Threshold swaps (``6_4_swap``), read the new way: setup -75.8 to -4.5 ps
  at SS, hold -12.1 ps at FF before the hold swaps and -7.5 ps after them
  (run n7, read the old way: -2.8 ps).
* First route ECO pass: 13 nets over 304 ps split, 4 of them onto copies
  of the driver (net37953 27 of 54 loads onto ``place37970_eco0``,
  net37722, net39067 and ``symbol_word[15]``) and 9 behind a buffer at the
  far loads' centroid; setup -25.9 ps after the splits and +5.0 ps after
  repair, hold +8.0 ps; 544 nets routed again, 0 violations.
* Threshold swaps (``6_6_swap``): setup -10.6 to +0.1 ps, hold +0.6 ps.
* Second pass: ``_010988_`` read 319.1 ps and ``_011008_`` 330.2 ps. Both
  are one-load nets driven by an AOI21x1 about 75 um from its load, whose
  own output read 315.6 and 314.6 ps: the first pass had put their buffer
  at the load, which left the long wire on the weak driver, and on
  ``_011008_`` (317.1 ps before) the buffer's larger input raised the slew.
  The pass would have stacked a second buffer at the same place. Run n8
  was stopped during the second pass's detailed routing.

Commit fa29636 places the buffer beside the driver, with every load behind
it, where the driver's own output slew is within 15 ps of the net's worst
pin (a driver too weak for its wire); the far-half buffer at the loads'
centroid stays for nets whose wire makes the slew.

Run n9 is the same clone at commit fa29636, rebuilt from the first route
ECO pass on (run n8's ``6_4_swap``, whose inputs did not change). Its
first pass split the same 13 nets: the same 4 copies, 8 buffers beside
the driver (driver slews 301.6 to 362.6 ps against worst pins 304.7 to
374.6 ps) and one at the far loads' centroid (``_019377_``, driver 273.5
ps, worst 306.2 ps); setup -25.9 ps after the splits and +5.0 ps after
repair, hold +8.0 ps; 544 nets routed again, 0 violations.

* Threshold swaps (``6_6_swap``): setup -9.5 to +0.5 ps, hold +0.5 ps.
* Second pass: no signal net over 304 ps; three delay buffers of the clock
  tree sized up (``clkdelay_240`` at 60.2 ps, ``clkdelay_184`` at 61.7
  ps, ``clkdelay_67`` at 58.0 ps); setup -13.4 ps after the edits and
  +5.1 ps after repair, hold +8.1 ps; 363 nets routed again, 0 violations.
* Final stage: threshold swaps -1.2 to +1.2 ps at SS (SLVT 33.92%, 41,101
  of 121,184 cells); hold +4.8 ps at FF with no hold swap; the slew,
  capacitance and fanout check found 0 violations at FF and 0 at SS, and
  the setup check read +1.2 ps at SS (hold +19.1 ps at SS).

``make signoff`` on run n9 in the same clone at commit fa29636 ended
SIGNOFF FAIL with 27 items passed and electrical failed on 1 of 14 items:
"nothing fails under the pending row bichir_dfe:electrical: remove the
row". Every own check passed (clk spread 58.7 ps at SS, clock-pin slew
57.7 ps at SS, SLVT 33.9%). With the row dropped (commit 5213297),
``signoff run --only electrical`` on the same build passed 13 of 13
(``runs/signoff_n9.txt``).

Run n10 is ``make signoff`` in the same clone at commit 7fe91c5, whose
changes after fa29636 are documents and the empty pending file, on run n9's
build. No flow stage ran again. It ended ``SIGNOFF PASS bichir_dfe: 28
passed`` with every own check passing. Electrical passed 13 of 13 items:
0 pins over the slew or capacitance limits at SS, TT and FF in both
modes, the worst data slew 303.0 ps at SS (``_173841_/A1``), 280.0 ps at
TT and 290.6 ps at FF (``_187459_/B1``), the worst load 18.3 fF against
23.04 fF. Slack read +1.2 ps setup at SS and hold +19.1 ps at SS, +14.3
ps at TT and +4.8 ps at FF (``runs/signoff_n10.txt``).

Not checked
-----------

* The TT corner is not read by the final stage; the sign-off reads it.
* Which nets over 304 ps would have gone over 320 ps without a split was
  not measured; the margin is a bound taken from the pin capacitance step
  above, not a fitted figure.
