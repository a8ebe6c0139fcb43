Tree trials, route-5 and route-6
================================

Tree trials on route-4's placement
----------------------------------

Before route-5, the tree stage was reworked on route-4's repaired placement and judged after the
tree, with placement estimates and no repair. Each trial kept the spine, taps and leaf trees of
cts-3 and changed only what follows the stock builder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock pins over 60 ps at TT
     - Spread of all registers at SS (ps)
     - Port registers off their mean (ps)
     - Mean register arrival at SS (ps)
   * - route-4's tree
     - as routed in route-4
     - 24 (120.3 ps at ``beat_data[124]``)
     - 59.3
     - 18.4
     - 407.2
   * - try1
     - gate taps rebuilt from the gates' places after the tree, registers over 20 µm from their
       leaf moved to a nearer leaf of the same tree, ICGx1 driving more than three registers upsized
     - 
     - 41.7
     - 17.7
     - 410.3
   * - try2
     - try1 and reach buffers for groups over 40 µm from their leaf, fed from the leaf net
     - 0 (57.4 ps worst)
     - 66.9
     - 17.7
     - 
   * - try3
     - reach buffers from 30 µm
     - (run stopped: its script was edited while it ran)
     - 
     - 35.2
     - 
   * - try4
     - reach buffers fed from the leaf driver's input, one level up
     - 0 (40.3 ps worst, an SRAM clock pin)
     - 49.0
     - 15.8
     - 410.6
   * - try5
     - try4 and gate branch buffers beside each spine node feeding the gate taps
     - 0 (40.3 ps)
     - 52.2
     - 24.1
     - 373.4

Try5 went into the flow (design review rows R21 and R22). A blank cell was not read in that trial.

Route-5: ``make signoff`` from a clean clone
--------------------------------------------

Route-5 ran ``make signoff`` in a clean clone with an empty ``build/``. It was cloned at the commit
with the reset guard and the first tree rework, and fast-forwarded during the scan stage to the
commit with the gate branches; that change touched only the tree stage and later files. The logs
were on the build machine and were lost with it; the figures below were read from them during the
run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - core 110.160 x 436.860 µm, die 112.320 x 439.020 µm (49,311 µm²)
   * - Tree
     - 101 registers moved to a nearer leaf, 13 reach buffers, 1 gate upsized; target 353.1 ps at SS
       and 269.3 ps at FF; registers from 344.5 to 424.0 ps at SS (mean 378.0, spread 79.5 ps); port
       registers up to 32.0 ps off their mean
   * - Tree repair
     - 3,349 hold buffers
   * - Global route
     - 0 overflow; setup +10.1 ps at SS, hold +3.95 ps at FF
   * - Detailed route
     - 0 markers, 34 minutes, peak 32.9 GB; setup −67.7 ps at SS (312 endpoints, total −7.1 ns), hold
       −26.5 ps at FF (206 endpoints)
   * - ECO
     - the choose step planned 430 hold buffers; the apply step stopped in ``repair_timing -setup``

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin pe_result[18]/QN

The stop came after RSZ-0075 (``makeBufferedNet`` failed) on the same net: rebuffering builds its
tree from the net's global route, and on the routed database that route did not reach every pin.
``make signoff`` then failed 12 of its 13 steps, since every later step needs the ECO's database.

The worst setup path after detailed route ran from ``pe_result[28]`` (clock at 427.9 ps, late
derate) to ``engine_final_m[29]`` (clock at 327.9 ps, early derate, on a leaf under the north-east
tap), about 60 ps of skew before derates, through stages of up to 113 ps each. The failing
endpoints were ``engine_final_m`` (102), ``engine_final_z`` (97), ``final_z`` and ``final_m``
(15 each), the share registers, ``operand_a``, ``addend`` and ``re_wit_addr``. The ``final_z``
and ``final_m`` registers sit behind ``u_sequencer.u_final_gate`` with 4.2 ps of hold at FF, so
their clock cannot be delayed; the ``engine_final`` registers had 35 to 41 ps of hold at FF.

Fix for route-6: the ECO repairs setup by sizing and threshold-voltage swaps only
(``-skip_buffering``), and before that moves the clock pins of registers that capture failing paths
onto delay stages, as far as the hold of their inputs at FF (func and shift) and the setup of the
paths that they launch allow.

Route-6: the ECO's later clock
------------------------------

Route-6 is ``make signoff`` in a clean clone, started on an empty ``build/`` at the commit with
the ECO's first later-clock step. Its stages up to detailed route gave the same figures as
route-5, line for line (101 registers moved, 13 reach buffers, 3,349 hold buffers, +10.11 ps and
+3.95 ps after global route, −67.71 ps after detailed route with 0 markers in 41 min 41 s, peak
33.5 GB). The ECO was then stopped, and ``make signoff`` resumed from it after a fast-forward of
the clone, each time with only ``flow/eco.tcl``, its make rule and later files changed:

.. list-table::
   :header-rows: 1

   * - ECO version
     - Change
     - Result
   * - 1
     - later clock, with a register's own hold loop and its scan input counted in its hold
     - 302 registers on 61 stages, most of them held to one stage by the scan hop (17.7 ps of
       hold at FF at ``engine_final_m[29]/SI``); −61.0 ps after the delay, and repair by sizing
       left it failing (stopped during its detailed route)
   * - 2
     - own loops left out, scan inputs buffered for the shift that their source does not share,
       up to five stages
     - −25.0 ps after the delay, +1.9 ps after repair (estimate); stopped when the next item was
       found
   * - 3
     - SPEF read ahead of the SDC, as sign-off does
     - the port budgets had counted from a register 90 ps ahead of the routed mean at SS: hold at
       SS read −45.4 ps before and +15.4 ps after; stopped for the next item
   * - 4
     - design review R23: port registers and registers whose path loses a hold buffer keep their
       clock, FF-to-SS ratio 0.60 from the leaf clock buffers, 10 ps of hold kept, shift mode
       timed with ``scan_mode`` free
     - +1.9 ps after repair (estimate); the detailed route stopped in its third pass with
       ``[ERROR DRT-1231] Pin sc_wgt_wdata\[9\]$_DFF_P_/SI does not have access point``, a
       register one site from a new hold buffer
   * - 5
     - new cells legalized two sites from their neighbors; on DRT-1231 the route runs once more
       without the wires of the named cell and of the new cells beside it
     - the buffer moved away from ``sc_wgt_wdata[9]``; the route stopped in its third pass at
       ``u_round_engine.addend\[31\]$_DFF_P_/SI``, which has no new cell beside it, and ran
       again without that cell's five nets

.. code-block:: text

   ECO before setup at SS: worst -67.7 ps, total -7138.5 ps, 312 endpoints failing
   ECO before hold at SS: worst 15.4 ps, total 0.0 ps, 0 endpoints failing
   ECO 308 failing endpoints are D pins of registers inside the unit, 2 of port registers
   ECO before hold at FF: worst -26.5 ps, total -3107.2 ps, 433 endpoints failing
   ECO clock buffers at FF take 0.60 of their delay at SS
   ECO 308 registers on 97 clock delay stages in 38 groups, 0 without room for a later clock
   ECO 186 hold buffers on the scan inputs of later registers
   ECO skewed setup at SS: worst -25.0 ps, total -310.4 ps, 96 endpoints failing
   ECO 758 hold buffers added, 2 endpoints short of the hold target
   [INFO RSZ-0051] Resized 67 instances: 3 up, 0 up match, 0 down, 64 VT
   ECO repaired setup at SS: worst 1.9 ps, total 0.0 ps, 0 endpoints failing
   ECO 1107 new or resized cells legalized
   ECO 1876 nets to route again

With the SPEF read first, hold at FF showed 433 failing endpoints against 206, most of them
chain and stream inputs, whose budgets now count from a register at the routed mean.

The fifth version's rerun converged at 70 router markers (46 shorts on M2 beside new hold
buffers, 12 end-of-line keep-outs, 9 spacing, 2 cut spacing, 1 end-of-line spacing), so the
route step failed and ``make signoff`` stopped there. The route session read the SDC before the
SPEF and gave −4.5 ps of setup at SS (25 endpoints, total −53.2 ps).

.. code-block:: text

   [ERROR DRT-1231] Pin u_round_engine.addend\[31\]$_DFF_P_/SI does not have access point
   ECO 1 pins without access, 5 nets of 1 cells and 0 new cells to route again
   ECO 70 DRC markers
   ECO after setup at SS: worst -4.5 ps, total -53.2 ps, 25 endpoints failing

The commit after it drops every signal wire after DRT-1231 and routes again from the guides. It
has not run.

Sign-off of route-6, started by hand
------------------------------------

``make isc_unit-final isc_unit-gds isc_unit-views``, then ``signoff run signoff/isc_unit.toml``
without ``--record``, ran by hand on the ECO's database with its 70 router markers, and the
project's checks and the pair after it.

.. code-block:: text

   SIGNOFF FAIL isc_unit (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record
   fail hold/func/FF: -0.008637 ns (at least 0), engine_final_z[58]$_SDFFE_PP0P_/QN to final_z[58]$_SDFF_PP0_/D; 2 of 24680 endpoints miss
   fail hold/func/TT: -0.000119 ns (at least 0), engine_final_z[58]$_SDFFE_PP0P_/QN to final_z[58]$_SDFF_PP0_/D; 1 of 24680 endpoints miss
   fail port_skew/func/SS/core_clk: 0.070787 ns (at most 0.04685), u_nz_input.arrival_data[58]$_DFF_P_/CLK at 0.3167, mean 0.3875; 2 of 594 port registers over
   fail slew/func/SS: 2 pins over; worst _128032_/B 0.3409 ns (at most 0.32), _128031_/Y 0.3375 ns (at most 0.32)
   fail drop/VSS: 1.0336 % (at most 1), 7.24 mV at clock_spine_2 (56.97, 176.58)
   fail listed: 12 figures are not in runs/signoff.csv (--record writes them)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-6
   * - Setup at SS, TT, FF
     - +5.2, +121, +155 ps
     - +0.2, +109, +132 ps
   * - Hold at FF
     - +3.2 ps (func), +2.4 ps (shift)
     - −8.6 ps on 2 endpoints (both modes)
   * - Clock-pin slew at TT over 60 ps
     - 24 pins, 107.4 ps worst
     - none, 40.6 ps worst (an SRAM clock pin)
   * - Pins over 0.32 ns at SS
     - 33
     - 2, on one signal net
   * - Port registers outside the 46.9 ps window at SS
     - none
     - 2 of 594 (13 at FF), ``u_nz_input.arrival_data[58]`` 70.8 ps early
   * - core_clk insertion at SS (``check_clocks.tcl``)
     - 474.3 ps
     - 481.2 ps, at a register that the ECO clocked later
   * - Port-register skew at SS (``check_clocks.tcl``)
     - 34.6 ps
     - 90.7 ps
   * - Static drop on VSS
     - 0.77 %
     - 1.034 %
   * - Power on the workload
     - 93.6 mW
     - 93.3 mW

The worst setup path at SS ends at the enable of ``u_nz_input.u_head_gate`` from ``head_col[5]``
(+0.2 ps); the worst among registers runs from ``beat_data[126]`` to ``engine_final_z[20]``
(+2.3 ps). The worst hold path at FF runs from ``engine_final_z[58]``, on its leaf under the
north-east tap, through a hold buffer and a NOR gate to ``final_z[58]``, which the ECO moved two
stages (24 ps at FF) down ``eco_skew74`` and ``eco_skew75`` behind the sequencer's final gate:
−8.6 ps. The ECO allows a delay only where it read at least 10 ps more hold at FF than its
estimate of the delay there. Why the estimate missed here was not traced in this run.

Not done in this run: a second ECO round for the two hold endpoints, the tracing of the early
port registers behind the nonzero input's clock gates, of the slew net and of the VSS drop, and a
``make signoff`` that runs end to end.

Pair on route-6's views
-----------------------

``make isc_pair isc_pair-flat UNIT_SOURCE=unit`` and ``signoff run signoff/isc_pair.toml``, by
hand in the same build. The unit's models now carry its own derates in their input arcs.

.. code-block:: text

   FLAT SS link setup model worst u_unit0/rsum_in_data[102]   428.95 ps, flat worst u_unit0/rsum_in_data[102]   431.05 ps, agree
   FLAT SS port setup model worst rsum_in_data[45]          34.40 ps, flat worst rsum_in_data[45]          12.10 ps, agree
   FLAT SS port hold  model worst rsum_out_data[65]         77.95 ps, flat worst rsum_in_data[124]         80.24 ps, differ
   FLAT FF link hold  model worst u_unit0/rsum_in_data[64]    46.52 ps, flat worst u_unit0/rsum_in_data[64]    45.37 ps, agree
   FLAT FF port hold  model worst rsum_out_data[65]         24.48 ps, flat worst bcast_in_valid            15.66 ps, differ
   CHECK flat_timing FAIL: port hold at SS: the model's worst rsum_out_data[65] is not among the flat run's five worst

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4's views
     - route-6's views
   * - Setup from the models at SS
     - +64.6 ps (rerun with the 580 ps budgets)
     - +34.4 ps, ``rsum_in_data[45]`` into ``u_unit1``
   * - Hold from the models at FF
     - +22.8 ps
     - +8.3 ps, ``u_unit1`` to ``u1_axi_rdata[15]``
   * - Port setup at SS, models and flat
     - +64.6 and +9.9 ps at ``rsum_in_data[70]``
     - +34.4 and +12.1 ps at ``rsum_in_data[45]``
   * - gatesim
     - an assertion fired before reset
     - pass

When this record was written, the pair's sign-off had passed 25 groups (slack, electrical,
clocks, ir, gatesim, lvs, mutants, routing and the rest) and was still in drc after 30 minutes;
its verdict was not read. levels cannot pass while the unit fails.
