Designed clock tree of isc_unit
===============================

Run route-3 showed that the stock tree builder, rooted at the middle of the registers, spread the
registers over 105 ps at SS, clocked an SRAM 130 ps after its write registers and so called for
15,582 hold buffers at FF. Run cts-3 replaces it with a tree written in ``flow/cts.tcl``: a spine
from the north pin, branch buffers, register taps for each band, gate taps and SRAM taps, padded by
delay buffers to the latest register tap. The structure and its budget are in the plan's
"Clock tree" section. The divider became a kit clock gate in the same change (plan, "Clocks"), so
that aclk passes the same stages as core_clk.

Trials
------

Trials t1 to t3 ran on a copy of route-3's placed database (the old divider), c1 to c5 on the
placed database of the clock-gate divider. Figures are at SS with placement parasitics, after
balancing, unless the column says otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk registers (ps)
     - Port registers from their mean
     - Finding
   * - t1
     - Spine of five nodes, each node driving its band's taps; gates moved to the centre of their
       registers
     - 311.6 to 430.8, mean 348.0
     - 33.4 ps
     - Gates 20 to 45 ps late behind long gate taps
   * - t2
     - One node fewer, one gate tap a band
     - 334.0 to 440.7, mean 373.9
     - 33.8 ps
     - Node 1 drives eleven taps and the next span, and slows the whole spine
   * - t3
     - Branch buffers: a node drives the next node, one branch buffer and its gate and SRAM taps
     - 346.7 to 419.6, mean 371.9
     - 19.1 ps
     - Kept
   * - c1
     - t3 on the new netlist, gates moved to the centre of their registers
     - 372.3 to 431.7, mean 396.5
     - 19.8 ps
     - Gate enables now cross the strip: setup −495 ps at a clock-gating check. Gates stay where
       placement put them
   * - c2
     - Gates left in place; LVT delay buffers
     - 363.5 to 437.0, mean 399.6
     - 24.5 ps
     - Balanced at SS, but at FF the padded north taps arrive 40 ps ahead of the south ones
       (235 to 311 ps). Hold repair at FF inserted 10,106 buffers on 4,418 endpoints
   * - c3
     - Spine nodes 44 um apart
     - 421.4 to 473.2, mean 442.4
     - 18.7 ps
     - 38 ps slower at the foot; dropped
   * - c4
     - SLVT delay buffers
     - 377.9 to 442.4, mean 401.8
     - 14.0 ps
     - FF spread of the groups down from 75 to 40 ps
   * - c5
     - Balanced at SS and FF together
     - 385.6 to 444.9, mean 407.2
     - 18.4 ps
     - Groups at 394 to 432 ps at SS and 273 to 303 ps at FF. Hold repair at FF still
       inserted 9,195 buffers on 4,904 endpoints, 2,735 of the 3,596 under zero slack at scan
       inputs
   * - cts-3
     - c5, aclk measured through its gate as core_clk, scan chains restitched leaf by leaf
     - 385.6 to 444.9, mean 407.2
     - 18.4 ps
     - Groups at 379 to 417 ps at SS and 266 to 296 ps at FF. Hold repair at FF inserted
       3,651 buffers on 1,901 endpoints

The FF spread came from what the delays are made of. The south taps are reached through 350 um of
spine wire, whose delay hardly changes between corners, while the north taps are padded with
buffers, whose delay falls to 60 % at FF (LVT) or 67 % (SLVT). Balancing at one corner leaves the
other skewed, so cts-3 chooses each padding count to split the error evenly between SS and FF.

At c5 most of the remaining hold misses were scan hops: the chains had been stitched by location
before the tree existed, so a hop crossed from one leaf to another about every flop. cts-3 restitches
each chain after the tree, leaf by leaf, keeping its flops, its length and its last flop.

The tree before repair
----------------------

The tree of cts-3 was judged on ``8_cts.odb`` before any repair, with placement parasitics, by
``scripts/check_clocks.tcl`` (one corner and mode a session) and by ``report_worst_slack`` at SS
and at FF. Insertion is the late arrival with the 5 % derate, as the check reads it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk registers and SRAMs, late arrival (ps)
     - 306.6 to 479.7
     - 242.3 to 393.3
     - 205.6 to 348.3
   * - core_clk port registers (ps)
     - 391.4 to 430.8, skew 39.5
     - 324.7 to 344.4, skew 19.7
     - 278.7 to 306.5, skew 27.7
   * - aclk registers (ps)
     - 458.7 to 468.3
     - 355.2 to 364.3
     - 299.2 to 308.8
   * - Clock pins over 60 ps of slew
     - 25, worst 148.3 ps
     - 24, worst 120.3 ps (``beat_data[124]``)
     - 24, worst 120.1 ps
   * - Hold before repair
     - −53.8 ps, 509 endpoints
     - not run
     - −49.0 ps, 1,252 endpoints
   * - Setup before repair
     - −449.7 ps (the gating check of the cloned gate ``clone_1_u_nz_input.u_head_gate``)
     -
     -

The tree was taken on to repair although it misses its own budget in two places. The latest
register arrives at 480 ps at SS, not 350, and 24 clock pins see more than 60 ps of slew at TT.
The pins over 60 ps sit on small gated leaves at the end of long wires and behind the cloned gate
of ``u_nz_input.u_head_gate``, whose gate tap drives a delay chain 100 um away (335 ps of slew at
its first buffer). Both are listed with the routed figures.

Repair after the tree, one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew and setup at SS (scan_en freed for the slew repair)
     - setup −449.7 to −0.34 ps, no hold buffers
   * - Hold at FF, ``func``
     - −49.0 to +9.9 ps, 3,651 hold buffers on 1,901 endpoints
   * - Hold at FF, ``shift`` (scan_mode freed, so that aclk reaches its registers)
     - −30.2 to +10.0 ps, 130 hold buffers on 71 endpoints
   * - Design area after repair
     - 24,889 um², 52 % (``report_design_area``)

The picture ``isc_unit_tree.png`` shows the tree of cts-3 over the floorplan: spine and branch
buffers in red, taps in orange, clock gates in green, delay buffers in purple, leaf buffers and
their wires in blue, SRAMs in dark red.
