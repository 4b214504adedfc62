Street region
=============

The layout of the second sign-off leaves the central street between the banks nearly empty and
places the column pass in the south band, while the specification had the street hold the column
pass and the pass-through register column. Three runs of the flow through timing repair, from the
netlist and floorplan of that sign-off, judge whether a region over the street should hold them.
Each ran in a build folder of its own, named after the run:

* **base**: the flow as committed. Its repaired database is identical to the one from which the
  second sign-off's layout was built.
* **guide**: a region over the street (x 146.25 to 160.92 um, from the lowest macro edge to the top
  of the core) during global placement only. It held the 264 bus registers and the first stage of
  the column pass (the tap multiplexer, the pre-add, the Booth recoding and the 720 digit
  registers), about 1,054 um2 of cells. The region was removed at the end of global placement, so
  the incremental placement in the detailed placement stage was free again.
* **street**: the same region, kept through detailed placement and timing repair. The later stages
  take it for a fence like the channels and add to it the cells that lie inside, so its group grew
  from 6,008 cells to 8,988 by the end of repair.

.. image:: street_region_base.png
   :width: 400

.. image:: street_region_street.png
   :width: 400

The first picture shows the base run and the second the street run, after timing repair.

Whole column pass
-----------------

A region holding the whole column pass and the bus registers with their logic needs 4,117 um2 of
cells, while the rows of the street hold 2,417 um2 between the macro halos. The region was of the
guide type (SUGGESTED in the database, GUIDE in DEF), not a fence, but global placement gives the
members of any region a placement domain of their own inside it, and it stopped at once on 170%
utilization of the region. The column pass alone (4,020 um2 before global placement,
4,326 um2 in the routed layout) exceeds the street at full density, so no region can put it there.
The part that fits, the first stage of the column pass, was taken instead. It receives the 704-bit
tap bus (ten stored rows and the live row, 64 bits each) from the registers after the color select
in the three channels. In the base run their centroid lies at (118.2, 138.7) um, 28 um west of the
street, while the digit registers sit 90 um lower at (106.8, 49.2) um.

Results
-------

Functional mode at SS, placement parasitics and ideal clocks, after timing repair
(``reports/repair.log`` and a timing session on ``repair.odb`` of each run). Wire lengths are the
half-perimeter length after the last detailed placement and the length of the trial global route.
Power is at TT with the activity of the sustained workload from the sign-off's power check of the
second sign-off, applied to the ports and to every pin of a cell that synthesis made, with
propagated activity on the cells that the layout added and ideal clocks, since no tree exists yet.
It is an estimate for the comparison, not comparable with the sign-off's figure, which counts the
clock tree and extracted wires. The SRAM figures rest on the SRAM's typical-only model and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - guide
     - street
   * - Worst setup slack (ps)
     - +9.9
     - +51.6
     - -38.4
   * - Total negative slack (ps)
     - 0
     - 0
     - -233.9
   * - Channel registers to the column pass's digit registers (ps)
     - +38.9
     - +112.1
     - -38.4
   * - Digit registers to product rows (ps)
     - +153.3
     - +146.7
     - -34.6
   * - Worst path inside the column pass (ps)
     - +9.8
     - +55.1
     - -34.6
   * - SRAM outputs to capture registers, estimate (ps)
     - +683.8
     - +685.9
     - +691.0
   * - Bus input to register (ps)
     - +61.2
     - +51.6
     - +39.7
   * - Register to bus output (ps)
     - +22.0
     - +154.9
     - -17.1
   * - Half-perimeter wire length (um)
     - 593,116
     - 627,644
     - 650,228
   * - Global route wire length (um)
     - 772,637
     - 807,846
     - 845,600
   * - Routing resources used
     - 10.84%
     - 11.44%
     - 11.89%
   * - Standard cells, SLVT share
     - 52,748, 5.9%
     - 53,044, 3.0%
     - 54,793, 3.8%
   * - Power of the standard cells, estimate (mW)
     - 25.2
     - 25.5
     - 25.8
   * - Power with the SRAMs, estimate (mW)
     - 57.6
     - 58.0
     - 56.1

The SRAM share of the power moves with the buffering of the SRAM output nets in this estimate,
which is why the street run's total is lower although its standard cells take more.

Street run
----------

Held in the street, the digit registers stand from y = 89.6 to 208.4 um (centroid y = 130.3 um),
while the product tree that they feed stays in the south band (product registers' centroid
y = 50.9 um). The long wires moved from the tap bus, whose 11 loads a bit sit together in the tap
multiplexer, to the digit nets, whose loads (up to 19 a bit) are spread over a product tree of about
2,600 um2. The street also stretches the first stage over 120 um of height in a strip 15 um wide.
The worst product path starts at a digit register at (159.2, 197.6) um and ends at a product
register at (166.6, 64.3) um, with 410 ps spent in the buffers of the digit net::

        2    1.3   29.8   58.0   58.0 v u_vfilt.digit[13][7][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       16   18.5  122.4  120.5  468.6 v rebuffer10559/Y (INVx2_ASAP7_75t_SL)
                   56.3    0.0  967.2 ^ u_vfilt.product_rows[2][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -34.6   slack (VIOLATED)

The tap bus did not gain either. Bank 0's pair channel is about 90 um west of the street, and a
channel register at (58.4, 101.5) um now drives 29 fF with a 372 ps slew into a digit register in
the street (-38.4 ps). The bus registers spread over the full height of the street next to the digit
stage, and the one at the top (y = 255 um) misses the bus output budget by 17.1 ps. The global
route is 9.4% longer than in the base run.

Guide run
---------

With the region removed after global placement, the incremental placement in the detailed
placement stage drew most of the first stage back towards its product tree. After repair 128 of the
720 digit registers remain in the street, and their centroid is at (160.5, 86.1) um, just below it.
The bus registers stayed, 195 of 256 data registers in the street. The run places the row pass in
the south-west and the column pass under the street and bank 1. It gains slack on most classes of
path (+51.6 ps at worst) for 4.6% more route and 0.4 mW more. The gain on the bus output comes from
the registers at mid-die. In the base run 63 data registers lie outside the street, one at
x = 20 um, and its path to the east edge sets the +22.0 ps.

Decision
--------

The layout stays as committed. The column pass does not fit the street, the part that fits is worse
there than beside the rest of the filter, and the guide run gains placement slack that the routed
layout does not need (sign-off passes with +154.3 ps) for more wire and power. The specification's
floorplan describes the placement as it is.

Not run
-------

The variants were taken only to timing repair: no clock tree, hold, routing, extraction or sign-off.
A region holding the bus registers alone was not tried, and neither was a second placement seed of
the base run, so the part of the guide run's gain that a different start alone would give is not
known. The floorplan check was not run on the street run, whose extra region it does not expect.
