Power grid under the bumps and the notch edge fenced
====================================================

The whole sign-off run on commit 58bb423 missed two layout checks. Static drop
was 9.01% on VDD (63.1 mV at the survivor SRAM of lane 0, 222.2, 44.064) and
9.56% on VSS (67 mV at the first coefficient SRAM of lane 1, 36.008, 22.944)
against 3% per rail, at 72.5 mW. The routing check found 7 M5 spacing faults
just under the notch's south-facing edge, between coefficient wires and an
obstruction.

Causes
------

The current files of the IR check show where the drop sat. Weighting each
segment's drop by its current with the kit's sheet and via resistances gives
about 43 mV on VDD and 50 mV on VSS for the load-weighted drop, and 60 to 67%
of it lay in the M8 and M9 straps (1.6 um wide every 27 um for each net).
M6 and M7 took another 8 to 11 mV, since M7 crossed M6 only every 21.6 um. The
SRAMs' M4 bars reach the M5 straps through 165 two-cut vias per net on each
256x64 macro and 327 to 436 on each 256x128, and that step held less than 1 mV.

The bumps and the M9 straps did not line up. Bump sites lie every 50 um (VDD
from 25, 25 and VSS from 50, 50), while the M9 pairs repeated every 27 um, so
only 2 of the 8 bump columns had a strap of their net under the pad. The feed
point script then took the nearest strap, up to 13 um off the pad, which left
the east edge of the die fed from x = 170 on VDD and the west edge from x = 59
on VSS. The Bistort-DQE block plan (section Floorplan) puts the feed points on the M9 straps under
each pad.

The rule checker takes the cut-away quarter of the L for one wide obstruction
whose edge is the notch's edge, at y = 115.83 um. The router's own M5 obstruction
stands 0.2 um above that edge and knows nothing of it, so it put VIA45 landings
on the top M4 track (y = 115.74) between the coefficient pins. Their M5 pads end
at 115.763, 0.067 um from the edge, inside the wide spacing of 0.072 um. The
pins themselves were not at fault.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M7 straps (width, spacing, pitch)
     - 0.544, 0.544, 21.6 um
     - 0.544, 0.544, 10.8 um
   * - M8 straps
     - 1.6, 1.6, 27 um
     - 2.0, 1.0, 8 um
   * - M9 straps
     - 1.6, 1.6, 27 um
     - 4.0, 1.0, 12.5 um, each pair centred on a line of the 12.5 um grid

M8 is at its widest legal width. With the M9 pairs on the 12.5 um grid every
pad has both nets within 2.5 um of its centre, and the feed point script now
stops where a pad has no strap of its net under it (it stopped on the old
layout at the VDD pad at 25, 25). The sources were taken again from the new
layout. A band of M5 blockages 0.08 um deep runs under the notch's south-facing
edge, broken 0.08 um either side of each of the 131 coefficient pins, so the
router keeps its vias and line ends away from the edge and can still reach every
pin from M4.

Results
-------

The layout was rebuilt with ``make finish views`` on commit 403960b and judged
with ``signoff run --only ir,grid,routing`` and ``--only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 58bb423
     - 403960b
   * - Static drop VDD
     - 9.01%, 63.1 mV
     - 1.80%, 12.6 mV
   * - Static drop VSS
     - 9.56%, 67.0 mV
     - 1.85%, 13.0 mV
   * - Average drop VDD, VSS
     - 21.1 mV, 22.4 mV
     - 1.8 mV, 2.1 mV
   * - M5 spacing faults
     - 7
     - 0
   * - Router violations in the flow
     - 0
     - 0
   * - Setup slack (sign-off, SS)
     - +34.8 ps
     - +27.3 ps
   * - Hold slack (sign-off, FF)
     - +4.9 ps
     - +5.0 ps
   * - Signal wire, vias
     - 835,163 um, 1,289,483
     - 836,853 um, 1,304,118

The worst points stay at the same two SRAMs. M7 carries 57,010 um of signal
wire against 52,502 um before. Lines from the summaries::

    pass drop/VDD 1.8046 % (at most 3), 12.6 mV at gen_lane[0].u_lane.u_surv_mem.u_macro (222.2, 44.064)
    pass drop/VSS 1.853 % (at most 3), 13 mV at gen_lane[1].u_lane.u_coef_mem0.u_macro (36.008, 22.944)
    pass rules 0 violations
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.909 setup_slack_ns=0.027325 hold_slack_ns=0.005026

The ir and routing groups still report a fail each, because the pending list
holds a row for each of them and nothing fails under it any more.
