Route-11: release run of commit a9805f4, stopped in the ECO's route
===================================================================

Route-11 is ``make signoff`` from a clean clone of commit a9805f4 (the ECO routes every net again,
globally and then in detail), started at 17:45 with an empty ``build/``. It was meant as the run
of release 1.1.

Up to the ECO it repeated route-10 exactly: the same synthesized netlist (same checksum), the
same placement figures, the same global route, and a detailed route that ended at 0 markers with
the same spine and the same slack (node 3 at 232.6 ps, setup −72.2 ps at SS, hold −8.4 ps at
SS). Its detailed route was held for 13 minutes while the ECO's route step ran alone on route-10's
ECO placement (``2026-12-27-route10.rst``), since two detailed routes don't fit in memory
together.

ECO
---

The ECO made route-10b's edits: 392 endpoints under setup at SS and 564 under 5 ps of hold at FF
before it, 398 registers on 81 later clock stages (57 without room), 104 hold buffers on their
scan inputs and 1,072 on the rest, and sizing from −54.4 ps to +10.5 ps at SS. Its global route
of all nets had no overflow. The detailed route converged slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - Route-10's detailed route
     - Route-11's ECO route
   * - 1
     - 17,589
     - 26,370
   * - 2
     - 2,204
     - 5,263
   * - 3
     - 1,418
     - 4,395
   * - 4
     - 60
     - 1,646
   * - 5
     - 5
     - 1,257
   * - 6
     - 5
     - 1,086
   * - 7
     - 0
     - 954
   * - 8
     - 
     - 870

At 9 to 13 % a pass from the sixth on, twenty passes would have left a few hundred markers, and
the ECO's two rounds of moves at the markers would each have taken another full route of about
an hour, ending past the session. Route-11 was stopped at 20:38 in its ninth pass, and its
memory went to trial t19.

Where the ECO's work comes from
-------------------------------

``scripts/clock_path_compare.tcl`` on route-10's routed database (the same as route-11's) counts
392 setup misses at SS (worst −72.2 ps) and 564 endpoints under 5 ps of hold at FF (worst
−43.1 ps), the figures that the ECO reads. The worst hold paths join neighbouring registers
whose clocks differ by 40 to 60 ps at FF (early arrivals): ``u_round_engine.wgt_rdata[426]`` (clock at 187.0 ps)
to the scan input of ``wgt_rdata[392]`` (232.0 ps), one um apart, and
``u_rsum_port.u_east_rx.arrival_data[124]`` (186.6 ps) to ``g_entry[1].entry[124]`` (226.6 ps).
The first of each pair hangs on a tap fed from spine node 1 (``wgt_rdata[426]`` on
``clock_tap_weight_east``, behind five delay buffers that balanced it on the estimate), the
second on a tap fed from node 2's branch (``wgt_rdata[392]`` on ``clock_tap_upper_east``). At FF, late,
node 1's output comes at 49.7 ps and node 2's at 143.5 ps, and at SS node 1's net to node 2 took
71 ps routed against 21 ps estimated (the plan's clock tree section). The later clocks and hold
buffers that crowd the ECO's route therefore come mostly from the routed tree's skew, not from
the logic.

Not run
-------

- The rest of the ECO, sign-off at either level, the own checks, the pair, ``signoff run
  --release`` and the hand-off. Release 1.1 is not made, and release 1.0 stands.

Route-12
--------

Route-12 is ``make signoff`` from a clean clone of commit 9fc340a, which lifts the clock trunks
after global routing, started at 21:35. Its detailed route was held behind the ECO route of trial
t19 (``2026-12-27-t19.rst``), and it was stopped at 22:17, before that route began, when t19's
ECO showed that a global and detailed route in one session starts a third worse than the flow's
own route. Its own ECO would have routed that way, so it could not have made the release.

Route-13
--------

Route-13 is ``make signoff`` from a clean clone of commit 8057021, the first with the lift, the
ECO's route in two sessions and its sizing to +20 ps together. It was started at 23:19 as a
rehearsal and ended with its session a minute later, during synthesis, so it measured nothing.
Run route-14 starts again from the same commit.
