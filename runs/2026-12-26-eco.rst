Routed ECO on route-3
=====================

The routed ECO of ``flow/eco.tcl`` chose hold buffers to remove on route-3's setup misses, but its
apply step stopped with GRT-0703, and it was not part of the make chain. It was reworked on a copy
of route-3's routed database and put in the chain: ``11_route.odb`` to ``12_eco.odb``, which
``flow/finish.tcl`` now reads.

Cause of GRT-0703
-----------------

``global_route -start_incremental`` works on a routed database read from disk: the router rebuilds
its routes from the stored guides (100,917 of 100,955 nets), and the global-route estimate gave
−119.5 ps at SS against −122.0 ps extracted. The error came from ``remove_buffers`` inside the
incremental window, which merges the buffer's two nets where the router can find no segment.
Running ``global_route`` again first does not help, since it skips every routed net:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 0
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage now takes buffers out in the database (each load moves to the buffer's input net, then
the buffer and its output net are deleted), and ``-end_incremental`` reroutes the changed nets
(``Routed nets: 7``). Hold buffers are made in the database too, because ``insert_buffer
-load_pins`` stopped with signal 8 in the detailed placer in a session that had not placed.

The stage
---------

Five sessions, each at one corner with the extracted SPEF: find (SS), choose (FF), apply (SS:
removal, hold buffers within the setup slack at SS less 5 ps, setup repair with the hold buffers
held, legalization of new cells only, incremental global route), route (SS: detailed route,
extraction, setup after) and check (FF: hold after, ``12_eco_hold.rpt``). With nothing to fix,
the last two take under a minute.

Results on route-3
------------------

.. code-block:: text

   ECO before setup at SS: worst -122.0 ps, total -1148.7 ps, 76 endpoints failing
   ECO before hold at FF: worst -23.8 ps, total -799.0 ps, 185 endpoints failing
   ECO 7 hold buffers removed, 0 kept on ports
   ECO 615 hold buffers added, 4 endpoints short of the hold target
   ECO 1291 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, extracted
     - Before, global-route estimate
     - After apply, global-route estimate
   * - Setup at SS
     - −122.0 ps, 76 endpoints
     - −119.5 ps, 21 endpoints
     - −11.9 ps, 13 endpoints
   * - Hold at FF
     - −23.8 ps, 185 endpoints
     - −26.5 ps, 155 endpoints
     - −20.9 ps, 70 endpoints

The detailed route of the changed nets was not finished on route-3. A plain ``detailed_route``
reroutes the whole block as a first route and passed the 26 GB that this trial was given (route-3
itself took 34 GB). Holding the other nets' wires as special nets either broke their guides
(DRT-0218), crashed while saving access points (signal 11), or lost their wires on saving. Two of
those trials routed the 1,291 changed nets to 0 markers in about 8 minutes. The chain uses the
plain route, which needs the memory of the first route. Its figures on the final run are in that
run's record. The func mode only is timed by this stage, and the estimates above disagree with
extraction on which paths fail, so they say little about the extracted result.
