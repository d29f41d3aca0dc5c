Flow synthesis at four lanes
============================

The flow's own synthesis (``make synth``, with every register kept and its
polarity fixed) was run at ``LANES = 4`` on the RTL of commit 584c674.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 273,580

Keeping every register adds cells over the first synthesis (213,974), and the
count lies more than twice over the planned size. The run confirmed the change to
two lanes.
