Project checks
==============

Besides the ``signoff`` command, seven short scripts of the project measure the targets of
``isc_unit`` that the command leaves out. Each prints its progress and ends with one line,
``CHECK <name> PASS`` or ``CHECK <name> FAIL: <reason>``, with exit status 0 or 1. A missing
input, a line that cannot be read, a crash or a time-out gives FAIL.

You run them with the make targets of ``flow/checks.mk``. The targets take no build
dependencies, so each one judges the files that are there.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
     - Reads
   * - ``check-reset-x``
     - ``scripts/reset_x_sim.sh``, ``tb/reset_x_tb.sv``
     - No control output is unknown after each reset
     - ``rtl/`` (``isc_pair.sv`` aside), ``tb/models/``
   * - ``check-scan``
     - ``scripts/scan_shift_sim.sh``, ``tb/scan_shift_tb.sv``
     - Every chain shifts its pattern from ``scan_in`` to ``scan_out``
     - ``CHECK_NETLIST`` (default ``build/isc_unit/6_final.v``), ``CHECK_CHAINS``
       (``build/isc_unit/8_cts_chains.rpt``, the chains as the tree stage restitched them), the
       PDK's Verilog cell models
   * - ``check-vt``
     - ``scripts/check_vt.py``
     - SLVT share of the standard cells
     - ``CHECK_DATABASE`` (default ``build/isc_unit/6_final.odb``) or a netlist
   * - ``check-utilization``
     - ``scripts/check_utilization.py``
     - Standard cells, taps and SRAMs as a share of the core area
     - ``CHECK_DATABASE``
   * - ``check-clocks``
     - ``scripts/check_clocks.tcl``
     - Insertion delay of core_clk and aclk, spread of every register and of the port registers,
       lead of the SRAMs, registers that the ECO clocks later, slew on the clock tree
     - ``CHECK_DATABASE``, the SPEF of each corner under ``CHECK_VIEWS``
       (``build/isc_unit/views/isc_unit_<corner>.spef``), both SDC files. It writes the port
       registers of each corner to ``build/checks/clocks`` (``CHECK_CLOCKS_OUT``).
   * - ``check-liberty``
     - ``scripts/check_liberty.tcl``
     - Setup, hold and clock-to-output of every port, view against routed
     - ``CHECK_VIEWS`` (``isc_unit_<corner>.lib`` and ``.spef``), ``CHECK_DATABASE``
   * - ``handoff``
     - ``scripts/check_pin_order.py``, at the end of the target
     - Edge, layer, order and height of every pin, pin order table against the LEF
     - ``build/handoff/isc_unit.pins.csv`` and ``isc_unit.lef``

For example:

.. code-block:: sh

   make check-scan CHECK_NETLIST=build/isc_unit/7_repair.odb
   make check-clocks CHECK_DATABASE=build/isc_unit/7_repair.odb

Limits
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Where
   * - SLVT share of standard cells
     - 32 %
     - ``check_vt.py``
   * - Utilization of the core
     - 51 % to 52 %
     - ``check_utilization.py``
   * - core_clk insertion delay, latest register
     - 350 ps
     - ``check_clocks.tcl``
   * - aclk insertion delay, latest register
     - 420 ps
     - ``check_clocks.tcl``
   * - Skew among the port registers of one clock
     - 80 ps
     - ``check_clocks.tcl``
   * - Skew among the registers on the tree's own clock (SRAMs and the ECO's later registers
       aside)
     - 80 ps
     - ``check_clocks.tcl``
   * - Slew at a register, gate or SRAM clock pin, at TT
     - 60 ps
     - ``check_clocks.tcl``
   * - View against routed, each port figure
     - 10 ps
     - ``check_liberty.tcl``

Reset simulation
----------------

Icarus (``iverilog -g2012``) simulates the RTL in four states with the local models of the PDK
cells and the SRAM. The testbench drives ``core_clk`` at 937 ps and toggles ``aclk_phase`` in
every cycle, resets included. Each reset is held for its minimum length (4 core_clk edges for
``core_rst_n``, 4 aclk edges for ``aresetn``). Every input other than the clock and the resets is
unknown wherever Interface of isc_unit allows it:

- data buses whenever their valid is low;
- every AXI4-Lite input in the core_clk cycle between two aclk edges;
- ``bready`` and ``rready`` while no response is due;
- the neighbors' link, valid and credit pins until the neighbors' own reset;
- ``east_end`` until the end of the first core_clk reset, and ``scan_in`` throughout.

The valid inputs of the nonzero stream and of AXI4-Lite stay low while their domain is in
reset, as the protocols require.

The mid-cycle sample of ``nz_ready``, ``bcast_in_credit``, ``rsum_in_credit``,
``bcast_out_valid``, ``rsum_out_valid``, ``link_west_out``, ``link_east_out`` and ``scan_out``
must be known from the edge at which the core_clk reset acts (edge n + 2 after the first low
sample n). The same holds for ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid`` from the edge at which the aclk reset acts. ``nz_ready`` also reads
CONTROL.PAUSE, so outside a core_clk reset it is checked from two aclk cycles after the aclk reset.

The script runs eight simulations: four starts at two alignments to aclk (the second one with
``east_end`` high). Each then resets the core_clk domain alone during a broadcast beat and an
AXI4-Lite write, the aclk domain alone during a read, and both together in traffic.

.. list-table::
   :header-rows: 1

   * - Start
     - Power-up
   * - ``power_on``
     - Both resets low from time zero, each for its minimum length
   * - ``core_first``
     - ``core_rst_n`` for its minimum length while ``aresetn`` stays low longer
   * - ``axi_first``
     - ``aresetn`` for its minimum length while ``core_rst_n`` stays low longer
   * - ``running``
     - Both resets high over unknown state for a few cycles, then both at minimum length

The RTL's assertions are compiled out (``-gno-assertions``), because they fire on the unknown
state before the first reset. Icarus reports 44 selects in ``always_comb`` blocks
(``isc_product_engine.sv``, ``isc_round_engine.sv``, ``isc_scatter_accumulate.sv``,
``isc_weight_loader.sv``, ``isc_weight_scaler.sv``) whose sensitivity it widens to the whole
vector. That changes no result, and Icarus rejected no construct.

Note that Verilog takes the ``else`` branch of an ``if`` on an unknown condition. During the two
edges before a reset synchronizer's output is known, a register assigned a constant outside
reset therefore becomes known without its reset. The simulation cannot catch a lost reset on
such a register (``link_west_out``, for example). A lost reset on a register that holds or counts
is caught.

Scan shift simulation
---------------------

Icarus simulates the netlist with ``scan_mode`` and ``scan_en`` high at 100 MHz, every functional
input held at a known value and the SRAMs as black boxes. The cell models are the PDK's
behavioral Verilog (``$FLOW_HOME/platforms/asap7/verilog/stdcell``), copied under
``build/checks/scan_shift`` for each threshold voltage, with their timing checks removed and
10 ps on each flop output. That delay keeps a flop behind a deeper clock branch from taking its
neighbor's new value in the same edge of the zero-delay clock tree. An ``.odb`` given instead of
a netlist is first written out with ``write_verilog``.

The testbench flushes zeros through all eight chains. Each ``scan_out`` then settles at 0 or 1,
which gives the chain's inversion, because SDFH has only QN. It then shifts a marker, the chain's
number and ``0011`` repeated from a phase of the chain's own. The first output that leaves the
settled value gives the chain's length, which must equal the count in the stitching report, and
every later bit must be the input bit delayed by that length and inverted as the chain inverts.
The run takes two to five minutes at 11,700 flops.

SLVT share
----------

The script counts the standard cells of a database (under ``openroad -python``) or a netlist by
the suffix of their master: ``_L`` LVT, ``_R`` RVT, ``_SL`` SLVT. Taps, fill, decaps and macros
are left out. A master with none of these suffixes fails the check.

Utilization
-----------

The script sums the area of every placed instance that lies in the core and divides it by the
area of the core box. Standard cells, tap cells and the nine SRAMs count, the SRAMs with their
whole footprint and without their keep-outs. Taps count because the floorplan sizes the core for
the cells, the SRAMs and the taps together. Filler cells are left out, because they only occupy
the row space that placement left free, and a filled layout would otherwise read close to 100 %.
They are found by their LEF class, CORE SPACER, which in this PDK also holds the ``DECAP`` cells.
The flow inserts no decaps. This is the count of ``report_design_area`` in the flow's logs. An
instance that is not placed fails the check.

The script also prints the width, height, area and aspect ratio (height over width) of the core
and the die, and the outline that would give exactly 52 % at the core's present aspect ratio. That
outline keeps the present margins. The die width is rounded to the nearest multiple of 1.728 um,
the abutment pitch of ``flow/floorplan.tcl``, and the core height up to whole rows, so the outline
given lands just under 52 %. The check also fails below the lower bar, because such a core is
larger than the cells need and its outline should shrink. ``--limit PCT`` and ``--floor PCT``
replace the two bars, for a test.

OpenDB aborts the whole process on a file that is not a database, so the script reads the
database in a child process and fails with the signal that stopped it.

Clock insertion delay and skew
------------------------------

``check_clocks.tcl`` runs one OpenROAD session for each corner (SS, TT, FF) and mode (func,
shift), since a session with several corners mixes the generated aclk's latency between them.
Each session reads the corner's Liberty and SPEF, then the mode's SDC with ``clock_tree_built``
set, and propagates every clock. In shift mode it frees ``scan_mode``, because the timer passes
no rising edge through a clock gate whose test enable is held at 1, and the aclk registers would
have no clock.

- The tree must be built. A net that clocks more than 64 registers directly fails the check.
- The aclk domain is every register reached from ``u_clock_divider/u_aclk_gate`` through buffers
  and gates. Its limit applies in shift mode too, where core_clk reaches it through the same
  gate. Every other register, SRAM clock pins included, belongs to core_clk.
- The slew is read at every pin of every clock net: the clock pins of registers, clock gates and
  SRAMs, and the pins of the buffers and gates between them. The clock pins are held to 60 ps at
  TT. The other pins are reported at each corner, with the worst of each kind.
- Insertion delay is the late arrival of the rising edge at each clock pin, registers and SRAMs,
  from the ``core_clk`` pin. The latest pin of each domain is held to its limit.
- Every other figure uses the nominal latency, midway between early and late, as the sign-off's
  port budgets do. The register mean is the mean over every register of the domain, SRAMs aside,
  which is the sign-off's mean clock arrival.
- The spread of the registers on the tree's own clock is held to the specification's skew target
  of 80 ps. The SRAMs' lead and the registers that the routed ECO clocks later for setup are
  deliberate offsets, so they are listed beside it, with the spread of all registers. The target
  is stated in the specification, so the check fails where it is not met.
- Port registers are found as the sign-off finds them. Every register with a timed path from an
  input other than ``core_clk``, ``core_rst_n`` and ``aresetn``, or to an output, under the
  functional SDC counts. The resets reach only the first stage of their synchronizers, through
  exceptions. The functional SDC times ``scan_in`` and ``scan_out``, so the first and last
  register of every chain counts. The shift session of a corner takes the list that the func
  session wrote, because in shift mode ``scan_en`` times a path to every register. Their spread
  is held to 80 ps.

The deliberate offsets are reported beside these figures, so that the port-register spread is
not read as the whole tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Found by
     - Reported
   * - SRAM clock pins
     - Instances of ``fakeram_256x128``. Every SRAM must have a timed clock pin.
     - Latency range, and lead on the register mean
   * - Registers clocked later by the ECO
     - Clock pin on the output net of a delay stage ``eco_skew<n>`` of ``flow/eco.tcl``. Every
       stage must clock a register or the next stage.
     - Count, latency range, and delay after the register mean
   * - Registers without the ECO's
     - All registers less the group above
     - Low, high, mean and spread, the balance of the tree itself

The script ends with three tables, one line per corner, mode and clock.

.. list-table::
   :header-rows: 1

   * - Table
     - Columns
   * - Insertion and port skew
     - Clock pins, insertion delay, port registers, port-register skew
   * - Spread
     - All registers (count, low, high, mean, spread), registers without the ECO's (the same)
   * - Offsets
     - Port registers (low, high, skew), SRAMs (count, lead), ECO's registers (count, delay
       after the mean)

A missing SPEF fails the corner. The session then estimates parasitics from placement, so that
you still see the figures. A session that stops, a clock without a result line, and a figure
that is missing or is not a number also fail the check.

For a test, ``CHECK_CLOCKS_TREE_SKEW_PS`` replaces the 80 ps target of the tree's spread,
and ``CHECK_CLOCKS_CORNERS`` and ``CHECK_CLOCKS_MODES`` shorten the run (``"TT"``, ``"func"``).

Liberty views
-------------

``check_liberty.tcl`` times each corner twice under the same constraints. The first session
(``sta``) places the view's ``isc_unit`` cell alone under a generated top with the same ports.
The second (``openroad``) reads the routed database with the corner's standard cells and SPEF.
Both create core_clk at 937 ps on its pin (and aclk on the divider in the routed macro),
propagate the clocks, so that the view's clock tree path counts, hold ``scan_mode`` and
``scan_en`` at 0, drive every data input with ``BUFx2_ASAP7_75t_R``, load outputs as the
functional SDC does, and give every port zero delay against core_clk. There is no uncertainty.
In the routed macro, each input's setup and hold are read under the derates of the unit's
functional SDC (5 % early and late, 10 % on the SRAM), because a top that times the unit from its
view derates only its own cells and wires up to the unit's pins. Clock-to-output is read without
derates, because a top derates those arcs as cell delays. Each input's setup (period less the
worst setup slack) and hold (less the worst hold slack), and each output's clock-to-output maximum
and minimum, must agree within 10 ps. A figure that only one side has is also a miss.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Reset simulation
     - A copy of ``rtl/`` in which ``isc_chain_rx.sv`` loses ``credit <= 1'b0`` from its reset
       branch
     - ``bcast_in_credit`` and ``rsum_in_credit`` unknown as soon as the reset acts, in all
       eight runs, FAIL
   * - Scan shift
     - The netlist written from ``7_repair.odb``, with the ``SI`` connections of cells 100 and
       700 of chain 2 swapped
     - Chain 2 is 866 flops long against 1,466 in the report, FAIL
   * - SLVT share
     - The netlist written from ``7_repair.odb``, with every RVT master renamed to its SLVT twin
     - SLVT 84.25 % of 83,164 cells, FAIL
   * - Utilization
     - ``10_groute.odb`` of run route-1, after global route
     - 25,558.9 um² in a 47,989.3 um² core, 53.26 %, above 52.0 %, FAIL
   * - Utilization
     - ``7_repair.odb`` with ``--limit 10``
     - 50.71 %, above 10.0 %, FAIL
   * - Utilization
     - ``7_repair.odb`` of run route-3, placed, with the default bars
     - 50.71 %, below 51.0 %, FAIL
   * - Utilization
     - A text file named ``garbage.odb``
     - ``garbage.odb cannot be read, the reader stopped on signal 6``, FAIL
   * - Insertion delay and skew
     - ``7_repair.odb``, placed, with ideal clocks and no SPEF
     - ``core_clk`` clocks 9,056 registers directly (no tree), FAIL
   * - Pin order
     - A copy of the pin table with ``bcast_in_data[1]`` and ``[2]`` swapped and
       ``rsum_in_data[3]`` moved to M4
     - ``CHECK pin_order FAIL: 5 mismatches``
   * - Pin order
     - A LEF with ``aclk_phase`` moved 2.4 um east
     - 4 mismatches on the north edge, FAIL, after which the hand-off target removed its folder
   * - Clock-pin slew
     - ``8_cts.odb`` of run cts-3, with placement parasitics
     - ``24 clock pins over 60 ps of slew at TT, worst 120.3 ps at beat_data[124]$_DFF_P_/CLK``,
       FAIL
   * - Liberty views
     - No views under ``build/isc_unit/views``
     - ``no Liberty view build/isc_unit/views/isc_unit_SS.lib``, FAIL
   * - Skew of the tree's registers
     - Route-7's ``6_final.odb`` at SS in func
     - ``core_clk skew over the tree's 11394 registers 104.0 ps, above the target of 80 ps (129.9 ps
       with the ECO's 185 later registers)``, FAIL
   * - SRAM clock pins, ECO stages
     - A copy of route-7's ``6_final.odb`` with ``u_sram_e0.u_macro/clk`` cut off and the one
       register of ``eco_skew3`` moved to the stage's input net
     - ``8 SRAM clock pins timed for 9 SRAMs`` and ``ECO delay stage eco_skew3 clocks no register
       and no stage``, FAIL
   * - Port register list
     - Route-7's ``6_final.odb`` at TT in shift mode alone
     - ``no list of port registers`` from the func session, FAIL
   * - Result lines
     - A stand-in ``openroad`` on the path that prints ``spread n/a`` and a line with one figure
     - ``figure spread reads 'n/a'`` and ``no figure`` for every other key, FAIL

The utilization check was also run on the route-1 database after the PDK's fillers of all three
threshold voltages (714,495 instances) had been placed in it. The figure stayed at 53.26 %.

The Liberty check was also run on a view that ``write_timing_model`` wrote at SS from the
clock-tree database (``8_cts.odb``) with the functional SDC and placement parasitics, against the
same database. It compared 1,207 figures and failed. The worst differences were 16.8 ps of setup
and 12.8 ps of hold at ``nz_valid``, and 59 ps and 76 ps of clock-to-output at ``scan_out``. Note
that such a view carries the SDC's uncertainty and derates, which this check leaves out. The view
had no arcs for the AXI4-Lite pins, ``scan_in`` and three ``scan_out`` bits.

Results on the placed design
----------------------------

These figures come from the RTL and from ``7_repair.odb``, before the clock tree. They are not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Verdict
   * - Reset simulation
     - RTL
     - 8 runs, no unknown control output
     - PASS
   * - Scan shift
     - Netlist of ``7_repair.odb``
     - 8 chains of 1,465 and 1,466 flops, chains 0 and 4 inverting, no wrong bit
     - PASS
   * - SLVT share
     - ``7_repair.odb``
     - 431 of 83,476 cells (0.52 %), with LVT 16.99 % and RVT 82.50 %
     - PASS
   * - Utilization
     - ``7_repair.odb``
     - 24,286.5 um² (cells 11,461.3, taps 185.0, SRAMs 12,640.3 um²) in a 109.512 x 438.210 um
       core, 50.61 %
     - PASS
   * - Utilization
     - ``7_repair.odb``, rebuilt on a 110.160 x 433.350 um core
     - 24,209.8 um² of 47,737.8 um² (50.71 %). At 52 % the die would be 110.592 x 431.730 um.
     - PASS
   * - Insertion delay and skew
     - ``7_repair.odb``
     - No tree (``core_clk`` clocks 9,056 registers directly), no SPEF
     - FAIL
   * - Liberty views
     - none
     - No views
     - FAIL

Results on the routed design
----------------------------

These figures come from ``6_final.odb`` of run route-7 and its views, extracted at each corner,
by the steps of its ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Scan shift
     - 8 chains of 1,465 and 1,466 flops, 96 or 97 bits each, no wrong bit
     - PASS
   * - SLVT share
     - 2.17 % of cells
     - PASS
   * - Utilization
     - 51.57 % of a 110.160 x 436.860 um core
     - PASS
   * - Insertion delay and skew
     - core_clk 458.6 ps at SS (at ``engine_final_m[77]``, behind the ECO's delay stages),
       356.6 ps at TT and 318.8 ps at FF. Port-register skew 36.2, 42.4 and 49.9 ps over 594
       port registers. Skew over all registers 129.9, 117.6 and 126.6 ps, see below. The aclk
       delay is up to 392.1 ps, with 12.7 ps of port-register skew and 13.1 ps over all 147
       registers. No clock pin over 60 ps of slew at TT (39.7 ps worst)
     - FAIL
   * - Liberty views
     - 1,428 figures a corner; the worst difference of each kind reads +0.0 ps at SS, TT and FF
     - PASS

The spread figures of route-7 come from a later run of the present ``check_clocks.tcl`` on the
same layout and views. Route-7's own run counted 592 port registers of core_clk, since it left out
the scan pins, against the sign-off's 594. The two it missed are the ends of scan chain 7,
``u_sram_e3.write_enable`` (behind ``scan_in[7]``) and
``u_rsum_port.u_east_rx.g_entry[1].entry[113]`` (driving ``scan_out[7]``). The other chains
begin and end at registers that a functional pin already reaches. The port-register skew did not
change.

.. list-table:: core_clk latency of route-7, nominal, in ps
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - All 11,579 registers, low to high (mean)
     - 298.3 to 428.2 (372.0)
     - 215.2 to 332.8 (303.6)
     - 170.9 to 297.5 (268.3)
   * - Spread of all registers
     - 129.9
     - 117.6
     - 126.6
   * - 11,394 registers without the ECO's, spread, target 80
     - 104.0
     - 116.9
     - 126.6
   * - 594 port registers, low to high
     - 350.6 to 386.8
     - 277.1 to 319.5
     - 236.2 to 286.1
   * - 9 SRAM clock pins, lead on the register mean
     - 94.4 to 124.4
     - 67.6 to 109.2
     - 53.4 to 102.8
   * - 185 registers behind 64 ECO stages, after the register mean
     - -19.5 to 56.2
     - -22.7 to 29.2
     - -29.4 to 26.3

The earliest register at every corner is ``head_last`` and the latest is ``engine_final_m[77]``
(SS, TT) or ``beat_data[125]`` (FF). The ECO's registers widen the spread by 25.9 ps at SS and
by less than 1 ps at TT and FF. Without them the tree itself still spreads 104.0 to 126.6 ps. aclk spreads 13.1 to 14.1 ps over
its 147 registers and has no SRAM and no ECO register.
