Closing sign-off
================

The design at RTL freeze, taken from a clean checkout through ``make signoff`` with an empty build
folder, then through the release runs. The checkout was commit ``68e8718``, whose layout inputs are
those of every later commit of this record. The layout is the one of the run *Second sign-off*
again: the macro's picture, the unit table and every figure of ``runs/signoff.csv`` came out
unchanged. The outline now also meets the locked goal of at most 67,200 um2 (67,184.6 um2).

.. image:: closing_signoff.png
   :width: 480

Runs
----

``make signoff SIGNOFF_FLAGS=--record`` at ``68e8718`` rebuilt both levels, the hand-off set and
the pictures, and ran the own checks. Its macro run stopped at once, because a release run cannot
write the record::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile now leaves ``--record`` off the macro's release run (commit ``0d17570``). Without the
macro's report, the pair's ``levels`` check and ``make clock-tree``, which reads the macro's
extracted parasitics, failed in that run. Both sign-off runs were then repeated in the same
checkout, the macro first, and ``make clock-tree`` and ``make pair-timing`` after them.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Verdict
   * - ``signoff run signoff/milkweed_dof.toml --release``
     - clean checkout at ``68e8718``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_pair.toml --record``
     - the same checkout, after the macro's run
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical
   * - ``signoff run signoff/milkweed_dof_pair.toml --release``
     - working tree at ``8a5bf18``, same layouts
     - FAIL on parasitics, slack and electrical, 26 passed
   * - ``signoff run signoff/milkweed_dof.toml --release``
     - working tree at ``2508073``, same layout, before the new SRAM model check
     - PASS, 30 passed

Macro
-----

The release run passes every check, with the figures of the run *Second sign-off* to the last
digit (setup +154.3 ps at SS, hold +5.5 ps at FF, 47,124 cells after synthesis, 85.8 mW on the
workload at TT)::

   PASS  rebuilt      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 136 of the die's 676 windows; --seed draws others
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS milkweed_dof: 30 passed; not applicable: frozen, antenna, levels, faults

The two mutants that survive the benches (``class_keep`` and the ``row_valid`` phase term) are the
ones that ``make proofs`` proves to change no port.

The five worst setup endpoints at SS and the five worst hold endpoints at FF, both in mode ``func``,
from the run's timing tables (``python3 scripts/worst_paths.py .../func/SS/sta.tsv setup`` and
``.../func/FF/sta.tsv hold``):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Class
     - Slack (ps)
   * - ``u_hfilt.coeff[48]$_DFF_P_/QN``
     - ``u_hfilt.product_rows[0][11]$_DFF_P_/D``
     - register to register
     - +154.3
   * - ``u_hfilt.coeff[132]$_DFF_P_/QN``
     - ``u_hfilt.product_rows[1][11]$_DFF_P_/D``
     - register to register
     - +155.3
   * - ``u_hfilt.digit[0][4][3][0]$_DFF_P_/QN``
     - ``u_hfilt.product_rows[0][13]$_DFF_P_/D``
     - register to register
     - +158.1
   * - ``u_vfilt.product_rows[2][153]$_DFF_P_/QN``
     - ``u_vfilt.sum_a[25]$_DFF_P_/D``
     - register to register
     - +158.4
   * - ``u_hfilt.digit[1][1][0][0]$_DFF_P_/QN``
     - ``u_hfilt.product_rows[1][10]$_DFF_P_/D``
     - register to register
     - +161.1

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Class
     - Slack (ps)
   * - ``u_linebuf.g_bank[0].g_sram[1].selected[27]$_DFF_P_/QN``
     - ``u_linebuf.g_bank[0].green_rise[36]$_DFF_P_/SI``
     - scan shift into register
     - +5.5
   * - ``u_linebuf.live_selected[30]$_DFF_P_/QN``
     - ``u_passthru.bus_out_data[125]$_DFF_P_/SI``
     - scan shift into register
     - +8.7
   * - ``u_linebuf.g_bank[0].g_sram[5].selected[54]$_DFF_P_/QN``
     - ``u_linebuf.g_bank[0].g_sram[5].captured[57]$_DFF_P_/SI``
     - scan shift into register
     - +9.1
   * - ``u_linebuf.g_bank[0].g_sram[5].selected[49]$_DFF_P_/QN``
     - ``u_linebuf.g_bank[0].g_sram[5].captured[35]$_DFF_P_/SI``
     - scan shift into register
     - +9.7
   * - ``u_linebuf.g_bank[0].g_sram[3].color_select[2]$_DFF_P_/QN``
     - ``u_linebuf.g_bank[0].green_rise[39]$_DFF_P_/SI``
     - scan shift into register
     - +10.6

The worst hold endpoints are all scan inputs of flip-flops whose scan predecessor sits in the same
channel. In mode ``func`` the chain is still timed for hold.

Units
-----

``make unit-boxes`` on the routed database. Cells without a register name are given to the unit
whose registers they feed, then to the unit that drives them. The middle 80% is the span from the
10th to the 90th percentile of the cell centres.

================  =====  ==========  ==============  =============  ==================  ==================  ============  =========
Unit              Cells  Area (um2)  x (um)          y (um)         x, middle 80% (um)  y, middle 80% (um)  Centre (um)   In street
================  =====  ==========  ==============  =============  ==================  ==================  ============  =========
clock tree        365    58.7        1.2 to 233.4    1.4 to 256.2   51.9 to 205.6       16.6 to 195.3       131.3, 101.0  4%
other             103    17.0        2.0 to 217.8    1.1 to 254.1   51.7 to 204.0       18.5 to 201.8       122.4, 118.8  10%
scan enable tree  328    36.4        2.0 to 218.4    1.1 to 252.2   50.4 to 204.7       18.2 to 202.9       128.4, 103.2  9%
shared            262    23.8        1.2 to 255.4    1.1 to 248.4   54.6 to 200.4       14.4 to 159.7       108.9, 80.3   0%
u_cfg_cdc         301    52.6        38.3 to 77.7    1.1 to 20.8    61.0 to 73.1        5.0 to 17.7         65.9, 11.5    0%
u_hfilt           11767  1856.1      64.9 to 236.9   1.1 to 86.1    175.4 to 212.1      23.6 to 75.5        193.6, 49.1   0%
u_input           1969   306.9       43.9 to 179.0   1.1 to 101.8   68.4 to 129.5       2.3 to 64.7         98.1, 23.7    4%
u_linebuf         8667   1823.3      1.2 to 255.9    1.1 to 257.0   45.5 to 211.7       93.0 to 209.9       121.2, 152.7  1%
u_output          1314   213.9       128.9 to 200.3  1.1 to 57.2    179.5 to 196.9      2.6 to 15.3         187.7, 9.2    0%
u_passthru        2079   255.3       1.2 to 256.9    1.1 to 257.0   1.4 to 256.7        86.0 to 256.4       138.3, 171.3  46%
u_ring            182    28.8        1.2 to 256.8    1.1 to 94.2    59.3 to 175.0       16.3 to 73.8        70.5, 24.3    0%
u_ring_rst_sync   7      1.3         160.7 to 252.2  1.1 to 15.9    161.1 to 234.1      1.2 to 1.8          220.7, 4.3    0%
u_rst_sync        5      1.0         128.4 to 134.0  1.1 to 1.6     128.6 to 131.9      1.2 to 1.5          131.5, 1.4    0%
u_vfilt           29002  4326.1      2.1 to 255.6    1.1 to 251.4   67.9 to 151.8       17.4 to 82.2        110.1, 49.1   1%
SRAMs, bank 0     6      16758.0     5.1 to 144.2    88.8 to 257.0  5.1 to 144.2        88.8 to 257.0       74.7, 172.9   -
SRAMs, bank 1     4      11172.0     162.9 to 253.0  88.8 to 257.0  162.9 to 253.0      88.8 to 257.0       207.9, 172.9  -
================  =====  ==========  ==============  =============  ==================  ==================  ============  =========

Pair
----

.. image:: closing_signoff_pair.png
   :width: 600

The picture shows the two copies (west and east) and the line where they abut, and under them the
strip of the pair's own rows with its port buffers and the clock split. The pair's run ends with
every check passed except the three items in ``signoff/pending``, which are faults of the sign-off
command at a level whose registers all lie inside hardened blocks. The release run fails on exactly
these three. The tables below are written by ``python3 scripts/pair_open_items.py`` from the run's
report and the pair's DEF, LEF and flat timing, and that script exits 1 if any listed item does not
fit its class.

Nets without parasitics
~~~~~~~~~~~~~~~~~~~~~~~

The check lists the same 819 nets at SS, TT, FF. None has wires in the pair's DEF.

======== ==== =================================================================================================== ============================================================================================== ==========================================
class    nets pair nets                                                                                           copy pins                                                                                      evidence in the DEF and LEF
======== ==== =================================================================================================== ============================================================================================== ==========================================
abutment 273  u_pipe0/{bus_out_data[0:255], bus_out_side[0:6], bus_out_valid, ring_out_data[0:7], ring_out_valid} u_pipe1/{bus_in_data[0:255], bus_in_side[0:6], bus_in_valid, ring_in_data[0:7], ring_in_valid} pin shapes meet at the copies' shared edge
port     273  bus_in_data[0:255], bus_in_side[0:6], bus_in_valid, ring_in_data[0:7], ring_in_valid                u_pipe0, same pins                                                                             port shape lies on the copy's pin
port     273  bus_out_data[0:255], bus_out_side[0:6], bus_out_valid, ring_out_data[0:7], ring_out_valid           u_pipe1, same pins                                                                             port shape lies on the copy's pin
======== ==== =================================================================================================== ============================================================================================== ==========================================

Failing slack
~~~~~~~~~~~~~

Every failing path starts or ends at a port of the pair. Sign-off times these ports from the edge of their clock at the pair's clock port, because the pair has no register of its own to take a mean arrival from. The flat run times them from the copies' mean register arrival, taken at the reference pin below.

==================== ================= ================================== =================== ======================= =================================== =========
item                 failing endpoints ports                              sign-off worst (ps) sign-off reference      flat mean worst of these paths (ps) flat mode
==================== ================= ================================== =================== ======================= =================================== =========
output_setup/func/SS 188 of 379        bus 188                            -82.1               clk edge                165.0                               func
hold/func/SS         379 of 668        bus 264, pixel 88, ring 9, scan 18 -210.5              clk edge, ring_clk edge 28.1                                func
hold/func/TT         379 of 668        bus 264, pixel 88, ring 9, scan 18 -164.0              clk edge, ring_clk edge 26.7                                func
hold/func/FF         379 of 668        bus 264, pixel 88, ring 9, scan 18 -141.0              clk edge, ring_clk edge 18.5                                func
hold/shift/SS        379 of 668        bus 264, pixel 88, ring 9, scan 18 -210.5              clk edge, ring_clk edge 28.1                                func
hold/shift/TT        379 of 668        bus 264, pixel 88, ring 9, scan 18 -164.0              clk edge, ring_clk edge 26.7                                func
hold/shift/FF        379 of 668        bus 264, pixel 88, ring 9, scan 18 -141.0              clk edge, ring_clk edge 18.5                                func
==================== ================= ================================== =================== ======================= =================================== =========

====== ======== =================================================================================================
corner clock    flat mean reference pin (rise arrival early:late)
====== ======== =================================================================================================
SS     clk      u_pipe0/u_vfilt.coeff[11]$_DFF_P_/CLK (rise arrival 237.96:277.63 ps)
SS     ring_clk u_pipe0/u_cfg_cdc.committed_focus[5]$_DFFE_PP_/CLK (rise arrival 138.02:160.97 ps)
TT     clk      u_pipe0/u_linebuf.g_bank[1].g_sram[6].color_select[0]$_DFF_P_/CLK (rise arrival 189.78:218.71 ps)
TT     ring_clk u_pipe0/u_cfg_cdc.committed_focus[5]$_DFFE_PP_/CLK (rise arrival 111.02:129.08 ps)
FF     clk      u_pipe0/u_linebuf.g_bank[0].g_sram[5].u_sram.u_macro/clk (rise arrival 162.94:184.98 ps)
FF     ring_clk u_pipe0/u_cfg_cdc.committed_focus[5]$_DFFE_PP_/CLK (rise arrival 97.95:113.55 ps)
====== ======== =================================================================================================

output_setup/func/SS: 3 of 188 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ================= ============= ====================
startpoint                endpoint          sign-off (ps) flat mean (ps, func)
========================= ================= ============= ====================
u_pipe1/bus_out_data[169] bus_out_data[169] -82.1         165.0
u_pipe1/bus_out_data[120] bus_out_data[120] -80.2         166.9
u_pipe1/bus_out_data[172] bus_out_data[172] -79.0         168.1
========================= ================= ============= ====================

hold/func/SS: 3 of 379 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ======================== ============= ====================
startpoint       endpoint                 sign-off (ps) flat mean (ps, func)
================ ======================== ============= ====================
bus_in_data[254] u_pipe0/bus_in_data[254] -210.5        28.1
bus_in_data[144] u_pipe0/bus_in_data[144] -204.5        34.0
bus_in_data[110] u_pipe0/bus_in_data[110] -198.2        40.3
================ ======================== ============= ====================

hold/func/TT: 3 of 379 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ======================== ============= ====================
startpoint       endpoint                 sign-off (ps) flat mean (ps, func)
================ ======================== ============= ====================
bus_in_data[254] u_pipe0/bus_in_data[254] -164.0        26.7
bus_in_data[144] u_pipe0/bus_in_data[144] -160.7        30.1
bus_in_data[110] u_pipe0/bus_in_data[110] -159.2        31.6
================ ======================== ============= ====================

hold/func/FF: 3 of 379 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ======================== ============= ====================
startpoint       endpoint                 sign-off (ps) flat mean (ps, func)
================ ======================== ============= ====================
bus_in_data[254] u_pipe0/bus_in_data[254] -141.0        23.0
bus_in_data[144] u_pipe0/bus_in_data[144] -140.8        23.2
bus_in_data[117] u_pipe0/bus_in_data[117] -140.6        23.4
================ ======================== ============= ====================

hold/shift/SS: 3 of 379 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ======================== ============= ====================
startpoint       endpoint                 sign-off (ps) flat mean (ps, func)
================ ======================== ============= ====================
bus_in_data[254] u_pipe0/bus_in_data[254] -210.5        28.1
bus_in_data[144] u_pipe0/bus_in_data[144] -204.5        34.0
bus_in_data[110] u_pipe0/bus_in_data[110] -198.2        40.3
================ ======================== ============= ====================

hold/shift/TT: 3 of 379 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ======================== ============= ====================
startpoint       endpoint                 sign-off (ps) flat mean (ps, func)
================ ======================== ============= ====================
bus_in_data[254] u_pipe0/bus_in_data[254] -164.0        26.7
bus_in_data[144] u_pipe0/bus_in_data[144] -160.7        30.1
bus_in_data[110] u_pipe0/bus_in_data[110] -159.2        31.6
================ ======================== ============= ====================

hold/shift/FF: 3 of 379 failing paths, worst first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ======================== ============= ====================
startpoint       endpoint                 sign-off (ps) flat mean (ps, func)
================ ======================== ============= ====================
bus_in_data[254] u_pipe0/bus_in_data[254] -141.0        23.0
bus_in_data[144] u_pipe0/bus_in_data[144] -140.8        23.2
bus_in_data[117] u_pipe0/bus_in_data[117] -140.6        23.4
================ ======================== ============= ====================

Ports without a buffer at the pair level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check lists 546 ports. Each is a pin of one copy by abutment (a port net with no wire, its shape on the copy's pin), and inside the copy that pin meets a buffer alone.

=================== ========= ===== ============================= =======================
pair ports          direction ports copy pins                     buffers inside the copy
=================== ========= ===== ============================= =======================
bus_in_data[0:255]  input     256   u_pipe0/{bus_in_data[0:255]}  256 (BUFx2 to BUFx10)
bus_in_side[0:6]    input     7     u_pipe0/{bus_in_side[0:6]}    7 (BUFx2 to BUFx6)
bus_in_valid        input     1     u_pipe0/{bus_in_valid}        1 (BUFx6)
bus_out_data[0:255] output    256   u_pipe1/{bus_out_data[0:255]} 256 (BUFx2 to BUFx6)
bus_out_side[0:6]   output    7     u_pipe1/{bus_out_side[0:6]}   7 (BUFx2)
bus_out_valid       output    1     u_pipe1/{bus_out_valid}       1 (BUFx2)
ring_in_data[0:7]   input     8     u_pipe0/{ring_in_data[0:7]}   8 (BUFx2)
ring_in_valid       input     1     u_pipe0/{ring_in_valid}       1 (BUFx2)
ring_out_data[0:7]  output    8     u_pipe1/{ring_out_data[0:7]}  8 (BUFx2)
ring_out_valid      output    1     u_pipe1/{ring_out_valid}      1 (BUFx2)
=================== ========= ===== ============================= =======================

Flat timing
-----------

``make pair-timing`` times both copies flat from the hand-off set's netlist and SPEF. It stands in
for the pair's slack, and it also covers every register path inside both copies:

.. list-table::
   :header-rows: 1

   * - Corner
     - Boundary setup / hold, budgets from the mean register arrival (ps)
     - Inside the copies, setup / hold (ps)
     - Models against flat, largest difference (ps)
   * - SS
     - +132.0 / +22.5
     - +132.0 / +22.5
     - 0.70
   * - TT
     - +212.0 / +15.6
     - +212.0 / +15.6
     - 0.67
   * - FF
     - +232.0 / +9.3
     - +232.0 / +9.3
     - 0.53

39,878 endpoints are timed inside the two copies. 34 are not timed for setup and 12 not for hold,
each by a stated exception (the first flip-flop of each scan chain for setup, the first stages of
the synchronizers for hold), and none is left unexplained. The worst hold inside the copies at FF is
on the same path as the macro's own, and with sign-off's extracted parasitics in place of the
router's it is +5.5 ps, exactly the macro's figure, so abutment costs the copies no hold margin.
The macro's hold margin was therefore left as it is.

What the stand-in does not cover: ``make pair-timing`` reads the router's parasitics of the macro,
not sign-off's, which makes its hold figures about 3.8 ps better. It checks neither slew,
capacitance nor fanout at the pair's ports, and it does not look at the abutted nets, which have
no wire and so no parasitics of their own. It does not repeat sign-off's clock checks, and it
times mode ``func`` only.

Own checks
----------

From the same clean checkout, on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 9,224 scan flip-flops on 17 chains (16 of 570 or 571, one of 89), every chain shifts
   * - ``make xprop``
     - every control output known from the first cycle after release, RTL and netlist
   * - ``make slvt``
     - SLVT 1,606 of 57,541 cells (2.8%), limit 35%
   * - ``make clock-tree``
     - insertion / skew of ``clk`` 232.9 / 23.0 ps at SS, 181.8 / 17.1 at TT, 154.2 / 16.2 at FF (run again after the macro's sign-off)
   * - ``make check-floorplan``
     - passed: 273 west and east pin pairs at identical offsets, 17 chains
   * - ``make pin-order``
     - 665 pins, 0 differences against the routed DEF, the LEF and the three models
   * - ``make pair-timing``
     - see Flat timing
   * - ``make proofs``
     - ``class_keep``, ``row_valid`` and ``answered`` end in PASS

Not run or not closed
---------------------

* The pair is not signed off. Its three ``tool:`` rows stay open, and flat timing stands in.
* The mutant ``tap_seen`` of the pair is not settled. Its proof passed once and was stopped
  undecided after 30 minutes in a second run of the same model.
* The macro's figures in ``runs/signoff.csv`` come from the record of the run *Second sign-off*,
  which the release run compares against. No macro run wrote the record again.
* SRAM timing and power come from its typical-only model, so those figures are estimates.
