Run cts-5: shorter gated branches at the tree stage
===================================================

On route-14's placement the tree stage put the register clock pins at 283.0 to 341.4 ps at SS, mean
315.0 ps, against the plan's aim of every register by about 310 ps. The latest registers sat under
clock gates in the datapath (the broadcast port's local gate, the west transmitter of the round-sum
port, the weight loader's square gate and the east transmitter of the broadcast port), and the stage
padded every other tap and gate up to 15 ps inside them ("CTS target 281.0 ps at SS"). Run cts-5
shortened those branches instead, on a copy of route-14's ``7_repair.odb``, one trial at a time.

Every figure below is the late arrival at SS or FF with the functional constraints read (5 % late
derate, BUFx2 driving cell on ``core_clk``) on placement estimates with the tree's M7 clock wire, as
``scripts/clock_path_compare.tcl`` with ``TAP_GROUPS=1`` gives it on the tree stage's database. Port
registers, SRAM leads and clock-pin slew come from ``scripts/check_clocks.tcl`` in ``func`` on the
same database (its midway latency), run from a scratch copy that estimates the clock wire on M7 like
the tree stage, since the script itself takes M5 where it finds no SPEF. Setup is the worst slack at
SS after the ``cts_setup`` step, and the hold buffers are those in the design after ``cts_repair``
(shift). Route-14's own logs and ``8_cts.odb`` give the baseline. The stage's own lines ("CTS
target", and the arrivals it balances) are the midway latency of ``core_clk`` alone, without derate,
which reads 34 to 38 ps under the late measure of the same group at SS.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Registers at SS (ps)
     - Setup, hold buffers
     - Finding
   * - route-14
     - Baseline: ICGx5 gates in RVT, padding to 15 ps inside the latest gate
     - 283.0 to 341.4, mean 315.0
     - −34.5 ps, 2,111
     - 7,479 registers over 310 ps
   * - a
     - Every clock gate an ICGx8DC in SLVT
     - 258.6 to 314.0, mean 291.6
     - −17.8 ps, 2,127
     - The local gate's clock to gated clock fell from 52 to 22 ps, the target from 281.0 to
       254.3 ps; 40 registers over 310 ps, under the local gate and the north_west tap
   * - b
     - a, and the builder's buffers that only pass the edge to one or two buffers within 20 um
       taken out where the driver keeps at most ten loads (24 buffers)
     - 241.9 to 305.0, mean 288.7
     - −32.2 ps, 3,672
     - Upper_west tap and local gate 6 to 9 ps earlier, target 248.6 ps. Five padded north
       taps and gates lost a delay buffer and came 11 to 14 ps early at FF, which their launch
       paths paid in hold buffers. Port registers 41.3 ps off their mean
   * - c
     - b, padded to 7.3 ps inside the latest gate (target 256.3 ps)
     - 258.6 to 312.4, mean 290.9
     - −17.8 ps, 2,258
     - The padding of a returns, and with it the 10 ps spread inside the north_west tap; 47
       registers over 310 ps
   * - d
     - b, padding counted at FF alone, the last delay buffer resized, early reach buffers fed
       from their leaf, accumulator SRAM taps fed from node 2
     - 282.5 to 329.2, mean 298.0
     - not run
     - The SRAM taps' wire on node 2's net made node 3 15 ps later and the accumulator taps the
       latest group, and padding to FF left the north branches 22 to 36 ps late at SS. Stopped
   * - e
     - b, each branch settled at FF with one more delay buffer of a chosen strength, early reach
       buffers fed from their leaf, accumulator SRAM taps standing beside node 2
     - 276.2 to 305.0, mean 291.7
     - not run
     - From node 2 the SRAM taps drive 90 um down to the shelf: accumulator SRAM clock pins at
       315 to 319 ps in the stage's measure, with 374 to 405 ps of slew. Stopped
   * - f
     - e with the SRAM taps as before
     - 276.2 to 305.0, mean 290.1
     - −16.1 ps, 2,225
     - Kept
   * - g
     - f, accumulator SRAM clock pins on node 3 without their taps
     - not measured
     - not run
     - Node 3 drives the shelf's wire, and the accumulator taps came at 316 ps before padding in
       the stage's measure (target 301.7 ps). Stopped
   * - h
     - f as committed, without the trial switches
     - 276.2 to 305.0, mean 290.1
     - −16.1 ps, 2,225
     - Equal to f in every group at SS and FF

The tree stage's log of trial f and h shows the three new steps:

.. code-block:: text

   CTS 24 buffers taken out that passed the edge to buffers beside them
   CTS reach buffer clock_reach_11 fed beside its leaf, its registers were 32.7 ps ahead of clock_tap_north_west
   CTS target 248.6 ps at SS and 180.1 ps at FF, one delay buffer 22.8 and 13.9 ps
   CTS u_nz_input.u_low_gate.u_icg: one more delay buffer BUFx12_ASAP7_75t_SL, SS 243.7 to 259.1 ps, FF 167.4 to 178.3 ps

Results
-------

Every figure in this table is a placement estimate; none has been routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-14
     - Trial f (h)
   * - Register clock pins at SS
     - 283.0 to 341.4 ps, mean 315.0 ps
     - 276.2 to 305.0 ps, mean 290.1 ps
   * - Register clock pins at FF
     - 187.7 to 234.0 ps, mean 216.1 ps
     - 184.6 to 217.6 ps, mean 203.1 ps
   * - Registers over 310 ps at SS
     - 7,479
     - 0
   * - Local gate of the broadcast port, mean and latest at SS
     - 331.0 and 341.4 ps
     - 293.4 and 301.1 ps
   * - West transmitter gate of the round-sum port
     - 326.4 and 333.0 ps
     - 283.7 and 292.4 ps
   * - Square gate of the weight loader
     - 325.8 and 328.6 ps
     - 281.1 and 284.0 ps
   * - East transmitter gate of the broadcast port
     - 323.2 and 326.1 ps
     - 288.2 and 291.5 ps
   * - Latest register at SS
     - ``beat_data[117]`` under the local gate, 341.4 ps
     - ``u_round_engine.minuend[6]`` under the weight_west tap, 305.0 ps
   * - Port registers at SS (midway), spread and off their mean
     - 47.5 and 32.9 ps
     - 28.2 and 16.1 ps
   * - SRAM clock pins ahead of the register mean, SS (midway)
     - 66.7 to 106.9 ps
     - 41.6 to 104.5 ps
   * - SRAM clock pins ahead of the register mean, FF
     - 36.6 to 79.3 ps
     - 22.6 to 80.1 ps
   * - Worst clock-pin slew at TT
     - 40.9 ps (SRAM E2)
     - 40.9 ps (SRAM E2)
   * - Setup at SS after ``cts_setup``
     - −34.5 ps
     - −16.1 ps
   * - Hold buffers after ``cts_repair``
     - 2,111
     - 2,225

The clock gates carry most of the gain: under the local gate the ICGx8DC in SLVT takes 22 ps from
clock to gated clock against 52 ps for the ICGx5 in RVT, and its sharper edge also speeds the first
level below it. Taking out the pass-through buffers removed a level from four trees, the upper_west
tap's and those of the local gate, the east transmitter gate and the weight scaler's write gate. The
lower target that follows is what the north branches could not take with whole BUFx4 steps: their
delay buffers slow down more from FF to SS than the spine's wire, so on target at SS they come early
at FF, and trial b needed 1,545 more hold buffers than trial a. One more buffer of a chosen
strength, allowed where it keeps the branch at SS no later than the latest gate, brings them back at
FF (trial f, 57 shift and 2,168 functional hold buffers). The only setup miss in every trial that
ran the repair is the clock-gating check of the cloned head gate of the nonzero stream
(``clone_1_u_nz_input.u_head_gate.u_icg/ENA``), whose enable crosses from the scatter-accumulate in
the datapath to the north band.

The accumulator SRAMs stay on node 3 and keep their own arrival, so their lead falls with the
register mean, by 25 ps. On trial f's ``9_cts_setup.odb`` the accumulator SRAMs' inputs have +5.3 ps
of hold at FF before hold repair (route-14: +19.4 ps), and 51 of their 552 input pins fall under the
10 ps margin, which the hold step then mends. Their read paths keep 588 ps of setup at SS (route-14:
611 ps). Neither way of clocking them earlier worked (trials d, e and g).

Not run
-------

- Global or detailed routing of any trial, so no figure here is extracted. Trial t19 found the
  placement estimate within 10 ps of the routed tree in 28 of 34 groups, but 12 to 21 ps late on the
  padded north groups, whose padding has changed here.
- The repair stages of trials d, e and g, which were stopped after the tree stage.
- ``scripts/check_clocks.tcl`` in shift mode, and on the repaired database.
- The plan's clock tree section and design review, which still describe ICGx5 gates and padding in
  whole BUFx4 steps.

Run route-17 (``make signoff`` from a clean clone of 79cbc03) has since routed this tree. After
detailed route, extracted, its registers arrive at 262.4 to 304.1 ps at SS (mean 282.2 ps) and
174.5 to 222.8 ps at FF (``2026-12-28-route14.rst``). Against trial f's placement estimate the
latest register came 0.9 ps earlier at SS and 5.2 ps later at FF, the mean 7.9 and 3.3 ps earlier,
and the earliest 13.8 and 10.1 ps earlier.
