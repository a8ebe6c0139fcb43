Integration notes
=================

``isc_unit`` is a hard macro that the chip places in four rows of eight abutted instances, each
owning 1,024 columns of the constraint matrices. Neighbors in a row talk only through the chain
pins on their shared edge, so a row needs no routing between its instances. This page gives what
the chip must do around the macro. The ports and registers are specified in the interface
document, and the floorplan and clocking in the plan.

The macro is signed off by run route-20 (release 1.1, SIGNOFF PASS at both levels), which
rebuilt run route-19's layout byte for byte in its DEF. Figures on this page come from route-19's
reports, the routed unit and the pair built on its views, and are the same in route-20, unless
another run is named.

Placing a row
-------------

Every instance of a row is placed upright (R0) at the same y, with the next instance's origin one
macro width to the east. The west and east chain pins are partners at the same height, on the
same layer and in the same order, so abutted pins touch and connect. A mirrored instance would
put its pins on the wrong edge and in the wrong order. The macro width is a whole number of
1.728 um steps, so if the first instance's x lies on a multiple of 1.728 um from the chip's track
origin, every instance of the row lies on the site grid and on the M1, M3, M5 and M7 tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Three lanes, 63 steps
     - Release 1.1 (route-19), 65 steps
   * - Outline
     - 108.864 x 439.020 um
     - 112.320 x 439.020 um
   * - Core
     - 106.704 x 436.860 um, 1.08 um inside the outline
     - 110.160 x 436.860 um, 1.08 um inside the outline
   * - West and east pins
     - 262 on each edge, M4 and M6 alternating, between y = 87.468 and 265.616 um
     - The same
   * - North pins
     - 195 on M5, between x = 1.452 and 107.580 um, ``core_clk`` at x = 54.444 um
     - 195 on M5, between x = 1.500 and 111.036 um, ``core_clk`` at x = 56.172 um
   * - South pins
     - None
     - None

Pin coordinates are those of the pin centres. The three-lane build keeps release 1.1's height,
pin order, and the heights and layers of the west and east pins, and only its width changes. That
width is set by the three-lane placed cell count (the plan, section Floorplan), which gives 63
steps (run place3-3). At any width ``core_clk`` lies on the M5 track nearest the middle of the
north edge, and the other north pins keep their order on either side of it. A row of eight
instances at 63 steps is 870.912 um wide.

Release 1.1's limits allowed an outline of up to 114.048 x 442.260 um (66 steps). The pin order
table ``flow/pin_order.csv`` lists every pin with its edge, layer and order along the edge, and
the hand-off holds it next to the LEF that it was checked against.

Tie ``east_end`` high on the last instance of each row and low on every other. It must not
change while the core_clk domain is out of reset. At the ends of a row:

- the west end's ``bcast_in_*``, ``rsum_out_*`` and ``link_west_*`` connect to the fabric router,
  which must follow the link and credit rules of the interface document;
- the east end's ``bcast_out_credit``, ``rsum_in_valid`` and ``link_east_in`` may be tied low,
  and its other east pins left open.

Clock and phase
---------------

``core_clk`` is the macro's only clock pin. It enters at the centre of the north edge, and the
tree inside runs south from it. The macro forms aclk itself with a kit clock gate on core_clk
(``u_clock_divider.u_aclk_gate``). A port register samples ``aclk_phase`` and enables the gate,
so aclk rises on the core_clk edge after ``aclk_phase`` is sampled high and stays high for half a
core_clk period. In scan mode the gate passes every core_clk pulse.

You must drive ``aclk_phase`` from a core_clk register, high in exactly the core_clk cycle that
starts with the chip's aclk rising edge, and keep it toggling through every reset. The macro's aclk
then rises on the same core_clk edges as the chip's. ``aclk_phase`` is an ordinary core_clk input
with the 420 ps budget of the nonzero stream.

The views define aclk with ``-edges {1 2 5}`` on the gate's output.

Every port budget counts from the mean clock arrival at the macro's port registers. Your own
registers that drive or sample the macro's north pins, and the fabric router at the west end,
must therefore be clocked as late as those port registers are. The table gives the latency that
the budgets assume.

.. list-table::
   :header-rows: 1

   * - Arrival after the ``core_clk`` pin (route-19, ``check_clocks.tcl``)
     - SS
     - TT
     - FF
   * - core_clk at the port registers
     - 246.8 to 277.5 ps
     - 200.3 to 226.9 ps
     - 172.0 to 202.4 ps
   * - aclk at the AXI4-Lite port registers (through the divider's gate)
     - 257.4 to 271.2 ps
     - 200.8 to 215.0 ps
     - 170.9 to 186.3 ps

The specification limits the insertion delay to 350 ps for core_clk and 420 ps for aclk. The
macro's tree meets both: 316.9 ps for core_clk at SS, to the latest of the 12 registers that the
ECO clocks later on purpose, and 294.5 ps for aclk.
The model's clock-tree paths span every clock pin inside, from the SRAMs, which are clocked 44 to
112 ps ahead of the registers' mean at SS, to the latest register. Balance your clock tree against the
port registers' mean arrival, not against the model's extremes.

The note beside each model (``isc_unit_SS.clock`` and so on) gives the registers' mean arrival
after the pin, without derates, on its first line, and their mean early and late arrivals on the
next two. If you stand for the macro's registers with a virtual clock, take its early latency from
the early line and its late latency from the late line, each under your own derate. The kit's
early and late tables put them 8.5 ps apart at FF and 12.7 ps at SS (route-19).

Neighbors must see matched clock latency. Skew between the ``core_clk`` pins of two abutted
instances adds directly to one side of the link and takes from the other. In the pair, both pins
are driven from one buffer midway between them, and the flat timing of the link leaves 54.8 ps of
hold at FF and 490.4 ps of setup at SS. Skew between neighbors beyond that hold slack can break
the link.

Resets
------

``core_rst_n`` resets the core_clk domain and ``aresetn`` the aclk domain. Both are asynchronous
inputs. The macro synchronizes their assertion and release in their own domain, so each takes
effect two edges after it is sampled.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While it acts
   * - ``core_rst_n``
     - 4 rising edges of core_clk
     - No chain, link or nonzero port accepts or sends, and both link outputs are low
   * - ``aresetn``
     - 4 rising edges of aclk (8 of core_clk)
     - The AXI4-Lite interface accepts nothing and answers nothing

The divider has no reset, so ``aclk_phase`` must keep toggling while either reset is low. One
instance can be reset alone: its neighbors see its link pins fall, empty their FIFOs and zero
their credits. The proof in progress must then be restarted with a new START and a new proof
number. The hand-off constraints drop the hold checks of both reset pins.

AXI4-Lite commands
------------------

Each instance has its own AXI4-Lite slave with a 12-bit address. Proofs are started and fed
through the broadcast chain and the nonzero stream, so the chip uses AXI4-Lite to watch and
control them. The slave takes one write and one read at a time and answers OKAY or SLVERR.

.. list-table::
   :header-rows: 1

   * - Access
     - Register
     - Use
   * - Read 0x000
     - ID
     - Reads 0x4953_4301 on every instance
   * - Write 0x004
     - CONTROL
     - PAUSE (bit 0) holds ``nz_ready`` low, so that you can stop one instance's stream
   * - Read 0x008
     - STATUS
     - PHASE, ROUND, PROOF, both links, EAST_END and TAG. Poll PHASE for DONE (7)
   * - Read, then write 1s to 0x00C
     - ERROR
     - Sticky error flags, cleared by the bits written as 1
   * - Read 0x010 to 0x01C
     - WEIGHT_COUNT, WITNESS_COUNT, NZ_COUNT, SCALE_CYCLES
     - Progress of the load and accumulation, for a stalled stream
   * - Read 0x020 to 0x03C
     - FINAL_M0 to FINAL_M3, FINAL_Z0 to FINAL_Z3
     - The final M and Z after round 10

The Liberty models relate every pin to ``core_clk``. Because the macro's AXI4-Lite registers
change and sample only on aclk edges, the AXI4-Lite pins are timed against core_clk with a
multicycle path of two for setup and one for hold, stated by direction (``-end`` into the macro,
and ``-start`` through its outputs). The hand-off constraints ``isc_unit.chip.sdc`` hold these
exceptions. Note that a model's output pin is not a startpoint for the timer, so the output
exception names the paths through the pin. A ``-from`` on the pin is ignored with a warning.

The AXI4-Lite arcs of a model refer to the rising ``core_clk`` edge on which the macro's aclk
rises, and include the divider's gate and the aclk tree. The multicycle
paths supply the second edge, which a Liberty arc cannot express. ``axi_bresp[0]`` and
``axi_rresp[0]`` are constant, have no arcs, and are held at 0 by case analysis.

The setup and hold arcs of each input carry the macro's own on-chip variation: they are measured
under the macro's derates (5 % early and late on cells and wires, 10 % on the SRAM's typical-only
model), so that a chip that derates only its own cells and wires up to the macro's pins finds the
same slack as a flat run. The clock-to-output arcs carry no derate, since the chip's derates act on
them as cell delays.

Chain budgets
-------------

A chain link joins the output register of one instance to the input register of its neighbor,
so both sides share one period of 937 ps. Each side owns 330 ps of it, from its register to the
pin or from the pin to its register. Each macro's constraints therefore give the neighbor the
other 607 ps as input and output delay on every chain and link pin, counted from the mean clock
arrival at the port registers. When both sides of a link keep their own 330 ps, the link closes
with 277 ps of setup to spare, which covers the clock skew between the neighbors. Hold has no
such reserve, because the minimum outside delay is 0 on both sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the macro
     - Outside
   * - Chain and link
     - 330 ps
     - 607 ps
   * - Nonzero stream, ``aclk_phase``, ``east_end``
     - 517 ps
     - 420 ps
   * - AXI4-Lite
     - 934 ps of the 1,874 ps aclk period
     - 940 ps
   * - Scan, in shift at 100 MHz
     - 8,000 ps
     - 2,000 ps

The hand-off lists these budgets per port in ``isc_unit.budgets.csv``. At the west end of a row,
the fabric router owns the 607 ps outside the macro. In the pair, timed from the models, the
west-end outputs keep 24.9 ps of setup at SS (``rsum_out_data[102]``) and 17.9 ps of hold at FF
(``rsum_out_data[63]``), and no input of the pair keeps less than 16.5 ps of hold at FF
(``u1_axi_wdata[17]``).

Input pins load the chip with 0.66 fF at the median. Every switching input has a buffer at its
pin, and the SS model gives at most 5.6 fF, on the nonzero stream (``nz_valid``).

Power
-----

The macro's supply pins are its M7 straps. They run north to south over the whole core, from
y = 1.071 to 437.949 um, each 0.544 um wide, with one VDD and one VSS strap 0.128 um apart in
every 10.8 um (10 VDD and 10 VSS straps at 63 steps). M8 and M9 above the macro belong to the
chip's grid. Your M8 straps must cross the macro's M7 straps at intervals over its whole height
and drop vias onto every strap of their rail, and your M9 straps must feed those M8 straps. In the
pair, M8 and M9 straps 0.9 um wide at a 2.8 um pitch, with 0.5 um between VDD and VSS, stand in
for the chip's grid, fed by 16 um bumps in rows 50 um apart. Note that the default via arrays
break the deck's cut spacing between M8 and M9, and the pair spaces those cuts 0.114 um apart.

The sign-off solver draws the macro's current at the middle of each M7 strap (y = 219.510 um in
the 63-step macro). Put an M8 strap of each rail within about 0.25 um of that line, and a row of
bumps within about 8.5 um of it. With the row 12.5 um off the line the pair's drop rose to 2.2 %,
and to 2.8 % at 25 um.

The specification allows a static drop of 3 % per rail with each SRAM at 3 mW, and shares it out
between the levels because their drops add. The macro keeps 1.0 % of the supply, fed at its M7
straps, and leaves 2.0 % to the chip's grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-19
   * - Static drop inside the macro
     - 0.662 % on VDD (4.63 mV) and 0.661 % on VSS, against 1.0 %
   * - Static drop in the pair's grid, each unit at its workload power
     - 1.58 % on VDD and 1.22 % on VSS with the grid above, against 2.0 %, each unit at
       93.6 mW (the pair's configuration, above route-19's 92.6 mW); 2.80 % on VDD with the
       first grid (route-3)
   * - Power on the workload at TT
     - 92.6 mW, of which 54.1 mW in the SRAMs (estimate from their typical model) and 9.2 mW in
       the clock network
   * - Power density
     - 1.9 W/mm² of die, about 3.0 W for 32 instances

The 63-step unit is not routed yet. On stand-ins built from its placed database, with each unit at
93.6 mW, the pair's grid drops 1.55 % on VDD and 1.33 % on VSS. These are estimates, and the
pair document gives their run under Bumps and feed points.

The pair's first grid, with straps 1.6 um wide at 5.4 um, put a VSS strap right over the line of
strap middles, so each VDD strap's current ran 1.4 um along M7 to the nearest VDD strap. The grid
above keeps its share. The pair's document derives it.

Routing over the macro
----------------------

The LEF abstract blocks M1 to M7 over the whole macro except a strip 1.021 um tall along the
south edge, which holds no shape of the layout on any layer. Route no signal over the macro on
M1 to M7, and keep your own M7 shapes off its supply straps. M8 and M9 over the macro carry the
chip's power grid, whose width the IR share needs. Nothing may be placed or routed on the abutment
line between two instances of a row, where the chain pins touch.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` copies the built views of ``build/isc_unit/`` into
``build/handoff/``. It rebuilds nothing and fails, naming every missing file, when a view is
absent. It also fails unless every checked-in input recorded in the stage stamps of the build
(scripts, settings, constraints, RTL and the pin table) matches the commit given as
``HANDOFF_COMMIT`` (the checkout's HEAD by default). The views are therefore tied to a commit
whose files made them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``isc_unit.gds``
     - The layout, with the kit's cells as instances and the SRAMs as black boxes
   * - ``isc_unit.lef``
     - The abstract: outline, pins, supply straps and obstructions
   * - ``isc_unit_SS.lib``, ``isc_unit_TT.lib``, ``isc_unit_FF.lib``
     - Timing models, every pin related to ``core_clk``
   * - ``isc_unit.v``
     - The routed netlist without fill and taps
   * - ``isc_unit_SS.spef``, ``isc_unit_TT.spef``, ``isc_unit_FF.spef``
     - Extracted parasitics of the routed netlist
   * - ``isc_unit.func.sdc``, ``isc_unit.shift.sdc``
     - The macro's own constraints of each mode, resolved against its built clock tree
   * - ``isc_unit.pins.csv``
     - The pin order: edge, layer and order of every pin
   * - ``isc_unit.chip.sdc``
     - The chip's constraints around the macros: case analysis of the test controls,
       ``east_end`` and the constant response bits, the AXI4-Lite multicycle paths and the reset
       hold exceptions
   * - ``isc_unit.budgets.csv``
     - The budget of every port in each mode, read from the mode's constraints
   * - ``MANIFEST.csv``
     - Name, size, MD5, run and commit of every file

Every file except the GDS carries a comment at its top that names the run and the commit. A file
taken from the checkout rather than the build, such as the chip constraints, carries the suffix
``+local`` on its commit when it differs from that commit. Before you source
``isc_unit.chip.sdc``, set ``isc_units`` to every instance and ``isc_row_ends`` to the last
instance of each row.

The kit has no layout for its SRAM, so each SRAM is an empty cell ``fakeram_256x128`` in the
GDS. The chip's stream must accept that empty cell, as the pair's does.

The target ends with ``scripts/check_pin_order.py``, which holds the pin order to the LEF. It
fails on a pin that is missing from either file, on another layer or edge, out of its order
along the edge, or off the height of its partner on the other edge, and on any pin on the south
edge. When it fails, the target removes ``build/handoff/`` and exits non-zero.

Open items
----------

Route-19 closes the clock insertion (316.9 ps at SS against 350 ps; route-7 had 458.6 ps) and the
flat timing check (models and flat netlists within 6.6 ps on every link and port path; route-7's
ranked the pair's port hold paths differently). The one item left in ``signoff/pending``, the cell
count, changes nothing that the chip sees. The macro's registers see the clock 252.1 ps after its
pin at SS without derates (the latency note beside each model), 182.8 ps at FF.
