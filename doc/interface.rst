Interface of isc_unit
=====================

``isc_unit`` forms M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns from a
stream of nonzeros, then runs ten rounds of a degree-2 sumcheck on Σ M(y)·Z(y) and adds its
share of each round polynomial into the round-sum chain. What is seen at its ports and registers
is specified here fully enough for a testbench to check the macro from this document alone.

All times are in core_clk cycles unless stated otherwise. "Edge" means a rising edge of core_clk.

The macro is built with ``LANES`` M31 multiply lanes, a build parameter of the design's package
(``isc_pkg::LANES``). The product is three lanes, and four is the other legal build. A build
with any other value stops at elaboration. The LANES register reports the value, and every rate
and cycle count that depends on it is given below for both builds.

Arithmetic
----------

Base field values are M31 values in [0, p) with p = 2^31 − 1. The extension QM31 is built as
CM31 = M31[i]/(i² + 1) and QM31 = CM31[u]/(u² − 2 − i). An extension element x + y·u with
x = a + b·i and y = c + d·i is packed into 124 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Component
   * - [30:0]
     - a
   * - [61:31]
     - b
   * - [92:62]
     - c
   * - [123:93]
     - d

Every value that enters the macro must be canonical. A component equal to p is outside the
contract and its result is not specified. Every value that the macro produces is canonical, and
every result is bit-exact with the reference model in ``model/``.

Ports
-----

Every input is captured by a port register next to its pin, and every output is driven by a
register. No output depends combinationally on an input.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     - 
     - Core clock, 1,067 MHz
   * - ``aclk_phase``
     - in
     - 1
     - north
     - core_clk
     - Phase of the chip's aclk (see Clocks)
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - Reset of the core_clk domain, active low
   * - ``aresetn``
     - in
     - 1
     - north
     - async
     - Reset of the aclk domain, active low
   * - ``east_end``
     - in
     - 1
     - north
     - static
     - High on the last unit of a row
   * - ``bcast_in_valid``, ``bcast_in_data[127:0]``
     - in
     - 129
     - west
     - core_clk
     - Broadcast beats from the west neighbor
   * - ``bcast_in_credit``
     - out
     - 1
     - west
     - core_clk
     - One credit for the west neighbor per cycle high
   * - ``bcast_out_valid``, ``bcast_out_data[127:0]``
     - out
     - 129
     - east
     - core_clk
     - Broadcast beats to the east neighbor
   * - ``bcast_out_credit``
     - in
     - 1
     - east
     - core_clk
     - One credit from the east neighbor per cycle high
   * - ``rsum_in_valid``, ``rsum_in_data[127:0]``
     - in
     - 129
     - east
     - core_clk
     - Round-sum beats from the east neighbor
   * - ``rsum_in_credit``
     - out
     - 1
     - east
     - core_clk
     - One credit for the east neighbor per cycle high
   * - ``rsum_out_valid``, ``rsum_out_data[127:0]``
     - out
     - 129
     - west
     - core_clk
     - Round-sum beats to the west neighbor
   * - ``rsum_out_credit``
     - in
     - 1
     - west
     - core_clk
     - One credit from the west neighbor per cycle high
   * - ``link_west_out``, ``link_east_out``
     - out
     - 1 each
     - west, east
     - core_clk
     - High while the core_clk domain is out of reset
   * - ``link_west_in``, ``link_east_in``
     - in
     - 1 each
     - west, east
     - core_clk
     - The neighbor's ``link_east_out`` and ``link_west_out``
   * - ``nz_valid``, ``nz_data[63:0]``
     - in
     - 65
     - north
     - core_clk
     - Nonzero and witness stream
   * - ``nz_ready``
     - out
     - 1
     - north
     - core_clk
     - Stream handshake
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``
     - in
     - 13
     - north
     - aclk
     - AXI4-Lite write address
   * - ``axi_awready``
     - out
     - 1
     - north
     - aclk
     - 
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - 37
     - north
     - aclk
     - AXI4-Lite write data
   * - ``axi_wready``
     - out
     - 1
     - north
     - aclk
     - 
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - out
     - 3
     - north
     - aclk
     - AXI4-Lite write response
   * - ``axi_bready``
     - in
     - 1
     - north
     - aclk
     - 
   * - ``axi_arvalid``, ``axi_araddr[11:0]``
     - in
     - 13
     - north
     - aclk
     - AXI4-Lite read address
   * - ``axi_arready``
     - out
     - 1
     - north
     - aclk
     - 
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - 35
     - north
     - aclk
     - AXI4-Lite read data
   * - ``axi_rready``
     - in
     - 1
     - north
     - aclk
     - 
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - north
     - 
     - Scan shift enable and scan mode, low in functional use
   * - ``scan_in[7:0]``
     - in
     - 8
     - north
     - 
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - north
     - 
     - Scan chain outputs (driven low in the RTL, stitched after placement)

Clocks
------

``core_clk`` is the only clock pin. ``aclk`` is core_clk divided by two inside the macro. The
chip drives ``aclk_phase`` from a core_clk register. It is 1 in exactly the core_clk cycle that
starts with the chip's aclk rising edge, and 0 in the next cycle, and it keeps toggling through
every reset. The macro's aclk rises on the same core_clk edges as the chip's aclk. So if
``aclk_phase`` is sampled high at edge n, the macro's aclk rises at edge n + 1 and falls half a
core_clk period later. It is a standard-cell clock gate on core_clk, so its high phase is that of
core_clk.
The divider has no reset and follows ``aclk_phase`` from the second edge. A phase that is high
at two edges in a row counts only at the first, so aclk never rises at two core_clk edges in a
row.

The AXI4-Lite ports are sampled and driven only on aclk rising edges. An AXI4-Lite input may
change in the core_clk cycle in between without any effect.

In scan mode (``scan_mode`` = 1) the divider is bypassed and the aclk domain is clocked by
core_clk.

Resets
------

Each domain has its own reset. Assertion and release both pass through a two-stage synchronizer
of plain flip-flops in the domain's own clock, so both are synchronous. If ``core_rst_n`` is
first sampled low at edge n and first sampled high again at edge m, the core_clk domain is in
reset at edges n + 2 to m + 1, and works normally from edge m + 2. ``aresetn`` acts in the same
way on aclk rising edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Leaves alone
   * - ``core_rst_n``
     - 4 core_clk rising edges low
     - Phase (to IDLE), proof number, counters, error flags, final values, FIFOs, credit counters,
       link outputs, the nonzero input, every pipeline's valid bits
     - The aclk domain (CONTROL, SCRATCH, a pending AXI4-Lite response), SRAM contents, the
       divider
   * - ``aresetn``
     - 4 aclk rising edges low
     - The AXI4-Lite interface (any transfer in progress is dropped), CONTROL, SCRATCH
     - Everything in the core_clk domain, the divider

While the core_clk domain is in reset, ``nz_ready``, ``bcast_in_credit``, ``rsum_in_credit``,
``bcast_out_valid``, ``rsum_out_valid``, ``link_west_out`` and ``link_east_out`` are low, so no
port accepts or sends a transfer. While the aclk domain is in reset, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. A transfer that was
accepted in the two cycles before the reset takes effect is lost with the rest of the state.

When the core_clk domain alone is reset, the AXI4-Lite interface keeps working. Reads of
core_clk registers return their reset values while the domain is in reset, and writes to
ERROR have no effect then. When the aclk domain alone is reset, the proof in progress goes on.
A CONTROL value of 0 (its reset value) releases a paused stream.

Chain links and credits
-----------------------

The broadcast chain runs west to east and the round-sum chain east to west. Each crossing from
one unit to the next is a link, with a sender (valid and data out, credit in) and a receiver
(valid and data in, credit out) that holds a FIFO of 4 beats.

A link is up at a unit when the unit's core_clk domain is out of reset and its ``link_*_in`` pin
(registered) is high. While a link is down:

- the receiver drops every beat in its FIFO and every beat that arrives, and sends no credit;
- the sender holds its credit count at zero and sends nothing.

In the first cycle that a receiver sees its link up, it starts to return 4 credits, one per cycle
on its credit output. After that it returns one credit for each beat that leaves its FIFO, by
any path (forwarded, consumed or discarded). A sender adds one credit for each cycle that its
credit input is high while the link is up, and uses one for each beat that it sends. A sender
never sends without a credit. Because both ends see the other's reset through the link pins,
neighbors may leave reset on different cycles, and one unit may be reset alone, without losing
or doubling credits.

``east_end`` is sampled every cycle and must be static while the core_clk domain is out of
reset. With ``east_end`` high the unit discards its broadcast output without waiting for
credit (``bcast_out_valid`` stays low), and adds its round-sum share to zero instead of waiting
for beats from the east. Its east receiver still follows the rules above, and discards every
beat that reaches its head, with the credit returned and no error.

Broadcast beats
---------------

Every broadcast beat that reaches the head of the west FIFO is forwarded east unchanged,
whatever its type, and the unit takes its own copy at the same time. A beat sampled on
``bcast_in`` at edge n is driven on ``bcast_out`` from edge n + 3 at the latest if the east
sender has a credit. The local copy never stalls the chain.

.. list-table::
   :header-rows: 1

   * - [127:124]
     - Name
     - Payload
     - Taken by the unit
   * - 1
     - START
     - [1:0] proof number, the rest zero
     - In any phase. Aborts the running proof and starts a new one in LOAD
   * - 2
     - WEIGHT
     - [123:0] eq(rx, row) for the next row, rows 0 to 1,023 in order
     - In LOAD, up to 1,024 beats
   * - 3
     - RHO
     - [123:0] the challenge ρ
     - In LOAD, once
   * - 4
     - CHALLENGE
     - [123:0] the round challenge r_j
     - In CHALLENGE: sampled on ``bcast_in`` at or after the edge from which the unit drives the
       round's third beat on ``rsum_out`` (west FIFO empty)
   * - 0, 5 to 15
     - reserved
     - 
     - Never (ERROR.BCAST_TYPE)

Round-sum beats
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - Proof number of the START that began this proof
   * - [125:124]
     - Index i of the value g(i), 0 to 2 (3 is reserved)
   * - [123:0]
     - Value (QM31)

In each round the unit sends exactly three beats west, indices 0, 1 and 2 in that order. Beat
i carries the sum of the east beat with index i and the unit's own g(i), or the own g(i) alone
when ``east_end`` is high. The unit waits for its own share before it sends. Once the share is
ready, an east beat sampled at edge n is driven on ``rsum_out`` from edge n + 3 at the latest if
the west sender has a credit.

A beat from the east is taken as follows.

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - Another proof number
     - Discarded when it reaches the FIFO head, in any phase, credit returned, no error
   * - This proof, the expected index, in SUM
     - Added and sent west
   * - This proof, outside SUM
     - Held in the FIFO until the next SUM
   * - This proof, another index (3 included), in SUM
     - Discarded, credit returned, ERROR.RSUM_INDEX

Here SUM means that the unit's own share is ready and the round's third beat has not yet been
sent. A beat of this proof with a wrong index that arrives earlier is held until then.

Nonzero stream
--------------

A beat is transferred at an edge where ``nz_valid`` and ``nz_ready`` are both high. ``nz_data``
holds one of two kinds of beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Nonzero (kind 0)
     - Witness (kind 1)
   * - [63:62]
     - 0
     - 1
   * - [61:54]
     - reserved, ignored
     - Z(2k + 1) [61:31]
   * - [53:52]
     - matrix tag: 0 A, 1 B, 2 C, 3 reserved
     - 
   * - [51]
     - last nonzero of the window
     - 
   * - [50:41]
     - row
     - 
   * - [40:31]
     - column
     - 
   * - [30:0]
     - value
     - Z(2k) [30:0]

Kinds 2 and 3 are reserved. The 512 witness beats come first, in column order (k = 0 to 511).
Nonzeros follow with tags in the order A, B, C. A tag may be skipped, and rows and columns come
in any order. The last nonzero carries the last flag. A window with no nonzeros is closed by one
nonzero of value zero with the last flag, which adds nothing.

``nz_ready`` is registered, so the macro accepts beats into an input buffer and checks them at
its head. A beat waits at the head at a tag change, or while a nonzero waits for the load to
finish. At most three beats are taken behind a beat that waits at the head. A beat with several
faults raises one flag, the first of NZ_PHASE, NZ_FORMAT, WITNESS_COUNT and TAG_ORDER. START
drops a nonzero that waits at the head, without an error. Beats still in the buffer are checked
against the new proof. A beat that the port takes two or more edges after START is sampled on
``bcast_in`` (west FIFO empty, east credit available) is checked against the new proof. Start
the new stream from that edge, and end the old one before it.

A nonzero after the last one is never added. One that reaches the head before SUM waits there,
without an error, until START drops it. Beats behind it wait in the buffer and raise NZ_PHASE
once SUM begins.

Proof sequence
--------------

STATUS.PHASE shows where the unit is.

.. list-table::
   :header-rows: 1

   * - PHASE
     - Name
     - The unit
     - Leaves when
   * - 0
     - IDLE
     - Waits for START
     - START
   * - 1
     - LOAD
     - Clears the accumulators (256 cycles), stores weights and ρ, forms ρ², stores the witness
     - 1,024 weights, ρ and 512 witness beats are in, the clear is done, and a nonzero is at
       the input head
   * - 2
     - ACCUMULATE
     - Adds weight(row)·value into the accumulator of the column, up to min(1, LANES/4)
       nonzeros per cycle
     - The tag advances (to SCALE), or the last nonzero is added and the pipeline is empty (to
       SUM of round 1)
   * - 3
     - SCALE
     - Multiplies every stored weight by ρ, or by ρ² when tag B is skipped
     - After exactly the scaling length of the cycle table below (3,072 product cycles and 32 to
       empty the lanes)
   * - 4
     - SUM
     - Computes g(0), g(1), g(2) of round j, then combines them with the east beats and sends them
     - The third beat of the round is sent
   * - 5
     - CHALLENGE
     - Waits for CHALLENGE r_j
     - The CHALLENGE beat
   * - 6
     - FOLD
     - Folds M and Z with r_j
     - The fold is done (to SUM of round j + 1, or to DONE after round 10)
   * - 7
     - DONE
     - Holds the final M and Z in FINAL_M and FINAL_Z
     - START

Before the first nonzero the stored weight of a row is eq(rx, row). Whenever the tag advances
from t to t' the stream is stalled, the pipeline empties, and SCALE multiplies every weight by
ρ^(t' − t), so that the stored weight is eq·ρ^t while tag t is added. A window that starts with
tag B or C is scaled before its first nonzero.

Round j (1 to 10) works on tables of 2^(11 − j) entries. It pairs entries 2k and 2k + 1 and
computes g(0) = Σ M(2k)·Z(2k), g(1) = Σ M(2k + 1)·Z(2k + 1) and
g(2) = Σ (2M(2k + 1) − M(2k))·(2Z(2k + 1) − Z(2k)). After r_j arrives, both tables are folded:
T'(k) = T(2k) + r_j·(T(2k + 1) − T(2k)). Z is base field until the first fold. After round 10,
FINAL_M = M'(0) and FINAL_Z = Z'(0).

Throughput
----------

Within one tag's run of nonzeros, in steady state, the unit adds min(1, LANES/4) nonzeros per
cycle while successive nonzeros hit different accumulator banks (column[1:0]) or repeat the
previous column, and at least 0.75 of that rate on uniformly random columns. With three lanes
the rates are 0.75 and 0.5625 nonzeros per cycle, with four lanes 1 and 0.75. The SCALE phase
and the drain before it are outside these rates.

A nonzero takes four M31 products (its weight's four components times its value). With three
lanes the unit issues at most three nonzeros in any four successive cycles to the product
engine, and the pacing is applied there, where ACCUMULATE issues nonzeros. The stream itself is
not paced: ``nz_ready`` falls only when the input buffer fills, by the rule of the nonzero
stream (at most three beats behind a beat that waits at the head), or while CONTROL.PAUSE is set. The
stream backs up into the buffer, and ``nz_ready`` then follows the rate at which nonzeros leave
it. Witness beats never wait for the lanes, and a beat that is dropped waits only behind the
nonzeros ahead of it in the buffer. Outside ACCUMULATE, and for witness beats in LOAD, a stream of
one beat per cycle is therefore taken every cycle at either lane count.

Cycle counts
------------

The phases other than ACCUMULATE keep their lengths at both lane counts, because an
extension-by-extension product takes three cycles of the lanes in both builds. Here G is the
number of groups of round j, 2^(9 − j) for j = 1 to 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes
     - Four lanes
   * - Nonzeros per cycle, distinct banks or repeated column
     - 0.75
     - 1
   * - Product latency, issue to result
     - 9
     - 9
   * - NZ_COUNT delay, from the edge where the port takes a nonzero that finds the input buffer
       and the head empty to the edge where NZ_COUNT counts it
     - 14
     - 14
   * - Accumulator clear in LOAD
     - 256
     - 256
   * - Scaling length (SCALE_CYCLES)
     - 3,104
     - 3,104
   * - SUM of round 1, from the first cycle of SUM to the unit's own share being ready
     - 256 · 11 + 10 = 2,826
     - 2,826
   * - SUM of rounds 2 to 9
     - G · 19 + 10
     - G · 19 + 10
   * - SUM of round 10
     - 20
     - 20
   * - FOLD of rounds 1 to 9, cycles with PHASE = FOLD
     - G · 27 + 2
     - G · 27 + 2
   * - FOLD of round 10
     - 22
     - 22

The own share of a round is ready when g(0), g(1) and g(2) of the unit are formed. The first
cycle of SUM follows the edge that ends ACCUMULATE or FOLD, and the phase then stays in SUM until
the round's third beat is sent. FOLD begins on the edge after the CHALLENGE beat is taken.

Registers
---------

The registers are 32 bits wide at byte addresses on AXI4-Lite. Writes honor ``axi_wstrb`` per
byte. A write to a read-only register is ignored with an OKAY response. An address that is not
listed, or not a multiple of four, reads as zero with SLVERR, and a write there is ignored with
SLVERR. Bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4953_4301
     - 
     - Constant
   * - 0x004
     - CONTROL
     - RW
     - 0
     - aclk
     - [0] PAUSE: while 1, ``nz_ready`` is held low. ``nz_ready`` follows PAUSE from the third
       core_clk edge after the edge on which ``axi_bvalid`` rises
   * - 0x008
     - STATUS
     - RO
     - 0
     - core_clk
     - [2:0] PHASE, [7:4] ROUND (1 to 10, 0 outside the rounds), [9:8] PROOF, [10] LINK_WEST_UP,
       [11] LINK_EAST_UP, [12] EAST_END, [14:13] TAG (tag of the nonzeros being added: 0 from
       START, the new tag from the first cycle of SCALE, kept until the next START)
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - core_clk
     - Sticky flags, cleared by writing 1 (see below)
   * - 0x010
     - WEIGHT_COUNT
     - RO
     - 0
     - core_clk
     - [10:0] weights taken in this proof
   * - 0x014
     - WITNESS_COUNT
     - RO
     - 0
     - core_clk
     - [9:0] witness beats taken in this proof
   * - 0x018
     - NZ_COUNT
     - RO
     - 0
     - core_clk
     - [31:0] nonzeros added in this proof, the zero-valued one that closes an empty window
       included
   * - 0x01C
     - SCALE_CYCLES
     - RO
     - 0
     - core_clk
     - [15:0] length in cycles of the last SCALE phase
   * - 0x020 to 0x02C
     - FINAL_M0 to FINAL_M3
     - RO
     - 0
     - core_clk
     - [30:0] components a, b, c, d of the final M
   * - 0x030 to 0x03C
     - FINAL_Z0 to FINAL_Z3
     - RO
     - 0
     - core_clk
     - [30:0] components a, b, c, d of the final Z
   * - 0x040
     - SCRATCH
     - RW
     - 0
     - aclk
     - [31:0] free for software
   * - 0x044
     - LANES
     - RO
     - ``LANES``
     - 
     - [3:0] number of M31 multiply lanes of this build (3 or 4)

START clears WEIGHT_COUNT, WITNESS_COUNT, NZ_COUNT, FINAL_M and FINAL_Z, and sets PROOF. It does
not clear ERROR. NZ_COUNT counts a
nonzero when its product is added, the NZ_COUNT delay of the cycle table after the port takes
it, or later by the cycles that it waits in the input buffer or at the head. A SCALE phase that START
aborts leaves its partial length in SCALE_CYCLES. A read returns a core_clk register as it stood
after the core_clk edge before the aclk edge on which ``axi_rvalid`` rises.

The slave takes one write and one read at a time. It raises ``axi_awready`` and ``axi_wready``
together for one aclk cycle, at least one aclk cycle after both valids are high and while no
write response is pending. It raises ``axi_arready`` for one aclk cycle at least one aclk cycle
after ``axi_arvalid``, while no read response is pending. Responses are OKAY (0) or SLVERR (2).

Errors
------

Every error sets its flag in ERROR and the proof goes on.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Case
     - Outcome
   * - 0
     - BCAST_TYPE
     - Broadcast beat of a reserved type
     - Forwarded east, otherwise ignored
   * - 1
     - WEIGHT_COUNT
     - WEIGHT beat outside LOAD, or after the 1,024th
     - Forwarded east, otherwise ignored
   * - 2
     - RHO
     - RHO beat outside LOAD, or a second one
     - Forwarded east, otherwise ignored
   * - 3
     - CHALLENGE
     - CHALLENGE beat outside CHALLENGE
     - Forwarded east, otherwise ignored
   * - 4
     - NZ_FORMAT
     - Nonzero-stream beat of kind 2 or 3, or a nonzero with tag 3
     - Dropped
   * - 5
     - TAG_ORDER
     - Nonzero whose tag is below the current tag
     - Dropped
   * - 6
     - WITNESS_COUNT
     - Witness beat after the 512th, or a nonzero before the 512th
     - Dropped
   * - 7
     - NZ_PHASE
     - Any nonzero-stream beat in IDLE, SUM, CHALLENGE, FOLD or DONE
     - Dropped
   * - 8
     - RSUM_INDEX
     - Round-sum beat of this proof with an unexpected index
     - Discarded, credit returned

Too few weights, or a missing ρ, holds the first nonzero at the input head. The stream stays
stalled, STATUS and WEIGHT_COUNT show why, and a new START recovers.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite write and read, accepted on the same aclk edge
     - Both complete independently. A read of the written register returns the value from before
       the write
   * - ERROR set by an event and cleared by a write
     - A write to ERROR clears on the aclk edge after the one on which ``axi_bvalid`` rises. A
       flag whose beat a port samples on or after the edge on which ``axi_bvalid`` rises stays
       set
   * - A broadcast WEIGHT beat and the unit's own use of the weight memory
     - They cannot meet. Weights are written only in LOAD, and the unit reads the weight memory
       only in ACCUMULATE, SCALE and the rounds
   * - START while the unit uses any memory
     - The running phase stops at once and the new proof starts from LOAD
   * - An accumulator read and a buffered write of the same column
     - The read sees the buffered write, so every nonzero of a column is added exactly once
   * - Two nonzeros of one column in successive cycles
     - Both are added, the second onto the sum that includes the first
