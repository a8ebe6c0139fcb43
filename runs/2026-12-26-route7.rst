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
