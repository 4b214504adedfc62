Placement at RMAX 4
===================

The first run of the flow through placement, on the RTL of commit ``7bb37b3`` at RMAX 4, before the
radius was chosen. It checked the floorplan, pin, grid and scan scripts on the real netlist.

.. image:: place_rmax4.png
   :width: 480

Floorplan
---------

The core is 226.80 um square, the die 228.96 um. The starting utilization is 54.0% (22,344 um2 of
SRAMs and 5,457 um2 of cells). Four columns of two SRAMs stand along the north edge in two banks,
each bank a mirrored pair facing a 23.5 um channel, with a 46.7 um central street between them.
Bus and ring pins sit on M6 at identical offsets on the west and east edges.

Results
-------

Functional mode at SS, placement parasitics, ideal clocks, after timing repair and detailed
placement (``build/milkweed_dof/reports/repair.log``)::

   worst slack max 20.34
   tns max 0.00
   Design area 28881 um^2 56% utilization.
   [INFO GRT-9011] Tightest area (137.9, 141.4) (140.2, 143.6) um: 117% of what detailed routing can fill; 1.6% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst slack (ps)
   * - bus input to register
     - +186.4
   * - pixel input to register
     - +261.4
   * - scan input to a falling-edge flip-flop
     - +20.3
   * - register to register
     - +31.8
   * - register to bus output
     - +146.5
   * - into the SRAMs (half cycle)
     - +107.1
   * - clock-crossing maximum delay
     - +833.8

There are 38,008 cells with taps, 16.9% of them SLVT, and 16 chains of 452 or 453 flip-flops on
``clk`` with 89 on ``ring_clk``. The trial global route ends with no overflow at 13.3% usage.

Findings
--------

* Channels sized from the bank's cell area alone came out 9 um wide and overflowed at 151% in global
  route. The channel width now also counts the nets on the facing SRAM pins against the vertical
  track density.
* Timing the placement with ``scan_en`` free at 1 GHz gave -283 ps on the scan-enable pins of the
  falling-edge flip-flops, a path that never occurs. Placement is now timed in the functional mode,
  and the scan-enable tree is still built.

Not run: clock tree, hold repair, routing, IR drop and any sign-off check beyond the SDC read.
