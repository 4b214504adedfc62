Release 1.1
===========

Both speed grades taken from a clean checkout at commit ``71d4699``, with an empty build folder,
through ``make signoff SIGNOFF_FLAGS=--record``: the 1.0 GHz macro and its pair, then the 1.2 GHz
grade and its pair, each macro at the release bars, and the project's own checks on each grade. The
macros' rows of ``runs/signoff.csv`` come from their runs with ``--record`` on the same layouts
(records *Fanout limit* and *Speed grade at 1.2 GHz*), and both release runs compared with them. The
pairs' runs wrote their rows. Every layout came out as in those runs: the DEF files and the timing
models are byte for byte the same, and the GDS files differ only in their time stamps.

.. image:: release_1_1.png
   :width: 240

.. image:: release_1_1_1200mhz.png
   :width: 240

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``signoff run signoff/milkweed_dof.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_pair.toml --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - ``signoff run signoff/milkweed_dof_1200mhz.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_1200mhz_pair.toml --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of the 1.0 GHz grade
     - all pass
   * - own checks of the 1.2 GHz grade
     - all pass

The whole ``make signoff`` took 1 hour 38 minutes on eight threads and exited 0, with no failed step.

Macros
------

The release run of each macro passes every check that applies. The last lines::

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_pixel=3 bench_cycles=23590 synth_cells=51643 die_area_um2=67185 core_area_um2=65516 cell_area_um2=9263.2 wire_length_um=7.0499e+05 power_mw=86.99 period_ns=1 setup_slack_ns=0.13844 hold_slack_ns=0.011603 timed_endpoints=40513 exceptions=10 excepted_endpoints=113 max_delays_ns=7.35
   SIGNOFF PASS milkweed_dof: 30 passed; not applicable: frozen, antenna, levels, faults
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_pixel=3 bench_cycles=23697 synth_cells=51567 die_area_um2=67185 core_area_um2=65516 cell_area_um2=9470.2 wire_length_um=7.0856e+05 power_mw=99.562 period_ns=0.833 setup_slack_ns=0.077519 hold_slack_ns=0.01042 timed_endpoints=40513 exceptions=10 excepted_endpoints=113 max_delays_ns=6.7905
   SIGNOFF PASS milkweed_dof_1200mhz: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Setup at SS / TT / FF, mode func (ps)
     - +138.4 / +209.9 / +241.8
     - +77.5 / +144.0 / +168.9
   * - Hold at SS / TT / FF (ps)
     - +27.6 / +19.0 / +11.6
     - +23.4 / +16.7 / +10.4
   * - Setup at SS, mode shift (ps)
     - +716.7
     - +560.7
   * - Cells after synthesis
     - 51,643
     - 51,567
   * - Cells placed (taps, fill and decap aside)
     - 63,573
     - 64,260
   * - SLVT share
     - 4.7%
     - 10.2%
   * - Utilization at the start / final
     - 54.3% / 57.2%
     - 54.3% / 57.5%
   * - Power on the workload (mW)
     - 87.0
     - 99.6
   * - Static IR drop, worst rail (VSS)
     - 0.97%
     - 1.18%
   * - Clock insertion / skew at SS (ps)
     - 250.4 / 28.3
     - 238.2 / 29.1
   * - DRC markers beyond a stock block's
     - 0
     - 0

Notes of the runs that say what was left out: the equivalence of the netlist with the RTL is
compared with ``scan_en`` at 0 and without the scan outputs, and one of 31,439 compare points
(``u_vfilt.sum_a[31]``) rests on 20,000 random cycles rather than a proof. Paths through the SRAMs,
power and IR drop rest on the SRAM's typical-only view and its 3 mW, so they are estimates. The drc
check ran on 136 of the die's 676 windows (see DRC coverage).

Pairs
-----

.. image:: release_1_1_pair.png
   :width: 600

Both pairs end SIGNOFF OPEN on exactly the three items of ``signoff/pending``, which are faults of
the sign-off command at a level whose registers all lie inside hardened blocks. The tables are
written by ``python3 scripts/pair_open_items.py`` from each pair's report, DEF and flat timing, and
the script exits 1 if any item does not fit its class. ``make pair-timing`` stands in for the slack,
in both modes.

1.0 GHz pair
~~~~~~~~~~~~

The check lists the same 819 nets at SS, TT, FF. None has wires in the pair's DEF.

======== ==== =================================================================================================== ============================================================================================== ==========================================
class    nets pair nets                                                                                           copy pins                                                                                      evidence in the DEF and LEF
======== ==== =================================================================================================== ============================================================================================== ==========================================
abutment 273  u_pipe0/{bus_out_data[0:255], bus_out_side[0:6], bus_out_valid, ring_out_data[0:7], ring_out_valid} u_pipe1/{bus_in_data[0:255], bus_in_side[0:6], bus_in_valid, ring_in_data[0:7], ring_in_valid} pin shapes meet at the copies' shared edge
port     273  bus_in_data[0:255], bus_in_side[0:6], bus_in_valid, ring_in_data[0:7], ring_in_valid                u_pipe0, same pins                                                                             port shape lies on the copy's pin
port     273  bus_out_data[0:255], bus_out_side[0:6], bus_out_valid, ring_out_data[0:7], ring_out_valid           u_pipe1, same pins                                                                             port shape lies on the copy's pin
======== ==== =================================================================================================== ============================================================================================== ==========================================

==================== ================= ================================== =================== ======================= =================================== =========
item                 failing endpoints ports                              sign-off worst (ps) sign-off reference      flat mean worst of these paths (ps) flat mode
==================== ================= ================================== =================== ======================= =================================== =========
output_setup/func/SS 203 of 379        bus 203                            -78.6               clk edge                183.8                               func
hold/func/SS         377 of 668        bus 264, pixel 88, ring 9, scan 16 -222.7              clk edge, ring_clk edge 31.2                                func
hold/func/TT         377 of 668        bus 264, pixel 88, ring 9, scan 16 -176.2              clk edge, ring_clk edge 19.2                                func
hold/func/FF         377 of 668        bus 264, pixel 88, ring 9, scan 16 -154.2              clk edge, ring_clk edge 9.6                                 func
hold/shift/SS        377 of 668        bus 264, pixel 88, ring 9, scan 16 -222.7              clk edge, ring_clk edge 31.2                                shift
hold/shift/TT        377 of 668        bus 264, pixel 88, ring 9, scan 16 -176.2              clk edge, ring_clk edge 19.2                                shift
hold/shift/FF        377 of 668        bus 264, pixel 88, ring 9, scan 16 -154.2              clk edge, ring_clk edge 9.6                                 shift
==================== ================= ================================== =================== ======================= =================================== =========

The flat column is the worst setup or hold slack of the same paths in ``make pair-timing``, with the
port budgets counted from the copies' mean register arrival, in the item's own mode.

1.2 GHz pair
~~~~~~~~~~~~

.. image:: release_1_1_1200mhz_pair.png
   :width: 600

The check lists the same 819 nets at SS, TT, FF. None has wires in the pair's DEF.

======== ==== =================================================================================================== ============================================================================================== ==========================================
class    nets pair nets                                                                                           copy pins                                                                                      evidence in the DEF and LEF
======== ==== =================================================================================================== ============================================================================================== ==========================================
abutment 273  u_pipe0/{bus_out_data[0:255], bus_out_side[0:6], bus_out_valid, ring_out_data[0:7], ring_out_valid} u_pipe1/{bus_in_data[0:255], bus_in_side[0:6], bus_in_valid, ring_in_data[0:7], ring_in_valid} pin shapes meet at the copies' shared edge
port     273  bus_in_data[0:255], bus_in_side[0:6], bus_in_valid, ring_in_data[0:7], ring_in_valid                u_pipe0, same pins                                                                             port shape lies on the copy's pin
port     273  bus_out_data[0:255], bus_out_side[0:6], bus_out_valid, ring_out_data[0:7], ring_out_valid           u_pipe1, same pins                                                                             port shape lies on the copy's pin
======== ==== =================================================================================================== ============================================================================================== ==========================================

==================== ================= ================================== =================== ======================= =================================== =========
item                 failing endpoints ports                              sign-off worst (ps) sign-off reference      flat mean worst of these paths (ps) flat mode
==================== ================= ================================== =================== ======================= =================================== =========
output_setup/func/SS 265 of 379        bus 264, scan 1                    -133.6              clk edge                119.8                               func
hold/func/SS         370 of 668        bus 264, pixel 88, ring 2, scan 16 -216.8              clk edge, ring_clk edge 27.5                                func
output_setup/func/TT 2 of 379          bus 2                              -3.4                clk edge                193.9                               func
hold/func/TT         375 of 668        bus 264, pixel 88, ring 7, scan 16 -166.0              clk edge, ring_clk edge 24.3                                func
hold/func/FF         376 of 668        bus 264, pixel 88, ring 8, scan 16 -141.6              clk edge, ring_clk edge 18.6                                func
hold/shift/SS        370 of 668        bus 264, pixel 88, ring 2, scan 16 -216.8              clk edge, ring_clk edge 27.5                                shift
hold/shift/TT        375 of 668        bus 264, pixel 88, ring 7, scan 16 -166.0              clk edge, ring_clk edge 24.3                                shift
hold/shift/FF        376 of 668        bus 264, pixel 88, ring 8, scan 16 -141.6              clk edge, ring_clk edge 18.6                                shift
==================== ================= ================================== =================== ======================= =================================== =========

Every one of the 546 ``port_buffers`` ports of each pair is a copy pin by abutment, which drives
one buffer inside the copy (the macros' own ``port_buffers`` items pass). The static IR drop of the
pairs' own grids is 0.12% (1.0 GHz) and 0.16% (1.2 GHz) on VSS, within their 1%.


DRC coverage
------------

The drc check of a whole run draws 136 of the die's 676 windows of 10 um. On the release layout of
each grade the check ran with four further seeds, each with its own ``--out``
(``signoff run signoff/LEVEL.toml --only drc --seed N``, about 17 to 21 minutes each on four
threads), and ``python3 scripts/drc_windows.py`` placed each run's window cuts on the die and gave
their union. Every run passed with no marker beyond a stock block's. The stock markers are those
that every stock block of the kit breaks.

1.0 GHz::

   ======= ================== ======= ============= ====
   seed    windows            markers stock markers drc
   ======= ================== ======= ============= ====
   default 136                0       53942         pass
   1       136                0       54704         pass
   2       136                0       56318         pass
   3       136                0       54555         pass
   4       136                0       53804         pass
   union   301 of 676 (44.5%)
   ======= ================== ======= ============= ====

1.2 GHz::

   ======= ================== ======= ============= ====
   seed    windows            markers stock markers drc
   ======= ================== ======= ============= ====
   default 136                0       52143         pass
   1       136                0       54451         pass
   2       136                0       55013         pass
   3       136                0       54478         pass
   4       136                0       51978         pass
   union   296 of 676 (43.8%)
   ======= ================== ======= ============= ====

The five draws cover 44.5% and 43.8% of the die. The draw favours windows with more signal wire, so
each further seed adds fewer new windows (136, 203, 240, 274, 301 at 1.0 GHz). The rest of the die
was not checked by the deck in any run.


Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - 1.0 GHz
     - 1.2 GHz
   * - ``make scan-shift``
     - 17 chains, 0 wrong and 0 unknown bits
     - 17 chains, 0 wrong and 0 unknown bits
   * - ``make xprop``
     - RTL and netlist: every control output known from the first cycle after release
     - the same
   * - ``make slvt``
     - 4.7%
     - 10.2%
   * - ``make clock-tree``, insertion / skew (ps)
     - 250.4 / 28.3 at SS, 194.6 / 23.3 at TT, 165.0 / 21.4 at FF
     - 238.2 / 29.1 at SS, 185.4 / 21.9 at TT, 158.1 / 21.2 at FF
   * - ``make check-floorplan``
     - passed (die 259.20 um, core 255.96 um, 54.3% at the start, 17 chains)
     - passed, the same outline and chains
   * - ``make pin-order``
     - 665 pins, 0 differences in the DEF, LEF and three models
     - the same
   * - ``make pin-order-release``
     - not run (this is release 1.0's grade)
     - equal to release 1.0's, 666 lines after the title
   * - ``make pair-timing``, both modes
     - setup +122.9 ps at SS, hold +9.6 ps at FF; models within 0.70 ps, latency within 0.39 ps
     - setup +69.2 ps at SS, hold +9.9 ps at FF; models within 1.05 ps, latency within 0.38 ps
   * - ``make proofs``
     - class_keep, row_valid, tap_seen, answered: PASS
     - the same


What stays open
---------------

* Neither pair is signed off. Each ends SIGNOFF OPEN on the three ``tool:`` items of
  ``signoff/pending`` above, and ``make pair-timing`` stands in for their slack.
* DRC is seen clean only on the windows that the runs drew (see DRC coverage).
* At 1.2 GHz the control mutant ``classify`` inverted in ``dof_input`` survives the bench, which
  catches it at 1.0 GHz. The bench is frozen for the grade, and the mutants check passes with 17 of
  20 control mutants caught.
* Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates.

The pairs were not run at the release bars, because their three open items fail there by
construction. No mutant seed other than the default was drawn.
