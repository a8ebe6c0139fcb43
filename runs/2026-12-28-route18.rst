Route-18: the ECO's hold margin at 12 ps, one scan hop short by 0.08 ps
=======================================================================

Route-18 is ``make signoff`` from a clean clone of commit 642717e, run at 8 jobs on one commit from
05:38 to 09:06 (207 min 53 s). It is route-17 with the ECO's hold list taken at 12 ps of hold at FF
in place of 5 ps. Its stages up to the ECO repeat route-17's figures: the tree's 39 gated branches
balanced as before, 2,225 hold buffers after the tree's repair, and a detailed route from 19,110
violations after the first pass to none after the seventh.

ECO
---

.. code-block:: text

   ECO before hold at FF: worst -6.5 ps, total -20.6 ps, 16 endpoints failing
   ECO 802 endpoints under 12.0 ps of hold at FF, BUFx2_ASAP7_75t_R takes 11.2 ps there
   ECO 836 hold buffers added, 0 endpoints short of the hold target
   ECO repaired setup at SS: worst 20.1 ps, total 0.0 ps, 0 endpoints failing
   ECO 0 DRC markers after round 0
   ECO routed setup at SS: worst -4.9 ps, total -10.4 ps, 3 endpoints failing
   ECO pass 0: 109 cells on 13 paths under 5.0 ps swapped to a faster flavor
   ECO swapped setup at SS: worst 12.5 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst -0.1 ps, total -0.1 ps, 1 endpoints failing

The ECO clocked the same 12 registers later as route-17's and added 836 hold buffers against 171.
Its route converged in one round (19,234 violations after the first pass, none after the seventh)
and lost 25 ps of setup, less than route-17's 31 ps, and the threshold-voltage step took setup to
+12.5 ps. Every endpoint but one kept at least 7.75 ps of hold at FF.

Sign-off
--------

The unit fails ``slack`` alone, and passes its other 26 groups:

.. code-block:: text

   fail hold/func/FF: -7.6e-05 ns (at least 0), u_scatter_accumulate.stage_column[52]$_DFF_P_/QN to u_scatter_accumulate.stage_column[41]$_DFF_P_/SI; 1 of 24680 endpoints miss, by 7.6e-05 ns in all
   fail hold/shift/FF: -7.6e-05 ns (at least 0), u_scatter_accumulate.stage_column[52]$_DFF_P_/QN to u_scatter_accumulate.stage_column[41]$_DFF_P_/SI; 1 of 36430 endpoints miss, by 7.6e-05 ns in all
   SIGNOFF FAIL isc_unit (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +12.5 ps at SS (``pe_result[18]`` to ``engine_final_m[14]``), power 92.6 mW, wire length
796,622 um, cell area 11,916.9 um². The pair, built on route-18's views, fails ``levels`` alone;
from the unit's models its setup is +24.9 ps at SS and hold +16.5 ps at FF. The flat timing,
clocks, Liberty, utilization (51.41 %), Vt, scan-shift and reset checks pass.

``scripts/check_clocks.tcl`` (sign-off's latency, midway between early and late, except the
insertion, which is the late arrival):

.. code-block:: text

   clocks: corner mode   clock     clock pins  insertion ps port regs   port skew ps
   clocks: SS     func   core_clk       11588         316.9       594           30.7
   clocks: SS     func   aclk             147         294.5       101           13.8
   clocks: TT     func   core_clk       11588         255.9       594           26.5
   clocks: FF     func   core_clk       11588         227.8       594           30.3
   clocks: corner mode   clock     registers    low high mean spread tree regs    low high mean spread
   clocks: SS     func   core_clk      11579  246.8 294.2 265.5 47.4     11567  246.8 285.2 265.5 38.4
   clocks: TT     func   core_clk      11579  192.7 237.9 214.9 45.2     11567  192.7 235.4 214.9 42.7
   clocks: FF     func   core_clk      11579  162.2 211.5 189.3 49.2     11567  162.2 211.5 189.3 49.2
   clocks: corner mode   clock     port regs    port low high skew SRAMs    SRAM lead ps  ECO regs     ECO after mean ps
   clocks: SS     func   core_clk        594      246.8 277.5 30.7     9   43.9 to 112.4        12           7.3 to 28.7

The flat timing check (``isc_pair-flat``), models against flat netlists:

.. code-block:: text

   FLAT SS link setup model worst u_unit0/rsum_in_data[102]   488.29 ps, flat worst u_unit0/rsum_in_data[102]   490.36 ps, agree
   FLAT FF link hold  model worst u_unit0/rsum_in_data[64]    55.92 ps, flat worst u_unit0/rsum_in_data[64]    54.82 ps, agree
   FLAT FF port hold  model worst rsum_out_data[63]         17.88 ps, flat worst rsum_out_data[65]         16.46 ps, agree

The hold miss
-------------

The miss is a scan hop with no cell between the two registers. Timed on the database before the
ECO (``11_route.odb`` with its SPEF) and after it (``12_eco.odb``), at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Launch clock at ``stage_column[52]/CLK`` (early)
     - 172.67 ps
     - 177.57 ps
   * - Capture clock at ``stage_column[41]/CLK`` (late)
     - 202.87 ps
     - 220.56 ps
   * - Capture leaf buffer ``clkbuf_leaf_3_clock_tap_lower_east_clk`` (late)
     - 24.27 ps into 16.54 fF
     - 37.88 ps into 16.62 fF
   * - Hold slack
     - +13.68 ps
     - −0.08 ps

The hop was 1.7 ps over the ECO's 12 ps margin and so not on its list. The ECO's route routes
every net again, the clock's leaf nets too, and the capture clock arrived 17.7 ps later after it,
13.6 ps of that at one leaf buffer whose load stayed the same. Why that buffer's delay grew with
the same load was not traced.

The ECO now ends with two more steps on the routed database (commit c4830b1; the plan, ECO
section): at FF, in ``func`` and then in ``shift``, each path under 1 ps of hold gets one cell of a
slower threshold voltage per pass, and at SS any such swap on a path that then misses setup, or on
a net over the slew limit, is taken back. Run on a copy of route-18's routed ECO database, in a
probe outside the release clone:

.. code-block:: text

   ECO func before the swaps hold at FF: worst -0.1 ps, total -0.1 ps, 1 endpoints failing
   ECO hold pass 0 (func): 1 cells on 1 paths under 1.0 ps swapped to a slower flavor
   ECO func after the swaps hold at FF: worst 7.7 ps, total 0.0 ps, 0 endpoints failing
   ECO shift before the swaps hold at FF: worst 7.7 ps, total 0.0 ps, 0 endpoints failing
   ECO after the hold swaps setup at SS: worst 12.5 ps, total 0.0 ps, 0 endpoints failing
   ECO 0 hold swaps taken back for setup or slew, 1 kept
   ECO 0 drivers over the slew limit at SS
   ECO after hold at FF: worst 7.7 ps, total 0.0 ps, 0 endpoints failing

The one swap is the launching register, ``stage_column[52]``, from LVT to RVT.

Commit 14d8335 then put the flavor swap of both steps in one procedure. Run again on the same copy,
from the routed ECO database, the threshold-voltage step made the same 111 swaps (the same list,
line for line) and the hold steps the same one, with the same figures as above.

Route-19
--------

Route-19 is ``make signoff`` from a clean clone of c4830b1, started at 08:31. Its stages up to the
ECO's threshold-voltage step are those of route-18, whose inputs it repeats. Its ECO made the same
836 hold buffers and 111 threshold-voltage swaps, and the new hold steps made the one swap:

.. code-block:: text

   ECO after hold at FF: worst 7.7 ps, total 0.0 ps, 0 endpoints failing
   ECO port registers at FF from -17.3 to 13.1 ps of the mean latency

Its sign-off, release runs and hand-off are in ``2026-12-28-route19.rst``.

Not run
-------

- ``signoff run --release`` and the hand-off, since neither level of route-18 is signed off.
