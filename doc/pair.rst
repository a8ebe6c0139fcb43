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
     - 111.672 x 440.370 um
   * - West and east margins
     - 13.824 um (8 steps of 1.728 um)
   * - North margin
     - 14.040 um (52 rows)
   * - Die
     - 250.992 x 454.410 um
   * - ``u_unit0`` origin
     - (13.824, 0)
   * - ``u_unit1`` origin
     - (125.496, 0), on the east edge of ``u_unit0``

The rows start one row inside the die's south and north edges, so that the outer rails keep their
vias. Rows and taps are cut wherever a unit lies, so standard cells are placed in the margin only.

The unit is 111.672 um wide, which is not a multiple of the M5 pitch (0.048 um). With ``u_unit0`` on
the M5 tracks, the north pins of ``u_unit1`` therefore lie 24 nm off them. The floorplan adds a
second pattern of M5 tracks at that phase so that the router can reach those pins. A unit width
that is a multiple of 1.728 um would make the extra tracks unnecessary.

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
     - 0.432 um apart on the abutment line, ``core_clk`` in the middle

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
     - 1.6 um
     - 5.4 um
     - whole die

The cuts between M6 and M7 are spaced at 0.34 x 0.08 um and those between M8 and M9 at 0.114 um,
because the default via arrays break the deck's via spacing there.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The grid is fed as from flip-chip bumps. Each rail's bumps are 50 um apart in both directions. The
bumps stand in rows 50 um apart, and VDD and VSS alternate 25 um apart along each row:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
   * - VDD
     - x = 12.5 + 50i, y = 25 + 50j
     - 45
   * - VSS
     - x = 37.5 + 50i, y = 25 + 50j
     - 45

A bump is counted only where its 16 um pad lies wholly on the die. Each bump feeds every M9 strap of
its rail under the pad (two or three at the 5.4 um pitch), at four points along the strap 4 um
apart, since a single point per bump overstates the drop of the thin M9. The points are written by the final stage to
``build/isc_pair/power_sources.toml`` and stand under ``[power]`` in the sign-off configuration. The
static drop of the pair's grid must stay within 2.0 % of the supply, on top of the unit's own 1.0 %.

Clock
-----

``core_clk`` enters at the north centre. One ``BUFx16f_ASAP7_75t_L`` on the abutment line, 4 um
above the units, drives both units' clock pins, which lie 55.8 um to each side of it, so the two
branches are alike. Each unit's own insertion delay is in its Liberty model as its clock tree paths.

Constraints
-----------

``constraints/isc_pair.func.sdc`` and ``constraints/isc_pair.shift.sdc`` keep the unit's clocks,
uncertainties, derates, drivers and loads. The units' AXI4-Lite pins are timed against core_clk with
a multicycle path of two for setup and one for hold, stated by direction (``-end`` into the unit,
``-start`` out of it). Bit 0 of each AXI4-Lite response is held at 0 by case analysis, because the
unit answers only OKAY or SLVERR and its model has no arc on that pin.

Port budgets are those of the unit and count from the mean clock arrival at the registers of the
unit behind the port. With the units as Liberty models their registers are hidden, so once the
clock is propagated each budget is given against the unit's clock pin plus the model's insertion
delay, taken midway between its minimum and maximum clock tree paths. In the flat timing the
registers are visible and ``at_mean_arrival`` finds them. Note that the midpoint follows the model's
extremes, not the mean at the port registers, so port slack from the models can differ from the
flat slack by the unit's clock spread. Sign-off's own check of the port delays measures them from its
mean arrival, which at this level leaves the models' insertion delay out, so it reports every port
delay as off its budget by that delay.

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

The routed unit's views were not yet built, so every figure below comes from the stand-in views.
Their rough clock tree puts 380 to 1,100 ps of insertion delay inside the unit, with a spread far
beyond the unit's limits, so the timing figures show that the flow and the checks run and are no
estimate of the routed pair. The drop assumes 80 mW for each unit (1.6 W/mm2), since a stand-in
has no power of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in views
   * - Make flow, synthesis to GDS
     - 14 minutes on 4 threads, detailed route 0 violations
   * - Port buffers, hold buffers
     - 908, 390 (hold repair stops at its buffer cap)
   * - Clock latency to ``u_unit0`` and ``u_unit1`` at SS, extracted
     - 98 and 119 ps (21 ps apart)
   * - Chain setup slack between the units, models and flat (SS, FF)
     - +445 and +430 ps, +664 and +661 ps, at ``u_unit0/rsum_in_valid`` in both
   * - Chain hold slack between the units, models and flat (SS)
     - -106 and -185 ps
   * - Static drop, VDD and VSS (80 mW a unit)
     - 1.28 % and 2.00 %, both at the middle of a unit's height, against 2.0 %
   * - Sign-off layout checks
     - placement, grid, routing, macros, parasitics, electrical and clocks pass
   * - Sign-off slack and sdc
     - fail (see Constraints)
