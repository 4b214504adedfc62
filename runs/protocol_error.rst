Protocol-error crossing
=======================

The sticky protocol-error flag (``STATUS`` bit 1) stayed clear after a W1C, or after a ring reset,
while protocol errors kept arriving. RTL simulation of ``milkweed_dof_eco1``, its pair and
``milkweed_dof_lp_pair``: after one closed stripe, 1,200 pixels without ``pix_in_sos`` at one every
three cycles, each a protocol error, and a W1C of bit 1 about 30 ``ring_clk`` periods into the burst.
Every later ``STATUS`` read returned 0x00 for the rest of the burst, about 2.4 us and 800 errors. A
ring reset of five periods in the middle of the burst did the same.

Cause
-----

``dof_cfg_cdc`` carried errors to the ring side as one level, held high until 31 ``clk`` cycles after
the latest error (``error_count``, ``error_level``), and the ring side set the flag only on a rising
edge of the synchronized level. Errors closer together than 31 cycles merged into a level that never
fell. Once its rise had been flagged before the W1C, or absorbed during the ring reset, whose edge
detector keeps running, no later error raised the flag while the level stayed high.

Fix
---

``fixes/protocol_error/rtl.patch`` changes the compute side only. Each error is sent as a pulse of
14 ``clk`` cycles high followed by a gap of at least 14 low. An error in the first 20 cycles of a
pulse and its gap is carried by that pulse. An error in the last 8 waits for the next pulse
(``error_waiting``). Both levels outlast a ``ring_clk`` period at either grade, so the unchanged ring
side sees every rise. The specification (section Crossings) derives the bounds: every error reaches
the flag within 49 ns, a W1C can only come after the pulse that set the flag and its gap are over, a
pulse absorbed by a ring reset rose at least 20 ns before the domain left reset, a compute reset only
lowers the level, and the window in which a compute reset can lose an error shrinks from 31 to 22
``clk`` cycles. The interface states the rules, and its text on the levels of release 1.1, which
keep the old crossing, describes what they still do.

The patch is applied after the ECO 1 patches to the ECO copy and after the derivative's patch to its
copy, so it reaches ``milkweed_dof_eco1``, ``milkweed_dof_1200mhz_eco1``, ``milkweed_dof_lp`` and
their pairs. The levels of release 1.1 keep their RTL and layouts.

Test
----

``fixes/protocol_error/tb.patch`` adds the burst with a W1C and the burst with a ring reset of the
minimum length to both benches (specification, section Verification). In the macro bench they
extend ``test=protocol``, because sign-off allows twelve runs and the bench has twelve. A first
version with runs of their own failed sign-off's ``design`` check on that count, and that run was
stopped. In the pair bench they are ``test=error_w1c`` and ``test=error_ring_reset``.

Four mutants of the mend (``fixes/protocol_error/mutants``, ``make fix-mutants``) then ran through
every run of the ECO bench. The mutant that raises the level in a compute reset survived at first,
because no run read the flag after a compute reset. ``test=protocol`` now ends with a compute reset,
after which the flag must stay clear, also through a pixel without ``pix_in_sos`` before the first
stripe, and be set by the first error after a stripe. With it three of the four are killed at both
periods::

   killed   level_without_gap            failed +test=protocol
   SURVIVED no_waiting                   passed every run
   killed   reset_raises_level           failed +test=protocol
   killed   short_pulse                  failed +test=protocol

``no_waiting`` drops an error in the last 8 cycles of a gap instead of keeping it for the next pulse.
In a dense burst the next error follows within two cycles of the gap's end and starts the pulse, so
only an isolated error in that window, just after a ring reset has absorbed the pulse before it,
tells the two apart. The bench knows nothing of the pulse phase and reaches that case by none of its
runs. The survivor stands in ``tb/pending``, and ``make fix-mutants`` fails on both ECO levels.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - ECO 1 copy, unmended
     - ECO 1 copy, mended
     - derivative, unmended
     - derivative, mended
   * - macro ``test=protocol`` (simulator)
     - fail, 25 errors
     - pass
     - fail, 25 errors
     - pass
   * - macro bursts as runs of their own (simulator and Verilator)
     - fail
     - pass
     - fail
     - pass
   * - pair ``test=error_w1c``, ``test=error_ring_reset`` (simulator and Verilator)
     - fail
     - pass
     - fail
     - pass

On the unmended RTL the first failing line reads::

   ERROR at 10470.625 ns (cycle 10471), run protocol: STATUS read 1 after the W1C reads 00, bit 1 clear 5.81 periods after the first error

On the mended RTL the flag reads set 2.81 ``ring_clk`` periods after the first error that follows the
W1C, and 5.91 periods after the first error that follows the ring domain's exit from reset, the
first read that the bench makes there. Every run of both benches passes on both mended copies, in
both simulators. A sweep of the seed (0 to 19) gave the same verdicts, and a sweep of the W1C and
reset point over 140 ``clk`` offsets on the mended ECO copy passed every run. That sweep and a
probe of the flag's own edge (0.71 to 2.94 periods after the event) were run outside the bench and
are not part of it. At the bench's own W1C point the flag is set again by a pulse already in flight,
so the bench does not reach the phase in which a new pulse must start after the W1C. Only the sweep
did.

Layouts
-------

The ECO 1 levels were an edit of the released routed databases (``flow/eco1.tcl``). Rather than edit
the crossing by hand as well, both ECO levels and the derivative were laid out again from their
patched RTL through their grade's whole flow (commit ``1e62797``). The hand edit stays in the tree and
runs at ``279d3b2``. The layouts were built from an empty build folder with the RTL, constraints and
flow of commit ``1e62797``, which the later commits leave unchanged, and signed off at ``9701a4d``.
The levels of release 1.1 were rebuilt in the same folder, and their 36 layout and view files came out
equal to ``runs/released_layout.sha256``. The sums of the ECO levels were then written again by ``make
released-sums``.

.. image:: protocol_error_eco1.png
   :width: 240

.. image:: protocol_error_lp.png
   :width: 240

The pictures show ``milkweed_dof_eco1`` and ``milkweed_dof_lp`` as built here.
``protocol_error_eco1_1200mhz.png`` shows the 1.2 GHz ECO macro.

Sign-off
--------

Each macro and pair ran ``signoff run signoff/LEVEL.toml --record`` (eight threads, one at a time).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Verdict
   * - ``milkweed_dof_eco1``
     - SIGNOFF PASS, 29 passed, 21 min
   * - ``milkweed_dof_eco1_pair``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - ``milkweed_dof_1200mhz_eco1``
     - SIGNOFF PASS, 29 passed, 21 min
   * - ``milkweed_dof_1200mhz_eco1_pair``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)
   * - ``milkweed_dof_lp``
     - SIGNOFF PASS, 29 passed, 22 min, both power goals met
   * - ``milkweed_dof_lp_pair``
     - SIGNOFF OPEN, 25 passed; open: parasitics, slack, electrical (the three ``tool:`` items)

The three macros then ran ``signoff run signoff/LEVEL.toml --release`` with the bench of commit
``79b4c0b``, which has the compute-reset phase (the ``--record`` runs had the bench without it).
Each gives SIGNOFF PASS with 30 checks passed, ``record`` included, in 25, 26 and 23 minutes::

   SIGNOFF PASS milkweed_dof_eco1: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS milkweed_dof_1200mhz_eco1: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS milkweed_dof_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The pairs ran once, with ``--record``. Their bench is unchanged since that run.

Figures before and after
------------------------

Before: the layouts of release 1.3 (``runs/signoff.csv`` at ``279d3b2``). After: this run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14 14

   * - Figure
     - ECO 1.0 GHz, before
     - after
     - ECO 1.2 GHz, before
     - after
     - derivative, before
     - after
   * - Setup at SS (ps)
     - +138.4
     - +136.4
     - +77.5
     - +78.1
     - +50.0
     - +102.1
   * - Hold at FF (ps)
     - +11.6
     - +11.5
     - +10.4
     - +10.9
     - +8.8
     - +9.8
   * - Power on the workload (mW)
     - 87.00
     - 87.10
     - 99.58
     - 99.56
     - 68.43
     - 68.58
   * - Standard cells on the workload (mW)
     - \-
     - \-
     - \-
     - \-
     - 24.82
     - 24.98
   * - ``clk`` insertion / skew at SS (ps)
     - 250.4 / 39.4
     - 252.6 / 31.9
     - 238.3 / 29.1
     - 256.8 / 34.7
     - 257.9 / 42.7
     - 256.0 / 32.7
   * - Cell area (um2)
     - 9,270.1
     - 9,310.7
     - 9,476.8
     - 9,465.4
     - 9,297.5
     - 9,319.0
   * - Pair flat, setup at SS / hold at FF (ps)
     - +122.9 / +9.6
     - +120.8 / +11.3
     - +69.2 / +9.9
     - +65.8 / +9.0
     - +50.4 / +10.4
     - +84.0 / +10.5

The derivative's downsizing stage keeps 50 ps of setup at SS in the flow's own extraction. Its route
stage now ended at +80.6 ps there (96.2 ps before), so it had less to give, resized 4,853 cells and
ended at +84.4 ps, which sign-off reads as +102.1 ps. The standard cells take 0.16 mW more than
before and stay 0.32 mW under their goal. Over the full-rate window (``signoff/window``, power
only) the derivative takes 84.99 mW, its cells 34.91 mW (84.61 and 34.53 before). The pairs' sign-off
figures moved with the new copies, and the rows of ``tb/pending`` give the new ones.

Own checks
----------

On each of the three levels: ``make scan-shift xprop slvt check-floorplan pin-order fanout-check
pair-fanout-check eq-final pin-order-release clock-tree pair-timing`` pass. ``make eco-mutants`` kills
18 of 18 at both periods (run again with the final bench), and ``make ECO=eco1 eco-proofs`` passes
(``eco_copy`` and ``eco_distance``: prove PASS, strict FAIL, reach FAIL with a trace). On the
derivative ``make power-window`` finds the window of ``signoff/window`` (4,281.5 to 8,118.5 ns), and
``sram-paths``, ``lp-select-check`` and ``lp-gate-check`` pass. ``make fix-mutants`` fails on both ECO
levels with ``no_waiting``, as above.

Pair timing, worst case over both modes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pair
     - Setup at SS, func / shift (ps)
     - Hold at FF (ps)
     - Models against flat (ps)
   * - ``milkweed_dof_eco1_pair``
     - +120.8 / +625.0
     - +11.3
     - 0.80
   * - ``milkweed_dof_1200mhz_eco1_pair``
     - +65.8 / +473.8
     - +9.0
     - 0.68
   * - ``milkweed_dof_lp_pair``
     - +84.0 / +617.0
     - +10.5
     - 0.72

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) passed 15 of 15 steps at
``b6d53e8`` in 25 min 44 s and at ``c449565``, with the final bench, in 30 min 54 s, each beside a
whole sign-off run on the same cores. Both are over the aim of 20 minutes.

Not run
-------

* ``make signoff`` from a clean checkout, so the four levels of release 1.1 had no sign-off run in
  this release. Their layouts were rebuilt and compared byte for byte, and their last whole runs
  are those of record *Release 1.3*.
* DRC with further seeds on the new layouts, and ``make DERIVATIVE=lp lp-proofs``.
* A bench case that reaches the phase in which ``no_waiting`` differs, and a proof in its place.
