ECO pair mutant
===============

The input stage loads ``distance``, the depth gap of the issuing pixel, in the cycle of its issue
(``pixel_issue``), from ``skid_depth`` and the active settings (focus, bypass and ``above_only``). The
partial products read it in the next cycle, under ``pixel_valid``, and nothing else reads it.
Mutant 106 of sign-off's draw on ``milkweed_dof_eco1_pair`` inverts that load condition in
``u_pipe1``::

   survivor 106 (control): build/eco1/src/rtl/dof_input.v:444: u_pipe1.u_input.pixel_issue inverted as the condition of 'distance <= zero_force ? 8'd0 : depth_gap;', in the logic of u_pipe1.u_input.distance

It survives every run of the pair bench at both periods, and the draw of
``milkweed_dof_1200mhz_eco1_pair`` keeps it under the same number. No test can catch it, because it
changes no port once the compute reset has acted. A proof of that now runs in ``make eco-proofs``.

Cause
-----

With the mutation, ``distance`` loads in every cycle except the issue cycle, so after an issue it
holds the value computed in the cycle before. The two values differ only if an input of that value
changed at the edge before the issue, and none can:

* Issues are at least three cycles apart, so the cycle before an issue is never an issue.
* ``skid_depth`` loads only on an accept, and an accept in the cycle before an issue blocks that
  issue (``accept_last``).
* A frame start loads the settings in its accept cycle, at least two cycles before its own issue
  and after the issue of the pixel before it.
* The answer of the configuration crossing loads the settings once after each compute reset, in
  the cycle in which ``cfg_ready`` rises. Until then ``pix_in_ready`` is low and the skid buffer is
  empty, so the first pixel is accepted one cycle after the load at the earliest and issues two
  cycles later.

A copy of the patched RTL outside the repository carried a monitor in ``dof_input``: a second
``distance`` register loaded as the mutant loads it, compared with the real one in every
``pixel_valid`` cycle, and the number of cycles from each settings load to the next issue, counted
from the first compute reset. Over the six pair runs and the twelve macro runs of the ECO benches,
at 1.0 ns and 0.833 ns, the two registers never differed. The closest issue after a settings load
came two cycles after a frame start in every run, and three cycles after an answer in
``test=resets``, ``test=reset_sweep`` and ``test=commit_frame``. In the pair runs the first issue came
at least 108 cycles after an answer. The mutant needs one cycle.

The mutation written by hand (``tests/mutants/eco_distance.patch``, in both copies) passes every run
of both pair benches and both ECO macro benches through ``scripts/eco_mutants.sh``. It is kept with
the proved mutants and not in ``eco/eco1/pair_mutants``, because that folder's command fails on any
mutant that survives.

Proof
-----

``tests/mutants/eco_distance_window.sby`` proves the condition of the cause on the crossing and the
input stage of the patched copy, with the pixel valid, depth and marks, the credits, the ring
inputs and both resets free. After the compute reset has been asserted on two ``clk`` edges in a
row, an issue never follows an accept, a settings load or another issue by one cycle. The proof lets ``ring_clk`` run as fast as ``clk`` and
takes resets of one ``ring_clk`` edge, so it rests on no clock ratio or reset length. That the mutated
register then holds the value read follows from the RTL of ``distance`` and its inputs.

================ ======================================================== ============ =========
Task             Setting                                                  Result       Time
================ ======================================================== ============ =========
``prove``        unchanged RTL                                            PASS         0 s
``strict``       mutation applied, answer and ready flags of the input    FAIL, step   19 s
                 stage free, the two ``distance`` registers compared      171
``reach``        an issue three cycles after an answer, after both resets FAIL, step   257 s
                                                                          299 (trace)
================ ======================================================== ============ =========

The strict trace loads the settings from a free answer in the cycle before an issue, and the
mutated register then holds a depth gap of 128 against the unchanged one's 4. The same ``prove``
task with only the answer flags free fails at step 169, so the proof depends on the crossing
answering while ``cfg_ready`` is low. ``make eco-proofs`` runs the tasks of the copy proof and then
these three, three tasks at a time, and fails unless both ``prove`` tasks pass, both ``strict``
tasks fail on an assertion and both ``reach`` tasks find a trace. It took 11 min 17 s.

Results
-------

The ECO bench patch is unchanged, so sign-off's figures are the same before and after.

============================== ============ ============== ============ ============ ===========
Level                          Bench runs   Lines /        All          Control      Survivors
                               passed       branches       mutants      mutants
============================== ============ ============== ============ ============ ===========
milkweed_dof_eco1_pair, before not run      not run        29 of 30     19 of 20     17, 106
milkweed_dof_eco1_pair, after  6 of 6       97.8% / 97.7%  29 of 30     19 of 20     17, 106
milkweed_dof_1200mhz_eco1_pair not run      not run        29 of 30     19 of 20     17, 106
milkweed_dof_eco1, after       12 of 12     100% / 100%    not run      not run      not run
============================== ============ ============== ============ ============ ===========

Survivor 17 is bit 2 of ``tap_seen`` in ``u_pipe0``, proved in ``make proofs``. Sign-off's draw still
counts mutant 106 as a survivor, and it is now proved to change no port.

Commands
--------

Run from the repository root after ``make eco-src``, one sign-off run at a time on at most four
threads.

#. ``signoff run signoff/milkweed_dof_eco1_pair.toml --only mutants -j 4 --out
   build/signoff/h106_before``: PASS, 29 of 30 and 19 of 20, 397 s.
#. ``signoff run signoff/milkweed_dof_1200mhz_eco1_pair.toml --only mutants -j 3 --out
   build/signoff/h106_before_1200``: PASS, 29 of 30 and 19 of 20, 414 s.
#. ``scripts/eco_mutants.sh designs/LEVEL.json tests/mutants/eco_distance.patch`` with
   ``THREADS=2``, for ``milkweed_dof_eco1_pair``, ``milkweed_dof_1200mhz_eco1_pair``,
   ``milkweed_dof_eco1`` and ``milkweed_dof_1200mhz_eco1``: the unmutated copy passes every run and
   the mutant survives every run (86, 81, 153 and 156 s).
#. ``make eco-proofs``: every task as expected, 11 min 17 s.
#. ``signoff run signoff/milkweed_dof_eco1_pair.toml --only bench,coverage,mutants -j 4 --out
   build/signoff/h106_after``: PASS, 8 min 15 s.
#. ``signoff run signoff/milkweed_dof_eco1.toml --only bench,coverage -j 4 --out
   build/signoff/h106_macro``: PASS, 1 min 34 s.

Not checked
-----------

No test was added, because none can fail on the mutant, so ``make eco-mutants`` was not run again.
Its inputs did not change. The proof does not cover the copy before its first compute reset, when
the bench judges no output. The link from the proved condition to the register that the partial
products read is argued from the RTL.
