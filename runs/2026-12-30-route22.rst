Route-22: the three-lane unit with the PAUSE mend, from synthesis to sign-off
============================================================================

Route-22 is ``make signoff`` from a clean clone of commit 5a22c03 (the PAUSE mend) with an empty
``build/``, at 8 jobs, started at 01:25. Synthesis to detailed route ran on that commit. The ECO's
skew step then stopped with a Tcl domain error (below), so every later step failed and the
``make`` ended at 03:13 after 116 min. Commit cadd84d mends the ECO script. The clone was then
brought to cadd84d by ``git pull`` and ``make signoff`` was run in it again at 04:22; the stages
are keyed on the content of their inputs, and cadd84d changes no input of synthesis to detailed
route, so that run started at the ECO and reused the earlier stages' databases. Between 5a22c03
and cadd84d only the ECO script, documents, run records and ``signoff/pending`` differ.

Synthesis to detailed route (5a22c03)
-------------------------------------

- Synthesis: 76,042 cells (75,882 on the RTL before the mend, run place3-3).
- Clock tree: the same spine and bands as route-21 (spine at x 54.4 um; accumulator below 85.1,
  datapath to 267.9, weight shelf to 351.9, north to 437.9 um). After the tree's repair, estimated
  at SS: core_clk over 11,361 registers 255.5 to 297.8 ps (mean 271.1, spread 42.3), port
  registers spread 23.1 ps over 592; aclk 219.2 to 246.9 ps over 147 registers; 2,397 hold
  buffers.
- Global route: 0 overflow; setup −20.52 ps at SS before its repair, +10.03 ps after; 82,670
  cells, 52 % of the core by the router's count.
- Detailed route, 59 min at 8 threads: violations 20,107, 2,968, 2,014, 61, 5, 3, 3, 0; 0
  markers. Setup −8.91 ps at SS (TNS −16.32 ps) at four endpoints, all in the product engine's
  operand registers, the worst ``u_product_engine.operand_b[26]``; hold at SS +16.4 ps.

The tree picture is ``isc_unit_tree_route22.png``.

The ECO's stop and its mend (cadd84d)
-------------------------------------

The skew step reads the median delay of the clock leaf buffers at FF. Two leaf buffers of the
weight-west tap (``clkbuf_leaf_18_clock_tap_weight_west_clk`` and ``clkbuf_leaf_22_...``) read
an infinite arrival in ``func`` at FF, and the difference of two infinite arrivals stopped Tcl
with ``domain error: argument not in valid range``. Why no clock edge reaches those two buffers
in that session was not traced. The ECO now leaves such buffers out of the median and names them
in its log; on the same database the step then read the median and went on.

ECO (cadd84d)
-------------

From the ECO's lines in the log of the second ``make signoff``:

.. code-block:: text

   ECO before hold at FF: worst -4.5 ps, total -17.5 ps, 11 endpoints failing
   ECO 4 registers on 4 clock delay stages in 4 groups, 0 without room for a later clock
   ECO 524 hold buffers added, 0 endpoints short of the hold target
   ECO repaired setup at SS: worst 20.1 ps, total 0.0 ps, 0 endpoints failing
   ECO 25 drivers upsized for slew, 29 without a stronger cell
   ECO slew buffers placed setup at SS: worst 18.2 ps, total 0.0 ps, 0 endpoints failing
   ECO 1176 nets changed, every net routed again (round 0)
   ECO 0 DRC markers after round 0
   ECO routed setup at SS: worst -9.0 ps, total -16.3 ps, 4 endpoints failing
   ECO 40 threshold-voltage swaps
   ECO swapped setup at SS: worst 8.0 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst 1.8 ps, total 0.0 ps, 0 endpoints failing
   ECO 0 drivers over the slew limit at SS
   ECO port registers at FF from -24.3 to 15.0 ps of the mean latency

The 29 drivers without a stronger cell (OA21x2 among them, the kind that broke the slew limit in
route-21) got a buffer for their loads each, as commit ec7e699 does. The four registers clocked
later (14.7 to 15.5 ps) did not keep their gain through the ECO's route, which routes every net
again, clock leaves included: setup at SS read −9.0 ps at the same four endpoints as before the
ECO, and the threshold-voltage swaps then gave +8.0 ps.

The clock tree's loop
---------------------

The unit's sign-off found what the ECO's skew step had tripped on: the inputs of
``clkbuf_leaf_18_clock_tap_weight_west_clk`` and ``clkbuf_leaf_22_clock_tap_weight_west_clk`` are
on their own output nets, so 48 registers of the round engine (``challenge_q``, ``read_wait``,
``wgt_rdata`` bits among them) have no clock. The cause is in the tree stage's move of registers to
a nearer leaf of their tree: it moved every input on a leaf's net, and a leaf buffer that hung from
another leaf's net was moved onto the nearest leaf, which was itself. Route-21's tree, from the same stage, did not show this;
why its leaves hung differently was not traced. Commit 73dc89d moves only register clock pins, and the tree
stage now stops when a buffer drives its own input; that check fails on route-22's ``8_cts.odb``
with both buffers named and passes on its ``7_repair.odb``. The layout was not rebuilt with it in
this session.

``make signoff`` (second run, cadd84d)
--------------------------------------

``isc_unit``: SIGNOFF FAIL, 15 groups passed; failed gatesim, equiv, rtl, structure, crossings,
power, ir, drc and constrained; open bench, coverage and mutants (the ``reset_both`` rows). Every
failure but drc follows from the loop: the two loops themselves (structure, equiv, rtl), the 48
registers' clocks (equiv, rtl, crossings, constrained: 126 unconstrained endpoints in func, 174 in
shift), 21 data inputs of ``u_sram_e3`` fed by them (rtl), and the final netlist, which Verilator
refuses to build (gate-level runs, power, ir). drc: one V1 corner-to-corner spacing marker at
(49.25, 208.07) um, not traced. Figures of the groups that passed, at the sign-off's reading:

.. code-block:: text

   setup  SS +8.0 ps, TT +143.1 ps, FF +185.6 ps (func)
   hold   FF +1.8 ps (func and shift), SS +27.3 / +18.8 ps, TT +16.8 ps
   clock  core_clk arrival 264.0 ps at SS (mean), clock skew 50.6 ps, port skew 29.1 ps,
          clock-pin slew 31.8 ps
   electrical  13 of 13 items passed (no pin over the slew limit)
   cells  76,033 synthesized, 83,228 placed; utilization 51.75 %; die 47,793 um2
   router violations 0

These are figures of a layout with 48 unclocked registers, so its timing leaves their paths out.

Own checks: reset from X, Vt (SLVT 2.19 %, LVT 17.07 %), utilization (51.75 %) and Liberty pass;
the scan flush fails (``scan_out`` reads ``10101x10``, the unclocked registers sit on the chains);
``check_clocks.tcl`` stopped with a domain error on the unclocked pins in every corner and mode.
With the script of 73dc89d on the same database it names each such pin as a miss (48 at SS in
func) and reads, for the other registers: core_clk insertion 318.0 ps at SS, 11,361 registers
243.2 to 293.0 ps (spread 49.9 ps), port registers 30.6 ps, SRAM pins 44.8 to 111.6 ps ahead of
the register mean, the ECO's four later registers 16.6 to 27.8 ps after it.

The pair's flow built on the unit's views: the feed points matched the finish stage's bumps.
Its flat timing check failed on ranking alone: at FF the model's worst port setup endpoint is
``link_west_out`` (167.65 ps) and the flat run's is ``rsum_out_data[91]`` (170.75 ps); every
other comparison agreed. That was not traced.

``isc_pair``: SIGNOFF FAIL on ``levels`` alone (26 groups passed), since the unit's report says
FAIL. From the unit's models: setup +20.6 ps at SS, hold +16.2 ps at FF; power 187.3 mW.
