Route-10: route-8's tree with an ECO that moves cells at the router's markers
============================================================================

Route-8 routed the tree of run cts-4 cleanly, but its ECO's route kept 150 markers at the new
hold buffers through two routes of 20 passes, so it had no sign-off. Route-10 is ``make signoff``
from a clean clone of commit bb1ddcc with an empty ``build/``, started at 12:21 and run on that
commit alone. Up to the ECO its flow is route-8's, and with the thread count pinned it repeated
route-8 exactly: the same spine arrivals at every stage, 0 markers after detailed routing, and
setup at −72.2 ps (TNS −9,509.5 ps) at SS.

Route-9, on commit dad5355, was stopped during placement, before it had any result, because the
trial below showed that its ECO would stop.

Cause and change
----------------

The markers sat at hold buffers stacked in adjacent rows (``eco_hold84`` and ``eco_hold85``
under the register ``ld_pe_a[103]``) and beside the supply vias from M2 to M5. 90 of route-8's
150 name a net of an ECO hold buffer. No wire can mend them, which is why the count held through
40 passes. The ECO now moves the logic cells within reach of each marker two rows away, pads them
by one more site, legalizes them with every other cell locked, gives their nets and the markers'
nets new global routes, and routes every net again from its guides, for up to three rounds. Its
sizing now aims at 10 ps of setup, because route-8's route from the guides lost 7.5 ps after a
repair to +5.1 ps.

Trial on route-8's database
---------------------------

On route-8's final ECO database the move took 14 s: 326 cells from 150 markers, 884 nets to
route. A route of those nets alone went from 3,888 to 165 violations in two passes and then
stopped with DRT-1231 at ``rho_squared[9]``'s scan enable, as route-8's first ECO route had at
``sc_wgt_wdata[9]``'s scan input. So each round routes every net from its guides, as route-6
and route-8 did without stopping. That route of the moved database was stopped in its second
pass (17,820, then 2,301 violations) to leave memory for route-10's detailed route.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Route-8
     - Route-10
   * - Failing endpoints at SS after detailed route
     - 392, −72.2 ps
     - 392, −72.2 ps
   * - Registers clocked later
     - 398 on 81 stages, 57 without room
     - 398 on 81 stages, 57 without room
   * - Hold buffers (scan inputs of later registers, the rest)
     - 104, 1,072
     - 104, 1,072
   * - Setup at SS after sizing (global-route parasitics)
     - +5.1 ps
     - +10.5 ps
   * - Cells legalized, nets to route
     - 1,366, 2,230
     - 1,393, 2,302
   * - Route of the changed nets
     - 2,470, then 150 violations; DRT-1231 in pass 3
     - 2,767, then 160 violations; DRT-1231 in pass 3
   * - Route of every net from its guides
     - 150 markers after 20 passes
     - 160 markers after 20 passes
   * - Second route on the same wires
     - 150 markers after 20 passes
     - not run
   * - Cells moved at the markers, round 1
     - not run
     - 333 cells from 160 markers, 897 nets
   * - Route of every net from its guides after the move
     - not run
     - 160 markers after 20 passes, at the same 160 places as before the move

The first move changed no marker: the sorted marker boxes of the two reports are identical. Some
cells came back to where they stood, since with every other cell locked the nearest legal place
two sites clear of its neighbors was the old one (``eco_hold129``, ``eco_hold524``). Others moved
and left their marker behind. ``eco_hold525`` went four rows up, yet its net still shorts on M2 at
(47.25, 253.64) um, beside the D pin of ``u_product_engine.multiplier[0].u_lane.a_q[27]`` that it
drives, with ``net13119``, a 24-load net of ``fanout13119`` that the ECO did not touch. So the
markers follow the guides, not the cells.

The global router routes only nets without wires and counts none of the other nets' detailed
wires. On route-10's ECO placement it routed just the 2,302 changed nets, and read M2 at 1.55 %
of its capacity. Its incremental routes in the ECO therefore crowded gcells that the unchanged
nets' guides already filled, and every route from those guides met the same 160 places. With
every wire dropped, a global route of all 89,264 nets of the same placement took 24 s and ended
with no overflow after two extra passes:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        674444   201817     29.92 %          0
   M3       1056083   473428     44.83 %          0
   Total    5355512  1401445     26.17 %          0

Route-10 was stopped at 16:36 in the second round's route (813 cells moved). The ECO now routes
every net globally and then in detail on its placement (commit 5f3514e), and route-10's build
was resumed from its ECO at that commit as route-10b, which is not a release run. Route-10b made
the same ECO edits as route-10 (setup +10.5 ps after sizing) and a global route of all 89,264
nets with no overflow. Its detailed route's first pass ended at 26,370 violations (route-10's own
detailed route: 17,589), and the run ended with its session at 17:24, 60 % into the second pass
with 14,655 violations left, so route-10b has no result. Route-10's own detailed route stood at
8,779 at the same point of its second pass and ended that pass at 2,204.

The ECO's route step was started once more on route-10b's ECO placement at 7 threads (17:47). Its
first pass repeated route-10b's exactly, 26,370 violations, and it was stopped at 18:26 in its
second pass, because release run route-11 (``2026-12-27-route11.rst``) reached its own detailed
route, and two detailed routes don't fit in memory together. Route-11 repeats route-10 exactly up
to the ECO, so its ECO route answers the same question.

Not run
-------

- The ECO's second and third rounds of moves, stopped in favor of the full route.
- Route-10b's ECO route to its end, sign-off at either level, the own checks, the pair,
  ``signoff run --release`` and the hand-off. Release 1.1 is not made by this run.
- A detailed route from the full global route of the ECO's placement on route-8's database.
