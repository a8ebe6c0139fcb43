Runs place3-1 to place3-3: the three-lane unit to placement
==========================================================

Three runs took the three-lane RTL through the flow to placement repair (``make
isc_unit-placed``): synthesis, floorplan, pins, power grid, global placement, scan insertion and
timing repair, with the flow's settings and eight threads, with the scan flip-flops, the clock
gates, 5 % OCV and the clock uncertainty of the constraints. Clocks are ideal at this stage.

- place3-1 placed commit 94c9bbf, the first three-lane RTL, on 61 steps.
- place3-2 placed commit 2153a75, the RTL with the fixes of the fresh reading (design review rows
  D6 and D13), on the same 61 steps. Its synthesis gave 8,434 cells more than place3-1's, and the
  floorplan stage estimated 53.64 % on 61 steps, so the width went to 63 steps.
- place3-3 placed commit 2153a75 on 63 steps. It is the placement of the frozen RTL, and its
  figures are the ones in the plan and the README.

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes, release 1.1 (route-19)
     - place3-1
     - place3-2
     - place3-3
   * - Cells after synthesis
     - 79,494
     - 67,448
     - 75,882
     - 75,882
   * - Synthesized cell area (um²)
     - 10,112
     - 8,779
     - 9,587
     - 9,587
   * - Cells after placement repair
     - 83,264
     - 70,794
     - 79,089
     - 79,131
   * - Die
     - 112.320 x 439.020 um (65 steps)
     - 105.408 x 439.020 um (61 steps)
     - 105.408 x 439.020 um (61 steps)
     - 108.864 x 439.020 um (63 steps)
   * - Floorplan estimate of utilization
     - 51.50 %
     - 51.70 %
     - 53.64 %
     - 51.91 %
   * - Utilization after placement repair
     - 50.4 %
     - 50.6 %
     - 52.4 %
     - 50.8 %
   * - Routability congestion at global placement
     - 1.113
     - 1.078
     - 1.080
     - 1.058

The synthesis of place3-2 changed only one 31-bit combine in the product engine, yet ABC mapped
the whole flat netlist differently: about 2,500 more NAND2, 2,400 more OAI21 and 1,800 more AOI21
cells and 1,000 fewer AO32 ones (the cell reports of both runs), 808 um² more in all. The four-lane
build maps like place3-2. The plan's size section takes the count of the frozen RTL, 75,882, as
the planned size and says that a count of this design is good to about 10 %.

On 63 steps the floorplan stage prints 51.91 % and names 63 as the fewest steps for 52 % or less;
62 steps would give 52.77 %. The SRAM channels are 19.848 and 19.896 um wide against the 10 um
minimum. The scan chains hold 1,444 or 1,445 flip-flops each.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.1 (route-19)
     - place3-1
     - place3-2
     - place3-3
   * - Worst setup slack at global placement (ps)
     - −25.9
     - −169.1
     - −134.0
     - −239.1
   * - Worst setup slack after repair (ps)
     - +39.9
     - +39.9
     - +38.4
     - +29.9
   * - Worst hold slack after repair, FF, ideal clocks (ps)
     - −12.2
     - −12.4
     - −13.4
     - −11.9
   * - SLVT share after repair
     - 0.6 %
     - 0.5 %
     - 0.4 %
     - 1.5 %

The worst path of every globally placed three-lane database ends at the accumulator SRAMs'
address registers: from ``head_col`` through the column compare, the scatter-accumulate's take
of the head and a weak gate that drives a long wire (378.6 ps slew in place3-1) into the address
multiplexers. That logic was in the four-lane design too, with one input fewer on the take, and
the repair's buffering takes it to positive slack in every run. place3-3 ends at +29.9 ps, short
of the repair's 40 ps target, on a lane input of the product engine. From
``build/isc_unit/7_repair_timing.rpt`` of place3-3::

   u_product_engine.three_lanes.multiplier[1].u_lane.booth[8].negative$_DFF_P_/D  861.10  831.19  29.91 (MET)
   engine_final_m[15]$_SDFFE_PP0P_/D                                            872.53  842.09  30.44 (MET)
   engine_final_z[15]$_SDFFE_PP0P_/D                                            872.54  842.08  30.46 (MET)
   share_g0[106]$_SDFFE_PP0P_/D                                                 885.59  854.84  30.76 (MET)
   u_sram_a2.write_data[71]$_SDFF_PP0_/D                                        871.45  840.53  30.92 (MET)

The paths that the three-lane schedule creates, read on each database:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Path
     - place3-1, global / repaired (ps)
     - place3-3, global / repaired (ps)
   * - ``u_product_engine.partial``
     - Lane products through the CM31 combine (two modular adds in place3-1, a 3-to-2 row and one
       add in place3-3)
     - −25.6 / +40.2
     - +110.5 / +88.5
   * - ``multiplier[*].u_lane.a_q``
     - Operands, spill register and rotation, or the Karatsuba sums, into the lanes
     - +30.3 / +40.6
     - +56.0 / +68.2
   * - ``multiplier[*].u_lane.b_q``
     - The same for the second operand
     - +18.9 / +46.1
     - +40.4 / +41.5
   * - ``u_product_engine.three_lanes.spill_count``
     - Issue, ready and accept into the spill count
     - +3.5 / +64.2
     - +34.5 / +142.2
   * - ``u_scatter_accumulate.lane_run``
     - The head's take into its run count
     - −14.3 / +64.5
     - −55.9 / +215.2

The combine was the one new path that relied on repair in place3-1; the fix of row D6 gave it
more than 100 ps. The run count and the take share the head's logic, whose worst paths repair
fixes as in release 1.1. The other paths were left as they are in the RTL.

Picture
-------

``runs/isc_unit_place3.png`` is place3-3's placed design (``make isc_unit-image``): the witness
SRAM in the north-west corner, the weight shelf, the datapath band, the accumulator shelf at the
south edge.

Not run
-------

The clock tree, routing and sign-off were not run on the derivative. Hold is judged only after the
clock tree. The early sign-off check (``make early``) runs in CI on the globally placed database.
