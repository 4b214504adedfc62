Runs
====

Each row is one run of the flow. WNS and TNS are setup figures at SS in the functional mode, hold is
the worst hold slack at FF where a clock tree exists, and overflow is the global router's count. A
dash means the stage was not reached. The records beside this file give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_, RMAX 3 / 4 / 5
     - 7bb37b3
     - synthesis
     - -92.9 / -84.2 / -105.7
     - n/a
     - -
     - -
     - -
     - 4,414 / 5,457 / 6,577
   * - `Placement at RMAX 4 <place_rmax4.rst>`_
     - 7bb37b3
     - placement
     - +20.3
     - 0
     - -
     - 0 (trial route)
     - -
     - 6,537
   * - `Placement at RMAX 5 <place_rmax5.rst>`_
     - 196b5fb
     - placement
     - +66.9
     - 0
     - -
     - 0 (trial route)
     - -
     - 8,596
   * - `Full pass <full_pass.rst>`_, macro, first sign-off
     - 8c2131e
     - sign-off, failed electrical
     - +147.8
     - 0
     - +9.0
     - 0
     - 0
     - n/a
   * - `Full pass <full_pass.rst>`_, macro, after the ECO stage
     - 8c2131e
     - SIGNOFF PASS
     - +154.3
     - 0
     - +5.5
     - 0
     - 0
     - 9,053.5
   * - `Full pass <full_pass.rst>`_, pair
     - 8c2131e
     - sign-off, failed (see record)
     - flat +132.0
     - 0 (flat)
     - flat +9.3
     - 0
     - 0
     - n/a
   * - `Second sign-off <second_signoff.rst>`_, macro, rebuilt
     - 8c2131e
     - SIGNOFF PASS
     - +154.3
     - 0
     - +5.5
     - 0
     - 0
     - 9,053.5
   * - `Second sign-off <second_signoff.rst>`_, pair
     - 8c2131e
     - SIGNOFF OPEN (three open items)
     - flat +132.0
     - 0 (flat)
     - flat +9.3
     - 0
     - 0
     - n/a
   * - `Street region <street_region.rst>`_, base / guide / street
     - 8c2131e
     - placement
     - +9.9 / +51.6 / -38.4
     - 0 / 0 / -233.9
     - -
     - 0 / 0 / 0 (trial route)
     - -
     - 8,942 / 8,999 / 9,051
   * - `Closing sign-off <closing_signoff.rst>`_, macro, release run
     - 8c2131e
     - SIGNOFF PASS (release bars)
     - +154.3
     - 0
     - +5.5
     - 0
     - 0
     - 9,053.5
   * - `Closing sign-off <closing_signoff.rst>`_, pair
     - 8c2131e
     - SIGNOFF OPEN (three tool items); release run fails on them
     - flat +132.0
     - 0 (flat)
     - flat +9.3
     - 0
     - 0
     - n/a
   * - `Record run <record_run.rst>`_, macro
     - 8c2131e
     - SIGNOFF PASS, record written unchanged
     - +154.3
     - 0
     - +5.5
     - 0
     - 0
     - 9,053.5
   * - `Record run <record_run.rst>`_, pair
     - 8c2131e
     - SIGNOFF OPEN (three tool items), record written unchanged
     - flat +132.0
     - 0 (flat)
     - flat +9.3
     - 0
     - 0
     - n/a
   * - `Speed grade at 1.2 GHz <speed_grade_1200mhz.rst>`_, run A
     - 8c2131e
     - timing sign-off passed; whole run failed on record and exceptions (see record)
     - +66.0
     - 0
     - +9.3
     - 0
     - 0
     - 9,108.4
   * - `Fanout limit <fanout_limit.rst>`_, 1.0 GHz macro with --record
     - 8c2131e
     - SIGNOFF PASS
     - +138.4
     - 0
     - +11.6
     - 0
     - 0
     - 9,263.2
   * - `Speed grade at 1.2 GHz <speed_grade_1200mhz.rst>`_, run B, with --record
     - 8c2131e
     - SIGNOFF PASS
     - +77.5
     - 0
     - +10.4
     - 0
     - 0
     - 9,470.2
   * - `Release 1.1 <release_1_1.rst>`_, 1.0 GHz macro, release run
     - 8c2131e
     - SIGNOFF PASS (release bars)
     - +138.4
     - 0
     - +11.6
     - 0
     - 0
     - 9,263.2
   * - `Release 1.1 <release_1_1.rst>`_, 1.0 GHz pair, with --record
     - 8c2131e
     - SIGNOFF OPEN (three tool items)
     - flat +122.9
     - 0 (flat)
     - flat +9.6
     - 0
     - 0
     - n/a
   * - `Release 1.1 <release_1_1.rst>`_, 1.2 GHz macro, release run
     - 8c2131e
     - SIGNOFF PASS (release bars)
     - +77.5
     - 0
     - +10.4
     - 0
     - 0
     - 9,470.2
   * - `Release 1.1 <release_1_1.rst>`_, 1.2 GHz pair, with --record
     - 8c2131e
     - SIGNOFF OPEN (three tool items)
     - flat +69.2
     - 0 (flat)
     - flat +9.9
     - 0
     - 0
     - n/a
   * - `Classify mutant <classify_mutant.rst>`_, function checks of the four released levels
     - 8c2131e
     - bench, coverage, mutants pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - `ECO 1 <eco1.rst>`_, 1.0 GHz ECO macro, with --record
     - 7b807f9 (patch)
     - SIGNOFF PASS
     - +138.4
     - 0
     - +11.6
     - 0
     - 0
     - 9,270.1
   * - `ECO 1 <eco1.rst>`_, 1.2 GHz ECO macro, with --record
     - 7b807f9 (patch)
     - SIGNOFF FAIL (gatesim, size, equiv without the patched synthesis), then those three PASS
     - +77.5
     - 0
     - +10.4
     - 0
     - 0
     - 9,476.8
   * - `Release 1.2 <release_1_2.rst>`_, released macros at 92ee4eb, ECO macros at 03d4bea, release runs
     - 8c2131e / 7b807f9 (patch)
     - SIGNOFF PASS (release bars), all four
     - +138.4 / +77.5 / +138.4 / +77.5
     - 0
     - +11.6 / +10.4 / +11.6 / +10.4
     - 0
     - 0
     - 9,263.2 / 9,470.2 / 9,270.1 / 9,476.8
   * - `Release 1.2 <release_1_2.rst>`_, four pairs, with --record
     - 8c2131e / 7b807f9 (patch)
     - SIGNOFF OPEN (three tool items each)
     - flat +122.9 / +69.2 / +122.9 / +69.2
     - 0 (flat)
     - flat +9.6 / +9.9 / +9.6 / +9.9
     - 0
     - 0
     - n/a
   * - `Power recovery <power_recovery.rst>`_, ``milkweed_dof_lp``, RTL measures alone
     - 8c2131e and the derivative's patch
     - routed, power and timing checks
     - +98.9
     - 0
     - +8.5
     - 16 (global route)
     - -
     - -
   * - `Power recovery <power_recovery.rst>`_, ``milkweed_dof_lp`` at 4dd487a, with --record
     - 8c2131e and the derivative's patch
     - SIGNOFF PASS
     - +50.0
     - 0
     - +8.8
     - 14 (global route)
     - 0
     - 9,297.5
   * - `ECO pair mutant <eco_pair_mutant.rst>`_, function checks of ``milkweed_dof_eco1_pair`` and ``milkweed_dof_eco1``
     - 7b807f9 (patch)
     - bench, coverage, mutants pass; survivor 106 proved to change no port
     - -
     - -
     - -
     - -
     - -
     - -
   * - `Release 1.3 <release_1_3.rst>`_, ``make signoff`` of all ten levels at 807bcf3 from a clean checkout
     - 8c2131e / 7b807f9 (patch) / the derivative's patch
     - SIGNOFF PASS (release bars), all five macros; the five pairs OPEN (three tool items each)
     - +138.4 / +77.5 / +138.4 / +77.5 / +50.0
     - 0
     - +11.6 / +10.4 / +11.6 / +10.4 / +8.8
     - 0
     - 0
     - 9,263.2 / 9,470.2 / 9,270.1 / 9,476.8 / 9,297.5
   * - `Protocol-error crossing <protocol_error.rst>`_, ECO macros and derivative laid out at 1e62797, with --record
     - 8c2131e / 7b807f9 (patch) / the derivative's patch, each with 1e62797 (mend)
     - SIGNOFF PASS, all three
     - +136.4 / +78.1 / +102.1
     - 0
     - +11.5 / +10.9 / +9.8
     - 16 / 1 / 7 (global route)
     - 0
     - 9,310.7 / 9,465.4 / 9,319.0
   * - `Protocol-error crossing <protocol_error.rst>`_, their three pairs, with --record
     - as above
     - SIGNOFF OPEN (three tool items each)
     - flat +120.8 / +65.8 / +84.0
     - 0 (flat)
     - flat +11.3 / +9.0 / +10.5
     - 0
     - 0
     - n/a
   * - `Protocol-error crossing <protocol_error.rst>`_, the three macros at the release bars, bench of 79b4c0b
     - as above
     - SIGNOFF PASS (release bars), all three
     - +136.4 / +78.1 / +102.1
     - 0
     - +11.5 / +10.9 / +9.8
     - 16 / 1 / 7 (global route)
     - 0
     - 9,310.7 / 9,465.4 / 9,319.0
