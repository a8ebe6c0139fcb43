Route-7: the ECO's hold bound, early port registers, slew and the spine's ground rails
=====================================================================================

Route-6's sign-off failed four groups on the unit: hold at FF on two endpoints, two port registers
outside the port window, one net over the slew limit and 1.03 % of static drop on VSS. Each was
traced on route-6's own databases before route-7 started, and each fix below names what was read.

Causes read on route-6
----------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - What was read
     - Cause
     - Fix
   * - Hold −8.6 ps at FF, ``engine_final_z[58]`` to ``final_z[58]`` and ``engine_final_m[78]`` to
       ``final_m[78]``
     - The ECO's hold list for the later clock (``12_eco_skew_hold.tcl.func``) gave
       ``final_z[58]`` 351.9 ps of hold at FF; ``report_checks`` on the same database gave
       19.6 ps. A probe printed each path's pins: ``[[$end path] pins]`` lists them from the
       endpoint back to the clock source.
     - ``register_slack`` took the first pin as the path's start, so every path into a register
       looked like the register's own loop, and the proc kept the last (largest) slack. Hold
       never bounded the later clock on route-6; its 308 registers were bounded by their launch
       slack alone, and two of them went 24 ps (FF) past their hold.
     - The proc reads ``get_property $end startpoint`` (``flow/eco.tcl``).
   * - Port register skew 70.8 ps at SS and FF against the window of 46.9 ps
     - The sign-off's latencies (``::clock_arrival::measure``, midway between early and late) of
       the 595 port registers of core_clk on route-6's final database, at SS and FF.
     - ``u_nz_input.arrival_data[58]`` and ``u_clock_divider.phase_port`` sit on reach buffers
       of the tree stage (two registers each) and arrive 69 to 71 ps early at both corners. The
       other 64 input registers of the nonzero stream arrive 30.5 to 36.6 ps early at SS and 43.5
       to 47.9 ps at FF, behind the head gate,
       which the tree stage's log shows 46.7 ps later than the low gate at SS but 21.2 ps
       earlier at FF (405.7 and 224.7 ps against 359.0 and 245.9 ps). Thirteen of them left the
       window at FF. The gate's corner ratio was not traced.
     - The ECO puts every port register more than 30 ps early at SS or FF on the same delay
       stages as the later clock for setup, until it is within 30 ps at both, bounded by hold,
       by the setup of what it launches, and by 30 ps on the late side.
   * - Slew 0.341 ns at ``_128032_/B`` against 0.32 ns
     - The net on route-6's routed database: ``_128031_`` (AO21x1) drives one pin 65 µm away
       with 21.5 fF; 0.337 ns at SS before the ECO too.
     - Placement's estimates met the limit; the routed wire does not. Nothing after global route
       repaired slew.
     - The ECO gives each net over 90 % of the limit at SS a stronger cell of the driver's family
       (``replace_cell``), the SRAM pins left out, since the kit's SRAM views set no such limit
       on them.
   * - Static drop 1.034 % on VSS at ``clock_spine_2``
     - ``ir/VSS.voltage.csv`` of route-6's sign-off: the five worst nodes are the VSS pins of
       ``clock_spine_2``, ``clock_branch_2`` and ``clock_gate_branch_2`` (7.24, 6.91 and 5.91 mV),
       all on the rail at y = 176.58 µm within 2 µm.
     - The tree script placed the spine node's two branch buffers (BUFx24) one micron beside the
       spine buffer, in the same row, so all three draw on one ground rail.
     - The branch buffer stands four rows (1.08 µm) above its spine node and the gate branch
       buffer eight (``flow/cts.tcl``). This changes the tree stage, so route-7 rebuilt from it.

The pair's flat timing check had failed on the ranking of port hold: the models gave
``bcast_in_valid`` +37.8 ps of hold at FF and flat timing +15.7 ps. The pair's SDC gave the models'
virtual clocks the units' underated mean register arrival for both early and late latency. It now
takes 0.95 and 1.05 of it, as the derates do to the unit's tree. On route-6's views, timed again by
``flat_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - Path (pair port)
     - Check, corner
     - Models before (ps)
     - Models after (ps)
     - Flat (ps)
   * - ``bcast_in_valid``
     - hold, FF
     - +37.76
     - +23.98
     - +15.66
   * - ``bcast_in_valid``
     - setup, SS
     - +74.35
     - +55.67
     - +58.65
   * - ``rsum_in_data[124]``
     - hold, SS
     - +105.60
     - +86.91
     - +80.24
   * - ``rsum_out_data[65]``
     - hold, FF
     - +24.48
     - +10.70
     - +45.50
   * - ``rsum_out_data[65]``
     - setup, SS
     - +147.78
     - +129.10
     - +185.26

The inputs now agree within 8 ps; the outputs read up to 56 ps more pessimistic from the models
than flat, so the ranking check still fails on port hold. Flat timing counts the budgets from one
register of the pair, which shares part of its clock path with the launching registers; that
cause was not traced further.

ECO trial on route-6's routed database
--------------------------------------

The new ECO steps ran on a copy of route-6's ``11_route.odb`` (clone ``isc_eco8``):

.. code-block:: text

   ECO 312 endpoints miss setup at SS
   ECO 308 failing endpoints are D pins of registers inside the unit, 2 of port registers
   ECO 595 port registers of core_clk, mean clock latency 385.2 ps
   ECO 81 port registers early beyond 30.0 ps
   ECO 364 registers on 129 clock delay stages in 55 groups, 1 without room for a later clock
   ECO 210 hold buffers on the scan inputs of later registers
   ECO skewed setup at SS: worst -25.0 ps, total -673.6 ps, 127 endpoints failing
   ECO 758 hold buffers added, 2 endpoints short of the hold target
   ECO repaired setup at SS: worst 1.9 ps, total 0.0 ps, 0 endpoints failing
   ECO 4 drivers upsized for slew, 0 without a stronger cell:
   ECO 1169 new or resized cells legalized
   ECO 1970 nets to route again

With the hold bound read correctly, the later clock leaves −25.0 ps at SS where route-6's
unbounded one left less, and sizing closes the rest. The first trial of the slew step failed on
a command that OpenSTA does not have (``unset_max_transition``); the second also flagged the
SRAMs' write-data pins (0.35 ns, no limit in their views) and found no stronger driver for one of
them, so the SRAM pins were then left out. ``u_clock_divider.phase_port`` took four stages
(56.6 ps at SS) of the 61.8 ps it wanted, its hold at FF allowing no fifth. The trial's detailed
route was stopped by its memory guard after the first pass (1,839 markers, no DRT-1231), when
route-7's own detailed route started beside it.

Route-7: ``make signoff`` from a clean clone
--------------------------------------------

Route-7 ran ``make signoff`` in a clean clone with an empty ``build/``, started at commit 4ae5d64.
During synthesis it was stopped and resumed once at 83340c1, the commit that moves the branch
buffers; only synthesis had run, and it ran again. The clone was then fast-forwarded four times
while its placement, tree and detailed route ran (to 3b933e3), each time with changes to
``flow/eco.tcl``, the pair's SDC and documents only, none of them read by a stage that had not yet
finished. The ECO thus ran the code of 3b933e3 from the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-6
     - Route-7
   * - Tree
     - 101 registers moved, 13 reach buffers, 1 gate upsized; registers 344.5 to 424.0 ps at SS
       (mean 378.0)
     - the same counts; registers 344.1 to 424.7 ps at SS (mean 378.9)
   * - Tree repair
     - 3,290 hold buffers
     - 3,082 hold buffers
   * - Global route
     - setup +10.11 ps at SS, hold +3.95 ps at FF
     - setup +10.16 ps at SS, hold +5.56 ps at FF
   * - Detailed route
     - 0 markers, 41 min 41 s, peak 33.5 GB; setup −67.7 ps at SS (312 endpoints, −7,138 ps)
     - 0 markers, 41 min 48 s, peak 33.2 GB; setup −46.3 ps at SS (179 endpoints, −2,647 ps)
   * - Hold before the ECO
     - +15.4 ps at SS; −26.5 ps at FF
     - +21.0 ps at SS; −25.0 ps at FF (200 endpoints)
   * - ECO, later clock
     - 308 registers on 97 stages (hold unbounded)
     - 185 registers on 64 stages in 34 groups, 20 of them early port registers; setup −17.8 ps
       after the stages, +5.1 ps after sizing
   * - ECO, hold
     - 758 hold buffers and 186 on scan inputs
     - 438 hold buffers and 99 on scan inputs; 1 endpoint short of the hold target
       (``current_tag[0]``, setup 14.3 ps at SS)
   * - ECO, slew
     - 
     - 3 drivers upsized (AO21x1 to AO21x2 twice, BUFx2 to BUFx3); one register,
       ``u_round_engine.wgt_rdata[310]`` (SDFHx1), has no stronger scan flop
   * - ECO route
     - DRT-1231 twice; 70 markers after the rerun
     - 0 markers after 23 min (1,247 after the first pass), peak 33.3 GB; setup +4.0 ps at SS
   * - Hold after the ECO
     - −8.6 ps at FF, 2 endpoints
     - −4.2 ps at FF, 1 endpoint (``current_tag[0]``)

The one hold miss left by the first ECO:

.. code-block:: text

   head_tag[0]$_DFF_P_/CLK      177.94   (clock at FF)
   hold15523/Y  BUFx2 SL          11.06
   _115445_/Y   AO21x1 R          12.47
   hold15524/Y  BUFx2 R           12.09
   _115446_/Y   AOI21x1 R          4.75
   hold15525/Y  BUFx2 R           11.75
   current_tag[0]$_SDFFE_PP0P_/D 261.11   required 265.30 (clock at 254.49), slack -4.18

``head_tag[0]`` is clocked 77 ps ahead of ``current_tag[0]`` at FF. The hold step wanted one
buffer at the D pin, whose setup slack at SS was 14.3 ps (the worst setup path comes in through
``_115445_`` from a long fanout tree), and placed none. The buffer belongs on the hold path's own
branch, ahead of ``_115445_``, where the setup slack is larger. The apply step now walks back along
the hold path to the first input pin whose setup slack takes the buffers. On the same inputs it put
the buffer at ``_115445_/A2`` (26 buffers' worth of setup slack there) and left no endpoint short.
The ECO then ran again in the clone from its first step, and everything after it.

The second ECO (clone fast-forwarded to a3e3546, ``make signoff`` resumed at the ECO's first step):

.. code-block:: text

   ECO current_tag[0]$_SDFFE_PP0P_/D: buffers at _115445_/A2, 26 allowed there
   ECO 439 hold buffers added, 0 endpoints short of the hold target
   ECO repaired setup at SS: worst 5.1 ps, total 0.0 ps, 0 endpoints failing
   ECO 1202 nets to route
   ECO 0 DRC markers                      (18 min 15 s, peak 33.1 GB)
   ECO after setup at SS: worst 4.0 ps, total 0.0 ps, 0 endpoints failing
   ECO after hold at FF: worst 3.2 ps, total 0.0 ps, 0 endpoints failing
   ECO port registers at FF from -32.1 to 17.8 ps of the mean latency

Sign-off of the unit
--------------------

``signoff run signoff/isc_unit.toml --record`` inside ``make signoff``, on the second ECO's
layout, with the clone at cb3cb18 (the pending list without the unit's rows):

.. code-block:: text

   SIGNOFF PASS isc_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-6 (by hand)
     - Route-7
   * - Setup at SS
     - +0.2 ps
     - +4.0 ps, ``u_round_engine.folding`` to ``u_product_engine.operand_a[28]``
   * - Setup at TT, FF
     - +109, +132 ps
     - +100.8, +126.5 ps
   * - Hold at FF (func and shift)
     - −8.6 ps, 2 endpoints
     - +3.2 ps, ``nz_count[22]`` to the scan input of ``engine_final_z[89]``
   * - Hold at SS, TT
     - positive, −0.1 ps at TT
     - +10.7 ps (``aclk_phase`` to ``u_clock_divider.phase_port``), +10.8 ps
   * - Port registers off the mean (window 46.85 ps)
     - 70.8 ps at SS, 2 over; 13 over at FF
     - 21.4 ps at SS, 26.5 ps at TT, 32.1 ps at FF, none over
   * - Slew, worst pin at SS
     - 0.341 ns, 2 pins over
     - 0.294 ns (``place11601/A``), none over
   * - Static drop
     - VSS 1.034 % at ``clock_spine_2``
     - VDD 0.854 % at ``clock_gates_north_west_0``, VSS 0.675 % at ``clock_sram_north_west``
   * - Power on the workload
     - 93.3 mW
     - 93.1 mW (clock 9.7 mW)
   * - Cells
     - 79,494 synthesized
     - 79,494 synthesized, 88,337 placed

Own checks, pair and release
----------------------------

The rest of ``make signoff`` ran on the same build. Its table:

.. code-block:: text

   isc_unit-final     PASS     CHECK 9 macros legal
   signoff-isc_unit   FAIL     SIGNOFF PASS isc_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check-reset-x      PASS     CHECK reset_x PASS
   check-scan         PASS     CHECK scan_shift PASS
   check-vt           PASS     CHECK vt PASS
   check-utilization  PASS     CHECK utilization PASS
   check-clocks       FAIL     CHECK clocks FAIL: 4 misses, first SS func: core_clk insertion delay 458.6 ps at engine_final_m[77]$_SDFFE_PP0P_/CLK, above 350 ps
   check-liberty      PASS     CHECK liberty PASS
   isc_pair           PASS     CHECK supplies connected
   isc_pair-flat      FAIL     CHECK flat_timing FAIL: port hold at SS: the model's worst rsum_out_data[65] is not among the flat run's five worst
   signoff-isc_pair   FAIL     SIGNOFF PASS isc_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

The two sign-off steps are marked FAIL by the table itself, which compared the whole last line
with the words SIGNOFF PASS; both runs passed, and the table now reads the start of the line. The
insertion delay (458.6 ps at SS, 356.6 ps at TT) and the flat timing's ranking of port hold stay
open in the pending list. The flat run closes every path: links +468.9 ps of setup at SS and
+43.5 ps of hold at FF, pair ports +20.6 ps and +16.7 ps. The pair's sign-off from the models
gives setup +25.0 ps at SS (``rsum_in_data[120]`` into ``u_unit1``), hold +8.2 ps at FF
(``u_unit1`` to ``u1_axi_rdata[9]``) and 1.58 % of drop on VDD.

``make handoff HANDOFF_RUN=route-7`` then built the hand-off from the clone (GDS, LEF, three
Liberty models and SPEF, netlist, SDC of each mode, pin order, budgets and chip SDC), and its pin
check passed on all 719 pins. ``signoff run --release`` on the unit gave SIGNOFF PASS with 28
groups, the record among them. The pair's release run gave SIGNOFF PASS with 28 groups.

Not done: the insertion delay was not attacked again in this run, and the output side of the
pair's model-against-flat difference was not traced.
