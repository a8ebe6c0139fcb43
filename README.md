# Clementine-ISC

`isc_unit` is the inner-sumcheck unit of a Spartan-style R1CS proof accelerator, hardened as an
ASAP7 hard macro at 1,067 MHz. From a stream of matrix nonzeros it forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns, runs ten rounds of a
degree-2 sumcheck on Σ M(y)·Z(y) in the M31 extension field QM31, and adds its share of each
round polynomial into a chain that runs along a row of abutted instances. It holds four M31
multiply lanes and nine 256 x 128 SRAMs. `isc_pair` is two abutted instances that prove the chain
ports close.

![Clock tree of isc_unit over its floorplan: spine in red, taps in orange, gates in green, leaf wires in blue, SRAMs in dark red (run route-14)](runs/isc_unit_tree_route14.png)

**Status: both levels signed off, release 1.0.** Run route-7 rebuilt the unit from a clean
clone with `make signoff`, and `signoff` on it gives SIGNOFF PASS: setup +4.0 ps at SS, hold
+3.2 ps at FF, every port register inside the port window, no slew or capacitance over its limit,
0.85 % of static drop, and drc, lvs, equivalence and gate-level simulation clean. `isc_pair`,
built on route-7's views, gives SIGNOFF PASS too: setup +25.0 ps at SS and hold +8.2 ps at FF from
the unit's models, and 1.58 % of drop in its grid. The flat timing of both units closes the links
and the pair's ports at SS and FF. Two of the project's own checks stay open, each in
`signoff/pending` with its figure and cause: the insertion delay (458.6 ps at SS against 350 ps,
after three recorded attempts), and the flat timing script's comparison, in which the models and
the flat netlists rank the pair's port hold paths differently although every slack is positive.
Its cause, the reference of the output budgets, is traced and changed, and route-7's views written
again with the change pass the script. A full run has not yet confirmed it.

**Release 1.1 not made.** Run route-14, `make signoff` from a clean clone of 8057021 on one
commit, is the first full run with the clock trunks lifted to M6 and M7 at global routing. Its
core_clk insertion is 347.5 ps at SS against 350 ps, its registers spread 75.4 ps against 80 ps,
and `check_clocks.tcl` passes, as do the flat timing check (the models and the flat netlists
agree within 6.6 ps on every link and port path) and the Liberty check. The pair passes every
group but `levels`. The unit is not signed off: setup misses by 1.4 ps at SS at one port
register, and two pins exceed the slew limit (0.3295 ns against 0.32 ns), both on paths that the
ECO's route moved after its sizing (`runs/2026-12-28-route14.rst`). The ECO now ends with a step
that swaps the cells on such paths to a faster threshold-voltage flavor, with no new route; on a
copy of route-14's database it took setup to +6.4 ps and the slew to 0.272 ns. Run route-17,
`make signoff` from a clean clone of 79cbc03 with that step and the shorter tree of run cts-5
(registers at 276.2 to 305.0 ps at SS on placement estimates, against 283.0 to 341.4 ps), ended
in a second session. After its detailed route, extracted and before its ECO, every
register arrived by 304.1 ps at SS (262.4 to 304.1 ps, mean 282.2 ps, against 263.5 to 349.3 ps
for route-14's layout), setup missed by 22.9 ps at 13 endpoints against 45.5 ps at 30, and its ECO
clocked 12 registers later and added 171 hold buffers, against 32 and 228. The ECO's new last
step took setup from −11.0 ps after the ECO's route to +5.9 ps, but the route left three
endpoints short of hold at FF, by up to 1.4 ps, which the step does not mend. Sign-off fails the
unit on that hold alone (−1.4 ps in `func`, −2.2 ps in `shift`, from `rsum_in_data[85]`) and
passes its other 26 groups. `check_clocks.tcl` passes on route-17: core_clk insertion 315.1 ps at
SS, 256.1 ps at TT and 227.0 ps at FF, all registers spread 47.0 ps at SS and the port registers
30.4 ps. The ECO now lists every endpoint under 12 ps of hold in place of 5 ps. Run route-18, `make
signoff` from a clean clone of 642717e with that margin, fails the unit on one scan hop alone
(`stage_column[52]` to `stage_column[41]` in the scatter-accumulate unit, hold −0.08 ps at FF),
which had 13.7 ps before the ECO: the ECO's route routes the clock's leaf nets again, and the hop's
capture clock came 17.7 ps later (`runs/2026-12-28-route18.rst`). Its setup is +12.5 ps at SS,
`check_clocks.tcl` passes (insertion 316.9 ps at SS, all registers spread 47.4 ps), and the pair
fails `levels` alone. The ECO now ends with threshold-voltage swaps to a slower flavor on paths
under 1 ps of hold at FF, taken back where they cost setup or slew; on a copy of route-18's routed
database one swap took that hold to +7.7 ps with setup unchanged. Run route-19, `make signoff`
from a clean clone of c4830b1 with those swaps, repeated route-18 through its ECO's route, made the same one swap and ended its ECO with hold +7.7 ps at FF and setup +12.5 ps at SS; its `make signoff` ended at 12:02: `isc_unit` SIGNOFF PASS (27 groups, hold and setup included), `check_clocks.tcl` passes (insertion 316.9 ps at SS), and `isc_pair` fails `levels` alone, because `make signoff` runs the pair's sign-off beside the unit's, before any run of the unit's own has judged its GDS. `signoff run --release` at both levels and the hand-off from route-19 were not run when this was written. Release 1.0
stands.

**RTL freeze.** The RTL was frozen at commit 437319f. It has changed since, each time with a
reason: the divider became a clock gate of the standard-cell library (the clocks report of
route-3), a phase high at two edges counts once (review R16), and every assertion block waits for
a reset (the pair's gate-level simulation). The frozen outline, at most 50,439 um² (a die of
114.048 x 442.260 um), is a goal of the specification's limits; route-7's die is 112.320 x
439.020 um (49,311 um²).

## Targets

Figures are at SS in `func` unless a corner is named. They come from run route-7, `make signoff`
in a clean clone: started at commit 4ae5d64, resumed once during synthesis at 83340c1, and
fast-forwarded while it ran to cb3cb18, with changes to the ECO script, the pair's SDC, the
pending list and documents, each read only by steps that had not yet started. Its ECO ran twice,
the second time after a change to the ECO script alone. Runs are recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 0.937 ns, slack ≥ 0 | +4.0 ps at SS (`u_round_engine.folding` to `u_product_engine.operand_a[28]`), +100.8 ps at TT, +126.5 ps at FF | route-7, `signoff` |
| Hold | ≥ 0 | +3.2 ps at FF (`nz_count[22]` to the scan input of `engine_final_z[89]`), +10.7 ps at SS, +10.8 ps at TT, in func and shift | route-7, `signoff` |
| Router markers | 0 | 0 after detailed route and after the ECO's route | route-7 |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the PDK has no deck) | route-7, `signoff` |
| Cells | about 50,000 (ceiling 150,000 at synthesis) | 79,494 synthesized, 88,337 placed | route-7, `signoff` |
| Utilization | 51 to 52 % of the core | 51.57 % | route-7, `check_utilization.py` |
| Outline | at most 50,439 um², strip about 4:1 | die 112.320 x 439.020 um (49,311 um²), core 3.97:1 | route-7, `signoff` goals |
| SLVT share | ≤ 32 % of cells | 2.17 % | route-7, `check_vt.py` |
| Clock insertion delay | ≤ 350 ps core_clk, ≤ 420 ps aclk | core_clk 458.6 ps at SS (356.6 at TT, 318.8 at FF), aclk 392.1 ps | route-7, `check_clocks.tcl` |
| Port register skew | ≤ 80 ps | core_clk 36.2 ps at SS, 42.4 ps at TT, 49.9 ps at FF; aclk 12.7 ps | route-7, `check_clocks.tcl` |
| Clock skew, the tree's registers | ≤ 80 ps | core_clk 104.0 ps at SS, 116.9 ps at TT, 126.6 ps at FF over the 11,394 registers on the tree's own clock; aclk 14.1 ps | route-7, `check_clocks.tcl` |
| Clock offsets by design | listed | SRAM clock pins lead the register mean by 94.4 to 124.4 ps at SS (53.4 to 102.8 ps at FF); the ECO's 185 later registers sit −19.5 to +56.2 ps from it at SS, and with them core_clk spreads 129.9 ps at SS | route-7, `check_clocks.tcl` |
| Clock-pin slew | ≤ 60 ps at TT | 39.7 ps, no pin over | route-7, `check_clocks.tcl` |
| Static IR drop | ≤ 1.0 % in the unit, 2.0 % in the pair | unit 0.854 % on VDD, 0.675 % on VSS; pair 1.58 % on VDD, 1.22 % on VSS | route-7, `signoff` |
| Power | | 93.1 mW on the workload (clock 9.7 mW), SRAMs estimated | route-7, `signoff` |
| Liberty against layout | within 10 ps | 1,428 figures a corner, every worst difference +0.0 ps at SS, TT and FF, input arcs with the unit's own derates | route-7, `check_liberty.tcl` |
| Scan chains | 8, every chain shifts | 8 of 1,465 to 1,466 flops, no wrong bit | route-7, `scan_shift_sim.sh` |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100 % | route-7, `signoff` bench |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % | route-7, `signoff` bench |
| Pair timing from the unit's models | slack ≥ 0 | setup +25.0 ps at SS (`rsum_in_data[120]` into `u_unit1`), hold +8.2 ps at FF (`u_unit1` to `u1_axi_rdata[9]`) | route-7, `signoff` on `isc_pair` |
| Pair link timing, flat | slack ≥ 0 | links: setup +468.9 ps at SS (`u_unit0/rsum_in_data[102]`), hold +43.5 ps at FF (`u_unit0/rsum_in_data[70]`); pair ports: setup +20.6 ps at SS (`rsum_in_data[120]`), hold +16.7 ps at FF (`bcast_in_data[28]`) | route-7, `flat_timing.tcl` |
| Coverage | 90 % of lines and branches | 100 % | route-7, `signoff` |

## Releases

| Release | Commit | Run | `isc_unit` | `isc_pair` | Open |
|---|---|---|---|---|---|
| 1.0 | cb3cb18 | route-7 | SIGNOFF PASS | SIGNOFF PASS | insertion delay, flat timing ranking, cell count |
| 1.1 (not made) | f2abf1a | route-8 | no sign-off: the ECO's route ended with router markers | not built | insertion delay (409.8 ps before the ECO), tree skew |
| 1.1 (not made) | bb1ddcc | route-10 | no sign-off: the ECO's route kept 160 router markers after one round of moves, stopped for route-10b | not built | insertion delay (409.8 ps before the ECO), tree skew |
| 1.1 (not made) | a9805f4 | route-11 | no sign-off: the ECO's full route had 870 violations after eight passes and was stopped | not built | insertion delay (409.8 ps before the ECO), tree skew |
| 1.1 (not made) | 9fc340a | route-12 | clock trunks lifted; stopped before its detailed route, since its ECO would route in one session | not built | |
| 1.1 (not made) | 8057021 | route-14 | SIGNOFF FAIL: setup −1.4 ps at SS at one endpoint, two pins over the slew limit | SIGNOFF FAIL on `levels` alone (the unit's GDS is not signed off) | the unit's two misses, cell count |
| 1.1 (not made) | 79cbc03 | route-17 | SIGNOFF FAIL on `slack` alone: hold −1.4 ps at FF in `func`, −2.2 ps in `shift` | SIGNOFF FAIL on `levels` alone (the unit's GDS is not signed off); setup +30.3 ps at SS, hold +10.2 ps at FF from the models | the unit's hold |
| 1.1 (not made) | 642717e | route-18 | SIGNOFF FAIL on `slack` alone: hold −0.08 ps at FF at one scan hop | SIGNOFF FAIL on `levels` alone; setup +24.9 ps at SS, hold +16.5 ps at FF from the models | the unit's hold |
| 1.1 (not yet made) | c4830b1 | route-19 | SIGNOFF PASS (`make signoff`, 27 groups) | SIGNOFF FAIL on `levels` alone: the pair's sign-off ran beside the unit's | `signoff run --release` and hand-off not run yet |

Release 1.0 is the build of commit cb3cb18 by run route-7, and a checkout of that commit rebuilds
it. Main has moved on since: the clock tree stage, global routing, the ECO, the view writer, the
pair's constraints and stand-in, and the testbenches changed for release 1.1, each with its run in
`runs/runs.rst`. `runs/signoff.csv` still holds the figures that route-7's `--record` wrote. The
hand-off (`make handoff HANDOFF_RUN=route-7`) was built from route-7's build, and its pin order
matches its LEF abstract on all 719 pins.

| Level | `make signoff` (route-7) | `signoff run --release` |
|---|---|---|
| `isc_unit` | SIGNOFF PASS, 27 groups | SIGNOFF PASS, 28 groups (record included) |
| `isc_pair` | SIGNOFF PASS, 27 groups | SIGNOFF PASS, 28 groups (record included) |

Closed in route-7: setup and hold at every corner and mode of both levels, the port window, slew
and capacitance, the unit's static drop (VSS fell from 1.034 % to 0.675 % once the spine's branch
buffers stopped sharing one ground rail), router markers after the ECO, DRC, LVS, the Liberty
models (within 0.1 ps of the layout at SS, TT and FF), scan, utilization, SLVT share and
port-register skew. Open, with their figures in `signoff/pending`: the core_clk insertion delay
(458.6 ps at SS against 350 ps), the flat timing script's ranking of the pair's port hold paths,
and the cell count (79,494 synthesized against the specification's estimate of about 50,000).

## Using it

The project needs the installed tools Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and `signoff`, the sign-off command of this machine. Build output goes to
`build/`.

| Command | Does |
|---|---|
| `make ci` | The test command (20 minutes on a clean clone of this machine): model check, case check, reset simulation, both benches under `signoff`, mutants, coverage, the flow through global placement, `signoff --early`, and the floorplan check |
| `make bench` | The unit's bench on the RTL under `signoff` |
| `make isc_unit-placed` | Synthesis to placement repair and scan |
| `make checks` | The project's own checks (reset, scan, Vt, utilization, clocks, Liberty) |
| `make coverage` | Line and branch coverage of the unit's RTL under `signoff` |
| `make signoff` | Every level rebuilt to GDS and judged, outside CI (hours) |
| `make isc_unit-image-routed` | The routed picture, drawn from the GDS |
| `make isc_unit-image-tree` | The clock tree over the floorplan, drawn from the tree's database |
| `make handoff HANDOFF_RUN=NAME` | The hand-off views, chip constraints, budgets and manifest in `build/handoff/`, checked against the LEF |

## Signing off

`make signoff` builds both levels from the checkout to GDS and runs the sign-off command and the
own checks on them. It takes hours, so it is run by hand and not in CI. The steps run in this
order, and each one runs even when an earlier one has failed. The unit's sign-off, the own checks
and the pair's flow run side by side; the pair's sign-off waits for the unit's, since its `levels`
group fails unless a run of the unit's own has already judged the unit's GDS (route-19's pair failed
`levels` alone when the two ran together):

| Step | Runs |
|---|---|
| `isc_unit-gds`, `isc_unit-views` | The unit's flow to `build/isc_unit/6_final.gds`, then its Liberty, LEF, netlist, SPEF and SDC |
| `signoff-isc_unit` | `signoff run signoff/isc_unit.toml -j 8 --out build/signoff/isc_unit --record` |
| `check-reset-x` to `check-liberty` | Every target of `make checks`, on the RTL and on `build/isc_unit/6_final.odb` with its views |
| `isc_pair`, `isc_pair-flat` | The pair's flow to GDS on the routed unit's views (`UNIT_SOURCE=unit`), then its flat timing |
| `signoff-isc_pair` | `signoff run signoff/isc_pair.toml -j 8 --out build/signoff/isc_pair --record`, once `signoff-isc_unit` and the pair's flow have ended |

The target ends with a table of the steps, each PASS or FAIL with the last verdict line of its
log, and exits non-zero if any step failed. A sign-off run passes only with `SIGNOFF PASS`, since
`SIGNOFF OPEN` also exits 0, and a step that could not run is a FAIL. When the unit's layout
fails, the later steps are not allowed to route it again, so they fail on its missing files. The
logs are in `build/signoff/steps/`. `--record` writes each run's figures to `runs/signoff.csv`,
against which later runs are held within 2 %, so commit that file only after a run whose figures
you keep.

The figures in `runs/signoff.csv` are route-7's, written by its `make signoff`. Route-7's table
marked both sign-off steps FAIL although each log ends in SIGNOFF PASS, since the table compared
the whole line with the words SIGNOFF PASS; it now reads the start of the line. Its other two
failed steps are `check-clocks` (insertion delay) and `isc_pair-flat` (ranking of port hold), both
open items of the pending list.

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the testbench and the project's checks
- `runs/`: the table of runs and a record of each run that decided something
