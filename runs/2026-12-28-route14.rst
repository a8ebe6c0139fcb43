Route-14: the lifted trunks in a full run, insertion within 350 ps, two sign-off misses
======================================================================================

Route-14 is ``make signoff`` from a clean clone of commit 8057021, run at 8 jobs on one commit from
23:37 to 03:01 (3 h 25 min). It is the first full run with the clock trunks lifted to M6 and M7 at global
routing, the ECO's route in two sessions and its sizing to +20 ps. It repeated route-10 up to
global routing line for line (the same 209 lifted runs of 87 nets) and trial t19 through detailed
routing (18,535 violations after the first pass, none after the seventh, setup −45.48 ps at SS).

The insertion check passes for the first time: core_clk reaches its latest register at 347.5 ps
at SS, and the tree's registers spread 75.4 ps. The unit is not signed off. Sign-off fails setup
by 1.4 ps at one endpoint and slew at two pins, both on paths that the route moved after the ECO
had sized them. Release 1.1 is therefore not made from this run.

ECO
---

.. code-block:: text

   ECO before setup at SS: worst -45.5 ps, total -245.1 ps, 30 endpoints failing
   ECO before hold at FF: worst -10.1 ps, total -111.8 ps, 45 endpoints failing
   ECO 32 registers on 23 clock delay stages in 19 groups, 0 without room for a later clock
   ECO 213 hold buffers added, 0 endpoints short of the hold target
   ECO repaired setup at SS: worst 19.8 ps, total 0.0 ps, 0 endpoints failing
   ECO 3 drivers upsized for slew, 0 without a stronger cell
   [INFO DRT-0199]   Number of violations = 18166.
   [INFO DRT-0199]   Number of violations = 0.
   ECO 0 DRC markers after round 0
   ECO after setup at SS: worst -1.4 ps, total -1.4 ps, 1 endpoints failing
   ECO after hold at FF: worst 3.0 ps, total 0.0 ps, 0 endpoints failing

The ECO's route converged in one round of seven passes, as on trial t19's ECO placement. It took
setup from +19.8 ps on global-route parasitics to −1.4 ps extracted, a loss of 21.2 ps against
13.7 ps on t19 with the smaller margin.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _127971_/B 0.3295 ns (at most 0.32), _127970_/Y 0.3223 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001389 ns (at least 0), u_rsum_port.share[4]$_DFF_P_/QN to rsum_out_data[4]$_DFF_P_/D; 1 of 24682 endpoints miss, by 0.001389 ns in all
   SIGNOFF FAIL isc_unit (not signed off): 25 passed; failed: slack, electrical

The setup miss runs from ``u_rsum_port.share[4]`` through a carry chain of AO21x1 cells and two
fanout buffers to the port register ``rsum_out_data[4]``, which keeps its clock for the port
window, and ends on a BUFx2 (``place7122``) that drives 15.1 fF with 125 ps of slew. The slew
pins sit on one net of an AO21x1 (``_127970_``) that the ECO's slew step had brought under 90 %
of the limit on global-route parasitics. Hold at FF is +2.6 ps (sign-off's figure in
``runs/signoff.csv`` of the run's clone).

Both misses are routed-wire effects that no new route can be asked to mend in time. The ECO now
ends with a step that swaps the cells on paths still under 5 ps of setup, and the drivers of nets
over 90 % of the slew limit, to the next threshold-voltage flavor. The flavors share outline and
pins, so the wires and the parasitics stand (commits b54fc89 and 79cbc03). Run on a copy of
route-14's routed ECO database, the step swapped 19 cells in about a minute:

.. code-block:: text

   ECO routed setup at SS: worst -1.4 ps, total -1.4 ps, 1 endpoints failing
   ECO pass 0: 17 cells on 3 paths under 5.0 ps swapped to a faster flavor
   ECO slew pass 0: 2 drivers swapped to a faster flavor
   ECO 0 drivers over the slew limit at SS after the swaps
   ECO swapped setup at SS: worst 6.4 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst 3.0 ps, total 0.0 ps, 0 endpoints failing

with ``_127971_/B`` at 0.272 ns. Sign-off was not run on that copy.

Clocks
------

``scripts/check_clocks.tcl`` on the final database with the views' parasitics (sign-off's
latency, midway between early and late, except the insertion, which is the late arrival):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk insertion (limit 350 ps)
     - 347.5 ps
     - 277.9 ps
     - 242.1 ps
   * - aclk insertion (limit 420 ps)
     - 324.6 ps
     - 247.3 ps
     - 207.6 ps
   * - core_clk registers (11,579)
     - 247.6 to 323.0 ps, spread 75.4 ps
     - 193.8 to 258.5 ps, spread 64.7 ps
     - 165.3 to 225.5 ps, spread 60.2 ps
   * - Port registers of core_clk (594)
     - spread 35.2 ps
     - spread 36.2 ps
     - spread 39.0 ps
   * - SRAM clock pins ahead of the register mean
     - 67.5 to 112.3 ps
     - 48.5 to 94.0 ps
     - 38.3 to 85.3 ps
   * - ECO's 32 later registers from the mean
     - −24.3 to +31.7 ps
     - −25.7 to +17.9 ps
     - −27.7 to +17.9 ps
   * - Worst clock-pin slew (limit 60 ps at TT)
     - 47.3 ps
     - 39.7 ps
     - 36.1 ps

.. code-block:: text

   clocks: tree skew target 80 ps over every register but the ECO's later ones, a specification target that fails the check where unmet: worst 75.4 ps at SS func core_clk
   CHECK clocks PASS
   CHECK flat_timing PASS: chain and link paths meet setup and hold at SS and FF flat, and agree with the models

The script and the ECO now count the same 594 port registers of core_clk. The flat timing check
passes on the views written by this run, with the reference that route-7's views were rewritten
with. The utilization check reads 51.30 %, and the Vt, scan-shift, reset and Liberty checks pass.

The routed layout (``isc_unit_route14.png``) and the tree over the floorplan
(``isc_unit_tree_route14.png``) are drawn from this run's GDS and tree database.

The pair
--------

The pair, built on route-14's views, passes every group of its own sign-off but ``levels``,
which fails because no run of the unit's own has signed off the unit's GDS. From the unit's
models, setup is +19.3 ps at SS (``rsum_out_data[102]``) and hold +15.1 ps at FF. The flat timing
check times both units' netlists with their SPEF and the models side by side, and every figure
agrees:

.. code-block:: text

   FLAT SS link setup model worst u_unit0/rsum_in_data[89]   487.75 ps, flat worst u_unit0/rsum_in_data[89]   490.23 ps, agree
   FLAT SS link hold  model worst u_unit1/link_west_in     149.59 ps, flat worst u_unit1/link_west_in     143.47 ps, agree
   FLAT SS port setup model worst rsum_out_data[102]        19.32 ps, flat worst rsum_out_data[102]        24.36 ps, agree
   FLAT SS port hold  model worst rsum_in_data[124]         64.63 ps, flat worst rsum_in_data[124]         64.42 ps, agree
   FLAT FF link setup model worst u_unit0/rsum_in_valid    674.88 ps, flat worst u_unit0/rsum_in_valid    681.44 ps, agree
   FLAT FF link hold  model worst u_unit0/rsum_in_data[56]    49.21 ps, flat worst u_unit0/rsum_in_data[56]    48.09 ps, agree
   FLAT FF port setup model worst rsum_in_valid            144.12 ps, flat worst rsum_in_valid            146.40 ps, agree
   FLAT FF port hold  model worst bcast_in_data[91]         15.09 ps, flat worst bcast_in_data[91]         15.39 ps, agree

The unit's Liberty models match the routed unit at SS, TT and FF (1,428 figures a corner, every
worst difference within 0.05 ps).

Not run
-------

- ``signoff run --release`` and the hand-off, since the unit is not signed off.
- Sign-off on route-14's database after the new last ECO step (only the ECO's own timing).

Runs after route-14
-------------------

Route-15, a clean clone of 9afe852 with run cts-5's tree (``2026-12-28-cts-trials.rst``), was
started at 01:48 and stopped during placement once route-14's ECO check showed the setup miss.
Route-16, a clean clone of b54fc89 with the ECO's last step for setup, was stopped during its
tree stage when sign-off showed the slew pins as well. Route-17 is ``make signoff`` from a clean
clone of 79cbc03, with cts-5's tree and the last step for setup and slew, started at 02:31.

Route-17 was judged at global route and after detailed route, before its ECO, with
``scripts/clock_path_compare.tcl`` (late arrivals of the 11,726 register clock pins of core_clk and
aclk, functional constraints):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-14
     - Route-17
   * - Registers at SS, placement estimate at global route
     - 283.0 to 341.4 ps, mean 315.0 ps
     - 276.2 to 305.0 ps, mean 290.1 ps
   * - Registers at SS, extracted after detailed route
     - 263.5 to 349.3 ps, mean 312.5 ps (t19, the same layout)
     - 262.4 to 304.1 ps, mean 282.2 ps
   * - Registers at FF, extracted after detailed route
     - 175.5 to 244.0 ps, mean 218.0 ps
     - 174.5 to 222.8 ps, mean 199.8 ps
   * - Spine node 3 after detailed route
     - 187.1 ps
     - 178.7 ps
   * - Hold buffers after the tree's repair
     - 2,111
     - 2,225
   * - Setup at SS after global route's repair
     - +10.05 ps
     - +10.12 ps
   * - Setup at SS after detailed route
     - −45.5 ps, 30 endpoints
     - −22.9 ps, 13 endpoints
   * - Endpoints under 5 ps of hold at FF after detailed route
     - 209 (worst −10.1 ps)
     - 161 (worst −6.5 ps)
   * - ECO: later registers, hold buffers
     - 32, 228
     - 12, 171

Every register of route-17 arrives by 304.1 ps at SS after detailed route, under the budget of
about 310 ps, and the latest is again under the broadcast port's local gate. The router's first
pass ended at 19,110 violations and the seventh at none.

Route-17's ECO sized setup to +20.1 ps, and its route (18,336 violations after the first pass,
none after the seventh) took setup to −11.0 ps at SS at four endpoints, a loss of 31 ps. The new
last step then swapped 45 cells on seven paths and two slew drivers and brought setup to +5.9 ps
with no pin over the slew limit:

.. code-block:: text

   ECO after setup at SS: worst -11.0 ps, total -24.9 ps, 4 endpoints failing
   ECO pass 0: 45 cells on 7 paths under 5.0 ps swapped to a faster flavor
   ECO slew pass 0: 2 drivers swapped to a faster flavor
   ECO swapped setup at SS: worst 5.9 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst -1.4 ps, total -1.9 ps, 3 endpoints failing

Hold at FF now misses at three endpoints after the route, by 1.4 ps at
``u_rsum_port.u_east_rx.arrival_data[85]`` and by 0.4 and 0.1 ps at two scan inputs. The ECO
route alone made them: the same check on the routed database before the swaps reads the same
−1.4 ps. The ECO lists the endpoints under 5 ps of hold on the detailed route's parasitics,
and none of the three was on its list, so its route moved them by 6.4 ps or more; route-14's
route had moved hold the other way, leaving +3.0 ps.

Route-17's sign-off
~~~~~~~~~~~~~~~~~~~

The session ended while route-17's ``make signoff`` wrote the views. The same command was run
again in the same clone at 4 jobs (``isc_r17.signoff2.log``), and reused every stage up to the
GDS. The unit fails ``slack`` alone, on hold at FF, and passes the other 26 groups, ``drc``,
``lvs``, ``ir``, ``gatesim`` and ``mutants`` among them:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 640 s
         fail hold/func/FF: -0.001435 ns (at least 0), rsum_in_data[85] to u_rsum_port.u_east_rx.arrival_data[85]$_DFF_P_/D; 3 of 24680 endpoints miss, by 0.001945 ns in all
         fail hold/shift/FF: -0.002179 ns (at least 0), rsum_in_data[85] to u_rsum_port.u_east_rx.arrival_data[85]$_DFF_P_/D; 4 of 36430 endpoints miss, by 0.002967 ns in all
   SIGNOFF FAIL isc_unit (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +5.9 ps at SS, power 92.5 mW, wire length 795,954 um. ``scripts/check_clocks.tcl``
passes with the new tree, and ``isc_pair-flat``, utilization (51.31 %), Vt, scan-shift, reset
and Liberty checks pass:

.. code-block:: text

   clocks: corner mode   clock     clock pins  insertion ps port regs   port skew ps
   clocks: SS     func   core_clk       11588         315.1       594           30.4
   clocks: SS     func   aclk             147         294.0       101           13.6
   clocks: TT     func   core_clk       11588         256.1       594           26.6
   clocks: FF     func   core_clk       11588         227.0       594           30.0
   clocks: corner mode   clock     registers    low high mean spread tree regs    low high mean spread
   clocks: SS     func   core_clk      11579  245.5 292.5 265.1 47.0     11567  245.5 283.4 265.1 37.9
   clocks: TT     func   core_clk      11579  192.4 238.0 214.9 45.7     11567  192.4 233.6 214.9 41.2
   clocks: FF     func   core_clk      11579  161.9 211.3 189.5 49.4     11567  161.9 208.5 189.5 46.6
   clocks: corner mode   clock     port regs    port low high skew SRAMs    SRAM lead ps  ECO regs     ECO after mean ps
   clocks: SS     func   core_clk        594      245.5 276.0 30.4     9   40.8 to 112.0        12           9.2 to 27.4

Against route-14, the insertion at SS falls from 347.5 to 315.1 ps, the spread of all registers
from 75.4 to 47.0 ps, and that of the port registers from 35.2 to 30.4 ps. Clock-pin slew is at
most 42.1 ps at TT (``u_sram_e2.u_macro/clk``). The pair, built on route-17's views, fails ``levels`` alone, as
route-14's did; from the unit's models, setup is +30.3 ps at SS and hold +10.2 ps at FF, and the
flat timing check passes (link hold at FF +39.5 ps flat against +40.6 ps from the models). The ECO now lists every endpoint under 12 ps of
hold at FF (commit 642717e), and route-18 is ``make signoff`` from a clean clone of that commit.
