Route-21: the three-lane unit from the clock tree to sign-off
=============================================================

Route-21 is the first run of the three-lane unit (RTL of commit 2153a75, 63-step outline) past
placement: clock tree, global and detailed route, ECO, final stage, GDS, views and
``make signoff``. It ran in a working build, not a clean clone: the stages up to the ECO ran on
the flow of commit 3513f97 and the ECO on that of d172458 (before ec7e699's slew buffers), and
``make signoff`` on d172458. It is a trial, not a release. Its databases are not kept; the figures
below are copied from its logs and reports as they were read at the time.

Clock tree
----------

.. code-block:: text

   CTS spine at x 54.4 um; bands: accumulator below 85.1, datapath to 267.9, weight shelf to 351.9,
   north to 437.9 um
   registers 252.5 to 283.7 ps at SS (mean 269.3, spread 31.2), estimate; spine node 3 189.7 ps
   2,517 hold buffers after the tree's repair; scan chains of 1,444 and 1,445 flops

The tree picture is ``isc_unit_tree_route21.png``.

Routing
-------

- Global route: 0 overflow; setup −29.65 ps at SS before its repair, +10.27 ps after; 82,666
  cells, 51.74 % of the core.
- Detailed route, 50 min at 8 threads: violations 19,581, 2,727, 1,840, 88, 4, 4, 0; 0 markers.
  Setup −12.45 ps at SS (TNS −42.07 ps), worst ``u_round_engine.issue_pair`` to
  ``u_product_engine.operand_a[72]``, whose launch clock came at 279 ps against 249 ps at the
  capture. Routed spine: node 3 at 177.8 ps, taps 197.8 to 223.3 ps.

ECO
---

Eight failing endpoints (all ``operand_a``) were mended by clocking 8 registers later (14 to
30 ps), 368 hold buffers (the worst under 12 ps at FF) and sizing (+20.6 ps). The ECO's route
touched 844 nets and ended with 0 markers in one round (20,076 violations to 0). Routed: −4.2 ps;
31 threshold-voltage swaps then gave +9.0 ps at SS. Hold at FF +7.5 ps in func and shift. Port
registers −14.7 to +19.9 ps of the mean latency. One driver was over the slew target, and five
drivers had no stronger cell to swap to.

``make signoff``
----------------

``isc_unit`` failed on ``electrical`` alone (27 groups passed): in slew, three pins over the
0.32 ns limit in func and shift at SS, ``_122375_/A1`` at 0.3292 ns and ``_075007_/A2`` at
0.3291 ns, all on net ``_019217_``, driven by ``_075005_`` (OA21x2), one of the drivers with no
stronger cell. The ECO's slew target was 0.85 of the limit, and the full route had moved that net
from under it. Commit ec7e699 buffers the loads of such drivers and targets 0.75 of the limit;
on a copy of route-21's database its apply step placed 33 slew buffers, ``_075005_``'s among them.
That commit was not run through a route in route-21.

Other figures of the unit's sign-off: setup +9.04 ps at SS (``entry_bank[1]`` to
``stage_old[53]``), +141.5 ps at TT, +184.3 ps at FF; hold at FF +7.5 ps in func
(``challenge[121]`` to ``challenge_q[121]``) and +7.0 ps in shift (``axi_rready`` to
``axi_rvalid``); clock-pin slew 35.9 ps at TT; power 90.32 mW at TT; static drop 0.679 % on VDD
and 0.653 % on VSS; die 47,793 um²; DRC and LVS pass.

``isc_pair`` failed on ``levels`` alone (27 groups passed), since the unit was not signed off. From
the models: setup +48.0 ps at SS, output setup +26.3 ps, hold at FF +19.8 ps (func) and +17.9 ps
(shift); power 187.3 mW; drop 1.546 % on VDD and 1.328 % on VSS; coverage 99.6 % of lines and
99.1 % of branches.

Own checks, all passing: utilization 51.80 % (83,045 cells, fill not counted); SLVT 2.85 % of
cells (LVT 17.00 %, RVT 80.15 %); eight scan chains shift; reset from X; core_clk insertion
329.2 ps at SS (263.5 TT, 230.5 FF), aclk 290.2 ps at SS; port registers spread 38.4 ps at SS
over 592; all registers 66.2 ps at SS (49.4 ps over the 11,401 that the ECO left on the tree); SRAM
clock pins lead the mean by 43.3 to 108.9 ps at SS; the ECO's 8 later registers 27.4 to 47.6 ps
after it; Liberty views within 0.0 ps of the layout at SS; models and flat timing within 6.5 ps.

The routed picture was not written: ``make isc_unit-image-routed`` ran for 24 min and left no
picture, and the build is gone.
