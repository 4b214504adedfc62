milkweed-dof interface
======================

The macro ``milkweed_dof`` has a pixel input and a pixel output on ``clk``, the pass-through bus on
``clk``, a node of the configuration ring on ``ring_clk`` and the scan ports. Every port is launched and
sampled on the rising edge of its clock. The tables give the sizes for ``RMAX`` = 5, the design's
maximum radius. The design, its arithmetic and its sizes are in *milkweed-dof specification*.

The low-power derivative ``milkweed_dof_lp`` has exactly the ports, registers, timing of transfers
and outcomes of every request of the 1.0 GHz macro, and this document holds for it unchanged. It does
not have the ECO 1 setting ``above_only`` or the REVISION register. Like the ECO 1 levels, and unlike
the levels of release 1.1, it carries protocol errors as described under Protocol errors.

Ports of milkweed_dof
---------------------

===========================================  =======  =========  =====  ============  ==================================================
Name                                         Width    Direction  Edge   Clock         Meaning
===========================================  =======  =========  =====  ============  ==================================================
``clk``                                      1        in         south                compute clock, 1.0 GHz (1.2 GHz in the grade)
``rst_n``                                    1        in         south  ``clk``       compute-domain reset, active low
``ring_clk``                                 1        in         south                ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``                               1        in         south  ``ring_clk``  ring-domain reset, active low
``pix_in_valid``                             1        in         south  ``clk``       an input pixel is offered
``pix_in_ready``                             1        out        south  ``clk``       the input accepts a pixel, from a register
``pix_in_r``, ``pix_in_g``, ``pix_in_b``     10 each  in         south  ``clk``       input color samples, unsigned
``pix_in_depth``                             8        in         south  ``clk``       depth of the input pixel, unsigned
``pix_in_sof``                               1        in         south  ``clk``       first pixel of a frame, always with ``pix_in_sos``
``pix_in_sos``                               1        in         south  ``clk``       first pixel of a stripe
``pix_in_eol``                               1        in         south  ``clk``       last pixel of a line
``pix_in_eos``                               1        in         south  ``clk``       last pixel of the stripe, with ``pix_in_eol``
``pix_out_valid``                            1        out        south  ``clk``       an output pixel is offered, from a register
``pix_out_ready``                            1        in         south  ``clk``       the consumer accepts the pixel
``pix_out_r``, ``pix_out_g``, ``pix_out_b``  10 each  out        south  ``clk``       filtered color samples
``pix_out_sof``, ``pix_out_sos``             1 each   out        south  ``clk``       output start markers, as on the input
``pix_out_eol``, ``pix_out_eos``             1 each   out        south  ``clk``       output end markers, as on the input
``bus_in_data``                              256      in         west   ``clk``       pass-through bus data
``bus_in_valid``                             1        in         west   ``clk``       pass-through bus valid
``bus_in_side``                              7        in         west   ``clk``       pass-through bus sideband
``bus_out_data``                             256      out        east   ``clk``       bus data one cycle later
``bus_out_valid``                            1        out        east   ``clk``       bus valid one cycle later
``bus_out_side``                             7        out        east   ``clk``       bus sideband one cycle later
``ring_in_valid``                            1        in         west   ``ring_clk``  frames the bytes of a ring packet
``ring_in_data``                             8        in         west   ``ring_clk``  ring packet byte
``ring_out_valid``                           1        out        east   ``ring_clk``  ring valid one cycle later
``ring_out_data``                            8        out        east   ``ring_clk``  ring byte one cycle later, as the node rewrote it
``scan_en``                                  1        in         south                scan shift enable, low in mode ``func``
``scan_in``                                  17       in         south  both          chain inputs, 15:0 on ``clk``, 16 on ``ring_clk``
``scan_out``                                 17       out        south  both          chain outputs, as ``scan_in``
===========================================  =======  =========  =====  ============  ==================================================

In the RTL ``scan_in`` is not connected and ``scan_out`` is tied low. The chains are stitched by the
flow. West and east pins are on M6, at the same offset for each pair of partners.

Ports of milkweed_dof_pair
--------------------------

The pair holds two copies, ``u_pipe0`` (west) and ``u_pipe1`` (east). The bus and the ring enter
``u_pipe0`` and leave ``u_pipe1``, and ``u_pipe0``'s bus and ring outputs drive ``u_pipe1``'s inputs by
abutment.

==================================  ========  =========  =====  ========================================================
Name                                Width     Direction  Edge   Meaning
==================================  ========  =========  =====  ========================================================
``clk``, ``ring_clk``, ``scan_en``  1 each    in         south  shared by both copies
``ring_rst_n``                      1         in         south  shared, so the ring is reset as a whole
``p0_rst_n``, ``p1_rst_n``          1 each    in         south  compute reset of ``u_pipe0`` and ``u_pipe1``, each alone
``p0_pix_in_*``, ``p1_pix_in_*``    as above  as above   south  pixel input of each copy
``p0_pix_out_*``, ``p1_pix_out_*``  as above  as above   south  pixel output of each copy
``p0_scan_in``, ``p1_scan_in``      17 each   in         south  chain inputs of each copy
``p0_scan_out``, ``p1_scan_out``    17 each   out        south  chain outputs of each copy
``bus_in_*``, ``ring_in_*``         as above  in         west   into ``u_pipe0``
``bus_out_*``, ``ring_out_*``       as above  out        east   from ``u_pipe1``, two cycles of their clock after entry
==================================  ========  =========  =====  ========================================================

Pixel streams
-------------

A pixel is transferred on a rising edge of ``clk`` with valid and ready both high. A stripe is W columns
by L lines, with 2 x RMAX + 1 <= W <= 256 and L >= 1. ``pix_in_sos`` marks its first pixel and
``pix_in_sof`` (always with ``pix_in_sos``) the first pixel of a frame. ``pix_in_eol`` marks the last
pixel of each line and ``pix_in_eos`` the last pixel of the stripe, together with ``pix_in_eol``. W is
taken from the first line's ``pix_in_eol``. Later lines end by count. At RMAX = 5 a stripe is 11 to 256
columns wide and carries 5 overlap columns on each side.

The output stripe is W - 2 x RMAX columns by L lines, the input's centre columns after filtering.
``pix_out_sos`` marks the first output pixel, with ``pix_out_sof`` if the input stripe carried
``pix_in_sof``. ``pix_out_eol`` marks each output line's last pixel and ``pix_out_eos`` the stripe's last
output pixel. The filter takes rows beyond the stripe's top and bottom as copies of the edge rows.

After ``pix_in_eos`` is accepted, the engine produces the last min(L, RMAX) output lines from stored
rows while ``pix_in_ready`` stays low. It then waits for the next ``pix_in_sos``. The drain has
min(L, RMAX) x (W - 2 x RMAX) slots of three cycles each, and the next ``pix_in_sos`` is accepted at the
earliest 3 x min(L, RMAX) x (W - 2 x RMAX) + 4 cycles after the ``pix_in_eos`` transfer. At
W = 2 x RMAX + 1 each drain line is a single slot of six cycles, so the earliest is
6 x min(L, RMAX) + 4 cycles after it.

The output FIFO holds D = 9 pixels (see *milkweed-dof specification*, Sizes and margins) under a
credit counter that starts at D. Every slot that will produce an output pixel takes a credit when it starts,
and a credit returns when a pixel leaves the FIFO. A credit taken and a credit returned in the same
cycle leave the count unchanged. A producing slot is an accepted pixel at column 2 x RMAX or later of
line RMAX or later, or a drain slot. Other input pixels take none. While no credit is free, no producing
slot is issued. A producing pixel then waits in the input's skid buffer, which holds ``pix_in_ready``
low, and the drain waits. With ``pix_out_ready`` held low, at most D output pixels
are in the pipeline and the FIFO, and nothing is lost.

``pix_in_ready`` is low for at least the two cycles after each accepted pixel, so pixels are accepted
at least three cycles apart. With ``pix_in_valid`` and ``pix_out_ready`` held high the input accepts
one pixel every three cycles, 333 Mpx/s, outside the drain, and the output delivers at the same
average rate.

Once ``pix_out_valid`` is high it stays high, with the pixel and its markers unchanged, until the
pixel is taken. Only a compute reset drops it earlier. After each transfer ``pix_out_valid`` is low
for at least one cycle, so pixels leave at least two cycles apart. After a stall of ``pix_out_ready``
the FIFO empties at that rate, one pixel every two cycles.

Protocol errors
~~~~~~~~~~~~~~~

Each case below sets the sticky protocol-error flag (``STATUS`` bit 1), except the one marked.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Pixel without ``pix_in_sos`` while no stripe is open (after the end of a stripe, or after a
       short first line)
     - Discarded.
   * - Pixel without ``pix_in_sos`` after a compute reset, before the first ``pix_in_sos``
     - Discarded. Not an error.
   * - ``pix_in_sof`` without ``pix_in_sos``
     - Treated as a pixel without ``pix_in_sos``. Inside a stripe ``pix_in_sof`` is ignored. Sets the
       flag, except after a compute reset before the first ``pix_in_sos``.
   * - ``pix_in_sos`` inside an open stripe
     - Both start markers are ignored. The pixel belongs to the open stripe and no settings are
       applied.
   * - First line reaches 256 pixels without ``pix_in_eol``
     - The 256th pixel ends the line and W = 256.
   * - First line ends with W < 2 x RMAX + 1
     - The stripe produces no output. Pixels up to the next ``pix_in_sos`` are discarded. If the
       short line also carried ``pix_in_eos``, nothing more happens.
   * - ``pix_in_eol`` on a later line at a column other than W - 1, or missing at W - 1
     - The line ends by count.
   * - ``pix_in_eos`` on a pixel that does not end a line (the first line ends at ``pix_in_eol`` or
       at its 256th pixel, later lines by count)
     - Ignored. The stripe stays open.

A protocol error reaches ``STATUS`` within five ``ring_clk`` periods, also when errors keep arriving
after a W1C of bit 1 or after a ring reset. The ring domain is in reset until its synchronized reset is
released, at most two ``ring_clk`` cycles after ``ring_rst_n`` rises. An error that arrives while the
ring domain is in reset is not flagged, except that one detected less than five ``ring_clk`` periods
before the domain leaves reset can be. An error detected less than five ``ring_clk`` periods before a
W1C of bit 1 can set the flag again after the W1C. An error detected less than 22 ``clk`` cycles before
a compute reset asserts can be lost, because the reset clears the pulse that carries it or the error
that waits for one. A compute reset never sets the flag. The crossing is described in *milkweed-dof
specification*, section Crossings.

On the levels of release 1.1 (``milkweed_dof``, ``milkweed_dof_1200mhz`` and their pairs) the
compute side carries errors as one level, held high until 31 ``clk`` cycles after the latest error,
and the flag is set only when that level rises. Errors less than 31 ``clk`` cycles apart therefore
set the flag once. After a W1C of bit 1, or after a ring reset, bit 1 stays clear while they go on,
and is set again only by an error that follows a pause of at least 31 ``clk`` cycles. There an error
detected less than 31 ``clk`` cycles before a compute reset asserts can be lost.

Pass-through bus
----------------

``bus_out_valid`` and ``bus_out_side`` equal ``bus_in_valid`` and ``bus_in_side`` of the previous
cycle. ``bus_out_data`` equals ``bus_in_data`` of the previous cycle when that cycle had
``bus_in_valid`` high, and otherwise holds its value. It is unknown until the first valid beat. The
register has no reset and is unaffected by either reset, so no beat is lost during one.

Configuration ring
------------------

A packet is exactly three bytes on ``ring_in_data``, framed by ``ring_in_valid``. Packets may follow
back to back, so a fourth byte with valid still high is the next header.

====  =============================================================================================
Byte  Content
====  =============================================================================================
0     header: bit 7 is 1 for a write and 0 for a read, bits 6:4 are reserved (forwarded unchanged,
      ignored), bits 3:0 are the hop count
1     register address
2     write data, or for a read the register's value as the executing node inserts it
====  =============================================================================================

Each node registers ``ring_in_valid`` and ``ring_in_data`` once, so it adds one ``ring_clk`` cycle. A
header with hop count 0 is forwarded unchanged and executes nowhere. A header with hop count n >= 1 is
forwarded with n - 1, and the node executes the packet when n = 1. The k-th node from the ring's source
is therefore addressed with hop count k. A write executes when byte 2 arrives, and the packet is
forwarded unchanged apart from the hop count. A read is forwarded with byte 2 replaced by the register's
value in that cycle.

A packet cut short, with ``ring_in_valid`` low after byte 0 or byte 1, executes nothing and sets the
sticky framing-error flag (``STATUS`` bit 2) of every node that sees it. Bytes already forwarded stay
forwarded.

Registers
~~~~~~~~~

Addresses are 8 bits. Unlisted addresses read 0 and ignore writes.

=======  ==========  ==========  ==========  ===========================================================
Address  Name        Access      Reset       Content
=======  ==========  ==========  ==========  ===========================================================
0x00     ID          RO          0xD5        {4'hD, RMAX[3:0]}
0x01     FOCUS       RW, staged  0x00        focus depth
0x02     STRENGTH    RW, staged  0x00        bin = (abs(depth - focus) x strength + 32) >> 6, clamped
0x03     CONTROL     RW, staged  0x00        bit 0 bypass (every bin 0), bit 1 above_only (ECO 1 levels,
                                             bin 0 for depth < focus), bits 7:2 read 0
0x04     COMMIT      WO          \-          a write with bit 0 set commits the staged set, reads 0
0x05     STATUS      RO, W1C     0x00        bit 0 transfer pending (RO), bit 1 protocol error (W1C),
                                             bit 2 framing error (W1C), bits 7:3 read 0
0x06     REVISION    RO          0x01        ECO 1 levels only; the released levels read 0 here
=======  ==========  ==========  ==========  ===========================================================

The levels of ECO 1 (``milkweed_dof_eco1``, ``milkweed_dof_1200mhz_eco1`` and their pairs) add
CONTROL bit 1 and REVISION. On the levels of releases 1.0 and 1.1, CONTROL bit 1 is ignored on write
and reads 0, and 0x06 is an unlisted address that reads 0, so software reads REVISION to tell the two
apart. With ``above_only`` set, a pixel whose depth is below the focus gets bin 0. With it clear, or at
depth >= focus, the bin is as above, and bypass still gives bin 0 everywhere.

A read of a staged register returns the staged value, and a read of ``STATUS`` clears nothing. The
reset settings give bin 0 everywhere, and the output is then the input's centre columns.

Commit and settings
-------------------

A commit copies the staged set into the committed set at once, so the newest commit wins, and marks it
for transfer. The committed set crosses to ``clk`` into the holding set (see Configuration crossing).
``STATUS`` bit 0 (transfer pending) is high from a commit, and from the launch of the answer after a
compute reset, until the handshake that carries the set has finished, and the set is then in the
compute domain.

The engine filters with its active set. A holding set that has arrived is pending until a pixel with
``pix_in_sos`` and ``pix_in_sof`` is accepted, and becomes active before that pixel's bin is computed.
Every bin of a stripe therefore uses one set, and every stripe of a frame uses the set that was active
at its first stripe. A set that arrives in the same cycle as that pixel counts as arriving after it and
waits for the next ``pix_in_sof``. The one exception is the answer after a compute reset, which becomes
active at once (see Resets).

Configuration crossing
----------------------

The transfer register (focus, strength, bypass, ``above_only`` on the ECO 1 levels, and an answer bit)
is loaded only at the launch of a transfer and has no reset, so it cannot change while the compute side
samples it. The ring side raises the request one ``ring_clk`` cycle after loading it. When the compute
side sees the request with its acknowledge low, it copies the register and raises the acknowledge at
once. The ring side drops the request when it sees the acknowledge, and the compute side drops the
acknowledge when it sees the request low. Request, acknowledge, need and the protocol-error level each
pass a two-stage synchronizer.

From idle the ring side launches, in order of priority:

1. An answer, when the compute side's need is high and no answer has been launched since it rose. It
   carries the committed set with the answer bit set.
2. A commit, when one is waiting. It carries the committed set with the answer bit clear.

Either launch clears the waiting commit. A copy with the answer bit set that arrives while need is high
becomes the active set at once, drops any pending holding set and clears need. Any other copy becomes
the pending holding set. After a compute reset, need rises only once the handshake is quiet, with the
synchronized request and the acknowledge both low. A transfer launched before the reset ended may carry
a set older than a commit made during the reset, so it is copied while need is still low and goes to
the holding set even when it carries the answer bit. The answer launched after need rises then makes
the newest committed set active.

Resets
------

Both resets are active low and synchronized in their own domain for assertion and release. Clocks must
run during reset. Outside reset either clock may stop. The crossing waits for it, and a protocol error
detected while ``ring_clk`` is stopped can be lost. While the compute domain is in reset,
``pix_in_ready`` and ``pix_out_valid`` are low. Until the synchronized reset acts, up to three ``clk``
edges after ``rst_n`` falls, the pixel ports still transfer. A pixel accepted then is lost with the
pipeline, and an output pixel taken then is valid. While the ring domain is in reset,
``ring_out_valid`` is low and the node ignores ``ring_in_valid`` and ``ring_in_data``.

A compute reset alone clears the pipeline, the FIFO and its contents, the credits and the stripe state.
Need is low during the reset. After release need rises once the handshake is quiet, the ring answers with the newest committed set
(commits made during the reset included), which replaces whatever settings the compute domain held, and
``pix_in_ready`` rises once that set is active. The input discards pixels until the next
``pix_in_sos``, so a reset in mid-frame resumes at the next stripe with the committed set. The ring,
its registers and the bus keep running.

A ring reset alone returns the ring registers, the staged and committed sets, the waiting commit, the
transfer-pending state and both error flags to their reset values. The transfer register keeps its
value. The compute side keeps its active and holding sets and goes on filtering. After release the ring
side waits for the synchronized acknowledge to be low before it launches anything. If the compute side
still needs a set, the answer carries the reset values.

Both resets together return everything but the transfer register to reset values. After both are
released, the answer carries the reset values and ``pix_in_ready`` rises once they are active. The
order of release is free.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Phase
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
     - Both
   * - Idle
     - As above.
     - As above.
     - As above.
   * - Request raised, not yet acknowledged
     - The request stays high. After release the compute side copies the set into the holding set,
       whatever its answer bit, and the answer then makes the newest committed set active.
     - The request falls. It was high for at least one ``ring_clk`` period (ten ``clk`` periods), so
       the compute side has copied the whole set and acknowledges. The set arrives.
     - The transfer is lost. Reset values are answered.
   * - Acknowledged
     - The reset clears the acknowledge. If the ring side had not seen it, the compute side copies the
       unchanged set into the holding set again after release. Either way the handshake completes and
       the answer follows.
     - The request falls and the compute side drops the acknowledge. The set has arrived.
     - Reset values are answered.
   * - Request dropped
     - The reset clears the acknowledge, which completes the handshake.
     - The compute side drops the acknowledge. The set has arrived.
     - Reset values are answered.
   * - Acknowledge dropped
     - As idle.
     - As idle.
     - As idle.
   * - Commit waiting behind a transfer
     - The answer carries the newest committed set and clears the waiting commit. A commit launched
       while the compute side is in reset is copied after release as above.
     - The waiting commit is lost. Only the transfer in flight can arrive.
     - All commits are lost.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least five ``ring_clk`` periods (50 ns), alone or together. The
synchronized reset follows the pin within two cycles of its own clock at both assertion and release, so
the ring logic is held in reset for at least three ``ring_clk`` cycles and the compute logic for over
40 ``clk`` cycles. Every register with a reset clears in one cycle. The synchronizers, which have no
reset, are flushed within two cycles of their clock. Need is held low through the compute reset, so the
ring side sees it low through its two-stage synchronizer, which takes at most three ``ring_clk``
periods, and can answer the next request. A shorter compute reset could leave an answer marked as given
and the compute side waiting for it without end. A reset may be asserted again at any time after its
release.

First cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` is released, ``pix_in_ready`` and ``pix_out_valid`` are low in the first ``clk`` cycle
and ``pix_in_ready`` stays low until the answer is active. Counted from the later release of the two
resets, ``pix_in_ready`` rises at most 12 ``ring_clk`` periods after release, and at most 6 when no
transfer is in flight (*milkweed-dof specification*, section Crossings). A pixel offered in the first
cycle is not accepted. The ring is unaffected and handles a packet in any cycle.

After ``ring_rst_n`` is released, ``ring_out_valid`` is low in the first ``ring_clk`` cycle. The node
ignores the ring inputs in the first two ``ring_clk`` cycles after release, and then decodes nothing
until it has seen ``ring_in_valid`` low for one cycle. The next valid byte is then a header. A packet
whose bytes are already arriving when the node starts to look is ignored and not forwarded, and sets no
flag. The registers read their reset values. The pixel ports are unaffected.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Commit during a transfer
     - The committed set is updated at once and waits. ``STATUS`` bit 0 stays high. The newest
       committed set is launched when the handshake is idle.
   * - Staged write after a commit, before its transfer
     - No effect on that commit, whose set was copied at the commit.
   * - Commit during a compute reset
     - The newest committed set is answered after release and is active before ``pix_in_ready``
       rises.
   * - Holding set arriving in the cycle a pixel with ``pix_in_sof`` is accepted
     - The set counts as arriving after the pixel and applies at the next ``pix_in_sof``.
   * - Write and read of one register in back-to-back packets
     - The read returns the value written.
   * - W1C of ``STATUS`` in the cycle an error event arrives
     - The flag stays set.
   * - SRAM read and write of one word in one slot
     - The read comes first and returns the stored row. The write then stores the arriving row.
   * - Producing slot and credit return in one cycle
     - The count is unchanged.
   * - ``pix_out_ready`` low through the drain
     - The drain waits for credits. No pixel is lost.
   * - Bus beat during either reset
     - The beat passes with its usual one-cycle latency.
