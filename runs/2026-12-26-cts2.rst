Second clock tree of isc_unit
=============================

Run place-3 rebuilt the unit from the committed scripts, with the die width on a multiple of
1.728 um and the divider's new port register. Run cts-2 built the tree on it and took it through
global routing.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - Cells after placement repair
     - 83,476
     - 82,829
   * - SLVT share
     - 0.5 %
     - 1.0 %
   * - WNS at SS, ideal clocks
     - +39.8 ps
     - +34.7 ps
   * - Utilization (``check_utilization.py``)
     - 50.61 %
     - 50.71 %

Tree trials
-----------

Six trials ran ``flow/cts.tcl`` with the tree's settings changed, on a copy of the place-2
database, each with one corner (SS) and placement parasitics. The first line of each pair is the
tree as built, before the divider and gate delays; the last line is after them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers
     - Leaf size, diameter
     - core_clk arrival, all registers
     - Port registers from the mean
   * - cts-1
     - LVT
     - 30, 60 um
     - 380 to 470 ps, mean 417
     - 56 ps
   * - v1
     - SLVT
     - 30, 60 um
     - 355 to 432 ps, mean 380
     - 51 ps
   * - v2
     - SLVT
     - 40, 80 um, ``-balance_levels``
     - 349 to 420 ps, mean 379
     - 29 ps
   * - v3
     - SLVT
     - 30, 60 um, ``-balance_levels``
     - as v1
     - 51 ps
   * - v4
     - SLVT
     - 35, 70 um, ``-balance_levels``
     - 346 to 512 ps, mean 374
     - 130 ps
   * - v5, v6
     - SLVT
     - 30, 40 um and 24, 45 um
     - 310 to 447 ps before balancing, as v1 or worse
     - not finished

SLVT buffers took 45 ps off the mean and were kept. The leaf settings moved the outliers from one
place to another without a trend, and the 40-register leaves of v2 left 263 clock pins above
60 ps of slew at SS (116 ps worst), so the committed tree keeps leaves of 30. A further trial moved
the late port registers and the far halves of slow leaves onto new buffers fed from the leaves'
parent nets. It loaded those parents so much that the latest register moved from 432 to 519 ps,
and it was dropped.

Three more trials ran on a copy of the place-3 database while cts-2 was routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against cts-2
     - core_clk arrival, all registers (after balancing)
     - Port registers from the mean
     - Clock pins over 60 ps at SS
   * - v7
     - ``-no_obstruction_aware``
     - 322 to 407 ps, mean 344
     - 25 ps
     - 158 (202 ps worst)
   * - v8
     - tree builder's own clustering
     - 332 to 447 ps, mean 361
     - 69 ps
     - 36 (138 ps worst)
   * - v9
     - v7, and each leaf buffer moved to the middle of its registers
     - 338 to 421 ps, mean 359
     - 33 ps
     - 144 (176 ps worst)

Letting the tree cross the SRAMs (v7) is the best lead for the next tree: the port registers come
within 25 ps of the mean. Its slow pins are the SRAM wrapper registers (``u_sram_w.write_data``,
``u_sram_e1.address``), whose leaves also carry the SRAM clock pins and were legalized away from
the buffers that the tree builder had placed over the macros.

The late registers sit on leaves whose inputs arrive 60 ps after their neighbours' (for example
``clkbuf_leaf_52_core_clk_regs``, input at 418 ps against a mean register arrival of 360 ps), under
branches that the tree builder routed round the SRAMs. The gated trees have the same fault at a
smaller scale: ``beat_data[124]`` gets a clock edge of 137 ps at SS from a four-register leaf at
the end of a long wire.

cts-2
-----

.. code-block:: text

   CLOCK core_clk all registers 11579: arrival 332.4 to 436.9 ps, mean 357.9, spread 104.5, off the mean 79.0
   CLOCK core_clk port registers 592: arrival 339.8 to 436.9 ps, mean 360.6, spread 97.2, off the mean 76.3
   CLOCK aclk all registers 147: arrival 316.2 to 327.0 ps, mean 320.8, spread 10.8, off the mean 6.2

Repair ran setup at SS and hold at FF, one corner a session. Before hold repair, hold was
−160.8 ps at SS and −131.3 ps at FF, and 15,582 hold buffers were inserted at FF (5,965
endpoints). With the corners apart these misses are real: they come from the 105 ps spread of
the tree, not from the corner mixing that cts-1 suffered. Global routing had no overflow with
45 % of M2 and 35 % of M3 held back.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 / route-1
     - cts-2
   * - Setup WNS at SS after the tree's repair
     - +3.8 ps
     - +3.1 ps
   * - Hold buffers
     - 14,080
     - 15,582 at FF, 106 more at SS
   * - Utilization after repair (``report_design_area``)
     - 53 %
     - 54 %
   * - Overflow after global routing
     - 0
     - 0
   * - Setup WNS at SS, global-route parasitics
     - +10.0 ps
     - −153.6 ps (TNS −414 ps)

The global-route misses are five endpoints behind strings of up to 12 hold buffers that the fast
corner's repair placed, with placement parasitics, on paths that have 137 ps of hold slack at FF
(``u_nz_input.wit_req_wdata[82]`` to ``u_sram_w.write_data[82]``). The routed ECO stage
(``flow/eco.tcl``) removes such buffers while it keeps 25 ps of hold at FF.

Not done here: the tree was not rebuilt to fix its spread, so insertion delay, port-register
skew and clock-pin slew stay open, and the hold buffers they cause stay in the layout.

Detailed route
--------------

Run route-2 routed the cts-2 database. Holding back M2 and M3 in global routing cut the markers of
the first passes by about a fifth against route-1, but the last of them did not clear.

.. list-table::
   :header-rows: 1

   * - Pass
     - route-1
     - route-2
   * - 0
     - 33,191
     - 29,303
   * - 1
     - 7,243
     - 5,799
   * - 2
     - 6,250
     - 4,924
   * - 3 to 9
     - not reached
     - 1,695, 1,234, 1,043, 982, 890, 853, 802
   * - 10
     - 
     - 767

.. code-block:: text

   violation type: Rect Only
           srcs: net:clknet_0_u_bcast_port.u_west_rx.g_entry\[2\].entry_clk
           bbox = (23.9640, 232.3080) - (23.9880, 232.3440) on Layer M4
        20 violation type: Metal Spacing
       747 violation type: Rect Only

Every rectangle-only marker lay on one of 136 clock nets under the double-width rule, where the
wide wire meets a via or a pin, and each pass cleared only about 5 % of them. At four minutes a
pass the router would have needed hours, so route-2 was stopped after pass 10 without a database.
Route-3 takes the rule off the clock nets before detailed routing. Global routing still reserves
double tracks for them.
