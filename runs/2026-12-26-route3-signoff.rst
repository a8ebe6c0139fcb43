Routed unit, sign-off and the pair on real views
================================================

Run route-3 detailed-routed the cts-2 database after the double-width rule was taken off the
clock nets. The unit was then filled, streamed, run through ``signoff`` in both modes at SS, TT
and FF, and written out as views, and the pair was built on those views.

.. image:: isc_unit_routed.png
   :alt: Routed isc_unit, north at the top, metals M2 to M7

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Router markers
     - 18,960
     - 2,550
     - 1,920
     - 80
     - 9
     - 9
     - 0

The route took 37 minutes on 8 threads, with a peak of 34 GB. Without the wide clock wires the
first pass left a third fewer markers than route-2, and none of the rectangle-only kind.

The routed ECO (``flow/eco.tcl``) found 76 endpoints that miss setup at SS and chose seven hold
buffers to remove, but ``global_route -start_incremental`` stopped with GRT-0703 on the routed
database read from disk, so the ECO was not applied and the layout is route-3's as routed.

Sign-off of isc_unit
--------------------

``signoff run signoff/isc_unit.toml -j 6 --out build/signoff/isc_unit --record`` took 29 minutes.

.. code-block:: text

   SIGNOFF FAIL isc_unit (not signed off): 22 passed; failed: structure, routing, slack, electrical,
   sdc; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Cause
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - pass
     - gatesim 24 of 24 on the synthesized and the final netlist
   * - drc, lvs, placement, grid, macros, ir, power
     - pass
     - IR drop 0.86 % (limit 1.0 %), 92.8 mW at SS on the workload
   * - structure
     - fail
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant by design and were not listed; now
       listed under ``[[allow]]``
   * - sdc
     - fail
     - the scan ports had no ``[[timing.port]]`` rows; now added
   * - routing
     - fail
     - only the stale pending row ``isc_unit:routing``, now removed
   * - slack
     - fail
     - setup −122.0 ps at SS (75 endpoints), hold −23.8 ps at FF (271 endpoints), shift-mode hold
       −66 ps on ``core_rst_n`` and −70 ps on ``axi_rdata`` outputs
   * - electrical
     - fail
     - slew up to 0.83 ns on the clock gates' SE pins (the ``scan_en`` net, 100 pins at SS), no
       port buffer on ``aresetn``, ``core_rst_n``, ``scan_in[4]`` and ``scan_out[2]``
   * - clocks
     - open
     - 47 of 594 port registers beyond 46.9 ps of the mean (the divider register, clocked early,
       at 86 ps against a mean of 366 ps), clock-pin slew up to 205 ps at TT (94 pins)

Worst setup path at SS, from ``build/signoff/isc_unit/timing/func/SS/setup.rpt``:

.. code-block:: text

   Startpoint: u_nz_input.wit_req_wdata[82]$_DFF_P_
   Endpoint: u_sram_w.write_data[82]$_DFF_P_
        0.0107    0.0002    0.3916 ^ u_nz_input.wit_req_wdata[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0429    0.0718    0.4634 v u_nz_input.wit_req_wdata[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.0115    0.0404    0.5038 v hold28147/Y (BUFx2_ASAP7_75t_R)
        ...        twelve hold buffers, two of them on 25 to 31 fF of wire
        0.0265    0.0009    1.4041 ^ u_sram_w.write_data[82]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        0.0301    0.0034    1.3286 ^ u_sram_w.write_data[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        1.2821   data required time
   slack -0.122

Worst hold path at FF, from ``build/signoff/isc_unit/timing/func/FF/hold.rpt``:

.. code-block:: text

   Startpoint: u_rsum_port.share[108]$_DFF_P_
   Endpoint: u_round_engine.wgt_rdata[505]$_DFFE_PP_
        0.0169    0.0024    0.2399 ^ u_rsum_port.share[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0701    0.0012    0.2928 v u_round_engine.wgt_rdata[505]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        0.0220    0.0031    0.3314 ^ u_round_engine.wgt_rdata[505]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   slack -0.0238

Both come from the tree: the setup miss from hold buffers that the fast corner's repair strung on
paths with placement estimates, and the hold miss from a 91 ps skew between neighbouring
registers at FF.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - PASS, eight chains of 1,465 and 1,466 flops, 96 bits each, no wrong bit
   * - ``check-vt``
     - PASS, SLVT 1.97 % of cells
   * - ``check-utilization``
     - FAIL, 53.63 % of the core; 52 % needs a die of 114.048 x 442.260 um
   * - ``check-clocks``
     - FAIL, core_clk insertion 491.9 ps at SS at ``u_sram_w.u_macro/clk`` (421.4 at TT, 387.2 at
       FF), port-register skew 91.9, 95.6 and 101.0 ps; aclk 257 to 324 ps, skew 14 ps
   * - ``check-liberty``
     - FAIL, 1,887 of 4,278 figures over 10 ps; clock-to-output of AXI4-Lite outputs up to 80 ps
       high at SS, ``aresetn`` hold missing from the view (the func SDC cuts it)

The pair
--------

.. image:: isc_pair_routed.png
   :alt: Routed isc_pair, u_unit0 west and u_unit1 east, metals M2 to M7

The pair was built to GDS on the routed unit's LEF, Liberty and GDS (``make isc_pair``). Timed
from the models at SS, it misses output setup by 83 ps at ``link_west_out`` and hold at FF by
6.5 ps at ``bcast_in_data[93]``. The flat timing script read both units' final netlists with
their SPEF:

.. code-block:: text

   FLAT SS link setup model worst u_unit0/link_east_in     497.16 ps, flat worst u_unit0/link_east_in     485.31 ps, agree
   FLAT SS link hold  model worst u_unit0/rsum_in_data[42]   143.08 ps, flat worst u_unit0/rsum_in_data[42]    80.65 ps, agree
   FLAT SS port setup model worst link_west_out            -83.04 ps, flat worst bcast_in_data[83]        -46.85 ps, differ
   FLAT FF link hold  model worst u_unit0/rsum_in_data[13]    44.24 ps, flat worst u_unit0/rsum_in_data[30]     8.47 ps, agree
   FLAT FF port hold  model worst bcast_in_data[93]         -6.51 ps, flat worst rsum_out_data[39]          4.51 ps, differ

Across the abutment (R5) the link paths close at both corners in the flat run, with 8.5 ps of
hold at FF, 36 ps less than the models give. The pair's own port paths rank differently in the
two runs, so the flat timing check fails.

``signoff run signoff/isc_pair.toml -j 6 --out build/signoff/isc_pair --record`` took 31
minutes:

.. code-block:: text

   SIGNOFF FAIL isc_pair (not signed off): 21 passed; failed: mutants, gatesim, structure, crossings,
   levels; open: slack, sdc

drc, lvs, routing, grid, placement, electrical and clocks pass. structure failed on the constant
response bits listed at the pair, where the unit's model hides them, and crossings on the reset
scheme, whose inputs go straight into the hardened units; both pass on a rerun with the first
entry removed and the second listed as ``other``. gatesim fails because the units are simulated
as RTL and an assertion in ``isc_rsum_port`` fires at time 0 from the random and all-ones starts.
The mutants of the pair's two runs score 80 % against 85 %. levels fails because the unit's own
run failed. In the first run the IR drop counted no power in the units (0.20 %); with each unit at
its 92.8 mW (``power.macro_mw``), a rerun of power and ir gives 2.80 % on VDD against 2.0 %
(R8), 19.6 mV inside ``u_unit0``.

Not done: the ECO, a rebuilt tree, and a second sign-off run of the unit with the corrected
configuration (the structure and sdc groups were rerun alone and pass).
