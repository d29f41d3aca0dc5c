Global route across the rate-table column
=========================================

The first global route ran on the clock-tree stage with the two rate tables
stacked in the elbow of the L, 2.5 um below the notch's corner and 3.4 um apart.
Signals route on M2 to M7 with 25% of every layer held back.

Lines from ``build/route/global/congestion.rpt``, typical of the 318 edges listed
(all within x = 110 to 116 um, y = 60 to 115 um)::

    comment: capacity:6 usage:8 congestion:2
    bbox = (113.4300, 33.0600) - (114.0000, 33.6300) on Layer -

.. list-table::
   :header-rows: 1

   * - Try
     - Edges listed
     - Setup WNS, ps
     - Hold WNS, ps
   * - Column stacked at the corner
     - 318
     - +23.9
     - -0.6
   * - Tables 10 um off the corner and 8 um apart
     - 484
     - +14.8
     - +5.2
   * - And 10% of M6 held back in place of 25%
     - 9
     - +16.8
     - +2.1

The crowded edges lie over the rate tables. The SRAMs block M1 to M4, so over
them only M6 runs east to west, and every wire between the two arms of the L
crosses the column. A capacity of 6 on those edges is M6 after its reserve.
Opening channels in the column alone moved the crowding rather than curing it.
M6 carries few vias and no pins, so most of its reserve was released, which
brought the listed edges from 484 to 9.
