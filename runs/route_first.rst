First detailed route
====================

The detailed route ran on the global route with five edges in the reserve
(record ``groute_elbow``), and ``scripts/check_route.py`` read its reports.

Lines from the reports::

    FAIL  supplies: 68 supply faults ['unconnected scan_lockup_0/VDD', ...]
    FAIL  router drc: 262 violations left by the router
    violation type: Lef58SpacingEndOfLine
        srcs: net:coef_valid obstruction:
        bbox = (127.1600, 115.8300) - (127.2640, 115.8300) on Layer M5

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations
     - 262 (131 end-of-line, 131 shorts, all on M5 at y = 115.83 um)
   * - Supply pins on no net
     - 68
   * - Setup WNS at SS, extracted
     - +16.1 ps
   * - Hold WNS at FF, extracted
     - +5.1 ps

Every marker sat at the top of a coefficient pin, where the pin meets the notch's
edge. The routing obstruction that covers the notch started at that edge on M5,
the pins' layer, so each pin touched it. The same wires with that obstruction
moved 0.2 um off the edge checked clean, so the floorplan now keeps M5's
obstruction 0.2 um off and the other layers' 0.1 um.

The supply faults were the scan buffers, the lockup latch and the SRAM clock
buffers, which the scan and clock-tree stages create by hand. Both stages now
connect supplies after adding cells.
