Routed block
============

``make finish views`` ran from synthesis to the GDS and the views on commit
f26393c (flow) with the RTL of the working tree at that time, and the project's
checks read the routed reports (``make check_floorplan clock_tree loop_slack`` and
``scripts/check_route.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, extracted
     - +28.6 ps
     - +236.1 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS, extracted
     - +16.4 ps
     - +4.7 ps
   * - clk insertion delay (spread)
     - 212 to 282 ps (70 ps)
     - 134 to 178 ps (44 ps)
   * - Worst ACS loop path
     - +73.7 ps
     - +421.2 ps
   * - Worst template-to-rate loop path
     - +38.8 ps
     - +403.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 104,721
   * - Instances after routing (no fill)
     - 125,390
   * - Cell area, macros and taps included
     - 25,783 um2, 65.5% of the L-shaped core
   * - Global-route edges over their tracks (in the reserve)
     - 0 (7)
   * - Router violations, antenna violations
     - 0, 0
   * - Signal wire, vias
     - 835,163 um, 1,289,483
   * - Scan chains
     - 16, of 1,323 and 1,324 flops, one lockup latch
   * - Fillers
     - 415,335

Every check of ``scripts/check_route.py`` passed: no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin on its net, every
net wired. The GDS holds the cells' layouts, and the two SRAMs stay empty cells,
since the kit has no layout of them.

``signoff run --only slack,electrical`` on this layout, with a copy of the main
configuration that includes the layout configuration, passed all 36 slack and
13 electrical items: setup +34.8 ps and hold +4.9 ps over both modes and the SS,
TT and FF corners.
