Record run
==========

Both levels were run again in full with ``--record`` on the layout of the run *Closing sign-off*,
in the same checkout, brought to commit ``f94afdf``. No layout stage was rebuilt, because no
commit after ``68e8718`` changes an input of one. The release run of that record cannot write the
record, so the macro's figures in ``runs/signoff.csv`` had until then come from the run *Second
sign-off*. The proofs of the surviving mutants were settled in the same session.

.. image:: closing_signoff.png
   :width: 480

The layout and its picture are those of the run *Closing sign-off*.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Record
   * - ``signoff run signoff/milkweed_dof.toml -j 8 --record``
     - SIGNOFF PASS, 29 passed
     - 15 figures written, file unchanged
   * - ``signoff run signoff/milkweed_dof_pair.toml -j 8 --record``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical
     - 14 figures written, file unchanged

Both runs wrote ``runs/signoff.csv`` byte for byte as committed, so the file now stands as written
by a record run on the final layout. The macro's last lines::

   PASS  mutants      2 of 2 items passed, 2093 s
   PASS  drc          3 of 3 items passed, 2139 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=3 bench_cycles=23590 synth_cells=47124 die_area_um2=67185
   core_area_um2=65516 cell_area_um2=9053.5 wire_length_um=6.5954e+05 power_mw=85.775 period_ns=1
   setup_slack_ns=0.1543 hold_slack_ns=0.005472 timed_endpoints=40513 exceptions=10
   excepted_endpoints=113 max_delays_ns=7.35
   SIGNOFF PASS milkweed_dof: 29 passed; not applicable: frozen, antenna, levels, faults, record

The pair's three ``tool:`` items were tried again and fail as before::

   OPEN  parasitics   0 of 3 items passed, 30 s
   OPEN  slack        29 of 36 items passed, 30 s
   OPEN  electrical   12 of 13 items passed, 30 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN milkweed_dof_pair (not signed off): 25 passed; open: parasitics, slack, electrical;
   not applicable: frozen, antenna, rebuilt, goals, faults, record

``scripts/pair_open_items.py`` on this report lists the same 819 nets, the same 188 output-setup and
379 hold endpoints with the same worst slacks (-82.1 ps and -210.5 ps at SS), and the same 546
ports as the run *Closing sign-off*.

Mutant proofs
-------------

The proof of ``tap_seen`` had passed once in 170 s and had been stopped undecided after 30 minutes
in a second run of the same model. The proof runner calls pdr with its anytime schedule (``-l``),
which gives up a frame after a time-out measured by the wall clock and retries it in a later pass,
so the prover's path depends on the load of the machine. Six pdr settings run side by side next to
the macro's sign-off run showed the same: the default setting passed after 202 s, and seeds 1 and
7, CTG handling, more generalization effort and a run after ``scorr`` and ``dc2`` were still open
then.

The engine line of both proof files now passes ``-l`` a second time, which turns the schedule off
again, and each proof task stops as failed after 30 minutes (seen failing with a limit of 5 s, exit
code 8). ``make proofs`` now includes ``tap_seen``, and CI runs ``make proofs``.

.. list-table::
   :header-rows: 1

   * - Task
     - With the anytime schedule
     - Without it
   * - ``tap_seen``
     - PASS in 170 s, undecided after 30 min, PASS in 202 s
     - PASS in 26 to 35 s in six runs, the three logs kept equal apart from times (53 frames)
   * - ``class_keep``
     - PASS
     - PASS in 3 s
   * - ``row_valid``
     - PASS
     - PASS in 29 s
   * - ``answered``
     - PASS
     - PASS in 64 s

The task ``tap_seen_strict``, which also takes slots that are not output slots, fails at step 79 as
it should, and ``tap_seen_reach`` reaches a differing select register on a slot at step 79, so the
property is neither empty nor unreachable.

The clock gates are cut with a free output. A register clocked from a free signal stops the proof
runner with an error ("derived clocks are only supported with clk2fflogic", seen on a test design of
a few lines), and no model of the four tasks refers to the free output, so no register behind a
clock gate takes part in any proof.

``.ci/run`` in a fresh clone with an empty HOME ended "ci: 9 passed, 0 failed" at ``c694f3a``,
with ``make proofs`` among its steps (62 s).

Not run or not closed
---------------------

* The pair is not signed off. Its three ``tool:`` rows stay open, and ``make pair-timing`` stands
  in for its slack.
* The link from the proved registers to the ports is argued from the RTL, not proved.
* The own checks other than ``make proofs`` were not run again. Their last results on this layout
  are those of the run *Closing sign-off*.
