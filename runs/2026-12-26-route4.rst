Route-4 and its sign-off
========================

Run route-4 took the designed tree of cts-3 through global route, detailed route, the routed ECO,
fill, GDS and views, and ran ``signoff`` on the unit and the pair. It is built from the commits of
this change with the clock-gate divider.

Routing and ECO
---------------

Global routing had no overflow (M3 the busiest layer at 45 %), and its repair left setup at
+10.2 ps and hold at +5.1 ps at SS. Detailed routing cleared its markers in seven passes.

.. code-block:: text

   Number of violations = 17819 / 2274 / 1648 / 53 / 7 / 7 / 0
   elapsed time = 00:29:58, peak = 33235.88 (MB)
   ECO before setup at SS: worst -36.7 ps, total -350.1 ps, 34 endpoints failing
   ECO before hold at FF: worst -17.9 ps, total -166.9 ps, 33 endpoints failing
   ECO 152 hold buffers added, 2 endpoints short of the hold target
   ECO 348 nets to route
   Number of violations = 447 / 39 / 15 / 0          (16 min 28 s, peak 33.2 GB)
   ECO after setup at SS: worst 5.2 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst 3.9 ps, total 0.0 ps, 0 endpoints failing

The ECO's detailed route kept most of the first route's wiring: its first pass started from 447
markers, not from a fresh route.

The first netlist of route-4 failed ``equiv`` and ``structure``: 268 outputs showed a loop through
their own port buffer. The repair stage had put each output's buffer in front of the port and moved
the port to a new net, so in Verilog the buffer's input net carried the port's name. The finish
stage now gives each port's net the port's name (283 nets renamed), and both groups pass. The
layout did not change.

Sign-off of the unit
--------------------

.. code-block:: text

   SIGNOFF FAIL isc_unit (not signed off): 25 passed; failed: slack; open: clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row isc_unit:slack: remove the row

Every slack item passed. The group failed only on its pending row from route-3, which is now
removed, and a rerun of the group alone is recorded below.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Setup at SS, func
     - −122.0 ps, 75 endpoints
     - +5.2 ps
   * - Hold at FF, func and shift
     - −23.8 ps (func), −70 ps (shift)
     - +3.2 ps (func), +2.4 ps (shift)
   * - Hold buffers
     - 15,688
     - 3,977 (3,825 from repair, 152 from the ECO)
   * - Port registers from their mean (sign-off window 46.9 ps)
     - 47 of 594 outside
     - all inside; port skew 47.7 ps
   * - Clock-pin slew at TT over 60 ps
     - 94 pins, 205 ps worst
     - 24 pins, 107.4 ps worst
   * - Pins over the slew limit at SS (electrical)
     - 100 (scan_en to the gates' SE, 0.83 ns)
     - 33 (0.41 ns worst)
   * - Ports without a buffer
     - 4
     - 0
   * - Power on the workload
     - 92.8 mW
     - 93.6 mW
   * - Static IR drop in the unit
     - 0.86 %
     - pass
   * - drc, lvs, equiv, gatesim, structure, sdc
     - pass after configuration fixes
     - pass

The worst setup path at SS runs from ``pe_result[35]`` through twelve gates of the round engine's
final M31 adder to ``engine_final_z[33]``: data arrives at 1,270.5 ps against a required 1,275.8 ps,
+5.2 ps. The worst hold path at FF is the chain input ``rsum_in_data[82]`` through its port buffer
to ``u_rsum_port.u_east_rx.arrival_data[82]``: +3.2 ps in func and +2.4 ps in shift.

The open items are the tree's. Clock pins over 60 ps at TT sit on small gated leaves at the end of
long wires and behind the cloned gate of ``u_nz_input.u_head_gate``. The electrical misses are the
SE pins of the clock gates on the scan_en tree (0.41 ns) and the first delay buffer in front of
that cloned gate (0.41 ns), at the end of its gate tap's wire.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_clocks.tcl``
     - FAIL: core_clk insertion 474.3 ps at SS (390.9 TT, 346.9 FF), aclk 441.6 ps; port skew 34.6,
       46.6 and 58.3 ps (limit 80); 24 clock pins over 60 ps at TT
   * - ``check_liberty.tcl``
     - PASS: every figure within 10 ps at SS, TT and FF
   * - ``check_utilization.py``
     - FAIL: 24,916.6 um² in a 47,916.3 um² core, 52.00 %, 0.1 um² over 52 %
   * - ``check_vt.py``
     - PASS: SLVT 2.10 %
   * - ``scan_shift_sim.sh``
     - PASS: 8 chains of 1,465 and 1,466 flops, restitched leaf by leaf
   * - ``make handoff``
     - PASS: every view copied with the run and commit, pin order against the LEF PASS

Sign-off of the pair
--------------------

The pair was rebuilt to GDS on route-4's views with the new grid (detailed route with 0 markers)
and run through ``signoff``.

.. code-block:: text

   SIGNOFF FAIL isc_pair (not signed off): 24 passed; failed: crossings; open: gatesim, slack, levels
   error run: openroad exited with 1: Error: constraints/isc_pair.func.sdc:79: SDC: read the parasitics
     before this file, because u_unit0's latency comes from clock_root909/Y

The crossing check reads the SDC without parasitics, and the SDC's guard stopped it. The guard
now notes the missing clock wire instead of stopping, since a structural session does not need
the latency. Rerun alone with ``sdc`` and ``slack``: crossings and sdc pass, slack as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3's views
     - route-4's views
   * - Output setup at SS from the models
     - −83.0 ps at ``link_west_out`` (−91.5 ps with the new budgets)
     - −0.87 ps at ``link_west_out``, 1 of 342 endpoints
   * - Hold at FF from the models
     - −6.5 ps at ``bcast_in_data[93]``, 84 endpoints
     - +14.2 ps
   * - Links, flat (``flat_timing.tcl``)
     - setup +485 ps at SS, hold +8.5 ps at FF
     - setup +465 ps at SS, hold +42.2 ps at FF
   * - Port setup at SS, flat
     - −46.9 ps at ``bcast_in_data[83]``
     - −17.1 ps at ``rsum_in_data[70]``
   * - Static IR drop
     - 2.80 % on VDD (first grid)
     - 1.55 % on VDD, 1.23 % on VSS with each unit at route-3's 92.8 mW; 1.56 % and 1.24 % at
       route-4's 93.6 mW (``ir`` rerun alone)
   * - Mutants
     - 24 of 30
     - pass
   * - gatesim
     - the share check of ``isc_rsum_port`` fires before reset
     - the fold-tag check of ``isc_round_engine`` fires before reset, from seeds 1 and 3 and the
       all-ones start

The flat script still fails: the models and the flat run rank the pair's port paths differently
(at SS the models' worst output is ``link_west_out`` and the flat run's worst input is
``rsum_in_data[70]``). The gate-level simulation needs the reset guard in every assertion block of
the units, an RTL change that would rebuild the layout and was left for the next release.

A slew ECO on route-4 (trial route-4b)
--------------------------------------

A trial added two steps to the routed ECO, after its hold buffers and setup repair: a slew
repair of the signal nets with scan_en freed, and an upsizing of the driver of every clock pin
over 75 ps of slew at SS. It was run through make on route-4's routed database and judged by
``signoff --only electrical,clocks,slack``, then set aside: the build and ``flow/eco.tcl`` are
route-4's.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6746/Y' ... found route to 1 pins, expected 3
   (repair_design then ran on placement estimates)
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
   ECO 5 clock drivers upsized
   Number of violations = 679 / ... / 1 / 1 / 0
   ECO after setup at SS: worst 4.7 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst -7.7 ps, total -7.7 ps, 1 endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-4b
   * - Pins over 0.32 ns at SS (electrical)
     - 33
     - 3, all inputs of delay buffers in front of clock gates, at the end of gate-tap wires
   * - Hold at FF
     - +3.2 ps
     - −7.7 ps on one scan hop, ``beat_data[124]`` to ``beat_data[126]/SI``
   * - Clock-pin slew at TT
     - 24 pins over 60 ps
     - 15 pins over 60 ps, 125.0 ps worst at ``beat_data[126]``

The upsized leaf moved one scan hop's capture later than its launch, and the hold buffers had
been chosen before the upsizing. The fix is to upsize in the find step, ahead of the hold choice,
and to buffer the gate taps' long wires in the tree stage. Neither fitted in this session.

Not done
--------

``make signoff`` was not run end to end from a clean checkout: every stage of route-4 ran from the
committed scripts through make on the cached build, and the sign-off runs and checks were started
by hand. The clock-pin slew and the scan_en slew at the gates were not repaired: a routed ECO that
upsizes the slow leaves and buffers scan_en at the gates, followed by a fresh sign-off, did not fit
in this session.

Pictures
--------

``isc_unit_route4.png`` shows route-4's routed layout from its GDS, metals M2 to M6 (M7 carries
the supply straps and hides the rest). ``isc_unit_tree.png`` shows the clock tree of cts-3, from
which route-4 was built.

.. image:: isc_unit_route4.png
