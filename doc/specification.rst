milkweed-dof specification
==========================

Design
------

milkweed-dof is the depth-of-field filter of the camera ISP. It blurs every pixel with a disc whose
radius follows the pixel's depth. The disc is approximated by the sum of two complex Gaussian-phasor
kernels, each applied as a row pass and then a column pass and scaled to the radius of the pixel being
computed. The block is hardened as one flat ASAP7 macro, ``milkweed_dof``, at 1.0 GHz in the SS corner
(0.63 V, 100 C). The ISP abuts two copies in a row, one per camera pipe, and that pair,
``milkweed_dof_pair``, is the second sign-off level. The same RTL is also built as a 1.2 GHz speed
grade with a pair of its own (see Speed grade).

The macro also carries the ISP's 264-bit pixel bus from west to east through one register stage, and
one node of the configuration ring, which runs on its own 100 MHz clock. Ports, registers and the
outcome of every transfer are given in *milkweed-dof interface*. Sizes below are for the chosen
maximum radius ``RMAX`` = 5 unless stated.

Data flow
---------

A frame arrives as stripes of up to 256 columns and any number of lines. Each stripe carries ``RMAX``
overlap columns on each side, so an input line of W columns gives an output line of W - 2 x RMAX
columns. The stripe's top and bottom rows are replicated for the column pass, so every input line gives
one output line.

The engine works on one color sample per cycle. A pixel occupies a slot of three cycles (red, green,
blue), which gives one pixel in and one pixel out every three cycles, 333 Mpx/s at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``dof_input``
     - Skid buffer on the pixel input, frame, stripe and line tracking, protocol checks, depth to
       radius bin, the slot sequencer and the credit counter.
   * - ``dof_hfilt``
     - Window of 2 x RMAX + 1 pixels. Per color, symmetric pre-add of tap pairs, real and imaginary
       products for both components, sums rounded to 16-bit intermediates.
   * - ``dof_linebuf``
     - 2 x RMAX SRAMs, each holding one row of 197-bit words. Each slot reads every SRAM and writes
       the arriving row into the SRAM of the oldest row.
   * - ``dof_vfilt``
     - 2 x RMAX + 1 rows. Per color, symmetric complex pre-add, products with coefficients that hold
       the recombination weights, and the sum of the real part only.
   * - ``dof_output``
     - Rounding and clamping to 10 bits, pixel assembly, output FIFO and credit return.
   * - ``dof_passthru``
     - One ``clk`` register stage for the 264-bit bus.
   * - ``dof_ring``
     - One ``ring_clk`` register stage on every ring signal, packet decode, configuration and status
       registers.
   * - ``dof_cfg_cdc``
     - Four-phase handshake that carries the committed settings to ``clk`` and status back.

SRAMs, clock gates and synchronizers sit behind the wrappers ``dof_sram`` (one ``fakeram7_256x256``),
``dof_clock_gate`` (an ICG cell whose SE pin takes ``scan_en``), ``dof_sync`` and ``dof_reset_sync``.
The coefficient tables ``dof_coeff_h`` and ``dof_coeff_v`` are generated from the reference model.

Row and column passes
~~~~~~~~~~~~~~~~~~~~~

The row pass shifts its window by one pixel for each accepted pixel. An accepted pixel at input column
j >= 2 x RMAX completes the window centred at column j - RMAX, whose result is output column
oc = j - 2 x RMAX. Input line i is written into SRAM (i mod 2 x RMAX) at address oc, and output line
y = i - RMAX is produced while line i arrives. Lines 0 to RMAX - 1 produce nothing while they arrive.

Output line y takes rows r(d) = min(max(y - RMAX + d, 0), L - 1) for d = 0 to 2 x RMAX, with d = RMAX
the centre and L the stripe's line count. A tap whose row is the arriving line takes the live row from
the row pass, and every other tap takes SRAM (r(d) mod 2 x RMAX). This select is fixed for a line. It
performs the rotation of the stored rows and the replication of edge rows together, including stripes
of fewer than 2 x RMAX + 1 lines. After the end of a stripe the engine drains min(L, RMAX) lines from
the stored rows, with no live tap.

Each pass uses the bin of its own centre pixel. The row pass takes the input stage's bin of column
j - RMAX, delayed to the window centre. The column pass takes the bin stored with the centre row's
word, which is never the live row because y < i. The two bins have separate tables and registers.

Line buffer
~~~~~~~~~~~

Each slot reads all 2 x RMAX SRAMs at address oc and captures the words on the rising edge beside each
macro. The SRAM model drives X when the macro is not selected, so the outputs are never used after the
capture cycle. The arriving row is written into SRAM (i mod 2 x RMAX) after its read in the same slot,
so the read returns row i - 2 x RMAX, which tap d = 0 still needs. A macro is selected only on the
edge of a slot's read and on the edge of its row's write. Slots are at least three cycles apart, so
the edge after a read never selects a macro, and the SRAM model of the testbench fails a run in
which it does.

Every SRAM input is launched by a falling-edge register in the bank's channel, which meets the macro's
50 ps hold without hold buffers. The write word and address are first registered on the rising edge
once per bank, so the half-cycle path stays inside the channel. The falling-edge word and address
registers are shared by the bank's macros, and only the chip and write enables are per macro. The color
select is made beside each macro after the capture, so each SRAM sends 69 bits (64 data and 5 bin) to
the column pass. One register stage after the select, on every tap and on the live row, lets the
column-pass coefficient register load before the red sample arrives.

Bank 0 (west) holds SRAMs 0 to 2 x ceil(RMAX / 2) - 1 and bank 1 (east) the rest, so SRAMs 0 to 5
and 6 to 9 at RMAX = 5. Per bank there are rising-edge address, write-word and read-enable registers
and the falling-edge address and 197-bit word registers. Per macro there are a rising-edge write
select, the falling-edge chip and write enables, the read capture register and the color select.

Coefficient fan-out
~~~~~~~~~~~~~~~~~~~

Each bin selects a coefficient for every multiplier of its pass. Each bin is registered once per slot,
each table output is registered per filter column a cycle ahead of use, and the table registers are
clock-gated to load once per pixel. Both bin nets are high-fanout nets driven from registers that the
flow can replicate. No multicycle exception is used.

Flow control
~~~~~~~~~~~~

The output FIFO holds D pixels and a credit counter starts at D. Every slot that will produce an output
pixel takes one credit when it is issued, and the sequencer waits while none is free. A producing slot
is an input pixel at column j >= 2 x RMAX of line i >= RMAX, or a drain slot. A credit returns when the
FIFO is read. The FIFO therefore never overflows, and ``pix_out_ready`` reaches only the FIFO's read
side. ``pix_in_ready`` and ``pix_out_valid`` come from registers.

Configuration
~~~~~~~~~~~~~

Settings (focus, strength and bypass) are written into staged registers over the ring and made current
by a commit. The committed set crosses to ``clk`` under a four-phase handshake into a holding set,
which becomes active at the next stripe that carries ``pix_in_sof``. After a compute reset the compute
domain asks for the committed set and loads it directly into the active set before ``pix_in_ready``
rises. The rules are given in *milkweed-dof interface*.

Arithmetic
----------

The reference model (``model/dof_model.py``) defines every width and rounding, and the RTL matches it
bit for bit. Arithmetic is two's complement. Every narrowing rounds half up, as
(x + 2^(s-1)) >>> s with an arithmetic shift.

Kernel
~~~~~~

Component c gives the one-dimensional kernel f_c(u) = exp(-a_c u^2) (cos(b_c u^2) + i sin(b_c u^2))
for abs(u) <= 1, and the two-dimensional response is the sum over c of
A_c Re(f_c(x) f_c(y)) + B_c Im(f_c(x) f_c(y)). The parameters are those of the table of component
parameters for two components in O. Niemitalo, "Circularly symmetric convolution and lens blur".

=========  ==========  ==========  ==========  ==========
Component  a           b           A           B
=========  ==========  ==========  ==========  ==========
0          0.886528    5.268909    0.411259    -0.548794
1          1.960518    1.558213    0.513282    4.561110
=========  ==========  ==========  ==========  ==========

For bin n the radius is n / 4 px, and tap k has u = k / radius, so bin n uses taps k <= n / 4. The taps
of each bin are scaled so that the two-dimensional kernel sums to one. Bin 0 is the identity. Each
coefficient is quantized as floor(value x 2^f + 0.5) with f fraction bits.

The row coefficients are the complex taps. The column coefficients fold the recombination weights into
the taps, so that only the real part is formed. Part 0, which multiplies the real intermediate, is
A Re(t) + B Im(t), and part 1, which multiplies the imaginary intermediate, is B Re(t) - A Im(t).

Widths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - pixel sample
     - 10-bit unsigned, colors R (0), G (1), B (2)
   * - depth, focus, strength
     - 8-bit unsigned
   * - row coefficient
     - 12-bit signed, 10 fraction bits (values -223 to 1,065)
   * - row pre-add
     - p0 = x[c], pk = x[c - k] + x[c + k], 11-bit unsigned
   * - row sum
     - sum over k of h[k] pk, 22-bit signed (worst 1,089,495)
   * - intermediate
     - (sum + 32) >>> 6, 16-bit signed, 4 fraction bits
   * - column coefficient
     - 16-bit signed, 12 fraction bits (values -2,338 to 19,430)
   * - column pre-add
     - q0 = T[y], qk = T[y - k] + T[y + k], 17-bit signed
   * - column sum
     - sum over component, part and k of v q (4 x (RMAX + 1) products per color), 16 fraction bits,
       carried as 32-bit signed
   * - output sample
     - clamp((sum + 2^15) >>> 16, 0, 1023)

The intermediate word of one color is {c1_im, c1_re, c0_im, c0_re}, with c0_re in bits 15:0. A line
buffer word is {bin[4:0], B[63:0], G[63:0], R[63:0]}, 197 bits, with R in bits 63:0. SRAM bits 255:197
are written as zero.

Headroom
~~~~~~~~

The largest row sum is 1,065 x 1,023 = 1,089,495, the centre tap of bin 1 on a full-scale pixel, and
rounds to an intermediate of 17,023. The 16-bit intermediate holds 32,767, so the row pass never
overflows, with a margin of almost one bit. The bound is taken over all bins, both components and both
parts, with every pre-add at its extreme.

The column sum is bounded without relying on the row-pass result. With every intermediate anywhere in
-32,767 to 32,767, the sum of abs(v) abs(q) over all taps is at most 842,341,269 (bin 1), which is below
2^30. A 31-bit signed sum suffices, and the column pass carries 32 bits. Bypass is exact. For a sample
x, bin 0 gives an intermediate of exactly 16x and a column sum of exactly 2^16 x.

Products and sums
~~~~~~~~~~~~~~~~~

Both passes form their products from radix-4 Booth digits of the pre-added samples, with the
coefficient as the multiplicand. Each digit selects 0, 1 or 2 times the coefficient, negated where
the digit is negative, as one partial-product row. The sign bit of every row is inverted so that it
needs no extension, and one row of constants per part removes the offset this adds. The negation
bit of a row goes into the empty low bits of the next row. A carry-save tree of three-to-two
compressors reduces all rows of all taps of a part to two, and one carry-propagate add ends each
sum. The digits are registered ahead of the rows, and the tree is split over two register stages.

In the row pass each 11-bit pre-add gives six digits, so a part has 6 x (RMAX + 1) + 1 = 37 rows at
RMAX = 5, summed modulo 2^22. The constant row also carries the 32 that rounds at bit 6. The final add
is partitioned at bit 9. The low bits are added in one stage, and their carry enters the add of the
upper bits in the next.

In the column pass each pre-add is formed as two 9-bit halves with no carry between them, the sum
of the low bytes and the sum of the signed high bytes, and the term is the high half times 256 plus
the low half. Each half is recoded on its own into five digits. A term then has ten rows and one
more for the last negation bit, so a part has 11 x (RMAX + 1) + 1 = 67 rows at RMAX = 5. The four parts
are reduced to two rows, summed modulo 2^32. The final add is a partitioned adder in the sense of
*A Design Methodology for Carry-Lookahead Adders with Reconfigurability* (Li and Huang, section 1).
Bits 10:0, 21:11 and 31:22 are added as three blocks in one stage, and the carries between the blocks
are applied in the next. A block that carries out cannot overflow again when the carry from below is
added, so each block takes at most one carry. The adder inside a block is left to synthesis.

Radius-bin map
~~~~~~~~~~~~~~

The radius bin is bin = min(4 x RMAX, (abs(depth - focus) x strength + 32) >> 6), or 0 when bypass is
set. It is 5 bits wide, in quarter pixels, with 4 x RMAX + 1 = 21 bins (0 to 20) at RMAX = 5. The
product is at most 65,025, so the unclamped value is at most 1,016. A strength of 64 gives one quarter
pixel per depth code. Reset settings (focus 0, strength 0, bypass 0) give bin 0 everywhere, and the
output is then the input's centre columns.

Sizes and margins
-----------------

SRAMs and bandwidth
~~~~~~~~~~~~~~~~~~~

The column pass needs 2 x RMAX + 1 rows, and one of them is the live row, so 2 x RMAX SRAMs suffice,
ten at RMAX = 5. Each ``fakeram7_256x256`` holds 256 words of 256 bits, and a row uses at most
256 - 2 x RMAX = 246 words of 197 bits.

One access reads every SRAM, which returns 10 x 192 = 1,920 bits of intermediates plus 50 bits of
bins. The color select beside each macro reduces this to 10 x 69 = 690 bits per cycle towards the
column pass. Each macro is read on the second edge after its slot command and written on the fourth,
so it sees at most two accesses per slot of three cycles, never two on one edge. The falling-edge
registers drive 10 x (197 + 8 + 2) = 2,070 SRAM inputs. They are 2 x (197 + 8) + 10 x 2 = 430
flip-flops, because the word and address registers are shared by a bank's macros. Write-data bits
255:197 are tied to zero.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken when a producing slot is issued and returns when its pixel leaves the FIFO. At full
rate a slot is issued every three cycles. With R the credit round trip in cycles, from issue through
the pipeline and the FIFO to the return of the credit, full rate needs D >= ceil(R / 3). A slot is
issued two cycles after its pixel is accepted at the earliest. The round trip with ``pix_out_ready``
high is as follows.

===================================================================  ======
Step                                                                 Cycles
===================================================================  ======
issue to the red row-pass result at the line buffer                  7
line buffer, red row-pass result to the red taps                     4
column pass, red taps to the red sum                                 5
green and blue sums                                                  2
blue sum to ``pix_out_valid``, through the FIFO and output register  2
transfer to the credit's return to the counter                       2
total, R                                                             22
===================================================================  ======

Full rate therefore needs 8 credits. The FIFO's store must hold a power of two entries, so that its
pointers wrap by themselves, and it has 8. With the output register as the last entry the FIFO holds
D = 9 pixels and the counter starts at 9, one credit above full rate.

The output register loads only while it is empty, so that ``pix_out_ready`` drives no more than the
valid flag and the credit return. A pixel therefore leaves at most every second cycle. After a stall
the FIFO empties at that rate, faster than it fills at full rate. One pixel every three cycles is the
average at full rate, not a rule of the port.

Throughput
~~~~~~~~~~

A stripe of W columns and L lines takes W x L input slots and min(L, RMAX) x (W - 2 x RMAX) drain
slots, three cycles each. At W = 2 x RMAX + 1 each drain line is a single slot that takes six cycles.
The 1920 x 1080 depth-of-field plane of a 4K120 stream needs eight stripes (seven of 246 output
columns and one of 198), which is 2,000 x 1,080 + 5 x 1,920 = 2,169,600 slots per frame. At 120 frames
per second that is 260 million slots per second, 78% of the engine's 333 million.

Floorplan
---------

The ten macros take 10 x 2,793 = 27,930 um2. The standard cells of the re-pipelined netlist take
7,415 um2. At the specification's starting utilization of 54% the core is about 65,500 um2, a square
of about 256 um. The floorplan script derived the outline from the synthesized area at RTL freeze,
and it now keeps that core (255.96 um, 948 rows) for every later netlist of the same RTL, so that the
die and the pins stay where they are. The netlists of release 1.1, which carry the buffers of the
fanout limit, start at 54.3%. The figures below are from the layout of the run *Release 1.1*.

=============================  ======================================
Item                           Value
=============================  ======================================
die                            259.2 um square (67,184.6 um2)
core                           255.96 um square
starting utilization           53.9% at RTL freeze, 54.3% in release 1.1
channel of a mirrored pair     23.54 um
channel of the odd column      15.82 um
central street                 18.67 um
lowest edge of the columns     y = 88.8 um
=============================  ======================================

SRAMs stand along the north edge in RMAX columns of two macros, each column 168 um high and 33.25 um
wide. The macros' pins are on one long side, so columns pair up with their pins facing a shared
vertical channel, the west column of each pair mirrored (MY). An odd column has a channel of its own.
At RMAX = 5 bank 0 (west) is a mirrored pair and the odd column, SRAMs 0 to 5, and bank 1 (east) is a
mirrored pair, SRAMs 6 to 9. The five columns take 166.25 um of the width, and the channels and the
central street share the rest. The falling-edge input registers, the read capture registers and the
color selects sit in the channels, each channel a fence for the registers of its macros.

The band below the columns, 87.7 um high and as wide as the core, holds the logic of every unit
except the bank registers. The column pass cannot stand in the central street. The street's rows
hold 2,417 um2 between the macro halos, while the column pass takes about 4,300 um2 of cells. It is
placed in the band below the east half of bank 0 and the street, under the registers that drive its
704-bit tap bus (ten stored rows and the live row, 64 bits each). A region that held only the first
stage of the column pass in the street lost 48 ps of setup slack at placement, because the digit
nets, which fan out over the whole product tree, then became the long wires (run *Street region*).

The row pass fills the band below bank 1. Its results reach the write registers of both banks with
more than 300 ps to spare. The input stage and the configuration crossing are placed in the south,
west of the centre and near the pixel input pins, the output stage and its FIFO at the south edge
near the pixel output pins, and the ring node beside the crossing.

The central street holds the pass-through register column, so that the paths from pin to register
and from register to pin are each about half the die width. In the layout of the run *Second
sign-off*, 193 of the 264 bus registers stand in the street and most of the others in the band just
below it. The placer keeps the column there by timing alone, without a region, and the few registers
that it places near the west edge still meet the bus budgets. ``make unit-boxes`` tabulates the
placed bounding box, centre and cell area of every unit, and the run *Closing sign-off* records the
table.

Pins
~~~~

======  =====  ==============================================  =====================
Edge    Pins   Ports                                           Layer
======  =====  ==============================================  =====================
West    273    ``bus_in_*`` (264), ``ring_in_*`` (9)           M6
East    273    ``bus_out_*`` (264), ``ring_out_*`` (9)         M6
South   119    clocks and resets (4), pixel input (44),        M5 or M7 (vertical)
               pixel output (36), scan (35)
North   0
======  =====  ==============================================  =====================

Every west pin has its east partner at the same offset on the same layer, so abutted copies connect
with no wire between them. The bus and ring pins sit at the height of the banks. At the M6 pitch of
64 nm the 273 pins need 17.5 um of the 168 um bank height. The bus runs on M6 over the banks, which
block only M1 to M4, to the register column at mid-die. Its 273 wires use about 10% of the 2,625 M6
tracks over the banks, and pin to register and register to pin are each about half the die width.

Power
~~~~~

The standard-cell rows have M1 and M2 followpins, tied to a mesh on M8 and M9, with lower straps where
the drop needs them. The supply pins are on the top straps. The macros' supply pins are M4 rails across
their full width, tied to the mesh through straps over the macros. Each SRAM is counted at 3 mW
(about 4.8 mA at 0.63 V, 48 mA for ten), and the standard cells at the power of the sustained
workload's activity.

The static IR drop limit of 3% per rail is shared between the levels: 2% inside the macro, measured from
its supply pins, and 1% in the pair's grid. At 0.63 V the macro's share is 12.6 mV.

Clocking
--------

=============  =========  ==============================================================
Clock          Frequency  Use
=============  =========  ==============================================================
``clk``        1.0 GHz    compute pipeline (1.2 GHz in the speed grade), line buffer, pass-through, crossing's compute side
``ring_clk``   100 MHz    ring node, registers, crossing's ring side, asynchronous to ``clk``
scan shift     100 MHz    both clocks in mode ``shift``
=============  =========  ==============================================================

``clk`` enters at mid south and is distributed by a planned tree on the upper signal layers. Insertion
delay is at most 350 ps and skew at most 80 ps over the macro's registers, measured from the macro's
``clk`` pin. The pair's own clock split is balanced and reported apart. ``ring_clk`` also enters on the
south edge and has its own tree.

Duty cycle
~~~~~~~~~~

``clk`` must be high for at least 475 ps and low for at least 475 ps at the pin, a duty cycle between
47.5% and 52.5%. The falling-edge SRAM input registers make two kinds of half-cycle path, rise to fall
into them and fall to rise from them to the macros. The constraints add the 25 ps of allowed duty error
to these paths as extra setup and hold uncertainty, so a half-cycle path has 500 - 30 - 25 = 445 ps for
clock to output, wire and the SRAM's 50 ps setup. Distortion inside the tree is timed directly, because
rise and fall arrivals are propagated apart. The Liberty models must carry a minimum pulse width of
475 ps on ``clk``, high and low: the view script raises the model's own arc, which the registers
alone set near 100 ps, to that limit. The figures scale with the period in the speed grade.

Crossings
~~~~~~~~~

Every signal between ``clk`` and ``ring_clk`` is one of: the request, acknowledge, need and
protocol-error level, each through a two-stage ``dof_sync``, or the 18-bit transfer register, which is
held stable while the request is high. The transfer register is loaded one ``ring_clk`` period before
the request rises. The crossing paths are bounded with ``set_max_delay`` at one ``clk`` period
(1,000 ps, or 833 ps in the speed grade), so the transfer bits settle long before the compute side copies them.

On the ECO 1 levels and the low-power derivative, protocol errors cross as pulses of the error level
(``fixes/protocol_error/rtl.patch``), 14 ``clk`` cycles high with gaps of at least 14 low, so one
pulse and its gap take 28 cycles. The ring side flags each rise of the synchronized level. Both levels
last longer than a ``ring_clk`` period at either grade (14 ns, or 11.7 ns at 1.2 GHz), so the first
stage samples each of them at least once and no rise is lost. From a rise of the level the flag is set
within three ``ring_clk`` edges, and within four when the first stage resolves late, so within 40 ns.
An error detected while the pulse counter is idle starts a pulse one cycle later. An error detected in
the first 20 cycles of a pulse and its gap is carried by that pulse, whose rise is flagged at least 20
ns after it, so after the error. An error in the last 8 cycles waits for the next pulse, at most 8
cycles, which bounds every error's path to the flag at 1 + 8 + 40 = 49 ns at 1.0 GHz (47.5 ns at 1.2
GHz), within five ``ring_clk`` periods. A W1C of ``STATUS`` bit 1 can clear the flag only at least 30
ns after the rise that set it, when that pulse and its gap are over, so an error after the W1C starts
a pulse of its own. A rise absorbed by a ring reset reached the edge detector no later than the last
edge in reset, at least 20 ns after it rose, so an error after the domain leaves reset starts its own
pulse or waits at most 8 cycles for one. A compute reset clears the counter, the level and a waiting
error, which can lose an error detected up to 8 + 14 = 22 cycles before it, and only ever lowers the
level, so it never sets the flag.

After a compute reset the set arrives as the answer, and ``pix_in_ready`` rises once it is active.
Times below count from the later release of the two resets and allow each synchronizer one late
resolution. With no transfer in flight, need rises at most four ``clk`` cycles after the release of
``rst_n``, three for the reset synchronizer and one to load. The ring side sees it within three
``ring_clk`` edges, launches the answer on the next edge and raises the request on the one after, at
most 50 ns after need rose. The compute side sees the request within three ``clk`` cycles, copies the
set and acknowledges in the next, and ``pix_in_ready`` rises two cycles later. The total of 50 ns and
10 ``clk`` cycles is at most 6 ``ring_clk`` periods at either grade. A transfer launched up to the
release must first finish its four-phase handshake. Its request rises one ``ring_clk`` period after
the launch and is copied and acknowledged within four ``clk`` cycles of the later of that rise and the
end of the compute reset. The ring side drops the request within 40 ns of the acknowledge, the compute
side drops the acknowledge within four cycles of that, and need rises one cycle later. Need and the low
acknowledge then reach the ring side as above. The worst case is 100 ns and 18 ``clk`` cycles, at most
12 ``ring_clk`` periods. After a ring reset released later, the ring side waits for the low
acknowledge, which takes no longer.

Both resets are synchronized in their own domain for assertion and release, because ASAP7 scan
flip-flops have no asynchronous reset. Clocks must run during reset.

Synchronizers at 1.2 GHz
^^^^^^^^^^^^^^^^^^^^^^^^

Two stages still hold in the 1.2 GHz grade. The shorter period takes 167 ps from the time in which
the first stage of a ``clk`` synchronizer must resolve, and the time left is still at least 56 times
the stage's resolution time constant.

The time constant tau and the aperture T0 of the first-stage cells were fitted at SS (0.63 V, 100 C)
by ``scripts/sync_resolution.py``. The script simulates the PDK's extracted cell netlist with the
inverter, wire and second stage that the first stage drives in the layout, and fits the
clock-to-output delay against the offset of the data edge from the capture boundary, over offsets
from 10^-14 s down to about 10^-18 s. T0 counts both sides of the boundary. ``SDFHx1_ASAP7_75t_L``,
the first stage of the request, acknowledge, need and error synchronizers, has tau = 12.4 ps and
T0 = 3.1 ps with the script's default options, which describe the request synchronizer's load.
``SDFHx1_ASAP7_75t_SL``, the first stage of both reset synchronizers, has tau = 10.2 ps and
T0 = 2.4 ps with ``--cell SDFHx1_ASAP7_75t_SL --next SDFHx4_ASAP7_75t_SL --wire-res 383 --wire-cap
1.27 --extra-cap 0.54``. After the falling edge the slave latch holds any level that is still
unresolved. A run with the clock falling 80 ps after the sampling edge (``--high 80 --fit-from
1e-3``) gives the slave latch a tau of 10.6 ps (LVT) and 8.3 ps (SLVT). Both are below the
figures above, which are therefore used for the whole resolution time. At TT (0.7 V, 25 C) the LVT
cell has a tau of 7.6 ps.

The resolution time t_r is the setup slack from the first stage to the second in the sign-off timing
of the signed-off layout (run *Speed grade at 1.2 GHz*, run B, mode ``func``, SS). It therefore
allows for the clock-to-output delay, the inverter and wire between the stages, the setup time, the
uncertainty and the derate. At 1.0 GHz the same paths have 167 ps more. The MTBF of a synchronizer
is exp(t_r / tau) / (T0 x f_clk x f_data). The request changes at most twice per commit, and a
commit takes a three-byte ring packet of 30 ns, so f_data is at most 66.7 MHz. A reset input is
taken to change at 20 MHz, as if a reset of the minimum 50 ns came every 100 ns. The ring-side rows
use the same bounds, and f_clk / 14 for the error level, which changes at most once in 14 ``clk`` cycles
(f_clk / 16 on the levels of release 1.1, whose level stays high for 31 cycles after an error).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Synchronizer
     - Clock
     - t_r at 1.0 GHz (ps)
     - t_r at 1.2 GHz (ps)
     - MTBF at 1.0 GHz (years)
     - MTBF at 1.2 GHz (years)
   * - ``u_cfg_cdc.u_req_sync``
     - ``clk``
     - 858.6
     - 691.6
     - 2 x 10^17
     - 2 x 10^11
   * - ``u_rst_sync``
     - ``clk``
     - 870.5
     - 703.5
     - 6 x 10^24
     - 4 x 10^17
   * - ``u_cfg_cdc.u_ack_sync``, ``u_cfg_cdc.u_need_sync``, ``u_cfg_cdc.u_error_sync``,
       ``u_ring_rst_sync``
     - ``ring_clk``
     - 9,792 to 9,862
     - 9,792 to 9,862
     - over 10^300
     - over 10^300

For an MTBF of 1,000 years the request synchronizer needs 453 ps at 1.2 GHz, and its 691.6 ps would
still give 1,000 years with a tau of up to 19 ps.

These figures rest on one corner and a simulated cell. The cell netlist carries the PDK's own
extracted parasitics, but no mismatch or supply noise, and the routed wire is lumped into one
resistor and one capacitor. The fit covers delays up to 235 ps and is extrapolated to the full
resolution time. The FF corner and mismatch were not simulated, and the ring-side stages were not
simulated with their own loads.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Budget
   * - Pass-through bus, pin to register and register to pin
     - 500 ps outside, 470 ps inside after 30 ps uncertainty
   * - Pixel streams
     - 350 ps outside, 620 ps inside
   * - Ring
     - 4 ns outside, at 100 MHz
   * - Setup and hold uncertainty
     - 30 ps and 8 ps, hold met at SS and FF
   * - Half-cycle paths on ``clk``
     - a further 25 ps of setup and hold uncertainty for the duty cycle
   * - Clock insertion and skew
     - 350 ps and 80 ps from the macro's ``clk`` pin
   * - SLVT share
     - at most 35% of cells
   * - Static IR drop
     - 2% per rail inside the macro, 1% at the pair

Port budgets count from the mean clock arrival at the port registers, so clock insertion is not part of
them. The flat timing of the pair checks the real boundary paths, including insertion, at all three
corners. The bus crossing cannot be pipelined, because the scaler's schedule counts on exactly one
cycle per instance.

The SRAM has one timing view for every corner, so its delays are derated by 10% instead of 5%.
Figures of paths through the SRAMs rest on that view and are estimates.

Fanout limit
~~~~~~~~~~~~

Every net is limited to a fanout of 10 in both speed grades, because the limit rests on slews alone.
It is derived from the slew limit of 320 ps that the kit's SS Liberty sets on every standard-cell
input pin, taken at 256 ps, the target to which the flow repairs slew. The constraints set no slew
limit of their own. The weakest driver that the flow can leave on a high-fanout net is an x1 cell,
since the smaller cells are barred. Each load counts its input pin and 2.5 um of wire at the flow's
estimate of 0.173 fF/um. That length is the 90th percentile of routed wire per load on nets of 16
to 31 loads in the 1.0 GHz layout. On its radius-bin, coefficient and scan-enable nets the extracted
wire capacitance came out 8% to 20% below the estimate. The driver's own input is taken at 256 ps
too, so that a tree of such nets stays within the target. The table is printed by ``scripts/fanout_limit.py`` from the SS Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 24 16 22 12 13 13

   * - Net class
     - Weakest driver
     - Heaviest load
     - Load per fanout (fF)
     - Fanout at 320 ps
     - Fanout at 256 ps
   * - Radius bin and coefficient select
     - ``INVx1``
     - ``INVx1`` input
     - 1.03
     - 21
     - 17
   * - Clock-gate enable
     - ``NOR2x1``
     - ``INVx1`` input
     - 1.03
     - 22
     - 17
   * - Scan enable
     - ``INVx1``
     - SE of ``SDFLx1``
     - 1.76
     - 12
     - 10

The scan enable sets the limit, because the SE pin of a falling-edge scan flip-flop (1.32 fF) is the
heaviest of these loads. A scan-enable net is constant in both timing modes, so timing reports leave it
out, and the flow repairs its tree with the case analysis lifted. Clock nets are held to the same
limit, so each leaf buffer of the clock tree drives at most 10 sinks.

Timing exceptions
~~~~~~~~~~~~~~~~~

No multicycle path is used. The constraints hold the following exceptions.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Exception
     - Mode
     - Reason
   * - Maximum delay of one ``clk`` period (1,000 ps) between ``clk`` and ``ring_clk``, no hold check
     - both
     - Every crossing is a synchronized handshake or the transfer register held under it (see
       Crossings).
   * - Maximum delay of the port budget plus one ``clk`` period from ``rst_n`` and ``ring_rst_n``,
       no hold check
     - both
     - Each reset is asynchronous and feeds only the two-stage reset synchronizer of its own domain,
       so it is bounded rather than timed to its clock.
   * - Setup check cut from ``scan_in[*]``
     - ``func``
     - ``scan_en`` is held at 0, so every scan flip-flop takes D. The cells' Liberty also has a setup
       check on SI without a condition, which the case analysis leaves in place. The hold check of
       these paths stays, and mode ``shift`` times them in full.

Speed grade
-----------

The macro is also built as a 1.2 GHz speed grade, ``milkweed_dof_1200mhz``, for the ISP's faster bin.
It is the RTL of release 1.0, with the same function, outline, pin order, pin and routing layers and
power grid, so it drops into the same row. Its Verilog top is still ``milkweed_dof``, and its pair of
two abutted copies, ``milkweed_dof_1200mhz_pair``, is still ``milkweed_dof_pair``. Each grade is a
sign-off level of its own. At one pixel every three cycles the grade filters 400 Mpx/s.

The constraints take the functional period of ``clk`` from the grade and derive every figure that
follows from it. The table gives both grades at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Rule
     - 1.0 GHz
     - 1.2 GHz
   * - ``clk`` period
     -
     - 1,000 ps
     - 833 ps
   * - ``clk`` high and low, each at least
     - 47.5% of the period
     - 475 ps
     - 395.7 ps
   * - Duty error on half-cycle paths
     - 2.5% of the period
     - 25 ps
     - 20.8 ps
   * - Half-cycle path: clock to output, wire and SRAM setup
     - half period less both
     - 445 ps
     - 365.7 ps
   * - Pass-through bus, outside and inside
     - half the period
     - 500 / 470 ps
     - 416.5 / 386.5 ps
   * - Pixel streams and the other ``clk`` ports, outside and inside
     - 35% of the period
     - 350 / 620 ps
     - 291.55 / 511.45 ps
   * - Ring ports, and every port in mode ``shift``
     -
     - 4 ns
     - 4 ns
   * - Bound of the ``clk`` and ``ring_clk`` crossings
     - one period
     - 1,000 ps
     - 833 ps
   * - Bound from ``rst_n`` to its synchronizer
     - pixel budget and one period
     - 1,350 ps
     - 1,124.55 ps
   * - Bound from ``ring_rst_n`` to its synchronizer
     - ring budget and one period
     - 5,000 ps
     - 4,833 ps

The bus budget is half the period because the driving register of the bus sits in the abutted twin,
which takes the other half. The pixel and other compute-clock ports keep the share of the period that
they have at 1.0 GHz. Uncertainty (30 ps setup, 8 ps hold), the clock insertion and skew limits
(350 ps and 80 ps), the SLVT share, the IR-drop shares and the routing layers are those of release
1.0, because the ISP balances the row against the insertion and skew limits whatever the clock. The
fanout limit is the same in both grades. Scan shift stays at 100 MHz and ``ring_clk`` at 100 MHz.

The grade's settings stand together in one file of the flow, by stage. It sets only the period for
the constraints, because every stage met its targets at the grade's period with the settings of
release 1.0 (run *Speed grade at 1.2 GHz*). The floorplan keeps the core fixed at RTL freeze in both
grades, so that the die is again the 259.2 um square. The hand-off views of the grade carry
the grade in their title lines and library names, and its pin-order file must equal release 1.0's in
every line after the title.

ECO 1: one-sided blur
---------------------

Release 1.2 adds one setting, ``above_only``, to both released grades. With it set, only pixels whose
depth code is at or above the focus are blurred. The levels ``milkweed_dof_eco1`` and
``milkweed_dof_1200mhz_eco1`` carry the change, each with its pair (``milkweed_dof_eco1_pair`` and
``milkweed_dof_1200mhz_eco1_pair``). They also carry the protocol-error crossing of section
Crossings. The levels of releases 1.0 and 1.1 keep their RTL, scripts and databases and have neither.

Function
~~~~~~~~

CONTROL (0x03) gains bit 1, ``above_only``, read-write, staged and reset to 0. REVISION (0x06) is new
and reads 0x01. The released macros read 0 at 0x06 like at every unlisted address, so software can
tell them apart. The radius bin of the section *Radius-bin map* becomes 0 when bypass is set, or when
``above_only`` is set and depth < focus. Otherwise it is unchanged. ``above_only`` travels with focus,
strength and bypass through every copy of the settings (staged, committed, the transfer register, the
compute side's copy, its holding set and its active set), so the commit, answer and stripe rules of
*milkweed-dof interface* hold for it unchanged, and a stripe never mixes old and new values. The
coefficient tables and the arithmetic do not change.

The RTL change stands as a patch in ``eco/eco1/rtl.patch``, together with the patches of the model,
its vector generator and the testbench. ``make eco-src`` applies them, in the order of
``eco/eco1/series``, to a copy of the frozen sources in ``build/eco1/src``, and then the RTL and
testbench patches of the protocol-error crossing in ``fixes/protocol_error``.

Method
~~~~~~

Each ECO level is built from the patched sources through the whole flow of its grade
(``make ECO=eco1`` and ``make GRADE=1200mhz ECO=eco1``). The floorplan keeps the outline, the pins
and their order, the supply grid and the SRAM placement of its grade, so the level drops into the row
of release 1.0. Synthesis, placement, the clock tree and routing are the grade's, and the level's
timing models, netlists and parasitics are its own.

Each ECO level keeps the limits of the level it starts from, and its pin-order file must equal release
1.0's in every line after the title.

Low-power derivative
--------------------

Release 1.3 adds ``milkweed_dof_lp``, a derivative of the 1.0 GHz macro that spends less power on
the same work. Its function, ports, pin order, outline, SRAMs, power grid and period are those of
``milkweed_dof``, so it drops into the same row, and every limit of ``milkweed_dof`` holds for it.
Its pair of two abutted copies is ``milkweed_dof_lp_pair``. It does not carry ECO 1, because the
locked testbench does not know ``above_only``. It carries the protocol-error crossing of section
Crossings. The levels of release 1.1 keep their RTL, scripts, settings and layouts, and ``make
signoff`` compares their layout and view files with the committed sums in
``runs/released_layout.sha256``.

Targets
~~~~~~~

On the workload of the locked testbench (``test=workload``, 23,590 cycles at 1.0 GHz), at TT:

* ``power_mw`` at most 70.0 mW, 17.0 mW under the release's 86.99 mW
* the standard cells, ``power_mw - macro_power_mw``, at most 25.3 mW, 3.0 mW under the release's 28.3 mW

The SRAMs count as their model's power plus 3 mW each. Their model charges 1.345 pJ on every rise
and fall of the clock pin, chip enable or not, and no silicon figure stands behind it, so every SRAM
figure here, and the totals, are estimates. The standard-cell figures rest on the kit's own models.

Every figure is also given over the full-rate window of the same run, from the first pixel of input
line RMAX of the first stripe to its last pixel (4,281.5 to 8,118.5 ns, ``make power-window``). The
workload is two stripes of ten lines, so fill and drain take about a third of it, against under 1% in
the ISP's stripes of 1,080 lines. A measure that saves only while the pipeline is idle counts on the
workload and hardly in use, so the measures are ranked by their full-rate saving.

Baseline
~~~~~~~~

Release 1.1's layout of ``milkweed_dof`` (run *Power recovery*, sign-off's power check):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Workload, mW
     - Full rate, mW
   * - SRAMs, 3 mW each
     - 30.00
     - 30.00
   * - SRAMs, model (clock pins 26.9)
     - 28.68
     - 28.91
   * - Clock tree and gates
     - 5.09
     - 5.39
   * - Registers
     - 11.30
     - 13.18
   * - Combinational
     - 11.92
     - 16.87
   * - Total
     - 86.99
     - 94.36

Each SRAM is read once for every output pixel and one of them is written once for every input pixel,
so a pixel takes ten reads and one write. The reads and writes fall on 23% of the workload's cycles
and on 37% at full rate, but the clock of every SRAM ran in every cycle. Of the 9,224 registers,
5,660 were clocked in every cycle (9.58 of the 11.30 mW), among them the data stages of both filter
passes, which run on in every idle cycle. The clock tree's 977 leaf buffers took 4.09 mW and its upper
levels 0.81 mW.

Measures
~~~~~~~~

Each estimate was made from the baseline's instance report before the measure was built. The
measured saving is the change of the classes and units that the measure touches, in the derivative's
routed layout against the baseline.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Measure
     - Estimate, workload
     - Estimate, full rate
     - Measured, workload
     - Measured, full rate
     - Basis of the estimate
   * - SRAM clock gate
     - 15.1
     - 8.1
     - 15.17
     - 8.89
     - 26.9 mW of clock pins, 44% of edges kept (70% at full rate)
   * - Output FIFO entries gated
     - 0.35
     - 0.35
     - 0.31
     - 0.31
     - 272 registers written once in eight pixels
   * - Clock tree for power, downsizing
     - 1.1
     - 1.1
     - 0.23
     - not run
     - a fifth of the leaf power, 3% of the combinational
   * - Filter data stages gated
     - 2.4
     - 0
     - 1.70
     - 0.45
     - 4,270 registers and their leaves idle in 37% of the cycles
   * - Tap colour selects gated
     - 0.3
     - 0
     - 0.25
     - 0.02
     - 640 registers idle in 37% of the cycles

The filter and select figures are their registers alone. The clock tree as a whole fell from 5.09
to 4.13 mW on the workload, as the leaves behind the new gates idle, and rose from 5.39 to 5.46 mW at
full rate, where the gates add cells and the tree has 1,056 leaves against 977. The clock tree for
power and the downsizing were judged against the derivative's first layout, which had the RTL
measures alone (68.65 mW, standard cells 25.07 mW), and were not run over the window on their own.
The derivative's layout (run *Power recovery*) gives 68.43 mW on the workload, of which the
standard cells take 24.82 mW, and 84.61 mW at full rate, of which they take 34.53 mW.

Operand isolation of the filters' multipliers was not built. At full rate every multiplier input
carries a colour that is kept, and the discarded results of lines 0 to 4 fall in fill, so its
full-rate figure is zero.

Clock gating
~~~~~~~~~~~~

Every new gate is a ``dof_clock_gate`` instance. Its enable is ORed with its domain's synchronized
reset, because the registers have synchronous resets and must see the edges of a reset, and its test
pin takes ``scan_en``, so every gated register shifts.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Gate
     - Clocks
     - Enable, besides the reset
   * - ``u_sram_gate``, one an SRAM
     - the SRAM's clock pin
     - the bank's read (``read_rise``), the edge after it (``read_capture``), or this SRAM's
       write (``write_rise``)
   * - ``u_stage_gate`` in ``u_vfilt``
     - the four data stages, ``col_sum`` and the colour and marker stages
     - ``tap_valid`` or any stage valid
   * - ``u_stage_gate`` in ``u_hfilt``
     - colour select, digits, products, sums and ``row_data``
     - any colour phase in flight, or ``row_valid``
   * - ``u_window_gate`` in ``u_hfilt``
     - the eleven-pixel window
     - ``pixel_valid``
   * - ``u_select_gate``, one an SRAM
     - ``selected``
     - any colour selected, or the cycle after the last
   * - ``u_entry_gate``, one an entry
     - an entry of the output FIFO
     - a write to that entry

The SRAM's clock keeps the edge after each read, because the testbench's SRAM model flags a macro
that is selected on the edge after a read, and it must see that edge unselected. The SRAM's inputs
are still launched on the falling edge of the free clock, and the enable comes from rising-edge
registers a cycle ahead, so its gate has a full cycle of setup. The data stages of the filters hold
only where nothing downstream reads them, and ``selected`` takes the zero after the last colour as
before, so the outputs equal the released macro's in every cycle.

RTL and flow
~~~~~~~~~~~~

The derivative's RTL is the patch ``derivatives/lp/rtl.patch``, which make applies, in the order of
``derivatives/lp/series``, to a copy of the frozen RTL and testbench in ``build/lp/src`` (``make
DERIVATIVE=lp derivative-src``), followed by the RTL and testbench patches of
``fixes/protocol_error``. Its file list, synthesis, equivalence reference and hand-off RTL come from
that copy. ``make DERIVATIVE=lp`` builds it with the settings of ``flow/derivatives/lp.mk`` and the
stage scripts in ``flow/derivatives/lp``, which replace two of the released ones:

* ``cts.tcl`` places each clock gate at the centre of the registers that it clocks, and builds the
  tree with BUFx4f leaves and a slew aim of 60 ps at SS, within the fanout limit of 10.
* ``recover.tcl``, a stage of its own after routing, downsizes cells on paths with slack while
  keeping 50 ps of setup at SS, repairs hold at FF, and routes the changed nets again. Threshold
  voltages are not swapped, because the cells' leakage at TT is 0.11 mW.

Test
----

The design is full scan with 17 chains. Chains 0 to 15 hold the ``clk`` flip-flops and chain 16 the
``ring_clk`` flip-flops. In the run *Placement at RMAX 5* the netlist has 9,224 flip-flops, so chains 0
to 15 hold 570 or 571 each and chain 16 holds 89. No chain mixes clocks, and no chain ends on the
first stage of a synchronizer. Falling-edge flip-flops stand ahead of rising-edge ones in their chains,
so the chains need no lock-up latch. ``scan_in[k]`` and ``scan_out[k]`` are chain k. ``scan_en`` is
distributed by a buffer tree and drives the SE pin of every clock gate, so gated registers shift. In
mode ``shift`` both clocks run at 100 MHz.

Sizing parameter
----------------

``RMAX`` sets the maximum radius in pixels. It is a parameter of every module, allowed from 3 to 5 and
set to 5. It sets the overlap columns (RMAX per side), the minimum stripe width (2 x RMAX + 1), the
number of bins (4 x RMAX + 1), the SRAM count (2 x RMAX), the number of SRAM columns (RMAX), the drain
length and the ID register. The throughput does not depend on it.

RMAX is chosen by trial synthesis at RMAX = 3, 4 and 5, as the value whose cell count comes nearest
the estimate of 50,000 cells.

======  ====================  ======================
RMAX    Cells                 Flip-flops
======  ====================  ======================
3       28,162                6,150
4       34,707                7,327
5       41,849                8,520
======  ====================  ======================

RMAX = 5 comes nearest and is chosen (run record *Trial synthesis at RMAX 3, 4 and 5*). Its count
is 16% under the estimate, and no logic is added to reach it. The RTL was then re-pipelined for the
filter products, and its netlist has 47,134 cells and 9,224 flip-flops (run *Placement at RMAX 5*).
The fanout limit of release 1.1 added buffers, and synthesis now gives 51,643 cells at 1.0 GHz and
51,567 at 1.2 GHz (run *Release 1.1*), about 3% over the estimate.
Sizes elsewhere in this document are given for RMAX = 5 where they depend on it.

=========================  =============
Size at RMAX = 5           Value
=========================  =============
overlap columns            5 per side
minimum stripe width       11
radius bins                21 (0 to 20)
row-pass window            11 taps
column-pass rows           11 taps
SRAMs                      10
SRAM columns               5
drain                      min(L, 5) lines
ID register                0xD5
=========================  =============

Verification
------------

The reference model (``model/dof_model.py``) defines every width and rounding, and the testbench
``tb/milkweed_dof_tb.sv`` compares every output pixel and marker with vectors that
``model/gen_vectors.py`` writes from it. Its twelve runs cover full-rate streaming, random stalls,
the drain under backpressure, stripes of 1 to 11 lines, bin edges and clamps, SRAM rewrites, commits
inside a frame, protocol errors, each reset in every phase of the configuration handshake, the ring
node, and the marks of pixels that wait for a credit (``test=classify``). The pair bench ``tb/milkweed_dof_pair_tb.sv`` checks the bus latency of two cycles, a reset
of the west copy in mid-traffic, a reset of the east copy inside a frame whose new set was committed
after the frame start, filtering work with stalls, drains and short stripes on each copy in turn,
and both ring nodes.

The sign-off command measures coverage and mutants. The mutants that survived the benches are listed
below with a check that catches each or a proof that it changes no port, where one exists. The
proofs run on the RTL from the compute reset and from any power-up state. The configuration
crossing, the SRAMs and the clock gates are cut out, and their outputs are free in every cycle. No
register behind a clock gate is left in any proof's model, because the proof runner stops with an
error on a register clocked from a free signal. Each proof shows, for the unchanged RTL, that the
registers through which the mutation acts are never read while they differ from the original's. That
these registers are the only path from the mutated term to a port follows from the RTL by
inspection. Each proof has a stricter task that fails, which shows that the property can fail, and a
task that covers the case in question.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Mutant
     - Level
     - Answer
   * - ``class_keep`` stuck at 1 in the issue term of ``dof_input``
     - macro
     - Proved (task ``class_keep``). A pixel outside a stripe is issued instead of dropped and
       shifts the row window and the bin chain. Every slot pixel finds the last ten shifts free of
       such pixels, and none shifts during the three samples of a slot pixel.
   * - The phase term of ``row_valid`` stuck at 1 in ``dof_hfilt``
     - macro
     - Proved (task ``row_valid``). The red capture registers also load in idle cycles. No SRAM
       write, and no red sample of the live row that a tap selects, reads them after such a load.
   * - Bit 2 of ``tap_seen`` stuck at 1 in the top-edge term of tap 5 of ``dof_input``
     - pair
     - Proved (task ``tap_seen``). ``tap_sel`` differs while one to three lines of a stripe have
       been seen, and the line buffer never takes a differing ``tap_sel`` on an output slot.
   * - The chip enable of an SRAM stuck at 1
     - pair
     - Caught by every run of both benches (``test=east_reset`` in the sign-off draw). The SRAM
       model fails a run in which a macro is selected on the edge after a read, which the schedule
       of the line buffer never does.
   * - ``classify`` inverted as the load condition of ``class_marks`` in ``dof_input``
     - 1.2 GHz macro, until release 1.2
     - Caught at both periods by ``test=classify``. Only a pixel that waits for a credit picks up
       wrong marks, and in ``test=stalls +seed=1`` a waiting pixel fell on a marked column at
       1.0 GHz only, because the random waits are drawn per ``clk`` cycle while the stripes start
       after ring transfers. ``test=classify`` holds the output so that every producing pixel waits,
       and fails if no line end or stripe start waited (record *Classify mutant*).
   * - ``copy`` inverted as the load condition of ``copy_above_only`` in ``dof_cfg_cdc``
     - ECO 1 macros
     - Proved (``make eco-proofs``, task ``prove``). With the mutation the copy register takes
       ``xfer_above_only`` in every cycle but the copy cycle, so at ``cfg_new`` it holds the value of
       the cycle before the copy. ``xfer_above_only`` loads only at a launch, at least one
       ``ring_clk`` period before ``req`` rises and two synchronizer stages before the copy, so both
       registers agree at every ``cfg_new``. The proof runs from any power-up state once the compute
       reset has been asserted, under the clock and reset conditions of the ``answered`` proof. With
       ``ring_clk`` as fast as ``clk`` the mutant differs (task ``strict``), and task ``reach`` finds a
       ``cfg_new`` that sets ``above_only``. That ``cfg_above_only`` is the only reader of
       ``copy_above_only`` follows from the RTL by inspection.
   * - ``pixel_issue`` inverted as the load condition of ``distance`` in ``dof_input``
     - ECO 1 pairs (``u_pipe1``)
     - Proved (``make eco-proofs``, task ``prove`` of ``tests/mutants/eco_distance_window.sby``). With
       the mutation ``distance`` loads in every cycle but the issue cycle, so after an issue it holds
       the depth gap of the cycle before. The proof shows that an issue never follows an accept, a
       settings load or another issue by one cycle, because the crossing answers only while
       ``cfg_ready`` is low and so before any pixel is accepted. It takes the crossing and the input
       stage with ``ring_clk`` as fast as ``clk`` and resets of one edge. With the answer flags of
       the input stage free, the mutated register differs where it is read (task ``strict``), and
       task ``reach`` finds an issue three cycles after an answer. That the partial products are the
       only reader of ``distance`` follows from the RTL by inspection (record *ECO pair mutant*).

The proofs run from the project root as ``sby -f -d build/formal/NAME
tests/mutants/mutant_observers.sby NAME``, with NAME the task, and the mutations are kept as patches
in ``tests/mutants/``. The prover runs without its anytime schedule, which the proof runner turns on
by default and which times out each frame by the wall clock. With that schedule, task ``tap_seen``
passed in one run and was stopped undecided after 30 minutes in another, on the same model. Without
it, every proof does the same work in each run, and each task is stopped as failed after 30 minutes. The equivalence checker was tried first (``tools/eq_mutants.sh``, which proves
the synthesized netlist equal to the mutated RTL). It found no relation between the registers of
``class_keep`` and ``tap_seen`` within its budget, and it reports the write data that ``row_valid``
changes in idle cycles as a difference, because it compares the SRAMs at their pins.

Two further weaknesses are known:

* The ``answered`` flag of the configuration crossing decides a launch only in a cycle in which the
  ring side is idle, sees need high and has already answered since need rose. A proof (``sby -f -d
  build/formal/answered tests/mutants/answered_window.sby prove``) shows that this cycle never comes
  from any power-up state, with ``ring_clk`` at most an eighth of the ``clk`` frequency at any
  phase, while each reset is held for at least five ``ring_clk`` edges. Task ``reach`` finds an
  answer under the same conditions, and with a reset of one edge (task ``short_reset``) the cycle is
  reached. No bench run can therefore reach it, and the benches pass with the flag taken out.
* The SRAM model has a typical timing view only, and its power is counted at 3 mW. Timing figures on
  paths through the SRAM and the IR-drop figures are estimates.

Own checks outside the sign-off command cover the scan shift through every chain (``make
scan-shift``), a four-state reset simulation of the RTL and netlist (``make xprop``), the SLVT share
(``make slvt``), clock insertion and skew at each corner (``make clock-tree``), the floorplan and
scan targets (``make check-floorplan``), the pair's boundary timing, models against flat
(``make pair-timing``), the fanout of every net that sign-off does not time, which is the
``scan_en`` tree and the tie nets (``make fanout-check`` and ``make pair-fanout-check``, limit 10),
and a proof of each macro level's final netlist against its RTL by the team's equivalence check
(``make eq-final``). Sign-off's own equivalence of a final netlist leaves one compare point
(``u_vfilt.sum_a[31]``) to random simulation, which this proof covers. Each check was seen to fail
on a deliberately broken input.

The ECO levels run the bench of the patched copy, whose twelve runs add the ``above_only`` cases to
the released ones: CONTROL bit 1 written and read back, REVISION, the edge stripes at depth = focus -
1, focus and focus + 1 with ``above_only`` and bypass in each combination, commits of ``above_only``
around frame starts with a sweep over every cycle, CONTROL written between a commit and its launch,
the answer after a compute reset, and each reset in each cycle of a transfer with the bit set.

CONTROL written between a commit and its launch is a staged write after a commit, which has no effect
on that commit (*milkweed-dof interface*, Requests that meet). ``test=commit_frame`` writes it in two
windows. In the first, a second commit follows the first by three ``ring_clk`` cycles and waits behind
its transfer, and the CONTROL write follows three cycles later. The first transfer's handshake keeps the
ring side busy for at least five cycles after its request rises, two synchronizer stages each way, so
the write lands before the waiting commit is launched. This runs three times: the write clears
``above_only`` and sets bypass, sets ``above_only``, and clears bypass and sets ``above_only``. In the
second window the transfer is held by a compute reset, and the write lands before the answer that
follows the release. Each time the stripe after the commit takes the committed set, CONTROL reads the
value written, and that value applies only at the next commit. Sign-off allows a bench twelve runs, so
the case extends ``test=commit_frame`` rather than adding a run.

``make eco-mutants`` applies 18 mutants of the new bits and of the zero-force term
(``eco/eco1/mutants``) and fails unless the ECO bench kills each one. One of them,
``transfer_from_staged``, loads the transfer register's ``above_only`` from the staged set instead of
the committed set. It passes every run of the ECO bench of release 1.2 and is killed only by the
CONTROL writes of ``test=commit_frame``, by each window alone. That kill also shows that the writes land
before the launch. In release 1.3.1 all 18 were killed at both periods. Known gaps of the ECO bench: the reset value of the committed and transfer copies of
``above_only`` cannot be seen (the reset set has strength 0), and ``>`` in place of ``>=`` in the depth
comparison gives the same bins, so no test can tell them apart.

The ECO levels and the low-power derivative also carry the bench patch of the protocol-error crossing
(``fixes/protocol_error/tb.patch``). In the macro bench ``test=protocol`` goes on, after the locked
protocol cases, with two bursts of 1,200 pixels without ``pix_in_sos`` after a closed stripe, one
accepted every three cycles, each pixel a protocol error. In the first a W1C of ``STATUS`` bit 1
comes about 30 ``ring_clk`` periods into the burst, in the second a ring reset of the minimum length,
and twelve ``STATUS`` reads follow back to back. The bench times each read at the edge on which the
node takes its byte 2 and the W1C at the edge on which it executes, counts from the first error
accepted after the W1C or after the ring domain leaves reset, and fails on any read at least five
``ring_clk`` periods later that shows bit 1 clear, and when fewer than ten of the twelve reads lie
outside that window. The second burst also checks that errors which all arrive while the ring domain
is in reset, ten periods and more before its release, leave the flag clear. A compute reset then
follows, after which the flag must stay clear, also through a pixel without ``pix_in_sos`` before the
first stripe, and be set by the first error after a stripe. The pair bench has the
same two bursts as ``test=error_w1c`` and ``test=error_ring_reset`` into the west copy, and checks
that the east copy's flag stays clear. Each of these runs fails on the unmended RTL and passes on the
mended one (record *Protocol-error crossing*).

``make fix-mutants`` applies four mutants of the mend (``fixes/protocol_error/mutants``) to the ECO
copy and runs every run of the ECO bench on each. It kills the level held high through the gap, the
pulse of three cycles and the level raised by a compute reset, and fails because ``no_waiting``
survives: an error in the last 8 cycles of a gap is dropped instead of kept for the next pulse. In a
dense burst the next error comes at most two cycles after the gap ends, so only an isolated error in
that window, just after a ring reset has absorbed the pulse before it, tells the two apart, and no
bench run reaches that phase. The survivor stands in ``tb/pending``.

The ECO pairs run the pair bench of the patched copy (``build/eco1/src/tb/milkweed_dof_pair_tb.sv``),
with the patched vectors and model. It has the five released runs, whose stripes keep ``above_only``
clear, and ``test=one_sided``. That run reads REVISION at both nodes and stages both copies before
either commits, so that each CONTROL write passes the other node on the ring. It sets ``above_only``
in the west copy and clears it in the east copy, and then the other way round, on the same pixels,
focus and strength, so that the copies differ by that bit alone. Both copies' outputs are checked
bit-exact against the patched model. It then clears ``above_only`` in the east copy by a commit made
after its frame start and resets the east copy inside that stripe, after the stripe's first outputs.
The answer makes the cleared set active, while the west copy streams on with ``above_only`` set.

A pair mutant (``eco/eco1/pair_mutants/staged_any_hop.patch``) lets every CONTROL write that passes a
node set that node's ``above_only``, whatever its hop count. It passes every run of the ECO bench and
the five released pair runs, and ``test=one_sided`` kills it. Through the pair bench, every ECO mutant
except ``holding_one_cycle_early``, ``staged_reset_lost`` and ``transfer_from_staged`` is killed, by
``test=one_sided`` alone except the two zero-force mutants that change bins with ``above_only`` clear.
``make eco-mutants`` does not run the pair bench. The pair bench's own mutants run as
``scripts/eco_mutants.sh designs/milkweed_dof_eco1_pair.json eco/eco1/pair_mutants/*.patch``, after
``make eco-src``, and may take the ECO mutants too.

Sign-off's own mutant draw on ``milkweed_dof_eco1_pair`` caught 18 of 20 control mutants with the five
released pair runs and catches 19 of 20 with ``test=one_sided``, which kills ``active_load`` inverted as
the load condition of ``active_above_only`` in ``u_pipe1``. The other control survivor,
``pixel_issue`` inverted as the load condition of ``distance`` in ``u_pipe1``, survives both benches
and is proved to change no port (table above). The full draw catches 29 of 30 both times, and its survivor is ``tap_seen``,
listed above.

The low-power derivative runs the locked bench with the protocol-error runs added
(``fixes/protocol_error/tb.patch``) on its own RTL, with every run bit-exact and throughput 3.000
cycles per pixel, and its sign-off draw catches 30 of 30 mutants and 16 of 20 in
control logic. Two control survivors are those of the released RTL (``class_keep`` and the phase term
of ``row_valid``, proved above on the released RTL, whose logic there the patch does not touch). The
other two are new, in ``select_tail`` of the tap colour select: ``|color_select`` inverted at its
input (SRAM 5) and ``select_tail`` inverted where the gate reads it (SRAM 0). Each holds a colour
select one cycle longer, while ``tap_valid`` is low, and no port shows it. ``make DERIVATIVE=lp
lp-select-check`` binds a check into the line buffer (``tests/lp/select_check.sv``) that holds every
gated select to the value of the free-running one in every cycle, and runs three runs of the locked
bench with it: it passes on the derivative and fails on both mutants (``tests/lp/*.patch``). Sign-off's
mutant runs read a flattened copy of the RTL, in which the bound check finds no line buffer, so the
check stands outside sign-off.

For the mutant at the gate of SRAM 0, ``make DERIVATIVE=lp lp-proofs`` proves that the outputs of the
line buffer never differ from the derivative's while ``tap_valid`` is high (``tests/lp/select_miter.sby``,
task ``read_prove``, unbounded, about 12 minutes). The model holds the derivative's line buffer and a
mutated copy side by side on shared inputs. The SRAMs are cut out, and both copies read the same free
data. The proof script first checks that no register of the copy reads the mutated logic but
``selected`` and the latch of its gate, and then replaces every register of the copy except
``select_tail`` and ``selected`` of the mutated SRAM by the derivative's own. Both copies therefore
power up in one state, except those two registers, which power up free on each side. Nothing is
judged before the compute reset has acted once, and nothing else is assumed. ``tap_valid``,
``tap_color``, ``tap_marks`` and ``tap_bin`` are equal in every cycle, and ``tap_data`` in every cycle
with ``tap_valid`` high. Task ``read_strict`` compares ``tap_data`` in every cycle and fails, and task
``read_reach`` finds a difference followed by a valid cycle in which a tap takes the mutated SRAM's
selection, not zero. The same proof of the mutant at the input of SRAM 5 (task ``input_prove``) was
stopped undecided after 20 minutes, with and without the invariants in the model, so it is not
claimed.

The link from the line buffer to the ports is argued from the RTL. ``tap_data`` is read only by
``u_vfilt``, and every data stage there shifts on the one gated clock of ``u_stage_gate``. A column
sum is taken by ``u_output`` only with ``col_valid`` high, which is ``valid_stage[4]``. That bit was
``tap_valid`` five edges before, and the gate passed each of those edges because ``tap_valid`` or a
stage valid was high. The sum is thus formed from the ``tap_data`` of a cycle with ``tap_valid`` high
and from ``coeff``, which loads only with the first colour of a valid tap. ``u_output`` loads its red
and green samples and its FIFO entries only with ``col_valid``, and the mutations touch no other path
to a port.

In the derivative's pair the draw
catches 28 of 30 and 20 of 20 in control logic. Its survivors are ``tap_seen``, listed above, and a
mutant that holds the test pin of an SRAM clock gate at 0, which acts only in scan shift. ``make
DERIVATIVE=lp lp-gate-check`` answers it with a bench of its own (``tests/lp/gate_check.sv``), which
resets the derivative, drives random traffic into every input and holds ``scan_en`` high for three
windows of 300 cycles. A check bound into every ``dof_clock_gate`` fails any cycle in which the gate
passes no edge while ``scan_en`` is high at the macro's port. With three seeds it passes on the
derivative, where all 52 gates pass every edge and each of the ten SRAM gates is seen with its enable
both low and high, and it fails on the mutant (``tests/lp/sram_gate_test_pin_low.patch``, the test pin
of the gate of SRAM 4). The RTL has no scan chains, so the registers take the random traffic while
``scan_en`` is high. The check stands outside sign-off for the reason given for the select check.
