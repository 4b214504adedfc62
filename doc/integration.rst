milkweed-dof integration notes
==============================

``milkweed_dof`` is a flat ASAP7 hard macro, the depth-of-field filter of one camera pipe, with a
259.2 um square outline. The ISP places one copy per pipe, abutted in a row. The 264-bit pixel bus
and the configuration ring pass through every copy from west to east, and the pixel streams, clocks,
resets and scan ports face the ISP spine on the south edge. Ports, registers and protocols are given
in *milkweed-dof interface*, and the design, floorplan and budgets in *milkweed-dof specification*.

The project's own pair, ``milkweed_dof_pair``, is built the way the integrator builds the row: two
copies abutted in R0 over a strip of standard-cell rows, from the hand-off set alone (see Hand-off
set). Figures below come from the run *Closing sign-off* of release 1.0 unless a table says otherwise.

Placement and orientation
-------------------------

The copies stand side by side in R0 with no gap, the east edge of one touching the west edge of the
next. Each bus and ring output on the east edge then touches the matching input of the next copy on
the same M6 track, and no wire is routed between them. The first copy's west pins and the last
copy's east pins are met by the neighbouring blocks of the row in the same way.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Orientation
     - Use
   * - R0
     - The orientation that was built and timed in the pair.
   * - MX (every copy of the row)
     - Keeps each west pin level with its east partner, so copies still abut. The south pins then
       face north, away from the spine. Not built or checked.
   * - MY, R180
     - Not allowed. The bus and ring inputs would land on the east edge.
   * - Mixed orientations in one row
     - Not allowed. The partners of an MX copy and an R0 copy do not meet.

The pair's strip is 8.64 um high and holds 24 rows of cells, with four rows' height (1.08 um) kept
free at its lower edge and under the copies. Its cells are one port buffer for each south port and
one buffer for each clock, placed midway between the two copies' clock pins. The pair's die is
518.4 um by 267.84 um.

Pins
----

The pin-order file, ``milkweed_dof_pins.csv``, lists every signal pin with one line each. Offsets
are measured from the lower-left corner of the outline to the centre of the pin, along the edge
(y on the west and east edges, x on the south edge).

=============  ==============================================================
Column         Content
=============  ==============================================================
``edge``       ``west``, ``east`` or ``south``
``index``      position on that edge, 0 at the lowest offset
``pin``        port name, one line for each bit of a bus
``offset_um``  centre of the pin along the edge, in um
``layer``      metal layer of the pin
``direction``  ``input`` or ``output``
=============  ==============================================================

======  =====  ================================================  =====  ===================  ==========================
Edge    Pins   Ports                                             Layer  Offsets (um)         Pin shape (um)
======  =====  ================================================  =====  ===================  ==========================
West    273    ``bus_in_*`` (264), ``ring_in_*`` (9)             M6     89.040 to 256.720    0.070 deep, 0.032 wide
East    273    ``bus_out_*`` (264), ``ring_out_*`` (9)           M6     89.040 to 256.720    0.070 deep, 0.032 wide
South   85     pixel streams (80), clocks, resets, ``scan_en``   M5     44.124 to 233.724    0.024 wide, 0.084 deep
South   34     ``scan_in``, ``scan_out`` (17 each)               M7     7.120 to 252.048     0.032 wide, 0.070 deep
North   0
======  =====  ================================================  =====  ===================  ==========================

Every west pin has its east partner (``_in_`` replaced by ``_out_``) at the same offset on the same
layer. ``clk`` is at x = 129.564 um, ``rst_n`` at 128.604 um and ``scan_en`` at 130.524 um, and
``ring_clk`` and ``ring_rst_n`` are at 232.764 um and 233.724 um.

Clocks
------

============  ===========  =================================================================
Clock         Frequency    Notes
============  ===========  =================================================================
``clk``       1.0 GHz      at least 475 ps high and 475 ps low at the pin
``ring_clk``  100 MHz      asynchronous to ``clk``
scan shift    100 MHz      both clocks, with ``scan_en`` high
============  ===========  =================================================================

The row is balanced against the insertion delay that the Liberty models give from the ``clk`` pin
to the registers (``min_clock_tree_path`` and ``max_clock_tree_path``). The table gives the rising
edge at an input transition of 20 ps. The models hold the full tables, and the falling edge is 7 to
8 ps later at that transition.

======  ============================  ============================  ======================================
Corner  ``clk`` model, min/max (ps)   ``ring_clk`` model, min/max    ``clk`` measured, latest/skew (ps)
======  ============================  ============================  ======================================
SS      192.1 / 228.3                 87.0 / 98.0                   232.9 / 23.0
TT      151.7 / 178.6                 70.8 / 80.9                   181.8 / 17.1
FF      128.9 / 151.6                 62.2 / 72.6                   154.2 / 16.2
======  ============================  ============================  ======================================

The measured figures are from ``make clock-tree`` on the routed layout with extracted parasitics,
against the specification's limits of 350 ps insertion and 80 ps skew. In the pair, the modeled and
the extracted clock latency agree within 0.10 ps at every corner (limit 10 ps).

The models carry the 475 ps limit as the minimum pulse width of ``clk``, high and low, so the
integrator's timing checks the duty cycle at each copy's pin. The SRAM inputs are launched on the
falling edge, which is why the limit applies.

Port budgets
------------

Each budget is the part of the clock period that lies outside the macro. It counts from the mean
clock arrival at the macro's port registers, not from the edge at the clock pin, so the neighbouring
registers must be clocked at that arrival for the budgets to hold. The minimum delay of every port is
0 ps.

===================================================  ============  ===========  ============
Ports                                                Clock         Mode func    Mode shift
===================================================  ============  ===========  ============
``bus_in_*``, ``bus_out_*``                          ``clk``       500 ps       4 ns
``pix_in_*``, ``pix_out_*``, ``rst_n``               ``clk``       350 ps       4 ns
``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``   ``clk``       350 ps       4 ns
``scan_in[16]``, ``scan_out[16]``                    ``ring_clk``  350 ps       4 ns
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``        ``ring_clk``  4 ns         4 ns
===================================================  ============  ===========  ============

=======  ==========================================  ==========================================
Corner   ``clk`` mean arrival at the port registers  ``ring_clk`` mean arrival
=======  ==========================================  ==========================================
SS       214.8 ps                                    101.4 ps
TT       167.5 ps                                    82.3 ps
FF       142.2 ps                                    73.1 ps
=======  ==========================================  ==========================================

The port registers of ``clk`` lie within 8.3 ps of the mean at SS. Inputs are timed as driven by a
``BUFx4_ASAP7_75t_L``, and outputs with a load of 5 fF (bus and ring) or 10 fF (pixel and scan
ports). In mode ``func`` the setup check from ``scan_in`` is cut, because ``scan_en`` is held low.

In the pair, flat timing of both copies with the budgets counted from the mean register arrival gives
a setup slack of +132.0 ps at SS and a hold slack of +9.3 ps at FF.

Resets
------

``rst_n`` resets the compute domain of one copy and ``ring_rst_n`` its ring node. Both are active
low and asynchronous, and each is synchronized inside the copy for assertion and release. Both
clocks must run whenever a reset is asserted.

==============  ============  =============================================
Reset           Domain        Minimum length
==============  ============  =============================================
``rst_n``       ``clk``       5 ``ring_clk`` periods (50 ns)
``ring_rst_n``  ``ring_clk``  5 ``ring_clk`` periods (50 ns)
==============  ============  =============================================

The lengths hold for each reset alone and for both together, and the order of release is free. Each
copy can be reset alone through its own ``rst_n`` in mid-traffic. The bus and the other copies are
not disturbed, and the copy resumes at the next stripe with its committed settings. ``ring_rst_n``
should be shared by every copy of a row, because a node in ring reset forwards nothing and so cuts
the ring for the nodes behind it. What each reset clears is given in *milkweed-dof interface*,
section Resets.

Configuration ring
------------------

The ring enters each copy on the west edge and leaves it on the east edge, so in a row it passes
through the copies in order from west to east. Each node registers the ring once and adds one
``ring_clk`` cycle. A packet is addressed by its hop count: the k-th node after the point where
packets are put on the ring is reached with hop count k, and a hop count of 0 passes every node. The
count has four bits, so at most 15 nodes can be addressed on one ring. In the pair, ``u_pipe0`` is
node 1 and ``u_pipe1`` node 2 when the pair comes first. The ``ID`` register of each copy reads 0xD5.

Scan
----

The macro is full scan with 17 chains, each with its own ``scan_in`` and ``scan_out`` bit. Chains
are stitched in the layout, so the RTL leaves ``scan_in`` unconnected and ties ``scan_out`` low. No
chain mixes clocks or needs a lock-up latch. In mode ``shift`` ``scan_en`` is high and both clocks run
at 100 MHz.

=========  ============  ===========
Chains     Clock         Flip-flops
=========  ============  ===========
0          ``clk``       570
1 to 15    ``clk``       571 each
16         ``ring_clk``  89
=========  ============  ===========

The lengths are traced from the routed netlist by ``make scan-shift``, which shifts through every
chain. In the pair ``scan_en`` is shared, and each copy has its own chain ports (``p0_scan_*`` and
``p1_scan_*``).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top straps of the macro's grid, on M9. The ISP lays its
own M9 straps on them and feeds each one along its length.

=====================  ==========  =============  ==========  ============================================
Layer                  Direction   Width (um)     Pitch (um)  Use
=====================  ==========  =============  ==========  ============================================
M9                     vertical    1.6            10.8        supply pins, 24 for each net
M8                     horizontal  0.544          10.8        mesh under the pins
M5                     vertical    0.12           5.4         straps to the cell rails and the SRAM pins
M1, M2                 horizontal  0.018          row         cell rails
=====================  ==========  =============  ==========  ============================================

The ``VSS`` pins start at x = 2.28 um and the ``VDD`` pins at x = 7.68 um, alternating every 5.4 um,
and each pin runs from y = 1.071 um to the top of the core (about 257.1 um). The static IR-drop limit
of 3% per rail is shared between the levels, because their drops add. The macro's share is
measured with every M9 pin held at the ideal supply, so the ISP's grid must deliver the supply at
each pin within its own share.

=======================  =========  ==========================  ========================
Share                    Limit      Measured, ``VDD``           Measured, ``VSS``
=======================  =========  ==========================  ========================
Macro, from its M9 pins  2%         0.692% (4.84 mV)            0.723% (5.06 mV)
ISP grid, to the pins    1%         0.111% (0.78 mV) in pair    0.134% (0.94 mV) in pair
=======================  =========  ==========================  ========================

The drop is given at the TT supply of 0.70 V. Each copy draws 85.8 mW at TT on the sustained
workload of the testbench (about 123 mA), of which 30 mW are the ten SRAMs at 3 mW each. This
figure is an estimate, because the SRAM model is typical-only and each SRAM is counted at a fixed
3 mW, and because the activity comes from a simulation without cell delays, which leaves out glitch
power. The pair draws 171.6 mW.

Keep-outs
---------

The LEF abstract obstructs M1 to M8 and the threshold-voltage layers over the whole outline. No
signal may cross the macro, and no cell may overlap it. M9 above the macro holds only the supply
pins, on which the ISP's own M9 supply straps are laid. Signal routing of the ISP stays on M1 to M7.

The pair keeps four rows (1.08 um) free of cells below each copy, so that its straps end clear of
the south pins. The ISP's wires reach the south pins from below on M5 and M7. The west and east
edges are abutted directly, so nothing may stand between two copies or between a copy and its
neighbours in the row.

Hand-off set
------------

``make handoff`` collects into ``build/handoff/`` every file that the integrator receives, each one
built from the routed database or taken from the repository by a build rule, and writes
``manifest.sha256`` with the sha256 sum of each. The LEF abstract, the Liberty models and the
pin-order file are the ones that ``make views`` builds, which sign-off compares with the committed
copies in ``views/``.

=========================================  ===============================================================
File                                       Content
=========================================  ===============================================================
``milkweed_dof.gds``                       the routed layout
``milkweed_dof.lef``                       abstract: outline, pins and obstructions
``milkweed_dof_ss.lib``, ``_tt``, ``_ff``  timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
``milkweed_dof_pins.csv``                  pin order, see Pins
``milkweed_dof.v``                         routed netlist without taps, fillers and decaps
``milkweed_dof_physical.v``                routed netlist with every cell of the layout
``milkweed_dof.spef``                      parasitics extracted from the routed layout
``milkweed_dof_func.sdc``                  constraints of mode ``func``, as the routed macro is timed
``milkweed_dof_shift.sdc``                 constraints of mode ``shift``
``milkweed_dof.f``, ``rtl/``               RTL and its file list, ``RMAX`` = 5 by default
``doc/``                                   these notes and *milkweed-dof interface*
``manifest.sha256``                        sha256 sum of every other file
=========================================  ===============================================================

The RTL instantiates the kit's ``fakeram7_256x256`` and ``ICGx1_ASAP7_75t_L``, whose models come
from the kit. The constraints count the port budgets from a register clock pin inside the macro
(``-reference_pin``), which stands for the mean arrival, so they apply to the routed netlist and not
to a model.

Three targets check the set. Each fails on a broken input, and each was seen to do so.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Check
   * - ``make pin-order``
     - The pin-order file against the pins of the routed DEF and the LEF abstract (edge, offset,
       layer, direction) and against the pins of the three Liberty models.
   * - ``make pair``
     - The pair from the hand-off set. ``pair-inputs`` fails if any stage, or the GDS merge, reads a
       file other than the kit's, the pair's own or one of the set's.
   * - ``make pair-timing``
     - The models against flat timing of the pair at SS, TT and FF, with the same check on its
       inputs.

=======  ===========================  ==========================  ===========================
Corner   Largest difference (ps)      Clock latency difference    Pin-order differences
=======  ===========================  ==========================  ===========================
SS       0.70                         0.10 ps or less             0
TT       0.67                         0.09 ps or less             0
FF       0.53                         0.09 ps or less             0
=======  ===========================  ==========================  ===========================

The differences are model minus flat on 2,068 boundary figures a corner (ports of the pair and
links between the copies), against a limit of 10 ps, from ``make pair-timing`` on the layout of
*Closing sign-off* read from the hand-off set. The resets are shown but not compared, because
their bound from the pin is a maximum delay that a model cannot carry.

What the hand-off does not model
--------------------------------

* The SRAM has one timing view for every corner, and its delays are derated by 10% instead of 5%.
  Timing of paths through the SRAMs, and the power and IR-drop figures, are estimates.
* The Liberty models carry timing only, with no power. They time each reset against its clock,
  where the macro bounds it with a maximum delay from the pin (1,350 ps for ``rst_n`` and 5 ns for
  ``ring_rst_n``), and they hold none of the crossings between ``clk`` and ``ring_clk`` inside.
* One extraction serves all three corners, because the kit has one set of RC rules.
* The IR drop is static, with the supplies ideal at the M9 pins. Dynamic drop and electromigration
  are not analysed.
* The pair's sign-off is open on three items that the sign-off command cannot judge at that level
  (parasitics of the abutted nets, slack with budgets counted from the clock edge, and port buffers
  inside the copies). Flat timing of the pair covers the slack.
