Trial t19: clock trunks lifted to M6 and M7 in a full route
==========================================================

Route-10's routed tree came 60 ps later on average than its estimate, and three long clock
wires on M4 and M5 made most of the difference (the plan's clock tree section). Trial t19 took
route-10's global-routed database, lifted every clock net above the leaves with the second form
of the lift, and routed every net in detail, with the flow's layers and 20 passes at 8 threads
(``LIFT=2 FULL=1 THREADS=8 scripts/trial_lift_trunk.tcl``). Design review R27 read the form
first, and its changes went in before the run.

The lift moved 209 runs of 87 nets (10.3 to 176.1 um) to M6 and M7 and left 8 runs where a
branch or a pin lies inside. The detailed route took 44 minutes and converged as route-10's did:

.. code-block:: text

   TRIAL 209 guides of 87 nets lifted to M6 and M7, 8 kept for a branch or pin inside
   [INFO DRT-0199]   Number of violations = 18535.
   [INFO DRT-0199]   Number of violations = 2280.
   [INFO DRT-0199]   Number of violations = 1528.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   TRIAL 0 DRC markers after the route
   TRIAL routed 1

Results
-------

Late arrivals at SS, extracted, before any ECO (``report_spine`` and
``scripts/clock_path_compare.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - CTS estimate (M7)
     - Route-10, detailed route
     - t19, detailed route
   * - Spine node 2
     - 146.8 ps
     - 180.6 ps
     - 145.9 ps
   * - Spine node 3
     - 189.6 ps
     - 232.6 ps
     - 187.1 ps
   * - Gate branch 2
     - 156.6 ps
     - 193.8 ps
     - 156.1 ps
   * - Datapath and accumulator taps
     - 241.2 to 249.8 ps
     - 282.4 to 301.7 ps
     - 237.4 to 247.5 ps
   * - North and weight taps
     - 234.2 to 261.2 ps
     - 220.4 to 249.2 ps
     - 218.3 to 246.9 ps
   * - Register clock pins at SS
     - 283.0 to 341.4 ps, mean 315.0 ps
     - 266.9 to 409.8 ps, mean 350.7 ps
     - 263.5 to 349.3 ps, mean 312.5 ps
   * - Register clock pins at FF
     - 
     - 179.1 to 303.5 ps, mean 253.7 ps
     - 175.5 to 244.0 ps, mean 218.0 ps
   * - Registers later than 350 ps at SS
     - 
     - 8,329
     - 0
   * - Setup at SS
     - 
     - −72.2 ps, 392 endpoints, total −9,509.5 ps
     - −45.5 ps, 30 endpoints, total −245.1 ps
   * - Hold at FF
     - 
     - −43.1 ps, 564 endpoints under 5 ps
     - −10.1 ps, 209 endpoints under 5 ps

The spine now lands within 3 ps of its estimate from pin to node 3, and so do the branches and
the datapath taps (gate branch 2 at 156.1 ps against 156.6 ps). The north and weight taps come
12 to 16 ps early, since their padding was set on the M7 estimate of wire that now routes faster
than estimated. With ``TAP_GROUPS=1`` the script gives the mean arrival of the registers under
each tap and gate. The tree stage's ``CTS balanced`` lines give a figure for each group too, but a
different one: the midway latency of ``core_clk`` alone, before the functional constraints are
read, so without the 5 % derate and with an ideal clock port. The script's placement estimate on
route-10's tree database gives the late figure of the same tree:

.. list-table::
   :header-rows: 1

   * - Registers under
     - Tree stage log, midway (ps)
     - Placement estimate, late, mean (ps)
     - Route-10 latest (ps)
     - t19 mean (ps)
     - t19 latest (ps)
   * - North and weight taps (4)
     - 285.7 to 288.9
     - 321.4 to 324.8
     - 311.0 to 321.1
     - 303.4 to 309.8
     - 309.4 to 318.1
   * - Datapath and accumulator taps (6)
     - 268.3 to 284.8
     - 303.6 to 321.0
     - 353.1 to 381.8
     - 301.4 to 320.4
     - 306.0 to 331.9
   * - Clock gates (24)
     - 271.4 to 299.3
     - 307.7 to 336.8
     - 316.2 to 409.8
     - 299.7 to 338.7
     - 305.8 to 349.3

A first reading of this table set t19's means against the tree stage's midway figures and took
the 17 to 47 ps between them for leaf wire routed on M2 to M5 against the M7 estimate. Measured
alike, the placement estimate is within 10 ps of t19 in 28 of the 34 groups (−8.9 to +20.8 ps),
and the six misses are the padded north groups, which route 12 to 21 ps earlier than estimated.
At ``beat_data[117]`` on route-10's tree database the midway figure is 303.5 ps and the late one
341.4 ps. The registers' lateness is therefore the tree's own: its latest gated trees, under the
broadcast port's local gate (``beat_data[117]`` at 349.3 ps, mean 338.7 ps) and the weight
loader's square gate (334.7 ps), and the padding of every other group to within 15 ps of them.

ECO on t19
----------

The ECO of commit 9fc340a ran on t19's database in a scratch build (its ``find``, skew,
``choose`` and ``apply`` steps took four minutes). It clocked 32 registers later on 23 stages
(route-11: 398 on 81), added 15 hold buffers on their scan inputs and 213 on the rest (104 and
1,072), and sized setup to +10.6 ps at SS; 303 cells changed against 1,393.

Its route, global and detailed in one session as the ECO then did, ended its first pass at 26,643
violations, as route-10b's and route-11's had (26,370), although it had a fifth of their changes,
and its second pass ran 21 minutes. Its log reads the design once, when ``pin_access`` ran
for the global router with the double rule on the trunk nets, and the detailed route reused that
design. The same placement, routed globally in one session and in detail in the next, ended its
first pass at 18,279 violations, against 18,535 for t19's own route, and converged as that did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18279.
   [INFO DRT-0199]   Number of violations = 2363.
   [INFO DRT-0199]   Number of violations = 1622.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ECO 0 DRC markers after round 0
   ECO after setup at SS: worst -3.1 ps, total -6.3 ps, 3 endpoints failing

The route took setup from +10.6 ps on global-route parasitics to −3.1 ps extracted, so the ECO's
sizing now aims at +20 ps (it aimed at +10 ps). Hold at FF after this route, the ECO's check
step and sign-off were not run on it.

Not run
-------

- A flow run from synthesis with the lift: t19 started from route-10's global route, which had
  been repaired without the lift.
- Sign-off DRC of the lifted wires: the router's own rules found no marker.
- The shift of a lifted guide off a supply strap (review R27).
