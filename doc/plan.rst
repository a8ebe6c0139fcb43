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
     - one per nonzero with four lanes, four per three nonzeros with three, plus 16 to empty
     - The scatter-accumulate pipeline of 12 stages and the write buffers
   * - SCALE
     - exactly 3,104
     - 1,024 extension products at three cycles each, and 32 cycles to empty the lanes
   * - SUM, FOLD
     - see the round table below
     - One group (one address across the four banks, two pairs) at a time through the product
       engine

The round engine works on one group at a time. SUM takes 11 cycles a group in round 1, where
Z is base field, and 19 afterwards, with 10 more to empty the engine. FOLD takes 27 cycles a
group, and writes the group's results before it reads the next group, so a bank never sees a
read and a write in one cycle and the in-place writes are safe. The table gives the figures of
the cycle table in the interface document, which hold at three and at four lanes: SUM from its
first cycle to the unit's own share, and FOLD as the cycles in the phase. They were read from a
simulation of the RTL at four lanes with the basic case.

.. list-table::
   :header-rows: 1

   * - Round
     - Table entries
     - SUM cycles
     - FOLD cycles
   * - 1
     - 1,024
     - 2,826
     - 6,914
   * - 2
     - 512
     - 2,442
     - 3,458
   * - 3
     - 256
     - 1,226
     - 1,730
   * - 4
     - 128
     - 618
     - 866
   * - 5
     - 64
     - 314
     - 434
   * - 6
     - 32
     - 162
     - 218
   * - 7
     - 16
     - 86
     - 110
   * - 8
     - 8
     - 48
     - 56
   * - 9
     - 4
     - 29
     - 29
   * - 10
     - 2
     - 20
     - 22

Arithmetic on the lanes
-----------------------

The unit has ``LANES`` = 3 M31 multipliers, which the accumulation, the scaling and the rounds
share in turn. ``LANES`` is a parameter of the design's package, and a build with
``ISC_LANES=4`` defined has four, which was release 1.1's design and stays legal. Both kinds of
product leave the engine 9 cycles after their issue, so results keep their issue order at either
lane count, and every consumer takes them in that order.

An extension-by-extension product uses Karatsuba at both levels. At the QM31 level it needs three
CM31 products, x0·y0, x1·y1 and (x0 + x1)(y0 + y1), and each CM31 product (a + b·i)(c + d·i) is
formed from the three M31 products ac, bd and (a + b)(c + d), as ac − bd and
(a + b)(c + d) − ac − bd. That is nine M31 products, three a cycle for three cycles, so the
lanes are busy for exactly the three cycles that four lanes take with one Karatsuba level (twelve
products). The two sums a + b and c + d are formed in front of the lanes from registered
operands, one modular add deep. After the lanes, the imaginary part is a single 3-to-2 row of
(a + b)(c + d) and the complements of ac and bd (the complement of a canonical value is its
negative modulo p) followed by one modular add, in parallel with ac − bd. A first version used
two modular adds in series there, which a fresh reading measured at −124 ps on the engine alone;
run place3-1 closed it only through placement repair. The row and one add leave +110.5 ps at
global placement in run place3-3. SCALE keeps its 1,024 × 3 = 3,072 product cycles and the
12-bit phase counter of the weight scaler, the scaler keeps its slot of three cycles, and the round engine's
cycles per group do not change. The other choice, twelve products in four cycles with one
Karatsuba level, would make SCALE 4,128 cycles, which wraps the scaler's 12-bit counter, and
would lengthen every extension product in the rounds by a third. It was not taken, because both
levels of Karatsuba cost only four modular adders.

An extension-by-base product (a weight times a matrix value) needs four M31 products, one for each
component of the weight. Three lanes give three products a cycle, so the products of successive
issues are laid over the lanes in turn: the first issue takes lanes 0 to 2 and spills its fourth
product into lane 0 of the next cycle, the next issue takes lanes 1 and 2 and spills two, and
the third takes lane 2 and spills three, which fill the fourth cycle. The engine counts the
products that spill (0 to 3) and takes no base issue while three are pending, and no extension
issue while any is, so at most three nonzeros issue in every four cycles. A spill register keeps
the operands of the spilling product once the next one is captured, and the lane inputs are
rotated from it and from the new operands by the spill count. After the lanes, the early part of
each product is held for one cycle and joined to the late part, and two more registers bring it
to the common latency of 9.

``issue_ready`` follows the spill count and the extension hold, and it is registered state
except for the issuer's own extension bit. The weight loader and the round engine wait on it. The
scatter-accumulate issues at a fixed stage three cycles after its head, so it does not wait on
it. Instead it paces the head: it counts the nonzeros that it takes in a row and takes no fourth,
which is the engine's spill count three cycles early, because nothing else issues during
ACCUMULATE. An assertion in the scatter-accumulate checks that the engine is ready for every issue.

The round engine and the weight scaler need no other change. The rounds issue base products only
in round 1. In each group SUM issues kinds 0 and 1 of pair 0, then kind 2 of pair 0 and kinds 0
and 1 of pair 1 in three successive cycles, then kind 2 of pair 1 after the prepare steps, so the
spill count reaches 3 exactly in a cycle that has no issue. The pacing never holds the rounds,
but with no margin: a schedule with a fourth base issue in a row would lengthen round 1. SUM and
FOLD keep the lengths of the cycle table in the interface document at both lane counts, and the
unit testbench bounds round 1 from both sides. The scaler issues an extension product every third
cycle, each finds the lanes empty, and an assertion in the scaler checks that the engine is ready
for every issue, as in the scatter-accumulate.

Each lane takes four cycles. It recodes one operand into 16 radix-4 Booth rows and rotates each
row by its weight, which is exact because 2^31 = 1 modulo p, so a negative row is the bitwise
complement. Three levels of 3-to-2 adders reduce the rows to six in the second stage, three more
reduce them to two in the third, and one modular add with an end-around carry gives the product
in the fourth. The engine spends the remaining five cycles forming x0 + x1 and y0 + y1 ahead of
the lanes and combining the CM31 products after them, at most one modular add deep per stage.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The planned size of the unit is 75,882 standard cells at synthesis and the nine SRAMs, with three
lanes. That is the count of the flow's own synthesis (``make isc_unit-synth``) of the frozen
three-lane RTL (commit 2153a75), which passes both testbenches. Run place3-3 placed it on the
63-step outline with 79,131 cells after scan insertion and timing repair, before the clock tree
(release 1.1 had 83,264 at the same stage and 87,411 in its final layout). The specification
estimates about 50,000 placed cells for four lanes. Release 1.1's four-lane layout synthesized
79,494 cells (run route-19), and the same flow gives 80,220 for the four-lane build of the
frozen RTL (80,011 for that of commit 94c9bbf).

The table shows where the cells go. It comes from ``scripts/size_table.tcl``, which runs
``flow/synth.tcl`` with every module except ``isc_m31_add`` kept as a level of hierarchy, and
``scripts/size_table.py``, which sums the local counts of ``stat`` into these rows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Share
   * - Multiply lanes
     - ``u_product_engine.three_lanes.multiplier[0..2].u_lane``
     - 19,635
     - 1,023
     - 21.9 %
   * - Product engine around the lanes (operand sums, spill register, rotation, CM31 and QM31 combining, tags)
     - ``u_product_engine``
     - 11,282
     - 1,386
     - 12.6 %
   * - Round engine
     - ``u_round_engine``
     - 15,124
     - 1,535
     - 16.9 %
   * - Scatter-accumulate
     - ``u_scatter_accumulate``
     - 16,551
     - 2,298
     - 18.5 %
   * - SRAM wrappers, without the nine macros
     - ``u_sram_*``
     - 8,559
     - 2,412
     - 9.6 %
   * - Chain ports and FIFOs
     - ``u_bcast_port``, ``u_rsum_port``, ``u_link_*``
     - 7,182
     - 1,839
     - 8.0 %
   * - Nonzero input
     - ``u_nz_input``
     - 1,155
     - 470
     - 1.3 %
   * - Weight loader and scaler
     - ``u_weight_loader``, ``u_weight_scaler``
     - 2,622
     - 474
     - 2.9 %
   * - Sequencer and AXI4-Lite registers
     - ``u_sequencer``, ``u_axi_regs``
     - 2,859
     - 612
     - 3.2 %
   * - Clock gates, divider and synchronizers
     - every ``isc_clock_gate``, ``u_clock_divider``, ``u_*_reset_sync``
     - 106
     - 6
     - 0.1 %
   * - Grants of the SRAM banks and the product engine
     - ``isc_unit`` itself
     - 4,380
     - 1
     - 4.9 %
   * - Total with the hierarchy kept
     - 
     - 89,455
     - 12,056
     - 100 %
   * - Total of the flow's flat synthesis
     - 
     - 75,882
     - 11,556
     - 

A kept boundary stops the optimizer at it, so the hierarchical total lies 13,573 cells above the
flat one. The flat run merges registers that hold the same value in several units, such as the
write data that the four weight wrappers register alike, and maps the logic of neighboring units
together. Read the rows for the split and the flat total for the size.

The unit is larger than the estimate because most of its logic is spent on 124-bit extension
values, not on the lanes. The round engine, the scatter-accumulate and the product engine each
hold extension adders and pipeline registers of 124 bits, the scatter-accumulate compares the
columns of 11 stages for its forwarding, and the SRAM wrappers register every pin of nine
128-bit memories. The lanes are 22 % of the hierarchical count. One lane costs 6,545 cells
(341 flip-flops, 796 um²).

Going from four lanes to three took one lane, 6,545 cells, off the hierarchical count (93,811 at
four lanes, 89,455 at three), while the spill register, the rotation and the assembly registers
add about 1,400 to the product engine around the lanes. The flat count fell by 4,129 cells and
its area by 525 um² (10,112 to 9,587 um²), less than the lane's 796 um².

The flat count also moves with the mapper. The first synthesis of the three-lane RTL (commit
94c9bbf, run place3-1) gave 67,448 cells and 8,779 um². The fix of design review row D6 changed
one 31-bit combine in the product engine, and the next synthesis gave 75,882 cells and 9,587 um².
Summed over the threshold voltages, ABC chose 3,181 more OAI21, 2,502 more NAND2, 1,815 more AOI21
and 637 more AO32 cells, and 1,056 fewer AO22 ones, for logic that is otherwise the same. The
section on mapper delay below gives the cause. The planned size is the count of the frozen RTL, on which the outline is
sized.

The specification accepts 3 to 6 lanes at a rate of min(1, LANES/4), and its estimate is for
four. Three is the count that comes nearest the planned size, so the unit is built with three.
The price is 25 % of the accumulation rate: ACCUMULATE adds 0.75 nonzeros per cycle instead of
one, so it takes a third longer for the same nonzeros. No other phase is longer. SCALE keeps
3,104 cycles and the rounds keep the cycle counts of the table above, because Karatsuba at both
levels fits an extension product into three cycles of three lanes. The count stays about 50 %
above the estimate, and ``signoff/pending`` keeps the size as an open item against it; the cell
ceiling of the specification's limits (150,000 at synthesis) is unchanged.

Mapper delay and cell count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section come from run abc-1. The synthesis log shows a delay of about 10.8 ns on
ABC's ``stime -c`` line for both three-lane netlists (10,793.6 ps at commit 2153a75, 10,794.4 ps at
94c9bbf) and 4.3 ns for the four-lane build. ABC takes that figure on the netlist that ``map``
returns, before ``buffer -c``, so it is not a timing result. Its path starts at the sequencer's
``own_load`` register, passes the product engine's grant in ``isc_unit`` and
``u_product_engine.accept``, and ends at ``u_product_engine.operand_b[122]``. The path is ten cells
deep, but four of its nets drive 149 to 504 pins each without a buffer, with slews up to 4.6 ns. In
the four-lane build the same kind of path starts at ``u_round_engine.summing``. After ``buffer -c``
ABC reports 743 ps for 2153a75, and ``upsize`` is skipped because that is under the 937 ps target.

Static timing agrees with the buffered figure. OpenSTA on the synthesized netlist of 2153a75,
with the SS Liberty, the functional constraints and ideal clocks, times ``own_load`` to
``operand_b[122]`` at 617.8 ps with +272.1 ps of slack, and its worst core_clk path has +98.8 ps.
Read the ``stime -c`` line as a report of unbuffered fanout. The path does not steer the mapping,
since ABC reports the same 10.8 to 11.0 ns in every three-lane variant below while the count moves
by 10,000 cells.

The cell count follows another figure of ``map``. The synthesis gives ``map`` no required time,
so it takes the arrival of its own longest path, in a model that ignores loads, as the required
time of every output and recovers area only within it. At 94c9bbf that path was the CM31 combine
into ``u_product_engine.next_partial`` at 1,041 ps. Commit 2153a75 took one add out of it, and the
longest path became the lane operands (``u_product_engine.lane_a``) at 758 ps, so every other path
lost 283 ps of room for area recovery. ABC run again on the saved input of 2153a75 gives 65,491
cells with ``map -D 1041``, 1,957 fewer than 94c9bbf at the same required time, so the tighter
required time accounts for about 10,400 cells. With ``map -D 937`` it gives 66,485 cells, with the
cell mix of 94c9bbf. The four-lane build maps at 679 ps to 80,220 cells, or to 67,257 with
``map -D 937``.

.. list-table:: ABC run again on the saved input of the frozen RTL
   :header-rows: 1

   * - ``map`` required time
     - Cells
     - Worst core_clk slack at synthesis (OpenSTA, SS, ideal clocks)
   * - Its own longest path, 758 ps (the flow's script)
     - 75,882
     - +98.8 ps
   * - 937 ps
     - 66,485
     - +65.2 ps
   * - 1,041 ps
     - 65,491
     - +35.2 ps

At three lanes the extra cells buy margin at synthesis. None of the variants was placed, so their
slack after repair is not known. The synthesis settings stay as they are, because the outline is
sized on the committed count of 75,882. A count of this design moves by about 10 % with the
required time that ``map`` finds, and a later area job can give ``map`` the clock period.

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
gives exactly one nonzero per cycle with four lanes. Uniformly random columns gave 97.3 % of it
in the workload run of release 1.1.

With three lanes the head takes no fourth nonzero in a row (Arithmetic on the lanes), and the
rest of the pipeline is unchanged. The product latency stays 9, so the add stage stays at 12, the
forwarding compares stages 2 to 12 as before, and the write-buffer rule holds as it is: a cycle
still has at most one push and loses at most the drain of the bank that the head reads, and the
paced cycles read nothing, so every bank can drain in them. A nonzero that waits for the lanes
stays at the head, and the stream backs up into the input buffer, whose ``nz_ready`` falls only
when it is full. Witness beats and dropped beats are taken by the input buffer's checks and never
reach the head, so they are never paced.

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

``core_clk`` enters at the north edge. A port register captures ``aclk_phase``, and a kit clock
gate, ``u_clock_divider/u_aclk_gate``, passes every second core_clk pulse as aclk. The gate
latches the phase while core_clk is low, so aclk rises on the core_clk edge after ``aclk_phase``
is sampled high and falls half a core_clk period later. A phase that is high at two edges in a
row counts only at the first, so aclk never rises at two edges in a row. The aclk registers use
only the rising edge, which passes the same tree stages as core_clk's, so aclk needs no early tap
and is balanced like any gated branch. In scan mode the gate's test enable, ``scan_mode``, passes
every core_clk pulse, so that every scan chain shifts on one clock and one edge. The aclk
generated clock is defined on the gate's output with the edges 1, 2 and 5 of core_clk.

A core_clk-domain register, ``aclk_tick``, is 1 in the cycle that ends with an aclk rising edge.
Core logic that takes a value from the aclk domain, such as the ERROR clear mask, acts only in
those cycles. Values that go the other way are read by aclk registers directly. Both directions
are timed as synchronous paths of one period.

The wide register banks that load rarely sit behind kit clock gates (``isc_clock_gate``). Each
gate's enable is ORed with its domain's reset, so a gated register sees the edges that reset it,
and its test enable is ``scan_en``.

Clock tree
~~~~~~~~~~

The tree is written in ``flow/cts.tcl`` and follows the floorplan's bands. A spine of BUFx16f
buffers runs from the pin down the middle of the strip, over E1 and E2, to the foot of the
datapath. Its nodes stand at the pin, at the foot of the north band, in the middle of the
datapath and at its foot. Nodes 1 and 2 each drive the next node, one branch buffer beside them
and their SRAM taps, so that the edge reaches the far end without the load of the bands' wires.
Node 3 ends the spine and drives its taps itself.

.. list-table::
   :header-rows: 1

   * - Tap
     - Fed from
     - Drives
   * - Register taps (ten)
     - The branch buffer at the band's node, or node 3 for the accumulator shelf
     - The tree builder's leaf tree over one band or half band (north, weight shelf channels,
       upper and lower datapath, accumulator shelf channels, west and east)
   * - Gate taps (one for each group of gates at most 40 um across)
     - The gate branch buffer beside the band's spine node, on the node's input net
     - The clock pins of the group's clock gates, the aclk gate among them
   * - SRAM taps (one a shelf half, and W)
     - The spine node
     - The SRAM clock pins, and nothing else

Every clock gate is an ICGx8DC in SLVT, which takes 22 ps from clock to gated clock under the
broadcast port's local gate where an ICGx5 in RVT took 52 ps (run cts-5). The tree builder builds
the leaf trees under the register taps and under every gate, with leaves of at most 24 registers within 50 um. It starts each tree with
a root buffer at the middle of its sinks, where the tap or gate already stands, and the script
takes that buffer out, so the tap or gate drives its loads itself. The builder also moves each
gate to the middle of its registers, and clones some, up to 250 um from where placement put
them, so the gate taps are built after it, from the gates' new places. Its H-tree hands a few far
registers to a leaf up to 165 um away: each register over 20 um from its leaf moves to a nearer
leaf of the same tree, and a group still over 30 um away gets a leaf buffer of its own in its
middle, fed beside the driver of the leaf that had it. Where such a buffer's registers come
15 ps or more ahead of the rest of their tree, it is fed from its leaf's own input net instead.
Where a level of the builder's H-tree is short, its buffer stands within a few um of the one or
two buffers that it drives and adds about 20 ps, so such a buffer is taken out and its driver
takes the loads, as long as that leaves the driver ten loads at most. The buffers of a node stand four and eight
rows apart, so that they draw on different ground rails: three BUFx24 side by side on one rail at
node 2 dropped VSS by 1.03 % in route-6.

The script then times the tree and delays each early register tap and clock gate with buffers in
front of its input, until its registers arrive 15 ps inside the latest tap or gate. The gated
trees end 20 to 30 ps behind the register taps, and port registers sit under both, so this keeps
the port registers in their window without delaying every register to the latest branch. Each
SRAM tap is delayed to lead the target by up to 100 ps.

An SRAM that is clocked with its registers needs its 50 ps of hold (typical view, derated 10 %)
on every address and data pin from hold buffers, and that is where most of the 15,582 hold
buffers of run route-3 went. On route-3's layout the read paths from the SRAMs had 450 to 560 ps
of setup slack at SS and 150 to 220 ps of hold slack at FF, and the write paths 390 to 610 ps of
setup slack. A lead of up to 100 ps at SS (about 70 ps at FF) leaves every read path over 300 ps
of setup slack, and lets the write data hold without buffers.

The tree is balanced at SS and FF together. The spine's delay is mostly wire, which hardly
changes between corners, while the padding is made of buffers, whose delay falls to about two
thirds at FF. Each padding count therefore splits the remaining error evenly between the two
corners. The delay buffers are SLVT like the clock buffers, because LVT ones fall further.
Whole BUFx4 steps (23 ps at SS, 14 ps at FF) still leave a padded north branch that is on target
at SS up to 14 ps early at FF, which its launch paths pay in hold buffers. Each branch may
therefore take one more delay buffer, a BUFx4, BUFx12, BUFx2 or BUFx6f, where that brings it
nearer the target at FF and leaves it at SS no later than the latest gate.

After the tree, each scan chain is stitched again, leaf by leaf, so that most scan hops stay on
one leaf. A chain keeps its flops, its length and its last flop.

Spine wire and repeaters
^^^^^^^^^^^^^^^^^^^^^^^^

The spine is a repeated line. ``scripts/spine_rc.py`` reads the bands from the tree stage's log and
reduces each SLVT buffer of the SS Liberty to its input capacitance, a drive resistance (the slope
of delay against load at 30 ps of input slew) and an intrinsic delay. A span of length l then costs
t_int + R_d (c l + C_in) + r l C_in + r c l²/2, which is least per micron at l_opt = sqrt(2 (t_int +
R_d C_in) / (r c)). On the 63-step outline (the tree stage of run route-21) the nodes stand at
437.0, 354.4, 176.5 and 88.1 um, so the spine runs 82.6, 177.9 and 88.4 um between them, within 3 um
of release 1.1's 85, 176 and 87 um. The width moves only the spine's x (54.4 um), so the table
below, made on these spans, differs from release 1.1's by 1 ps at most, and the layer, the buffers
and the node places are kept.

Only the vertical layers M5 and M7 can carry the spine. The platform's resistance agrees with
the extraction rules within 2 %, but its capacitance is an average: the rules give 0.076 fF/um
for a lone wire and 0.227 (M5) to 0.238 fF/um (M7) between neighbors at minimum spacing. The
double rule of global routing is taken off before detailed routing, and an even multiple of the
minimum width is illegal on M5 and M7 (deck rules M5.W.3 and M7.W.3), so the spine is routed at
default width.

.. list-table:: Pin to node 3 (349 um) at SS, default width
   :header-rows: 1

   * - Layer (ohm/um, fF/um)
     - Buffer
     - l_opt (um)
     - ps/um
     - Nodes as built (ps)
     - Spans up to 90 um (ps)
     - Dense neighbors, 90 um (ps)
   * - M5 (19.3, 0.172)
     - BUFx24
     - 128
     - 0.51
     - 203
     - 193
     - 216
   * - M7 (12.5, 0.147)
     - BUFx24
     - 171
     - 0.38
     - 152
     - 154
     - 186
   * - M7 (12.5, 0.147)
     - BUFx16f
     - 155
     - 0.36
     - 140
     - 138
     - 172
   * - M7 (12.5, 0.147)
     - BUFx12f
     - 143
     - 0.35
     - 134
     - 132
     - 167

M7 takes about 60 ps off the M5 spine. The nodes stay where they are, since the weight shelf has
room for no buffer and a repeater at each of its edges gains under 7 ps. The spine buffers are
BUFx16f, because a BUFx24 saves 2 to 3 ps of drive on a span of 15 to 20 fF and costs 9 ps more
of its own delay, while the taps and SRAM taps on a node want more drive than a BUFx12f. Nodes
44 um apart (run cts-3, trial c3) are a third of l_opt: seven BUFx24 spend 189 ps against 110 ps
for three, and the shorter spans save only 44 ps of wire resistance, so node 3 came 38 ps later.

The tree is therefore estimated on M7 (``set_wire_rc -clock -layer M7``). Global routing gives
the clock nets above the leaves double width and spacing on the clock layers, M4 to M7, and the
rule comes off before detailed routing. Holding the spine, branch and tap nets to M6 and M7 was
tried (run cts-4, trial g). The global router takes its clock layer range for the whole tree
whatever the nets' type, and it needed 49 extra passes, dropped the rule on node 3's net, and
read setup at -195 ps against -32 ps on the clock layers. The spine was therefore left to the
router, and ``report_spine`` prints the arrival at each spine node and tap at CTS, after global
routing and after detailed routing. The leaf nets route mostly on M2 and M3, at about 36 ohm/um,
so the M7 estimate reads their delay 5 to 15 ps low.

On the clock layers the router put the spine on M4 and M5, the lowest it may use: the guides of
node 1's net in route-8 hold 182 um of M5 and 64 um of M4, and its extracted wire has 4.9 kohm
over 236 um (20.7 ohm/um). The global-route estimate showed the spine within 2 ps of CTS (node 3
at 190.1 ps against 189.6) only because the double rule was still on those nets and halved their
estimated resistance: it follows the guides' layers, and with the rule taken off it reads node 3 at
238.0 ps. After detailed routing node 2 came at 180.6 ps and node 3 at 232.6 ps,
33 and 43 ps late, while the north taps came 8 to 15 ps early. The tree is balanced on one wire
and routed on another until its spine is held to M7 on its own: a clock layer range holds the
whole tree, so the spine's nets need guides of their own ahead of global routing.

Trial t17 (``scripts/trial_lift_trunk.tcl`` on route-8's global-routed database; the figures
came from an earlier form of the script with the same procedure and other output names) routed
the 23 nets driven by the spine, branch, gate branch, tap and SRAM tap buffers alone, with every
other net's guides dropped, and extracted them. On the router's own guides node 3 came at
174.4 ps. With each guide longer than two gcells lifted from M5 to M7 and from M4 to M6, it came
at 163.0 ps, and the spine nets' wire lay on M7 (82 to 177 um a net) and M6 (up to 56 um). In
route-8's full route, on the same guides as the first, node 3 came at 232.6 ps.

.. list-table:: Spine nets' extracted wire
   :header-rows: 1

   * - Route
     - ohm/um
     - fF/um
   * - Route-8, full route on M4 and M5
     - 20.8 to 21.4
     - 0.144 to 0.163
   * - Alone, on M4 and M5
     - about 21
     - 0.078 to 0.089
   * - Alone, lifted to M6 and M7
     - 14.6 to 15.5
     - 0.092 to 0.116
   * - M7 estimate of the tree
     - 12.5
     - 0.147

Against the estimate, route-8's spine was late on its resistance, since its capacitance with the
neighbors' coupling matched the estimate's. The lone routes have no neighbors, so t17 does not
predict a full route. Route-8's layout has about 3 um of other nets' M6 and M7 wire per um of
lifted run inside the lifted guides (5.6 to 7.2 in the datapath), so the coupling stays, and with
a third less resistance node 3 should come at about 180 to 205 ps, near the estimate. The tree
kept its M7 estimate until a full route with the lift was extracted (trial t19 below, node 3 at
187.1 ps). Route-8's latest register, in the broadcast port's gated tree at 409.8 ps, lost 37 ps
on its gate branch and about 30 ps below it on gate-tap and leaf wire that the first form of the
lift does not touch. Design review rows R26 and R27 list what the lift needed before a full run.

Where the routed tree loses its time
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/clock_path_compare.tcl`` read route-10's routed database before its ECO (extracted, SS,
late arrivals; route-10 is route-8 repeated exactly up to the ECO). Its 11,726 register clock pins
of core_clk and aclk arrive at 266.9 to 409.8 ps, mean 350.7 ps, and 8,329 of them after 350 ps.
The same script on route-10's global-routed database, with placement estimates on the tree's M7
wire, reads 264.1 to 334.2 ps, mean 290.5 ps. The whole tree, not one branch, comes about 60 ps
later routed than estimated. (The flow's own report at CTS put gate branch 2's output at 156.6 ps,
23 ps later than this estimate of the same stage on the global-routed database. Route-10's
global-routed database still carries global routing's double-width rule on 240 clock nets, which
halves their estimated resistance; with the rule taken off, the same estimate reads 156.4 ps.) The
latest register's clock path shows where, stage by stage:

.. list-table:: Clock path of ``beat_data[125]`` (broadcast port, gated tree), route-10 before the ECO
   :header-rows: 1

   * - Stage
     - Estimate (ps)
     - Routed (ps)
   * - Port to node 0's input
     - 10.3
     - 9.7
   * - Node 0, BUFx16f
     - 25.2
     - 22.5
   * - Wire to node 1 (85 um)
     - 7.5
     - 12.6
   * - Node 1, BUFx16f
     - 30.3
     - 28.2
   * - Node 1's net to node 2's gate branch (176 um, over the weight shelf)
     - 20.7
     - 71.0
   * - Gate branch 2, BUFx24
     - 39.4
     - 49.8
   * - Wire to the gate tap
     - 7.6
     - 19.6
   * - Gate tap, BUFx16f, and its wire to the gate
     - 27.7
     - 31.9
   * - ICGx5 of ``u_bcast_port.u_local_gate``, clock to gated clock
     - 52.5
     - 56.4
   * - Wire, leaf root BUFx12f
     - 32.8
     - 33.0
   * - Wire to the reach buffer of ``beat_data[124]`` to ``[127]``
     - 13.3
     - 49.1
   * - Reach buffer, BUFx12f, and its wire
     - 20.9
     - 26.0
   * - Clock pin
     - 288.2
     - 409.8

The wires take 159.5 ps routed against 53.3 ps estimated, and the cells 240.6 ps against
224.6 ps (the port 9.7 and 10.3 ps), the difference coming from the slower slews that the wires
give them. Three long wires make up most of it: node 1's net over the weight shelf (+50.3 ps), the net from the gated tree's
first level to the reach buffer (+35.8 ps), and the gate tap's net (+12.0 ps). The routed
insertion is therefore set by long clock wires on M4 and M5 at every level of the tree, and the
first form of the lift, on the spine, branch, tap and SRAM tap nets alone, reaches only the first
of the three.

Clock trunks on M6 and M7
^^^^^^^^^^^^^^^^^^^^^^^^^

Global routing now ends by lifting every clock net above the leaves (``lift_clock_trunks`` in
``flow/load.tcl``, called by ``prepare_trunk_routing`` at the end of ``flow/global_route.tcl`` and
after the ECO's global route). A run of 10 um or more on M4 or M5 moves to M6 or M7 in a guide
three gcells wide, with a via stack three gcells square at each end, so that a via can land
beside a supply strap. A run with a branch or a pin of its net in its inner gcells stays where it
is. The lifted nets keep double spacing on M6 and M7 (``trunk_space``) in detailed routing, and
the double rule of global routing comes off every net, as before. On route-10's global route the
lift moves 209 runs of 87 of the 240 nets, 10.3 to 176.1 um long, and leaves 8.

Trial t19 (``2026-12-27-t19.rst``) routed that database in full. It ended with no marker after
seven passes, as route-10 did, and the spine came within 3 ps of its estimate (node 3 at
187.1 ps against 189.6 ps, route-10 232.6 ps). Registers arrived at 263.5 to 349.3 ps at SS,
mean 312.5 ps (route-10: 266.9 to 409.8 ps, mean 350.7 ps), and 175.5 to 244.0 ps at FF. Setup
missed at 30 endpoints (−45.5 ps) against 392 (−72.2 ps), and 209 endpoints were under 5 ps of
hold at FF against 564, so the ECO clocked 32 registers later and added 228 hold buffers, against
398 and 1,176. The north and weight taps come 12 to 16 ps ahead of their estimate.

Measured the same way as the routed tree (late arrivals at SS with the functional constraints, so
with the 5 % derate and the driving cell on ``core_clk``), the placement estimate of route-10's
built tree puts the registers at 283.0 to 341.4 ps, mean 315.0 ps, and comes within 10 ps of t19's
extracted figure for 28 of the 34 tap and gate groups. The six others are the padded groups at the
north end (the four north and weight taps, the nonzero stream's head gate and the aclk gate), which
t19 routes 12 to 21 ps earlier than estimated. The tree stage's own ``CTS balanced`` lines use the
midway latency of ``core_clk`` alone, before the functional constraints are read (no derate, an
ideal clock port), and read about 38 ps less at the latest register (``beat_data[117]``: 303.5 ps
against 341.4 ps on route-10's tree database). So the lift has removed the routed wire's share, and
what remains above 310 ps is the tree as built: its latest gated trees and the padding of every
other group to within 15 ps of them. The broadcast port's local gate holds the latest register (t19:
mean 338.7 ps, latest 349.3 ps; placement estimate 331.0 and 341.4 ps).

The global router's estimate (``estimate_parasitics -global_routing`` on the guides) does not serve
to balance the tree again after global routing. On route-10's lifted guides it reads every group 9.1
to 35.8 ps later than t19, most of it above the taps and gates, because it counts the per-layer
capacitance of the platform where the lifted runs, with double spacing, extract at 0.65 (north band)
to 0.89 (datapath) of it. It must also be given the lifted guides narrowed to one gcell
(``narrow_lifted_guides``), since the router reads a guide three gcells wide as no wire (spine node
3 at 91.3 ps). ``scripts/clock_path_compare.tcl`` gives both estimates (``GROUTE=1``,
``TRUNKS=lift``).

Budget
^^^^^^

The budget at SS (run cts-4, trial g, on route-7's placement, placement parasitics, late
arrivals with the 5 % derate) is as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival at its output (ps)
   * - Port and spine node 0 at the pin
     - 35
   * - Spine node 1, foot of the north band (85 um)
     - 78
   * - Spine node 2, middle of the datapath (176 um)
     - 147
   * - Spine node 3, foot of the datapath (87 um)
     - 190
   * - Branch buffer (nodes 1 and 2)
     - 30 to 35 after its node
   * - Register tap, with its tree's root buffer taken out
     - 30 to 35 after its feed
   * - Leaf tree under a tap, two or three levels
     - 65 to 90 after the tap
   * - Gate tap, clock gate and its tree
     - 38, 35 to 70, and 60 to 90
   * - Registers after balancing
     - 283 to 341, mean 315 (188 to 234 at FF)
   * - SRAM clock pins
     - 210 to 245

The plan's aim is every register by about 310 ps, so that the ECO keeps 40 ps of later clock
under 350 ps. On route-7's placement, trial g of run cts-4 reached 283 to 300 ps on the register taps, but the gated trees of the
broadcast port (``u_bcast_port.u_local_gate``, three levels after the gate for registers across
the whole width) and the nonzero stream's head end at 335 to 341 ps. Those trees set the
insertion, and the register taps wait for them to within 15 ps. Route-14 built the same tree
on its own placement (283.0 to 341.4 ps, mean 315.0 ps). Run cts-5 shortened the gated trees on
that placement, with stronger gates and fewer levels, and so lowered the target that every other
branch is padded to. The registers then arrive at 276.2 to 305.0 ps at SS (mean 290.1 ps) and 184.6
to 217.6 ps at FF on placement estimates, setup after the tree's repair is −16.1 ps against
−34.5 ps, and hold repair adds 2,225 buffers against 2,111. The accumulator SRAMs stay on node 3,
so their lead over the registers falls by 25 ps, to 41.6 ps at SS, and hold repair mends 51 of
their input pins. The ECO may clock no register later than 340 ps at SS (late arrival, the
insertion check's measure).

.. list-table:: Trials of run cts-5 on route-14's placement (late arrivals at SS, placement estimates)
   :header-rows: 1

   * - Trial
     - Change
     - Registers (ps)
     - Result
   * - Route-14
     - ICGx5 gates in RVT, padded to 15 ps inside the latest gate
     - 283.0 to 341.4
     - Setup −34.5 ps, 2,111 hold buffers
   * - a
     - ICGx8DC gates in SLVT
     - 258.6 to 314.0
     - Target 27 ps lower, 40 registers over 310 ps
   * - b
     - a, with the builder's pass-through buffers taken out
     - 241.9 to 305.0
     - North branches 11 to 14 ps early at FF, 3,672 hold buffers
   * - c
     - b, padded to 7.3 ps inside the latest gate
     - 258.6 to 312.4
     - 47 registers over 310 ps
   * - d, e, g
     - Accumulator SRAMs clocked earlier, from node 2 or on node 3 itself
     - 276.2 to 329.2
     - Node 3 later, or SRAM clock slew of 374 to 405 ps; dropped
   * - f
     - b, with one more delay buffer a branch chosen at FF and early reach buffers fed from
       their leaf
     - 276.2 to 305.0
     - Setup −16.1 ps, 2,225 hold buffers; kept

The tree in the signed-off layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run route-19 (the layout of release 1.1; route-20 rebuilt the same DEF) built cts-5's tree,
routed it with the trunks lifted, and ran the ECO
with its cap of 340 ps. ``scripts/check_clocks.tcl`` on its final database, with its own views,
reads the following (sign-off's latency, midway between early and late arrival, except the
insertion, which is the late arrival).

.. list-table:: Clock figures of route-19 (``check_clocks.tcl``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk insertion, to the latest register (target 350 ps)
     - 316.9 ps
     - 255.9 ps
     - 227.8 ps
   * - Spread of all 11,579 core_clk registers (target 80 ps)
     - 246.8 to 294.2 ps, 47.4 ps
     - 192.7 to 237.9 ps, 45.2 ps
     - 162.2 to 211.5 ps, 49.2 ps
   * - Spread of the 11,567 registers that the ECO left on the tree's timing (the tree's balance)
     - 38.4 ps
     - 42.7 ps
     - 49.2 ps
   * - Spread of the 594 core_clk port registers (target 80 ps)
     - 30.7 ps
     - 26.5 ps
     - 30.3 ps
   * - aclk insertion (target 420 ps) and spread of its 147 registers
     - 294.5 ps, 13.8 ps
     - 232.8 ps, 14.3 ps
     - 201.2 ps, 15.5 ps

Two offsets are deliberate, and neither is counted in the port figure:

- The nine SRAM clock pins lead the registers' mean by 43.9 to 112.4 ps at SS (31.9 to 95.7 ps at
  TT, 25.6 to 88.0 ps at FF), chosen for the SRAMs' 50 ps setup and hold.
- The ECO clocks 12 registers later by delay stages, 7.3 to 28.7 ps after the registers' mean at
  SS (−8.0 to 19.8 ps at FF). They are counted in the spread over all registers above, and the
  latest of them is the latest register (294.2 ps midway at SS, against 285.2 ps for the others).

Trials of the tree on route-7's placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run cts-4 tried each change on route-7's placed database, through CTS alone unless stated
(midway latencies at SS, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest register tap before padding (ps)
     - Result
   * - Route-7
     - M5 estimate, BUFx24 spine, a branch at every node, ICGx1 gates
     - 354.7
     - Insertion 458.6 ps after routing and the ECO
   * - a
     - M7 estimate, BUFx16f spine, ICGx5 gates
     - 289.0
     - Registers 294 to 352 ps late; 2,125 hold buffers after repair (route-7: 3,082)
   * - b
     - a, with node 3 driving its taps
     - 282.0
     - Accumulator taps 20 ps earlier
   * - c
     - No branch buffers, taps on the nodes
     - 292.4
     - Slower: the builder moves each tap to its registers, so the nodes carry the bands' wires
   * - d
     - c, taps put back beside the nodes after the builder
     - 295.8
     - Slower, port registers spread 58.8 ps
   * - e
     - b, with the root buffers beside taps and gates taken out
     - 265.9
     - Register taps 16 ps earlier; gated trees 20 to 30 ps behind, port registers 46.9 ps off
       their mean
   * - f
     - e, without gate taps
     - 265.9
     - Gated trees under 6 ps earlier, dropped
   * - g
     - e, balanced to 15 ps inside the latest tap or gate
     - 265.9
     - Registers 283 to 341 ps late, port registers 33.6 ps off their mean; 2,111 hold buffers
   * - h
     - g, with BUFx16f leaves and the padding weighted to SS
     - 269.5
     - Latest gate 4 ps later, dropped
   * - t17
     - Route-8's global routes: the trunk nets routed alone, on the router's guides and lifted to
       M6 and M7
     - n/a
     - Node 3 at 174.4 ps and 163.0 ps, against 232.6 ps in route-8's full route; the lone
       routes lack the neighbors' coupling
   * - t19
     - Route-10's global route, every clock net above the leaves lifted to M6 and M7 (second
       form), all nets routed
     - n/a
     - 0 markers; node 3 at 187.1 ps (estimate 189.6); registers 263.5 to 349.3 ps; 30 setup
       misses against 392

Timing repair after the tree runs one corner and mode a session: slew and setup at SS, hold at
FF in ``func`` and then in ``shift``. With both corners loaded, the timer gives the generated
aclk the slow latency at the fast corner too.

The routed ECO clocks later the registers that capture the paths still failing at SS. Each
register moves onto a chain of up to five BUFx4f (SLVT) stages of about 15 to 20 ps each at SS,
after its leaf net, as far as its setup need asks and as far as the hold at FF of the paths
from other cells into it (less 10 ps) and the setup of the paths that it launches allow. Its
own hold loop through the enable mux moves with it and does not count. The scan input of a
later register gets hold buffers for the delay that its scan source does not share, because
a scan hop carries no function and keeps most of the period. Port registers keep their clock
for setup, so that the port window holds. On route-6 the step took 308 registers, most of them
the round engine's final M and Z (199) and the registers behind the sequencer's final gate (30),
which the tree had clocked about 60 ps ahead of the product engine's result registers that feed
them. Route-6's hold bound read the path's endpoint as its start, took every path into a
register for its own loop and so never bounded the shift; two registers then missed hold at FF.
The bound now reads each path's startpoint.

The same stages bring early port registers back into the window. A port register more than
30 ps ahead of the mean register latency at SS or at FF (the sign-off's latency, midway between
early and late) moves later until it is within 30 ps at both, or within 40 ps where hold allows
no more, bounded as above and by 30 ps on the late side. The reset synchronizers' first stages
are no port registers here, as in the sign-off. On route-6's routed database 80 port registers
were early, most of them the input registers of the nonzero stream, 28 to 34 ps early at SS and
42 to 46 ps at FF, and two registers on reach buffers, ``u_nz_input.arrival_data[58]`` and
``u_clock_divider.phase_port``, 67 to 69 ps early at both corners. On route-7's, 20 were early
beyond 30 ps, and after the ECO every port register lay within 32.1 ps of the mean at FF.

The ECO lists every endpoint under 12 ps of hold at FF on the detailed route's parasitics and
gives each the buffers that bring it to 12 ps. Its own route moves hold afterwards: route-14's by
+3.0 ps, and route-17's by 6.4 ps or more the other way, which left three endpoints under zero at
FF when the list stopped at 5 ps (``u_rsum_port.u_east_rx.arrival_data[85]``, −1.4 ps, from the
input ``rsum_in_data[85]``, and two scan inputs), none of them on that list.

Hold buffers go at the endpoint's pin as far as its setup slack at SS allows. Where that is too
little, they go further back on the hold path, at the first input pin whose own setup slack takes
them, which is usually the branch from the early register that the hold path starts at. Route-7's
first ECO left ``current_tag[0]`` 4.2 ps short at FF with 14.3 ps of setup at its pin; the second
put its buffer one gate back and left no hold miss.

Last, the ECO gives each net whose slew exceeds 75 % of the 320 ps limit at SS a stronger driver
of the same family, clock nets and hold and delay cells aside, and a driver with no stronger size
gets a BUFx6f (LVT) beside it that drives its loads. Route-6 had one net over the limit after
routing, a 65 um wire from an AO21x1 at 0.338 ns; route-7's ECO upsized three drivers, and its
worst pin is at 0.294 ns. Route-21's sign-off found three pins 9 ps over the limit behind OA21x2
drivers, which have no larger size.

The ECO's cells are legalized with every other cell locked and two free sites on each side. Its
route then drops every signal wire, routes every net globally on the ECO's placement, with the
clock trunks' double rule as in global routing, and routes in detail from those guides. The global
router routes only nets without wires and counts none of the other nets' detailed wires, so an
incremental global route of the changed nets crowds gcells that the unchanged nets' guides
already fill. Routed from such guides, route-8's ECO kept 150 markers and route-10's 160, at the
hold buffers, and on route-10 they stayed in the same places after the cells at them had moved. A
route of only the changed nets on the old wires stopped with DRT-1231 (a pin without an access
point) in its third pass on both. A global route of every net of route-10's ECO placement took
24 s and had no overflow. The global route, with the clock trunks lifted as in the flow, runs in a
session of its own and writes its database, and the detailed route runs in the next session, as
the flow's two stages do. In one session the detailed router kept the design that ``pin_access``
had read for the global router, while the trunk nets still had the double rule: on trial t19's
ECO placement its first pass ended at 26,643 violations, and in two sessions at 18,279, near the
18,535 of the flow's own route of nearly the same placement; route-11's one-session ECO route
converged too slowly to finish. Should
markers remain, the logic cells at each one (registers, clock gates and clock cells stay) move
two rows away, one more site apart, and the route step exits with status 3, so that the make
recipe routes every net again, for up to two more rounds. Sizing in the ECO aims at 20 ps of
setup, since the full route of trial t19's ECO took its worst endpoint from +10.6 ps on
global-route parasitics to −3.1 ps extracted (route-8's route from the old guides moved it by
7.5 ps). Route-14's route still took it from +19.8 ps to −1.4 ps, at one port register, and left
two pins over the slew limit on a net that the slew step had brought under 90 % of it.

The route step therefore reads the slew of its extracted result. In the first two rounds, each
driver over 95 % of the limit at SS gets a stronger cell of its family or, with none, a BUFx6f
(LVT) halfway between it and its loads' mean position, which drives the loads; the new cell is
legalized with every other cell locked, and the step exits with status 3 for another round. The
margin below the limit allows for sign-off's extraction. On route-23 the route of every net took
net ``_019330_`` from 20.4 fF of wire to 34.4 fF along the clock spine, after the ECO had judged
it on the first detailed route, and left its OA21x2 (SLVT, with no stronger size and no faster
flavor) at 0.3254 ns against 0.32 at sign-off; on a copy of route-23's routed ECO database the
step finds that driver alone and buffers it.

The global route also puts a V1 obstruction, 6 nm wider on each side, over each V1 cut inside the
pins of every clock gate, and the detailed route takes them away when it is done. The deck asks
23 nm corner to corner between V1 cuts with M2 end-caps (V1.S.2), and the kit's technology LEF
gives V1 a spacing of 18 nm alone, so on route-22 and route-23 the router set a VIA12 on the M1 of
an ICGx8DC's CLK pin 18.4 nm corner to corner from the cell's own cut, where the pin's M2 bar
joins its M1. The router keeps its cuts 18 nm from an obstruction, and so 24 nm or more from the
cut. The flow's first detailed route has no such obstructions, since the ECO's route replaces all
of its wires; a layout whose ECO changed nothing would keep them.

The ECO therefore ends with a step on the routed database, timed with its extracted parasitics:
every cell on a path still under 5 ps of setup at SS, and the driver of every net over 75 % of the
slew limit, goes to the next threshold-voltage flavor (RVT to LVT, LVT to SLVT). The flavors share
outline and pins, so no wire changes and the parasitics stay valid. Registers, clock cells and
hold buffers keep their flavor, because a faster one would take hold from the paths through them.
On a copy of route-14's routed ECO the step swapped 19 cells, setup went from −1.4 ps to +6.4 ps,
the slew pins from 0.330 ns to 0.272 ns, and hold at FF stayed at +3.0 ps.

The ECO's route routes every net again, the clock's leaf nets too, and so moves clock arrivals
after the hold list was made. On route-18 the scan hop from
``u_scatter_accumulate.stage_column[52]`` to ``stage_column[41]`` had 13.7 ps of hold at FF before
the ECO and −0.08 ps after it: its capture clock came 17.7 ps later and its launch clock 4.9 ps
later, most of it at the capture's leaf buffer (``clkbuf_leaf_3_clock_tap_lower_east_clk``, 24.3 ps
before and 37.9 ps after on the late path at FF, into the same 16.6 fF). The ECO therefore ends
with two more steps on the routed database. At FF, in ``func`` and then in ``shift``, each path
under 1 ps of hold gets one cell of a slower flavor (SLVT to LVT, LVT to RVT) per pass, nearest
the endpoint first and the launching register last, for up to six passes; clock cells, clock gates
and the cells that the setup step made faster keep their flavor. At SS, any such swap on a path
that then misses setup, or on a net over the slew limit, is taken back. On a copy of route-18's
routed ECO one swap (the launching register) took that hold from −0.08 ps to +7.7 ps, with setup
unchanged at +12.5 ps and no net over the slew limit. A miss that no swap mends stays, and the
ECO's check reports it. Keeping the clock nets' routes through the ECO's route would remove the
cause, and has not been tried.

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

The macro is a strip 439.020 um tall, the height of the chip's rows, which release 1.1 set and
the three-lane build keeps. Its width is a whole number N of 1.728 um steps, the least common
multiple of the site width and the M1, M3, M5 and M7 pitches, so that the east neighbor of an
abutted row stays on the site grid and on every track. The core lies 1.08 um inside the die on
every side, so it is 436.860 um tall (1,618 rows) and N x 1.728 − 2.16 um wide. N is
``die_steps`` in ``flow/settings.tcl``.

You choose N from the netlist. The standard cells after placement, the nine SRAMs and the tap
cells must cover at most 52 % of the core, so the core must be at least

::

   W_core = (A_placed + A_SRAM + A_taps) / 0.52 / 436.860 um

wide, and N is the die width W_core + 2.16 um divided by 1.728 um, rounded up. A_placed is the
synthesized cell area, plus what the scan flip-flops add over plain ones, plus an allowance of
8 % for timing repair, the clock tree and hold buffers. ``flow/floorplan.tcl`` sums these areas
from the netlist and prints the utilization that they give on the outline of the settings,
together with the N of the formula. One step changes the utilization by about 0.8 points.

.. list-table::
   :header-rows: 1

   * - Area (um²)
     - Four lanes, release 1.1
     - Three lanes
   * - Standard cells, synthesized
     - 10,112 (11,726 flip-flops)
     - 9,587 (11,556 flip-flops)
   * - Scan flip-flops over plain ones
     - 855
     - 842
   * - Repair allowance (8 %)
     - 877
     - 834
   * - SRAMs (9 x 16.72 x 84.0 um)
     - 12,640
     - 12,640
   * - Tap cells
     - 302
     - 296
   * - Total
     - 24,786
     - 24,200
   * - N at 52 % or less
     - 65 steps, 112.320 um (51.50 %)
     - 63 steps, 108.864 um (51.91 %)

The three-lane column is the floorplan stage's own print for the frozen RTL's netlist (run
place3-3, 75,882 cells). Release 1.1's layout ended at 51.41 % with 87,411 placed cells, against
51.50 % estimated. Sixty-two steps would give 52.77 %, so the three-lane die is 63 steps:
108.864 x 439.020 um, 47,793 um², with a core of 106.704 x 436.860 um. The first three-lane
netlist (67,448 cells, run place3-1) fitted 61 steps at 51.70 %, and the netlist after the fix of
design review row D6 gave 53.64 % on them (run place3-2), which set the width to 63. After
placement, scan insertion and timing repair, run place3-3 measured 23,667 um² of cells and SRAMs
in the core (50.8 %), where release 1.1 had 50.4 % at the same stage.

From north to south the core holds four bands. Their heights do not depend on N.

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
     - ``u_sram_e0`` (MY) flush west, ``u_sram_e1`` (R0) and ``u_sram_e2`` (MY) back to back at
       the middle of the core, ``u_sram_e3`` (R0) flush east, so that the pins face two channels
   * - Datapath
     - 182.8
     - Multiply lanes, round engine, scatter-accumulate, and the chain ports with their pins on
       both edges
   * - Accumulator shelf
     - 84.0
     - ``u_sram_a0`` to ``u_sram_a3`` in the columns of ``u_sram_e0`` to ``u_sram_e3``, flush with
       the south edge

Across the strip, only the SRAM columns and the two channels follow the width. Each SRAM is
16.72 um wide and lies on the M5 tracks, moved by less than a pitch away from the edge or middle
line that it is placed against, so each channel is about (W_core − 66.88 um) / 2. The channel
minimum of 10 um (``sram_channel_min``) therefore holds for N of 52 or more.

.. list-table::
   :header-rows: 1

   * - West edge of the column (um)
     - 63 steps
     - 65 steps (release 1.1)
   * - ``u_sram_w``, ``u_sram_e0``, ``u_sram_a0``
     - 1.112
     - 1.112
   * - ``u_sram_e1``, ``u_sram_a1``
     - 37.680
     - 39.408
   * - ``u_sram_e2``, ``u_sram_a2``
     - 54.440
     - 56.168
   * - ``u_sram_e3``, ``u_sram_a3``
     - 91.056
     - 94.512
   * - Channels E0 to E1 and E2 to E3
     - 19.848 and 19.896
     - 21.576 and 21.624

The channels are wider than the 13 um of the first estimate because the cell area is 70 % above
it. Weight reads flow south from the weight shelf into the lanes, and the accumulator
read-modify-write stays between the lanes and the accumulator shelf.

Pins follow the committed table ``flow/pin_order.csv``, which ``flow/pin_order.py`` generates.
West and east pins are partners at the same height, on M4 and M6, within the datapath band. The
band keeps its height, so their centres lie between y = 87.468 and 265.616 um at any width. The
north pins are on M5, with ``core_clk`` on the track nearest the middle of the edge (x = 54.444
um at 63 steps). The pins before it in the table spread over the west half of the core and the
rest over the east half. The clock spine follows from the same places: it runs south from the
pin over the line between E1 and E2 (x = 54.42 um at 63 steps). The power grid uses M1 and M2
rails, M5 straps that cross the SRAMs' M4 rails, M6, and M7 straps that are the macro's supply
pins. The M7 pairs start 1.728 um inside the west core edge and repeat every 10.8 um, so 63 steps
hold 10 VDD and 10 VSS straps.

Power grid and IR drop
----------------------

The static IR limit is shared between the levels, because their drops add: 1.0 % of the supply
inside the unit, fed over its M7 straps, and 2.0 % in the pair's grid, each SRAM counted at 3 mW.
The pair stands in for the chip's grid with M8 and M9 straps 0.9 um wide at a 2.8 um pitch, with
0.5 um between VDD and VSS centred on the line where the units draw their current (the middle of
their M7 straps). It is fed at bump-sized points: each rail's bumps are 50 um apart under 16 um
pads, in rows on that line, VDD and VSS alternating 25 um apart along a row. The pair document
derives the grid and gives the pair's flow and figures.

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
