Second sign-off
===============

Both levels rebuilt from the repository with an empty build folder on a new machine, then taken
through the whole sign-off command again. The macro's layout was built from commit ``3eb7729`` with
the stages unchanged since the full pass. The hand-off views now carry the duty-cycle limit of
``clk`` (commit ``3f96ecd``), and the pair was signed off at commit ``423b864`` with the stronger
pair bench and the new crossing entries.

.. image:: second_signoff.png
   :width: 480

Macro
-----

The rebuild reproduced the full pass exactly: every figure of ``runs/signoff.csv`` came out equal to
the last digit, and the LEF abstract, the pin order and the Liberty models were unchanged except
for the minimum pulse width of ``clk``. The whole run gives::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: 52996 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PASS milkweed_dof: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same layout gave the full pass's figures again: 17 chains shift
without error, no control output is unknown after the resets in the RTL or the routed netlist,
SLVT is 2.8% of 57,541 cells, ``clk`` insertion and skew are 232.9 and 23.0 ps at SS (154.2 and
16.2 ps at FF), and the floorplan check passes.

Liberty models
--------------

The models that the view script wrote gave ``clk`` a minimum pulse width of about 96 to 101 ps at
SS, set by the registers alone, although the falling-edge SRAM input registers need the clock high
and low for 475 ps each. The view script now raises every entry of that arc to 475 ps and stops if
the arc is missing, which was seen on a model with the arc removed::

   found 0 minimum pulse width arcs on clk in .../milkweed_dof_ss.lib, expected 1

Pair
----

.. image:: second_signoff_pair.png
   :width: 600

The picture shows the two copies' abstracts, whose supply pins cover them, above the strip of the
pair's own rows. The first whole run on this build, with the earlier pair bench, failed one check
beyond the open items::

   FAIL  crossings    4 of 6 items passed
           fail unlisted/shift: 4 crossings with no [[crossing]] entry: p0_rst_n (asynchronous) ...
           fail reset/p0_rst_n: p0_rst_n reaches u_pipe0.rst_n, which is no flip-flop, ...
   SIGNOFF FAIL milkweed_dof_pair (not signed off): 24 passed; failed: crossings; open: parasitics, slack, electrical

The resets reach only the copies' pins, and their synchronizers lie inside the hardened block,
which this level does not search. They are now listed as taken on their reason in every mode,
which the check prints as not verified, while the macro's crossings check verifies the
synchronizers. Two pair bench runs were added in the meantime (filtering work on each copy in
turn, and a reset of the east copy after a commit inside a frame), and the pair run ends with a
stripe that shows a low carry bit of the column pass. The second whole run gives::

   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): ... chip_enable_fall stuck at 1
           note: survivor 17 (all): ... tap_seen[2] stuck at 1 in 'tap_seen + d' ...
   OPEN  parasitics   0 of 3 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  electrical   12 of 13 items passed
   SIGNOFF OPEN milkweed_dof_pair (not signed off): 25 passed; open: parasitics, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Full pass
     - Second sign-off
   * - Failed checks beyond the open items
     - mutants, size, crossings, exceptions
     - none
   * - Pair mutants caught, all / control
     - 23 of 30 / 75%
     - 28 of 30 / 20 of 20
   * - Pair bench cycles
     - 3,680
     - 7,060
   * - Flat setup at SS / hold at FF, budgets from the mean register arrival (ps)
     - +132.0 / +9.3
     - +132.0 / +9.3
   * - Models against flat, largest difference (ps)
     - 0.70
     - 0.70

The three open items were tried again with this version of the sign-off command and fail as
before, for the reasons in ``signoff/pending``. The two mutant survivors change nothing at the
pair's ports, as the specification's verification section explains.

Not run
-------

The release bars, and a whole run of the pair with the flat timing in place of the open items,
which the sign-off command has no setting for.
