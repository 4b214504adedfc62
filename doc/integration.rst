milkweed-dof integration notes
==============================

``milkweed_dof`` is a flat ASAP7 hard macro, the depth-of-field filter of one camera pipe, with a
259.2 um square outline. The ISP places one copy per pipe, abutted in a row. The 264-bit pixel bus
and the configuration ring pass through every copy from west to east, and the pixel streams, clocks,
resets and scan ports face the ISP spine on the south edge. Ports, registers and protocols are given
in *milkweed-dof interface*, and the design, floorplan and budgets in *milkweed-dof specification*.
Figures below come from the run *Release 1.1* unless a table says otherwise.

The macro comes in two speed grades, with ``clk`` at 1.0 GHz or at 1.2 GHz in the SS corner. The
project's own pair, ``milkweed_dof_pair``, is built for each grade the way the integrator builds the
row: two copies abutted in R0 over a strip of standard-cell rows, from that grade's hand-off set alone
(see Hand-off set).

Speed grades
------------

Both grades are built from the same RTL and have the same function, outline, pin order, pin and
routing layers and power grid, so either drops into the same row. In both the Verilog module and the
LEF macro are ``milkweed_dof``, and the pair's top is ``milkweed_dof_pair``. They differ in the
``clk`` period, and so in the layout, the timing models and the port budgets.

=====================================  ========================  ================================
Item                                   1.0 GHz                   1.2 GHz
=====================================  ========================  ================================
Sign-off level                         ``milkweed_dof``          ``milkweed_dof_1200mhz``
Sign-off level of the pair             ``milkweed_dof_pair``     ``milkweed_dof_1200mhz_pair``
``clk`` period                         1,000 ps                  833 ps
Throughput, one pixel every 3 cycles   333 Mpx/s                 400 Mpx/s
=====================================  ========================  ================================

All copies of a row must be of one grade. Because both grades define the cell
``milkweed_dof``, one design can load the views of one grade only. A row that mixes the grades was
not built or timed.

In release 1.1 every net of both grades, clock nets included, is limited to a fanout of 10
(*milkweed-dof specification*, section Fanout limit). The 1.0 GHz macro was rebuilt with this limit,
so its layout, clock tree, timing models, netlists, parasitics and constraints are new. Its LEF
abstract is the one of release 1.0, and its pin-order file differs from release 1.0's only in its new
title line, so a row floorplanned for release 1.0 takes it unchanged.

ECO 1 (release 1.2)
-------------------

Release 1.2 adds the setting ``above_only`` (CONTROL bit 1) and the read-only REVISION register
(0x06, reads 0x01) to both grades. With ``above_only`` set, only pixels whose depth is at or above the
focus are blurred. The ECO levels also carry the mended protocol-error crossing, with which ``STATUS``
bit 1 is set again after a W1C or a ring reset while errors go on (*milkweed-dof interface*, section
Protocol errors), and are laid out from their own RTL. The levels of releases 1.0 and 1.1 stay
available and unchanged, without either.

=====================================  ============================  ====================================
Item                                   1.0 GHz                       1.2 GHz
=====================================  ============================  ====================================
Sign-off level                         ``milkweed_dof_eco1``         ``milkweed_dof_1200mhz_eco1``
Sign-off level of the pair             ``milkweed_dof_eco1_pair``    ``milkweed_dof_1200mhz_eco1_pair``
Build command                          ``make ECO=eco1``             ``make GRADE=1200mhz ECO=eco1``
Hand-off set                           ``build/handoff_eco1/``       ``build/handoff_1200mhz_eco1/``
Committed views                        ``views/eco1/``               ``views/1200mhz_eco1/``
=====================================  ============================  ====================================

For software, an ECO macro behaves as the released one while CONTROL bit 1 is 0, which is its reset
value. A driver reads REVISION first: 0x01 means that CONTROL bit 1 is there, and 0 means a released
macro, on which the bit reads 0 and does nothing. Bit 1 is committed and transferred with the other
settings, so it takes effect at the next frame start after its commit, or at once in the answer after
a compute reset.

For the integrator, the ECO macro keeps the outline, the pins, the pin order, the routing and supply
layers, the power grid and the SRAM placement. Its LEF abstract and pin-order file equal release 1.0's
line for line after the title, so it drops into the same row. Take the Liberty models, netlists,
parasitics, GDS and RTL from the ECO's own hand-off set, because its layout, timing arcs and RTL are
its own. The title lines and library names carry the level's name (``milkweed_dof_eco1_ss``, for
example), and the cell is still ``milkweed_dof``. A row takes copies of one level only.

In the run *Protocol-error crossing* the 1.0 GHz ECO macro has +136.4 ps of setup at SS and
+11.5 ps of hold at FF, and the 1.2 GHz one +78.1 ps and +10.9 ps. The ``clk`` insertion is 252.6 ps
and 256.8 ps at SS, with 31.9 ps and 34.7 ps of skew. The ECO pairs time flat at +120.8 ps setup at
SS and +11.3 ps hold at FF at 1.0 GHz, and +65.8 ps and +9.0 ps at 1.2 GHz, and their models agree
with flat timing within 0.80 ps and 0.68 ps. The row's clock balance must be taken from these
levels' own models.

Low-power derivative (release 1.3)
----------------------------------

Release 1.3 adds ``milkweed_dof_lp``, the 1.0 GHz macro rebuilt for power with clock gates on its
SRAMs and on registers that hold. Its function, ports, registers, pin order, outline, SRAM placement,
supply grid and period are those of ``milkweed_dof``. It does not have the ECO 1 setting or the
REVISION register, so REVISION reads 0 as on the released macro. It carries the mended protocol-error
crossing of the ECO levels, so ``STATUS`` bit 1 is set again after a W1C or a ring reset while
errors go on, which is the only difference that software can see.

=====================================  ============================
Item                                   Low-power derivative
=====================================  ============================
Sign-off level                         ``milkweed_dof_lp``
Sign-off level of the pair             ``milkweed_dof_lp_pair``
Build command                          ``make DERIVATIVE=lp``
Hand-off set                           ``build/handoff_lp/``
Committed views                        ``views/lp/``
=====================================  ============================

Take every file from the derivative's own hand-off set: the layout, netlists, parasitics, timing
models and RTL all differ from the 1.0 GHz macro's. Its LEF abstract and pin-order file equal release
1.0's line for line after the title, so it drops into the same row, but a row takes copies of one
level only, because both levels define the cell ``milkweed_dof``. The Liberty libraries carry the
level's name (``milkweed_dof_lp_ss``, for example).

On the workload of the locked testbench the derivative takes 68.58 mW against 86.99 mW, and its
standard cells 24.98 mW against 28.31 mW. Over the full-rate part of the same run it takes 84.99 mW
against 94.36 mW (runs *Protocol-error crossing* and *Power recovery*). The SRAM figures rest on the
SRAM model's clock-pin energy, so both totals are estimates. The hand-off models carry no power.

The derivative keeps less setup margin than the released macro, +102.1 ps at SS against +138.4 ps,
because its last stage gives slack away for power. Hold is +9.8 ps at FF (released +11.6 ps), the
``clk`` insertion 256.0 ps and the skew 32.7 ps at SS. Its pair times flat at +84.0 ps setup at SS
and +10.5 ps hold at FF, and its models agree with flat timing within 0.72 ps.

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
     - The orientation that was built and timed in both pairs.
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
518.4 um by 267.84 um. Both pairs are built the same way and have the same die, strip and cells.

Pins
----

The pin-order file, ``milkweed_dof_pins.csv``, begins with a title line that names the grade,
followed by a header and one line for each signal pin. Offsets are measured from the lower-left
corner of the outline to the centre of the pin, along the edge (y on the west and east edges, x on
the south edge). After the title line the 1.2 GHz file equals the 1.0 GHz file, and the two LEF
abstracts are equal in the same way.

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

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - 1.0 GHz grade
     - 1.2 GHz grade
     - Notes
   * - ``clk``
     - 1.0 GHz, high and low each at least 475 ps
     - 1.2 GHz (833 ps), high and low each at least 395.7 ps
     - duty cycle at the pin
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``
   * - scan shift
     - 100 MHz
     - 100 MHz
     - both clocks, with ``scan_en`` high

Both clocks must run while a reset is asserted. Outside reset either clock may stop. The crossing
between them waits for it, and a protocol error detected while ``ring_clk`` is stopped can be lost.

The row is balanced against the insertion delay that the Liberty models give from the clock pin to
the registers (``min_clock_tree_path`` and ``max_clock_tree_path``). The table gives the rising edge
at an input transition of 20 ps, as min / max in ps. The models hold the full tables, and at that
transition the falling edge is 7.3 to 11.2 ps later on ``clk`` and 2.9 to 7.3 ps later on
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``clk``, 1.0 GHz
     - ``clk``, 1.2 GHz
     - ``ring_clk``, 1.0 GHz
     - ``ring_clk``, 1.2 GHz
   * - SS
     - 203.25 / 242.58
     - 188.56 / 233.51
     - 100.30 / 109.69
     - 54.99 / 62.56
   * - TT
     - 159.01 / 188.29
     - 151.68 / 181.91
     - 79.81 / 86.74
     - 43.83 / 50.26
   * - FF
     - 135.28 / 158.79
     - 129.07 / 155.00
     - 68.60 / 74.05
     - 37.65 / 43.66

The measured insertion delay and skew of ``clk`` over its 9,135 registers are from ``make
clock-tree`` (``make GRADE=1200mhz clock-tree`` for the 1.2 GHz grade) on the routed layout, with
the parasitics that sign-off extracted and without the OCV derates. The specification's limits are
350 ps insertion and 80 ps skew in both grades.

======  ===============================  ===============================
Corner  1.0 GHz, latest / skew (ps)      1.2 GHz, latest / skew (ps)
======  ===============================  ===============================
SS      250.4 / 28.3                     238.2 / 29.1
TT      194.6 / 23.3                     185.4 / 21.9
FF      165.0 / 21.4                     158.1 / 21.2
======  ===============================  ===============================

In each pair the modeled and the extracted clock latency agree within 0.39 ps at 1.0 GHz and within
0.38 ps at 1.2 GHz at all three corners (limit 10 ps), from ``make pair-timing`` (see Hand-off set).

The models of each grade carry its limit as the minimum pulse width of ``clk``, high and low (475 ps
at 1.0 GHz, 395.675 ps at 1.2 GHz), so the integrator's timing checks the duty cycle at each copy's
pin. The SRAM inputs are launched on the falling edge, which is why the limit applies.

Port budgets
------------

Each budget is the part of the clock period that lies outside the macro. It counts from the mean
clock arrival at the macro's port registers, not from the edge at the clock pin, so the neighbouring
registers must be clocked at that arrival for the budgets to hold. In mode ``func`` the bus takes half
the ``clk`` period and the other ports on ``clk`` take 35% of it. The minimum delay of every port is
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Clock
     - ``func``, 1.0 GHz
     - ``func``, 1.2 GHz
     - ``shift``, both grades
   * - ``bus_in_*``, ``bus_out_*``
     - ``clk``
     - 500 ps
     - 416.5 ps
     - 4 ns
   * - ``pix_in_*``, ``pix_out_*``, ``rst_n``
     - ``clk``
     - 350 ps
     - 291.55 ps
     - 4 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 350 ps
     - 291.55 ps
     - 4 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 350 ps
     - 291.55 ps
     - 4 ns
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - 4 ns

The mean arrivals are those that the sign-off run of each grade measured over the port registers in
mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``clk``, 1.0 GHz
     - ``clk``, 1.2 GHz
     - ``ring_clk``, 1.0 GHz
     - ``ring_clk``, 1.2 GHz
   * - SS
     - 228.4 ps
     - 219.6 ps
     - 121.2 ps
     - 78.9 ps
   * - TT
     - 177.2 ps
     - 169.8 ps
     - 93.7 ps
     - 59.8 ps
   * - FF
     - 149.5 ps
     - 143.0 ps
     - 78.6 ps
     - 49.5 ps

The port registers of ``clk`` lie within 11.5 ps of the mean at SS in the 1.0 GHz grade and within
11.6 ps in the 1.2 GHz grade. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L``, and outputs with
a load of 5 fF (bus and ring) or 10 fF (pixel and scan ports). In mode ``func`` the setup check from
``scan_in`` is cut, because ``scan_en`` is held low.

Flat timing of each pair, both copies with their parasitics and the budgets counted from the mean
register arrival, gives these worst slacks, from ``make pair-timing`` and ``make GRADE=1200mhz
pair-timing``. The boundary paths and the paths inside both copies are included.

================================  ============  ============
Slack                             1.0 GHz       1.2 GHz
================================  ============  ============
Setup at SS, mode ``func``        +122.9 ps     +69.2 ps
Setup at SS, mode ``shift``       +640.4 ps     +487.3 ps
Hold at FF, both modes            +9.6 ps       +9.9 ps
================================  ============  ============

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

The lengths hold in both grades, for each reset alone and for both together, and the order of
release is free. Each copy can be reset alone through its own ``rst_n`` in mid-traffic. The bus and
the other copies are not disturbed, and the copy resumes at the next stripe with its committed
settings. ``ring_rst_n`` should be shared by every copy of a row, because a node in ring reset
forwards nothing and so cuts the ring for the nodes behind it. What each reset clears is given in
*milkweed-dof interface*, section Resets.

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

The lengths are the same in both grades. They are traced from the routed netlist by ``make
scan-shift``, which shifts through every chain. In the pair ``scan_en`` is shared, and each copy has
its own chain ports (``p0_scan_*`` and ``p1_scan_*``).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top straps of the macro's grid, on M9. The ISP lays its
own M9 straps on them and feeds each one along its length. The grid is the same in both grades.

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

=======================  =========  =================  =================  =================  =================
Share                    Limit      ``VDD``, 1.0 GHz   ``VSS``, 1.0 GHz   ``VDD``, 1.2 GHz   ``VSS``, 1.2 GHz
=======================  =========  =================  =================  =================  =================
Macro, from its M9 pins  2%         0.764% (5.35 mV)   0.969% (6.79 mV)   1.064% (7.45 mV)   1.178% (8.24 mV)
ISP grid, to the pins    1%         0.111% (0.78 mV)   0.122% (0.86 mV)   0.132% (0.93 mV)   0.163% (1.14 mV)
=======================  =========  =================  =================  =================  =================

The drop is given at the TT supply of 0.70 V. The ISP grid's row is the drop in each grade's pair,
whose own grid feeds both copies. On the sustained workload of the testbench at TT, each copy draws 87.0 mW at
1.0 GHz (about 124 mA) and 99.6 mW at 1.2 GHz (about 142 mA), of which 30 mW are the ten SRAMs at
3 mW each in both grades. The 1.2 GHz workload runs ``clk`` at 834 ps. These figures are estimates,
because the SRAM model is typical-only and each SRAM is counted at a fixed 3 mW whatever the clock,
and because the activity comes from a simulation without cell delays, which leaves out glitch power.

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

``make handoff`` builds the macro from its RTL to the routed database and collects the files that
the integrator receives, each one built from the routed database or taken from the repository by a
build rule. It writes ``manifest.sha256`` with the sha256 sum of each. With ``GRADE=1200mhz`` the same
target builds and collects the 1.2 GHz grade. The LEF abstract, the Liberty models and the pin-order
file are the ones that ``make views`` builds, which sign-off compares with the committed copies.

.. list-table::
   :header-rows: 1
   :widths: 12 30 24 16 18

   * - Grade
     - Command
     - Folder
     - Committed views
     - Name in the title lines
   * - 1.0 GHz
     - ``make handoff``
     - ``build/handoff/``
     - ``views/``
     - ``milkweed_dof``
   * - 1.2 GHz
     - ``make GRADE=1200mhz handoff``
     - ``build/handoff_1200mhz/``
     - ``views/1200mhz/``
     - ``milkweed_dof_1200mhz``
   * - Low-power derivative
     - ``make DERIVATIVE=lp handoff``
     - ``build/handoff_lp/``
     - ``views/lp/``
     - ``milkweed_dof_lp``

Both sets hold the same file names. The Liberty libraries are named after the grade with the corner
appended (``milkweed_dof_ss`` and ``milkweed_dof_1200mhz_ss``, for example), while the cell and the LEF
macro are ``milkweed_dof`` in both.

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
``milkweed_dof.f``, ``rtl/``               RTL and its file list, ``RMAX`` = 5 by default, equal in both sets
``doc/``                                   these notes and *milkweed-dof interface*
``manifest.sha256``                        sha256 sum of every other file
=========================================  ===============================================================

The RTL instantiates the kit's ``fakeram7_256x256`` and ``ICGx1_ASAP7_75t_L``, whose models come
from the kit. The constraints count the port budgets from a register clock pin inside the macro
(``-reference_pin``), which stands for the mean arrival, so they apply to the routed netlist and not
to a model.

These targets check a set, each for the grade given by ``GRADE``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Check
   * - ``make pin-order``
     - The pin-order file against the pins of the routed DEF and the LEF abstract (edge, offset,
       layer, direction) and against the pins of the three Liberty models.
   * - ``make pin-order-release``
     - With ``GRADE=1200mhz``, the grade's pin-order file against release 1.0's committed file, line
       by line after the title.
   * - ``make pair``
     - The pair from the hand-off set. ``pair-inputs`` fails if any stage, or the GDS merge, reads a
       file other than the kit's, the pair's own or one of the set's.
   * - ``make pair-timing``
     - The models against flat timing of the pair at SS, TT and FF in modes ``func`` and ``shift``,
       with the same check on its inputs.

================  ==============================  ==============================
Corner            1.0 GHz, boundary / latency     1.2 GHz, boundary / latency
================  ==============================  ==============================
SS                0.70 / 0.31 ps                  1.01 / 0.34 ps
TT                0.68 / 0.35 ps                  0.82 / 0.38 ps
FF                0.53 / 0.39 ps                  1.05 / 0.34 ps
================  ==============================  ==============================

The table gives the largest difference, model minus flat, over both modes, on the boundary figures
(ports of the pair and links between the copies) and on the clock latencies, against a limit of
10 ps. Each corner compares 2,068 figures in mode ``func`` and 2,102 in mode ``shift``, eight of them
clock latencies. The pair reads each grade's layout of *Release 1.1* from its hand-off set. The resets
are shown but not compared, because their bound from the pin is a maximum delay that a model cannot
carry.

What the hand-off does not model
--------------------------------

* The SRAM has one timing view for every corner, and its delays are derated by 10% instead of 5%.
  Timing of paths through the SRAMs, and the power and IR-drop figures, are estimates in both grades.
* The Liberty models carry timing only, with no power. They time each reset against its clock,
  where the macro bounds it with a maximum delay from the pin (``rst_n`` 1,350 ps at 1.0 GHz and
  1,124.55 ps at 1.2 GHz, ``ring_rst_n`` 5 ns and 4,833 ps), and they hold none of the crossings
  between ``clk`` and ``ring_clk`` inside.
* The models carry no fanout limit. The limit of 10 loads holds for the nets inside the macro.
* One extraction serves all three corners, because the kit has one set of RC rules.
* The IR drop is static, with the supplies ideal at the M9 pins. Dynamic drop and electromigration
  are not analysed.
* The sign-off of each pair is open on three items that the sign-off command cannot judge at that
  level (parasitics of the abutted nets, slack with budgets counted from the clock edge, and port
  buffers inside the copies). Flat timing of the pair covers the slack.
