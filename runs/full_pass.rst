Full pass
=========

The macro and the pair taken from synthesis through clock tree, routing, ECO, fill, GDS and the
hand-off views, then through the whole sign-off command at both levels. The layout was built from
commit ``9cee02c`` (RTL of commit ``8c2131e``, RMAX 5).

.. image:: full_pass.png
   :width: 480

Macro
-----

The first whole sign-off run of the macro, on the layout before the ECO stage existed, failed only
the electrical check::

   fail slew/func/SS: 49 pins over; worst rebuffer5768/A 0.3753 ns (at most 0.32)

Forty-five of the pins were scan-enable pins of the pass-through register column, on one leaf of the
scan-enable tree whose buffer sat in a channel fence 98 um away. The other four hung on an inverter
that drove 220 um of M6 and M7 across the SRAM columns. The clock-tree stage had rewired both after
placement, and the fence kept the buffers where they were. The stages before routing timed only
modes that hold ``scan_en`` constant, so they saw no slew on its tree. The fix has two parts: the
flow now repairs the scan-enable tree with its case analysis lifted, and an ECO stage after routing
(``flow/eco.tcl``) repairs any slew that is left on the routed database, reroutes the touched nets
incrementally and stops if a router violation or a loss of slack remains.

The second whole run gives SIGNOFF PASS::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          ...  note: 52996 markers lie in rules that stock blocks break too, and are not judged
   SIGNOFF PASS milkweed_dof: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup, SS, functional (ps)
     - +147.8
     - +154.3
   * - Hold, FF (ps)
     - +9.0
     - +5.5
   * - Slew violations at SS
     - 49
     - 0
   * - Router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - Clock latency / skew, sign-off (ps)
     - 207 / 29.5
     - 214.8 / 20.4
   * - IR drop
     - 0.76%
     - 0.72%
   * - Placed cells / cell area (um2)
     - 56,821 / n/a
     - 57,541 / 9,053.5

The project's own checks on the same layout: 17 scan chains of 570 or 571 flip-flops on ``clk`` and
89 on ``ring_clk`` shift without error, every control output is known from the first cycle after
the resets, SLVT is 2.8% of the cells, clock insertion and skew are 232.9 and 23.0 ps at SS, and the
floorplan check passes.

Pair
----

.. image:: full_pass_pair.png
   :width: 600

The pair is 518.4 x 267.84 um: the two copies abut with no gap above a strip of rows for the port
buffers and the clock split, and all 273 bus and ring links meet pin to pin. Its first whole run
failed seven checks::

   SIGNOFF FAIL milkweed_dof_pair (not signed off): 21 passed; failed: mutants, size, crossings, parasitics, slack, electrical, exceptions

* ``size``, ``crossings`` and ``exceptions`` were configuration faults: the pair had no planned cell
  count, its reset and scan inputs had no crossing entry, and four crossing bounds were applied in
  the model view, where the copies' internal clock crossings are not visible. All three are fixed.
* ``parasitics``, ``slack`` (bus port budgets) and ``electrical`` (port buffers) fail because the
  pair has no registers or wires of its own on those ports. They stand in ``signoff/pending`` with
  reasons starting ``tool:``, and flat timing of both copies with their SPEF stands in: setup
  +132.0 ps at SS and hold +9.3 ps at FF with the budgets counted from the registers' mean arrival,
  and models against flat within 0.70 ps at every corner.
* ``mutants`` caught 23 of 30 with the pair bench, which drives little pixel traffic.

Not run
-------

A whole sign-off run of the pair after the three configuration fixes; the release bars.
