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
     - Cell area (um²)
     - Record
   * - place-1
     - global placement, before repair
     - −183
     - 
     - not run
     - 0 (estimate)
     - not run
     - 11,794
     - ``2026-12-25-place.rst``
   * - place-2
     - scan and placement repair (``7_repair.odb``)
     - +39.8
     - 0
     - −12.5 (ideal clocks, unrepaired)
     - 
     - not run
     - 12,009 (estimate)
     - ``2026-12-25-place.rst``
