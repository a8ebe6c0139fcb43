Two-unit pair
=============

``isc_pair`` places two ``isc_unit`` macros side by side, ``u_unit0`` west and ``u_unit1`` east, so
that every chain pin on the east edge of ``u_unit0`` touches its partner on the west edge of
``u_unit1``. The chain between them has no wire and no cell of its own. A margin on the west, east
and north sides holds one buffer for every pair port, the pair's pins, and the rows and taps for
those buffers. M8 and M9 straps over the whole die stand in for the chip's power grid. You use the
pair to close the chain and link timing between two instances, both from the unit's Liberty models
and flat from both routed netlists, and to measure the drop in a grid like the chip's.

Floorplan
---------

The die is sized from the unit's abstract. The west and east margins are a whole number of
1.728 um steps, the least common multiple of the site width and the M1, M3, M5 and M7 pitches, so
the west unit lands on the placement grid and on the tracks. The north margin is a whole number of
rows. Both units are upright (R0) and stand on the die's south edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Unit
     - 108.864 x 439.020 um (63 steps)
   * - West and east margins
     - 13.824 um (8 steps of 1.728 um)
   * - North margin
     - 14.040 um (52 rows)
   * - Die
     - 245.376 x 453.060 um
   * - ``u_unit0`` origin
     - (13.824, 0)
   * - ``u_unit1`` origin
     - (122.688, 0), on the east edge of ``u_unit0``

The rows start one row inside the die's south and north edges, so that the outer rails keep their
vias. Rows and taps are cut wherever a unit lies, so standard cells are placed in the margin only.

The unit's width is a whole number of 1.728 um steps, and so of the M5 pitch (0.048 um), which puts
the north pins of both units on the M5 tracks. The floorplan still measures each unit's north pins
against the tracks, and where they miss it adds a second pattern of M5 tracks at their phase, so
that the router can reach them. A unit whose width is not a multiple of the pitch needs that.

Pins and port buffers
---------------------

Every pair port reaches exactly one unit pin, except ``core_clk``, ``aclk_phase``, ``scan_en`` and
``scan_mode``, which reach both units. Each pin is placed on its unit pin's layer and line:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - West
     - 262, chain and link (M4 and M6)
     - at the heights of the west pins of ``u_unit0``
   * - East
     - 262, chain and link (M4 and M6)
     - at the heights of the east pins of ``u_unit1``
   * - North
     - 381, the ports of each unit (``u0_``, ``u1_``) and ``east_end`` (M5)
     - above the unit's own pin
   * - North centre
     - ``scan_mode``, ``aclk_phase``, ``core_clk``, ``scan_en`` (M5)
     - 0.432 um apart, ``core_clk`` in the middle on the M5 track nearest the abutment line

Every port except ``core_clk`` has a ``BUFx2_ASAP7_75t_R`` on its line, 1.5 um from the unit's edge
for inputs and from the die's edge for outputs. ``scan_en`` and ``scan_mode`` feed both units and get
a ``BUFx6f_ASAP7_75t_R`` instead, because a BUFx2 driving both units' pins exceeds the slew limit.
``east_end`` of ``u_unit0`` is tied low by a ``TIELOx1_ASAP7_75t_R`` in the north margin.

The 262 chain nets between the units are connected by the touching pins. The routing stage adds a
0.12 um wire on the pin's layer across the shared edge, inside both pins, so that extraction gives
each of those nets its parasitics.

Power grid
----------

The grid ends on M9 and signals stay on M2 to M7. In the margin the cells' M1 and M2 rails rise
through M5, M6 and M7 straps, as in the unit. Over the whole die, M8 and M9 straps stand in for the
chip's grid, and a macro grid joins each unit's M7 straps (its supply pins) to the M8 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (one rail)
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - margin
   * - M5
     - 0.12 um
     - 5.4 um
     - margin
   * - M6
     - 0.288 um
     - 5.4 um
     - margin
   * - M7
     - 0.544 um
     - 10.8 um
     - margin, and inside the units
   * - M8, M9
     - 0.9 um
     - 2.8 um
     - whole die

VDD and VSS straps on M8 and M9 are 0.5 um apart, the spacing that the technology LEF asks of
straps narrower than 1 um (wider ones need 1 um). The KLayout deck's M8.S.8 and M9.S.8 ask for 1 um
beside any edge longer than 1 um, which every long wire at the LEF's 0.08 um track pitch breaks as
well. Sign-off counts those two rules among the classes that stock blocks break, and its drc check
on the rebuilt pair found no other marker. The M8 straps are placed so that a gap between a
VDD and a VSS strap is centred on the middle of the units' M7 straps (219.510 um above the die's
south edge), which ``flow/pair/pdn.tcl`` finds from the units' supply pins. The cuts between M6 and
M7 are spaced at 0.34 x 0.08 um and those between M8 and M9 at 0.114 um, because the default via
arrays break the deck's via spacing there. Each crossing of a unit strap and an M8 strap holds
12 x 7 cuts, and each M8 and M9 crossing 8 x 8.

Sizing the grid
~~~~~~~~~~~~~~~

The static drop of the pair's grid must stay within 2.0 % of the supply (14.0 mV at 0.7 V), on top
of the unit's own 1.0 %. Each unit draws 92.8 mW, or 132.6 mA on each rail, so the pair's grid
carries 265 mA. Sign-off's solver draws a macro's current at the middle of each of its supply pin
shapes, which for a unit is one point halfway up each M7 strap (its current report shows none in
the straps away from that point): 13.3 mA on each of the 10 VDD and 10 VSS straps, all on one line
across the die. The drop from that
line to the bumps is the sum of three terms, with the kit's resistances as sign-off reads them
(0.401 ohm a square on M7, M8 and M9, 8.2 ohm a V7 cut and 6.3 ohm a V8 cut):

* M7 from a strap's middle to the nearest M8 strap of its net, at 0.737 ohm/um on a 0.544 um strap.
* The V7 cuts of that crossing.
* The M8 and M9 mesh from the line to the bump row. With each layer's straps at width w and pitch
  p, the mesh acts on one rail as a sheet of R = 0.401 p/w ohm a square. Each bump of a row P apart
  collects I = 265 mA x P / 217.728 um from the line (217.728 um is the width of the two units). With
  the row d off the line, the drop from a bump's edge (a = 8 um, half the pad) to the point of the
  line midway between two bumps is
  I R / (4 pi) x [ln(2 cosh(2 pi d / P) + 2) - ln(2 - 2 cos(2 pi a / P))],
  which for d = 0 is I R / (2 pi) x ln(1 / sin(pi a / P)).

For the worst VDD strap:

.. list-table::
   :header-rows: 1

   * - Term
     - 1.6 um at 5.4 um, no gap on the middle (65 steps)
     - 0.9 um at 2.8 um, gap on the middle (63 steps)
   * - M7 to M8
     - 1.39 um below and 2.42 um above: 1.02 ohm in parallel with 1.78 ohm, 0.65 ohm, 8.6 mV
     - 0.25 um below and 1.65 um above: 0.18 ohm in parallel with 1.22 ohm, 0.16 ohm, 2.1 mV
   * - V7
     - 147 cuts, 0.056 ohm, 0.7 mV
     - 84 cuts, 0.098 ohm, 1.3 mV
   * - M8 and M9 to the bumps (P = 50 um)
     - I = 59 mA, R = 1.35 ohm a square, d = 7.2 um: 10.6 mV
     - I = 61 mA, R = 1.25 ohm a square, d = 0: 12.1 mV x ln(1 / sin(0.503)) = 12.1 mV x 0.73 =
       8.8 mV
   * - Sum
     - 19.9 mV, 2.8 %
     - 12.2 mV, 1.7 %

Most of the old drop was the 1.4 um of M7 between the middle of the unit's VDD straps and the
nearest VDD strap on M8, because a VSS strap lay across that point. The M7 term is set by the M8
straps' phase and spacing, so the gap between VDD and VSS straps is placed on the middle, and it is
made 0.5 um by keeping the straps under 1 um wide. The narrower straps at about half the pitch
also hold 8 % more metal, which lowers the mesh's sheet resistance by as much. The mesh term
depends on where the bump rows lie: 8.8 mV with a row on the line, 10.0 mV at 7.2 um off it,
12.3 mV at 12.5 um and 20.0 mV midway between two rows (25 um). The bump rows are therefore placed
on the units' middle, and a chip that places the unit rows must keep a bump row within 8.5 um of
each unit row's middle, where the sum reaches 14 mV. The sum leaves out that the solver joins the strap
middles of each unit in one node, so that the better straps carry more of the current, and it
therefore comes out a little above the solver's figures below.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The grid is fed as from flip-chip micro-bumps with 16 um pads, at a 25 um pitch along a row and
50 um between rows. Each rail's bumps are 50 um apart in both directions, and VDD and VSS alternate
along each row. One row lies on the middle of the units' M7 straps. The columns are counted from
the abutment line, with a VDD column 12.5 um west of it and a VSS column 12.5 um east of it, so that
the pattern stays centred on the pair at any unit width. The two units see it mirrored, VDD nearer
the line in ``u_unit0`` and VSS in ``u_unit1``, and in a chip row each unit stands 8.864 um further
along the 50 um pitch than its west neighbor. The solver's figure therefore holds for this phase
alone, and the mesh term of the sum above, taken midway between bumps, bounds any other. Counted
from the die's west edge, as for release 1.1, the last VSS column of the 63-step pair would miss
the die by 0.124 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
   * - VDD
     - x = 10.188 + 50i, y = 19.510 + 50j
     - 45
   * - VSS
     - x = 35.188 + 50i, y = 19.510 + 50j
     - 45

A bump is counted only where its pad lies wholly on the die. Each bump feeds every M9 strap of its
rail under the pad (five or six at the 2.8 um pitch), at four points along the strap 4 um apart,
since a single point per bump overstates the drop of the thin M9. The final stage writes the points
(1,008 on VDD and 1,080 on VSS) to ``build/isc_pair/power_sources.toml``, and they stand under
``[power]`` in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
   * - Four-lane unit at 92.8 mW, 1.6 um straps at 5.4 um, bump rows at y = 25 + 50j
     - 2.80 %, 19.6 mV
     - 1.14 %, 8.0 mV
   * - Four-lane unit at 92.8 mW, 0.9 um straps at 2.8 um, gap and bump row on the units' middle
     - 1.52 %, 10.6 mV
     - 1.29 %, 9.0 mV
   * - 63-step stand-in at 93.6 mW, columns from the die's west edge (estimate)
     - 1.55 %, 10.8 mV
     - 1.45 %, 10.1 mV
   * - 63-step stand-in at 93.6 mW, columns from the abutment line (estimate)
     - 1.55 %, 10.8 mV
     - 1.33 %, 9.3 mV

The first row is the pair's sign-off ir check before the grid was changed, the second the same
check on the pair rebuilt with the new grid and bumps. The worst node of each is a unit's supply
node, which the solver places at the centre of the unit's straps of that net (VDD of ``u_unit0``
at 66.176, 217.755 um in both runs, and VSS of ``u_unit1`` at 183.224, 217.755 um before and of
``u_unit0`` at 70.904, 217.755 um after).

The last two rows are estimates from the pair built on stand-ins of the placed 63-step unit
(``UNIT_SOURCE=standin``), with each unit at the 93.6 mW of the sign-off configuration. The unit's
supply straps in the stand-in abstract are those of its power grid stage, so only the unit's power
is assumed. Both worst nodes lie in ``u_unit1`` (VDD at 175.040, 219.510 um and VSS at 174.368,
219.510 um). With the columns counted from the west edge, VSS has four columns and 864 feed points,
and its drop is 0.12 points higher.

Clock
-----

``core_clk`` enters at the north centre. One ``BUFx16f_ASAP7_75t_L`` on the abutment line, 4 um
above the units, drives both units' clock pins, which lie 54.4 um to each side of it, so the two
branches are alike. Each unit's own insertion delay is in its Liberty model as its clock tree paths, and its
registers' mean arrival in the note beside the model.

Constraints
-----------

``constraints/isc_pair.func.sdc`` and ``constraints/isc_pair.shift.sdc`` keep the unit's clocks,
uncertainties, derates, drivers and loads. The units' AXI4-Lite pins are timed against core_clk with
a multicycle path of two for setup and one for hold, stated by direction (``-end`` into the unit,
``-start`` out of it). Bit 0 of each AXI4-Lite response is held at 0 by case analysis, because the
unit answers only OKAY or SLVERR and its model has no arc on that pin.

Port budgets are those of the unit, apart from the chain and link ports (below), and count from the mean clock arrival at the registers of the
unit behind the port, which the neighbouring unit in the row and the chip see at the same time. The
SDC defines a virtual copy of ``core_clk`` for each unit, whose early and late latency is that
unit's once the clock is propagated:

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports
     - Latency
   * - ``core_clk_west``
     - west chain and link ports, ``aclk_phase``, ``u0_*``
     - that of ``u_unit0``'s registers
   * - ``core_clk_east``
     - east chain and link ports, ``east_end``, ``u1_*``
     - that of ``u_unit1``'s registers

With the units' netlists, as in the flat timing, the latency is the mean early and late arrival at
the unit's own registers (aclk's left out). With the units as Liberty models it is the arrival at
the unit's clock pin plus the registers' mean early and late arrival after that pin, which the
unit's views note beside each model (``isc_unit_SS.clock`` and so on, without derates, with the
midpoint on the first line). The SDC takes 0.95 of the early note and 1.05 of the late one, since
the pair's derates act on the unit's tree like on any other cell and wire. The latency is fixed
when the SDC is read, so a session that times paths must read or estimate the parasitics first.
Where the model's clock wire has none, the SDC prints a note and leaves the wire out, which the
structural crossing check, reading it without parasitics, does not mind.

Both views use the virtual clocks because a reference pin and a clock latency are read on
different sides. OpenSTA reads the arrival at a ``-reference_pin`` on the side of the check at
both ends of a port, early for hold and late for setup. A clock's latency is read on that side at
a launch, and on the other side at a capture, so an output's hold counts from the late latency and
its setup from the early one. Route-7's flat timing counted from one register through
``at_mean_arrival`` and the models from the virtual clocks. The inputs agreed, and every output
read 33 to 46 ps better flat: ``rsum_out_data[65]`` had +42.4 ps of hold at FF flat against
+9.8 ps from the models. The reference register's spread between early and late arrival was
38.2 ps of that, and the derated midpoint in the note took 5.0 ps back, since it put the late
latency that early (and the early one 4.5 ps late) at FF. The early and late notes replace that
midpoint. The clock wire into each unit, which the flat netlists lack, shifts both ends of a path
alike. With both changes, route-7's netlists and its FF and SS views, written again with the
notes, give ``rsum_out_data[65]`` +4.8 ps of hold at FF from the models and +3.4 ps flat, and
``bcast_in_data[28]`` +16.3 and +16.6 ps.

In the flat timing a net that leaves a unit is one net with one driver, and the parasitics file read
last sets its parasitics. The units' files are read after the pair's, so such a net keeps the unit's
wire from its driver to the unit's pin and leaves out the pair's wire beyond it (about 1 fF at
``link_west_out``). In the other order run route-23's flat netlists lost the 21 fF wire across the
unit from the BUFx2 that drives ``link_west_out``, and read that port's setup at SS as +138.4 ps
against +45.5 ps from the models. With the units' files last the same netlists read +51.8 ps
(``flat_timing.tcl`` of the present tree on route-23's build).

Each model's input setup and hold arcs include the unit's own derates (see the integration notes),
which a derate in the pair's SDC does not reach inside a model. With underated arcs, route-4's
models put ``rsum_in_data[70]`` at +64.6 ps of setup at SS and the flat netlists at +9.9 ps. The
model's clock tree paths span every clock pin from the SRAMs, which lead by up to 100 ps, to the
latest register, so the latency is taken from the note and not from those paths (route-4 took
their midpoint, 42 ps ahead of the mean at SS).

The chain and link ports leave the neighbour 580 ps, not the unit's 607 ps, in both directions. A
port passes the pair's own port buffer and the wire across the margin as well as the unit's (19 ps
at SS on ``link_west_out`` in the route-4 pair), and with 607 ps the flat netlists of route-4 missed
by 17.1 ps at ``rsum_in_data[70]``. A neighbouring unit still takes only its own 330 ps, so the row
closes. The virtual clocks share no clock path with the units, so the derates act on the pair's own
clock path (55 ps at SS in the rebuilt pair) at both ends of a port path, as they would between the
pair and a neighbour on another clock branch of the chip. In
the shift constraints the same two clocks serve every port on the side of their unit.

Building
--------

``flow/pair.mk`` builds the pair under ``build/isc_pair/``. The unit's views are make variables,
taken from ``build/isc_unit/views/`` and ``build/isc_unit/6_final.*``. With ``UNIT_SOURCE=standin``
the flow uses stand-ins that ``isc_pair-standin`` makes from the placed unit (an abstract, a model
for each corner, a netlist and estimated parasitics), which serve only while the routed unit is
missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``isc_pair-synth``
     - ``1_synth.v``, in under a second, with the unit as a black box
   * - ``isc_pair-early``
     - the early sign-off run on the synthesized netlist
   * - ``isc_pair``
     - floorplan, pins, grid, port buffers, clock, hold repair, route, fill, ``6_final.odb`` and
       ``6_final.gds`` with the unit's GDS merged in
   * - ``isc_pair-timing``
     - timing from the models, one session for each mode and corner
   * - ``isc_pair-flat``
     - ``scripts/flat_timing.tcl``, which prints ``CHECK flat_timing PASS`` or ``FAIL``
   * - ``isc_pair-signoff``
     - the full sign-off run

Results
-------

These figures come from run route-7: the pair built by ``make signoff`` on the routed unit's views,
its sign-off and the flat timing of both units' final netlists with their SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-7
   * - ``signoff`` on ``isc_pair``
     - SIGNOFF PASS, 27 groups (drc, lvs, ir, gate-level simulation and mutants among them)
   * - Setup from the models
     - +25.0 ps at SS, ``rsum_in_data[120]`` into ``u_unit1``; +30.6 ps at the output
       ``link_west_out``
   * - Hold from the models
     - +8.2 ps at FF, ``u_unit1`` to ``u1_axi_rdata[9]``; +20.9 ps at the input
       ``bcast_in_data[28]``
   * - Links between the units, models and flat
     - setup +466.5 and +468.9 ps at SS (``u_unit0/rsum_in_data[102]``); hold +44.7 and
       +43.5 ps at FF (``u_unit0/rsum_in_data[70]``)
   * - Pair ports, flat
     - setup +20.6 ps at SS (``rsum_in_data[120]``); hold +16.7 ps at FF
       (``bcast_in_data[28]``)
   * - Static drop in the pair's grid
     - 1.58 % on VDD (11 mV, inside ``u_unit0``) and 1.22 % on VSS, against 2.0 %
   * - Power on the workload
     - 187.3 mW, each unit at the 93.6 mW that the configuration states

Route-7's flat timing script failed on one comparison. The models' worst port hold path was the
output ``rsum_out_data[65]`` (+9.8 ps at FF, +42.4 ps flat), and the flat run's were inputs
(``bcast_in_data[28]``, +16.7 ps at FF, +20.9 ps from the models). The cause was the reference
of the output budgets (see Constraints). Route-7's views written again with the early and late
notes, and timed with the changed constraints, pass the script. The item stays in the pending
list until a full run passes.
