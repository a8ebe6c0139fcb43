Route-19 and route-20: release 1.1, both levels signed off
===========================================================

Route-19 is ``make signoff`` from a clean clone of commit c4830b1 with an empty ``build/``, run at
8 jobs on that one commit from 08:31 to 12:02 (210 min 49 s). It is route-18 with the ECO's hold
swaps on the routed database (the plan, ECO section). Its stages up to the ECO's threshold-voltage
step repeat route-18's (``2026-12-28-route18.rst``), and so do their figures.

ECO
---

From the ECO's logs in the clone (``build/isc_unit/logs/12_eco_*.log``):

.. code-block:: text

   ECO hold read in func mode for 12 registers
   ECO after setup at SS: worst -4.9 ps, total -10.4 ps, 3 endpoints failing
   ECO hold pass 0 (func): 1 cells on 1 paths under 1.0 ps swapped to a slower flavor
   ECO hold swaps kept setup at SS: worst 12.5 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst 7.7 ps, total 0.0 ps, 0 endpoints failing
   ECO port registers at FF from -17.3 to 13.1 ps of the mean latency

The ECO clocked 12 registers later, added route-18's 836 hold buffers and 111 threshold-voltage
swaps, and the new hold step swapped the one register that route-18 had left at −0.08 ps
(``u_scatter_accumulate.stage_column[52]``, LVT to RVT), as on the probe of route-18's database.

``make signoff``
----------------

The step table at the end of its log:

.. code-block:: text

   Step               Verdict  Last line
   isc_unit-final     PASS     CHECK 9 macros legal
   isc_unit-gds       PASS
   isc_unit-views     PASS
   signoff-isc_unit   PASS     SIGNOFF PASS isc_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check-reset-x      PASS     CHECK reset_x PASS
   check-scan         PASS     CHECK scan_shift PASS
   check-vt           PASS     CHECK vt PASS
   check-utilization  PASS     CHECK utilization PASS
   check-clocks       PASS     CHECK clocks PASS
   check-liberty      PASS     CHECK liberty PASS
   isc_pair           PASS     CHECK supplies connected
   isc_pair-flat      PASS     CHECK flat_timing PASS: chain and link paths meet setup and hold at SS and FF flat, and agree with the models
   signoff-isc_pair   FAIL     SIGNOFF FAIL isc_pair (not signed off): 26 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
   signoff: 1 of 13 steps failed, logs in build/signoff/steps

The pair's ``levels`` group failed with ``fail isc_unit: no run of its own has judged this GDS``:
``flow/signoff.mk`` started the pair's sign-off beside the unit's, and the pair's reached
``levels`` before the unit's run had ended. Commit bdab80e makes the pair's sign-off wait for the
unit's; on stub commands in a scratch clone the pair's sign-off then started one second after the
unit's ended.

The unit's sign-off, worst items of ``slack``:

.. code-block:: text

   pass setup/func/SS: 0.01252 ns (at least 0), pe_result[18]$_DFF_P_/QN to engine_final_m[14]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.007749 ns (at least 0), u_rsum_port.u_east_rx.arrival_data[120]$_DFF_P_/QN to u_rsum_port.u_east_rx.g_entry[2].entry[120]$_DFF_P_/D
   pass hold/shift/FF: 0.004304 ns (at least 0), axi_wdata[17] to u_axi_regs.write_data[17]$_DFF_P_/D
   pass output_hold/func/FF: 0.034769 ns (at least 0), rsum_out_data[65]$_DFF_P_/QN to rsum_out_data[65]

Other figures of the unit's sign-off: power 92.6 mW on the workload at TT (clock 9.2 mW, SRAMs
54.1 mW), static drop 0.662 % on VDD and 0.661 % on VSS, wire length 796,622 um, 87,411 placed
cells, worst signal slew 0.2863 ns at SS against 0.32 ns, clock-pin slew 33.2 ps at TT, 0 router
markers, drc and lvs pass. The pair, from the unit's models: setup +24.9 ps at SS
(``u_unit0/rsum_out_data[102]``), hold +16.5 ps at FF (``u1_axi_wdata[17]``), drop 1.58 % on VDD
and 1.22 % on VSS.

``scripts/check_clocks.tcl``:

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
   clocks: FF     func   core_clk        594      172.0 202.4 30.3     9    25.6 to 88.0        12          -8.0 to 19.8
   CHECK clocks PASS

The flat timing check (``isc_pair-flat``), models against flat netlists:

.. code-block:: text

   FLAT SS link setup model worst u_unit0/rsum_in_data[102]   488.29 ps, flat worst u_unit0/rsum_in_data[102]   490.36 ps, agree
   FLAT SS port setup model worst rsum_out_data[102]        24.88 ps, flat worst rsum_out_data[102]        29.93 ps, agree
   FLAT FF link setup model worst u_unit0/rsum_in_valid    689.53 ps, flat worst u_unit0/rsum_in_valid    696.09 ps, agree
   FLAT FF link hold  model worst u_unit0/rsum_in_data[64]    55.92 ps, flat worst u_unit0/rsum_in_data[64]    54.82 ps, agree
   FLAT FF port hold  model worst rsum_out_data[63]         17.88 ps, flat worst rsum_out_data[65]         16.46 ps, agree
   CHECK flat_timing PASS: chain and link paths meet setup and hold at SS and FF flat, and agree with the models

The own checks' other figures: utilization 51.41 %, SLVT 1.84 % of 87,411 cells, Liberty views
within 0.1 ps of the layout on 1,428 figures a corner, eight scan chains of 1,465 to 1,466 flops
with no wrong bit.

Release runs
------------

In the clone, after its ``make signoff``, on 2026-12-28 (a release run may not take ``--record``;
the first attempt with it ended in ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, and was run again without it):

.. code-block:: text

   signoff run signoff/isc_unit.toml --release -j 8 --out build/signoff/release-isc_unit
   SIGNOFF PASS isc_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/isc_pair.toml --release -j 8 --out build/signoff/release-isc_pair
   SIGNOFF PASS isc_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults

``record`` passed in both: each run's figures were within 2 % of those that route-19's
``make signoff`` had written to ``runs/signoff.csv``, which main now holds. ``lock`` is not
applicable in the clone, which has no lock to compare.

Hand-off
--------

``make handoff HANDOFF_RUN=route-19`` in the clone wrote 17 files and ``MANIFEST.csv`` to
``build/handoff`` (GDS, LEF, netlist, three Liberty models with their latency notes and SPEF, the
SDC of each mode, the pin order, 1,432 port budgets and the chip SDC), and its pin check passed:

.. code-block:: text

   PINCHECK 719 pins in build/handoff/isc_unit.pins.csv, 719 signal pins in build/handoff/isc_unit.lef (112.32 x 439.02 um)
   PINCHECK 262 west and east partners compared
   CHECK pin_order PASS

Pictures
--------

``isc_unit_route19.png`` is the routed layout, drawn from route-19's GDS by ``flow/routed_image.py``,
and ``isc_unit_tree_route19.png`` the clock tree over the floorplan, drawn from its tree database by
``flow/tree_image.py`` (both run on the clone's files directly, not through make).

.. image:: isc_unit_route19.png

Route-20
--------

Route-20 is ``make signoff`` from a clean clone of commit bdab80e with an empty ``build/``, whose
only change to the flow is the order of the two sign-off runs in ``flow/signoff.mk``. It ran at 8
jobs on that one commit from 14:54 to 18:12 (198 min 38 s), and every step passed:

.. code-block:: text

   signoff-isc_unit   PASS     SIGNOFF PASS isc_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check-clocks       PASS     CHECK clocks PASS
   isc_pair-flat      PASS     CHECK flat_timing PASS: chain and link paths meet setup and hold at SS and FF flat, and agree with the models
   signoff-isc_pair   PASS     SIGNOFF PASS isc_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
   signoff: 0 of 13 steps failed, logs in build/signoff/steps

The unit's sign-off ended at 17:49:58 and the pair's began after it; its ``levels`` group read
``pass isc_unit: build/signoff/isc_unit/report.json says PASS``. The ECO's logs repeat route-19's
(hold +7.7 ps at FF, setup +12.5 ps at SS after the hold swaps). Route-20's ``6_final.def`` has the
same MD5 as route-19's, the ``runs/signoff.csv`` that its ``--record`` wrote is the same file as
route-19's, and the verdict lines and figures of both levels' sign-off reports and of the own
checks' logs, collected from each run and compared with ``diff``, are the same but for the pair's
``levels`` group. The hand-off GDS differs from route-19's only in the date stamps of
its library record and its 145 structure records (read record by record).

``make handoff HANDOFF_RUN=route-20`` wrote the hand-off with commit bdab80e in its manifest, and
its pin check passed on 719 pins. The release runs, side by side at ``-j 7`` in the clone:

.. code-block:: text

   signoff run signoff/isc_unit.toml --release -j 7 --out build/signoff/release-isc_unit
   SIGNOFF PASS isc_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/isc_pair.toml --release -j 7 --out build/signoff/release-isc_pair
   SIGNOFF PASS isc_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults

Route-20's build is release 1.1.
