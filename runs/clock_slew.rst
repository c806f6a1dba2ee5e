Clock slew at the clock tree stage and after routing (runs sl5 to sl12, ce1, ce2, n4)
=====================================================================================

Both SDC files hold the slew at every pin of the ``clk`` and ``pclk`` trees
to 60 ps (``set_max_transition -clock_path 60``), and ``make
check-clock-slew`` judges it at SS, TT and FF. On release 1.0's final
database it found 280 of 10,466 clock pins over 60 ps at SS (worst 84.7 ps).
This record traces the excess to the clock tree stage and changes the stage
so that it builds for the limit at SS. Every figure below is read on the
placement estimate (``set_wire_estimate``), with the check's own method
(``CLOCK_SLEW_PARASITICS=placement``, one corner a session), unless marked.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - sl5
     - ``make cts THREADS=4`` at commit f0a9185 from an empty build folder
       (synthesis to the clock tree and its repair)
   * - sl6
     - tree part of the stage on sl5's placement, root buffers moved to the
       ports (not kept)
   * - sl7
     - tree part, a buffer at the port instead, tree nets split only at four
       loads or more
   * - sl8
     - tree part, sl7 with halving of clusters that stay over the bound
   * - sl9
     - ``make cts THREADS=4`` of sl8's flow files on sl5's placement
   * - sl10
     - tree part, sl9 without the ICGx6p67DC and ICGx8DC steps, and with each
       driver's own output pin inside the bound (not kept)
   * - sl11
     - ``make cts THREADS=4`` on run n3's placement, leaf sizing on fresh
       estimates, own delay buffers for halved leaves, tree bound last
   * - sl12
     - as sl11, with each buffer's own output pin inside the bound

Cause
-----

On sl5's clock tree database, 126 of 10,418 clock pins read more than 60 ps
at SS on the estimate already, worst 74.6 ps, and 1,163 register clock pins
read more than 54 ps. Three parts of the tree are over.

* The last level of the tree builder's H-tree. Eight BUFx12 each drive 8 to
  20 sink-cluster buffers over 110 to 130 um, and read 56 to 75 ps at the
  cluster buffers' inputs. The tree builder characterizes its buffers up to
  the kit's ``max_transition`` of 320 ps and ignores the SDC limit.
* The clock port. The port's driving cell (BUFx4, RVT, from the SDC) drives
  88 um of wire to the root buffer, which the tree builder places at the
  centre of the sinks, and the root's input read 70.7 ps.
* The leaves. The leaf sizing held the register pins to 60 ps, the limit
  itself, and read only the rising slew. A handful of merged clusters
  (3 to 12 registers over 50 to 88 um) stayed at 58 to 70 ps at ICGx5, the top
  of the ladder.

::

   clkbuf_leaf_45_clk/A   74.5 ps  (clknet_3_2_0_clk, BUFx12, 20 loads, 115 um)
   clkbuf_0_clk/A         70.7 ps  (port clk, 88 um)
   g_sample[6].value[24]  69.7 ps  (ICGx5, 11 registers, 74 um)

The estimate misses the routed slew for the leaves because the bound had no
margin. Its clock capacitance is fitted to routed extraction, and its load
slew on clock nets read 1.000 of the extraction's at the median but 0.944 at
the 10th percentile (``rc_correlation.rst``), so a leaf held to exactly 60 ps
at the estimate reads over 60 ps routed for a good share of its pins. The
tree and port nets were over at the estimate already.

Fix
---

``flow/cts.tcl`` and ``flow/clock_leaves.tcl`` now hold every clock pin to
54 ps at SS on the estimate, 10% under the limit, so that loads whose routed
slew comes up to 11% above the estimate still pass.

#. After the tree builder, each port whose root input is over the bound gets
   a BUFx12 next to the port (``clkbuf_port_clk``). Each tree and delay
   buffer over it steps up one size a round (up to BUFx16f), and a BUFx16f
   still over it on a net of four loads or more has the loads halved behind
   two new BUFx12 (``clkbuf_split_*``).
#. The leaf sizing reads the worse of the rising and falling slew, and its
   ladders go on to BUFx16f and, in sl9, ICGx6p67DC and ICGx8DC.
#. A cluster still over the bound at its strongest drive is halved, and the
   second half gets a copy of its leaf driver (``*_half``).
#. The tree is bound again under the resized leaves, and the last sizing
   round aims at the median arrival that the tree then gives.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock tree stage, estimate
     - sl5 (f0a9185)
     - sl9
   * - worst clock-pin slew at SS
     - 74.6 ps
     - 61.0 ps
   * - pins over 60 ps at SS
     - 126 of 10,418
     - 1 of 10,416
   * - worst at TT / FF
     - 59.9 / 55.1 ps
     - 45.3 / 43.3 ps
   * - ``clk`` spread over 8,092 sinks at SS
     - 56.3 ps
     - 57.0 ps
   * - median register arrival at SS
     - 303.1 ps
     - 303.9 ps
   * - tree buffers, leaf buffers, delay buffers
     - 120, 56, 213
     - 127, 57, 204
   * - setup after the repair, WNS and TNS
     - +0.6 ps, 0
     - +18.5 ps, 0
   * - hold after the repair, hold buffers
     - +6.9 ps, 1,572
     - +2.3 ps, 1,781

The worst pin of sl9 is the output of a leaf buffer (``clkleaf_43_clk/Y``,
61.0 ps), which the check counts and the leaf sizing of sl9 did not read.
Its loads read at most 54.1 ps. The next are a sink-cluster buffer's loads
(``clkbuf_leaf_61_clk``, 58.1 ps at seven leaf gates, three of them
ICGx8DC). The stage's own reading of that net was 51.4 ps in the same
session, and a fresh session on the written database reads 58.1 ps, so the
stage's last bound did not see it. The cause of that difference was not
found. sl9 has 65 ICGx6p67DC and ICGx8DC leaves, each with twice the area
and leakage of an ICGx5.

Trial sl10 left out the two DC steps and read each driver's own output pin
as well. Nine clusters were halved instead, and the check read 5 of 10,432
pins over 60 ps at SS, worst 73.1 ps. A halved leaf's copy takes the same
input net, so a delay buffer (``clkdelay_75``, BUFx2 RVT) came to drive two
gates at 73.0 ps, which the stage's own reading again did not see. sl10 was
not kept, and the flow stays at sl9.

sl9 meets 60 ps at SS on the estimate at every pin but one, and TT and FF
with 15 ps to spare, but it does not keep the 54 ps bound that leaves the
routing margin. On ``6_1_cts`` in a fresh session, 7 leaf gate inputs on one
cluster net read 57 to 58 ps, 6 register pins 54.0 to 54.1 ps, and two leaf
buffer outputs and one cluster buffer output 57.6 to 61.0 ps. Setup after the repair improved from
+0.6 to +18.5 ps, because the late ICGx4 and ICGx5 leaves of sl5 now have
stronger steps and the tree's last level is faster, and hold buffers rose
from 1,572 to 1,781.

Stage reading against a fresh session (sl11, sl12)
--------------------------------------------------

Run n3 (commit 6482e34) read its own tree at 55.7 ps and its leaves at
54.0 ps at SS on the estimate, but a fresh ``make check-clock-slew`` with
``CLOCK_SLEW_PARASITICS=placement`` on its ``6_1_cts`` found 6 of 10,492
clock pins over 60 ps at SS in both modes. All six sat on two delay buffer
nets, each feeding a halved leaf and its copy::

   clkdelay_67/Y                                65.7 ps  (BUFx4, two ICGx8DC, 35 um apart)
   g_stage_gate[7].u_gate.u_cell_leaf28/CLK     66.8 ps
   g_stage_gate[7].u_gate.u_cell_leaf28_half/CLK 66.2 ps
   clkdelay_100/Y                               62.2 ps  (BUFx4, ICGx8DC and ICGx6p67DC)

A fresh session on n3's ``6_0_tree``, with one corner or with the stage's
two, reads the same 66.8 ps, so the database was already over when the
stage wrote it. Sessions on that database traced the stage's low readings to
the master swaps:

* A swap, through ``replace_cell`` or odb's ``swapMaster``, removes the
  estimated wire of every net on the swapped instance until the next
  ``estimate_parasitics``. Swapping ``u_cell_leaf28`` down one step and back
  dropped ``clkdelay_67_net`` from 7.3 fF of wire to none and its load slew
  from 66.8 to 41.0 ps. A new estimate restored both. A cell moved through
  odb keeps its old wire until the next estimate.
* The leaf sizing never estimated between its rounds. It read a leaf's
  present step with wire and its two neighbours without it, so a weaker
  step often looked within the bound, and the leaves after it on the same
  input net were read without that net's wire as well.
* A halved leaf's copy took the leaf's input net, so a delay buffer placed
  for one cluster came to drive two gates at the centres of the two halves.

The last tree bound of n3 estimated before it read and still read at most
55.7 ps, and a session that swapped and then estimated on n3's database read
66.8 ps again. The swaps alone do not explain that last difference, and it
was not reproduced outside the stage. It did not recur in sl11 and sl12,
where the stage's reading and the fresh session's agree within 1 ps.

In sl11 and sl12 (commit 417f837) the stage estimated at the start of each leaf sizing round. Each trial
is read without wire, the present step last, and every trial is shifted by
the wire's share that the present step shows. A halved leaf whose input is
a delay buffer gets a delay buffer of its own next to the copy, and the
first buffer moves to the first half. The tree is bound last, after the
legalization of the resized leaves, for up to four rounds, each on a fresh
estimate. In sl12 the leaf sizing and the tree bound also read a buffer's
own output pin, because the check counts it and sl11's SRAM leaf buffer
read 48.1 ps at the SRAM pin and 61.4 ps at its output.

Both runs rebuilt only the clock tree stage on n3's placement (``make cts
THREADS=4``), and the figures are from a fresh ``make check-clock-slew
LAYOUT_STAGE=6_1_cts`` with ``CLOCK_SLEW_PARASITICS=placement``.

.. list-table::
   :header-rows: 1

   * - ``6_1_cts``, estimate
     - n3 (6482e34)
     - sl11
     - sl12
   * - pins over 60 ps at SS, func and shift
     - 6 of 10,492
     - 1 of 10,496
     - 0 of 10,496
   * - worst pin at SS
     - 66.8 ps (leaf gate input)
     - 61.4 ps (``clkleaf_40_clk/Y``)
     - 54.7 ps (register clock pin)
   * - worst at SS: delay buffer, leaf gate, register
     - 65.7, 66.8, 54.9 ps
     - 51.0, 54.6, 54.7 ps
     - 51.0, 54.6, 54.7 ps
   * - worst at TT / FF
     - 47.5 / 44.5 ps
     - 46.8 / 44.5 ps
     - 46.8 / 44.5 ps
   * - stage's own reading, tree / leaves
     - 55.7 / 54.0 ps
     - 53.4 / 53.9 ps
     - 53.4 / 53.9 ps
   * - ``clk`` spread over 8,082 sinks at SS
     - 62.1 ps
     - 75.7 ps
     - 75.7 ps
   * - setup after the repair, WNS and TNS
     - -12.6 ps, -216.0 ps
     - +1.0 ps, 0
     - +1.6 ps, 0
   * - hold buffers
     - 1,927
     - 1,968
     - 1,961

sl12 passes at SS, TT and FF in both modes. The SRAM leaf buffer
``clkleaf_40_clk`` reads 51.7 ps at its output, and the worst pins are
register clock pins at 54.7 ps and a leaf gate output at 54.6 ps, 0.7 ps
over the 54 ps bound. The delay buffers, which read up to 65.7 ps in n3, now
read at most 51.0 ps. Setup after the repair improved from -12.6 to +1.6 ps.

The ``clk`` spread grew from 62.1 to 75.7 ps, still inside the 80 ps
target. The earliest sink is an SRAM clock pin at 268.8 ps, and the latest
are registers behind one leaf at 344.4 ps (``u_rotate_back.sine[16]`` and
``sine[12]``), against 332.6 ps in n3. That leaf is a halved copy
(``g_stage_gate[9].u_gate.u_cell_leaf15_half``, ICGx8DC, the top of its
ladder) behind its new delay buffer (``clkdelay_294``, BUFx2 RVT, 54 ps).
The delay was chosen for the whole cluster before the halving, and no later
step removes a delay buffer from a leaf that arrives late, so the copy
arrives 32 ps after the median. A pass that drops such a delay buffer after
the halving was not run.

The sl11 and sl12 stage was not kept. It was never routed, it spread the
core arrivals from 62.1 to 75.7 ps, and the routed slew misses of run n3
lay on wire that no estimate of the tree stage saw (below). Commit 32eecc2
returns the clock tree stage to the one that run n3 built and routed.

Routed slew and the route ECO (ce1, ce2, n4)
--------------------------------------------

Run n3's routed extraction failed the check at every corner (47 of 10,492
clock pins over 60 ps at SS, worst 83.7 ps), although its tree met the
54 ps bound on the estimate. A session on n3's final database at SS listed
every clock net with a pin over 55 ps, with its driver's own slew and the
metal of its wire. Two kinds of net were over:

* Long nets whose wire sets the slew. The last level of the tree
  (``clkbuf_3_*__f_clk``, BUFx16f or BUFx12, 8 to 15 leaf buffers) runs 150
  to 210 um on M4 and M5: ``clknet_3_3__leaf_clk`` drives at 49.9 ps and
  its farthest load reads 82.6 ps. One halved leaf,
  ``clkleaf_28_clk_net_half`` (BUFx16f, 22.0 ps at its output), reaches a
  far register (``store_enable``) over 131 um, 75 um of it on M2 and M3,
  and reads 82.0 ps there.
* Weak drivers. Two delay buffers (``clkdelay_67``, ``clkdelay_100``,
  BUFx4) drive two clock gates each at 70 to 74 ps at their own output, and
  a few leaf gates (ICGx2 to ICGx5) at 59 to 69 ps.

Each route ECO pass bounds the routed tree first (``flow/route_eco.tcl``,
``doc/plan.rst``, Clocking). In runs ce2, n4 and n5 (commits 27203a8 to
d3698d6) a net with a pin over 57 ps on extraction at SS had the half of
its loads nearest its farthest load moved behind a new BUFx12f
(``clkbuf_eco_N``) where the wire adds more than 15 ps, and else its
driver sized up; a split net was held to 50 ps on its estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ce1
     - a first form of the repair, never committed, in the first pass on
       n3's ``6_4_swap``, one bound of 50 ps for every net
     - 149 drivers sized up and 6 nets split; setup fell from -4.5 to -38.4
       ps before the stage's repairs, because so many leaves moved; stopped
   * - ce2
     - as ce1 with 57 ps on extraction and 50 ps on a split net's estimate
       (named t2 in commit 27203a8's message)
     - 15 drivers sized up and 5 nets split, worst clock pin 85.2 to 57.0 ps
       at SS; setup -22.6 ps after the edits and -11.6 ps after the
       stage's repairs, hold +8.0 ps, all on estimates of the changed nets
   * - n4
     - run n3's clone and build pulled to commit 5a63ef6 (27203a8 for the
       first pass): both route ECO passes, the swaps and the final stage
       again, then ``make signoff``
     - see below

In run n4 the first pass made ce2's edits and routed 965 nets again (0
violations after five iterations, 5,534 in the first). That pass ran at
commit 27203a8, whose repair overwrote the stage's output path with a slew
value, so the stage wrote its database to a file named by that value. The
file was moved to ``6_5_reroute.odb`` by hand and the stage's stamp written
by hand with the inputs' md5 at commit 5a63ef6, whose script differs only
in the renamed variable; neither step was made by the flow. Its extraction
(``6_5_reroute``) reads 2 of 10,502 clock pins over 60 ps at SS in the func
mode, worst 62.9 ps at a delay buffer's load (``clkdelay_184``). The
second pass sized that buffer and one leaf gate up and split nothing. On
the final database ``make check-clock-slew`` passes at SS, TT and FF in
both modes.

The splits cost setup and skew. Setup on the first pass's extraction read
-9.0 ps, and the threshold swaps brought it to +0.1 ps (SLVT 34.47%); the
second pass, its extraction -7.8 ps and the last swaps end at +0.8 ps with
the SLVT share at 34.94%, against the swaps' cap of 34.9% and the
requirement's 35%. The two splits of leaf nets put registers a whole
buffer later than their siblings: ``stage_valid[3]``, ``stage_valid[4]``
and ``store_enable`` behind ``clkbuf_eco_0`` (397.6 ps at SS), and
``g_sample[7].value[60]`` and ``u_feedback.multiple[1]`` behind
``clkbuf_eco_4``, so the ``clk`` spread at SS is 105.3 ps against the 80
ps target (``make check-layout``; TT 79.4 ps, FF 66.9 ps). A split of a
leaf net should give the far loads a copy of the leaf driver, fed like
the leaf, as the clock tree stage's halving does, rather than a buffer
behind it.

Copies of the driver (n6, n7)
-----------------------------

From commit e9078c3 a split moves the far half onto a copy of the net's
driver (``NAME_ecoN``: same cell, the driver's inputs, placed at the moved
loads' centre). The split net, which keeps its driver and so has no
changed cell, is listed to be routed again, and the copy's input nets are
judged on their estimate like the two halves.

Run n6 rebuilt run n3's clone from the first route ECO pass on at that
commit. The first pass made five copies (the leaf ``clkleaf_28_clk_half``,
three nets of the tree's last level, ``clkbuf_3_3``, ``3_4`` and ``3_6``,
and one leaf gate) and 17 resizes, worst clock pin 85.2 to 57.0 ps at SS,
and routed 643 nets again with 0 violations. After the swaps the
extraction read setup 0.0 ps and hold +0.4 ps (SLVT 33.95%), and the clk
arrivals spread over 60.6 ps at SS (``scripts/check_skew.tcl`` on
``6_6_swap``; run n5 105.3 ps). The copies cured the late registers.

The second pass then split two nets of the tree above the leaves, which
were within the 60 ps limit (``clknet_3_7__leaf_clk`` 57.0 ps and
``clknet_2_1_0_clk`` 59.0 ps), and sized one delay buffer up (62.8 ps).
Each copy lightens both halves of a net that feeds eight or more leaf
buffers, so whole subtrees came earlier than their neighbours: the spread
rose to 75.3 ps, and the worst setup path (``u_fir.digits[75]`` to
``u_fir.partial[47]``) was launched at 346.6 ps and captured at 255.1 ps
behind the new ``clkbuf_3_7__f_clk_eco0``. Setup read -8.7 ps on the
pass's estimate after its repair, -18.8 ps on its extraction, and -9.5 ps
after the last swaps, with the path's cells already SLVT; the final stage
failed on its setup check. From commit df6ac07 a net that feeds clock
buffers is held to the 60 ps limit on its extraction, and leaf nets keep
57 ps. None of the first pass's edits changes under this rule, since the
three tree nets that it split read over 60 ps.

Run n7 rebuilt the same clone from the first route ECO pass on at commit
df6ac07. The first pass made n6's edits and read n6's figures (setup 0.0
ps and hold +0.4 ps after the swaps). The second pass sized two delay
buffers up (``clkdelay_184`` at 62.8 ps, ``clkdelay_240`` at 60.3 ps) and
split nothing; the tree nets at 57.0 and 59.0 ps stayed as they were. It
read -0.9 ps after the edits and +1.8 ps after its repair, and routed 327
nets again (0 violations after six iterations). On its extraction the
final stage's threshold swaps started at +0.9 ps with nothing to do
(SLVT 33.96%), and the final hold swaps found hold at +7.3 ps at FF and
made none.

``make signoff`` on run n7's final database passed every own check:
the ``clk`` spread is 58.8 ps at SS, 45.5 ps at TT and 39.0 ps at FF over
8,078 sinks (``make check-layout``), and ``make check-clock-slew`` reads
58.9 ps at SS, 52.7 ps at TT and 51.2 ps at FF at worst, in both modes.
The sign-off passed slack (setup +0.9 ps at SS, hold +7.3 ps at FF) and
clocks (46.9 ps at TT) and failed electrical on one data net at FF
(signoff/pending).

Not checked
-----------

* Why n3's last tree bound read 55.7 ps on a net that reads 66.8 ps on its
  written database. A fresh ``make check-clock-slew`` with
  ``CLOCK_SLEW_PARASITICS=placement`` on ``6_1_cts`` stays the reading to
  trust.
* Global routing and clock power. The shift mode was read at SS only (the
  same pin, 61.0 ps).
