BICHIR-DFE plan
===============

BICHIR-DFE is one decision-feedback equalizer slice of a coherent hub receiver.
It equalizes digital subcarriers of 250 Msymbol/s, dual-polarization 16QAM,
received at two samples per symbol with 6-bit I and Q. The slice is built from
identical lanes. Each lane serves four subcarriers, its contexts, in blocks of
32 symbols and takes one dual-polarization symbol per cycle of the 1.0 GHz core
clock. Four subcarriers of 250 Msymbol/s fill a lane exactly, so a lane has no
idle cycle at full load. A cycle lost inside a lane is never won back, and every
context swap must be hidden behind the block that is running.

The block is hardened flat as one level, ``bichir_dfe``, in ASAP7. The lane
count is the parameter ``LANES`` (1 to 3), and the RTL builds any of these
values. The hardened block has ``LANES`` = 1, which gives four subcarriers
(contexts 0 to 3), four SRAM macros and a 2-bit tag. Everything below about
area, floorplan and power is for one lane. The section Size explains the
choice.

The equalizer is a fractionally spaced 2x2 butterfly FIR followed by a
per-context phase derotator and a decision-feedback slicer. Its taps adapt by
decision-directed sign-error LMS, the adaptive form of the MMSE equalizer
described in *Channel Estimation and Equalization in MultiGigabit Systems*,
sections 3.1.1.2 (Minimum Mean Square Error) and 3.1.2 (Decision Feedback
equalizers). The bit-exact equations, formats and register map are in the
*BICHIR-DFE interface* specification.

Lane pipeline
-------------

Each lane runs these units in order, one symbol per cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - input buffer
     - Writes each sample word at (context, symbol) in one of two input block
       buffers and keeps the queue of complete blocks.
   * - sequencer
     - Picks the next block, runs the context store frame and issues the
       buffer reads.
   * - butterfly FIR
     - 2x2 fractionally spaced FIR with three complex taps per branch (12
       complex taps) on 6-bit samples.
   * - derotator
     - Per-context, per-polarization phase from a sine and cosine table, one
       complex multiply per polarization.
   * - DFE slicer
     - Subtracts two complex feedback taps per polarization applied to past
       decisions and slices to the 16QAM grid.
   * - error and LMS
     - Forms the error in the derotated frame, rotates it back for the FIR
       taps, and updates all 16 complex taps and the phase every cycle.
   * - output buffer
     - Reassembles each block and sends it as 32 back-to-back beats.

The pipeline stages are counted from the cycle in which a symbol's input buffer
read is issued, which is the symbol's processing cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Read address to the input buffer.
   * - P1
     - Macro read, data registered beside the macro.
   * - P2
     - FIR taps and tail selected from the symbol's bank and registered. Samples
       registered as radix-4 Booth digits.
   * - P3
     - FIR Booth rows and three partial sums per component.
   * - P4
     - FIR add, rounding and saturation of y. Phase read, sine table lookup
       as Booth digits.
   * - P5
     - Derotator products y x C and y x S.
   * - P6
     - Derotator add, rounding and saturation of z. Feedback taps read, b and
       3b registered. The bank's decision fields registered as they will stand
       in P7.
   * - P7
     - The 16 candidate sums of u for each polarization, registered unsliced.
   * - P8
     - Slice of the 16 candidates, select by the previous decision, error.
       Sine table lookup for the rotate-back.
   * - P9
     - Soft word out. Phase and feedback tap updates and the decision fields
       written to the bank. Rotate-back products.
   * - P10
     - Rotate-back sign. FIR taps read for the update.
   * - P11
     - FIR taps written to the bank.

The lag of a tap group is the distance from the stage that reads it to the
stage that writes it, plus one. That gives 11 - 2 + 1 = 10 cycles for the FIR
taps, 9 - 6 + 1 = 4 for the feedback taps and 9 - 4 + 1 = 6 for the phase. The
soft word leaves the datapath at P9, and the output buffer sends it 42 cycles
after the symbol's read. Every pipeline stage carries its symbol's bank number,
so a block boundary needs no bubble.

Decision loop
~~~~~~~~~~~~~

The decision loop is the one path that cannot be pipelined. In the direct form
the newest decision d(n-1) must reach the slice of d(n) of the same context
within one cycle, through the feedback tap select (a multiplexer over b1, 3b1
and their negatives), a three-input add and the slicer compares. Costed from the
SS Liberty, that loop takes about 670 ps in LVT cells. With timing-driven global
placement of a two-lane netlist it measured 1,112 ps at SS, well above the
750 ps at which the plan switches to the look-ahead form. The block is
therefore built in the look-ahead form.

In P7 each polarization forms w = z - b2 x d(n-2) and the 16 candidate sums
u = w - b1 x D, one for each of the 16 values D that d(n-1) can take, and
registers them unsliced. In P8 all 16 candidates are sliced in parallel, and a
16:1 select driven by d(n-1) picks d(n) and its u. The select is driven by a copy
of the decision register that feeds nothing else, so the loop is that register,
the select and the setup of the decision register. P7 must stop at the sums,
because its b2 term depends on d(n-2), which was decided only one cycle earlier.
Slicing the candidates in P7 would leave a path from d(n-2) through select, add
and compare that is as long as the direct loop.

When the symbols ahead of it in the pipeline belong to other banks, a symbol
takes d(n-1) and d(n-2) from the decision fields of its bank. These are read in
P6, one stage before P7 uses them, and registered. The read takes the value
that the bank will hold at the next edge, including a decision written by the
symbol in P9 in the same cycle, so the registered fields equal those that a
read in P7 would see, and P7 starts from registers instead of a bank select.

Delayed LMS
~~~~~~~~~~~

Each update is written into the bank of the symbol that produced it, and each
tap group sees it a fixed number of cycles after that symbol's processing cycle.
A context keeps its bank for as long as it holds any update that has not landed,
because a bank is written back and freed only after its last symbol has passed
P11. A block therefore sees every update of its context's earlier blocks except
those whose lag has not yet run out, which happens only when it follows the
previous block of the same context within 10 cycles. The rule is applied in
cycles, whatever the gap between blocks. The soft beats appear at a fixed
latency after the reads, so the reference model recovers each symbol's
processing cycle, and with it the gaps, from the soft output timing.

Context banks and the swap
--------------------------

A context is 16 complex taps, the FIR delay-line tail (one sample per
polarization), the last two decisions per polarization and the phase accumulator
per polarization. It occupies 10 words of 64 bits in the context store.

Each lane has three banks of context registers, each tagged with a context and a
valid bit. At any time one bank is in use, one is loaded for the next block, and
one drains. The draining bank still takes the last LMS updates of its block and
is then written back. When the next block's context is already in a bank (in use
or draining), that bank is reused, so a context in round-robin traffic is read
from the store only after its bank has been written back and reloaded with
another context.

The context store is single-ported and does one 64-bit access per cycle. Its
frame has 32 slots, and slot s is the cycle s after the block's first read:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slots
     - Use
   * - 0 to 9
     - Load of words 0 to 9 of the next context into a free bank, when that
       context is not in a bank or has a restart pending. A restart reads the
       presets in slots 0 to 7 and writes zeros for words 8 and 9.
   * - 20 to 29
     - Write-back of the previous block's bank, if it differs from the current
       one.

APB preset writes and reads take any cycle with no load read and no write-back,
inside or outside a frame. The next context is guessed in the cycle before a
block's first read, as the next complete block in the queue or, if the queue is
empty, the open block whose first symbol arrived first. A wrong guess costs a
reload and never data. With this early load the time from a block's completion
to its first read stays constant in sustained traffic. The exact rules, the
cost of a miss and the handling of restarts are given in the interface
specification, sections Block order and early load, and Restart, commit, enable
and disable.

The store read word is registered beside the macro and reaches the banks over a
bus of two pipeline stages. The write-back word comes through a registered
multiplexer tree. Both keep the swap fanout, several hundred bits spread across
the lane, off the critical paths.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - Instance in each lane
     - Macro
     - Ports
     - Contents
   * - ``u_input_buffer_0``, ``u_input_buffer_1``
     - ``fakeregfile_128x64``
     - 1 write, 1 read
     - One block of 32 symbols for each of the 4 contexts, one 48-bit sample
       word per symbol.
   * - ``u_context_store``
     - ``fakeram7_128x64``
     - 1 read or write
     - Live state of the 4 contexts and their tap presets.
   * - ``u_output_buffer_ram``
     - ``fakeregfile_64x64``
     - 1 write, 1 read
     - Two blocks of 32 soft symbols, one 64-bit word per symbol.

Every macro sits behind a wrapper (``sram_2p_128x64``, ``sram_1p_128x64``,
``sram_2p_64x64``) with its own behavioural model, because the kit ships no
correct simulation model for these macros. Read data is registered beside the
macro in the cycle after the read edge. The kit Liberty for the macros is
typical only, so timing on them carries a 10% derate and every figure that
depends on them is an estimate. For power and IR, each SRAM is taken at 3 mW.
The sign-off reads a run-time copy of each macro Liberty without its internal
power tables, and the limits add the 3 mW to each instance.

An input buffer word is free again as soon as the sequencer has read it, so the
next block of a context can fill behind the read. A sample whose word has not yet
been read is dropped and counted as an overflow.

Tap presets and configuration
-----------------------------

Every setting (step sizes, context enables, restart requests) lives in the core
domain alone and is read back through the APB crossing. A reset of one domain
therefore never leaves two copies of a setting that disagree. Preset words are
staged on the APB side as whole 64-bit words, because the context store has no
write mask.

A preset set is written word by word and then committed per context. The commit
is taken when the sequencer next chooses that context for a load or a bank
reuse. The context then restarts from its presets with its tail, decisions and
phase cleared. If the context sits in a bank, the restart is taken as a miss:
the presets are loaded into a free bank and the old bank is discarded without
write-back. While a restart is pending, a preset write to that context is
refused with PSLVERR, and the pending bits can be read back.

Each context has an enable, reset to 0. A disabled context drops its samples
without counting and sends no soft outputs. Enabling a context requests a
restart, and a commit to a disabled context has no effect, so a restart can
never stay pending on a context that will not run. You load the presets before
you enable a context, so no context runs on the random contents of the store
after power-up.

Transmit bus
------------

The 256-bit transmit bus from the host-side FEC encoder to the transmit DSP
crosses the block from west to east. It passes through exactly two flip-flop
stages with no reset, so ``txo_*`` follows ``txi_*`` two cycles later in every
state, a core reset included. Stage 1 is fenced in a 3 um column along the west
edge of the core and stage 2 in one along the east edge, each with its 257
flops and their clock gate. The wires between the stages cross the die once.
The data flops are clock gated by the valid of their stage.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Domain
   * - ``clk``
     - 1.0 ns (func), 10 ns (shift)
     - 30 ps / 8 ps
     - lanes, transmit stages, core side of the APB crossing
   * - ``pclk``
     - 5.0 ns (func), 10 ns (shift)
     - 150 ps / 8 ps
     - APB interface

The clocks are asynchronous. Every transfer between them is a four-phase
request and acknowledge handshake through two-flop synchronizers, with its data
in registers that have no reset and are stable while they are sampled. Each reset
is synchronized into the other domain as well, and either reset clears both ends
of every handshake.

A core-side APB access raises its request in the setup cycle. The core raises
the acknowledge within 3 ``clk`` cycles of the request and drops it within 3
``clk`` cycles of the request's fall, so each edge is caught at the next
``pclk`` edge and the access takes 3 wait states. A whole four-phase cycle,
observed from the ``pclk`` side, lasts six ``pclk`` periods, while APB accesses
with 3 wait states can follow each other every five. The bridge therefore
raises the next request before it has seen the previous acknowledge fall, and
takes no acknowledge for it until it has. Between two accesses the request
stays low for at least two ``pclk`` periods (10 ns). The core drops its
acknowledge within 3 ns of the fall, and the acknowledge then stays low for at
least 9 ns, so the ``pclk`` synchronizer always sees it low.

The 3 wait states hold while 3 ``clk`` periods fit in one ``pclk`` period, down
to a ``clk`` of about 600 MHz. The handshake stays correct while the
acknowledge's low time (10 ns less one ``clk`` period) exceeds a ``pclk``
period, that is for a ``clk`` period below 5 ns. A slower ``clk`` could stall
the bridge, though it would never take a wrong answer. The functional
clocks have a ratio of 5, and the shift mode carries no APB traffic.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. They must last at least 20 ns
with both clocks running, which is four ``pclk`` periods. Every other register
has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. What each reset does alone is given in the interface specification.

The core takes no request while it is in reset. An acknowledge that the core
gave just before its reset can still reach the bridge, and the response it
carries must then hold until the request falls. When the bridge sees the core
reset and an acknowledge in the same ``pclk`` cycle, the reset wins and the
access ends with PSLVERR.

Clocking
~~~~~~~~

``clk`` enters at the centre of the north edge and ``pclk`` on the west edge.
Each clock reaches its registers in two parts: a balanced tree from the port to
a set of leaf drivers, and the leaf drivers, each of which stands at the centre
of at most 24 clock pins within 20 um and drives them without a buffer between.
Every register and SRAM clock pin of ``clk`` is one leaf delay from the tree, so
that clock gates, ungated registers and SRAMs are balanced by construction and
not by delay chains.

The netlist has 67 clock gates (``clock_gate``, an ICG wrapper whose test
enable is ``test_mode``) for bank loads, LMS updates, pipeline valids, store
and bus registers and transmit data. Their register groups range from 16
flip-flops within 7 um to 1,367 spread over the whole die. A gate placed at the
root of such a group is clocked a whole subtree ahead of its registers (140 to
170 ps in run m2), and every gating check loses that time. The clock tree
stage therefore splits each gate's registers into clusters and gives each
cluster a copy of the gate at its centre:

#. The registers are halved along the longer side of their bounding box until
   each cluster holds at most 24 clock pins within 20 um. A cluster of fewer
   than four pins joins the nearest cluster of the same gate if the two stay
   within 50 um.
#. The first cluster keeps the gate, and each other cluster gets a copy with
   the same clock, enable and test enable (``NAME_leafN``). The copies share
   the gate's enable net, which the repair after the tree buffers.
#. Registers without a gate are clustered the same way behind leaf buffers
   (``clkleaf_N_clk``), and each SRAM clock pin gets a leaf buffer of its own,
   so that the SRAMs are balanced sinks of the same tree.
#. The tree builder builds the tree from each port to the leaf drivers' inputs
   only (``clock_tree_synthesis -clk_nets``), from LVT BUFx4 to BUFx12 with
   the root at the port.
#. Every net of the tree is then held to the slew bound below. A port whose
   root input is over it gets a BUFx12 next to the port (``clkbuf_port_*``),
   a tree buffer over it steps up to BUFx16f, and a BUFx16f that is still over
   on a net of four loads or more has the loads halved behind two new BUFx12
   (``clkbuf_split_*``).
#. Each leaf driver of ``clk`` is sized (ICGx1 to ICGx5, then ICGx6p67DC and
   ICGx8DC, and BUFx2 to BUFx16f) so that its registers' mean arrival at SS
   comes nearest the median register arrival, while the slew at its
   registers' clock pins stays within the bound. This absorbs most of the
   tree's spread at the leaf inputs.
#. A leaf whose registers still arrive more than 15 ps early at its weakest
   allowed drive gets a BUFx2 (RVT, ``clkdelay_N``) ahead of its input, in up
   to two passes, and the sizing runs again. ``pclk`` leaves are held to the
   same slew. A cluster that stays over the bound at its strongest drive is
   halved, and the second half gets a copy of the leaf driver (``*_half``).
   The tree is bound again under the resized leaves, and the leaves are sized
   once more on the legal placement against the median that the tree then
   gives.

The slew bound is 54 ps at SS on the placement estimate, 10% under the 60 ps
limit. The estimate's clock capacitance is fitted to routed extraction, and
its load slew on clock nets read 1.000 of the extraction's at the median and
0.944 at the 10th percentile (``runs/rc_correlation.rst``), so the 10% covers
loads whose routed slew comes up to 11% above the estimate.

Clone gates are equal to the RTL's gate under equivalence checking (clock gates
are proved as enables), so the netlist keeps one function for each gate.

The skew target is 80 ps over every ``clk`` sink at SS, TT and FF on the
extracted parasitics of the final database, taken as the latest minus the
earliest late arrival with the functional derates (``make check-layout``).
The transmit columns are included, because the stage 1 to stage 2 path
crosses the die. It is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Budget
     - Measured
   * - tree and leaf sizing, every ``clk`` sink at SS, placement parasitics
       after the clock tree stage
     - 60 ps
     - 41.9 ps (run n2)
   * - routing of the leaf nets and the tree, against the estimate
     - 10 ps
     - 7.4 ps at SS (run n2, 41.9 to 49.3 ps)
   * - corner tracking at TT and FF (the leaves are sized at SS only)
     - 10 ps
     - none (40.0 ps at TT, 36.8 ps at FF, run n2)
   * - total, extracted, each corner
     - 80 ps
     - 49.3 ps at SS (run n2, final database)

The median insertion delay of ``clk`` at SS is about 326 ps on placement
parasitics after the clock tree stage and 265.5 ps (the mean) on the final
database (run n2), and the clock pin slew limit is 60 ps. Taken between the
earliest early arrival and the latest late arrival, as
``report_clock_latency`` does, the spread on the final database is 57.7 ps
without derates and 84.2 ps with them at SS, because the derates move the
two ends 5% apart. Setup and hold analysis carries that difference as
variation, so it is not counted against the skew target. No useful skew is built in. A post-route
clock edit may only move a leaf inside the 80 ps. ``pclk`` has the same leaf
structure without the sizing step, because its 5 ns period leaves the skew
free.

The clock slew limit of 60 ps applies at every pin of both clock trees
(tree buffers, leaf drivers, delay buffers, clock gates, register and SRAM
clock pins) at every corner, so the tree must meet it at SS, where slews are
largest. Both SDC files carry it as ``set_max_transition -clock_path 60``,
and ``make check-clock-slew`` measures it on the extraction of the final
database at SS, TT and FF in both modes. Release 1.0 met it at TT (58.9 ps at
the register clock pins) but not at SS, where 280 of its 10,466 clock pins
read more than 60 ps (worst 84.7 ps).

The placement estimate does not see every routed detour: run n3's tree met
the 54 ps bound on the estimate and read up to 83.7 ps at SS on its routed
extraction, on nets of the tree's last level that run 150 to 210 um on M4
and M5 and on a few leaves with one far register. Each route ECO pass
(``flow/route_eco.tcl``) therefore bounds the routed tree first, on the
extracted parasitics at SS, before its timing repairs. A clock net with a
pin over 57 ps has the half of its loads nearest its farthest load moved
onto a copy of its driver (``NAME_ecoN``, same cell, fed from the driver's
inputs, placed at the moved loads' centre) where the wire adds more than
15 ps or the driver is the strongest of its family, and otherwise has its
driver sized up within its family and flavour. The copy keeps the moved
loads at their siblings' depth in the tree, which a buffer behind the
driver would not. A split net, its copy's net and the copy's input nets
are held to 50 ps on their estimate until the second pass reads them
extracted. A net that feeds clock buffers, above the leaves, is held to
the 60 ps limit itself on its extraction, since an edit there moves the
arrivals of every register beneath it. These edits move a few leaves'
arrivals, which the same pass's setup and hold repairs then see.

Hold is repaired to 8 ps above the 8 ps hold uncertainty at the clock tree
stage, at global routing and in the route ECO on the extracted parasitics. A
direct scan hop (one flop's QN to the next one's SI) has 11 to 15 ps of slack
at FF, so a wider margin buffers thousands of hops. With 15 ps at the
clock tree stage, run n1 inserted 5,492 hold buffers, 3,255 of them straight
into an SI pin.

``clk`` and ``pclk`` have no phase relation. Every path between them ends in a
two-flop synchronizer or in a register that is held stable while the
synchronized request or acknowledge travels, so the constraints bound these
paths to one core period (1 ns) in both directions and drop their hold check.
The reset ports are bounded in the same way, because each reset is released
through its own synchronizer.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - SDC
     - State
   * - ``func``
     - functional
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - scan shift
     - ``test_mode`` = 1, ``scan_en`` = 1, both clock ports driven at 100 MHz
       by the tester

Full scan uses 16 chains, stitched by location after synthesis. The four
flip-flops of the two reset synchronizers stay off the chains, and the others
are shared out to within one flop, with the lengths given in the interface
specification (Modes and scan). The 203 ``pclk`` registers lead chain 0, which continues into core
registers behind the one lockup latch. No chain ends on the first stage of a
synchronizer.

The chains are stitched before global placement, when the clock leaves do not
exist yet, so a chain passes from one leaf to another at most hops: 5,225 of
the 8,079 ``clk`` hops of run n2 join flops of two leaves, and about a quarter
of those miss the hold margin before repair, because leaves differ by up to 45
ps at the clock tree stage. No hop inside one leaf missed it. With
``SCAN_ORDER=leaf``, the clock tree stage therefore stitches the ``clk`` flops
again once each hangs on its leaf (``flow/scan_order.tcl``): each chain keeps
its length, chain 0 keeps its ``pclk`` flops and lockup latch, the leaves are
cut into 16 bands from south to north, each band a loop from the west edge,
and each leaf's flops follow one another from the nearest. A hop over 10 um
gets a buffer beside its driver, because placement saw the old order and not
the new far hops. ``runs/scan_order.rst`` records the trials. This is the
default. Release 1.0 was built with ``SCAN_ORDER=location``, which keeps the
scan stage's chains.

Ports
-----

The full port list, with widths and packing, is in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 20 44 10 26

   * - Interface
     - Ports
     - Edge
     - Budget
   * - samples
     - ``smp_valid``, ``smp_first``, ``smp_tag``, ``smp_data`` (per lane)
     - north
     - input 400 ps on ``clk``
   * - soft outputs
     - ``soft_valid``, ``soft_first``, ``soft_tag``, ``soft_data`` (per lane)
     - south
     - output 450 ps on ``clk``
   * - transmit in
     - ``txi_valid``, ``txi_data[255:0]``
     - west
     - input 550 ps on ``clk``
   * - transmit out
     - ``txo_valid``, ``txo_data[255:0]``
     - east
     - output 550 ps on ``clk``
   * - APB3
     - ``apb_*``
     - west
     - 2.0 ns on ``pclk``
   * - clocks, resets
     - ``clk``, ``rst_n``
     - north, centre
     -
   * -
     - ``pclk``, ``presetn``
     - west
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - 4.0 ns in shift

With one lane the block has 753 signal ports: 54 on the north edge, 68 on the
south edge, 374 on the west edge and 257 on the east edge. Each lane has
50 + ``TAG_W`` ports on the north edge and 66 + ``TAG_W`` on the south edge.

Size
----

The plan estimated about 25,000 cells a lane. The first synthesis, at the SS
corner with the 1.0 ns clock and with the multipliers built as hand-written
Dadda trees, found the lane about three times larger:

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - ``LANES``
     - Cells
     - Area, macros included (um2)
     - Flip-flops
   * - 1
     - 73,732
     - 10,016 (1,157 of macros)
     - 5,532
   * - 2
     - 143,008
     - 19,403 (2,314 of macros)
     - 10,215
   * - 3
     - about 212,000, extrapolated
     - not synthesized
     -

The lane count is set to the value, within 1 to 3, whose cell count is nearest
50,000, so the block is built with one lane. The size estimate was corrected,
and the design was neither padded nor cut.

Placed timing then called for the look-ahead decision loop and a deeper FIR and
derotator pipeline (the stage plan above), and ABC's area script, which maps for
delay, was needed to reach 1.0 GHz. That one-lane netlist has 116,999 cells,
13,349 um2 of cells plus 1,157 um2 of macros (14,506 um2), 8,160 flip-flops
and 67 clock gates. The outline below is derived from it.

After the freeze the worst path classes of the first routed runs were fixed in
the RTL (``doc/design_review.rst``, R21 to R24). The netlist of that RTL (run
n1) has 112,510 cells, 12,975 um2 of cells plus 1,157 um2 of macros
(14,132 um2), 8,282 flip-flops and the same 67 clock gates. The outline stays
as frozen, so the core is now 47.6% full after placement.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long axis west to east, as the hub
floorplan requires. It is sized so that cells, tap cells and macros fill 52% of
the core. Every flip-flop becomes a scan flop after synthesis, so the area of
its scan twin is counted when the outline is sized. The macro area per lane is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 561.8
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1
     - 361.2
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 234.1
   * - lane total
     -
     - 4
     - 1,157.0

The synthesized cells take 13,349 um2, and the scan twins of the 8,160 flops
add 629 um2. Repair and buffering grew the cell area by 16% from the scan
netlist to placement in the trial runs, so the cells are counted at 1.16 times
their area, which gives 16,214 um2, and with the macros 17,371 um2. The core
must hold 17,371 um2 / 0.52 = 33,406 um2. A 3:2 rectangle of that area, rounded
up to whole sites of 0.054 um and whole rows of 0.27 um, is 223.884 um x
149.310 um (4,146 sites by 553 rows).

The die is a 3:2 rectangle of the area that the limits hold (35,020 um2 to
35,030 um2). In whole tenths of a micron that is 229.2 um x 152.8 um
(35,021.76 um2), with its centre at (114.6, 76.4), and it leaves 5.316 um of
width and 3.490 um of height around the core. The floorplan check allows the die's ratio
0.001 either side of 1.5. The routing tracks start at the die origin and the
rows at the core origin, so the core origin must be a whole number of sites and
M1 track pitches (0.108 um) in x, and of rows (0.27 um, the period of the M2
tracks) in y, to keep the cell pins on their tracks. The core therefore cannot
be centred exactly. It starts at (2.700, 1.620), the nearest such point to the
middle, which leaves 2.700 um on the west, 2.616 um on the east, 1.620 um on
the south and 1.870 um on the north. Positions below are in um from the die's
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cells, tap cells and macros after scan insertion
     - 45.6% of the core
   * - cells, tap cells and macros after placement (run p3)
     - 50.8% of the core
   * - the same after the clock tree and hold repair (run c1)
     - 53.4% of the core

RTL freeze
~~~~~~~~~~

The RTL is frozen at the revision that run c1 placed. The core frozen with it
is the one that every run since p2 has used, 223.884 um x 149.310 um, derived
above from the netlist with the 1.16 growth factor. The limits hold the die's
area, and the die is the 3:2 rectangle of that area around the core. Placement
(run p3) measured 15,697 um2 of standard cells and 123 um2 of tap cells, with
1,157 um2 of macros, 16,977 um2 in all, which fills that core to 50.8%. The
floorplan script sets this outline whatever the netlist, and reports the
utilization that the netlist is expected to reach.

Lane and macros
~~~~~~~~~~~~~~~

::

   north:  smp_* over the whole width, clk and rst_n at the centre
   +---+------------------------------------------------+---+
   | s |               [IB0>   write   <IB1]            | s |
   | t |    FIR, banks                     FIR, banks   | t |
   | 1 |                     [CTX>                      | 2 |
   |   |           derotator, DFE, LMS                  |   |
   |APB|                     [OB>   output              |   |
   +---+------------------------------------------------+---+
   south:  soft_* over the whole width
   west: txi_* (upper half), test, then apb_*, pclk, presetn (lower half)
   east: txo_*
   st1, st2: transmit stages.  > and < mark the pin edge of a macro.

Data in the lane flows from north to south. The lane's macros stand in one
column on the die's vertical centre line, midway between the two inner bump
columns, which are 25 um to either side (see below). In the column, from north
to south:

* The input buffer pair, side by side with their pin edges facing each other
  across a 20 um channel that holds the write logic and the read registers. The
  pair is centred 12 um above the north bump row, which crosses both macros.
* The context store, centred between the two bump rows, with its pins facing
  east.
* The output buffer, centred 12 um below the south bump row, which crosses it,
  with its pins facing the output logic.

The floorplan script snaps each macro to a grid of 0.432 um by 2.16 um.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_input_buffer_0``
     - MY
     - (96.336, 97.200)
     - (104.696, 130.800)
   * - ``u_input_buffer_1``
     - R0
     - (124.416, 97.200)
     - (132.776, 130.800)
   * - ``u_context_store``
     - MY
     - (106.272, 64.800)
     - (122.992, 86.400)
   * - ``u_output_buffer_ram``
     - MY
     - (110.592, 25.920)
     - (118.952, 53.920)

Only R0 and MY are used, so the M4 pins of every macro stay on track. Every
macro has a 5 um placement halo, and the pin edges keep room beyond it for hold
buffers. With two lanes the floorplan script stands each lane's column 50 um
from the centre line, again midway between two bump columns, with lane 1 the
mirror image of lane 0. It has no placement for three lanes.

The transmit stage 1 column runs along the west edge of the core and stage 2
along the east edge. The APB block and its synchronizers are not fenced, and
their pins draw them to the west edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports
     - Layer and position
   * - north
     - ``smp_*``, ``clk`` and ``rst_n``
     - M3. ``smp_*`` over the whole width (each lane over its own half with
       two lanes), ``clk`` and ``rst_n`` within 2 um of the centre
   * - south
     - ``soft_*``
     - M3, over the whole width (each lane over its own half with two lanes)
   * - west
     - ``txi_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``apb_*``, ``pclk``, ``presetn``
     - M4. ``txi_*`` from the centre height up, the test ports in the 12 um
       below the centre height, the APB ports, ``pclk`` and ``presetn``
       below those
   * - east
     - ``txo_*``
     - M4, over the whole height

Every pin keeps 4 um from the die corners.

Power grid and bumps
--------------------

Supply enters only at the package bump array: 50 um pitch, VDD and VSS
alternating over the whole outline, landing on M9. The bump centres fall at the
die centre plus (25 + 50i, 25 + 50j) um, with VDD where i + j is even. The
integration notes fix this offset. On this outline that gives four columns by
four rows:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Row (y)
     - x = 39.6
     - x = 89.6
     - x = 139.6
     - x = 189.6
   * - 151.4 (north edge)
     - VSS
     - VDD
     - VSS
     - VDD
   * - 101.4
     - VDD
     - VSS
     - VDD
     - VSS
   * - 51.4
     - VSS
     - VDD
     - VSS
     - VDD
   * - 1.4 (south edge)
     - VDD
     - VSS
     - VDD
     - VSS

That is 8 VDD and 8 VSS bumps. The edge rows stand 1.4 um inside the die, so
only half of each of their pads lies over the slice. Each bump lands on a 20 um
square pad, and the IR analysis feeds its net at every point of the net's M9
straps under the part of the pad that lies on the die (``scripts/bump_sources.tcl``).

The global grid is the kit's M1 and M2 rails, vertical straps on M5, M7 and M9
and horizontal straps on M6 and M8. Macro grids join each macro's M4 power pins
from M5. M8 and M9 carry power only and are used densely for it. The macro
column stands midway between the two inner bump columns, and the inner bump
rows cross the input buffers and the output buffer, so no macro sits in a die
corner far from its bumps.

IR budget
~~~~~~~~~

The limit is 3% of 0.7 V, 21 mV per rail, at 1.25 times the power-virus power,
which is 16.8 mV at the virus power itself. The bumps land on this block's own
M9, so no share goes to a higher level. The limit is split by layer group:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Layers
     - Share at 1.25x
     - At placement (80%)
   * - M9 and M8 spreading
     - 9 mV
     - 7.2 mV
   * - M7 to M5
     - 6 mV
     - 4.8 mV
   * - M4 and below, rails and vias
     - 6 mV
     - 4.8 mV
   * - total
     - 21 mV
     - 16.8 mV

The virus power of the cells is known only from the power run. The SRAMs add
4 x 3 mW = 12 mW. The grid is sized against an estimated power map at placement
and must show at most 80% of the limit there, because it never changes after the
floorplan. Later hot spots get local straps and vias below M8, and clock
buffers are spread.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - virus power of the cells
     - measured at the power run
   * - worst static IR at placement, per rail, 1.25x estimated virus power
     - measured at placement
   * - worst static IR at the worst bump offset
     - measured at placement

Sign-off names
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Name
   * - level
     - ``bichir_dfe`` (``signoff/bichir_dfe.toml``, which includes
       ``signoff/bichir_dfe.limits.toml``)
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk``, ``pclk``
   * - corners
     - SS (0.63 V, 100 C) and FF (0.77 V, 25 C)
   * - bench runs fixed by the limits
     - ``+test=workload`` (sustained traffic, prints
       ``FIGURE symbols_per_lane_cycle``), ``+test=virus`` (power virus, prints
       no throughput figure)
   * - macros
     - ``fakeregfile_128x64``, ``fakeram7_128x64``, ``fakeregfile_64x64``
   * - layers
     - signals M2 to M7 (clock M4 to M7), M8 and M9 power only

Budgets
-------

Timing
~~~~~~

Each port budget is the period less the external delay and the setup
uncertainty. An output budget includes the clock insertion delay to the launching
flop, so the flops that drive or take a port with a tight budget sit beside its
pins.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Path
     - Derivation
     - Budget at SS
   * - sample pin to first flop
     - 1000 - 400 - 30 ps
     - 570 ps
   * - soft flop to pin
     - 1000 - 450 - 30 ps
     - 520 ps
   * - ``txi_*`` to stage 1
     - 1000 - 550 - 30 ps
     - 420 ps
   * - stage 2 to ``txo_*``
     - 1000 - 550 - 30 ps
     - 420 ps
   * - stage 1 to stage 2, about 200 um
     - 1000 - 30 ps
     - 970 ps
   * - APB pin to flop, flop to pin
     - 5000 - 2000 - 150 ps
     - 2,850 ps
   * - scan ports in shift
     - 10,000 - 4,000 - 30 ps
     - 5,970 ps
   * - decision loop, look-ahead form
     - decision register copy, 16:1 select, decision register
     - 970 ps
   * - SRAM clock to registered read data
     - 218 ps typical plus 10% derate = 240 ps, leaving 730 ps for wire and
       setup
     - 970 ps (estimate)

The direct decision loop measured 1,112 ps at SS after timing-driven global
placement, against the 750 ps that the plan allowed it. The 750 ps limit kept
220 ps below the 970 ps for the growth from placed to routed wires, 5% OCV and
local skew. The look-ahead loop is one register, a 16:1 select and a setup, so
it is far inside the cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - direct decision loop after global placement, SS
     - 1,112 ps (two-lane netlist)
   * - loop form in use
     - look-ahead
   * - look-ahead loop after placement, SS
     - measured at placement

Area and power
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Item
     - Plan estimate (two lanes)
     - First synthesis, one lane
     - Built, one lane
   * - cells
     - 53,000
     - 73,732
     - 116,999 synthesized, 147,234 after the tree and repair (run g1)
   * - flip-flops
     - 9,100
     - 5,532
     - 8,164
   * - cell area
     - 9,700 um2
     - 8,859 um2
     - 13,349 um2 synthesized, 16,613 um2 after the tree and repair (run g1)
   * - core area
     - 23,100 um2
     -
     - 33,428 um2 (223.884 x 149.310 um)
   * - SLVT share
     - at most 35% of cells
     -
     - 33.4% (run g1)
   * - virus power
     - 79 mW
     -
     - 76.6 mW of cells plus 12 mW of SRAMs, estimated on the clock tree database (run c1)
   * - SRAM power in the sign-off
     - 24 mW (8 x 3 mW)
     -
     - exactly 12 mW (4 x 3 mW)

The SRAM timing figures, the 3 mW per macro and everything derived from them
(the SRAM read margin, the macro share of the power and of the IR drop) rest on
the typical-only SRAM model and are estimates.

Power budget
~~~~~~~~~~~~

The block's power budget is release 1.0's final database (run rel1) under the
sustained workload's activity window at TT in the functional mode, as
``make power-breakdown`` reports it (``runs/power_recovery.rst``). The cell
power is 58.32 mW, and the four SRAMs add their 3 mW each. Logic cells take
the design unit of the registers on their nets, as in the layout picture.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 14 14

   * - Group
     - Cells
     - Power (mW)
     - Share
     - Area (um2)
     - Share
   * - clock network (tree buffers, leaf drivers, delay buffers, clock gates)
     - 1,085
     - 5.90
     - 10.1%
     - 245.8
     - 1.6%
   * - registers (clock pins and internal power included)
     - 8,287
     - 12.85
     - 22.0%
     - 3,020.5
     - 20.1%
   * - logic of the design units
     - 97,271
     - 28.14
     - 48.2%
     - 10,031.2
     - 66.9%
   * - buffers of timing-driven global placement
     - 14,991
     - 9.48
     - 16.3%
     - 1,299.5
     - 8.7%
   * - other repair buffers and port buffers
     - 1,298
     - 1.13
     - 1.9%
     - 150.7
     - 1.0%
   * - hold buffers
     - 3,284
     - 0.81
     - 1.4%
     - 239.4
     - 1.6%
   * - tie cells
     - 246
     - 0.00
     - 0.0%
     - 10.8
     - 0.1%
   * - standard cells
     - 126,462
     - 58.32
     - 100%
     - 14,998.0
     - 100%

Of the 0.420 mW of leakage, SLVT cells draw 88.0%, LVT cells 10.9% and RVT
cells 1.1%. The FIR (8.93 mW), the slicer and feedback (7.96 mW) and the LMS
and phase updates (6.14 mW) lead the logic. A recovery of power and area
would take the shares in this order: the placement buffers, which carry
16.3% of the power and 8.7% of the area for no function, then downsizing and
threshold raising of logic with slack after closure, then the hold buffers
and the clock network. None of it is in the flow.

