First placement at two lanes
============================

``make place`` ran from synthesis to a legal placement at ``LANES = 2`` on commit
cf9eee8, on the L-shaped outline of 232 x 232 um with the north-east quarter
(116 x 116 um) cut away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 108,826
   * - Placed instances
     - 119,698
   * - Utilization of the L-shaped core
     - 64.7%
   * - Worst setup slack at SS, ideal clocks
     - +17.9 ps

The outline and the lane count were kept. The layout stages after placement start
from this arrangement.
