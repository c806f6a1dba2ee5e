# BICHIR-DFE

BICHIR-DFE is the per-subcarrier decision-feedback equalizer slice of a coherent
hub receiver, built as one flat ASAP7 block for 1.0 GHz at the slow corner. Each
lane equalizes four dual-polarization 16QAM subcarriers of 250 Msymbol/s at two
samples per symbol: a 2x2 fractionally spaced butterfly FIR, per-context phase
derotation, a decision-feedback slicer in look-ahead form, and sign-error LMS on
all taps, with context swaps hidden behind the running block. Blocks of 32
symbols move through two input buffers, a context store and an output buffer per
lane, tap presets and monitors sit behind APB3 on their own clock, and a 256-bit
transmit bus crosses the block through two flop stages. The first synthesis set
the lane count to one (see `runs/first_synthesis.rst`), so the block has four
SRAMs.

The block is **not signed off**. The last whole sign-off is that of run m2
(commit 8f0bc2e, the RTL as frozen, the stock clock tree and two passes of a
route ECO): `make signoff` ended `SIGNOFF OPEN` with 26 checks passing, and
setup at SS (-42.2 ps), the port registers' clock spread and the core clock
skew (198 ps against 80) missed (`runs/first_full_pass.rst`).

Since then the misses were taken up at their causes. The worst path classes
were fixed in the RTL (`runs/rtl_path_fixes.rst`), the clock tree was rebuilt
at leaf level, with each clock gate copied beside its registers and each
leaf sized within a 60 ps slew bound (`runs/clock_tree.rst`), the placement
estimate's wire capacitance was fitted to the extraction
(`runs/rc_correlation.rst`), and the route ECO's clock edits were replaced
by a setup repair through sizing and threshold swaps. Run n2 rebuilt the
design from an empty build folder at commit 891ba26: placement closed at
+20.2 ps with SLVT at 31.1%, the tree spread all 8,092 `clk` sinks over
41.9 ps at SS, and detailed routing ended with 0 violations. On the routed
extraction the core clock skew is 49.6 ps at SS, 40.3 ps at TT and 37.1 ps
at FF (198.1, 154.1 and 127.7 ps in run m2), and setup read -41.0 ps. After
three rounds of threshold swaps and two route ECO passes, the flow's own
timing on the extraction of the final database reads setup +2.6 ps at SS
and hold +6.3 ps, with SLVT at 32.82%. The GDS, the hand-off views and the
sign-off of this build are still to run. The open items are
in `signoff/pending` and below.

![Layout of run n2's final database by design unit](runs/layout.png)

*Run n2's final database (`make picture`): standard cells coloured by the design unit of the registers they connect to, the four SRAMs by role, M8 and M9 straps as thin lines, bumps as discs.*

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 | -42.2 ps WNS, -5.60 ns TNS, 440 endpoints (sign-off, m2); path-fixed RTL: +20.2 ps after placement, -4.6 ps after the clock tree, -57.6 ps at global routing (estimates), -41.0 ps over 186 endpoints routed, -9.2 ps after the threshold swaps, +2.6 ps on the final database (flow extraction, not the sign-off, n2) | m2, n2 |
| Hold, SS and FF | 8 ps uncertainty, slack >= 0 | +5.0 ps at FF, +13.1 ps at TT, +15.0 ps at SS in both modes (sign-off, m2); +6.3 ps at SS and FF on the final database (flow extraction, n2) | m2, n2 |
| Decision loop | 700 ps at SS | 579 ps register to register (look-ahead form), ideal clocks | p2 |
| APB clock | 200 MHz | +1,976 ps worst pclk setup slack at global route | g1 |
| Scan shift | 100 MHz | shift SDC judged by the early sign-off only | p2 |
| Throughput | 0.99 symbols per lane cycle or more | 1.0000 (bench `+test=workload`) | bench |
| Full scan | 16 chains balanced within one flop | 16 chains of 510 flip-flops, one lockup latch; `make scan-sim` shifts all 16 on the final netlist | m2 |
| Outline | 3:2, west to east, 52% utilization | 227.988 x 153.630 um die (223.884 x 149.310 um core), frozen; 53.7% after the ECOs (m2); 48.6% at global routing with the path-fixed RTL (n2) | m2, n2 |
| Pin edges, layers | samples north, soft south, txi and APB west, txo east; signals M1 to M7 | floorplan check passes; routed on M2 to M7, 0 violations, 817,271 um of wire | p2, m2 |
| SLVT share | at most 35% of cells | 34.9% (51,625 of 147,924, m2); 31.1% after placement, 32.7% at global routing and 32.82% on the final database (n2) | m2, n2, `make check-layout` |
| Static IR drop | 3% of 0.7 V per rail at 1.25 x virus power (21 mV), 16.8 mV at placement | sign-off VDD 9.38 mV (1.34%), VSS 10.09 mV (1.44%) at 1.0 x virus power against 2.4%; own maps at 1.25 x: VDD 11.73 mV, VSS 12.61 mV | m2, `make ir-maps` |
| Clock skew | 80 ps in the core domain | 198.1 ps at SS, 127.7 ps at FF, 154.1 ps at TT on the stock tree (extracted, m2); leaf-level tree: 49.3 ps at SS, 36.8 ps at FF, 40.0 ps at TT on the final database (flow extraction, `make check-layout`, n2), 41.9 ps at SS after the clock tree stage; clock-pin slew 51.8 ps against 60 (sign-off, m2) | m2, n2, `make check-layout` |
| Virus against workload | virus power above workload power | 38.10 mW against 30.48 mW of cell switching power; sign-off power 90.6 mW on the virus run | m2, `make power-compare` |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.9% of branches; mutants 28 of 30 and 16 of 20 (whole sign-off, m2); 100% of lines (1,124) and branches (462) at commit 34f585a; mutants 28 of 30 and 19 of 20 in control logic at commit 9578aab, survivors 11, 19 (no output changes) and 110 (function checks of the sign-off) | m2, 34f585a, 9578aab |
| DRC, LVS, routing | clean | 0 DRC violations in 74 sampled windows, LVS connectivity trace passes, 0 router violations; no slew, capacitance or fanout miss | m2 (whole sign-off) |

Runs c1 and g1 came from commit 58b39c4, r2 from 7b4e2a6, e1 from b816082,
and k1 and e2 from the revision that adds `flow/route_eco.tcl`. Run m1's
build is that of commit 87eb58a in a clean clone, and its verdict came from
`make signoff` at commit 95519a0, which changed documents only. Run m2 is
commit 8f0bc2e in the same clone, from the repair pass on (run m1's first
route ECO pass carried over). Run n1 is a clean clone with an empty build
folder, built through placement at commit 577e317 and from the clock tree
on at 236848f (no input of the earlier stages changed between the two).
Run n2 is another clean clone with an empty build folder at commit 891ba26.
Runs are listed in `runs/README.rst`, and the first full pass is recorded in
`runs/first_full_pass.rst`. Figures that rest on the SRAMs' typical-only
Liberty are estimates.

## RTL freeze

The RTL was frozen at the revision that run c1 placed, with the outline that
every run since p2 has used: a 227.988 um x 153.630 um die with a 223.884 um
x 149.310 um core (`doc/plan.rst`, Floorplan), which the limits hold. RTL
changes after the freeze, each for a run that failed:

- The APB bridge took 4 wait states instead of 3 on a core-side access that
  follows another directly (bench run `+test=back_to_back`); it now takes 3
  (`doc/design_review.rst`, R20).
- The worst setup path classes of run m2 (look-ahead candidates, FIR partial
  sums, derotator and rotate-back products, two clock-gate enables) were
  fixed at their cause: the bank decision fields are registered in P6, the
  FIR samples are registered as Booth digits, one rotator module serves both
  directions, and the store grant left two gate enables (R21 to R24,
  `runs/rtl_path_fixes.rst`). Latency, lags and throughput are unchanged.

Runs up to m2 were built from the RTL before these changes. Run n1 is the
first build after them.

## Using the repository

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog.

    make ci              # the test command: sign-off function checks, flow to global placement, early sign-off, floorplan check, own checks without layout
    make synth           # ORFS synthesis into build/flow
    make place           # floorplan, grid, scan, global and detailed placement
    make cts grt route   # clock tree, global routing, fill and detailed routing
    make swap            # threshold swaps for setup and hold on the routed database (no wire moves)
    make reroute         # repair ECO (slew, setup by sizing and swaps, hold) on the swapped database's extraction, changed nets routed again
    make swap2           # extraction and a second round of threshold swaps
    make repair          # a second pass of the repair ECO on the new extraction, changed nets routed again
    make eco             # extraction and a third round of threshold swaps: the final database
    make gds views       # GDS, LEF, netlists, SDC, SPEF and a Liberty model per corner
    make signoff         # everything above, the own checks and the whole sign-off
    make check-layout    # SLVT share, utilization, grid against the floorplan, skew at SS, FF and TT, decision loop at SS
    make scan-sim        # shift through all 16 chains of the stage's netlist
    make xcheck          # four-state simulation: no control output unknown after reset
    make power-compare   # virus against workload cell switching power on the stage's netlist
    make ir-maps         # per-rail IR maps of both runs at 1.25 times power, with the bump table
    make bench-misses    # bench runs kept outside design.json (reset_reads)
    make bench-lane-checks   # every listed run with checks bound on lane 0 (LANE_CHECK_RTL for another RTL folder)
    python3 model/test_model.py   # the reference model's own checks

`make ci` runs two sides at once. One runs `signoff run
signoff/bichir_dfe.toml` as three runs, `--only lock,design,bench`, `--only
coverage` and `--only mutants`, each in its own folder under
`build/signoff/ci`, and `xcheck`. The other runs the flow through global
placement, `signoff run --early` on the placed database, `make
check-floorplan` and `check-bump-sources`. Both run to their end, and `make
ci` fails if either fails. `CI_FLOW_THREADS`, `CI_BENCH_JOBS`,
`CI_COVERAGE_JOBS` and `CI_MUTANT_JOBS` (6, 1, 2 and 6) set their threads.
An own check that fails stops `make ci` and `make signoff` only if
`signoff/pending` has no `own:NAME` row for it. The layout
checks take the stage from `LAYOUT_STAGE`, `SCAN_STAGE` and `POWER_STAGE`
(default `6_final`). Each flow stage reruns only when the content of its
inputs changes. Build results go to `build/`. From a clean clone `make ci`
took 23 min on 6 threads (run ci1, `runs/ci_time.rst`), most of it in the
flow to global placement and the early sign-off, with the mutant check's
bench build and runs beside them. Detailed routing and the route ECO run
at `ROUTE_THREADS` (10) whatever `THREADS` is: in run n1 detailed routing
took 1 h 07 min and peaked at 40.9 GB of the machine's 48, and its memory
barely follows the thread count (39.0 GB at 12 threads in its first pass).

The sign-off command's coverage and mutant checks need every listed bench run
to pass. The `reset_reads` run failed on a known miss until the fix of
design review row R25, so it is not listed in `design.json` but run by
`make bench-misses`, one of the own checks of `make signoff`. It now passes
(commit bf37185's run in its own build) and can join the listed runs only by
being folded into one of them, because `design.json` already holds the
sign-off's maximum of 12 runs. Until then the coverage and mutant checks do
not see it.

## Layout

| Path | Contents |
|---|---|
| `doc/` | plan (the specification with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, `rtl/models/` behavioural SRAM and clock-gate models |
| `tb/` | self-checking testbench and its reference model |
| `model/` | bit-exact Python model of the lane datapath |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | synthesis settings, own Tcl stages, power grid, IR estimate, checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |

## Open items

- The RTL changed after the freeze (R20 to R25 in `doc/design_review.rst`),
  and the clock tree, wire estimate and route ECO changed with it. Run n2
  built that design from an empty build folder through detailed routing (0
  violations), the threshold swaps and both route ECO passes to the final
  database; the GDS, the views and `make signoff` have not yet run on it. The
  last whole sign-off, of run m2 on the frozen RTL, stands in
  `signoff/pending`.
- Setup: -42.2 ps at SS in run m2's sign-off. Run n2 read -4.6 ps after the
  clock tree, short of the +20 ps aimed at, -57.6 ps (TNS -12.06 ns) at
  global routing, -41.0 ps (186 endpoints) on the extraction of its routed
  database, -9.2 ps after the threshold swaps, and +2.6 ps (hold +6.3 ps)
  on the final database, on the flow's extraction; the sign-off has not
  read it. The worst
  global-routing paths lose about 50 ps to the clock: the latest leaves are
  ICGx4 and ICGx5 at the top of their ladder, late at their inputs, which
  the tree builder delivers (`runs/clock_tree.rst`, trial t5).
- Clock: the leaf-level tree spreads all 8,092 `clk` sinks over 41.9 ps at
  SS on placement parasitics (run n2, budget 60 ps) and over 49.3 ps at SS,
  40.0 ps at TT and 36.8 ps at FF on the extraction of the final database
  (`make check-layout`). The sign-off's port register window and clock-pin
  slew have not been read on it. Two leaves still give their pins more than
  60 ps of slew at SS on placement parasitics (worst 78.9 ps, an ICGx5 on 10
  registers over 45.9 um).
- Hold repair needed 2,677 buffers after the clock tree and 267 at global
  routing in run n2 (5,492 and 370 in run n1 with a 15 ps margin), not the
  few hundred aimed at. Most remaining hold endpoints are scan hops between
  registers on different leaves; scan chains ordered by leaf cluster were not
  tried.
- The placement estimate's wire capacitance is fitted to run m2's
  extraction, but its resistance is not, and the worst 100 setup endpoints
  still read 18 ps better than extracted (`runs/rc_correlation.rst`).
- Detailed routing of run n1 ended without a message in its second pass at
  12 threads (41.2 GB), at the moment the session's shell ended, and routed
  clean at 10 threads (40.9 GB peak; run n2 40.5 GB). The cause of the first
  stop was not found.
- `reset_reads` passes since R25 but runs outside `design.json` (the list
  holds the sign-off's maximum of 12 runs), so coverage and mutants don't
  see it.
- DRC ran on 74 sampled windows of 368; the kit has no LVS deck (LVS traces
  metal to pins) and no antenna rules.
- With one lane the ports cannot show sample acceptance from the fourth clock
  edge after a core reset, or the miss and bank-choice timing, and the
  sign-off bench may not look inside the design. `make bench-lane-checks`
  (part of `make signoff`, not of `make ci`) therefore binds checks on lane
  0's input stage and sequencer into a build of its own and runs every listed
  run with them, so these checks do not count toward the sign-off's coverage
  and mutant figures.
- Mutants 11 and 19 of the sign-off's mutant check survive, and no test can
  catch them, because neither changes an output. Mutant 11 ignores bit 17
  where the FIR tap update checks that a non-negative 19-bit sum fits in 16
  bits. A 16-bit tap and a scaled step of at most 65,536 keep the sum within
  +-98,304, so bits 18 and 17 are always equal and the test reads the same.
  Mutant 19 inverts bit 4 of an error component in the error monitor's clip
  test (value > 4095), which only bits 15 to 12 decide. Both were proved
  equal to the RTL on their own module with every input free (Yosys `sat
  -prove`, with the register ahead of the tap update cut), while the
  sign-off's proof on the whole design gives up after its minute.
- Mutant 110 of the sign-off's mutant check survives. It inverts the drop
  test of the core's store-wait state in the state logic alone, so an access
  that the store holds off leaves and retakes its request every other cycle
  while the store request stays up, and an access cut by an APB reset waits
  until the next request arrives. At the ports this shows only as up to two
  clk cycles more before the acknowledge, inside the 3 to 6 wait states of a
  store access, and as PSLVERR for a PRESET_WRITE whose context has its
  restart set again while the write waits. A test for it needs the bench to
  predict the store's free cycles and the wait states to the cycle. The cut
  writes of the `reset_apb` run do fail the same inversion applied to the
  whole branch, which also keeps the store request up after the fall.
- CI took 23 min from a clean clone on 6 threads (run ci1), against the 20
  minutes aimed at; the flow to global placement sets it.
- Release 1.0 has not been made: the IR maps, bump table and hand-off views
  come from run m2's database until the design is routed again.
