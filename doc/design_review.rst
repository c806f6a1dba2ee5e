Design review
=============

The plan was reviewed before design work, against the requirements alone. Each
finding below was shown on a concrete case, and the plan was fixed before the
RTL. Rows R1 to R13 come from the review of the first plan, and rows R14 to R18
from the review of the fixed plan. Row R19 comes from the first synthesis, and
rows R20 to R25 from runs that failed after RTL freeze, each the reason for an
RTL change made since: R20 and R25 from bench runs, R21 to R24 from the setup
report of run m2, one for each class of paths. Rows R26 to R28 are findings
of the same runs on the clock tree and the wire estimate, fixed in the flow
without an RTL change, and R29 one of run n2's sign-off on the own checks.
Rows R30 and R31 are defects of the disable rules found after release 1.0,
each the reason for an RTL change, and R32 is the outline, which missed 3:2
while its check measured the core. The last column names the bench run
(``+test=...``) or flow run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With symbol-interleaved traffic, the fourth block of a round waits about
       96 cycles plus its context load. The same context's block two rounds on
       starts writing into the same buffer before it was freed, so about half of
       subcarrier 3's blocks overflow.
     - serious
     - An input word is free as soon as it is read. The next context is loaded
       while the current block runs, chosen as the next queued block or the
       oldest open block.
     - ``+test=workload`` (interleaved traffic, no overflow, constant
       completion-to-read time), ``+test=orders`` (interleaved rounds with
       the contexts opening from 3 down to 0, where only the oldest open
       block as the guess keeps the completion-to-output time constant from
       the first round), ``+test=errors``
   * - R2
     - Input and processing both run at one symbol per cycle, so every late load
       or APB read-modify-write in the store delays the lane for good. About
       seven such collisions lead to overflow.
     - serious
     - Fixed 32-slot store frame per block (loads, write-back after the drain,
       APB in any cycle free of both). Presets are written as whole 64-bit
       words, so no read-modify-write is needed.
     - ``+test=workload`` with APB preset and monitor traffic in the
       background
   * - R3
     - One LMS delay does not describe the hardware. In round robin a block sees
       every update of its context's last block, but in A, A order the last
       updates arrive with their lag. Model and RTL differ from symbol 0 on.
     - serious
     - A lag for each tap group and one block-start rule in cycles that the
       model shares, with the block order and gaps taken from the soft outputs.
       As built the FIR taps are selected at P2 and written at P11, so the lags
       are FIR 10, feedback 4 and phase 6 cycles.
     - ``+test=orders`` (round robin, A, A and A, B, A against the model),
       ``+test=model``
   * - R4
     - A tap set written over APB takes several hundred ns while a context
       reloads every 128 ns, so blocks run on a mix of old and new taps. A
       context that never leaves its bank (one or two alternating subcarriers)
       never takes its presets.
     - serious
     - Per-context commit after the whole set. The restart is taken at the
       context's next choice, as a miss into the free bank when the context
       sits in a bank.
     - ``+test=presets`` (one and two alternating active subcarriers, commit
       racing a load)
   * - R5
     - ``presetn`` alone, asserted while the core waits for a store slot, lets
       the APB side raise a new request that the core completes with the old
       one's data. A 2-cycle ``rst_n`` can be missed by ``pclk`` entirely.
     - serious
     - Each reset is synchronized into the other domain and clears both ends of
       every handshake. The core drops a request it has not acted on when the
       request falls. Each reset lasts at least 20 ns with both clocks running.
     - ``+test=reset_sweep``, ``+test=reset_core``, ``+test=reset_apb``
   * - R6
     - The transmit stages were reset with the core, so a core reset lost the
       beats in flight and every beat offered during the reset.
     - serious
     - The transmit stages have no reset, and ``txo_*`` follows ``txi_*`` two
       cycles later in every state.
     - ``+test=txbus`` (core reset in mid-stream, every beat checked)
   * - R7
     - After power-up the lanes run on random presets. A restart that takes
       phase and decisions from unreset store words leaves a context rotated by
       a multiple of 90 degrees. After ``presetn`` alone, APB copies of settings
       read reset values while the core uses the old ones.
     - serious
     - Context enables reset to 0. Every setting is held in the core alone and
       read back through the crossing. A restart clears tail, decisions and
       phase.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_sweep`` (from a
       random start state), four-state simulation after reset
   * - R8
     - About 9,100 flops in 16 chains give about 570 a chain, so 600 APB flops
       cannot lead a single chain.
     - serious as written
     - A chain may cross from the ``pclk`` registers into core registers
       behind a lockup latch. As built, the 203 ``pclk`` registers lead chain
       0 of the 16 chains (interface specification, Modes and scan), with one
       lockup latch.
     - floorplan and scan check in CI, scan shift simulation through every
       chain
   * - R9
     - A core reset that begins while the acknowledge crosses to ``pclk``
       leaves a write done that was answered with PSLVERR.
     - minor
     - None in the logic. The interface specification states that such a write
       may have landed, and what you can see for each register.
     - ``+test=reset_sweep``
   * - R10
     - A mesh solve at 1.25 times the virus power put 10 to 12 mV on M9 and M8
       alone, at an input buffer pair in a die corner 52 and 64 um from its
       nearest VDD bumps, against a share of 7.5 mV. The bump count also depended
       on where the hub placed the block.
     - serious
     - Macro columns centred between bump columns near the bump rows. Split of
       9, 6 and 6 mV. Bump offset fixed in the integration notes, worst offset
       reported. Grid sized at placement to 80% of the limit, then frozen.
     - IR estimate at placement, sign-off IR check with ``+test=virus``
       activity
   * - R11
     - Flop, 4:1 select, 3:2 compression and compare come to about 865 ps in
       RVT, 670 ps in LVT and 555 ps in SLVT at SS, so the loop cannot be held
       to 400 ps.
     - serious as written
     - Budget of 700 ps in LVT, and the look-ahead form if the placed loop
       exceeds 750 ps. The direct loop measured 1,112 ps at SS after
       timing-driven global placement, so the look-ahead form is built from
       the start.
     - placed timing report of the decision loop at SS
   * - R12
     - The plan's own structures need about 4,000 flops a lane and about
       9,700 um2 of cells, more than estimated, so the outline was too small.
     - minor
     - Estimates corrected and the outline derived from them. Cell count and
       area measured at the first synthesis.
     - first synthesis record
   * - R13
     - The kit Liberty charges 1.345 pJ on each edge of each macro clock pin,
       5.4 mW for a two-port macro at 1 GHz, on top of the 3 mW that the limits
       add.
     - serious for IR
     - The sign-off reads a run-time copy of each macro Liberty without its
       internal power tables, so each SRAM counts exactly 3 mW.
     - sign-off power report (macro power 12 mW with one lane)
   * - R14
     - A preset write to a context with a pending commit waited with PREADY
       low until the load. A context with no traffic never loads, so the APB
       bus hangs.
     - serious
     - Such a write completes at once with PSLVERR and no effect, and the
       pending bits are readable in ``COMMIT``.
     - ``+test=presets`` (preset write with pending restart gets PSLVERR)
   * - R15
     - A commit that arrives after the early load of its context has been
       started forced a second load at the block start, which cost cycles that
       the lane never wins back.
     - serious
     - The commit is sampled at the load choice. One that lands later stays
       pending for the following choice.
     - ``+test=presets`` (commit racing a load), ``+test=workload``
   * - R16
     - The look-ahead fallback sliced the 16 candidates in P6, where the b2 term
       already depends on the decision of the cycle before. The path through
       select, add and compare stayed as long as the loop it replaced.
     - serious as written
     - The look-ahead form registers the 16 unsliced candidate sums, b2 term
       included, in P7 and slices and selects in P8, with a copy of the
       decision register that drives only the select. It is in use from the
       start (R11).
     - placed timing report of the decision loop at SS, ``+test=model``
   * - R17
     - When a context continues in its bank after a gap, the updates it sees
       depend on the gap in cycles, which the model did not know, so tap values
       differed.
     - serious
     - Lags are applied in cycles to every bank reuse. The soft output follows
       each read at a fixed 42 cycles, and the model takes the gaps from the
       soft timing. The deeper pipeline moved the FIR lag to 10 and the soft
       word to P9, and the latency stays 42.
     - ``+test=orders``, ``+test=model``
   * - R18
     - Disabling a context while its block was being sent cut the block short,
       which the receiver cannot frame.
     - minor
     - A block whose first read was issued is finished and sent in full. Queued
       and open blocks of the context are discarded.
     - ``+test=presets`` (disable during an output block)
   * - R19
     - The plan estimated 25,000 cells a lane. The first synthesis counted
       73,732 cells with one lane and 143,008 with two, so the estimate was low
       by a factor of about three.
     - serious
     - ``LANES`` is set to 1, the value nearest 50,000 cells. The size
       estimate, floorplan, bumps and power budget are corrected for one lane,
       and the design is neither padded nor cut.
     - first synthesis record
   * - R20
     - A core-side access set up in the ``pclk`` cycle after the previous one
       ended took 4 wait states instead of 3. The bridge raised its request
       only once the previous acknowledge had been seen to fall, and that fall
       takes three ``pclk`` edges to pass the synchronizer, one more than the
       gap between two APB accesses.
     - minor
     - The request rises in the setup cycle, two ``pclk`` cycles after the
       previous request fell, which is long enough for the core to drop its
       acknowledge. The bridge takes no acknowledge for the new request until
       it has seen the old one fall.
     - ``+test=back_to_back`` (three chains of 33 accesses in all, each
       checked for its data, response and wait states)
   * - R21
     - In run m2 the worst setup paths (-42.2 ps at SS, 345 of the 440 failing
       endpoints) ran from the P7 bank number through the select of the
       bank's decision fields into the look-ahead candidates: the select ended
       at 0.753 ns, and the candidate adder at 1.314 ns against 1.272 ns.
     - serious
     - The decision fields are read in P6, as the bank will hold them at the
       next edge (a decision written in the same cycle included), and
       registered beside the feedback multiples. P7 starts from registers, and
       latency, lags and throughput are unchanged.
     - ``+test=model``, ``+test=orders``, run x1 (rtl_path_fixes.rst)
   * - R22
     - In run m2 the FIR partial sums missed by up to 39.5 ps (66 endpoints).
       Each sample register fed the Booth encoders of four products, and the
       encoded digit drove 31 row selects through one buffer.
     - serious
     - The samples are registered in P2 as Booth digits, so P3 starts at the
       row select.
     - ``+test=model``, ``+test=workload``, runs x2a and x2b (rtl_path_fixes.rst)
   * - R23
     - In run m2 the derotator products missed by 7.4 ps and the rotate-back
       products by 9.8 ps. The cosine and sine registers fed Booth encoders
       whose first gate drove 11 loads, and the table stage negated its value
       with a 12-bit carry chain.
     - minor
     - The sine table gives Booth digits, and a negative quadrant only flips
       their signs. One module (``lane_rotator``) serves both directions and
       registers the digits.
     - ``+test=rotation``, ``+test=model``, runs x2a and x2b (rtl_path_fixes.rst)
   * - R24
     - In run m2 the enables of the store write gate and the APB response gate
       met by 0.7 ps and 4.9 ps. Both waited for the store grant, about 25
       gates behind the input queue, and the gates are clocked about 140 ps
       before their registers.
     - minor
     - The write word is loaded in every cycle that may write, and a waiting
       write clears the response in every cycle. Neither enable waits for the
       grant. The early clock of the gates is left to the clock tree.
     - ``+test=presets``, ``+test=reset_apb``, runs x2a and x2b (rtl_path_fixes.rst)
   * - R25
     - A ``STEP`` read cut by a core reset 10 to 18 ``clk`` cycles after its
       setup ended OKAY with read data 0 (9 of 15 cases). The core had
       acknowledged the read just before the reset, then kept taking the
       request that was still up during the reset and reloaded its response
       with the reset value. The bridge saw the old acknowledge, in the same
       ``pclk`` cycle as the reset or earlier, and took that data.
     - serious
     - The core takes no request while it is in reset, so the response holds
       until the request falls. The bridge ends a waiting access with PSLVERR
       when it sees the core reset, even if the acknowledge arrives in the
       same cycle. A read that the core answered before the reset ends OKAY
       with its value.
     - ``+test=reset_reads``, ``+test=back_to_back``
   * - R26
     - The stock tree spread the ``clk`` arrivals over 206.3 ps at SS already
       at the clock tree stage (run c1), against 80 ps on the final database.
       The 67 clock gates sat on a tree of their own and were clocked 140 to
       170 ps before their registers, and the SRAM clock pins were hung on a
       register leaf afterwards as the latest sinks.
     - serious
     - A leaf-level tree: each gate is copied beside each cluster of its
       registers, ungated registers and every SRAM clock pin get leaf
       buffers, the tree builder balances the leaf inputs only, and each leaf
       is sized to a common arrival (``doc/plan.rst``, Clocking).
     - trials t1 to t5, runs n1 and n2 (clock_tree.rst), ``make check-layout``
   * - R27
     - Setup read -16.9 ps at placement, -38.8 ps after the clock tree and
       -97.7 ps at global routing (runs p3, c1, g1): the placement estimate
       was optimistic, so placement closed to the wrong figure.
     - serious
     - The estimate's wire capacitance is fitted to run m2's extraction
       (signal x1.058, clock 0.17181 fF/um), and placement and the clock
       tree stage repair to a 20 ps margin. The resistance is not fitted.
     - rc_correlation.rst, run n2
   * - R28
     - On run n1's extraction the leaf nets, named like their buffers, lost
       nodes in the SPEF reader (over 1,000 STA-1652 warnings), and 426 of
       695 leaves gave their clock pins more than 60 ps of slew at SS (up to
       185 ps), because the sizing had weakened early leaves down to ICGx1.
     - serious
     - The leaf nets have names of their own, the sizing keeps each leaf's
       pin slew within 60 ps at SS, and a leaf that is still early gets a
       delay buffer ahead of it.
     - run n2 (clock_tree.rst): 49.6, 40.3 and 37.1 ps of skew at SS, TT and
       FF on the routed extraction
   * - R29
     - The own checks ``scan-sim``, ``power-compare`` and ``ir-maps`` of run
       n2's sign-off stopped in Verilator (MODMISSING on
       ``ICGx5_ASAP7_75t_L``): the netlist simulations had a model for
       ``ICGx1_ASAP7_75t_L`` only, and the leaf sizing uses ICGx1 to ICGx5.
     - moderate
     - The simulations take a model of every clock gate cell in the kit's
       Liberty, written from the ICGx1 model by
       ``scripts/clock_gate_models.py``.
     - run n2's final database: ``make scan-sim`` (16 chains), ``make
       power-compare``, ``make ir-maps``
   * - R30
     - A disable marked the context's queued blocks dead but left them in the
       queue. With blocks of contexts 0, 1 and 2 queued behind each other and
       context 1 disabled, block 2 started one cycle after block 0 ended,
       because the dead block took that cycle. With context 2 in no bank, the
       guess at block 0's start saw the dead entry and took an open block, so
       block 2 came 13 cycles late.
     - serious
     - The queue closes up every cycle, so an entry of a disabled context is
       gone at the next edge, and the head and the guess are the first two
       live entries. A discarded block costs no cycle.
     - ``+test=presets`` (disabled queued block, next in a bank or loaded)
   * - R31
     - The sequencer's record of its last choice (a guess or a miss) outlived
       a disable of its context. After a re-enable, the context's next block
       ran on the old bank with the old taps, phase and history, 12 cycles
       early, and its restart stayed pending after the block.
     - serious
     - A disable voids the choice of its context, so the next block is chosen
       afresh and restarts from the presets as a miss.
     - ``+test=presets`` (disable during a miss, disable after a guess)
   * - R32
     - The die was 227.988 um x 153.630 um, a ratio of 1.484, and the
       floorplan check passed it because it judged the core (1.4995).
     - moderate
     - A 229.2 um x 152.8 um die of the same area around the same core, and a
       check that judges the die within 0.001 of 1.5.
     - ``make check-floorplan`` in CI
