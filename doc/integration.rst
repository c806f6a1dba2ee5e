BICHIR-DFE integration
======================

BICHIR-DFE is one decision-feedback equalizer slice of the hub receiver. The hub
DSP carries 16 of them. Each is hardened flat as ``bichir_dfe`` with one lane,
equalizes four subcarriers (tags 0 to 3) and passes the 256-bit transmit bus
from west to east. These notes are what you need to place and connect the slice.
The ports and registers are specified in the *BICHIR-DFE interface*
specification and the floorplan in the *BICHIR-DFE plan*.

Placement and bumps
-------------------

The outline is a 3:2 rectangle with the long axis west to east. Sized from the
synthesized netlist, the die is 227.988 um x 153.630 um, with its centre at
(113.994, 76.815) from the lower left corner. The outline is fixed at RTL freeze
and given in the LEF. The slice has no power pads or rings of its own. It takes
its supply only from the package bump array, which lands on its M9.

You must place the slice so that the bump centres fall at the die centre plus
(25 + 50i, 25 + 50j) um for integers i and j, with VDD where i + j is even and
VSS where it is odd. Place the slice in R0. A mirrored placement (MX or MY)
puts the slice's VDD straps under VSS bumps, and R180 would swap the pin edges.

.. list-table:: Bumps over the slice
   :header-rows: 1
   :widths: 30 70

   * - Bump centre from die centre (um)
     - Net
   * - (-75, +25), (-25, -25), (+25, +25), (+75, -25),
       (-75, -75), (-25, +75), (+25, -75), (+75, +75)
     - VDD
   * - (-75, -25), (-25, +25), (+25, -25), (+75, +25),
       (-75, +75), (-25, -75), (+25, +75), (+75, -75)
     - VSS

The static IR drop of the slice is signed off with exactly this offset, against
the specification's limit of 21 mV per rail at 1.25 times the power-virus
power. The bumps land on the slice's own M9, so the whole limit belongs to the
slice and none is left for the chip grid between bump and slice. The drop at
other offsets of the bump grid, which is what you get if the slice is placed
off this rule, has not been computed.

That gives eight VDD and eight VSS bumps, in four rows of four. The north and
south rows stand 1.8 um inside the die edge, so half of each of their pads
lies over the slice. M8 and M9 carry
power only, so no chip route may cross the slice on them. Signal routing inside
the slice uses M2 to M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Ports
     - Neighbour
   * - north
     - ``smp_*`` over the whole width, ``clk`` and ``rst_n`` at the centre
     - sample demultiplexer, adjacent
   * - south
     - ``soft_*`` over the whole width
     - soft-decision consumer
   * - west
     - ``txi_*`` (north half), ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``apb_*``, ``pclk``, ``presetn`` (south half)
     - FEC encoder side, APB bridge, test controller
   * - east
     - ``txo_*`` over the whole height
     - transmit DSP side

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 40 30

   * - Ports
     - Budget outside the slice
     - Clock
   * - ``smp_*``
     - input delay 400 ps
     - ``clk``
   * - ``soft_*``
     - output delay 450 ps
     - ``clk``
   * - ``txi_*``
     - input delay 550 ps
     - ``clk``
   * - ``txo_*``
     - output delay 550 ps, 10 fF load
     - ``clk``
   * - ``apb_*``
     - input and output delay 2.0 ns
     - ``pclk``
   * - every port in scan shift
     - input and output delay 4.0 ns
     - 10 ns on every clock port

Every port budget assumes a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load unless
stated otherwise. Every output except ``scan_out`` comes straight from a flop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz (func), 100 MHz (shift)
     - core clock, skew inside the slice at most 80 ps
   * - ``pclk``
     - 200 MHz (func), 100 MHz (shift)
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - 
     - core reset, active low, asserted asynchronously
   * - ``presetn``
     - 
     - APB reset, active low, asserted asynchronously

The two clocks have no phase relation, and you need not balance them. Each reset
is released through a synchronizer inside the slice, so you may release it at
any time, but you must hold it low for at least 20 ns with both clocks running.
The resets can be asserted alone or together and in any order. A core reset
alone disables every context and leaves the APB interface working. An APB reset
alone leaves the traffic running. After a core reset the host must configure the
slice again, as the interface specification describes.

Transmit bus feedthrough
------------------------

The transmit bus from the host-side FEC encoder to the transmit DSP crosses the
slice through exactly two flop stages on ``clk``. ``txo_valid`` equals
``txi_valid`` two cycles earlier, and ``txo_data`` equals ``txi_data`` two cycles
earlier whenever ``txo_valid`` is 1. The stages have no reset, so the bus keeps
running through any reset of the slice and needs no configuration. There is no
ready signal.

The ``txi_*`` pins take the north half of the west edge, while the ``txo_*``
pins spread over the whole east edge, so the bus between chained slices is not
a straight abutment and needs a short route. Each side has 550 ps of the cycle
for the wires and logic between neighbours. Inside the slice the bus crosses
once, between the stage 1 column at the west edge and the stage 2 column at the
east edge.

Hand-off views
--------------

``make handoff`` builds these views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - the routed slice, macros referenced by their kit names
   * - LEF
     - abstract with pins, M1 to M7 obstructions, and the M9 power straps
       under the bump pads
   * - Liberty
     - timing abstract for each corner: SS (0.63 V, 100 C) and FF (0.77 V,
       25 C)
   * - netlist
     - Verilog netlist with scan chains and clock tree
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one constraint set for each mode, ``func`` and ``shift``

The slice contains four SRAM macros (two ``fakeregfile_128x64``, one
``fakeram7_128x64`` and one ``fakeregfile_64x64``). Their Liberty models exist only at
the typical corner. Every timing figure that involves them carries a 10%
derate and is an estimate, and so is each timing abstract that includes them.
Their power is taken at 3 mW each for the IR sign-off.

For test, connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to the chip's scan
controller and drive ``clk`` and ``pclk`` from the tester at 100 MHz with
``test_mode`` and ``scan_en`` at 1. The 16 chains are balanced to within one
flop (509 or 510 flops each). In functional operation tie ``test_mode`` and
``scan_en`` to 0.
