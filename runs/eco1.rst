ECO 1
=====

ECO 1 (specification, section ECO 1: one-sided blur) on the released routed databases of both
grades, by the stage ``flow/eco1.tcl`` (``make ECO=eco1`` and ``make GRADE=1200mhz ECO=eco1``). The
start databases are the final databases of ``milkweed_dof`` and ``milkweed_dof_1200mhz``, rebuilt
from their committed inputs; their DEF files and netlists came out byte for byte those of release
1.1. The ECO stage is that of commit ``7c5570d``, and the figures below are from its layouts, signed
off with ``signoff run signoff/LEVEL.toml --record``.

.. image:: eco1.png
   :width: 240

.. image:: eco1_detail.png
   :width: 240

The pictures show the 1.0 GHz ECO macro with each new cell marked, whole and around the
configuration crossing, where almost all of them stand. The mark at the west edge is the copy of a
repeater of ``ring_in_data[1]`` next to its port buffer. ``eco1_1200mhz.png`` and
``eco1_1200mhz_detail.png`` show the 1.2 GHz grade.

What the edit added
-------------------

Each new register copies the next-state gates of its ``bypass`` twin that see the twin's own bit or
source bit (about three gates a register), and takes its clock and scan enable from the nearest net of the
twin's tree with room. The read path, the carry chain of depth >= focus and the folding gate are
written out in the stage.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Cells
     - 1.0 GHz
     - 1.2 GHz
   * - scan flip-flops (SDFHx1)
     - 6
     - 6
   * - copied next-state gates (bound 30)
     - 19
     - 21
   * - read path (CONTROL bit 1, REVISION)
     - 10
     - 10
   * - carry chain and folding gate
     - 17
     - 17
   * - clock leaf buffers
     - 2 (one new leaf, 2 stages)
     - 3 (three new leaves)
   * - cells of the edit
     - 54
     - 57
   * - repair buffers (fanout, hold)
     - 4 + 3
     - 0
   * - cells added in all, sign-off ``frozen`` (bound 110)
     - 61
     - 57
   * - start cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted, sign-off ``frozen`` (bound 400)
     - 126
     - 119
   * - fill cells removed under new cells, kept in place
     - 94, 137,324
     - 71, 129,260

The 1.0 GHz copy, holding and active registers found no leaf with room near their twins (the nearest
were 140 to 150 um away), and the twin's branch was full, so the stage hung one new leaf two stages
below ``clknet_4_1_0_clk`` and put all three on it. At 1.2 GHz the committed and transfer registers share
one new leaf, the copy and holding registers a second and the active register a third, each one
stage below its twin's branch or a branch of the same depth. The ring
registers at 1.0 GHz and every scan-enable pin found a net with room within 15 um.

A first version of the new-leaf rule took any branch of the tree with room. At 1.2 GHz it hung the
active register's leaf on a branch near the root, whose clock came about 170 ps early, and the path
into that register kept only 14.7 ps of setup against the release's 69.2 ps. The rule now asks for a
branch of the twin's depth, and the grade's setup is again +69.87 ps in the stage's own timing. With
that rule the 1.0 GHz stage stopped, because no branch of the twin's depth had room there, so a copy
of the branch buffer now goes above the new leaf when it must hang one level higher.

Timing before and after
-----------------------

The ECO stage judges each scene against the released database on the router's extraction (setup
and hold in ps, released in brackets):

===========  ====================  ==================  ====================  ==================
Scene        1.0 GHz setup         1.0 GHz hold        1.2 GHz setup         1.2 GHz hold
===========  ====================  ==================  ====================  ==================
func SS      123.43 (122.89)       28.34 (28.47)       69.87 (69.20)         21.65 (21.66)
func FF      240.79 (240.60)       11.88 (11.93)       172.34 (172.27)       9.90 (9.86)
shift SS     720.07 (719.98)       28.34 (28.47)       565.46 (565.43)       21.65 (21.66)
shift FF     825.34 (825.30)       11.88 (11.93)       664.63 (664.62)       9.90 (9.86)
===========  ====================  ==================  ====================  ==================

Sign-off, release run of each grade against its ECO run (``python3 scripts/eco_compare.py``):

======================  ===================  ===================  ===================  ===================
Figure                  milkweed_dof         milkweed_dof_eco1    milkweed_dof_1200mhz milkweed_dof_1200mhz_eco1
======================  ===================  ===================  ===================  ===================
setup, func, SS         +138.4 ps            +138.4 ps            +77.5 ps             +77.5 ps
setup, func, FF         +241.8 ps            +241.8 ps            +168.9 ps            +168.9 ps
setup, shift, SS        +716.7 ps            +716.4 ps            +560.7 ps            +560.8 ps
setup, shift, FF        +813.8 ps            +813.8 ps            +659.1 ps            +659.1 ps
hold, func, SS          +27.6 ps             +27.6 ps             +23.4 ps             +23.4 ps
hold, func, FF          +11.6 ps             +11.6 ps             +10.4 ps             +10.4 ps
hold, shift, SS         +27.6 ps             +27.6 ps             +23.4 ps             +23.4 ps
hold, shift, FF         +11.6 ps             +11.6 ps             +10.4 ps             +10.4 ps
clock insertion, SS     228.4 ps             228.5 ps             219.6 ps             219.8 ps
clock skew (sign-off)   27.4 ps              37.0 ps              28.0 ps              28.0 ps
power, workload         87.0 mW              87.0 mW              99.6 mW              99.6 mW
leakage                 1.40 mW              1.40 mW              1.40 mW              1.40 mW
placed cells            63,573               63,634               64,260               64,317
wire length             704,990 um           705,275 um           708,560 um           709,330 um
static IR drop          0.97%                0.97%                1.18%                1.18%
======================  ===================  ===================  ===================  ===================

``make clock-tree`` on the 1.0 GHz ECO layout gives ``clk`` insertion 250.4 / 194.6 / 165.0 ps and
skew 39.4 / 30.1 / 25.4 ps at SS / TT / FF (release 1.1: 28.3 ps skew at SS). The earliest register is
now ``u_cfg_cdc.copy_above_only``, whose new leaf drives three sinks and so arrives about 17 ps before
the earliest leaf of the tree. The limits are 350 ps and 80 ps.

Worst paths through the new cells (``make eco-paths``, sign-off's parasitics):

===========  =========================================================  ==========  =========
Grade        Path                                                       Check       Slack
===========  =========================================================  ==========  =========
1.0 GHz      ``pix_in_valid`` to ``u_input.active_focus[1]``, through   setup, SS   +227.4 ps
             a fanout buffer of the shared enable
1.0 GHz      ``u_cfg_cdc.copy_above_only`` to ``copy_focus[0]``/SI      hold, FF    +15.6 ps
1.2 GHz      ``pix_in_valid`` to ``u_input.active_above_only``          setup, SS   +171.3 ps
1.2 GHz      ``u_input.active_above_only`` to ``partial[0][4]``/SI      hold, FF    +11.0 ps
===========  =========================================================  ==========  =========

The new scan hops (review finding E2) hold at +15.6 and +11.0 ps at FF. At 1.0 GHz the repair put a
hold buffer on three of them on the global routes, at 1.2 GHz none was needed.

The stage's judgement was seen to fail once. A copy of the stage without the hold repair and without
the repair rounds on extracted wires, run outside the repository on the 1.0 GHz base, stopped with::

   eco1: func_fast     240.79    240.60      2.52     11.93
   Error: eco1_without_hold_repair.tcl, 677 eco1: func_fast hold 2.52 ps; shift_fast hold 2.52 ps

so the bare scan hops miss the route stage's 10 ps margin by 7.5 ps at FF, as the review expected.

Checks
------

Both ECO macros pass every sign-off check but ``record`` in their first whole runs, with
``frozen`` (pins, pin order, outline, placement), the goals on cells added and nets rerouted,
``equiv`` against the patched RTL's synthesis and ``rtl`` against the patched RTL. The team's
equivalence check proves both ECO netlists equal to the patched RTL in under 20 s each (``make
ECO=eco1 eq-final``, with ``GRADE=1200mhz`` for the grade). The own checks on the ECO layouts pass:
scan shift through all 17 chains (chain 2 now 574 flip-flops and chain 16 92 at 1.0 GHz), the
four-state reset, SLVT 4.7% and 10.2%, clock insertion and skew (1.2 GHz: 238.3 / 29.1 ps at SS), the
floorplan, the pin order (equal to release 1.0's), and the fanout of all 2,444 and 2,422 untimed nets
(largest 10). Both ECO pairs, built from their hand-off sets alone, time flat as the released pairs
do (``make pair-timing``): setup +122.9 ps at SS and hold +9.6 ps at FF at 1.0 GHz, +69.2 ps and
+9.9 ps at 1.2 GHz, with the models within 0.70 ps and 1.04 ps of flat timing. Their sign-off has the
released pairs' three ``tool:`` items, with the same figures, which a run of those checks on each
pair showed before the rows were written.

The first sign-off run of the 1.2 GHz ECO macro failed ``gatesim``, ``size`` and ``equiv``, because
``make all`` at an ECO level did not build the patched RTL's synthesis, which these checks take as
their reference. ``all`` now builds it. Those three checks ran again with ``--record`` on the same
layout.

Sign-off's mutant draw on the patched RTL has one new surviving control mutant, ``copy`` inverted in
the load condition of ``u_cfg_cdc.copy_above_only``. The mutants check passes with 17 of 20 control
mutants at both grades. The specification lists the survivor with its answer.
