Integration notes
=================

You place ``isc_unit`` in rows of abutted instances, each owning 1,024 columns. This page gives
what the chip must do around the macro. The ports and registers are specified in the interface
document, and the floorplan and clocking in the plan.

Abutment
--------

The west edge carries the broadcast input, the round-sum output and the west link pins. The east
edge carries their partners at the same heights, on the same layers and in the same order, so
two instances connect by abutment with no routing between them. The pin order table
``flow/pin_order.csv`` lists every pin with its edge, layer and position. North carries the
nonzero stream, AXI4-Lite, the clock, ``aclk_phase``, ``east_end``, the resets and scan. South is
empty.

At the ends of a row:

- the west end's ``bcast_in_*``, ``rsum_out_*`` and ``link_west_*`` connect to the fabric router,
  which must follow the link and credit rules of the interface document;
- the east end's ``east_end`` is tied high. Its ``bcast_out_credit``, ``rsum_in_valid`` and
  ``link_east_in`` may be tied low.

Clock and phase
---------------

``core_clk`` is the macro's only clock pin. The macro divides it by two for its AXI4-Lite
registers and follows ``aclk_phase``. You must drive ``aclk_phase`` from a core_clk register as
1 in the core_clk cycle that starts with the chip's aclk rising edge, and keep it toggling through
every reset. The macro's aclk then rises on the same edges as the chip's.

The Liberty models relate every pin to ``core_clk``. Because the AXI4-Lite registers inside the
macro change and sample only on aclk edges, time the AXI4-Lite pins against core_clk with these
exceptions. Into the macro the capture moves, and out of the macro the launch moves, so the
setup and hold references differ by direction. Never give them without ``-start`` or ``-end``.

.. code-block:: tcl

   # AXI4-Lite inputs: sampled on every second core_clk edge
   set axi_in [get_pins -of_objects [get_cells u_unit*] -filter "direction == input" \
       -regexp {.*/axi_(aw|w|ar)(valid|addr|data|strb)|.*/axi_(b|r)ready}]
   set_multicycle_path -setup 2 -end -to $axi_in
   set_multicycle_path -hold 1 -end -to $axi_in

   # AXI4-Lite outputs: launched on every second core_clk edge
   set axi_out [get_pins -of_objects [get_cells u_unit*] -filter "direction == output" \
       -regexp {.*/axi_.*}]
   set_multicycle_path -setup 2 -start -from $axi_out
   set_multicycle_path -hold 1 -start -from $axi_out

Resets
------

``core_rst_n`` and ``aresetn`` are asynchronous inputs. The macro synchronizes both the assertion
and the release, so each must stay low for at least four rising edges of its own clock. One
instance can be reset alone: its neighbors see its link pins fall, empty their FIFOs and zero
their credits, and the proof in progress must be restarted with a new START and a new proof
number.

Timing budgets
--------------

Each side of a chain link owns 330 ps of the 0.937 ns period. The macro's constraints therefore
give the neighbor 607 ps of input and output delay on every chain and link pin, measured from the
mean clock arrival at the port registers. Clock insertion delay at the port registers is held to
at most 350 ps, and skew among them to at most 80 ps, so that neighbors see matched latency. The
nonzero stream has 420 ps on the chip's side, and AXI4-Lite 940 ps of aclk.

Power
-----

The macro's supply pins are its M7 straps (VDD and VSS). M8 and M9 above it belong to the chip's
grid, which must strap down to M7. The macro's own static IR drop is held to 1.0 % of the supply,
so the chip's grid may use the rest of its budget (2.0 % at the pair).

Hand-off views
--------------

``make isc_unit-views`` builds the GDS, the LEF abstract, the Liberty models at SS, TT and FF,
the netlist, the SPEF and the SDC of each mode under ``build/isc_unit/views/``. Each model is
written in a session with its corner alone and from constraints without ``set_driving_cell``.

The AXI4-Lite arcs of a model refer to the rising ``core_clk`` edge on which the macro's aclk
rises, and include the divider and the aclk tree (about 310 ps at SS). The multicycle commands
above supply the second edge, which a Liberty arc cannot express. ``write_timing_model`` drops
every arc of a clock that is defined only inside the macro, so ``flow/views.tcl`` writes a second
model in which aclk is also defined on the ``core_clk`` port and stopped there, and takes its
``core_clk`` pin group from the first model. ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant
and have no arcs.
