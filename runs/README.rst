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
