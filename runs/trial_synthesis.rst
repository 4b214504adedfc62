Trial synthesis at RMAX 3, 4 and 5
==================================

The RTL of commit ``7bb37b3`` was synthesized at the SS corner with a 1,000 ps clock at each
allowed maximum radius (``make trial-rmax``). Counts come from the synthesis reports in
``build/trial/rmaxN/synth_counts.txt``. Logic cells leave out buffers and tie cells. The area is
that of the standard cells and the SRAMs together.

.. list-table::
   :header-rows: 1

   * - RMAX
     - Cells
     - Logic cells
     - Flip-flops
     - SRAMs
     - Area (um2)
     - SLVT share
     - WNS at SS (ps)
   * - 3
     - 28,162
     - 28,144
     - 6,150
     - 6
     - 20,926
     - 11.1%
     - -92.9
   * - 4
     - 34,707
     - 34,689
     - 7,327
     - 8
     - 27,472
     - 12.3%
     - -84.2
   * - 5
     - 41,849
     - 41,813
     - 8,520
     - 10
     - 34,096
     - 12.7%
     - -105.7

Decision
--------

The specification asks for the radius whose count comes nearest the estimate of 50,000 cells, so
RMAX = 5 is chosen. Its count is still 16% under the estimate. No logic is added to reach it.

About one inverter stands beside each flip-flop, because the ASAP7 flip-flops that have a scan twin
have only an inverted output.

What failed
-----------

The worst paths at every radius lie in the product stages of the row and column passes, about
950 ps of full-adder chains after the synthesis derate. The synthesis estimate of wire load put them
at a few picoseconds of positive slack, and the placed RMAX 4 run closed at +20 ps (see
*Placement at RMAX 4*), but the margin is too thin for the clock tree and routing. The product
stages are being split further in the RTL.
