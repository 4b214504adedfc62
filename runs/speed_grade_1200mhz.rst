Speed grade at 1.2 GHz
======================

The first layouts of ``milkweed_dof_1200mhz``: the frozen RTL, release 1.0's floorplan and flow, and
``clk`` at 833 ps, with the budgets that follow from that period (specification, Speed grade). Run A
is the grade as first built (commit ``93f54b8``). Run B adds the fanout limit of 10 that both grades
took at the same time (commit ``4b0c450``, see the record *Fanout limit*). Run B's layout is the one
that is signed off.

.. image:: speed_grade_1200mhz.png
   :width: 480

Judged at placement
-------------------

Synthesis at 833 ps, with its own 10% late derate, missed by 15.6 ps in run A and took SLVT cells for
7.7% of the netlist on its own, since LVT stays the first choice and SLVT is picked only for late
paths. The placement repair (repair stage, slow corner, ideal clock) then closed every class. The
worst endpoint of each class at placement:

==================================================  ==============  ==============
Class at placement                                  Run A (ps)      Run B (ps)
==================================================  ==============  ==============
register to register (row pass products)            +10.2           +31.6
bus, pin to register                                +79.1           +76.3
bus, register to pin                                +40.4           +62.3
pixel input to register                             +152.3          +143.1
register to pixel output                            +324.2          +326.6
into the SRAMs (half cycle, fall to rise)           +81.6           +78.9
rise to fall (SRAM input registers)                 +100.0          +134.5
out of the SRAMs                                    +518.8          +506.6
==================================================  ==============  ==============

Every class met at placement on the first attempt, with no overflow in the trial route. The
decisions that the classes called for were therefore none: the synthesis target stays the period
with the 10% derate, SLVT cells stay where synthesis and repair put them (10.2% of the routed cells
in run B, against the limit of 35%), and no sizing rule or placement guide was added. The bus keeps
+62 ps from register to pin against its 386.5 ps inside budget, and the SRAM inputs +79 ps on their
half cycle of 365.7 ps. The radius-bin nets are not among the worst paths: their worst endpoint has
+205.1 ps at sign-off.

Routed
------

================================  ==============  ==============
Figure                            Run A           Run B
================================  ==============  ==============
Cells after synthesis             47,228          51,567
Setup at SS, router (ps)          +57.6           +69.9
Hold at FF, router (ps)           +8.1            +9.9
Setup at SS, sign-off (ps)        +66.0           +77.5
Hold, sign-off (ps)               +9.3            +10.4
Global route overflow             0               0
Router violations                 0               0
Cell area (um2)                   9,108.4         9,470.2
Power on the workload (mW)        97.3            99.6
================================  ==============  ==============

The ECO stage found nothing to repair in either run. Run B met with 11 ps more setup slack than run
A, with 4,339 more cells after synthesis. Its worst path moved from the row pass products to the
column pass sums, so the two filters now limit the clock about equally.

Run A's whole sign-off (``signoff run signoff/milkweed_dof_1200mhz.toml``, 24 minutes) passed 28
checks and failed two. ``record`` failed because runs/signoff.csv had no row for the level yet.
``exceptions`` failed on four exceptions "with no reason" and eight that "match no path", at line
numbers that did not hold the exceptions: the constraints gained the fanout limit while the run was
going, which moved every line below it by four. Its timing-only run (``--only timing``) before that
edit had passed all eight timing checks, ``exceptions`` among them. Run B's whole run with
``--record`` (``signoff run signoff/milkweed_dof_1200mhz.toml --record`` at ``26cc0cc``, whose layout
inputs are those of ``4b0c450``) signs the layout off:

::

   PASS  electrical   19 of 19 items passed, 417 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=3 bench_cycles=23697 synth_cells=51567 die_area_um2=67185 core_area_um2=65516 cell_area_um2=9470.2 wire_length_um=7.0856e+05 power_mw=99.562 period_ns=0.833 setup_slack_ns=0.077519 hold_slack_ns=0.01042 timed_endpoints=40513 exceptions=10 excepted_endpoints=113 max_delays_ns=6.7905
   SIGNOFF PASS milkweed_dof_1200mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 22 minutes on eight threads.

Worst endpoint of each class at SS in mode ``func``, run B (``python3 scripts/worst_paths.py
build/signoff/milkweed_dof_1200mhz/timing/func/SS/sta.tsv setup --classes``):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Class
     - Slack (ps)
   * - ``u_vfilt.product_rows[3][75]$_DFF_P_/QN``
     - ``u_vfilt.sum_a[11]$_DFF_P_/D``
     - column pass, sums
     - +77.5
   * - ``u_hfilt.digit[2][4][5][0]$_DFF_P_/QN``
     - ``u_hfilt.product_rows[2][16]$_DFF_P_/D``
     - row pass, other
     - +85.6
   * - ``u_linebuf.g_bank[0].word_fall[63]$_DFF_N_/QN``
     - ``u_linebuf.g_bank[0].g_sram[4].u_sram.u_macro/wd_in[63]``
     - into the SRAMs
     - +87.9
   * - ``u_hfilt.coeff[4]$_DFF_P_/QN``
     - ``u_hfilt.product_rows[0][9]$_DFF_P_/D``
     - row pass, coefficient select and products
     - +89.3
   * - ``u_input.column[3]$_DFF_P_/QN``
     - ``u_input.line_past[0]$_DFF_P_/D``
     - other
     - +97.7
   * - ``bus_in_valid``
     - ``u_passthru.u_data_gate.u_icg/ENA``
     - bus, pin to register
     - +98.6
   * - ``u_vfilt.digit[17][9][2]$_DFF_P_/QN``
     - ``u_vfilt.product_rows[2][208]$_DFF_P_/D``
     - column pass, other
     - +100.8
   * - ``u_passthru.bus_out_data[64]$_DFF_P_/QN``
     - ``bus_out_data[64]``
     - bus, register to pin
     - +156.9
   * - ``u_linebuf.tap_bin[2]$_DFF_P_/QN``
     - ``u_vfilt.coeff[20]$_DFF_P_/D``
     - radius bin
     - +205.1
   * - ``u_linebuf.g_bank[0].g_sram[0].u_sram.u_macro/rd_out[63]``
     - ``u_linebuf.g_bank[0].g_sram[0].captured[63]$_DFF_P_/D``
     - SRAM reads
     - +516.5

The SRAM figures rest on the macro's typical-only timing view and are estimates. 1.2 GHz is met
with +77.5 ps at SS. The filters' products and sums are the closest paths, ahead of the SRAM inputs
and the bus.
