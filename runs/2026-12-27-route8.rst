Route-8: a clock tree balanced on M7's wire, release 1.1
=========================================================

Route-7 signed off both levels but left core_clk's insertion delay at 458.6 ps at SS against
350 ps. Its spine was estimated on M5 (19.3 ohm/um), ran through BUFx24 nodes and a branch buffer
at every node, its ICGx1 gates put 100 to 150 ps between a gate's clock pin and its registers, and
every tap and gate was padded to the latest register tap, so the whole tree landed at the latest
branch. The ECO then clocked 185 registers later by up to 64.6 ps with no bound.

Run cts-4 rebuilt the tree stage on route-7's placed database, one change a trial (the plan's
clock tree section lists them all). Route-8 is ``make signoff`` from a clean clone of commit
f2abf1a, started at 06:47 and run on that commit alone.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - What was read
     - Cause
     - Change
   * - Spine node outputs on route-7's tree, re-estimated with each layer's RC
       (``set_wire_rc -clock``): node 3 at 213.8 ps on M5, 170.6 ps on M7
     - The spine is mostly wire and was estimated, and balanced, on M5
     - The tree is estimated on M7, and its spine buffers are BUFx16f (``scripts/spine_rc.py``
       puts a BUFx24 9 ps slower on these spans)
   * - The walk of a register's clock path in trials a and e (cell by cell, late arrivals)
     - A branch buffer at node 3, which drives nothing further down the spine, and a root buffer
       that the builder puts beside every tap and gate, each cost a stage of 20 to 30 ps
     - Node 3 drives its taps, and the root buffer beside a tap or gate is taken out
   * - Gate arrivals before balancing: ``u_nz_input.u_head_gate`` 363.9 ps at SS but 198.3 ps
       at FF in route-7
     - An ICGx1 drove its tree's root buffer with a slow edge
     - Every clock gate is an ICGx5 before the builder runs
   * - Group arrivals after balancing in trial e: register taps at 265.9 ps, gated trees of the
       port registers up to 296 ps, port registers 46.9 ps off their mean
     - Balancing to the latest register tap left the gated trees behind
     - The target is 15 ps inside the latest tap or gate
   * - The ECO's log of route-7: registers moved up to 64.6 ps later, to 428.2 ps
     - No bound on the later clock
     - The ECO clocks no register later than 340 ps at SS (late arrival)

Two changes were tried and dropped. Taps hung straight on the nodes were slower (trials c and
d), because the builder moves each tap to the middle of its registers, so the nodes then carry the
bands' wires. Holding the spine, branch and tap nets to M6 and M7 in global routing made the
router run 49 extra passes, drop the double rule on node 3's net and read setup at −195 ps,
against 2 passes and −32 ps on the clock layers M4 to M7, so the spine is left to the router.

Stages
------

Route-8 placed the same cells as route-7 (its database before the tree matches the trials'), so
the tree stage gave trial g's figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-7
     - Route-8
   * - Tree: latest register tap before padding, midway at SS
     - 354.7 ps
     - 265.9 ps, with the target at 281.0 ps (15 ps inside the latest gate)
   * - Tree: registers after balancing, late at SS (placement estimate)
     - 344 to 425 ps midway
     - 283 to 341 ps, mean 315 ps
   * - Hold buffers after the tree's repair
     - 3,082
     - 2,111
   * - Global route, before and after repair (SS)
     - −60.8 ps, +10.2 ps
     - −36.8 ps, +10.1 ps
   * - Detailed route, extracted (SS)
     - −46.3 ps, 179 endpoints
     - −72.2 ps, 392 endpoints
   * - Registers after detailed route, late at SS (extracted)
     - 322.6 to 433.3 ps, mean 398.9 ps
     - 266.9 to 409.8 ps, mean 351.1 ps
   * - Spine node 3 after detailed route
     - 248.0 ps
     - 232.6 ps
   * - ECO
     - 185 registers clocked later, 439 hold buffers
     - 398 registers on 81 stages (57 without room), 1,072 hold buffers, 104 on scan inputs;
       setup repaired to +5.1 ps at SS

The spine, from its own report at each stage (late, SS):

.. list-table::
   :header-rows: 1

   * - Output
     - CTS (M7 estimate)
     - Global route
     - Detailed route, extracted
   * - Node 0
     - 35.0
     - 36.0
     - 32.2
   * - Node 1
     - 78.0
     - 79.7
     - 73.0
   * - Node 2
     - 146.8
     - 147.1
     - 180.6
   * - Node 3
     - 189.6
     - 190.1
     - 232.6
   * - North taps
     - 234.2 to 261.2
     - 242.7 to 272.1
     - 220.4 to 249.2
   * - Datapath and accumulator taps
     - 241.2 to 249.8
     - 246.3 to 252.5
     - 282.4 to 301.7

The global-route figures follow the estimate because the estimate of a clock net takes the
clock wire of ``set_wire_rc``, not its guides. The guides put the spine on M4 and M5, the lowest
clock layers (node 1's net: 182 um of M5 and 64 um of M4), and its extracted wire has 4.9 kohm
over 236 um, 20.7 ohm/um. The span from node 1 to node 2 took 107.6 ps against 68.8 ps on the
estimate, so the datapath and the accumulator came 35 to 50 ps behind the north, and the gated
tree of the broadcast port's registers (``beat_data``) became the latest at 409.8 ps.

ECO
---

The ECO found 392 endpoints under setup at SS (−72.2 ps, route-7: 179 at −46.3 ps), led by the
round engine's final M and Z registers (``engine_final_z[30]``, ``engine_final_m[30]``). It clocked 398 registers later on 81 stages, bounded at 340 ps;
57 had no room. Setup after the later clocks was −54.4 ps on 305 endpoints, and sizing brought it
to +5.1 ps. The later registers' scan inputs took 104 hold buffers and the rest of hold 1,072.
The ECO's detailed route stopped with DRT-1231 (a pin without an access point) at 150 markers. The
script then dropped the wires of all 87,034 nets and routed them from their guides, which ended
its 20 passes at 150 markers (76 shorts, 37 end-of-line keep-outs, 19 spacing, the rest cut
rules), most of them on M2 and M3 in the upper datapath near x = 60 to 70 um, y = 220 to 260 um,
where the hold buffers stand. A second route on the same wires kept the same 150 markers through
all of its 20 passes (25.5 minutes), so the ECO stage failed; setup read −2.4 ps at SS on one
endpoint after it. The markers sat at the ECO's hold buffers, which the script had placed at the
pin that each one feeds and legalized two sites apart in the row, but stacked in adjacent rows
(``eco_hold84`` and ``eco_hold85`` under the register ``ld_pe_a[103]``), and beside the supply
vias from M2 to M5 (90 of the 150 name a net of an ECO hold buffer). No wire of the router mends
them, which is why neither reroute changed the count. The next ECO moves the cells at each marker
(``relocate_at_markers`` in ``flow/eco.tcl``), see run route-9.

Pair, mutants and checks
------------------------

The pair's reference fix (``2026-12-27-flat-reference.rst``) was tested on route-7's views only.
The testbench's carry case and FINAL timing run were run by ``signoff run --only mutants`` on
commit 020a28f: the unit's draw caught 100 % of its mutants and control mutants, mutant 3 among
them, and the pair's 100 % and 90 % (18 of 20), with mutant 90 caught and mutants 99 and 108
surviving. Both survivors change no output of the macro on any run, as the testbench document
explains. ``check_clocks.tcl`` counts 594 port registers of core_clk on route-7, as the sign-off
does.

Not run
-------

- Sign-off of route-8 at either level, its own checks, the pair built from its views, its flat
  timing, ``signoff run --release`` and the hand-off. Release 1.1 is not made.
- The insertion delay, tree skew and clock-pin slew of a routed route-8 layout after its ECO.
- The tree's insertion at TT before routing: the tree stage loads SS and FF only.
- An RTL change for the failing setup paths (a duplicated ``folding`` register): the ECO's sizing
  closed setup, so none was made.
