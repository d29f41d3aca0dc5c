First synthesis at four lanes
=============================

The whole block was synthesized at ``LANES = 4`` from commit 584c674, the state of
the RTL before the lane count was lowered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 213,974
   * - Cell area
     - 43,772 um2
   * - Cells a lane
     - about 53,000

The plan asks for about 80,000 placed instances, and one sign-off run on this kit
fits about 113,000 cells. Four lanes were far over both, so ``LANES`` was set to 2
(commit 5356eb2), which gives about 110,000 cells.
