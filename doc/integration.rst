milkweed-dof integration notes
==============================

``milkweed_dof`` is a flat ASAP7 hard macro, the depth-of-field filter of one camera pipe. The ISP
places two copies abutted in a row, ``milkweed_dof_pair``, with the 264-bit pixel bus and the
configuration ring passing through both from west to east. Ports, registers and protocols are given in
*milkweed-dof interface*, and the design, floorplan and budgets in *milkweed-dof specification*.

Abutment
--------

The two copies stand side by side in the same orientation (R0 in the pair), the east edge of the west
copy touching the west edge of the east copy. Every bus and ring pin is on M6, and each west pin has its
east partner at the same offset, so ``bus_out_data[i]`` of the west copy touches ``bus_in_data[i]`` of
the east copy and no wire is routed between them. The pin-order file gives every offset. A copy mirrored
about the vertical axis would put its bus input on the wrong edge and cannot be abutted.

The pixel streams, clocks, resets and scan ports are on the south edge, which faces the ISP spine. The
north edge has no signal pins. The pair level has a strip of standard-cell rows of its own for its port
buffers and the split of ``clk`` and ``ring_clk`` to the two copies. The bus takes exactly one ``clk``
cycle per copy, two through the pair, and the ring one ``ring_clk`` cycle per copy.

The ISP must cut each frame into stripes of 11 to 256 columns that carry 5 overlap columns on each
side, and each stripe comes back 10 columns narrower.

Clocks
------

``clk`` runs at 1.0 GHz. Insertion delay from a copy's ``clk`` pin to its registers is at most 350 ps,
with at most 80 ps of skew. The Liberty models carry this latency, which must agree with the extracted
value within 10 ps, so that the ISP can balance the row with its neighbors. The agreement has been
checked on stand-in layouts only so far. The pair's own clock split is balanced and reported apart
from the macros' insertion. At each ``clk`` pin the clock must be high for at least 475 ps and low for
at least 475 ps, because the SRAM inputs are launched on the falling edge. The Liberty models carry
this limit as the minimum pulse width of ``clk`` (high and low), so the integrator's timing checks it
at the pin.

``ring_clk`` runs at 100 MHz with no phase relation to ``clk``. In scan shift (``scan_en`` high) both
clocks run at 100 MHz. Both clocks must run whenever either reset is asserted.

Power
-----

The power grid is a mesh on M8 and M9, and the supply pins of the macro are its top straps. No signal
or power pin is below M5 at the boundary, and signal routing stays on M1 to M7. The static IR-drop limit
of 3% per rail is shared: 2% inside the macro from its supply pins, and 1% in the pair's grid from the
pair's pins to the macros' pins. The figures count each SRAM at 3 mW and the standard cells at the
power of the sustained workload.

Reset and start-up
------------------

1. Start ``clk`` and ``ring_clk`` and keep them running.
2. Hold ``ring_rst_n`` and each copy's ``rst_n`` low for at least 50 ns (five ``ring_clk`` periods).
   The order of release is free.
3. Write ``FOCUS``, ``STRENGTH`` and ``CONTROL`` of each copy over the ring, then write 1 to
   ``COMMIT``.
4. Read each copy's ``STATUS`` until bit 0 is clear. The set is then in the compute domain.
5. Start the next frame with a stripe that carries ``pix_in_sof`` and ``pix_in_sos``. The new set
   applies from that stripe.

``pix_in_ready`` stays low after a compute reset until the copy has received its committed set. One
copy can be reset alone through its ``p0_rst_n`` or ``p1_rst_n`` in mid-traffic. The bus and the
other copy are not disturbed, and the copy resumes at the next ``pix_in_sos`` with its committed set,
with no reprogramming. ``ring_rst_n`` is shared and returns the registers of both nodes to reset
values. The compute side of each copy keeps filtering with the set it holds until a new commit reaches
it.

Configuration ring
------------------

The ring enters the pair on the west edge at ``u_pipe0`` and leaves it on the east edge from
``u_pipe1``, and can continue to further nodes of the ISP ring. A packet addresses a node by its hop
count: the k-th node after the point where packets are put on the ring is reached with hop count k,
so ``u_pipe0`` is 1 and ``u_pipe1`` is 2 when the pair comes first. The count has four bits, so at most
15 nodes can be addressed. A packet with hop count 0 passes every node unchanged. The data of a read
leaves the last node of the ring in byte 2 of its packet. The ring ports' budget is 4 ns outside the
macro at 100 MHz. The ``ID`` register of each copy reads 0xD5, which gives the maximum radius of
5 px.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/views/``. The LEF abstract, the
Liberty models and the pin-order file are also kept under ``views/`` and compared with the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - View
     - Kept in ``views/``
     - Notes
   * - GDS
     - no
     - the routed layout
   * - LEF abstract
     - yes
     - outline, pins and obstructions, used by the pair level
   * - Liberty SS, TT, FF
     - yes
     - each corner written in its own session from constraints without the driving cell, with the
       ``clk`` latency and a minimum pulse width of 475 ps high and low on ``clk``. Boundary paths
       must agree with flat timing of the pair within 10 ps.
   * - Pin-order file
     - yes
     - edge, layer and offset of every pin, checked against the routed database
   * - Netlist
     - no
     - the final gate-level netlist
   * - SPEF
     - no
     - extracted parasitics of the routed macro
   * - SDC
     - no
     - constraints of the modes ``func`` and ``shift``

The RTL is in ``rtl/``. The ISP can abut two copies and time the pair from these views alone.
