BICHIR-DFE power and area recovery
==================================

Release 1.1 recovers power and area with the function, outline, power grid,
pins and targets of release 1.0. This record holds the measurement that chose
the work, then each change with its figures before and after.

Release 1.0's budget
--------------------

``make power-breakdown`` reads the final database of run rel1 (release 1.0),
the cell power that ``flow/power_run.tcl`` writes for each instance under the
sustained workload's activity window at TT in the functional mode, with the
final extraction, and the instance list of every stage. Clock cells are
grouped by their names in the clock tree stage, buffers by the names that
each repair gives them, and logic cells take the design unit of the
registers on their nets (``scripts/design_units.py``, the walk of the layout
picture). The SRAMs count 3 mW each, apart from the cell power.

Its report on run rel1 (``BREAKDOWN_LABEL="run rel1, 6_final"``), power and
leakage:

.. code-block:: text

   Power of run rel1, 6_final, workload at TT

   =================================  =======  =============  ==============  ============  ==========  =========
   Group                              Cells    Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
   =================================  =======  =============  ==============  ============  ==========  =========
   clock tree buffers                 118      0.49           1.01            0.3           1.49        2.6
   leaf buffers                       55       0.10           0.26            0.1           0.35        0.6
   leaf clock gates                   596      0.91           2.40            2.1           3.31        5.7
   delay buffers                      249      0.25           0.27            0.0           0.52        0.9
   RTL clock gates                    67       0.07           0.15            0.3           0.22        0.4
   registers                          8,287    10.89          1.94            22.2          12.85       22.0
   logic, APB and registers           1,958    0.07           0.10            1.7           0.17        0.3
   logic, Buffers and sequencer       4,020    0.35           0.45            8.9           0.81        1.4
   logic, Context banks               8,233    0.56           0.61            23.0          1.20        2.1
   logic, Derotator                   11,567   1.17           1.59            56.3          2.82        4.8
   logic, FIR                         23,159   4.59           4.25            100.2         8.93        15.3
   logic, LMS and phase updates       21,490   2.92           3.15            78.4          6.14        10.5
   logic, Slicer and DFE              26,341   3.86           4.00            92.9          7.96        13.6
   logic, Transmit bus                503      0.02           0.09            0.0           0.11        0.2
   placement buffers                  14,991   3.36           6.09            31.8          9.48        16.3
   repair buffers                     547      0.25           0.36            1.3           0.61        1.1
   port buffers                       751      0.15           0.36            0.6           0.52        0.9
   hold buffers                       3,284    0.50           0.31            0.2           0.81        1.4
   tie cells                          246      0.00           0.00            0.0           0.00        0.0
   fill, decap and taps               163,105  0.00           0.00            0.0           0.00        0.0
   all cells, fill and taps included  289,567  30.51          27.39           420.2         58.32       100.0
   SRAM macros, 3 mW each             4                                                     12.00
   =================================  =======  =============  ==============  ============  ==========  =========

   power breakdown: clock network 5.90 mW, registers 12.85 mW, together 32.2% of 58.32 mW of cell power

   Leakage of run rel1, 6_final, workload by threshold flavour, fill included

   =======  =======  ============  =========
   Flavour  Cells    Leakage (uW)  Share (%)
   =======  =======  ============  =========
   SLVT     91,608   369.8         88.0
   LVT      74,410   45.9          10.9
   RVT      123,549  4.5           1.1
   all      289,567  420.2         100.0
   =======  =======  ============  =========

Area and cell count by stage:

.. code-block:: text

   Standard-cell area of run rel1, 6_final, workload

   ============================  =======  ==========  =========
   Group                         Cells    Area (um2)  Share (%)
   ============================  =======  ==========  =========
   clock tree buffers            118      21.7        0.1
   leaf buffers                  55       5.6         0.0
   leaf clock gates              596      180.3       1.2
   delay buffers                 249      18.2        0.1
   RTL clock gates               67       20.0        0.1
   registers                     8,287    3020.5      20.1
   logic, APB and registers      1,958    171.7       1.1
   logic, Buffers and sequencer  4,020    360.4       2.4
   logic, Context banks          8,233    801.2       5.3
   logic, Derotator              11,567   1239.5      8.3
   logic, FIR                    23,159   2623.6      17.5
   logic, LMS and phase updates  21,490   2246.6      15.0
   logic, Slicer and DFE         26,341   2562.6      17.1
   logic, Transmit bus           503      25.6        0.2
   placement buffers             14,991   1299.5      8.7
   repair buffers                547      95.8        0.6
   port buffers                  751      54.9        0.4
   hold buffers                  3,284    239.4       1.6
   tie cells                     246      10.8        0.1
   standard cells                126,462  14998.0     100.0
   ============================  =======  ==========  =========

   Cell count of run rel1, 6_final, workload by stage, fill, taps and SRAMs apart

   ================  =======  ==========  ====================================================================================  =======  =============  ===============
   Stage             Cells    Area (um2)  Net change by group                                                                   Removed  Resized        Threshold swaps
   ================  =======  ==========  ====================================================================================  =======  =============  ===============
   4_scan            110,355  13422
   5_1_global_place  121,613  14413       placement buffers +14,991, port buffers +751, tie cells +244                          4,730    382 (+7 um2)   0
   5_place           121,911  14469       repair buffers +298                                                                   0        168 (+7 um2)   1,522
   6_0_tree          122,929  14698       leaf clock gates +596, delay buffers +249, clock tree buffers +118, leaf buffers +55  0        67 (+2 um2)    0
   6_1_cts           125,847  14951       hold buffers +2,677, repair buffers +241                                              0        328 (+14 um2)  3,325
   6_2_grt           126,119  14971       hold buffers +267, repair buffers +5                                                  0        0 (+0 um2)     0
   6_3_route         126,119  14971       none                                                                                  0        0 (+0 um2)     0
   6_4_swap          126,119  14971       none                                                                                  0        0 (+0 um2)     192
   6_5_reroute       126,457  14997       hold buffers +335, repair buffers +3                                                  0        29 (+1 um2)    222
   6_6_swap          126,457  14997       none                                                                                  0        0 (+0 um2)     1
   6_7_repair        126,462  14998       hold buffers +5                                                                       0        4 (+0 um2)     22
   6_final           126,462  14998       none                                                                                  0        0 (+0 um2)     0
   ================  =======  ==========  ====================================================================================  =======  =============  ===============

The cell count grows from 110,355 after the scan stage (the synthesis
netlist's 110,354 and the lockup latch) to 126,462 in four steps:

- Global placement strips 4,728 synthesis buffers and adds 751 port
  buffers and 244 tie cells. Its timing-driven mode repairs the netlist at an
  overflow of 0.63, when the cells are not yet spread, and keeps what it
  inserted: 2,362 buffers in 638 nets, then a buffering pass of 18,835
  (``repair_design delta area: 2139.079 um^2 (+12.31%)`` in its log).
  14,991 of these ``place*`` buffers, 13,334 of them BUFx2, reach the final
  database with 1,299.5 um2 and 9.48 mW, 16.3% of the cell power.
- The clock tree stage adds 1,018 clock cells (596 leaf clock gates, 249 delay
  buffers, 118 tree buffers, 55 leaf buffers) and 2,677 hold buffers.
- Global routing adds 267 hold buffers, and the two route ECO passes 340.
- Sizing adds only 31 um2 in all, and the threshold swaps change no area.

Logic takes 48.2% of the cell power and the registers 22.0%, most of it the
internal power of their clock pins. A register that the clock loads every
cycle draws about 1.2 uW even when its data does not change, and about 1.9 uW
when it does. The clock network takes 10.1%, the hold buffers 1.4%, and
leakage 0.7%, 88% of it in SLVT cells.

The work therefore starts with the placement buffers, which carry 16.3% of
the power and 8.7% of the area for no function, and goes on with downsizing
and threshold raising on paths with slack after closure, the hold buffers and
the clock network, in that order.
