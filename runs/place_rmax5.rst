Placement at RMAX 5
===================

The flow through placement at the chosen radius, on the re-pipelined RTL of commit ``196b5fb``
(47,134 cells and 9,224 flip-flops after synthesis, WNS +94.6 ps in the synthesis estimate).

.. image:: place_rmax5.png
   :width: 480

Floorplan
---------

The die is 258.12 um square and the core 255.96 um. The starting utilization is 53.9%. Five columns
of two SRAMs stand along the north edge from y = 88.8 um. Bank 0 (west) is a mirrored pair facing a
23.54 um channel and an odd column facing a 15.82 um channel of its own. Bank 1 (east) is a mirrored
pair facing a 23.54 um channel. The central street is 26.8 um wide and holds the pass-through
register column. Each channel is a fence for the registers of its macros.

Results
-------

Functional mode at SS, placement parasitics, ideal clocks, 5% OCV and the specification's
uncertainty, after timing repair and detailed placement (``build/milkweed_dof/reports/repair.log``)::

   [INFO DPL-0009] Utilization: 56.3%
   worst slack max 66.93
   tns max 0.00
   [INFO GRT-9011] Tightest area (50.2, 87.8) (52.4, 90.1) um: 119% of what detailed routing can fill; 2.3% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst slack (ps)
   * - bus input to register
     - +189.3
   * - register to bus output
     - +167.7
   * - pixel input to register
     - +264.8
   * - register to pixel output
     - +389.1
   * - register to register (the SRAM write word, falling edge to the SRAM pin)
     - +66.9
   * - SRAM rise to fall
     - +127.8
   * - SRAM read to capture
     - +688.0
   * - clock-crossing maximum delay
     - +809.1

The trial global route needs nine extra passes to reach zero overflow, with the tightest spot at
the mouth of bank 0's pair channel.

Findings
--------

* Bank 0 first had one fence of two boxes. The placer spread its cells over the boxes' bounding box
  and left 85 of them outside, 41 on top of an SRAM, which the floorplan check caught. Each channel
  now has a fence of its own.
* At normal repair effort the write word of SRAM 1 stayed at -7.8 ps. The repair now runs at high
  effort.
* The setup check from ``scan_in`` to the scan input of the first falling-edge flip-flop stood at
  -6.1 ps in the functional mode, where ``scan_en`` is held low and the path never shifts. The
  functional mode now cuts that setup check with a written reason, and the shift mode times it in
  full.

Not run here: clock tree, routing and sign-off; see the later records.
