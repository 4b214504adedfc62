milkweed-dof design review
==========================

The plan was reviewed against the requirements before design work began. Each finding is a concrete
case worked through the plan until it fails. R1 to R15 come from the review of the plan, R16 to R18
from a second review of the same plan, R19 to R21 from the review of release 1.0, E1 to E5 from the
review of the plan of ECO 1 (release 1.2), F9 to F11 from the review of release 1.1, F12 to F14 from
the review of release 1.2, and P1 to P5 from the review of the plan of the low-power derivative
(release 1.3). Bench runs are named by their ``test`` argument, flow runs by their
record in runs/, and the project's own checks by their make target. The own checks ran on the
signed-off layouts of both speed grades in the run *Release 1.1*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The kit's SRAM simulation model ORs each write into the stored word. Words left from the first
       stripe are X and later rows drift towards ones, so no bit-exact run can pass.
     - serious
     - The bench and gate simulation use a model of the macro written from its Liberty description,
       with a plain write and X on a read with the chip enable low.
     - ``test=workload`` (two full-width stripes of ten lines write every used word of all ten SRAMs
       with different data, and the second stripe is checked)
   * - R2
     - The drain after the end of a stripe produced its lines without credits. With ``pix_out_ready``
       low through the drain of a 256-column stripe, 992 pixels met a FIFO of a few tens. Credits taken
       by overlap columns never returned.
     - serious
     - Credits are counted in output pixels. Every producing slot, input or drain, takes one, and
       non-producing input pixels take none.
     - ``test=drain``
   * - R3
     - A stripe of fewer than RMAX lines drained RMAX lines and gave up to three extra output lines.
     - serious
     - The drain is min(L, RMAX) lines, and the tap select replicates top and bottom rows at once.
     - ``test=lines`` (stripes of 1 to 2 x RMAX + 1 lines)
   * - R4
     - One bin register served both passes, although in one slot the row pass needs the live row's bin
       and the column pass the centre row's. An in-focus pixel beside background was blurred.
     - serious
     - Two bin paths, the input stage's bin delayed to the row window centre and the bin stored with
       the centre row. A register stage after the color select lets the column coefficients load
       first.
     - ``test=bins``
   * - R5
     - A compute reset of one copy held the bus valid low. The bus has no ready, so every beat during
       the reset and its synchronizer delay was lost.
     - serious
     - The pass-through register has no reset, and each copy of the pair has its own compute reset.
     - ``test=west_reset`` (pair bench)
   * - R6
     - A commit held the request open for a whole stripe. A second commit or a ring reset could change
       the crossing register while the compute side sampled it. A compute reset just after the
       acknowledge had two outcomes.
     - serious
     - The compute side copies the set into a holding register at once and acknowledges. A later
       commit waits with a pending bit. After a compute reset the compute side asks for the set and
       keeps ``pix_in_ready`` low until it arrives.
     - ``test=resets``, ``test=reset_sweep``
   * - R7
     - A ring node released from reset in mid-packet decoded the address byte as a header, and a write
       landed on a register that was never named.
     - serious
     - After reset a node waits for ``ring_in_valid`` low. A packet cut short executes nothing and sets
       a framing flag. After a compute reset the input drops pixels until the next start of stripe.
     - ``test=resets``
   * - R8
     - Settings applied between stripes changed in the middle of a frame, so two stripes of one frame
       had different focus and the seam showed a step in blur.
     - serious
     - A start-of-frame marker, ``pix_in_sof``. A committed set becomes active only at a stripe that
       carries it.
     - ``test=commit_frame``
   * - R9
     - Banks of two columns of RMAX / 2 macros have no whole number of macros at RMAX = 3 or 5, and a
       column of three macros fills the whole die height at RMAX = 5.
     - serious
     - Columns stay two macros high and their number follows RMAX. The floorplan script has the
       outlines for 3, 4 and 5.
     - *Placement at RMAX 5*
   * - R10
     - An output budget that leaves out the launching clock's 350 ps insertion makes every bus output
       miss by about 25 ps.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so insertion is outside them.
       Flat timing of the pair still checks the real path.
     - ``make pair-timing`` (*Second sign-off*: output setup +132 ps at SS in flat timing)
   * - R11
     - A line narrower than 2 x RMAX + 1 has no output column, so the stripe vanishes with its markers
       and the consumer waits for its end.
     - minor
     - The minimum width is 2 x RMAX + 1. A narrower stripe is a protocol error with a stated outcome.
     - ``test=protocol``
   * - R12
     - The bus sideband flip-flops, gated with the data, stay unknown after reset.
     - minor
     - Valid and sideband load every cycle. Only the data is gated.
     - ``make xprop`` (*Second sign-off*, RTL and final netlist)
   * - R13
     - The flip-flop estimate of 6,000 was already reached by the named registers, before the sums and
       the ring.
     - minor
     - The estimate is 7,000 to 7,500 flip-flops, with an outline of about 235 um and chains of about
       440.
     - *Trial synthesis at RMAX 3, 4 and 5* (7,327 flip-flops at RMAX 4, 8,520 at RMAX 5). The
       re-pipelined netlist has 9,224, and its chains hold 570 or 571.
   * - R14
     - The half-cycle write path to the far bank had 0 to 50 ps of margin.
     - minor
     - Word and address are registered per bank on the rising edge in the channel and launched on the
       falling edge there.
     - *Placement at RMAX 4* (+107.1 ps into the SRAMs), *Placement at RMAX 5* (+66.9 ps)
   * - R15
     - The pair's shared clock adds its own split to the macro's 350 ps insertion.
     - minor
     - The 350 ps and 80 ps apply from the macro's ``clk`` pin. The pair's split is balanced and
       reported apart.
     - ``make clock-tree`` (*Second sign-off*)
   * - R16
     - A compute reset during the third stripe of an eight-stripe frame left the received set in the
       holding register, waiting for a ``pix_in_sof`` that never came, so stripes 4 to 8 ran with reset
       settings.
     - serious
     - The answer to the request after a compute reset goes directly into the active set before
       ``pix_in_ready`` rises. Later sets still wait for ``pix_in_sof``.
     - ``test=resets``, ``test=reset_sweep``
   * - R17
     - With set A and then set B committed while ``rst_n`` was low, A arrived at once after release
       and a first frame could start with it before B followed. A waiting commit also copied the
       staged registers late and could mix a focus never committed with a committed strength.
     - serious
     - Each commit copies the staged set into a committed set of its own, and the newest commit wins.
       After a compute reset the compute side asks only once the handshake is quiet, so it waits for an
       answer launched after it asked, and ``pix_in_ready`` stays low until that answer is active.
     - ``test=resets``, ``test=reset_sweep``
   * - R18
     - About 1,650 SRAM inputs (2,070 at RMAX = 5) are launched on the falling edge and captured on
       the next rising edge. A ``clk`` high for 550 ps and low for 450 ps takes 50 ps from these
       paths, which timing with an ideal clock cannot see, and corrupts stored rows.
     - serious
     - ``clk`` must be high and low for at least 475 ps each. The constraints add the 25 ps of duty
       error to every half-cycle path. The view script raises the minimum pulse width of ``clk`` in
       each Liberty model to 475 ps high and low, and fails if that arc is missing.
     - *Placement at RMAX 5* (worst half-cycle path +66.9 ps with the added uncertainty), *Second
       sign-off* (the models' minimum pulse width of ``clk``)
   * - R19
     - The pair's flat timing ran in mode ``func`` only, so the closing record set the pair's failing
       ``hold/shift/*`` sign-off items against figures of mode ``func``.
     - minor
     - ``make pair-timing`` times both modes at SS, TT and FF, names every table by its mode and judges
       both, and the open-item tables set each item against the figures of its own mode.
     - ``make pair-timing`` on both grades (*Release 1.1*)
   * - R20
     - Each run of the DRC check covers 136 of the die's 676 windows, drawn by its seed, and the README
       gave DRC as clean without saying so.
     - minor
     - Four further seeds run on the release layout of each grade, and the windows drawn, their union
       as a share of the die and the markers are recorded. The README states the coverage.
     - ``make drc-seeds`` on both grades (*Release 1.1*)
   * - R21
     - Neither Liberty nor the constraints limited fanout, so sign-off judged none. Clock-tree leaves drove
       up to 62 loads, radius-bin nets up to 47 and a scan-enable buffer 74.
     - minor
     - A limit of 10 is derived from the slew limit and the weakest drivers of the radius-bin,
       scan-enable and clock-gate enable nets, set in the constraints of both grades and repaired to,
       the clock tree included. The 1.0 GHz macro was rebuilt and signed off again.
     - sign-off ``electrical`` of both macros (*Fanout limit*, *Speed grade at 1.2 GHz*, *Release 1.1*)
   * - E1
     - The ECO's plan left the reference model unchanged. With focus 128, strength 64 and
       ``above_only`` set, a pixel of depth 0 gets bin 0 from the RTL but bin 20 from the model, so
       either the bench fails or no stripe sets the bit. The register test also expected 0 at 0x06.
     - serious
     - The ECO's patches change the model's bin function, its stripe settings and the vector
       generator, and the register test expects REVISION. The ECO's own mutants include the zero-force
       term and the new register bits.
     - The ECO bench on the patched copy (stripes at depth = focus - 1, focus and focus + 1 with
       ``above_only`` and bypass in each combination, REVISION read), ``make eco-mutants``
   * - E2
     - A new flip-flop stitched between two scan flip-flops has a bare SI hop, which can miss hold by
       10 to 20 ps at FF. The release flow's ECO stage ran only the design repair and compared with
       its own input.
     - serious
     - The ECO stage repairs setup and hold after the edit, with buffers only and ``scan_en`` free,
       and fails when a scene ends below the released database's worst slack (or the route stage's
       margins where the release had more).
     - Sign-off of both ECO macros at SS and FF in both modes, with the before-and-after table
       (*ECO 1*)
   * - E3
     - Starting before fill, the fill stage adds tens of thousands of cells, so no bound on added
       cells holds. Starting after fill, removed fill fails "no start cell removed".
     - serious
     - The ECO starts after fill, keeps every fill cell where no new cell stands and refills the gaps
       around the new cells. Sign-off's frozen check does not count fill cells, and the ECO's own
       targets count cells without fill.
     - The ``[frozen]`` figures of the first ECO run (*ECO 1*)
   * - E4
     - A netlist difference against the routed release lists about 12,000 repair and clock buffers and
       9,000 scan flip-flops, and against its synthesis the automatic names are renumbered. Neither is
       the patch.
     - serious
     - The edit is written by hand in the ECO stage from the RTL patch. The patched RTL's synthesis is
       only the equivalence reference.
     - Sign-off ``equiv`` and ``rtl`` of both ECO macros, ``make eq-final``, the cells-added goal
   * - E5
     - A new SE pin on a ``scan_en`` net that already has 10 loads makes 11, and nothing sees it,
       because ``scan_en`` is constant in both timing modes.
     - minor
     - New SE pins take the nearest ``scan_en`` net with room. The own fanout check counts every net
       of the ``scan_en`` tree.
     - ``make fanout-check`` on every final layout, seen failing on a net given 11 loads
   * - F9
     - The fanout limit of 10 was not judged on the ``scan_en`` tree, which sign-off does not time.
     - minor
     - An own check counts the loads of every net that sign-off does not time (the ``scan_en`` tree
       and the tie nets) on each final DEF and fails on any net over 10 or on an unreadable layout.
     - ``make fanout-check`` and ``make pair-fanout-check`` in ``make signoff`` on every level
   * - F10
     - The control mutant ``classify`` inverted in ``dof_input`` survived at 833 ps, and why the period
       changed the outcome was not traced.
     - minor
     - The cause was traced, and a directed run was added to the released bench that catches the
       mutant at both periods. The bench and mutants of the four released levels ran again.
     - ``test=classify`` (*Classify mutant*)
   * - F11
     - Sign-off's equivalence of each final netlist rested on random simulation for one compare point
       (``u_vfilt.sum_a[31]``), noted only in a run record.
     - minor
     - The team's equivalence check runs on every macro level's final netlist against its RTL (the
       patched RTL for the ECO levels) in ``make signoff``, and the README states both results.
     - ``make eq-final`` on all four macro levels (*Release 1.2*)
   * - F12
     - The ECO pairs ran the released pair bench, which never sets ``above_only``, so no run showed two
       abutted ECO copies with different settings over the ring. A CONTROL write that sets
       ``above_only`` in every node it passes, whatever its hop count, passed every run.
     - minor
     - The ECO's bench patch gives the pair bench CONTROL bit 1 and a run that stages both copies
       before either commits, sets ``above_only`` in one copy and not the other on the same pixels and
       settings, then the other way round, and clears it in the east copy by a commit after its frame
       start and a compute reset while the west copy streams on with it set. Both copies' outputs are
       checked bit-exact against the patched model. Both ECO pair designs run the patched pair bench,
       vectors and model, with the five released runs kept.
     - ``test=one_sided`` (ECO pair bench), seen failing on the mutant in
       ``eco/eco1/pair_mutants``, which passes every other run of both benches
   * - F13
     - The ECO bench wrote no CONTROL between a commit and its launch. A transfer register that loads
       ``above_only`` from the staged set instead of the committed set passed all twelve runs.
     - minor
     - The interface states the outcome: a staged write after a commit has no effect on that commit.
       ``test=commit_frame`` writes CONTROL while a second commit waits behind a transfer, and while a
       compute reset holds the transfer. The stripe after takes the committed set, CONTROL reads the
       value written, and that value applies at the next commit. Sign-off allows a bench twelve runs,
       so the case extends that run. The mutant joins the ECO's own mutants.
     - ``test=commit_frame`` of the ECO bench, ``make eco-mutants`` (``transfer_from_staged`` killed by
       that run alone)
   * - F14
     - The released levels must stay byte for byte while the derivative is added, and nothing compared
       them. Their GDS streams carried the date of writing, so no two builds had equal bytes.
     - minor
     - The GDS streams are written without dates. ``make signoff`` ends with ``make released-layout``,
       which compares the GDS, DEF, netlists, SPEF, LEF, Liberty and pin-order files of the eight
       released levels with ``runs/released_layout.sha256`` and fails on any difference or missing
       file.
     - ``make released-layout`` (*Power recovery*), seen failing on a changed SPEF and on a missing
       Liberty model
   * - P1
     - The plan took the SRAMs' power as fixed and proposed chip-enable gating. The SRAM model charges
       every rise and fall of its clock, chip enable or not, and the line buffer already enabled the
       macros only for their reads and writes, so that measure saved nothing.
     - serious
     - A clock gate on each SRAM's clock, enabled on its reads, the edge after each read and its writes.
       The goal is 70.0 mW, marked as an estimate, and a second goal holds the standard cells to
       25.3 mW. The macro's timing at the SRAM pins is checked again at SS and FF.
     - Sign-off's power check on the derivative's routed layout (both goals), its slack check at SS and
       FF in both modes, the bench and the gate simulation of ``milkweed_dof_lp``
   * - P2
     - A new gate whose enable comes from slot and valid logic is low during a compute reset, so
       registers with a synchronous reset behind it would keep their values through the reset.
     - serious
     - Every new gate's enable is ORed with its domain's synchronized reset.
     - The bench's reset runs (``test=resets``, ``test=reset_sweep``), sign-off's gate simulation from
       random starts, and ``make DERIVATIVE=lp xprop`` on the derivative's netlist
   * - P3
     - Fill and drain take about a third of the workload and under 1% of a stripe of 1,080 lines, so a
       measure that saves only there counts on the workload and hardly in use.
     - serious
     - The goals stay on the workload. Every measure's saving is also given over the full-rate window
       (line RMAX to the end of the first stripe), and the measures are ranked by it.
     - Power runs of the released and the derivative's layouts over the window
       (``signoff/window``, ``make power-window``), in the specification and the record *Power
       recovery*
   * - P4
     - Threshold-voltage recovery saves little, since the cells' leakage at TT is 0.11 mW, and new
       libraries in the shared settings would re-key every released level.
     - minor
     - No threshold-voltage swaps. The derivative's settings stand in ``flow/derivatives/lp.mk`` and its
       stage scripts in ``flow/derivatives/lp``.
     - ``make released-layout`` in ``make signoff``
   * - P5
     - A define in ``rtl/`` would change every released hand-off set and synthesis, and edits nearby
       could move the hunks of the ECO 1 patch.
     - serious
     - The derivative's RTL is a patch in ``derivatives/lp``, applied by make to a copy of the frozen
       RTL, from which its file list, synthesis and hand-off RTL are taken.
     - ``make released-layout``, seen failing once
