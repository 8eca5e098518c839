============================
synthesis-1: first synthesis
============================

The first synthesis of the full RTL at eight lanes was made to count cells
and choose LANES, as the plan asks. Three scripts were run on the same RTL.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Cell area (um2)
   * - ORFS stock settings
     - 37,701
     - 471,000
   * - Yosys area mapping (abc with the tt Liberty)
     - 42,425
     - 440,000
   * - ORFS with ABC_AREA = 1, an empty ADDER_MAP_FILE and SYNTH_ARGS = -noabc
     - 89,729
     - 584,106

LANES stays at 8. It is the only value whose read map and overlap table the
design implements, and at eight lanes the area mapping gives 42,425 cells,
nearer the planned 38,000 than four lanes would (the lanes are 20,462 of
them, so about 32,000). The flow uses the third script, because with the
stock adder mapping the 26-bit accumulator and the FHT sums became ripple
chains that missed the slow corner by 5 ns before placement. The count is
within the sign-off ceiling of 1.5 times the locked 76,000, and 10,041 of
the logic cells are inverters that the delay script leaves.

Not checked: placed timing of the stock script, which may close with fewer
cells once repair has run.
