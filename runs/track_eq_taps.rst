EQ_TAPS from the first synthesis
================================

The first mapped synthesis of the track at 10 taps gave about 31,000 cells
(446,700 um2 of standard cells) against a plan of 17,000 cells. Yosys counts by
block were 10,460 cells in the equalizer, 9,300 in the Viterbi detector (ACS
about 2,300, best-state search about 1,000, survivors about 1,050) and 4,100
in the interpolator.

``EQ_TAPS`` was set to 8, the lowest value allowed and so the nearest to the
plan. The equalizer and interpolator products were then changed to radix-4
Booth products with truncated partial products and a constant for the mean of
the dropped bits, as in *Computer Arithmetic, Part III: Multiplication* (the
slides on Booth recoding and on truncated products). The error bounds are in
the track datapath section of the specification. Bit errors on the scratch
channel runs at +0.3%, +0.65% and +1.0% speed offset stayed at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 10 taps
     - 8 taps, truncated products
   * - mapped cells (Yosys)
     - 28,700
     - 25,721
   * - placed cells (run P4)
     - 37,286 (run P1)
     - 32,320
   * - standard-cell area (um2)
     - 530,761
     - 468,543
   * - track die at 52% (um)
     - 1272.00 x 929.88
     - 1272.00 x 842.94
   * - placed WNS (ns)
     - +0.049
     - +0.149

The track is still about twice the planned size. Nothing was added to or taken
from its function to move the count.
