Release 1.3
===========

All ten levels taken from a clean checkout with an empty build folder. ``make signoff`` at commit
``807bcf3``, started in a fresh clone at 22:44 UTC, rebuilt the eight released levels and the
low-power derivative with its pair, signed each off, ran the project's own checks on each grade and
ended with ``make released-layout``. It ran on eight threads, one whole sign-off at a time, took
4 hours 50 minutes (289 min 57 s) and exited 0 with no entry in ``build/signoff/failed.txt``.

The released layouts are those pictured in the record *Release 1.1*, since their files match byte
for byte, and the derivative's picture from this run equals ``power_recovery.png`` byte for byte.
The picture below is the derivative's pair from this run, two abutted copies of the hand-off set.

.. image:: release_1_3_lp_pair.png
   :width: 480

The pairs ran without ``--record``, so sign-off's ``record`` check compared every pair figure with
its row in ``runs/signoff.csv`` and passed. The macros ran with ``--release``, which compares as
well. ``runs/signoff.csv`` is unchanged by this run.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Verdict
   * - ``signoff run signoff/milkweed_dof.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_pair.toml``
     - SIGNOFF OPEN, 26 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof``
     - all pass
   * - ``signoff run signoff/milkweed_dof_1200mhz.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_1200mhz_pair.toml``
     - SIGNOFF OPEN, 26 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_1200mhz``
     - all pass
   * - ``signoff run signoff/milkweed_dof_eco1.toml --release``
     - SIGNOFF PASS, 31 passed (``frozen`` included)
   * - ``signoff run signoff/milkweed_dof_eco1_pair.toml``
     - SIGNOFF OPEN, 26 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_eco1``
     - all pass
   * - ``signoff run signoff/milkweed_dof_1200mhz_eco1.toml --release``
     - SIGNOFF PASS, 31 passed (``frozen`` included)
   * - ``signoff run signoff/milkweed_dof_1200mhz_eco1_pair.toml``
     - SIGNOFF OPEN, 26 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_1200mhz_eco1``
     - all pass
   * - ``signoff run signoff/milkweed_dof_lp.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_lp_pair.toml``
     - SIGNOFF OPEN, 26 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_lp``
     - all pass
   * - ``make released-layout``
     - 72 files equal to ``runs/released_layout.sha256``

The pairs pass 26 checks where release 1.2 counted 25, because ``record`` ran this time.

Released and ECO levels
-----------------------

Every figure of the eight released levels equals release 1.2's: sign-off's ``record`` check, which
compares each run's figures with its rows of ``runs/signoff.csv``, passed on each. The macros give
setup +138.4 ps and +77.5 ps at SS and hold +11.6 ps and +10.4 ps at FF, and power 86.99 mW and
99.56 mW on the workload. The ECO macros give +138.4 ps and +77.5 ps at SS, hold +11.6 ps and +10.4
ps at FF. The pairs stand on the same three ``tool:`` items with the same figures as before (for
``milkweed_dof_pair``, output setup -78.6 ps at SS over 203 endpoints, hold -222.7 ps at SS and
-154.2 ps at FF over 377, and 819 nets without parasitics), so the rows of ``tb/pending`` still
hold. Their flat timing in ``make pair-timing`` is unchanged: setup +122.9 ps at SS and hold +9.6 ps
at FF for the 1.0 GHz pair and its ECO pair, and +69.2 ps and +9.9 ps for the 1.2 GHz pair and its
ECO pair, with the models within 1.05 ps of flat timing.

The own checks pass on every released grade: scan shift through 17 chains, the four-state reset, the
floorplan, the pin order, the clock tree, the fanout of the untimed nets, the team's equivalence
check of each final netlist, the proofs of the surviving mutants, the ECO's 18 own mutants at 1.0
GHz and at 833 ps (all killed), and the ECO's copy proof::

   eco mutants: 18 killed, 0 survived, 0 not judged, of 18
   ECO MUTANTS PASS

``make released-layout`` then compared the 72 layout and view files of the eight released levels
with ``runs/released_layout.sha256``::

   released layout and views: 72 files equal to runs/released_layout.sha256

Low-power derivative
--------------------

The derivative came out as in the record *Power recovery*, whose layout was built at ``4dd487a``.
Its release run passed the ``record`` check against its rows of ``runs/signoff.csv``, with both
power goals met: 68.43 mW on the workload (goal 70.0 mW) and 24.82 mW in the standard cells (goal
25.3 mW). Setup is +50.0 ps at SS (+713.7 ps in shift) and hold +8.8 ps at FF. Sign-off's mutants
check catches 30 of 30 and 16 of 20 control mutants, with the survivors listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own check
     - Result
   * - ``scan-shift``, ``xprop``
     - 17 chains, 9,234 scan flops, 0 wrong bits; every control output known from the first cycle
       after reset
   * - ``slvt``, ``fanout-check``
     - SLVT 5.2% (limit 35%); largest fanout 10 over 2,661 untimed nets, 2 nets in the pair
   * - ``clock-tree``
     - ``clk`` insertion 257.9 ps and skew 42.7 ps at SS, 200.5 and 34.4 ps at TT, 175.8 and 36.4 ps
       at FF; the SRAM clock pins 4.4 ps before the registers' mean at SS
   * - ``check-floorplan``, ``pin-order``, ``pin-order-release``
     - passed; 665 pins; equal to release 1.0's (666 lines)
   * - ``pair-timing``
     - setup +50.4 ps at SS and hold +10.4 ps at FF in both modes; 2,068 figures in the functional
       mode and 2,102 in shift within 0.71 ps of flat timing
   * - ``eq-final``
     - EQUIVALENT
   * - ``power-window``
     - the full-rate window found at 4281.5 to 8118.5 ns, as recorded
   * - ``sram-paths``
     - setup +109.3 ps into and +666.3 ps out of the SRAMs at SS; hold +449.8 ps into and +161.6 ps
       out at FF
   * - ``lp-select-check``
     - passes on the derivative; each ``select_tail`` mutant fails ``test=workload``

The pair ``milkweed_dof_lp_pair`` stands on its three ``tool:`` items with the figures of its rows
in ``tb/pending``: output setup -190.4 ps at SS over 200 endpoints and -18.2 ps at TT over 2, hold
-208.0 ps at SS and -143.7 ps at FF, 819 nets without parasitics and 546 port buffers.

Checks added after the run
--------------------------

Three own checks joined the project after ``807bcf3`` and did not run in this ``make signoff``. Each
ran once in the development build folder:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Time
   * - ``make DERIVATIVE=lp lp-gate-check``
     - passes on the derivative (52 gates, 900 shift cycles, no missed edge); fails on the test-pin
       mutant (735 missed edges)
     - 10 s
   * - ``make ECO=eco1 eco-proofs``, with the distance proof (record *ECO pair mutant*)
     - copy proof: prove PASS, strict FAIL, reach trace; distance proof: prove PASS, strict FAIL,
       reach trace
     - 11 min 4 s
   * - ``make DERIVATIVE=lp lp-proofs``
     - ``read_prove`` PASS (unbounded), ``read_strict`` FAIL, ``read_reach`` trace
     - 10 min 43 s

``lp-gate-check`` is among the derivative's own checks from commit ``5ebd81b`` on, and the distance
proof is part of ``eco-proofs`` from ``ab6aabf`` on, so the next ``make signoff`` runs both.
``lp-proofs`` is not part of ``make signoff``.

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) passed 15 of 15 steps at
``702af03`` in 20 min 47 s, 47 s over the aim of 20 minutes, with the clock gate check in the
derivative's group.

Not run
-------

DRC with further seeds on any layout of this run (each default draw of 136 windows passed). The
proof of the ``select_tail`` mutant at the input of SRAM 5 stays undecided and is not claimed.
