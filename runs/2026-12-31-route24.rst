Route-24: route-23's layout with the ECO's slew round and V1 obstructions
=========================================================================

Route-24 is ``make signoff`` in a clean clone of commit 724cdd5, at 8 jobs, started at 02:18 and stopped
at 05:56 during the pair's sign-off, since the unit's had failed on its two stale pending rows and
route-24b (below) ran both sign-offs again. Its ``build/`` was a copy of route-23's. The stages are keyed
on the content of their inputs, and no commit from f4d5f99 to 724cdd5 changes an input of the stages from
synthesis to the first detailed route, so those were taken from route-23 unchanged
(``runs/2026-12-30-route23.rst``); the ECO, the final stage, the views, the sign-off and the pair's flow
ran again. 724cdd5 adds two steps to the ECO (the plan, section on the routed ECO):

- After its detailed route, the route step reads the slew of the extracted result. In rounds 0 and 1,
  a driver over 95 % of the limit at SS gets a stronger cell or, with none, a BUFx6f halfway to its
  loads, and the step asks for another round.
- The ECO's global route puts a V1 obstruction, 6 nm wider on each side, over each of the 288 V1 cuts
  in the pins of the 24 clock gates, and its detailed route takes them away when done.

ECO
---

From the ECO's lines in the log (the steps up to the first route are the same as route-23's):

.. code-block:: text

   ECO before setup at SS: worst -13.7 ps, total -46.3 ps, 9 endpoints failing
   ECO 681 hold buffers added, 0 endpoints short of the hold target
   ECO 20 drivers upsized for slew, 31 without a stronger cell
   ECO 1427 nets changed, every net routed again (round 0)
   ECO 288 V1 obstructions over clock-gate pin cuts
   ECO 0 DRC markers after round 0
   ECO after setup at SS: worst -12.2 ps, total -24.6 ps, 5 endpoints failing
   ECO 0 drivers upsized for slew, 1 without a stronger cell: {_075287_ (OA21x2_ASAP7_75t_SL)}
   ECO slew_buffer_r0_0 drives the 3 loads of _075287_ for slew
   ECO 1429 nets changed, every net routed again (round 1)
   ECO 0 DRC markers after round 1
   ECO after setup at SS: worst 1.6 ps, total 0.0 ps, 0 endpoints failing
   ECO 0 drivers over the slew limit at SS after the swaps
   ECO 24 threshold-voltage swaps
   ECO swapped setup at SS: worst 12.0 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst 4.2 ps, total 0.0 ps, 0 endpoints failing
   ECO port registers at FF from -22.5 to 18.8 ps of the mean latency

Round 0 repeated route-23's ECO route exactly (the router's violations by pass, 20,279, 2,890 and 1,937,
were route-23's), with one difference at the clock gates: a DEF of round 0's routed database, read by a
short script outside the tree, has no router VIA12 within 23 nm of a clock gate's pin cut, where
route-23's final DEF has one (18.4 nm, the sign-off's V1.S.2 marker). The CLK pin of
``u_bcast_port.u_local_gate.u_icg`` is now reached by a VIA23 on its M2 bar at (49.221, 208.053) um.
Round 0 left ``_075287_``, the driver of route-23's failing net ``_019330_``, alone over 95 % of the
limit; round 1 routed again with its buffer, in 56 min at 8 threads (violations 19,595, 2,716, 1,931,
70, 4, 4, 0; peak 31.6 GB), and left no driver over 95 %. The same script finds no close VIA12 in the
final DEF either.

``make signoff`` (724cdd5)
--------------------------

``isc_unit``: SIGNOFF FAIL, 25 groups passed; ``electrical`` and ``drc`` failed only because their
rows in ``signoff/pending`` (route-23's two misses) matched nothing: "nothing fails under the pending
row ... remove the row". Commit 0d59e66 removes both rows. Figures at the sign-off's reading:

.. code-block:: text

   setup  SS +12.0 ps, TT +139.3 ps, FF +173.6 ps (func)
   hold   FF +4.2 ps (func and shift), SS +19.4 / +16.9 ps, TT +13.0 ps
   clock  core_clk arrival 262.2 ps at SS (mean), clock skew 59.2 ps, port skew 38.8 ps,
          clock-pin slew 35.4 ps
   power  90.2 mW (clock 9.0 mW, SRAMs 54.1 mW estimated); IR drop 0.667 %
   cells  76,033 synthesized, 83,406 placed; utilization 51.78 %; die 47,793 um2
   router violations 0; drc 0 judged markers (97 of the die's 484 windows)

Own checks: reset from X, scan flush, Vt (SLVT 2.22 %), utilization, clocks and Liberty pass.
``check_clocks.tcl``: core_clk insertion 324.8 ps at SS (262.4 TT, 231.0 FF), aclk 291.1 ps; tree
skew 51.2 ps at SS over the registers but the ECO's eight later ones; port register skew 33.4 ps at
SS, 41.3 ps at FF; SRAM clock pins lead the register mean by 45.4 to 109.7 ps at SS.

The pair's flow built on the unit's views, and its flat timing check passed (``CHECK flat_timing
PASS``): at SS link setup 484.62 ps from the models and 480.72 ps flat, port setup 24.60 and 21.87 ps;
at FF link hold 48.76 and 47.47 ps, port hold 16.91 and 15.59 ps. The pair's sign-off was stopped in its
``drc`` group and has no verdict.

Route-24b: ``make signoff`` in a clean clone of 0d59e66
-------------------------------------------------------

0d59e66 is 724cdd5 with route-23's two rows taken out of ``signoff/pending`` (and the plan's text and
the cell-count row). Its ``build/`` was a copy of route-24's; every stage up to the views matched its
inputs, so only the sign-offs, the own checks and the pair's flat check ran, from 05:38 to 06:44 (the
first 18 minutes beside route-24's last).

- ``isc_unit``: SIGNOFF PASS, 27 groups passed (``electrical`` and ``drc`` among them, with no pending
  row); the figures are route-24's above.
- ``isc_pair``: SIGNOFF PASS, 27 groups passed, ``levels`` among them. Setup +24.6 ps at SS and hold
  +16.9 ps at FF from the unit's models; IR drop 1.55 %; 187.3 mW; coverage 99.6 % of lines and
  99.1 % of branches; mutants 100 %; ``drc`` passed.
- Own checks: reset from X, scan, Vt, utilization, clocks, Liberty and the pair's flat timing pass.
- ``make signoff`` wrote both levels' figures to ``runs/signoff.csv`` with ``--record``; that file is
  now committed, so later runs are held to these figures.

No ``signoff run --release`` and no hand-off were run on this build.

The routed picture is ``isc_unit_route24.png``; the tree is route-23's (``isc_unit_tree_route23.png``),
since the stages up to the route did not run again.
