Classify mutant at 833 ps
=========================

The input stage classifies each accepted pixel in the cycle after the accept (``classify``, which is
``accept_last``) and loads its class registers then. The slot command of a producing pixel is built
from these registers when the pixel leaves the skid buffer. Mutant 106 of the sign-off draw inverts
the load condition of one of them, ``class_marks`` (the sof, sos and eol marks of the output pixel).
It survived the mutants check of ``milkweed_dof_1200mhz`` and was caught at 1.0 GHz only by
``+test=stalls +seed=1``.

Cause
-----

With the mutation, ``class_marks`` loads in every cycle except the classification cycle. A pixel
that issues in the cycle after its classification, which is the usual case, still carries the marks
loaded in the cycle before its accept, and these are correct because they depend only on the stripe
state and not on the skid contents. A pixel that waits for a credit instead picks up marks computed
from the state after its own classification, so the last pixel of an output line loses its eol, the
pixel before it gains one, and the first output pixel of a stripe loses sos. In ``+test=stalls
+seed=1`` only 7 of about 800 slot pixels wait for a credit at 1.0 GHz, and two of them happen to be
second from the end of a line (record 2 column 28 of 30, seen at cycle 1,408, and record 4 column 13
of 15). At 833 ps the same run has 5 waits, at columns 21, 23, 27 and 27 of record 2 and column 12 of
record 4, none of them on a marked column, so it passes. The waits move because the output-ready
pattern and the stall windows are drawn per ``clk`` cycle while the stripes start after ring
transfers at 100 MHz, so the first stripe starts at cycle 441 at 1.0 GHz and at cycle 529 at 833 ps,
and the same draws fall on other pixels.

The wait counts and columns come from a copy of the RTL with the mutation written in, built outside
the repository with a monitor bound to ``dof_input``. The failing lines of the 1.0 GHz run::

   ERROR at 1408.000 ns (cycle 1408), run stalls: record 2 output line 1 column 28: expected sof 0 sos 0 eol 0 eos 0 r 530 g 455 b 580, got sof 0 sos 0 eol 1 eos 0 r 530 g 455 b 580
   ERROR at 3140.000 ns (cycle 3140), run stalls: record 4 output line 6 column 13: expected sof 0 sos 0 eol 0 eos 0 r 125 g 900 b 379, got sof 0 sos 0 eol 1 eos 0 r 125 g 900 b 379

Test added
----------

``+test=classify`` (task ``run_classify``) holds ``pix_out_ready`` low and sends ``lines_10`` (14
columns, 10 lines) and ``lines_11`` (11 columns, 11 lines), each with sof. Whenever the input has
taken no pixel for 20 cycles, the bench lets exactly one output pixel go, which returns one credit.
After the first D = 9 producing pixels, every producing pixel therefore waits in the skid buffer,
and the drain of the first stripe leaves no credit free, so the first output pixel of the second
stripe waits too. The output monitor checks the marks of every pixel as in the other runs. The run
also counts the waiting pixels that end a line or start a stripe and fails if either count is zero,
so a change of the credit scheme cannot leave it passing without having tested the case. It counts
7 line ends and 1 stripe start. The run takes 2,570 cycles at 1.0 GHz and 2,666 at 833 ps, under
0.1 s.

With the mutation, the run fails with 12 errors at both periods, first at output line 2 column 2 of
``lines_10`` and, in the second stripe, with sof and sos lost::

   ERROR at 990.792 ns (cycle 1188), run classify: record 51 output line 2 column 2: expected sof 0 sos 0 eol 0 eos 0 r 466 g 413 b 506, got sof 0 sos 0 eol 1 eos 0 r 466 g 413 b 506
   ERROR at 1824.792 ns (cycle 2188), run classify: record 52 output line 0 column 0: expected sof 1 sos 1 eol 1 eos 0 r 565 g 556 b 457, got sof 0 sos 0 eol 0 eos 0 r 565 g 556 b 457

On the released RTL it passes. Both results were the same for periods of 0.7, 0.8, 0.833, 0.9,
1.0, 1.1, 1.25 and 1.5 ns, each with seeds 1 to 8 (64 runs each way). The count check was seen to
fail with the output not held, in a copy of the testbench outside the repository::

   ERROR at 1198.041 ns (cycle 1436), run classify: no line end or no stripe start waited for a credit, so the marks of a waiting pixel went unchecked

Results
-------

Function checks of the four levels with the new run in the macro benches. The pairs' design files
and bench are unchanged, so their figures are those before the change as well.

========================== ============ ============== ========== ========== ==========
Level                      Bench runs   Lines /        All        Control    Survivors
                           passed       branches       mutants    mutants
========================== ============ ============== ========== ========== ==========
milkweed_dof               12 of 12     100% / 100%    30 of 30   18 of 20   90, 91
milkweed_dof_1200mhz       12 of 12     100% / 100%    30 of 30   18 of 20   90, 91
milkweed_dof_pair          5 of 5       97.8% / 97.7%  29 of 30   20 of 20   17
milkweed_dof_1200mhz_pair  5 of 5       97.8% / 97.7%  29 of 30   20 of 20   17
========================== ============ ============== ========== ========== ==========

Survivor 90 is ``class_keep`` stuck at 1 in the issue term, 91 the phase term of ``row_valid`` and 17
bit 2 of ``tap_seen`` in the pair, all three proved to change no port (specification,
Verification). Each run ended ``SIGNOFF PARTIAL LEVEL (not signed off): 4 passed`` with the other
checks not run, as ``--only`` gives. The macro's coverage is 766 of 766 lines and 299 of 299
branches at both grades. All twelve runs take 4.6 s at 1.0 GHz and 5.7 s at 833 ps
(``rtl_simulation_s``), against the 40 s allowed. Mutant 106 is now caught by ``test=classify`` at
both grades.

Before and after, macro mutants caught:

==================== ========================= ==========================
Level                Before (all / control)    After (all / control)
==================== ========================= ==========================
milkweed_dof         30 of 30 / 18 of 20       30 of 30 / 18 of 20
milkweed_dof_1200mhz 30 of 30 / 17 of 20       30 of 30 / 18 of 20
==================== ========================= ==========================

The release record gives only the control figure of the 1.2 GHz grade (17 of 20). That grade's
before figures were measured again with the released bench (first command below) and agree. The
1.0 GHz figures before are those of the level's last sign-off report ahead of this change.

Commands
--------

Run from the repository root, one sign-off run at a time on four threads.

#. ``signoff run signoff/milkweed_dof_1200mhz.toml --only mutants -j 4 --out build/f10/mutants_1200``
   with the released bench. PASS, 30 of 30 and 17 of 20, survivor 106 (4.5 min).
#. Each of the eleven runs of that draw's bench repeated as its ``.cmd`` does, with
   ``+signoff_mutant=106`` and ``+period_ns`` of 1.0 and 0.833. Only ``test=stalls,seed=1`` at 1.0
   failed.
#. ``signoff run signoff/LEVEL.toml -j 4 --only design,bench,coverage,mutants --out build/f10/LEVEL``
   for ``milkweed_dof``, ``milkweed_dof_1200mhz``, ``milkweed_dof_pair`` and
   ``milkweed_dof_1200mhz_pair`` (4.3, 4.4, 6.6 and 7.0 min).
#. ``build/f10/LEVEL/mutants/bench0/test=classify.sh +verilator+seed+1 +verilator+rand+reset+1
   +test=classify +period_ns=P +signoff_mutant=106`` for both macro levels and P of 1 and 0.833, and
   the same without the mutant. Every mutant run failed with 12 errors, and every run without it
   passed.

Not checked
-----------

The gate-level runs of the new test (``gatesim``) and the other sign-off checks were not run. The
specification's Verification section still lists mutant 106 as open, and it describes the mutant as
acting on all class registers, while sign-off's mutant inverts the load condition of
``class_marks`` alone. The test leaves the case of a pixel waiting on ``line_wait`` rather than on a
credit to the other runs.
