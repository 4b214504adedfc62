Fanout limit
============

The review of release 1.0 found that sign-off judged no fanout: its electrical check noted "neither
Liberty nor the SDC limits fanout". The specification now derives a limit of 10 loads per net
(Budgets, Fanout limit) from the kit's slew limit of 320 ps, taken at the repair target of 256 ps,
and from the weakest drivers that the flow may leave on the radius-bin, scan-enable and clock-gate
enable nets. ``make fanout-limit`` prints the derivation table.

Census before the limit
-----------------------

Counted on the routed layout of release 1.0, rebuilt from its inputs (its views came out identical to
the released ones), nets over 10 loads:

================================================  ==============  ============
Net class                                         Nets over 10    Largest
================================================  ==============  ============
radius bin, bin registers and their repeaters     17              47
coefficient registers and their repeaters         651             25
scan enable                                       267             74
clock-gate enable                                 0               8
clock tree leaves                                 324             62
other                                             2,234           69
================================================  ==============  ============

A trial sign-off electrical run on that layout with a limit of 12 in the constraints failed every
``fanout`` item with 2,095 pins over, worst ``rebuffer3265/Y`` at 69. The scan-enable nets were not
among them, because ``scan_en`` is constant in both timing modes.

Fix
---

Commit ``4b0c450`` sets ``set_max_fanout 10`` in the constraints of the macro and the pair, for both
speed grades. Synthesis, the placement repair and the ECO stage repair to it, and the clock tree is
built with leaf clusters of 10 sinks. Synthesis then added buffers, so the netlist grew from 47,124
to 51,643 cells. The outline stays the one fixed at RTL freeze: the floorplan now keeps that core
(255.96 um) instead of deriving it again, because the larger netlist at 54% would have grown the core
by three rows and moved every west and east pin by 0.768 um. The starting utilization is 54.3%.

Result
------

The 1.0 GHz macro was rebuilt and signed off with ``--record`` (``signoff run
signoff/milkweed_dof.toml --record`` at ``26cc0cc``; the sign-off inputs are those of ``4b0c450``)::

   PASS  electrical   19 of 19 items passed, 283 s
   ...
   SIGNOFF PASS milkweed_dof: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every ``fanout`` item now reads "0 pins over; worst _060685_/Y 10 (at most 10)".

================================  ==================  =================
Figure                            Release 1.0         With the limit
================================  ==================  =================
Cells after synthesis             47,124              51,643
Cell area (um2)                   9,053.5             9,263.2
Setup at SS (ps)                  +154.3              +138.4
Hold (ps)                         +5.5                +11.6
Wire length (um)                  659,541             704,990
Power on the workload (mW)        85.8                87.0
SLVT share                        2.8%                4.7%
Insertion / skew at SS (ps)       232.9 / 23.0        250.4 / 28.3
Insertion / skew at FF (ps)       154.2 / 16.2        165.0 / 21.4
Pin order                         release 1.0         unchanged
================================  ==================  =================

With clusters of 10 the tree builder made 1,111 buffers for ``clk``, where release 1.0 had 365 clock
tree cells, and the insertion at SS rose by 17 ps. The limit is judged only where sign-off times a net: the scan-enable tree is
repaired to it with the case analysis lifted, but no check reads its fanout.
