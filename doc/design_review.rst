Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. Each row gives the failing case that was shown, its severity, the
change it caused, and the test or run that covers it. Rows R10 to R15 come from a second
reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two chain neighbors leave reset on different cycles. A sender released one edge late
       drops the first beat and its credit, and a receiver reset alone grants its 4 credits on
       top of the sender's stale count, so 8 beats go into 4 slots.
     - serious
     - Link pins on both edges. While either end is down the receiver empties its FIFO and the
       sender holds its count at zero. Once both are up the receiver grants its full depth.
     - Bench runs ``reset_core`` and ``links`` (neighbors leave reset 0 to 3 cycles apart, unit
       reset alone on both chains); pair run ``pair_reset``
   * - R2
     - The last unit of a row waits for round-sum beats from the east that never come, so
       round 1 never ends.
     - serious
     - Static input ``east_end``. The unit adds its share to zero and discards its broadcast
       output.
     - Bench run ``east_end`` through ten rounds; the pair bench with ``east_end`` on
       ``u_unit1`` only
   * - R3
     - The weight scaling at a tag change stalls the stream for thousands of cycles, so a rate
       measured over a whole window cannot reach 99 %.
     - serious
     - Rates are defined within one tag's run in steady state, and SCALE is a phase of its own
       with an exact length of 3,104 cycles.
     - Bench run ``workload`` (``FIGURE distinct_rate_pct``, ``FIGURE random_rate_pct``); run
       ``tags`` reads SCALE_CYCLES
   * - R4
     - A window with no nonzeros never sees a last flag, so the unit never leaves
       accumulation.
     - moderate
     - The stream closes an empty window with one zero-valued nonzero that carries the last
       flag.
     - Bench run ``empty`` through ten rounds
   * - R5
     - Chain budgets of 330 ps of input and output delay each let both sides use 579 ps, so two
       units that each pass alone miss the link by about 250 ps.
     - moderate
     - Each side owns 330 ps. The unit's constraints give the neighbor the other 607 ps on
       every chain and link port.
     - Unit sign-off (sdc, slack); the pair's sign-off from the Liberty models and its flat
       timing at SS and FF
   * - R6
     - At the pair the Liberty model relates the AXI4-Lite pins to core_clk, so a 940 ps budget
       against a 0.937 ns capture fails before any internal path.
     - moderate
     - The pair and the chip time AXI4-Lite against core_clk with a multicycle path (see R10 for
       the direction).
     - Bench run ``axi`` (AXI4-Lite inputs sampled only on aclk edges); the pair's sign-off
       timing
   * - R7
     - Synchronous resets need clock edges. A register behind its clock gate keeps X through a
       reset with no traffic.
     - moderate
     - Each domain's reset is ORed into the enable of every clock gate in it, and
       ``aclk_phase`` keeps toggling through resets.
     - Four-state reset simulation; bench runs ``reset_core``, ``reset_axi``, ``reset_both``
   * - R8
     - A 1.0 % IR share for the pair's grid is below what such a grid drops when fed at bump
       points.
     - moderate
     - 1.0 % inside the unit over its M7 straps and 2.0 % in the pair's grid, fed at bump-sized
       points.
     - Sign-off ``ir`` at both levels
   * - R9
     - The specification's cell ceiling of 100,000 is twice the 50,000-cell estimate, so the size
       check would pass a unit three times the plan.
     - moderate
     - None to the limit. The planned size is held by the lane count and the 52 % outline.
     - Cell count in the plan and the README's targets table; utilization by
       ``scripts/check_floorplan.py``
   * - R10
     - The chip's AXI4-Lite fabric runs on aclk while the macro's pins relate to core_clk. A
       multicycle of two for setup and one for hold, each with its default reference, gives
       macro outputs 2.811 ns where 1.874 ns exists and makes the input hold check 0.937 ns too
       loose.
     - serious
     - The exceptions are stated by direction in the integration notes: into the macro setup 2
       and hold 1 with ``-end``, out of the macro both with ``-start``.
     - The pair's sign-off timing
   * - R11
     - An asynchronous reset assertion reaches synchronous-reset flip-flops and clock-gate
       enables inside their setup windows. Neighbors and the other domain then sample
       metastable link, credit and status signals.
     - serious
     - Assertion and release both pass through the two-stage synchronizer of the domain. The
       minimum reset lengths include its two cycles.
     - Bench runs ``reset_core``, ``reset_axi``, ``reset_both``; sign-off ``crossings``
   * - R12
     - After one unit is reset alone, its east neighbor sends round-sum beats of the old proof
       into the fresh FIFO, and they are added into the next proof's sums.
     - serious
     - START carries a two-bit proof number, and every round-sum beat carries it in [127:126].
       Beats of another proof are discarded with their credit returned.
     - Pair run ``pair_reset``; bench run ``reset_core``
   * - R13
     - Scan capture (``scan_mode`` = 1, ``scan_en`` = 0) is timed in neither mode, and the
       divider bypass shifts the aclk domain's clock earlier, so a hold miss between the domains
       goes unseen.
     - moderate
     - The shift-mode constraints fix only ``scan_mode`` and leave ``scan_en`` free, so scan
       and functional paths are both timed at 100 MHz.
     - Sign-off timing in ``shift`` at SS and FF
   * - R14
     - Port delays written without the outside clock's latency make a chain output reach its
       pin before its register is clocked, and give inputs 350 ps too much.
     - serious
     - Every port delay is given against the mean clock arrival at the registers
       (``at_mean_arrival``), which follows the built tree at every corner.
     - Sign-off ``sdc`` and ``slack``
   * - R15
     - The meaning of ``aclk_phase`` is open by one core_clk cycle, so the macro's aclk can rise
       when the chip's falls and a write is accepted twice.
     - serious
     - The specification fixes it: ``aclk_phase`` is 1 in the core_clk cycle that starts with
       the chip's aclk rising edge, and the macro's aclk rises on the same edges.
     - Bench run ``axi``; the pair bench
   * - R16
     - With the divider made a clock gate on core_clk, an ``aclk_phase`` that is high at two
       edges in a row (a chip phase register stuck high) passes both core_clk pulses, and aclk
       runs at 1,067 MHz in a domain timed for 1,874 ps. The divider register that the gate
       replaced only stretched aclk.
     - moderate
     - The phase port register takes ``aclk_phase`` only if it was low at the previous edge, and
       ``aclk_tick`` uses the same term, so aclk never rises at two edges in a row. A toggling
       phase gives the same edges as before.
     - Unit bench and four-state reset simulation (pass with the change). A bench run with a
       faulty phase was not written, and stays open.
   * - R17
     - Every clock-gate enable carries the synchronized core_clk reset across the strip, and the
       designed tree clocks the gates 130 to 210 ps ahead of their registers. After setup repair
       on the tree, ``clone_1_u_nz_input.u_head_gate`` missed its gating check by 5.67 ps at SS
       (placement parasitics).
     - moderate
     - Repair at global route and the routed ECO take the miss. A register copy of the reset for
       each band, placed by its gates, is the fix if they don't. It moves the reset timing one
       edge later and was not made.
     - Sign-off ``slack`` at SS on the routed unit: +5.2 ps in run route-4, every gating check
       met
   * - R18
     - The SRAM taps lead their read registers by more than 100 ps where a register tap is
       padded late, so read hold falls to about 40 ps at SS and FF on the typical-only SRAM
       view, not the 80 ps first estimated.
     - minor
     - The plan states the lead as "up to 100 ps" against the latest register tap and gives the
       read hold margin as an estimate on the SRAM's typical view.
     - Sign-off hold at SS and FF on the SRAM read paths
   * - R19
     - The interface document said aclk falls at the edge that samples ``aclk_phase`` high, but
       the gate's aclk falls half a core_clk period after it rises. The divider instantiates the
       kit gate directly, not the ``isc_clock_gate`` wrapper.
     - minor
     - The interface text is corrected. The kit gate stays unwrapped, because the wrapper's
       reset term has no use for a gate that must follow ``aclk_phase`` through every reset.
     - Sign-off ``sdc`` (aclk is defined on the gate's output pin)
   * - R20
     - With ``scan_mode`` on the gate's test enable, the gate is open in every scan cycle, so a
       stuck-at fault on its enable or latch cannot be found by scan.
     - minor
     - None in the RTL, because the bypass keeps every chain on one clock and one edge. The
       faults are untestable by scan, and the bench covers the enable.
     - Bench run ``axi``

   * - R21
     - Registers far from every other register of their gate get a leaf buffer of their own after
       the tree. Fed beside the leaf that had them, on route-4's placement, ``beat_data[124]``,
       ``[125]`` and ``[127]`` arrived 25.6 ps after the rest of their driver's registers, the
       latest in the unit at 482.6 ps at SS, and the restitched chain hopped from
       ``write_index[3]`` to ``beat_data[124]/SI`` with -46.7 ps of hold at FF before repair.
     - moderate
     - Each such buffer is fed one level further up, beside the leaf's driver, and the restitch
       counts its flops with the leaf they came from. On the same placement the groups then
       arrive 2 to 39 ps ahead of the rest at SS (placement estimates). They are not padded, so
       hold repair takes the paths into them.
     - Sign-off hold at FF in ``func`` and ``shift``, and ``check_clocks.tcl``, on run route-5
   * - R22
     - The gate taps rebuilt in the datapath hang on spine node 2, so node 3 and the accumulator
       register tap, which sets the balancing target, arrive 15 ps later at SS (281.4 against
       266.7 ps at node 3), and every branch is padded by as much.
     - minor
     - A gate branch buffer beside each spine node, on the node's input net, feeds its gate
       taps. On route-4's placement the mean register arrival at CTS fell from 410.6 to
       373.4 ps at SS.
     - ``check_clocks.tcl`` insertion delay on run route-5
   * - R23
     - The routed ECO's later clock (``flow/eco.tcl``) spent each register's hold at FF twice where
       a hold buffer on its failing path was also removed, scaled hold from FF to SS by the hold
       cell's early-over-late delay ratio (0.48) where the stage buffers' late ratio is 0.55 to
       0.61, timed shift mode with ``scan_mode`` held at 1 (the aclk registers then have no
       clock), could delay port registers out of the port window, did not read hold at SS, and
       checked hold after the delay only in a report.
     - serious
     - Registers whose failing path loses a hold buffer and port registers keep their clock. The
       ratio comes from the leaf clock buffers' late delays at FF and SS, 10 ps of hold stays,
       and the shift session frees ``scan_mode``. The find step reports hold at SS. Not made:
       a hold list after the delay and a failing hold check in the ECO itself, which are left to
       sign-off.
     - ``signoff`` slack (hold at SS, TT and FF, both modes) and ``check_clocks.tcl`` port skew
       on run route-6
   * - R24
     - The ECO's port-register and slew steps, and its second route. The second route had no
       catch, so a stop there lost the first result. Port registers skipped the spent-hold test
       of R23. A register found both as a failing capture and as a port register got two
       entries. The reset synchronizers' first stages counted as port registers, with no hold
       bound. Slew upsizing could resize hold buffers, delay stages and clock buffers, and read
       its list once. A port register short of its target by a few ps was skipped rather than
       moved part of the way. The step that has nothing to change stopped before the port and
       slew steps, and nothing read the port window after the ECO.
     - serious
     - The first route is written out before the second, which is caught. Port entries take the
       spent test and merge with a failing-capture entry. The reset inputs are left out of the
       port search. Clock nets and hold, delay and clock cells keep their masters, and the slew
       list is read again for up to three rounds. A port register moves while it ends within
       40 ps. The early exit counts early port registers and slew drivers. The check step
       reports the port registers' spread at FF. Not made: a failing port-window check in the
       ECO, which is left to sign-off.
     - ``signoff`` clocks, electrical and slack on run route-7
   * - R25
     - The tree of run cts-4 (spine on M7 estimates, BUFx16f spine, no branch at node 3, ICGx5
       gates, root buffers beside their taps and gates taken out, spine nets held to M6 and M7 in
       global routing). Its first
       form balanced only to the latest register tap, so the gated trees of the port registers
       stayed 20 to 30 ps behind it, and the port registers reached 46.9 ps off their mean at
       CTS. Global routing read every net with a ``CLK`` pin as a leaf, gate clock pins
       included, so the gate branches were routed as signals. Leaf nets are estimated on M7 but
       route mostly on M2 and M3 (36.5 ohm/um against 12.5), which under-reads leaf delay by 5
       to 15 ps. The ECO's insertion bound reads the late arrival, which leaves about 26 ps on
       the midway latency rather than 10. A gate branch without gate taps gained under 6 ps.
     - serious
     - The target sits 15 ps inside the latest tap or gate. Gate clock pins no longer make a
       leaf. The gate taps stay. The ECO's bound keeps the late arrival, as the insertion check
       reads it, and says so. The layer hold on the spine was dropped after its trial (49 extra
       global-routing passes). Not made: balancing on global-route parasitics, so the leaf
       estimate stays low and the routed run shows by how much.
     - ``check_clocks.tcl`` insertion and skew, ``report_spine`` at CTS, global route and
       detailed route, and ``signoff`` port skew on run route-8
   * - R26
     - The trunk nets' guides lifted to M6 and M7 after global routing (trial t17). The lone
       routes of t17 have no neighbors, so they read the spine 27 ps ahead of the M7 estimate at
       node 3; in a full route the coupling stays, since M6 and M7 inside the lifted guides carry
       about 3 um of other nets' wire per um of trunk, so node 3 should come at about 180 to
       205 ps. Seven lifted guides lie fully under a supply strap pair and 20 end gcells have no
       free track where their via lands. 37 of the 120 lifts are under 5 um. The gate taps'
       nets are not lifted, so the gated trees move later against the register taps. The lift
       alone leaves route-8's latest gated tree near 373 ps, since about 30 ps were lost below
       its gate branch. The lifted wire has about 123 more V5 and V6 cuts, beside the supply
       vias. The routed picture leaves out M7.
     - serious
     - Recorded before any full run with the lift. The estimate stays on M7, and the lift
       waits for its strap-aware form (end stacks three gcells wide and off the straps, lifts of
       10 um or more, the gate taps' nets with the rest), a spacing rule on M6 and M7 for the
       lifted nets in detailed routing, and a second change for the gate and leaf levels.
     - ``report_spine`` and extracted R and C of the trunk nets on the first full route with
       the lift, and ``signoff`` drc on it
   * - R27
     - The second form of the lift (trial t19), on every clock net above the leaves of route-10's
       global route: 209 runs of 87 nets lifted, 10.3 to 176.1 um long, and 8 left where a
       branch or pin lies inside. The via stacks at both ends of a vertical run were one gcell
       tall, and under an M6 strap pair 12 of the 143 runs lifted to M7 had no free M6 track
       there. In one column under an M7 strap pair (x 35.9 to 36.5 um) 41 gcells have fewer
       free tracks than their lifted wires need. The spacing rule was set on all 240 nets,
       148 of which have no M6 or M7 guide. The trial neither counted its markers nor checked
       for opens, so a broken tree would have been extracted as a result, and it ran at
       4 threads against route-10's 8. The net's top-level pins were not read by the branch check.
       The rule ``-spacing {M6:M7 *2}`` reads back at 64 nm on M6 and M7 alone.
     - serious
     - The end stacks are three gcells square and held inside the die, the rule goes on the
       lifted nets alone, the trial counts its markers and checks for opens before it extracts,
       it runs at 8 threads, and top-level pins count in the branch check. Not made: a shift of
       a widened guide off a strap where it keeps fewer than 10 free tracks, so detours or a few
       markers are expected in that column.
     - ``TRIAL`` lines, ``report_spine`` and ``clock_path_compare.tcl`` on the full route of
       t19
   * - R28
     - The tree of run cts-5 (ICGx8DC gates in SLVT, the builder's pass-through buffers taken
       out, reach buffers refed from their leaf, one more delay buffer a branch chosen at FF),
       read with its stage rerun on route-14's placement. Every branch that kept the extra
       buffer came 10.3 to 17.2 ps later at SS, near its ceiling of the latest gate, and each
       candidate was scored with every branch swapped at once; the 11 to 14 ps that it mends
       at FF is less than the 12 to 21 ps by which the north groups routed early in t19, and
       route-14's hold repair leaves endpoints at +10.0 ps. The clock-gating check at the
       cloned head gate of the nonzero stream (``ENA``) stays at −16.1 ps after the tree's
       repair, its enable launched about 160 ps after the gate's clock. The refeed brings
       back the feed that R21 removed and does not measure its registers after (they came at
       288.0 to 294.6 ps, near the mean). The accumulator SRAMs lead the registers by 37 to
       47 ps at SS and 22.6 ps at FF, not 100 ps. The swap passes the flow's dont-use lists and
       also changes the aclk divider's gate. The record's figures are placement estimates.
     - serious
     - Made: the plan and record name every figure a placement estimate, and this row. Not
       made before the first full run (route-15): a branch-by-branch choice at FF with a 5 ps
       bound at SS, a registered or uncloned head-gate enable (the ECO sizes that path), a
       branch buffer of their own for the accumulator SRAM taps, a check of the refed groups,
       and a written gate master list in the settings.
     - Route-15: ``check_clocks.tcl`` at SS, TT and FF after detailed route, hold at FF in
       ``func`` and ``shift``, ``equiv``, and the group figures against trial f

Rows R16 to R20 come from a reading of the clock-gate divider and the designed clock tree, made
before their first layout run. Rows R21 and R22 come from a reading of the reworked tree stage
against the requirements, made on a trial of it on route-4's placement while route-5 ran. Row
R23 comes from a reading of the ECO's later-clock step, without a database, before route-6's
ECO ran, and R24 from a reading of its port-register and slew steps against the requirements and
the sign-off's port rules, after a trial of them on route-6's database and before route-7's ECO.
Row R25 comes from a reading of the tree of run cts-4 against the requirements, on the logs of its
trials on route-7's placement, before route-8.
Row R26 comes from a reading of the trunk-guide lift against the requirements, on the
databases of trial t17 and of route-8, with no full route of the lift. Row R27 comes from a
reading of the lift's second form on route-10's global-routed database, before its full route. Row
R28 comes from a reading of run cts-5's tree against the requirements, with its tree stage run
again on route-14's placement, before its first full run.

Two close calls were not shown to fail: core_clk insertion delay to the far south sinks (about
330 ps against 350 ps), and hold at the SRAM inputs (50 ps at every corner).

Three-lane derivative
---------------------

Rows D1 to D5 come from the review of the derivative's plan, before any of its work. Rows D6 to
D14 come from a fresh reading of the three-lane schedule, the pacing and the testbench's
expectations against the specification, made on commit 94c9bbf before placement runs place3-2 and
place3-3. It included a simulation of the product engine against a reference of its own and
monitors on both benches, and it found no fault in the schedule or the pacing.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Setting ``LANES`` to 3 breaks the design. The product engine is wired for four lanes, the
       scatter-accumulate issues every cycle at a fixed latency, and the weight scaler counts
       three-cycle slots with a 12-bit counter. A count taken on such RTL trims the missing logic
       and is too low.
     - serious
     - A three-lane schedule in the product engine: Karatsuba at both levels for extension products
       (three cycles, so the scaler's slot and counter and the round engine keep their lengths),
       base products laid over the lanes with a spill count, spill register and two-cycle assembly,
       one latency of 9, ``issue_ready`` toward the issuers, and the scatter-accumulate's head paced
       to three nonzeros in four cycles. The count was taken only on RTL that passes both benches.
     - Unit and pair benches at three lanes (``make bench``, ``make bench-pair``); the unit's
       mutants at three lanes (``make mutants``, 50 caught, none survive); the count of run place3-3
       with its commit
   * - D2
     - Adopting the three-lane count as the planned size could read as the size item closed, while
       the count stays well above the estimate at the cost of 25 % of the rate.
     - moderate
     - The plan's section Size and lane count states the count, what makes the unit larger than the
       estimate and the price of the third lane. The README shows the estimate, the four-lane and
       the three-lane counts side by side. The cell ceiling of the limits is unchanged.
     - README, section Three-lane derivative; the plan; ``signoff/pending`` row ``cell_count``
   * - D3
     - A testbench that takes its expected cycle counts and rate scale from the unit's own register
       checks the design against itself. The pair bench also hard-coded 3,104 scaling cycles, and
       the register map test probed the address that a new register takes.
     - serious
     - ``LANES`` is one parameter of the design's package that RTL and testbench both read, and the
       LANES register is checked against it. Every expected count comes from the cycle table of the
       interface document. The specification and the testbench were committed before the RTL.
     - Both benches at three and four lanes from the same files (``make bench``, ``make bench-
       lanes4``, ``make bench-pair``, ``make bench-pair-lanes4``); the ``axi`` run's register map
       test
   * - D4
     - Pacing the stream by holding ``nz_ready`` low one cycle in four would leave the error test's
       storm check (one beat every cycle in DONE) without a qualifying window, so the set-and-clear
       rule of ERROR would lose its test.
     - serious
     - The pacing is applied where ACCUMULATE issues nonzeros. ``nz_ready`` falls only when the
       input buffer fills, as before, so witness beats and dropped beats are taken every cycle.
     - The ``errors`` run at three lanes (flag kept in 6 of 6 clears); the witness beats taken on
       successive edges in every run; the rates of the ``workload`` run
   * - D5
     - Tightening the one locked limits file to the three-lane outline makes any four-lane layout
       fail its die-area goal, and release 1.1's commit no longer matches the lock.
     - moderate
     - The level keeps its name, since the chip instantiates ``isc_unit``. Four lanes stay on main
       as a bench build only, release 1.1 is rebuilt from its own commit, and its sign-off stands as
       recorded against the limits of its time.
     - README, sections Status and Releases
   * - D6
     - The imaginary part of a CM31 product took two modular adds in series after the lanes. On the
       engine alone, synthesized with the flow's recipe and timed without wires at SS, the path into
       ``partial`` had −124 ps (+354 ps at four lanes), and run place3-1 closed it only through
       placement repair (−25.6 ps at global placement).
     - moderate
     - One 3-to-2 row of (a + b)(c + d) and the complements of ac and bd, then one modular add. A
       row of ones would need three inputs of ones, and lane products are canonical, so the add
       never returns p.
     - A product-engine simulation against a reference of its own (random and edge operands, both
       lane counts); both benches; the timing of run place3-3
   * - D7
     - The cycle table gave an NZ_COUNT delay of 12 from the port's take, while the RTL counts a
       nonzero 14 edges after it (port register, head, 12 stages), and later behind pacing. The
       testbench checked it from below only, so a counter one cycle late passed.
     - moderate
     - The table gives 14 at both lane counts for a nonzero that finds the input buffer and head
       empty, later by any wait. The testbench bounds the delay from above too.
     - The ``conflict`` run's NZ_COUNT bounds
   * - D8
     - SUM of round 1 was checked from below only, and round 1 is the only SUM whose base products
       wait on the engine's ready. A design in which round 1 started 512 cycles late passed every
       run.
     - moderate
     - The testbench bounds round 1 from above as well.
     - The ``east_end`` run's round timing
   * - D9
     - The constant terms of SUM and FOLD were absorbed into one measured offset, so a design with
       every FOLD 2 cycles longer passed.
     - minor
     - The testbench bounds the offset from the specification's chain timing.
     - The ``east_end`` run's round timing
   * - D10
     - The throughput section said that ``nz_ready`` falls only when the input buffer is full. It
       falls at most two edges after the head stops being taken, and while PAUSE is set.
     - minor
     - The section now refers to the rule of the nonzero stream and to PAUSE.
     - The interface document
   * - D11
     - The throughput section said that dropped beats never wait for the lanes. In ACCUMULATE a beat
       to be dropped waits behind the nonzeros ahead of it in the in-order buffer.
     - minor
     - The claim is limited to witness beats, and dropped beats wait only behind earlier nonzeros.
     - The interface document
   * - D12
     - The plan said that round 1's prepare steps leave a gap after every second base issue. Three
       issues run in a row, and the spill count reaches 3 in the one cycle without an issue, so the
       pacing holds nothing but with no margin.
     - minor
     - The plan states the pattern and the zero margin.
     - The ``east_end`` run's upper bound on round 1 (D8)
   * - D13
     - The weight scaler issues without a ready and is correct only because the lanes are empty when
       SCALE starts and every third cycle after.
     - minor
     - An assertion in the scaler, as in the scatter-accumulate, checks that the engine is ready for
       every issue.
     - Every bench run that passes SCALE, at three and four lanes
   * - D14
     - The project's review table had no rows for the derivative.
     - minor
     - This section.
     - This document

Results on the routed design
----------------------------

Run route-3 gave the first results on the routed unit and on the pair built from its views.

.. list-table::
   :header-rows: 1

   * - Finding
     - Result
   * - R5
     - The flat timing of both units' final netlists with their SPEF closes the links at SS
       (setup +485 ps) and at FF (hold +8.5 ps, against +44 ps from the models). The pair's own
       port paths ranked differently in the flat run and in the models in route-7. Both views
       now count from the same virtual clocks, and in route-19 and route-20 (release 1.1) the flat timing
       check passes, the models and the flat netlists within 6.6 ps on every link and port path.
   * - R6
     - The unit's models now carry AXI4-Lite arcs against core_clk, and the pair's sign-off
       times the AXI4-Lite pins with the multicycle paths of the integration notes. The worst
       paths it reports are at chain ports (``link_west_out``, ``rsum_out_data``,
       ``bcast_in_data``). Whether an AXI4-Lite pin is among its 25 setup and 84 hold misses has
       not been read endpoint by endpoint.
   * - R8
     - The unit drops 0.86 % over its M7 pins. The pair, fed at 540 bump-sized points on M9 and
       with each unit at its 92.8 mW, drops 2.80 % on VDD against 2.0 %, so its grid must grow.
       With the grid centred on the units' strap middles and the bump rows on that line, the
       pair rebuilt on route-3's views drops 1.52 % on VDD and 1.29 % on VSS.

The insertion delay to the far sinks was not a close call after all: the routed tree reaches
491.9 ps at an SRAM clock pin at SS.
