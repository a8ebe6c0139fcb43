Testbench
=========

The testbench checks ``isc_unit`` at its ports against Interface of isc_unit and against the
reference model. ``isc_unit_tb`` places the macro once, as ``dut``, between a west and an east
neighbor, drives its nonzero stream and acts as the chip's AXI4-Lite master. Every round-sum beat
that leaves west and every final value is compared with the case files that the model writes (see
Reference model, Case format). ``isc_pair_tb`` does the same for ``isc_pair``, with two units in a
row and ``east_end`` high on ``u_unit1``.

The testbench is written from the specification alone. Where the macro and the specification
disagree, the testbench follows the specification and the run fails.

The same files test the product's three-lane build and the four-lane build. The testbench takes the
lane count from the design's package (``isc_pkg::LANES``), which is compiled ahead of the testbench
files, and every run prints it in its first line.

How the testbench drives the macro
----------------------------------

Each neighbor behaves as a unit would at its side of a link (Interface of isc_unit, Chain links
and credits). A sender counts credits, holds the count at zero and sends nothing while its link is
down. A receiver holds a FIFO of 4 beats, grants 4 credits when its link comes up and returns one
credit for each beat that leaves the FIFO. Each neighbor registers its inputs and its outputs, so
that its timing matches that of a real neighbor, and drives its link pin high while it is out of
reset. A neighbor can be slowed down (gaps between beats, late credits), held (no credit returned)
or reset on its own.

Every input of the macro changes at the falling edge of ``core_clk``, half a cycle before the
rising edge that samples it. You therefore get the same result whatever order the simulator gives
to the macro's derived clocks, on RTL and on a zero-delay netlist alike. ``aclk_phase`` toggles on
every cycle and is 1 in the cycle that starts with the chip's aclk rising edge, also through
every reset. The AXI4-Lite master changes its outputs for the aclk edges only. In the core_clk
cycle between two aclk edges it drives random values on every AXI4-Lite input, which the macro
must ignore.

Each file holds one module, and ``tb/tb_pkg.sv`` holds the error count and the cycle count that
the modules share.

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Role
   * - ``tb/isc_unit_tb.sv``
     - ``isc_unit_tb``
     - Top of the unit testbench: clock, resets, scoreboards and the runs
   * - ``tb/isc_pair_tb.sv``
     - ``isc_pair_tb``
     - Top of the pair testbench
   * - ``tb/chain_sender.sv``
     - ``chain_sender``
     - Sender side of a link: the west broadcast source and the east round-sum source
   * - ``tb/chain_receiver.sv``
     - ``chain_receiver``
     - Receiver side of a link, with its FIFO, credits and arrival log
   * - ``tb/nz_driver.sv``
     - ``nz_driver``
     - Nonzero stream source and the throughput count
   * - ``tb/axi_master.sv``
     - ``axi_master``
     - AXI4-Lite master on the chip's aclk, with the handshake checks

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Round sums
     - Every beat that leaves west equals the model's, in order, and no other beat leaves west
   * - Broadcast chain
     - Every beat sent from the west leaves east unchanged and in order, and none leaves east with
       ``east_end`` high
   * - Credits
     - A sender never holds more than 4 credits, a receiver never gets a beat with its FIFO
       full, and once the chains drain each neighbor holds exactly 4 credits again
   * - Links
     - No beat leaves and no credit is returned on a link that has been down for 4 cycles
   * - Core reset
     - At edges n + 2 to m + 1 of a core reset, ``nz_ready``, both credits, both valids and both
       link outputs are low, and both link outputs are high at edge m + 2
   * - aclk reset
     - While the aclk domain is in reset, ``axi_awready``, ``axi_wready``, ``axi_arready``,
       ``axi_bvalid`` and ``axi_rvalid`` are low
   * - AXI4-Lite handshakes
     - ``axi_awready`` equals ``axi_wready``, a ready comes one aclk cycle after its valids at the
       earliest, no response comes without a request, and a response stays until it is taken
   * - aclk edges
     - No AXI4-Lite output changes on a core_clk edge between aclk edges
   * - End of a proof
     - STATUS in DONE, FINAL_M0 to FINAL_Z3, WEIGHT_COUNT, WITNESS_COUNT, NZ_COUNT, SCALE_CYCLES
       (the scaling length of the cycle table) after a window with a tag change, and an ERROR of 0
       unless a run injects errors
   * - Start of a proof
     - STATUS shows LOAD and the new proof number, the counters and final values read 0, and
       ERROR is unchanged
   * - Each round
     - STATUS shows CHALLENGE and the round before the testbench sends the round's challenge

Lane count and cycle counts
---------------------------

``tb/tb_pkg.sv`` holds the cycle table of Interface of isc_unit (Cycle counts) once, with one
column for three lanes and one for four. Both testbenches take every expected cycle count and the
rate scale from the column of the build. A build with another lane count fails every run at its
start, since the table has no column for it.

Both testbenches also read the LANES register (0x044) and require it to equal
``isc_pkg::LANES``. The unit testbench does so in ``axi``, at reset, after a write to it and after
the writes to unmapped addresses. The pair testbench reads it from both units at the start of every
run.

Only some figures of the table can be seen at the ports, because the specification anchors most of
them to events inside the macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Check
     - Run
   * - Nonzeros per cycle
     - Scale of the two rate figures. The shares must reach 99 % and 75 %, and neither may exceed
       101 % (see Figures)
     - ``workload``
   * - Product latency
     - None. The ports don't show when a nonzero is issued to the product engine
     - 
   * - NZ_COUNT delay
     - From both sides, to within the sampling uncertainty of each read. No read may show a
       nonzero sooner than the delay after the port took it, and a read must show every nonzero
       that found the input buffer empty once the delay has passed (see below)
     - ``conflict``
   * - Accumulator clear
     - None. The ports show the clear only through the end of LOAD, which also waits for 1,024
       WEIGHT beats
     - 
   * - Scaling length
     - Exactly, through SCALE_CYCLES at the end of every proof with a tag change
     - Every proof, both testbenches
   * - SUM of round 1
     - Within a window, 15 cycles wide on the RTL. Round 1's first beat on ``rsum_out`` comes 1
       to 3 cycles after this SUM, counted from the end of ACCUMULATE, which STATUS reads bracket
       (see below)
     - ``east_end``
   * - SUM of rounds 2 to 10 and FOLD of rounds 1 to 9
     - Up to one constant, the same in every round and between 3 and 7 cycles (see below)
     - ``east_end``
   * - FOLD of round 10
     - None. ``pair_final`` places its reads around it, and they must see the change to DONE
     - ``pair_final``

For rounds 1 to 9, ``east_end`` takes the time from the edge at which ``bcast_in`` samples the
challenge (edge n) to the edge at which the round-sum beat 0 of the next round appears on
``rsum_out``, and subtracts that round's FOLD and the next round's SUM from the table. The rest is
an offset of three parts, which Interface of isc_unit bounds but does not fix:

- The unit takes its copy of the challenge when it forwards the beat (Broadcast beats). That is at
  edge n + 1 at the earliest, behind the port register, and at edge n + 3 at the latest, by the
  broadcast crossing. With ``east_end`` high the beat is discarded without waiting for credit.
- FOLD begins on the edge after the take.
- Beat 0 leaves on ``rsum_out`` 1 to 3 edges after the share is ready. The unit waits for its share
  before it sends, and the round-sum crossing allows at most 3 cycles once the share is ready. With
  ``east_end`` high the share is added to zero in place of an east beat.

The offset must therefore lie between 3 and 7 cycles, and it must be the same in all nine rounds.
It is 4 cycles on the RTL at both lane counts. A change of the cycles per group of SUM or FOLD is
caught, and a change of their constant terms only when it moves the offset out of that range, so
a FOLD 2 cycles shorter or 4 cycles longer fails and one 2 cycles longer passes. The equality
relies on both latencies being the same in every round. With ``east_end`` high the round-sum chain
carries nothing else, and the round's first beat always has one of the sender's four credits left
from the round before.

The AXI4-Lite slave is in the aclk domain, so it can sample NZ_COUNT and STATUS, which are
core_clk registers, only on aclk edges (Interface of isc_unit, Clocks). Every input passes a port
register and every output leaves from a register. The address of a read therefore reaches the
slave at the aclk edge that first samples ``axi_arvalid`` (edge a), and its data leaves from the
aclk edge at which ``axi_rvalid`` is first driven high (edge d). The testbench finds both edges at
the pins. The read shows a core_clk register as it stood after one edge from a + 1 to d − 1, and
the width of that window, d − a − 2 cycles, is the read's sampling uncertainty. It is 4 cycles on
the RTL.

``conflict`` holds NZ_COUNT to the delay in two ways. No read may show a nonzero whose port edge
is less than the delay before d − 1, which holds for every nonzero, since one that waits in the
input buffer or at the head is only counted later. In the carry case the nonzeros come 32 to 47
cycles apart, and a read must then show every nonzero that found the input buffer and the head
empty, if its port edge plus the delay is no later than a + 1. The testbench takes a nonzero to
have found them empty when it has the tag of the one before it, so that no SCALE intervenes, and a
read whose window ended before the port took it already showed the one before it counted. With
either lane count 288 of the 300 nonzeros qualify, about 25 of them meet a read whose window opens
exactly at the delay, and the run fails if none qualifies or none is met exactly. On the RTL the
closest read shows a nonzero exactly 14 cycles after the port took it at both lane counts, so a
counter one cycle early fails. A counter late by up to the sampling uncertainty passes, because
from the ports it can't be told from a read that samples late in its window.

Round 1 follows ACCUMULATE and not a challenge, and the cycle table does not time the drain from
the last nonzero being added to the end of ACCUMULATE, so the offset of the later rounds does not
carry over. Instead, ``east_end`` reads STATUS back to back from the edge at which the port takes
the last nonzero until a read shows SUM. ACCUMULATE ends no earlier than the NZ_COUNT delay after
that edge, and after the first edge that the last read showing ACCUMULATE can show. It ends no
later than the last edge that the first read showing SUM can show. Round 1's first beat must leave
on ``rsum_out`` 1 to 3 cycles after the SUM of round 1, counted from those two edges. On the RTL
the window spans edges 10,854 to 10,869 with three lanes (the beat leaves at 10,861) and 10,764 to
10,769 with four lanes (at 10,768). A stall of the round engine in round 1 fails it (a pacing stall
of 512 cycles puts the beat 3,360 cycles after the last nonzero instead of 2,848), and a change of
a few cycles may pass.

Runs
----

Each run is selected by a plusarg, for example ``+test=basic``. The cycle counts were measured on
the RTL with Verilator 5.046 at both lane counts, and the times at three lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
     - Cycles, 3 lanes
     - Cycles, 4 lanes
     - Time (s)
   * - ``workload``
     - workload
     - The whole proof with ``nz_valid`` high throughout. ``FIGURE distinct_rate_pct`` over
       tag A, ``FIGURE random_rate_pct`` over tag B and ``FIGURE cycles`` for the proof. The
       rates must reach 99 % and 75 % and must not exceed 101 %. The 512 witness beats, offered on
       every cycle in LOAD, must be taken on 512 successive edges
     - 41,626
     - 38,668
     - 0.48
   * - ``basic``
     - basic
     - Random gaps and slow credits on both chains and on the stream. Broadcast crossing in at
       most 3 cycles whenever the east credit had arrived. Round-sum crossing in at most 3
       cycles for east beats sent after the unit's share was ready. CONTROL.PAUSE holds
       ``nz_ready`` low for 300 cycles
     - 30,951
     - 30,987
     - 0.22
   * - ``east_end``
     - east_end
     - ``east_end`` high for ten rounds with the east pins tied low: no broadcast output, no
       east credit, the unit's share alone goes west, STATUS.EAST_END set and LINK_EAST_UP clear.
       STATUS read back to back from the last nonzero until it shows SUM. The rounds' timing
       against the cycle table
     - 30,019
     - 29,925
     - 0.16
   * - ``empty``
     - empty
     - An empty window closed by one zero-valued nonzero, through ten rounds
     - 23,961
     - 23,961
     - 0.23
   * - ``conflict``
     - conflict, carry
     - Runs of one column, repeats at distance 1 to 8, one-bank runs and dense column 0, with
       the stream never idle, and NZ_COUNT read throughout against its delay from below. Then the
       carry case, whose challenges make one fold sum of every round wrap past p with a carry
       through 8 to 30 bits, or sum to exactly p, in each of its four components. Its nonzeros
       come 32 to 47 cycles apart, and NZ_COUNT is read against its delay from both sides
     - 72,299
     - 71,939
     - 0.41
   * - ``tags``
     - skip_b, start_c
     - skip_b stopped by the START of start_c right after challenge 3, start_c whole, then skip_b
       whole with an ERROR flag carried over its START. SCALE_CYCLES reads the table's scaling
       length after each
     - 74,577
     - 74,397
     - 0.46
   * - ``errors``
     - basic
     - Every error of Interface of isc_unit, Errors, in IDLE, LOAD, the stream, the rounds and
       DONE, each with its flag and outcome, and the proof still correct. Too few weights and a
       missing ρ hold the stream in LOAD until the next START. Write-one-to-clear with byte
       strobes, and a flag set on every cycle while it is cleared
     - 33,339
     - 33,259
     - 0.29
   * - ``axi``
     - none
     - Reset values, LANES against ``isc_pkg::LANES``, byte strobes, read-only writes (LANES
       among them), unmapped addresses from 0x048 on (SLVERR, including aliases of mapped ones
       such as 0x444 and 0x844), a write and a read accepted on one aclk edge, 400 cycles of
       noise between aclk edges, slow ``axi_bready`` and ``axi_rready``
     - 3,125
     - 3,125
     - 0.02
   * - ``reset_core``
     - basic, empty, skip_b
     - ``core_rst_n`` alone in LOAD with traffic on both chains and the stream, then in round 2
       with the neighbors leaving reset at a random skew of up to 3 cycles. Accesses in the first
       cycle after each reset. Stale round sums of the old proof are dropped. A whole proof with
       the round-sum sender held to its 4 credits. A 100-cycle reset with CONTROL.PAUSE set, in
       which core registers read their reset values and the aclk domain keeps its own. A stream
       beat offered from its last edge in reset must wait while CONTROL reads 1, and must be
       taken and dropped with NZ_PHASE once CONTROL is cleared. A reset in each of 8 cycles of a
       STATUS read and of an ERROR clear
     - 41,847
     - 41,787
     - 0.37
   * - ``reset_axi``
     - basic
     - ``aresetn`` alone while a write is offered, with PAUSE set, which it must release. In
       each of 8 cycles of an ERROR clear, and across a STATUS read after each challenge. An
       access in the first aclk cycle after each. The proof must finish correctly
     - 29,815
     - 29,731
     - 0.18
   * - ``reset_both``
     - basic
     - ``core_rst_n`` alone, then both resets together, each at its minimum length after a
       random stretch of traffic (``+seed``). Then ``aresetn`` alone in a third proof, which must
       finish correctly. After the core reset alone, a stream beat is offered from the last edge
       in reset. Where the traffic left CONTROL.PAUSE at 1 (seed 7 at three lanes), 20 cycles after
       the links are up the beat must not have been taken and ``nz_ready`` must be low; the run
       then clears CONTROL and the beat must be taken and dropped with NZ_PHASE. Where it left 0,
       the beat must be taken and dropped with NZ_PHASE. The note names the value of PAUSE at that reset
     - 38,953
     - 38,345
     - 0.28
   * - ``links``
     - empty
     - The unit's reset with both neighbors leaving reset 3 cycles before to 3 after it. Credits
       counted on both chains after each, the broadcast sender held to 4 credits. Each neighbor
       reset alone while beats flow. Then a whole proof
     - 25,583
     - 25,583
     - 0.15

The pair testbench has eight runs. Each first reads the LANES register of both units, then writes
and reads the unmapped addresses 0x048 and 0x844 (an alias of LANES) of both, which must answer
SLVERR (and the reads zero). ``pair_middle`` to ``pair_abort`` reach unit logic that the first two
leave idle and in which mutants of the pair had survived (the sequencer's accept, the broadcast
receiver's oldest select, the sender's credit count, the divider tick, a receiver clock gate's
enable, the write buffer's free entry). ``pair_final`` times the final values against STATUS.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles, 3 lanes
     - Cycles, 4 lanes
     - Time (s)
   * - ``pair_basic``
     - One proof through both units with back-pressure at the west edge. The west beats carry
       the sum of both shares, and each unit's final values and counters match its own
     - 30,229
     - 30,189
     - 0.36
   * - ``pair_reset``
     - ``u_unit1`` reset alone in round 2, after which ``u_unit0`` waits and a new START with a
       new proof number completes. Then ``u_unit0`` reset alone in round 2, after which
       ``u_unit1`` sends round sums of the old proof into its fresh FIFO, and a new proof
       completes
     - 97,361
     - 97,025
     - 1.18
   * - ``pair_middle``
     - The pair inside a row (``east_end`` low) with a testbench neighbor to the east, whose
       receiver stalls for 30 to 90 cycles every 80 to 240 cycles, so the broadcast chain backs up
       through both units. Every broadcast beat leaves east unchanged and in order, the west
       round-sum beats equal the model's plus the east neighbor's random shares, and the east
       credits and the STATUS link bit are right after the proof
     - 31,237
     - 31,183
     - 0.36
   * - ``pair_window``
     - Two proofs with each unit's nonzeros reordered within their tags. The first proof ends on
       a column that the first tag also hits, the second starts on it, and a nonzero follows the
       last flag at once. Results, NZ_COUNT and ERROR (0) match the model
     - 59,903
     - 59,733
     - 0.68
   * - ``pair_banks``
     - One proof with each unit's nonzeros sorted by accumulator bank and column within their tags,
       and both streams never idle. Successive nonzeros then hit one bank with different columns,
       which keeps that bank from draining and fills the write buffer (278 such pairs in
       ``u_unit0`` and 185 in ``u_unit1``, and the run fails below half the nonzeros). Results
       match the model, because the sums don't depend on the order within a tag
     - 30,147
     - 30,125
     - 0.42
   * - ``pair_clear``
     - In IDLE, nonzeros set ERROR.NZ_PHASE every second cycle on either parity. A read 0 to 3
       aclk cycles after each clear still shows the flag, eight clears a unit
     - 363
     - 363
     - 0.01
   * - ``pair_abort``
     - START arrives while both units add nonzeros of one tag, then a whole proof runs. Only
       WITNESS_COUNT may appear in ERROR, from beats left in the input buffer
     - 31,161
     - 31,097
     - 0.35
   * - ``pair_final``
     - Six proofs, each with r_10 sent on the same aclk phase and both units read during the last
       fold. Each proof reads STATUS of one unit and FINAL_M0 of the other at four edges 12 cycles
       apart, and the next proof swaps the two. Over the six proofs the reads are offered every 4
       cycles from 4 to 48 cycles after r_10 reaches the west port, a window that starts 18 cycles
       short of the last fold's length, so each unit has both registers at 12 common edges.
       FINAL_M0 must read 0 at every such edge where STATUS is not yet DONE, and the model's value
       where it is
     - 179,547
     - 179,043
     - 1.97

``pair_middle`` to ``pair_abort`` follow two rules of Interface of isc_unit. A nonzero that
follows the last flag is taken while the stream is open, waits at the head, and the next START
drops it without an error (Nonzero stream). A clear of ERROR takes effect on an aclk edge, on
which the clear mask from the register block is applied, and an event wins over a clear on the
same edge (ordering table).

``pair_final`` follows the Proof sequence and Registers sections of Interface of isc_unit. START
clears FINAL_M and FINAL_Z, and the unit holds the final M and Z in them in DONE, so FINAL_M0 reads
0 until STATUS shows DONE. The slave takes one read at a time and a read lasts five aclk cycles,
so one proof can't read both registers at one edge. The run therefore repeats the proof and pairs
reads taken at the same edge after r_10 in different proofs. This relies on the last fold taking
the same number of cycles in every proof, which holds because its length depends on no data and
both chains are idle while it runs. If the reads did not line up, the run would fail on its count
of common edges or on a DONE read with another value. Reading every second aclk edge sees any
FINAL value that appears two aclk cycles or more before DONE.

Running the testbench
---------------------

Build from the repository root, with the RTL package first. The local models of the SRAM and
clock-gate cells are in ``tb/models/``::

   verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module isc_unit_tb \
     --Mdir build/tb/isc_unit_tb rtl/isc_pkg.sv $(ls rtl/*.sv | grep -v isc_pkg) tb/models/*.sv \
     tb/tb_pkg.sv tb/chain_sender.sv tb/chain_receiver.sv tb/nz_driver.sv tb/axi_master.sv \
     tb/isc_unit_tb.sv -o isc_unit_tb

Then run each test from the repository root, since the testbench reads ``tests/cases/``::

   build/tb/isc_unit_tb/isc_unit_tb +test=basic +period_ns=0.937

The pair testbench builds the same way with ``--top-module isc_pair_tb`` and ``tb/isc_pair_tb.sv``.
Add ``-DISC_LANES=4`` to build either testbench for four lanes.

Sign-off runs both testbenches at each lane count. The three-lane build is the default, and the
four-lane build takes its own design files, ``designs/isc_unit-lanes4.json`` and
``designs/isc_pair-lanes4.json``, which define ``ISC_LANES`` as 4 for the RTL and the testbench
alike. You select them with the ``variant`` variable of the sign-off configuration, and the run is
then named ``isc_unit-lanes4`` or ``isc_pair-lanes4``. CI runs all four:

.. list-table::
   :header-rows: 1

   * - Target
     - Command
   * - ``make bench``
     - ``signoff run signoff/isc_unit.toml --only lock,design,bench``
   * - ``make bench-pair``
     - ``signoff run signoff/isc_pair.toml --only lock,design,bench``
   * - ``make bench-lanes4``
     - ``signoff run signoff/isc_unit.toml -D variant=-lanes4 --only lock,design,bench``
   * - ``make bench-pair-lanes4``
     - ``signoff run signoff/isc_pair.toml -D variant=-lanes4 --only lock,design,bench``

Each target writes to its own folder under ``build/signoff/``. The runs of one build take about 3 s
for the unit and 6 s for the pair, at either lane count.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``basic`` (``pair_basic``)
     - The run
   * - ``+seed=N``
     - Verilator's
     - Seed of every random choice: gaps, credit delays, injected values, reset points
   * - ``+period_ns=T``
     - 0.937
     - Period of ``core_clk``

Each run prints its progress, one line per step, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
An error prints a line that starts with the cycle and ``ERROR``. A run stops after 40 errors, and
a watchdog ends it after 150,000 cycles (120,000 for ``workload``, 200,000 in the pair testbench
and 240,000 for ``pair_final``).

Figures
-------

The runs print these figures. The values are those of ``workload`` on the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - 3 lanes
     - 4 lanes
   * - ``distinct_rate_pct``
     - Nonzeros taken per cycle over tag A, whose columns change bank or repeat, as a share of
       min(1, LANES/4) nonzeros per cycle (the first figure of the cycle table)
     - 100.02
     - 100.00
   * - ``random_rate_pct``
     - The same over tag B, whose columns are uniformly random
     - 99.95
     - 97.39
   * - ``cycles``
     - The proof from START to DONE in ``workload``, the whole run elsewhere
     - 41,626
     - 38,668
   * - ``workload_start_ns``, ``workload_end_ns``
     - Times of the START and of DONE in ``workload``, which bound the activity window for power
     - 14.1, 39,017.6
     - 14.1, 36,246.0

The rates are measured within one tag's run. The first 256 nonzeros of each tag are left out,
because the input buffer takes the first beats of a tag before the stall at the tag change, and
the window would then include the drain and SCALE (Interface of isc_unit, Throughput). Each rate
is still taken over 4,144 nonzeros, from the first to the last of them.

The rates are taken where the port takes nonzeros, and with three lanes the stream backs up into
the input buffer. A share can then exceed 100 % by the beats that the buffer holds at the end of
the window and not at its start. The ceiling of 101 % allows 41 such beats, more than a small
input buffer holds, so a unit that takes nonzeros faster than its lanes can add them fails it.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic for each design, and
runs every run of its testbench against each (``signoff run signoff/isc_unit.toml --only mutants``,
and the same for ``isc_pair``). The figures are those of the three-lane build.

.. list-table::
   :header-rows: 1

   * - Design
     - Caught
     - Proved equivalent
     - Set aside
     - Survivors
   * - ``isc_unit``
     - 50 (30 of 30, 20 of 20)
     - 0
     - 1
     - 0
   * - ``isc_pair``
     - 48 (30 of 30, 18 of 20)
     - 1
     - 0
     - 2

In the unit's draw, mutant 18 holds ``scan_mode`` at 0 on the test pin of the clock divider's aclk
gate. It shows only in scan mode, so sign-off sets it aside by rule. Mutant 2
(``group_propagate[15]`` of component c in the round engine's accumulating adder stuck at 0) is
killed by the carry case of ``conflict`` alone.

In the pair's draw, mutant 93 (an abort term of ``u_unit1``'s weight scaler) changes no output and
is proved equivalent. The pair runs before ``pair_banks`` and the unmapped-address checks left four
survivors. Each is listed here with the run that now kills it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Killed by
   * - 5
     - ``u_unit1``'s scatter-accumulate writes a retired sum into entry 0 of its write buffer as
       well as into the free entry that it chose, so the column held in entry 0 is lost
     - ``pair_banks``, whose round sums then differ from the model's from round 1 on
   * - 107
     - ``u_unit1``'s register block maps every aligned address (``write_index <= REG_LANES`` stuck
       at 1), so a write to an unmapped address answers OKAY
     - Every run, at its unmapped writes (the sign-off run reports ``pair_clear``)
   * - 99
     - ``~base_witness`` stuck at 1 in ``u_unit0``'s round-engine weight request
     - None, covered by formal proofs (Mutant proofs)
   * - 109
     - The reset value of ``u_unit0``'s weight-loader ``clearing`` inverted
     - None, covered by formal proofs (Mutant proofs)

Limitations
-----------

- The ``errors`` run first failed because Verilator 5.046 returns zero from ``pop_front()`` on an
  element of an array of queues, so the injected round-sum beats of the running proof arrived as
  beats of proof 0 and were rightly discarded without a flag. The testbench now reads the head
  and deletes it. The RTL was not changed.
- Every assertion block of the RTL waits for four clock edges in reset before it checks, so
  that a start from all ones, before the first reset, does not fire it. The testbench runs start
  from zeros or from a random state.
- A set and a clear of one ERROR flag on one edge is judged from outside only. The testbench
  sets ERROR.NZ_PHASE on every cycle in DONE and requires every read after a clear to show it. A
  clear that wins for a single cycle is caught only if a read samples that cycle.
- The round-sum crossing is timed only for beats 1 and 2 of a round that the east neighbor holds
  back until beat 0 has left west, because the ports don't show when the share is ready.
- The broadcast crossing is timed only for beats whose east credit reached the unit at least one
  edge before the beat. Beats that wait for credit are not timed.
- The length of SCALE is checked only through SCALE_CYCLES.
- Of the other figures of the cycle table, the product latency and the accumulator clear are not
  checked. An NZ_COUNT that counts up to 4 cycles late (the sampling uncertainty of a read) passes,
  and so can a SUM of round 1 a few cycles off. The constant terms of SUM and FOLD are held only
  to an offset of 3 to 7 cycles (see Lane count and cycle counts).
- Long carries are forced only in fold sums, one per round and component, by the carry case in
  ``conflict``. The sums that form g(0) to g(2) reach them by chance only.
- Only ``pair_final`` reads the FINAL registers during the last fold, so the unit testbench would
  not see a FINAL value that appears before DONE. No run reads FINAL in the cycle right after
  START, so a FINAL register that kept its old value for that one cycle would pass.
- A write and a read on one aclk edge are judged only when the slave accepts them on one edge.
  The testbench offers them at five relative offsets and fails if none lands on one edge.
- A write to ERROR while the core_clk domain is in reset is answered OKAY, and nothing else about
  it can be seen.
- START with beats still in the nonzero input buffer (Interface of isc_unit, Nonzero stream) is
  exercised only for a nonzero that waits at the head after the last flag. The unit testbench
  restarts a proof only while the stream is idle or with a reset.
- Unaligned AXI4-Lite addresses are not sent.
- STATUS is polled, so the order of short phases is not checked. The phase is checked in LOAD,
  before each challenge and in DONE.
- Scan mode is not exercised.
