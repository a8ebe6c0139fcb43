Plan of isc_unit
================

``isc_unit`` is the inner-sumcheck unit of an R1CS proof accelerator, hardened as an ASAP7 macro
that runs at 1,067 MHz. The chip places 32 of them in four rows of eight abutted instances, and
each owns 1,024 columns of the constraint matrices. The unit forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its columns from a stream of nonzeros, then runs
ten rounds of a degree-2 sumcheck on Σ M(y)·Z(y) and adds its share of each round polynomial
into a chain that runs along the row. The ports, beats and registers are specified in the
interface document. This page gives the structure behind them, with the sizes, cycle counts,
clocks, floorplan and budgets that follow from it.

Normal operation
----------------

A proof runs through the phases of the interface document. The cycle counts below are those of
the RTL as written.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Bound by
   * - LOAD
     - at least 1,025, and 11 more when ρ comes last
     - 1,024 WEIGHT beats and ρ, one per cycle. The 256-cycle accumulator clear and the 512
       witness beats overlap them, and ρ² takes one extension product (11 cycles).
   * - ACCUMULATE
     - one per nonzero, plus 16 to empty
     - The scatter-accumulate pipeline of 12 stages and the write buffers
   * - SCALE
     - exactly 3,104
     - 1,024 extension products at three cycles each, and 32 cycles to empty the lanes
   * - SUM, FOLD
     - see the round table below
     - One group (one address across the four banks, two pairs) at a time through the product
       engine

The round engine works on one group at a time. SUM takes 11 cycles a group in round 1, where
Z is base field, and 19 afterwards. FOLD takes 27 cycles a group, and writes the group's results
before it reads the next group, so a bank never sees a read and a write in one cycle and the
in-place writes are safe.

.. list-table::
   :header-rows: 1

   * - Round
     - Table entries
     - SUM cycles
     - FOLD cycles
   * - 1
     - 1,024
     - 2,825
     - 6,912
   * - 2
     - 512
     - 2,441
     - 3,456
   * - 3
     - 256
     - 1,225
     - 1,728
   * - 4
     - 128
     - 617
     - 864
   * - 5
     - 64
     - 313
     - 432
   * - 6
     - 32
     - 161
     - 216
   * - 7
     - 16
     - 85
     - 108
   * - 8
     - 8
     - 47
     - 54
   * - 9
     - 4
     - 28
     - 27
   * - 10
     - 2
     - 19
     - 20

Arithmetic on the lanes
-----------------------

The unit has ``LANES`` = 4 M31 multipliers, which the accumulation, the scaling and the rounds
share in turn. One extension-by-base product (a weight times a matrix value) takes the four lanes
for one cycle, so accumulation issues one nonzero per cycle. An extension-by-extension product
uses Karatsuba at the QM31 level: three CM31 products, x0·y0, x1·y1 and (x0 + x1)(y0 + y1), each
as four M31 products in one cycle. It therefore takes the lanes for three cycles, and the
combining adders form x0·y0 + (2 + i)·x1·y1 and the u term. Both kinds leave the engine after
the same 9 cycles, so results keep their issue order. The scaling of 1,024 weights takes
1,024 × 3 = 3,072 product cycles.

Each lane takes four cycles. It recodes one operand into 16 radix-4 Booth rows and rotates each
row by its weight, which is exact because 2^31 = 1 modulo p, so a negative row is the bitwise
complement. Three levels of 3-to-2 adders reduce the rows to six in the second stage, three more
reduce them to two in the third, and one modular add with an end-around carry gives the product
in the fourth. The engine spends the remaining five cycles forming x0 + x1 and y0 + y1 ahead of
the lanes and combining the CM31 products after them, one modular add deep per stage.

Lane count
~~~~~~~~~~

The requirements accept 3 to 6 lanes and ask for the count nearest 50,000 placed cells. The
datapath is built around one CM31 product per cycle, which needs exactly four lanes, and three
lanes would leave the accumulation below its rate of one nonzero per cycle. Four is therefore
the only count built. The first synthesis gave 75,422 cells, 50 % above the estimate; the
difference and its cause are tracked in the README's targets table.

Memories
--------

Nine ``fakeram_256x128`` instances hold the tables. Every pin of each is registered in the
wrapper next to the macro, so a read requested in cycle t returns in cycle t + 3.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Index n lies in
   * - ``u_sram_e0`` to ``u_sram_e3``
     - Weights eq·ρ^t for rows 0 to 1,023, then the folded Z from round 2 on
     - bank n[1:0], address n[9:2]
   * - ``u_sram_a0`` to ``u_sram_a3``
     - Accumulators M(y), folded in place during the rounds
     - bank n[1:0], address n[9:2]
   * - ``u_sram_w``
     - Witness Z, four values per word
     - word n[9:2], lane n[1:0]

The weight memory is written only in LOAD and SCALE and by the round engine's fold, so a WEIGHT
beat never meets another use of it. Round j pairs entries 2k and 2k + 1, which lie in two
different banks. The fold writes T'(k) to index k after pair ⌊k/2⌋ has been read, so folding in
place never overwrites an entry that is still to be read.

Scatter-accumulate
------------------

Each nonzero reads its weight and its accumulator in the cycle it is taken, multiplies, and adds
the product into the accumulator 12 cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Read E[row bank] and, unless the column repeats the previous one, A[column bank]
   * - 1
     - Look up the write buffer and the running sum
   * - 3
     - E and A data return; issue weight × value to the product engine
   * - 12
     - Add the product; the running-sum register holds the newest value of its column

A repeated column adds onto the running-sum register in a single-cycle loop of one modular add and
one multiplexer, with both sums formed in parallel. When the column changes, the running sum
goes to a write buffer of four entries shared by the four banks, which writes back in any cycle
that its bank is not read. Every stage from 2 to 12 compares its column with the running-sum
column and takes the running sum on a match, and stage 1 also takes a buffered entry, so a read
always sees every earlier update. A new accumulator read is allowed only while at most two buffer
entries are occupied. Successive nonzeros in different banks keep at most two occupied, which
gives exactly one nonzero per cycle. Uniformly random columns gave 97.3 % in the workload run.

Chain ports
-----------

Each receiver holds a FIFO of four beats and each sender a credit counter. A credit returns in
the cycle its beat leaves the FIFO, and the loop from a send to the use of the returned credit
takes four cycles, so four credits sustain one beat per cycle. A broadcast beat sampled at edge n
leaves on ``bcast_out`` from edge n + 1 when the FIFO is empty and n + 2 when beats are queued.
A round-sum beat leaves from edge n + 2 once the unit's share is ready. Both meet the limit of
three cycles per crossing.

A link is up when the unit is out of reset and its registered ``link_*_in`` is high. On the
first up cycle the receiver returns four credits, one per cycle. While a link is down the
receiver empties its FIFO and the sender holds its count at zero. With ``east_end`` high the
broadcast sender discards without waiting for credit, and the round-sum port adds the share to
zero.

Clocks
------

``core_clk`` enters at the north edge. A port register captures ``aclk_phase``, and the divider
register ``u_clock_divider/u_aclk_reg`` takes its inverse, so its inverted output, the divided
clock, rises one edge after ``aclk_phase`` is sampled high and falls at the next. Because no port
budget ends on the divider register, the clock tree may clock it early to balance aclk against
core_clk. The clock multiplexer
``u_clock_divider/u_aclk_mux`` (an AO22 cell, since the kit has no MUX2) selects core_clk instead
when ``scan_mode`` is 1, so that every scan chain shifts on one clock and one edge. The aclk
generated clock is defined on the multiplexer's output.

A core_clk-domain register, ``aclk_tick``, is 1 in the cycle that ends with an aclk rising edge.
Core logic that takes a value from the aclk domain, such as the ERROR clear mask, acts only in
those cycles. Values that go the other way are read by aclk registers directly. Both directions
are timed as synchronous paths of one period.

The wide register banks that load rarely sit behind kit clock gates (``isc_clock_gate``). Each
gate's enable is ORed with its domain's reset, so a gated register sees the edges that reset it,
and its test enable is ``scan_en``.

The tree is built from the north pin by ``flow/cts.tcl``. A BUFx24 at the pin drives the trunk to
the root, which the tree builder places at the middle of the registers. Every clock buffer is
SLVT, which took about 45 ps off the mean insertion delay at SS against LVT buffers in the same
tree. The nine SRAMs are held off the tree while it is built and then hang on the leaf that
clocks most of their wrapper registers. The divider register is tapped from the trunk at the
pin and delayed by buffers until aclk arrives with core_clk, and each clock gate whose
registers arrive early gets buffers in front of its clock pin. Timing repair after the tree runs
one corner a session, setup at SS and hold at FF, because with both corners loaded the timer
gives aclk the slow latency up to its divider at the fast corner too.

Resets
------

Each domain's reset passes a two-stage synchronizer of plain flip-flops clocked by the domain's
own clock, for assertion as well as release. If ``core_rst_n`` is first sampled low at edge n,
the domain is in reset from edge n + 2, and every register clears at that edge.

The minimum length of four edges follows from the link. A neighbor stops returning credits one
edge after it sees ``link_*_out`` fall, so its last credit pulse reaches this unit's credit
register by edge n + 4 and is dropped by edge n + 5. With ``core_rst_n`` low for four edges the
domain stays in reset through edge n + 5, so no stale credit survives the reset. The same four
edges of aclk cover the AXI4-Lite handshake registers of the aclk domain, each of which clears
in one edge.

A reset of one domain alone leaves the other running. After a core_clk reset alone the AXI4-Lite
interface answers throughout, and the core_clk registers read as their reset values. After an
aclk reset alone the proof goes on, and a pending AXI4-Lite response is lost.

Floorplan
---------

The outline is sized from the synthesized netlist by ``flow/floorplan.tcl``. The cell area, the
area that the scan flip-flops add, an allowance of 8 % for timing repair, the nine SRAMs and the
tap cells must cover 52 % of the core, in a strip four times as tall as it is wide. The die width
is then rounded up to a multiple of 1.728 um, the least common multiple of the site width and the
M1, M3, M5 and M7 pitches, so that the east neighbor of an abutted row stays on the site grid and
on every track. For the first synthesis (run place-2) this gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - Standard cells, synthesized
     - 10,264
   * - Scan flip-flops over plain ones
     - 855
   * - Repair allowance (8 %)
     - 890
   * - SRAMs (9 x 16.72 x 84.0 um)
     - 12,640
   * - Tap cells
     - 299
   * - Core at 52 %
     - 47,989 (109.5 x 438.2 um)

From north to south the core holds four bands.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - North
     - 86.0
     - ``u_sram_w`` against the west edge, the nonzero input, sequencer, AXI4-Lite registers,
       divider and the clock entry at the centre of the north edge
   * - Weight shelf
     - 84.0
     - ``u_sram_e0`` (MY) flush west, ``u_sram_e1`` (R0) and ``u_sram_e2`` (MY) back to back,
       ``u_sram_e3`` (R0) flush east, so that the pins face two channels of 21.2 um
   * - Datapath
     - 184.2
     - Multiply lanes, round engine, scatter-accumulate, and the chain ports with their pins on
       both edges
   * - Accumulator shelf
     - 84.0
     - ``u_sram_a0`` to ``u_sram_a3``, arranged as the weight shelf, flush with the south edge

The channels are wider than the 13 um of the first estimate because the cell area is 70 % above
it. Weight reads flow south from the weight shelf into the lanes, and the accumulator
read-modify-write stays between the lanes and the accumulator shelf.

Pins follow the committed table ``flow/pin_order.csv``, which ``flow/pin_order.py`` generates.
West and east pins are partners at the same height, on M4 and M6, within the datapath band. The
north pins are on M5, with ``core_clk`` at the centre. The power grid uses M1 and M2 rails, M5
straps that cross the SRAMs' M4 rails, M6, and M7 straps that are the macro's supply pins.

Power grid and IR drop
----------------------

The static IR limit is shared between the levels, because their drops add: 1.0 % of the supply
inside the unit, fed over its M7 straps, and 2.0 % in the pair's grid, each SRAM counted at 3 mW.
The pair stands in for the chip's grid with M8 and M9 straps 1.6 um wide at a 5.4 um pitch, fed
at bump-sized points: each rail's bumps are 50 um apart under 16 um pads, VDD at
(12.5 + 50i, 25 + 50j) um and VSS 25 um east of them. The pair's flow and figures are in the pair
document.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the macro
     - Outside (SDC delay)
   * - Chain and link
     - 330 ps
     - 607 ps of the 937 ps period
   * - Nonzero stream, ``aclk_phase``, ``east_end``
     - 517 ps
     - 420 ps
   * - AXI4-Lite
     - 934 ps of the 1,874 ps aclk period
     - 940 ps

Every delay counts from the mean clock arrival at the port registers, so it follows the built
clock tree at every corner. Every input is captured by a register next to its pin and every
output is driven by one, so each budget holds one wire and a buffer.
