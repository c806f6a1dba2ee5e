Static IR estimate at placement
===============================

The power-grid estimate (``make ir-estimate``, ``flow/ir_estimate.tcl``) ran on
the one-lane placement of run p2 with the bumps of the integration notes (8
VDD and 8 VSS bumps on this outline, fed on the rail's own M9 straps under
each 20 um pad). The map gives every placed cell its own typical power at an
activity of 0.5 (78.3 mW in all), scaled to 1.25 times the plan's first virus
estimate of 55 mW of cells (68.75 mW), and each SRAM 3.75 mW. It is an
estimate: the virus power of the placed netlist has not been simulated yet.

::

  ir estimate: VDD 20.22 mV FAIL at gen_lane\[0\].u_lane.u_datapath.g_stage_gate\[8\].u_gate.u_cell (38.2, 61.8);
  M9 and M8 3.62 mV, M7 to M5 1.69 mV, rails and vias 14.91 mV; worst SRAM 5.79 mV

.. list-table::
   :header-rows: 1

   * - Share at 1.25 x virus power
     - Budget (80% at placement)
     - VDD, run p2
   * - M9 and M8 spreading
     - 9 mV (7.2 mV)
     - 3.62 mV
   * - M7 to M5
     - 6 mV (4.8 mV)
     - 1.69 mV
   * - rails and vias
     - 6 mV (4.8 mV)
     - 14.91 mV
   * - total
     - 21 mV (16.8 mV)
     - 20.22 mV

The global grid is within its shares on every layer that it owns. The miss is
local: before the clock tree, one clock gate of a pipeline stage drives the
whole gated clock net of that stage, so the map puts the switching power of
several hundred clock pins into one cell, and the drop collects in its M1 and
M2 rails and the vias above. The same gate stood out on the two-lane trial
(6.6 mV there). The clock tree spreads that load over buffers. The estimate is
to be repeated after the tree, and the requirements' remedies for a remaining
hot spot are local straps and vias below M8 and spread clock buffers, with the
global grid unchanged.

The VSS rail and the worst bump offset of this run were not reported.

Estimate from simulated activity
--------------------------------

The own power scripts (``make power-compare``, ``make ir-maps``) simulate the
bench's ``virus`` and ``workload`` runs on the netlist written from the stage
database, read the switching activity of every pin over the window that the
bench prints, and solve both rails at 1.25 times each run's power with the bump
sources of the grid. The SRAMs count 3 mW each. Parasitics are estimated from
placement.

.. list-table::
   :header-rows: 1

   * - Database
     - Run
     - VDD (mV)
     - VSS (mV)
     - Worst place
   * - placement (run p3)
     - virus
     - 11.75
     - 12.39
     - clock gate ``g_stage_gate[10]``
   * - placement (run p3)
     - workload
     - 11.61
     - 12.08
     - clock gate ``g_stage_gate[10]``
   * - clock tree (run c1)
     - virus
     - 11.63
     - 11.49
     - a clock buffer of ``u_entry_gate``, and a repair buffer at the west edge
   * - clock tree (run c1)
     - workload
     - 10.11
     - 9.05
     - clock buffers of ``u_entry_gate``

Both rails are within the 16.8 mV allowed at placement and the 21 mV limit.
The estimate of run p2 above took its activity from a default rate on every
net and overstated the clock gates' load. On the clock tree database the
virus draws 76.6 mW of cells (36.8 mW of it switching) and the workload
63.7 mW (29.6 mW switching), plus 12 mW of SRAMs each. The VDD and VSS maps of
the virus run are ``ir_c1_virus_vdd.png`` and ``ir_c1_virus_vss.png``, and
``ir_c1_bumps.csv`` gives each bump's net, place and current. All three are
copies of what ``make ir-maps POWER_STAGE=6_1_cts`` writes
(``scripts/ir_map.py``). The worst bump
offset has not been computed.

.. image:: ir_c1_virus_vdd.png
   :width: 600
