First placement of isc_unit
===========================

The first synthesis of the full RTL gave 80,901 cells (10,264 um² of cells, 11,726 flip-flops),
60 % above the 50,000-cell estimate of the requirements and under the specification's ceiling of
150,000. The floorplan script sized the core from that area::

   FLOORPLAN cells 10264 um2 (11726 flops), scan swap +855 um2, repair allowance 8%, placed cells 12009 um2
   FLOORPLAN SRAMs 12640 um2, taps about 299 um2, core = (cells + SRAMs + taps) / 0.52 = 47989 um2
   FLOORPLAN core 109.512 x 438.210 um (height/width 4.00), die 111.672 x 440.370 um
   FLOORPLAN SRAM channels 21.240 and 21.240 um, back-to-back gap 0.088 um
   FLOORPLAN bands north 86.0, weight shelf 84.0, datapath 184.2, accumulator shelf 84.0 um

The SRAM channels came out at 21 um instead of the planned 13 um because the core is wider than
the estimate assumed.

Timing
------

Before timing repair the worst slack was −183 ps, most of it from the buffering that the fanout
limit forced on the ``scan_en`` net (11,749 loads). The first repair left ``scan_en`` unbuffered,
and a second gave a chain of slew buffers more than 60 deep. Freeing ``scan_en`` from case
analysis during ``repair_design`` with a fanout limit of 24 gave a tree 10 deep, and placement
repair then reached +39.8 ps with 552 resizes (490 Vt swaps) and 11 buffers.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``u_round_engine.base_witness``
     - ``u_round_engine.addend[55]``
     - +39.83
   * - ``beat_data[124]``
     - ``u_product_engine.operand_b[33]``
     - +39.93
   * - ``u_scatter_accumulate.entry_bank[1]``
     - ``u_sram_a0.write_data[24]``
     - +40.57

The worst path is one mode register of the round engine that drives 124 multiplexer selects
through nine buffer stages. A duplicated register in the RTL would remove about 200 ps from it;
it was left alone because the path meets timing.

Figures after repair: utilization 50.6 % of the core (51 % as OpenROAD reports it), SLVT 431
cells of 83,476 (0.5 %), hold at FF −12.5 ps at the SRAM inputs with ideal clocks (repaired
after the clock tree). Eight scan chains of 1,465 and 1,466 flip-flops.

Not run at this stage: global routing on the final database, DRC, and shift-mode slack after
the ``scan_en`` tree (an earlier database read +4.4 ns setup and −12.8 ps hold in shift).
