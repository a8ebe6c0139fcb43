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
   * - place-3
     - scan and placement repair, die width on 1.728 um
     - +34.7
     - 0
     - −12.2 (ideal clocks, unrepaired)
     - 
     - not run
     - 24,210 (cells and SRAMs, 50.7 %)
     - ``2026-12-26-cts2.rst``
   * - cts-2
     - clock tree (SLVT buffers), repair one corner a session, global route
     - −153.6 (global route), +3.1 after the tree
     - −414 (global route)
     - +9.2 at FF after the tree, +5.1 at SS after global route
     - 0
     - not run
     - 25,602 (cells, taps and SRAMs, 53.6 %)
     - ``2026-12-26-cts2.rst``
   * - route-2
     - detailed route of cts-2, stopped after pass 10
     - 
     - 
     - 
     - 
     - 767 router markers, 747 of them rectangle-only on clock nets
     - 
     - ``2026-12-26-cts2.rst``
   * - route-3
     - detailed route of cts-2 without the clock rule, fill, GDS, views, ``signoff``
     - −122.0 (SS, sign-off)
     - −1,143 (SS, sign-off)
     - −23.8 (FF, sign-off)
     - 0
     - 0 router markers; ``signoff`` drc and lvs pass
     - 25,602 (cells, taps and SRAMs, 53.6 %)
     - ``2026-12-26-route3-signoff.rst``
   * - cts-3
     - clock-gate divider, designed tree, scan chains restitched, repair in both modes, global
       route
     - −449.7 before repair, +10.2 after global route
     - 
     - −49.0 at FF before repair, +5.1 at SS after global route
     - 0
     - not run
     - 24,905 (cells, taps and SRAMs, 52 %)
     - ``2026-12-26-cts3.rst``
   * - route-4
     - detailed route of cts-3, routed ECO, fill, GDS, views, ``signoff``
     - +5.2 (SS, sign-off)
     - 0
     - +3.2 (FF, sign-off), +2.4 in shift
     - 0
     - 0 router markers; ``signoff`` drc and lvs pass
     - 24,917 (cells, taps and SRAMs, 52.00 %)
     - ``2026-12-26-route4.rst``
   * - route-5
     - ``make signoff`` from a clean clone; tree with gate branches and reach buffers; detailed
       route; the ECO stopped in setup repair (RSZ-0074)
     - −67.7 (SS, after detailed route)
     - −7,100 (SS, after detailed route)
     - −26.5 (FF, after detailed route)
     - 0
     - 0 router markers
     - 
     - ``2026-12-26-route5.rst``
   * - route-6
     - ``make signoff`` from a clean clone, resumed at the ECO five times; the ECO's later clock;
       its detailed route ended with router markers after DRT-1231
     - −67.7 after detailed route; −4.5 after the ECO (route session)
     - −7,138 after detailed route; −53.2 after the ECO
     - +15.4 at SS after detailed route; −26.5 at FF before the ECO
     - 0
     - 0 after detailed route; 70 after the ECO's route (46 shorts on M2 at new hold buffers)
     - 
     - ``2026-12-26-route5.rst``
   * - route-7
     - ``make signoff`` from a clean clone; branch buffers off the spine's rail, the ECO's hold
       bound, early port registers and slew; the ECO ran twice (the second with hold buffers
       further back on a hold path); ``signoff``: SIGNOFF PASS on the unit and on the pair
     - −46.3 after detailed route; +4.0 after the ECO (``signoff``)
     - −2,647 after detailed route; 0 after the ECO
     - −25.0 before the ECO; +3.2 after it (``signoff``, func and shift)
     - 0
     - 0 after detailed route and after the ECO's route; ``signoff`` drc passes
     - 51.57 % of the core (``signoff``)
     - ``2026-12-26-route7.rst``
   * - cts-4
     - the tree stage alone on route-7's placement, trials a to h; trial g through repair and
       global route, once on the clock layers and once with the spine's nets held to M6 and M7
     - −32.3 at global route (g, clock layers), −195 with the spine held; +10.1 after repair
     - −818 at global route (g)
     - +10.6 after global-route repair (g); 2,111 hold buffers after the tree's repair
     - resolved after 2 extra passes on the clock layers, 49 with the spine held
     - not run
     - 
     - the plan's clock tree section, ``2026-12-27-route8.rst``
   * - route-8
     - ``make signoff`` from a clean clone of f2abf1a with the tree of cts-4; the ECO's route
       stopped with DRT-1231, and the route from the guides ended with 150 markers; no sign-off
     - −72.2 after detailed route; +5.1 after the ECO's repair (before its route)
     - −9,510 after detailed route
     - −8.4 at SS after detailed route; 1,072 hold buffers in the ECO
     - resolved after 2 extra passes
     - 0 after detailed route; 150 after the ECO's route from the guides
     - 
     - ``2026-12-27-route8.rst``
   * - route-9
     - ``make signoff`` from a clean clone of dad5355, stopped during placement once the ECO
       trial showed a route of the changed nets stopping with DRT-1231 after a move
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-route10.rst``
   * - t17
     - the 23 trunk nets of route-8's global routes routed alone, on the router's guides and
       lifted to M6 and M7
     - 
     - 
     - 
     - 
     - 0 on the trunk nets
     - 
     - the plan's clock tree section, design review R26
   * - route-10
     - ``make signoff`` from a clean clone of bb1ddcc with route-8's tree; the ECO moves the
       cells at the router's markers and routes every net from its guides
     - −72.2 after detailed route; +10.5 after the ECO's repair (before its route)
     - −9,510 after detailed route
     - −8.4 at SS after detailed route; 1,072 hold buffers in the ECO
     - resolved after 2 extra passes
     - 0 after detailed route; 160 after the ECO's route from the guides, before and after the first move
     - 
     - ``2026-12-27-route10.rst``
   * - route-10b
     - route-10's build resumed from its ECO at commit 5f3514e, whose ECO routes every net
       globally and in detail; ended with its session in the ECO's detailed route, no result
     - 
     - 
     - 
     - 0 in the global route of every net of the ECO's placement (24 s)
     - 26,370 violations after the ECO route's first pass, 14,655 at 60 % of the second
     - 
     - ``2026-12-27-route10.rst``
   * - route-11
     - ``make signoff`` from a clean clone of a9805f4, meant as release 1.1; repeated route-10 to
       the ECO, stopped in the ECO's detailed route
     - −72.2 after detailed route; +10.5 after the ECO's sizing
     - −9,510 after detailed route
     - −43.1 at FF after detailed route, 564 endpoints under 5 ps
     - 0 in the ECO's global route of every net
     - 0 after detailed route; 870 violations after the ECO route's 8th pass
     - 
     - ``2026-12-27-route11.rst``
   * - t19
     - trial: route-10's global route with every clock net above the leaves lifted to M6 and M7,
       routed in full; the ECO on it
     - −45.5 after detailed route; +10.6 after the ECO's sizing; −3.1 after the ECO's route
     - −245.1 after detailed route; −6.3 after the ECO's route
     - −10.1 at FF after detailed route, 209 endpoints under 5 ps
     - 
     - 0 after detailed route; ECO route's first pass 26,643 in one session, 18,279 in two,
       and 0 after the seventh pass in two
     - 
     - ``2026-12-27-t19.rst``
   * - route-12
     - ``make signoff`` from a clean clone of 9fc340a (trunks lifted); stopped before its detailed
       route, since its ECO would route in one session
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-route11.rst``
   * - route-13
     - ``make signoff`` from a clean clone of 8057021; ended with its session during synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-route11.rst``
   * - route-14
     - ``make signoff`` from a clean clone of 8057021 (trunks lifted, ECO route in two sessions, sizing to +20 ps); every stage and both sign-offs ran; core_clk insertion 347.5 ps at SS, check_clocks.tcl and flat timing pass; unit not signed off
     - −45.5 after detailed route; +19.8 after the ECO's sizing; −1.4 after the ECO's route and at sign-off
     - −245.1 after detailed route; −1.4 at sign-off
     - +3.0 at FF after the ECO (ECO check), +2.6 at sign-off
     - 0
     - 0 after detailed route and after the ECO's route (seventh pass)
     - 51.30 % (``check_utilization.py``)
     - ``2026-12-28-route14.rst``
   * - cts-5
     - trial: the tree stage alone on route-14's placement, trials a to h; ICGx8DC gates, pass-through buffers out, one more delay buffer a branch at FF
     - −16.1 after the tree's repair (route-14: −34.5)
     - 
     - 2,225 hold buffers after the tree's repair (2,111)
     - 
     - 
     - 
     - ``2026-12-28-cts-trials.rst``
   * - route-15
     - ``make signoff`` from a clean clone of 9afe852 (cts-5's tree); stopped during placement when route-14's sign-off showed the ECO's two misses
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-28-route14.rst``
   * - route-16
     - ``make signoff`` from a clean clone of b54fc89 (the ECO's last step for setup); stopped during the tree stage to add the step's slew swaps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-28-route14.rst``
   * - route-17
     - ``make signoff`` from a clean clone of 79cbc03 (cts-5's tree, the ECO's last step for setup and slew), finished in a second session; SIGNOFF FAIL on ``slack`` alone (hold); ``check_clocks.tcl`` passes: insertion 315.1 ps at SS, registers spread 47.0 ps
     - −22.9 after detailed route; +20.1 after the ECO's sizing; −11.0 after the ECO's route; +5.9 after its threshold-voltage swaps and at sign-off
     - −102.1 after detailed route
     - −6.5 at FF after detailed route, 161 endpoints under 5 ps; −1.4 after the ECO (3 endpoints); sign-off −1.4 in ``func``, −2.2 in ``shift``
     - 
     - 0 after detailed route (seventh pass); sign-off ``drc`` passes
     - 11,868 (cells), 51.31 % utilization
     - ``2026-12-28-route14.rst``
   * - route-18
     - ``make signoff`` from a clean clone of 642717e (route-17 with the ECO's hold margin at 12 ps), 207 min 53 s; SIGNOFF FAIL on ``slack`` alone (one scan hop, hold −0.08 ps at FF); ``check_clocks.tcl`` passes: insertion 316.9 ps at SS, registers spread 47.4 ps
     - −4.9 after the ECO's route; +12.5 after its threshold-voltage swaps and at sign-off
     - −10.4 after the ECO's route
     - 836 ECO hold buffers (802 endpoints under 12 ps); −0.08 at sign-off, in ``func`` and ``shift``
     - 
     - 0 after the ECO's route (seventh pass); sign-off ``drc`` passes
     - 11,916.9 (cells), 51.41 % utilization
     - ``2026-12-28-route18.rst``
   * - route-18 hold probe
     - route-18's routed ECO database in a probe, with the ECO's new hold swaps (commit c4830b1): one register from LVT to RVT
     - +12.5
     - 0
     - +7.7 at FF (the ECO's check)
     - 
     - 
     - 
     - ``2026-12-28-route18.rst``
   * - route-19
     - ``make signoff`` from a clean clone of c4830b1 (route-18 with the ECO's hold swaps on the routed database), 210 min 49 s on one commit; ``isc_unit`` SIGNOFF PASS, ``isc_pair`` FAIL on ``levels`` alone (its sign-off ran beside the unit's); then ``signoff run --release``: SIGNOFF PASS at both levels (release 1.1); ``check_clocks.tcl`` passes: insertion 316.9 ps at SS, registers spread 47.4 ps; hand-off built
     - −4.9 after the ECO's route; +12.5 after its threshold-voltage swaps and at sign-off
     - 0 at sign-off
     - 836 ECO hold buffers, one hold swap; +7.7 at FF in ``func``, +4.3 at FF in ``shift`` (an input path) at sign-off
     - 
     - 0 after the ECO's route; sign-off ``drc`` passes
     - 11,916.9 (cells), 51.41 % utilization
     - ``2026-12-28-route19.rst``
   * - route-20
     - ``make signoff`` from a clean clone of bdab80e (route-19 with the pair's sign-off after the unit's), 14:54 to 18:12 (198 min 38 s) on one commit; all 13 steps pass, SIGNOFF PASS at ``isc_unit`` and ``isc_pair``; the same ``6_final.def`` as route-19, byte for byte, and the same recorded figures; ``signoff run --release`` at both levels: SIGNOFF PASS, 28 groups each; hand-off built (release 1.1)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-28-route19.rst``
   * - place3-1
     - three lanes (94c9bbf), scan and placement repair (``7_repair.odb``), 61 steps
     - +39.9
     - 0
     - −12.4 (ideal clocks, unrepaired)
     - 
     - not run
     - 22,839 (cells and SRAMs)
     - ``2026-12-28-place3.rst``
   * - place3-2
     - three lanes (2153a75), scan and placement repair, 61 steps; estimate 53.64 %, width raised
     - +38.4
     - 0
     - −13.4 (ideal clocks, unrepaired)
     - 
     - not run
     - 23,658 (cells and SRAMs)
     - ``2026-12-28-place3.rst``
   * - place3-3
     - three lanes (2153a75), scan and placement repair, 63 steps
     - +29.9
     - 0
     - −11.9 (ideal clocks, unrepaired)
     - 
     - not run
     - 23,667 (cells and SRAMs)
     - ``2026-12-28-place3.rst``
   * - route-21
     - three lanes (2153a75) from the clock tree to ``make signoff`` in a working build (flow of 3513f97 to the route, d172458 for the ECO and sign-off); ``isc_unit`` FAIL on ``electrical`` alone (three pins of one net at 0.329 ns against 0.32), ``isc_pair`` FAIL on ``levels`` alone; own checks pass: insertion 329.2 ps at SS, registers spread 66.2 ps
     - −29.65 at global route before repair, +10.27 after; −12.45 after detailed route; −4.2 after the ECO's route; +9.04 at sign-off
     - −42.07 after detailed route; 0 at sign-off
     - 368 ECO hold buffers; +7.5 at FF in ``func``, +7.0 in ``shift`` at sign-off
     - 0
     - 0 after detailed route and after the ECO's route; sign-off ``drc`` passes
     - 83,045 cells, 51.80 % utilization
     - ``2026-12-29-route21.rst``
   * - route-22
     - three lanes with the PAUSE mend: ``make signoff`` in a clean clone of 5a22c03 to the detailed route (the ECO's skew step stopped on an infinite clock arrival), then the same clone at cadd84d from the ECO; ``isc_unit`` SIGNOFF FAIL: two leaf buffers of the tree drive their own inputs, 48 registers without a clock (tree stage mended in 73dc89d, not rebuilt), one V1 spacing marker; bench, coverage and mutants open on ``reset_both``
     - −20.52 at global route before repair, +10.03 after; −8.91 after detailed route; −9.0 after the ECO's route; +8.0 at sign-off
     - −16.32 after detailed route; 0 at sign-off
     - 524 ECO hold buffers; +1.8 at FF in ``func`` and ``shift`` at sign-off
     - 0
     - 0 after detailed route and after the ECO's route; sign-off ``drc`` 1 marker (V1.S.2)
     - 83,228 cells, 51.75 % utilization
     - ``2026-12-30-route22.rst``
   * - route-23
     - three lanes with the PAUSE mend, the mended tree stage and the present testbench: ``make signoff`` in a clean clone of f4d5f99; ``isc_unit`` SIGNOFF FAIL on ``electrical`` (three pins of one net at 0.3254 ns against 0.32) and ``drc`` (one V1.S.2 marker at a clock gate's CLK pin); bench, coverage, mutants and gate-level runs pass; ``isc_pair`` FAIL on ``levels`` alone; own checks pass but the pair's flat timing (mended in b41eb08)
     - −21.57 at global route before repair, +9.60 after; −13.70 after detailed route; −12.2 after the ECO's route; +9.7 at sign-off
     - −46.33 after detailed route; 0 at sign-off
     - 681 ECO hold buffers; +4.4 at FF in ``func`` and ``shift`` at sign-off
     - 0
     - 0 after detailed route and after the ECO's route; sign-off ``drc`` 1 marker (V1.S.2)
     - 83,405 cells, 51.78 % utilization
     - ``2026-12-30-route23.rst``
   * - route-24
     - route-23's layout from its first detailed route on, with the ECO's slew round after its route and V1 obstructions over clock-gate pin cuts (724cdd5; build copied from route-23's, stages keyed on content); round 0 left one driver over 95 % of the slew limit, round 1 routed again with its buffer; ``isc_unit`` FAIL only on route-23's two pending rows, which matched nothing; the pair's flat check passes; stopped in the pair's sign-off. Route-24b, the same build in a clean clone of 0d59e66 (rows removed): SIGNOFF PASS at ``isc_unit`` and ``isc_pair``, 27 groups each
     - −12.2 after the ECO's first route; +1.6 after its second; +12.0 at sign-off
     - 0 at sign-off
     - 681 ECO hold buffers; +4.2 at FF in ``func`` and ``shift`` at sign-off
     - 0
     - 0 after both ECO routes; sign-off ``drc`` 0 markers
     - 83,406 cells, 51.78 % utilization
     - ``2026-12-31-route24.rst``
