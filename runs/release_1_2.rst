Release 1.2
===========

All eight levels taken from a clean checkout with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``92ee4eb`` rebuilt and signed off the four released levels, then
stopped on both ECO levels before their sign-off: the ECO levels' synthesis keys hashed the patched
sources before ``make eco-src`` had made them, a fault that the development build folder, where those
sources already stood, had hidden. Commit ``b5afedf`` makes the keys wait for the patched sources, and
``03d4bea`` runs the ECO's proof once. In the same build folder, updated to ``03d4bea``, ``make
ECO=eco1 signoff-level SIGNOFF_FLAGS=--record`` and then the same with ``GRADE=1200mhz`` built and
signed off the ECO levels, which is the part of ``make signoff`` that had not run. The released
levels were not run again after the fix, because no input of theirs changed.

The macros' rows of ``runs/signoff.csv`` come from their runs with ``--record`` (records *Fanout
limit*, *Speed grade at 1.2 GHz* and *ECO 1*), and every release run compared with them. The pairs'
runs wrote their rows. The released pairs' rows came out unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Verdict
   * - ``signoff run signoff/milkweed_dof.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_pair.toml --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof``
     - all pass
   * - ``signoff run signoff/milkweed_dof_1200mhz.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/milkweed_dof_1200mhz_pair.toml --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_1200mhz``
     - all pass
   * - ``signoff run signoff/milkweed_dof_eco1.toml --release``
     - SIGNOFF PASS, 31 passed (``frozen`` included)
   * - ``signoff run signoff/milkweed_dof_eco1_pair.toml --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_eco1``
     - all pass
   * - ``signoff run signoff/milkweed_dof_1200mhz_eco1.toml --release``
     - SIGNOFF PASS, 31 passed (``frozen`` included)
   * - ``signoff run signoff/milkweed_dof_1200mhz_eco1_pair.toml --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - own checks of ``milkweed_dof_1200mhz_eco1``
     - all pass

The released part took 1 hour 32 minutes on eight threads.

Released levels
---------------

The released levels came out as in release 1.1. The final DEF, the final netlist and the
synthesized netlist of the 1.0 GHz macro are byte for byte those of release 1.1, and every figure of
both macros' sign-off reports compared in ``scripts/eco_compare.py`` (setup and hold at SS and FF in
both modes, insertion, skew, power, cells, wire length, IR drop) is equal. The bench now has twelve
runs (``test=classify``, record *Classify mutant*), and the 1.2 GHz macro catches 18 of 20 control
mutants. The proofs of the surviving mutants pass (``class_keep``, ``row_valid``, ``tap_seen``,
``answered``). The new own checks pass on both grades: the fanout of the untimed nets (2,444 nets at
1.0 GHz and 2,422 at 1.2 GHz, largest 10; each pair 2 nets, largest 2), and the team's equivalence
check of each final netlist against the RTL.

ECO levels
----------

The ECO stage did not run again in the ECO part: its inputs had not changed since the first part,
which had built both ECO layouts before it stopped. The ECO macros' release runs reproduce the
figures of record *ECO 1* (setup +138.4 ps and +77.5 ps at SS, hold +11.6 ps and +10.4 ps at FF,
cells added 61 and 57, nets rerouted 126 and 119). The own checks of ``milkweed_dof_eco1`` all pass:
scan shift through 17 chains, the four-state reset, SLVT 4.7%, ``clk`` insertion 250.4 ps and skew
39.4 ps at SS, the floorplan, the pin order (equal to release 1.0's), the pair's flat timing (setup
+122.9 ps at SS, hold +9.6 ps at FF, models within 0.70 ps), the fanout of the untimed nets, the
team's equivalence check against the patched RTL, the ECO's 17 own mutants (all killed, each by one
to nine runs), and the proof of the surviving copy mutant (``prove`` PASS in 4 s, ``strict`` FAIL as
required, ``reach`` finds its trace in 394 s)::

   eco mutants: 17 killed, 0 survived, 0 not judged, of 17
   ECO MUTANTS PASS
   prove: PASS 0 4
   strict: FAIL 2 4
   reach: FAIL 2 394

The own checks of ``milkweed_dof_1200mhz_eco1`` all pass as well: scan shift, the four-state reset,
SLVT 10.2%, ``clk`` insertion 238.3 ps and skew 29.1 ps at SS, the floorplan, the pin order, the
pair's flat timing (setup +69.2 ps at SS, hold +9.9 ps at FF, models within 1.04 ps), the fanout of
2,422 untimed nets (largest 10), the team's equivalence check, and the ECO's 17 own mutants at
833 ps (all killed). The ECO part took 1 hour 48 minutes and ended with no failed step.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 13 of 13 steps at ``92ee4eb`` in
20 min 55 s and at ``478f580`` in 21 min 8 s. Not run in this release: DRC with further seeds on the
ECO layouts (the default draw of 136 windows passed), and one uninterrupted ``make signoff`` of all
eight levels after the fix of the ECO synthesis keys.

