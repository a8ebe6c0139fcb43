Reference model
===============

The reference model in ``model/`` computes, bit for bit, every value that ``isc_unit`` shows at
its chain ports and in its FINAL registers. It is plain Python 3.11 with the standard library
only. It models values, not cycles, so it gives no timing, phase lengths or credit behavior.
Every result of the macro is compared against it, and the testbench reads it through the case
files in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/field.py``
     - M31, CM31 and QM31 arithmetic, and the 124-bit packing of a QM31 value
   * - ``model/unit.py``
     - One unit: load, accumulation with in-place weight scaling, ten rounds and the final values
   * - ``model/chain.py``
     - Broadcast, round-sum and nonzero-stream beats, one instance at its ports, and a row of
       instances on the round-sum chain
   * - ``model/check_model.py``
     - Self-check of the model and of the case files
   * - ``model/gen_cases.py``
     - Writes the case files

Arithmetic
----------

The model follows the Arithmetic section of Interface of isc_unit. Every value is kept canonical
in [0, p). An extension product uses Karatsuba at both levels (nine M31 products), and an
extension-by-base product uses four. Because field arithmetic is exact, the order in which the
macro schedules its products can't change a result.

Accumulation and rounds
-----------------------

The unit stores eq(rx, row) for each row, then adds weight(row)·value into the accumulator of the
column for every nonzero. On a tag change from t to t' it multiplies every stored weight by
ρ^(t' − t) in a single SCALE phase, so a skipped tag B gives one phase by ρ², and a window that
opens with tag B or C is scaled once before its first nonzero. The accumulators therefore hold
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y), and the self-check compares them against that
formula.

Round j pairs entries 2k and 2k + 1 of both tables, forms g(0), g(1) and g(2) and then folds
with r_j, so r_1 binds bit 0 of the column. In round 1 the witness is still base field, and
2Z(2k + 1) − Z(2k) is reduced mod p. The row model adds each unit's share to the beats from the
east, starting from zero at the instance with ``east_end`` high. It drops an east beat of another
proof number, as the FIFO head does.

Running the self-check
----------------------

Run the check from the repository root::

   python3 model/check_model.py

It prints each check as it runs and ends with ``MODEL PASS``, or with ``MODEL FAIL`` and exit
code 1. It takes about two seconds.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - Field arithmetic
     - M31 sum, difference and product against Python's ``%``, i² = −1, u² = 2 + i, the
       Karatsuba product against an independent schoolbook product, commutativity,
       associativity and distributivity on random and corner values, x^(p⁴ − 1) = 1, packing
   * - Accumulation
     - Scaled accumulation equals the formula for windows of tags ABC, AC, BC, C and A, with 2,
       1, 2, 1 and 0 SCALE phases
   * - Sumcheck
     - On a random full-size unit, g_1(0) + g_1(1) = Σ M(y)·Z(y), g_j(0) + g_j(1) = g_(j−1)(r_(j−1))
       for rounds 2 to 10 (g interpolated from its three values), g_10(r_10) = M'(0)·Z'(0), and
       M'(0), Z'(0) equal the multilinear extensions at (r_1, ..., r_10)
   * - Beats and chain
     - Bit positions of every beat kind, a row of three instances whose west beats carry the sum
       of the three shares, and a unit that adds east beats and drops one of an older proof
   * - Case files
     - Every case in ``tests/cases/`` is replayed through the model and must match its west
       beats and final values. Its files alone must also satisfy the sumcheck identities above.
       A missing case folder is a failure

With ``--inject-fault`` the model adds 1 to entry 0 of M after the round 4 fold. The check then
fails round 5 of the sumcheck, the multilinear value of M'(0), and the west beats and final
values of all nine cases (20 failures), and ends with ``MODEL FAIL``. A case file with one
altered west beat fails its replay and its sumcheck identities in the same way. Use
``--cases DIR`` to check another case folder.

Generating the cases
--------------------

Run the generator from the repository root::

   python3 model/gen_cases.py

It rewrites the ``.hex`` files of each case in ``tests/cases/`` and prints one line per case.
Every case has a fixed seed, so the output is the same on every run. Commit the case files with
the generator and run the self-check afterwards.

Random values are drawn uniformly from [0, p), except that one value in sixteen is taken from the
corners 0, 1, 2, 2^30 − 1, 2^30, 2^30 + 1, p − 2 and p − 1. No value is ever p. In the basic,
east_end, workload, carry and pair cases the weights are a true eq(rx, row) table for a random rx,
with bit k of the row paired with rx_k. The other cases use random weights.

The challenges of the carry case are not drawn but solved. Before each fold the generator runs the
model up to that round and takes the first pair whose low entry T(2k) has no zero component, in M
for odd rounds and in Z for even rounds (Z is base field until the first fold). It picks a product
for each component, so that T(2k) plus the product either reaches exactly p, which wraps on the
propagate signals alone, or reaches 2^31 + 2^n − 1, so that the end-around carry runs through bits
0 to n − 1. The lengths n rotate through 30, 17, 24, 20, 16, 8, 29 and 12 over the rounds and
components. A length that the low entry can't reach, because the entry is at most 2^n, falls back
to a sum of p.
r_j is then that product divided by T(2k + 1) − T(2k), and the generator checks the product
before it writes the case.

Case format
-----------

Every file starts with the line ``// Generated by model/gen_cases.py; do not edit``, which
``$readmemh`` skips as a comment. Each following line holds one word in lower-case hex without a
prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``info.hex``
     - 32 bits
     - Case description (see below)
   * - ``load.hex``
     - 128 bits
     - Broadcast beats: START with the proof number, 1,024 WEIGHT beats in row order, RHO
   * - ``nz.hex``
     - 64 bits
     - Nonzero-stream beats: 512 witness beats, then the nonzeros with the last flag on the final one
   * - ``challenge.hex``
     - 128 bits
     - The ten CHALLENGE beats r_1 to r_10
   * - ``east.hex``
     - 128 bits
     - The 30 round-sum beats that the east neighbor sends, by round, indices 0, 1 and 2
   * - ``west.hex``
     - 128 bits
     - The 30 round-sum beats that the unit must send west
   * - ``final.hex``
     - 32 bits
     - FINAL_M0 to FINAL_M3, then FINAL_Z0 to FINAL_Z3

Every round-sum beat carries the case's proof number, and each west value is the east value plus
the unit's own g(i). In a case with ``east_end`` high nothing arrives from the east, so you must
not drive ``east.hex``. It still holds 30 beats with the proof number and index and a zero value.

.. list-table::
   :header-rows: 1

   * - ``info.hex`` word
     - Contents
   * - 0
     - Beats in ``nz.hex`` (512 witness beats plus the nonzeros)
   * - 1
     - Beats in ``load.hex`` (1,026)
   * - 2
     - Proof number
   * - 3
     - ``east_end`` (0 or 1)
   * - 4, 5, 6
     - Nonzeros of tag A, B and C, the closing zero-valued nonzero included
   * - 7
     - SCALE phases that the window causes

The pair case ``pair_basic`` is for a row of two instances, ``u_unit0`` west and ``u_unit1``
east with ``east_end`` high. Both share ``load.hex`` and ``challenge.hex``. Each has its own
stream (``u0_nz.hex``, ``u1_nz.hex``) and final values (``u0_final.hex``, ``u1_final.hex``).
``west.hex`` holds what ``u_unit0`` sends west, which is the sum of both shares. Its
``info.hex`` has nine words. Words 0 and 4 to 7 describe ``u_unit0``, word 3 is the
``east_end`` of ``u_unit1`` and word 8 is the number of beats in ``u1_nz.hex``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Proof
     - ``east_end``
     - Nonzeros A / B / C
     - SCALE
     - Purpose
   * - ``basic``
     - 1
     - 0
     - 95 / 104 / 101
     - 2
     - Random nonzeros and east beats
   * - ``east_end``
     - 2
     - 1
     - 90 / 104 / 106
     - 2
     - Last unit of a row
   * - ``empty``
     - 3
     - 0
     - 1 / 0 / 0
     - 0
     - Empty window, closed by one zero-valued nonzero of tag A
   * - ``skip_b``
     - 0
     - 0
     - 89 / 0 / 111
     - 1
     - Skipped tag, one SCALE by ρ²
   * - ``start_c``
     - 1
     - 0
     - 0 / 0 / 200
     - 1
     - Window that opens with tag C
   * - ``conflict``
     - 2
     - 0
     - 484 / 484 / 484
     - 2
     - Accumulator hazards: a run of one column, columns repeating at distance 1 to 8 (in mixed
       banks and in one bank), successive columns in one bank, two alternating banks, dense column 0
   * - ``workload``
     - 3
     - 0
     - 4,400 / 4,400 / 500
     - 2
     - Throughput. Tag A columns change bank or repeat the previous column (one in eight repeats),
       tag B columns are uniformly random
   * - ``carry``
     - 1
     - 0
     - 90 / 88 / 122
     - 2
     - Long carries. In every round one fold sum per component wraps past p with a carry through
       8 to 30 bits, or sums to exactly p
   * - ``pair_basic``
     - 0
     - 0, 1
     - 93 / 99 / 108 and 70 / 68 / 62
     - 2 each
     - Two-instance row

The case folder is about 630 kB. The workload case is the largest at about 200 kB, of which its
9,812 stream beats take 167 kB.
