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

Release 1.0 (commit a752d95) is signed off. In run rel1, a clean clone of
that commit beside the specification's locked limits, with an empty build
folder, one `make signoff THREADS=8` built the block from synthesis to the
final database, GDS and views, and ended `SIGNOFF PASS bichir_dfe: 29 passed`
(not applicable: frozen, antenna, rebuilt, levels, faults) with every own
check passing (`runs/signoff_rel1.txt`). Then `signoff run signoff/bichir_dfe.toml --release` in the same
clone ended `SIGNOFF PASS bichir_dfe: 29 passed`, nothing open. The lock item was
compared there and passed, and the record item found every figure equal to
those of run n2 in `runs/signoff.csv`. Run rel1's final database and GDS are
equal byte for byte to run n2's (same md5), and its sign-off report carries
the same figures.

Release 1.0 has two defects and one missed target that were found after it.
A disable left the context's complete blocks in the lane's queue, and the
sequencer's last choice of a context outlived a disable (design review rows
R30 and R31). Its die, 227.988 um x 153.630 um, has a ratio of 1.484 and is
not 3:2 (R32), which the floorplan check of the time passed because it
measured the core.

The main branch fixes all three: the queue and sequencer changes of R30 and
R31, with bench sequences in the `presets` run that fail on release 1.0's
RTL, and a 229.2 um x 152.8 um die around the same core. It also carries
the flow changes listed under Since release 1.0. Main is signed off at
commit e4c73de by run n12. In a clean clone of that commit beside the
specification's locked limits, with an empty build folder, one `make signoff
THREADS=8` built the block from synthesis to the final database, GDS and
views, and ended `SIGNOFF PASS bichir_dfe: 29 passed` (not applicable: frozen, antenna, rebuilt, levels, faults) with every own check
passing (`runs/signoff_n12.txt`). The commits after e4c73de change the
bench and documents only, so the RTL, constraints and flow are those that
run n12 built. Commit b2ca85c adds interleaved rounds with the contexts
opening from 3 down to 0 to the bench's `orders` run. At that commit the
sign-off's lock, design, bench, coverage and mutant items passed again (run
fn1, `signoff run --only`), while the rest of the sign-off was not run on
it. The figures below are run n12's unless a row names another run. You rebuild release 1.0 with `make
signoff` at commit a752d95.

The sign-off's `lock` item is not applicable in a clone without the locked
limits beside it. It is compared, and passes, in the project's own checkout
and in runs rel1 and n12. Run rel1's figures are in `runs/signoff_rel1.txt`, and
the way there from run m2
(`SIGNOFF OPEN`, -42.2 ps at SS and 198 ps of clock skew) is in
`runs/rtl_path_fixes.rst`, `runs/rc_correlation.rst` and
`runs/clock_tree.rst`.

![Layout of the final database by design unit](runs/layout.png)

*Run n12's final database (`make picture`): standard cells coloured by the design unit of the registers they connect to, the four SRAMs by role, M8 and M9 straps as thin lines, bumps as discs.*

## Targets

Figures are those of run n12 (`make signoff` from an empty build folder at
commit e4c73de) unless another run is named. Release
1.0's figures are those of run rel1 in `runs/signoff_rel1.txt`.
"Sign-off" is the `signoff` command, and the own checks are the make
targets named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | +4.0 ps WNS at SS (+237.4 ps at TT, +286.0 ps at FF), functional mode | sign-off |
| Hold | 8 ps uncertainty, slack >= 0 | +18.7 ps at SS, +13.1 ps at TT, +7.4 ps at FF, in both modes | sign-off |
| Decision loop | 700 ps at SS | 510.4 ps register to register (look-ahead form), propagated clocks, slack 338.0 ps | `make check-layout` |
| APB clock | 200 MHz, 150 ps uncertainty | every `pclk` path and the `pclk` to `clk` register paths under their 1 ns maximum delay meet at every corner; worst `pclk` setup slack +2,126.6 ps at SS, and +273.5 ps at SS on the bridge to core register paths under their maximum delay (setup reports of the sign-off) | sign-off |
| Scan shift | 100 MHz | +4,889.8 ps setup at SS and +7.4 ps hold at FF in the shift mode | sign-off |
| Port delays | samples 400 ps, soft outputs 450 ps, transmit bus 550 ps, APB 2.0 ns | every port path meets in both modes at every corner; port registers of `clk` within 22.0 ps of the mean at SS (limit 50 ps) | sign-off |
| Throughput | 0.99 symbols per lane cycle or more | 1.0000 (bench `+test=workload`) | sign-off |
| Full scan | 16 chains balanced within one flop | 16 chains of 517 flip-flops; `make scan-sim` shifts all 16 on the final netlist | `make scan-sim` |
| Clock gating | throughout | the RTL's clock gates copied beside their registers; equivalence with the RTL passes; the gate count was not read out for run n12 (run rel1: 663) | sign-off |
| Outline | 3:2, west to east, 52% utilization at freeze | 229.2 x 152.8 um die (ratio 1.5000, 35,021.76 um2) around the 223.884 x 149.310 um core, 47.1% full; release 1.0's die was 227.988 x 153.630 um (ratio 1.484, a miss) | `make check-floorplan`, sign-off (`goals`), `make check-layout` |
| Pin edges, layers | samples north, soft south, txi and APB west, txo east; signals M1 to M7, M8 and M9 power only | floorplan check passes; signals routed on M2 to M7, 0 violations, 0 opens, 0 shorts, 7.8147e5 um of wire | `make check-floorplan`, sign-off |
| Electrical | Liberty's and the SDC's slew and capacitance limits | 0 pins over at SS, TT and FF in both modes; worst data slew 302.5 ps at SS, 276.7 ps at TT, 282.9 ps at FF against 320 ps; worst load 17.44 fF against 23.04 fF | sign-off |
| SLVT share | at most 35% of cells | 33.7% (40,827 of 121,093) | `make check-layout` |
| Static IR drop | 3% of 0.7 V per rail at 1.25 times virus power (21 mV) | VDD 8.40 mV (1.20%) and VSS 9.54 mV (1.36%) at 1.0 times against the sign-off's 2.4%; own maps at 1.25 times: virus VDD 10.49 mV, VSS 11.93 mV, workload VDD 10.07 mV, VSS 10.03 mV; grid unchanged from the floorplan | sign-off, `make ir-maps`, `make check-layout` |
| Clock skew | 80 ps in the core domain | 64.0 ps at SS, 51.5 ps at TT, 44.1 ps at FF over all 8,078 `clk` sinks; clock-pin slew 58.5 ps at SS, 52.9 ps at TT, 51.2 ps at FF against 60 | `make check-layout`, `make check-clock-slew`, sign-off |
| Virus against workload | virus power above workload power | 32.79 mW against 26.44 mW of cell switching power; 80.56 mW for the virus in the sign-off, SRAMs at 3 mW each | `make power-compare`, sign-off |
| Coverage, mutants | 90% of lines and branches | 100% of lines (1,140) and branches (463); mutants 28 of 30 and 17 of 20 in control logic, survivors 11 and 19 (no output changes), 92, 96 and 97; the same figures with the bench of commit b2ca85c (run fn1), whose `orders` run also fails on an early load that guesses the lowest open context instead of the oldest, a one-line fault outside the sign-off's draw | sign-off |
| DRC, LVS | clean | 0 DRC violations in 74 sampled windows of 368; LVS connectivity trace passes (0 opens, 0 shorts) | sign-off |

Runs c1 and g1 came from commit 58b39c4, r2 from 7b4e2a6, e1 from b816082,
and k1 and e2 from the revision that adds `flow/route_eco.tcl`. Run m1's
build is that of commit 87eb58a in a clean clone, and its verdict came from
`make signoff` at commit 95519a0, which changed documents only. Run m2 is
commit 8f0bc2e in the same clone, from the repair pass on (run m1's first
route ECO pass carried over). Run n1 is a clean clone with an empty build
folder, built through placement at commit 577e317 and from the clock tree
on at 236848f (no input of the earlier stages changed between the two).
Run n2 is another clean clone with an empty build folder at commit 891ba26,
and its sign-off ran in that clone at commit 9cab3b4. Run rel1 is a clean
clone of release commit a752d95 with an empty build folder, built and signed
off by one `make signoff`. Run n3 is a clean clone of main with an empty
build folder (its row in `runs/README.rst` names its passes); runs n4 to n9
rebuilt its build from the first route ECO pass on (run n8 from the
threshold swaps on) at the commits that their rows name, and run n10
ran `make signoff` on run n9's final database in it at commit 7fe91c5.
Run n11 is a clean clone of commit 20522ef with an empty build folder,
stopped during its sign-off. Run n12 is a clean clone of commit e4c73de
with an empty build folder, built and signed off by one `make signoff`.
Run fn1 is the sign-off's function items alone (`--only lock,design,bench`,
`--only coverage` and `--only mutants`, each with its own `--out`) at commit
b2ca85c in the project's checkout.
Runs are listed in `runs/README.rst`, and the first full pass is recorded in
`runs/first_full_pass.rst`. Figures that rest on the SRAMs' typical-only
Liberty are estimates.

## RTL freeze

The RTL was frozen at the revision that run c1 placed, with the 223.884 um x
149.310 um core that every run since p2 has used. The die around it is the
3:2 rectangle of the area that the limits hold, 229.2 um x 152.8 um
(`doc/plan.rst`, Floorplan). RTL changes after the freeze, each for a run
that failed:

- The APB bridge took 4 wait states instead of 3 on a core-side access that
  follows another directly (bench run `+test=back_to_back`); it now takes 3
  (`doc/design_review.rst`, R20).
- The worst setup path classes of run m2 (look-ahead candidates, FIR partial
  sums, derotator and rotate-back products, two clock-gate enables) were
  fixed at their cause: the bank decision fields are registered in P6, the
  FIR samples are registered as Booth digits, one rotator module serves both
  directions, and the store grant left two gate enables (R21 to R24,
  `runs/rtl_path_fixes.rst`). Latency, lags and throughput are unchanged.
- A disable left the context's complete blocks in the queue, where a dead
  block took the cycle after the running block or sent the guess to the
  wrong block, and the sequencer's last choice of the context outlived the
  disable, so the first block after a re-enable ran on the old state. The
  queue now closes up at once, and a disable voids the choice (R30 and R31,
  bench run `+test=presets`).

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
    make cts SCAN_ORDER=location   # the clock tree stage with the scan stage's chains, as release 1.0 (default: leaf)
    make check-layout    # SLVT share, utilization, grid against the floorplan, skew at SS, FF and TT, decision loop at SS
    make check-clock-slew   # slew at every pin of both clock trees at SS, TT and FF in both modes, on the stage's extraction
    CLOCK_SLEW_PARASITICS=placement make check-clock-slew LAYOUT_STAGE=6_1_cts   # the same on the placement estimate, before routing
    make scan-sim        # shift through all 16 chains of the stage's netlist
    make xcheck          # four-state simulation: no control output unknown after reset
    make power-compare   # virus against workload cell switching power on the stage's netlist
    make ir-maps         # per-rail IR maps of both runs at 1.25 times power, with the bump table
    make power-breakdown # workload power and area of the stage by group, cell count of every stage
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
`signoff/pending` has no `own:NAME` row for it. `make signoff` runs the own
checks beside the sign-off command and writes their log to
`build/flow/logs/own_checks.log`. The layout
checks take the stage from `LAYOUT_STAGE`, `SCAN_STAGE` and `POWER_STAGE`
(default `6_final`). Each flow stage reruns only when the content of its
inputs changes. Build results go to `build/`. From a clean clone `make ci`
took 19 min 46 s at its default thread counts (run ci5,
`runs/ci_time.rst`), bound by the bench builds of the function checks.
Detailed routing and the route ECO run
at `ROUTE_THREADS` (10) whatever `THREADS` is: in run n2 detailed routing
took 1 h 17 min and peaked at 40.5 GB of the machine's 48, and its memory
barely follows the thread count (39.0 GB at 12 threads in run n1's first
pass). From an empty build folder, run n2 took about 5 h from synthesis to
its final database at 8 threads, and its `make signoff` 1 h 32 min. Run
rel1 took 4 h 10 min to its final database (in two sittings: stopped by hand
at the start of the second route ECO pass and resumed 20 minutes later), and
its views, own checks and sign-off 2 h 13 min more beside two clock tree
trials. Run n12 took 3 h 56 min to its final database, with detailed routing
in 50 min at a 39.8 GB peak, and 1 h 36 min more for its GDS, views, own
checks and sign-off.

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

## Since release 1.0

After release 1.0, targets were set for a release 1.1 against it: workload
cell power at TT at least 10% lower and its leakage at least 20% lower,
standard-cell area at least 5% lower, at most 1,000 hold buffers, a clock
tree built for 60 ps of slew at SS at every clock pin, and setup of at least
+20 ps at SS after the clock tree repair on a calibrated estimate, with at
most one route ECO pass. The work stopped after the budget below and the
clock slew fix. None of these targets is claimed as met.

Release 1.0's budget came first. `make power-breakdown` splits the final
database's workload power at TT and its cell area by group
(`doc/plan.rst`, Power budget, and `runs/power_recovery.rst`). Of 58.32 mW
of cell power in run rel1, logic takes 48.2%, registers 22.0%, the clock
network 10.1%, and the 14,991 buffers that timing-driven global placement
inserts at an overflow of 0.63 take 9.48 mW (16.3%) and 1,299.5 um2 (8.7% of
the area). SLVT cells draw 88% of the 0.420 mW of leakage.

What main holds since release 1.0 besides the fixes of R30 to R32, all of
it in run n12's build:

- The die is 229.2 um x 152.8 um, exactly 3:2, around release 1.0's core,
  with the macros, pins, grid and bumps placed from its centre.
- Scan chains are ordered by clock leaf in the clock tree stage by default
  (`SCAN_ORDER=leaf`, trial t7).
- Both SDC files hold the clock slew to 60 ps with `set_max_transition
  -clock_path`, which the sign-off's electrical check applies at every
  corner, and `make check-clock-slew` (one of the own checks of `make
  signoff`) measures every pin of both clock trees at SS, TT and FF in both
  modes on the stage's extraction. On run rel1's final database it fails:
  280 of 10,466 clock pins over 60 ps at SS (worst 84.7 ps), 19 at TT (69.0
  ps) and 2 at FF (62.3 ps). The clock tree stage now builds the tree to a
  54 ps bound at SS on the estimate at every clock pin, and each route ECO
  pass bounds the routed tree on its extraction at SS: the far half of a
  net's loads moves onto a copy of its driver where the wire dominates,
  and otherwise the driver is sized up (57 ps on leaf nets, 60 ps on nets
  that feed clock buffers; `doc/plan.rst`, Clocking, and
  `runs/clock_slew.rst`). On run n12's final database the check passes at
  every corner (worst 58.5 ps at SS) and the clk spread is 64.0 ps at SS.
- The final stage ends with hold swaps at FF read as the sign-off reads the
  port constraints, one corner with the parasitics read before the SDC,
  and fails on a setup miss at SS and on any slew, capacitance or fanout
  violation at FF or SS (`flow/eco_hold.tcl`).
- The ECO stages on the routed database read the extracted parasitics for
  each corner and before the constraints, as the sign-off does
  (`flow/parasitics.tcl`). Read once with two corners loaded, the fast
  corner read the slow corner's slew on run n7's failing net (313.2 ps
  against 326.9 ps), and hold at FF read +4.6 ps with the constraints read
  first against the sign-off's +7.3 ps (`scripts/parasitics_reading.tcl`,
  `runs/electrical_slew.rst`). The route ECO's slew split judges every
  signal net against 304 ps, 16 ps inside the limit; it moves the far
  half of a buffer's loads onto a copy of it, and puts a weak driver's
  buffer beside the driver.
- Global routing repairs setup in two passes before its hold repair (run n3:
  -105.2 ps before, -96.4 ps once the changed nets were routed again, TNS
  -5.39 ns against -25.78 ns without it).
- The placement estimate's wire resistance and capacitance are fitted to run
  rel1's routed extraction (run pl7, `runs/rc_correlation.rst`). The worst
  endpoints within the repair margin now read +0.5 ps against extraction,
  and the clock arrival +0.3 ps (before: +11.1 and +22.2 ps).
- `scripts/hold_paths.tcl` and `scripts/hold_causes.py` sort the hold
  buffers' paths by cause.

Trials on release 1.0's databases looked at the placement buffering, a
power recovery stage on the routed database (threshold raising and
downsizing on paths with slack), and hold repair. None of them is in the
flow, and their branches were not kept.

## Open items

- Setup after the clock tree stage was -4.6 ps in runs n2 and rel1, short of the +20
  ps aimed at, and it read -57.6 ps (TNS -12.06 ns) at global routing and
  -41.0 ps on the routed extraction, so threshold swaps and two route ECO
  passes (1 h 44 min) were needed to reach +2.6 ps. The worst
  global-routing paths lose about 50 ps to the clock: the latest leaves are
  ICGx4 and ICGx5 at the top of their ladder, late at their inputs
  (`runs/clock_tree.rst`, trial t5).
- Hold repair needed 2,677 buffers after the clock tree, 267 at global
  routing and 330 in the route ECO, not the few hundred aimed at. The final
  database holds 3,284 hold buffers in 2,587 chains
  (`scripts/hold_buffers.tcl`): 1,633 chains end at a
  scan input, 612 at a gate input, 307 at a flip-flop's D pin and 100 at
  SRAM inputs. The scan hops join registers on different leaves. After the
  release, `SCAN_ORDER=leaf` orders the chains by clock leaf in the clock
  tree stage (`doc/plan.rst`, Modes and scan). On the release's placement
  (trial t7, `runs/scan_order.rst`) it cut the hold buffers after the clock
  tree from 2,677 to 1,424, those ending at scan inputs from 1,287 to 95
  chains, and those of global routing from 267 to 77, with 738 buffers on
  hops over 10 um; setup read -1.0 ps after the tree (release -4.6) and
  -63.0 ps at global routing (release -57.6). Release 1.0 was built
  without it; run n3, built with it, inserted 1,927 hold buffers after the
  clock tree, and its later counts were not broken down by cause.
- Hold at FF is +7.4 ps on the final database, the smallest
  margin of the sign-off's slack items. The final stage reads FF and SS
  only; TT is judged by the sign-off alone.
- The route ECO's slew split holds signal nets 16 ps inside the 320 ps
  limit. The 16 ps is a bound taken from the pin capacitance step between
  threshold flavours, not a figure fitted to runs; the worst data slew of
  run n12's final database is 302.5 ps at SS.
- The flow does not repeat exactly from an empty build folder. Runs n3
  and n11 built synthesis, scan and both placement stages equal byte for
  byte (md5), but TritonCTS created the same buffers in a different order.
  The clock tree stage's slew repair (`repair_tree_slew` in
  `flow/clock_leaves.tcl`) walks the database in that order and resizes as
  it goes, so the two trees, and every stage after them, differ. Global
  routing read -96.4 ps in run n3, -52.9 ps in run n11 and -43.0 ps in run
  n12. Walking the tree's nets in name order would remove this cause. It
  is not made, because it changes the tree of the signed-off build.
- The route ECO's clock ladder names only one RVT cell
  (BUFx2_ASAP7_75t_R). A clock driver that a first round sizes to an RVT
  twin (BUFx4_ASAP7_75t_R, say) is no longer found in the ladder, so a
  later round does not size it up, splits it only where the wire
  dominates, and otherwise reports it as over the bound at the top of its
  ladder. Run n11 reported `clkdelay_188_net` so in both passes (69.2 ps
  and then 90.8 ps at SS on their extractions), and its final stage then
  found no slew violation. In run n12 the same
  net was sized to BUFx4_ASAP7_75t_R and the second pass found no clock
  net over its bound.
- Release 1.0's placement estimate read the worst 100 setup endpoints 18 ps
  better than extracted and the mean clock arrival 22.2 ps late (the 326 ps
  median after the tree stage and the 265.5 ps mean of the final database
  are different measures and do not give that error). The estimate is now
  fitted to run rel1's extraction (run pl7). Run n3 used it and still read
  -12.6 ps after the tree stage, -96.4 ps at global routing and -75.8 ps on
  the routed extraction.
- Detailed routing of run n1 ended without a message in its second pass at
  12 threads (41.2 GB), at the moment the session's shell ended, and routed
  clean at 10 threads (40.9 GB peak; run n2 40.5 GB). The cause of the first
  stop was not found.
- `reset_reads` passes since R25 but runs outside `design.json` (the list
  holds the sign-off's maximum of 12 runs), so coverage and mutants don't
  see it.
- DRC ran on sampled windows only: 74 of 368 in the sign-off, and two more
  draws of 74 on run n2's GDS, all clean. The kit has no LVS deck (LVS
  traces metal to pins) and no antenna rules. The SRAMs have typical timing and
  power views only, so their paths, power and IR share are estimates.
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
- Mutants 92, 96 and 97 of the sign-off's mutant check on the RTL of commit
  84d871e survive. By the argument below none of them can change an output.
  No tool proved it, and a probe of the queue depth saw at most four blocks
  queued in every listed run and in 36,000 random samples at full rate with
  misses. Mutants 92 and 96 act only while entry 7 or entry 6 of the lane's
  queue of complete blocks is valid, and the queue never holds more than five
  blocks. The lane reads one buffer word a cycle while it runs and the sample
  port writes at most one, so the words waiting to be read grow only in
  cycles without a read. Those are idle cycles, in which only open blocks
  wait (at most 4 x 31 words), and the 12 cycles of a miss. A miss follows
  only a guess made with no block queued behind the running one, when at
  most 32 + 124 words were waiting. The waiting words therefore stay at or
  below 168, five blocks of 32, while entry 6 needs seven blocks. A disable
  that adds cycles without a read first discards a block of 32 words.
  Mutant 97 turns off the bypass that gives the FIR's first stage the tail
  of the previous symbol when that symbol used the same bank. The bank's
  tail register is written with the same 24 bits at the same edge, and no
  load goes to the bank in use or to the draining bank, so the tail read from
  the bank is equal whenever the bypass applies.
- Mutant 110 of the draw before commit 84d871e survived, and the current
  draw does not hold it. It inverts the drop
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

## Release notes

### Release 1.0, commit a752d95

The first release of BICHIR-DFE: one lane of four dual-polarization 16QAM
subcarriers, four SRAMs, 126,462 standard cells and 8,286 flip-flops on the
227.988 x 153.630 um die, at 1.0 GHz at SS. It was signed off by run
rel1: `make signoff` from an empty build folder at the release commit,
`SIGNOFF PASS` with 29 checks and every own check passing, and
`signoff run --release` ending `SIGNOFF PASS` with 29 checks (`runs/signoff_rel1.txt`).

It contains:

- the RTL, the self-checking bench and the bit-exact reference model;
- the flow from synthesis to the final database and GDS (`make signoff`
  rebuilds everything from committed files);
- the hand-off views that `make views` writes from the final database: GDS,
  LEF, the netlist with and without physical-only cells, a Liberty timing
  model and SPEF for each of SS, TT and FF, and the SDC of each mode
  (`doc/integration.rst`, Hand-off views);
- the integration notes (`doc/integration.rst`): pins, port timing, clock
  insertion, power, IR maps and the bump table, transmit bus chaining, and
  what each view leaves out;
- the IR maps and bump table in `runs/` (`ir_n2_*`), made on run n2's final
  database, which run rel1 rebuilt byte for byte.

What it does not meet or does not show is listed under Open items.
