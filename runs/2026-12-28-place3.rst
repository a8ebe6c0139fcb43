Run place3-1: the three-lane unit to placement
==============================================

Run place3-1 took the three-lane RTL of commit 94c9bbf through the flow to placement repair
(``make isc_unit-placed``), on the new outline of 61 steps (105.408 x 439.020 um). It is the first
layout of the derivative. Synthesis, floorplan, pins, power grid, global placement, scan insertion
and timing repair ran with the flow's settings and eight threads, with the scan flip-flops, the
clock gates, 5 % OCV and the clock uncertainty of the constraints. Clocks are ideal at this stage.

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes, release 1.1 (route-19)
     - Three lanes, place3-1
   * - Cells after synthesis
     - 79,494
     - 67,448
   * - Flip-flops after synthesis
     - 11,726
     - 11,556
   * - Cells after placement repair (``7_repair.odb``)
     - 83,264
     - 70,794
   * - Die
     - 112.320 x 439.020 um (65 steps)
     - 105.408 x 439.020 um (61 steps)
   * - Floorplan estimate of utilization
     - 51.50 %
     - 51.70 %
   * - Utilization after placement repair
     - 50.4 %
     - 50.6 %
   * - Routability congestion at global placement
     - 1.113
     - 1.078
   * - Scan chains
     - 8 of 1,465 to 1,466 flops
     - 8 of 1,444 to 1,445 flops

The floorplan stage printed 51.70 % on 61 steps and named 61 as the fewest steps for 52 % or
less; 60 steps would give 52.58 %. The SRAM channels are 18.120 and 18.168 um wide against the
10 um minimum.

Timing
------

After timing repair the worst setup slack at SS is +39.9 ps (WNS and TNS 0), against +39.9 ps in
release 1.1 at the same stage, and the worst hold slack at FF is −12.4 ps with ideal clocks
(−12.2 ps in release 1.1), which the hold repair after the clock tree takes up. From
``build/isc_unit/7_repair_timing.rpt``::

   u_scatter_accumulate.stage_old[1138]$_DFF_P_/D   880.14  840.27   39.87 (MET)
   u_product_engine.partial[50]$_DFF_P_/D           879.39  839.15   40.24 (MET)
   u_product_engine.partial[53]$_DFF_P_/D           885.10  844.83   40.27 (MET)
   u_scatter_accumulate.sum[88]$_DFFE_PP_/D         877.85  837.27   40.57 (MET)
   u_product_engine.three_lanes.multiplier[2].u_lane.a_q[28]$_DFF_P_/D  872.06  831.46  40.59 (MET)

The paths that the three-lane schedule creates were read on the globally placed database, before
any repair, and after repair:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Path
     - Global placement (ps)
     - After repair (ps)
   * - ``u_product_engine.partial``
     - Lane products through the two modular adds of the Karatsuba combine
     - −25.6
     - +40.2
   * - ``multiplier[*].u_lane.a_q``
     - Operands, spill register and rotation, or the Karatsuba sums, into the lanes
     - +30.3
     - +40.6
   * - ``multiplier[*].u_lane.b_q``
     - The same for the second operand
     - +18.9
     - +46.1
   * - ``u_product_engine.three_lanes.spill_count``
     - Issue, ready and accept into the spill count
     - +3.5
     - +64.2
   * - ``u_scatter_accumulate.lane_run``
     - The head's take into its run count
     - −14.3
     - +64.5

None of them is among the worst before repair. The worst path of the globally placed database
(−169.1 ps) runs from ``head_col`` through the column compare and a weak AOI21 that drives a long
wire (378.6 ps slew) into the accumulator address registers. That logic was already in the
four-lane design, and the repair's buffering takes it to positive slack. The paths were left as
they are in the RTL.

Picture
-------

``runs/isc_unit_place3.png`` is the placed design (``make isc_unit-image``): the weight shelf
below the witness SRAM, the datapath band, the accumulator shelf at the south edge.

Not run
-------

The clock tree, routing and sign-off were not run on the derivative. Hold is judged only after
the clock tree. The early sign-off check (``make early``) runs in CI on the globally placed
database.
