First 2.0 placement at 833 ps
=============================

Commit e8e0251 synthesized the 1.1 copy of the RTL at 833 ps and placed it on the
2.0 floorplan (lanes in their regions, lane 0's survivor memory at the south-east
arm's root, lane 1's along the notch's west-facing edge). ``scripts/stage_endpoints.tcl``
timed the placed database (``4_place.odb``, estimated wires, ideal clocks) and wrote each
endpoint's worst path. ``scripts/worst_paths.py`` then grouped the endpoints by class.
1.0's placed database at 909 ps (``build/place/4_place.odb`` of the released flow) was
timed the same way.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 909 ps
     - 2.0 at 833 ps
   * - Synthesized cells
     - 106,252
     - 108,878
   * - SLVT share
     - 18.7%
     - 18.2%
   * - Synthesis estimate, worst setup
     - -70.5 ps
     - -102.1 ps

Worst setup slack by class after placement
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 at 909 ps
     - 2.0 at 833 ps
   * - Other trellis paths (position taps to edge costs)
     - +28.9
     - -22.9
   * - Last-position search
     - +28.4
     - +6.3
   * - Candidate and edge-cost stages (F stages)
     - +23.5
     - +9.4
   * - Template-to-rate loop
     - +16.8
     - +14.2
   * - Rate loader
     - +50.2
     - +26.5
   * - Rate entries to edge costs
     - +36.9
     - +32.3
   * - Traceback
     - +58.2
     - +38.1
   * - ACS loop
     - +77.4
     - +53.5
   * - Scan
     - +122.4
     - +81.8
   * - Ports
     - +148.8
     - +111.7
   * - SRAM interface
     - +186.3
     - +156.9

Eight endpoints missed, all in lane 0's trellis: the edge costs that take the
position taps (``u_position.taps[7]`` to ``even_edge[2][14]``, -22.9 ps) and one edge cost
that takes another (``even_edge[7][6]`` to ``even_edge[6][6]``, -19.3 ps). Every F stage,
the rate-entry fan-out and both loops met at placement, where synthesis at 833 ps
had already moved most loop gates to SLVT. Placement at 833 ps lost only 25 to 52 ps
of the 76 ps cut from the period.

The worst paths lie inside one lane's region, with no bus between regions among
them. They are feed-forward paths of a few gates that the clock tree and repair
stages could still size, so the first full route was run without an RTL change. It
closed at +18.3 ps of setup and +3.4 ps of hold in the flow's own timing, and the
sign-off slack and electrical groups of that layout passed at +21.3 ps and +3.7 ps.
No pipeline register was added, and 2.0 has no RTL patch of its own.

Utilization at the start of placement is 62.5% of the L-shaped core (24,570 of
39,340 um2), against 62.0% in 1.0.
