Runs
====

One row per run of the flow of ``isc_unit`` that decided something. Slack is at the SS corner in
``func`` unless the stage says otherwise; hold is at FF. Clocks are ideal before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - place-1
     - global placement, before repair
     - −183
     - 
     - not run
     - 0 (estimate)
     - not run
     - 11,794 (cells)
     - ``2026-12-25-place.rst``
   * - place-2
     - scan and placement repair (``7_repair.odb``)
     - +39.8
     - 0
     - −12.5 (ideal clocks, unrepaired)
     - 
     - not run
     - 12,009 (cells, estimate)
     - ``2026-12-25-place.rst``
   * - cts-1
     - clock tree and repair
     - +3.8
     - 0
     - −25.3 (FF alone)
     - 
     - not run
     - 25,517 (cells and SRAMs, 53 %)
     - ``2026-12-25-cts-route.rst``
   * - route-1
     - global route; detailed route stopped in pass 4
     - +10.0 (global route)
     - 0
     - −77.9 (both corners loaded)
     - 0
     - 6,250 router markers after pass 3
     - 25,559 (cells and SRAMs)
     - ``2026-12-25-cts-route.rst``
