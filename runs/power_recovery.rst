Power recovery
==============

The low-power derivative ``milkweed_dof_lp`` (specification, section Low-power derivative), built by
``make DERIVATIVE=lp`` from commit ``4dd487a`` and judged with sign-off's power check on each routed
layout, over the whole workload and over its full-rate window (``signoff/window``, 4,281.5 to 8,118.5
ns). The baseline is the released ``milkweed_dof`` of release 1.1, rebuilt from its committed inputs
in this run, whose workload power came out at 86.99 mW as released.

.. image:: power_recovery.png
   :width: 240

The picture shows the derivative's layout. Its floorplan, SRAM columns and channel fences are those
of the 1.0 GHz macro.

Baseline
--------

``scripts/power_breakdown.py`` splits sign-off's instance report by class, unit, register group and
clock-tree level, and reads each register's clock and output activity from the workload's
simulation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``milkweed_dof``, mW
     - Workload
     - Full rate
   * - SRAMs (3 mW each and the model)
     - 58.68
     - 58.91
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

By unit, the registers of the column pass took 3.89 mW (2,523 registers), the line buffer 3.21
(3,750), the row pass 2.65 (1,746), the input 0.63, the bus stage 0.42 and the output 0.42. Of the
9,224 registers, 5,660 were clocked in every cycle (9.58 mW), and the rest sat behind the 21 gates
of release 1.0, enabled in 20.9% of the cycles (70% for the bus stage). The clock tree's 977 leaf
buffers took 4.09 mW, its upper levels 0.81 mW, the ten SRAM clock buffers 0.16 mW and the gates
0.03 mW. Each SRAM was read 4,930 times and written about 490 times in the 23,590 cycles, ten reads
and one write for every delivered pixel, while its clock ran in every cycle.

The registers that hold in most cycles while clocked are the output FIFO's entries (written once in
eight pixels, 0.32 mW) and, outside the full-rate window, the filters' data stages and the tap
colour selects, whose valid flags are low in 37.4% of the workload's cycles::

   register groups by power (top 6)
   group                               bits  clocked  changed       mW
   u_vfilt.product_rows[1]              320    1.000    0.171    0.567
   u_vfilt.product_rows[2]              320    1.000    0.175    0.559
   u_vfilt.product_rows[0]              320    1.000    0.177    0.535
   u_vfilt.product_rows[3]              320    1.000    0.163    0.528
   u_passthru.bus_out_data              256    0.700    0.205    0.397
   u_linebuf.g_bank[0].word_fall        197    1.000    0.059    0.297

Attempts
--------

The first layout took the RTL measures alone: 68.65 mW, of which the standard cells took 25.07 mW,
with setup +98.9 ps at SS and hold +8.5 ps at FF. Both goals were met, the cells' goal by 0.23 mW.
The SRAM clock gate first ran only on the access edges, and every bench run failed, because the
testbench's SRAM model flags a macro selected on the edge after a read and the next edge it saw was
always the next access. The gate now keeps the edge after each read.

The second layout added the derivative's clock-tree script and the downsizing stage. The downsizing
changed 3,949 cells and routed 9,271 nets again, and took setup at SS from 96.2 to 51.1 ps in the
flow's own extraction. Together they saved 0.23 mW: the combinational power fell by 0.16 mW, while
the small leaves gave 1,056 leaf buffers against 1,009 and the clock tree saved only 0.02 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mW, workload
     - ``milkweed_dof``
     - RTL measures
     - Derivative
   * - SRAM model
     - 28.68
     - 13.59
     - 13.61
   * - Clock tree and gates
     - 5.09
     - 4.15
     - 4.13
   * - Registers
     - 11.30
     - 9.12
     - 9.05
   * - Combinational
     - 11.92
     - 11.80
     - 11.64
   * - ``power_mw`` (goal 70.0)
     - 86.99
     - 68.65
     - 68.43
   * - Standard cells (goal 25.3)
     - 28.31
     - 25.07
     - 24.82

Over the full-rate window the derivative gives 84.61 mW against 94.36, and its standard cells 34.53
mW against 35.44. The SRAM model falls from 28.91 to 20.08 mW there, because each SRAM keeps 70% of
its edges at full rate against 44% on the workload. The filters save 0.45 mW, the output FIFO 0.31 mW
and the combinational logic 0.25 mW, while the clock tree rises by 0.07 mW.

Sign-off
--------

``signoff run signoff/milkweed_dof_lp.toml --release`` passed every check but ``record``, because
``runs/signoff.csv`` had no row for the new level. A whole run with ``--record`` wrote its rows and
passed, and the release run that followed ended ``SIGNOFF PASS milkweed_dof_lp: 30 passed`` on the
same layout::

   PASS  power        4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=68.425 period_ns=1 setup_slack_ns=0.050022 hold_slack_ns=0.00885 cell_power_mw=24.817

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``milkweed_dof_lp``
     - Functional mode
     - Shift mode
   * - Setup at SS / TT / FF
     - +50.0 / +173.2 / +232.4 ps
     - +713.7 / +783.0 / +818.9 ps
   * - Hold at SS / FF
     - +15.6 / +8.8 ps
     - +15.6 / +8.8 ps
   * - ``clk`` insertion and skew at SS
     - 257.9 / 42.7 ps
     -
   * - at TT, at FF
     - 200.5 / 34.4 ps, 175.8 / 36.4 ps
     -

The SRAM pins (``make sram-paths``) keep 109.3 ps of setup into the macros and 666.3 ps out of them
at SS, and 449.8 ps and 161.6 ps of hold at FF. Their clock pins arrive within 4.4 ps of the
registers' mean at every corner. The own checks pass: scan shift through all 17 chains, the
four-state reset on the RTL and the netlist, SLVT 5.2%, the floorplan, the fanout of 2,661 untimed
nets (largest 10), the pin order (equal to release 1.0's after the title line), and the team's
equivalence check of the final netlist against the derivative's RTL.

The pair ``milkweed_dof_lp_pair``, built from the derivative's hand-off set alone, ends SIGNOFF OPEN
on exactly the three ``tool:`` items of the released pairs, with its own figures in ``tb/pending``
(sign-off reads -190.4 ps of output setup at SS and -208.0 ps of input hold at SS on the bus ports,
budgets counted from the clock edge). ``make pair-timing`` stands in: the whole pair meets setup by
+50.4 ps at SS and hold by +10.4 ps at FF in both modes, and the models agree with flat timing
within 0.71 ps on boundary paths and 0.50 ps on clock latency. Its fanout check passes (2 untimed
nets, largest fanout 2).

Continuous integration
----------------------

``.ci/run`` in a fresh clone with an empty HOME, at commit ``2b90fdc``, ended ``ci: 15 passed, 0
failed`` in 19 minutes 6 seconds. The derivative's bench, coverage and mutants ran beside the
released macro's, and its early runs beside the ECO benches. The first try at the same commit failed
one step: in the mutant check of ``milkweed_dof_eco1`` the sign-off command could not start one of
its own bench scripts (``prlimit: failed to execute ... Text file busy``), while three sign-off runs
shared the cores. Nothing in the project had changed between the two tries.

Not run
-------

The clock-tree and downsizing measures were not run over the window on their own, and no layout
had a single RTL measure, so each RTL measure's saving is read from the classes and units that it
touches in one layout. The DRC check ran its default draw only. ``make signoff`` of all ten levels
from a clean checkout was not run within this record. It ran later, in the record *Release 1.3*.
