Mutant proofs
=============

The mutation run of release 1.1 on ``isc_pair`` (the default draw of ``signoff``) left two
control mutants of ``u_unit0`` alive. ``tests/formal`` proves, without a bound on the number of
cycles, that neither changes an output, so no test can catch them: from a start with every
register at zero, no sequence of inputs makes any output of ``isc_unit`` differ between the
unmutated and the mutated unit. The mutation run of the three-lane unit draws the same two
mutants, as 99 and 109, and the proofs cover them there too.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Site
     - Change in the mutated netlist
     - What it does
   * - 99
     - ``rtl/isc_round_engine.sv:417``, ``wgt_req_valid``
     - ``~base_witness`` stuck at 1 in the request of bank E3 alone (the other three banks have
       their own copy of the term)
     - E3 is also read for every group of round 1, whose Z comes from the witness memory
   * - 108
     - ``rtl/isc_weight_loader.sv:80``, ``clearing``
     - The whole next value of the flip-flop inverted, reset term included
     - ``clearing`` is set in reset and toggles, so the clear writes every second cycle, ends
       after 512 cycles and starts again until LOAD ends

Running the proofs
------------------

You run every proof and its failing checks from the repository root::

    bash tests/formal/run.sh

The script reads ``rtl/`` and the file list of ``designs/isc_unit.json``. ``RTL=path`` reads
another copy, for example the release in which the mutants were found. It prints each step, ends
with ``run.sh: PASS`` or ``run.sh: FAIL`` and exits with 1 if a proof is not proven or a failing
check is not refuted. A missing tool, an error or a time-out (900 s per run) also fails. At most
four solver processes run at once, and its output goes to ``build/formal``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - Mutant 99
     - Mutant 108
     - Whole script
   * - Release 1.1 (``fb0faf7``)
     - 4
     - PASS, 13 s
     - PASS, 11 s
     - 61 s
   * - Three-lane unit (``2153a75``)
     - 3
     - PASS, 14 s
     - PASS, 11 s
     - 68 s

The proofs run on ``smtbmc`` with Yices by k-induction, to depth 6 for mutant 99 and 4 for
mutant 108. A pass means that the base case and the induction step hold, which proves every
assertion for every cycle. The widest sum in the unit is 32 bits, so the rule to use Z3 for 64-bit
sums does not apply. On the three-lane unit both proofs also pass with Z3, in 33 s (mutant 99) and
71 s (mutant 108).

From the unit to the pair
-------------------------

``isc_pair`` contains the two units and wires only: each output of the pair is an output of one
unit, and each unit input is a pair input, a constant or an output of the other unit. Both
mutants are in ``u_unit0``. If the mutated unit gives the same output sequence as the unmutated
one for every input sequence from a start of zeros, the two pairs follow the same trace cycle by
cycle, because the pair has no combinational loop through the two units (``scc`` of Yosys finds
none in the flattened pair), so each cycle's values are the unique solution of its logic. The
proof on ``isc_unit`` therefore covers ``isc_pair``. It covers every value of ``east_end``, the
resets, the scan inputs and ``aclk_phase``, which are all left free.

The miter
---------

``run.sh`` builds each copy of the unit with ``read_slang`` and flattens it, and
``tests/formal/miter.py`` joins the two copies:

- Both copies read the same inputs, and each output of one copy is asserted equal to the same
  output of the other in every cycle.
- A register that has the same name in both copies is kept once, and the miter asserts that its
  next value is the same in both copies. A short list per mutant names the registers that may
  differ, and those stay in both copies.
- Every register starts at zero, as in the mutant analysis of ``signoff``. The reset
  synchronizer then holds reset for the first two cycles.
- A checker per mutant (``clear_sweep_108.sv``, ``weight_read_99.sv``) adds the invariants that
  make the assertions inductive. They are asserted and proven with the rest, never assumed.

Keeping a register once is sound because the next-value assertions are proven together with
the outputs. As long as they hold, both copies have the same value in that register, and the
merged miter follows the two copies exactly. In the first cycle where a next value would differ,
the merged miter follows them up to that cycle and fails the assertion there.

The mutated copy of mutant 99 is the RTL with the term changed for bank 3 only, which matches the
netlist: the mutated OR gate feeds the request whose LOAD branch compares ``weight_count[1:0]``
with 3. Mutant 108 is made on the flattened netlist by an inverter on the D input of
``u_weight_loader.clearing``, as in the mutated netlist.

Abstractions
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Model in the miter
     - Why it is sound
   * - Clock gates and the aclk gate
     - ``formalff -declockgate`` turns every flip-flop behind a kit clock gate into an enable
       flip-flop on ``core_clk`` with enable ``ENA | SE``
     - The gate's latch is open while the clock is low, so a gated flip-flop takes its D input on
       exactly the rising edges where ``ENA | SE`` was high before the edge. ``aclk`` is such a
       gate on ``core_clk``.
   * - SRAM macros
     - ``sram_pair.sv`` replaces each macro pair. A read returns a free word, the same in both
       copies when both read one address in one cycle. For one watched address, which the
       solver chooses, it keeps three facts: the copies hold the same word, and each copy holds
       zero. A write keeps a fact only when its data confirms it.
     - Free read data covers any contents. At the watched address, sharing is allowed only while
       the copies hold the same word, and a read of it by both copies asserts that they do. As the
       watched address can be any address, this proves that every read that shares a word reads
       equal contents, which is what sharing assumes. The wrapper takes the macro output only in
       the cycle after a read, so other cycles need no value.
   * - Undefined values
     - ``setundef -zero`` sets the undefined mux inputs that the frontend leaves to zero, in both
       copies
     - Both copies get the same value, so no difference can come from them
   * - Assertions of the RTL
     - Left out, as in the mutant analysis of ``signoff``
     - They check, and do not drive, the design

Nothing else is cut. The multipliers, adders and every other part of both units stay in the
miter, but registers that match by name are kept once, so their logic is not compared twice.

Mutant 108
----------

Kept in both copies: ``clearing``, ``clear_address`` and ``clear_done`` of the weight loader,
and ``chip_enable`` and ``address`` of the four accumulator wrappers. Only two things can show
the mutant: the end of LOAD, which waits for ``clear_done``, and the accumulator words, which
the clear writes during LOAD. The checker counts cycles since START and proves:

- in LOAD the weight count never exceeds the cycle count, so LOAD lasts at least 1,025 cycles;
- the unmutated clear is at address n in cycle n of LOAD and done from cycle 256, and the mutated
  clear is at address n/2 and done from cycle 512;
- in LOAD the watched accumulator word is zero in the unmutated copy from cycle a + 2, and zero
  and equal in both copies from cycle 2a + 3, where a is its address;
- outside IDLE and LOAD the watched word is equal in both copies, and every other memory is
  written alike in both.

So when LOAD ends, both clears are done and every accumulator word is zero in both copies. In
IDLE after a reset in mid-LOAD the words may differ, but nothing reads them there, and only
START leaves IDLE, which clears again.

Mutant 99
---------

Kept in both copies: ``chip_enable``, ``read_issued``, ``read_returned`` and ``rdata`` of the
E3 wrapper. The extra reads only change which word E3 last returned. The checker proves that
every reader of E3 takes a word that both copies read together:

- the round engine, which takes the Z of the second pair of a group from E3 from round 2 on,
  once the group has arrived (``group_ready`` outside round 1);
- the scatter-accumulate, three cycles after its own read of the row;
- the weight scaler, three cycles after its own read, which no write-back can replace because
  reads fall in slot 0 of the three-cycle schedule and write-backs in slot 1.

To make these hold in every state that the induction can start from, the checker also proves the
phase owners against the phase, that the round engine runs only in the round phases and is
cleared when idle, which products are in the product engine in each phase (only the square of
rho in LOAD, after products from before START have left, only nonzeros of the pipeline in
ACCUMULATE, only the scaler's products in SCALE on its schedule, and in the round phases the
last product of a pass or of a fold group as the youngest one), and that the E3 reads of the two
copies differ only by extra reads in round 1. With three lanes it also proves that the
scatter-accumulate never issues four nonzeros in a row, so the spill count of the product
engine never refuses an issue. ``run.sh`` reads the lane count from the built product engine.

Failing checks
--------------

Each proof script also runs on two mutants that change an output, and must not pass on either.

.. list-table::
   :header-rows: 1

   * - Script
     - Mutant
     - Result
   * - ``m108.sby``
     - ``clearing`` stuck at 0 (the clear never runs, so STATUS stays in LOAD after the weights)
     - UNKNOWN: the induction fails at the checker's assertion on the course of the mutated clear
   * - ``m99.sby``
     - ``~base_witness`` stuck at 0 in the E3 request (round 2 on takes stale Z for the second
       pair of each group)
     - UNKNOWN: the induction fails at the checker's assertions that the E3 reads of the two
       copies differ only by extra reads in round 1
   * - both
     - The flip-flop behind ``link_west_out`` inverted
     - FAIL in the base case at step 0, where the next value of that flip-flop differs, with a
       counterexample

The first two mutants differ at an output only after more than 1,000 cycles of LOAD, far beyond
the depth of the base case, so the script rejects them through its invariants and not with a
trace. Those invariants describe the mutant under proof, so a rejection there shows that the
script tells the mutants apart, not that it finds the output. The third mutant shows that a
difference at an output ends the proof with a counterexample.

Limits
------

The proofs are on the RTL as Yosys reads it, while ``signoff`` mutates its own netlist of the
same RTL. The script builds the unit as ``designs/isc_unit.json`` gives it, so the four-lane
variant of the current RTL (``ISC_LANES=4``) is not run. The release, which has four lanes, passes
with ``RTL`` set to a copy of its ``rtl/``.

The checkers name internal signals (listed in their ``probe`` attributes). A change to a probed
signal stops ``miter.py`` with the name it could not find, and a change to the schedules that
they describe makes an invariant fail. Either one makes the script fail, and the checker then
needs updating.
