# Clementine-ISC

`isc_unit` is the inner-sumcheck unit of a Spartan-style R1CS proof accelerator, hardened as an
ASAP7 hard macro at 1,067 MHz. From a stream of matrix nonzeros it forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns, runs ten rounds of a
degree-2 sumcheck on Σ M(y)·Z(y) in the M31 extension field QM31, and adds its share of each
round polynomial into a chain that runs along a row of abutted instances. It holds three M31
multiply lanes (four in release 1.1, and in the four-lane build that the design's package still
allows) and nine 256 x 128 SRAMs. `isc_pair` is two abutted instances that prove the chain ports
close.

![Placed three-lane isc_unit on its 63-step outline: SRAMs in dark red, cells in blue and grey (run place3-3)](runs/isc_unit_place3.png)

![Routed three-lane isc_unit, signed off at both levels (run route-24, signed off in route-24b)](runs/isc_unit_route24.png)

**Status.** Release 1.1 is the signed-off release: four lanes, commit bdab80e, run route-20, SIGNOFF
PASS at `isc_unit` and `isc_pair`. A checkout of bdab80e rebuilds it with `make signoff`, and its
sign-off stands as recorded against the specification's limits of its time (section Releases).
Main is the three-lane derivative with the CONTROL.PAUSE mend of commit 5a22c03. Its layout is
signed off at both levels: SIGNOFF PASS at `isc_unit` and `isc_pair` in run route-24b (`make
signoff` in a clean clone of 0d59e66). Release 2.0 is not yet made: its release runs
(`signoff run --release`), its hand-off and the integration notes' three-lane figures are still to
do. What stands on main:

- Closed: the three-lane specification (cycle table, pacing, LANES register), the testbench at
  three and four lanes from the same files, the three-lane RTL, the outline (63 steps, 108.864 x
  439.020 um), the first synthesis count of the frozen RTL (75,882 cells, run place3-3) and placed
  timing at SS (+29.9 ps after placement repair, place3-3).
- Layout, run route-24 (`make signoff` in a clean clone of 724cdd5 whose build reused route-23's
  stages up to the first detailed route, keyed on their inputs' content; record
  `runs/2026-12-31-route24.rst`): 0 router markers after the route and after both rounds of the
  ECO's route, setup +12.0 ps at SS, hold +4.2 ps at FF, utilization 51.78 %, SLVT 2.22 %,
  core_clk insertion 324.8 ps at SS, no pin over the slew limit and no DRC marker. The ECO's route
  now reads slew after it routes and routes again around a buffer where a net ends over 95 % of
  the limit, and keeps the router's V1 cuts off the cuts inside clock-gate pins (plan, section on
  the routed ECO); these cleared route-23's two misses. The testbench, coverage (100 % of lines and
  branches), mutants (100 %), the gate-level runs, equivalence with the mended RTL and the
  project's own checks pass. Route-24b, the same build in a clean clone of 0d59e66 (route-23's two
  pending rows removed), reads SIGNOFF PASS at `isc_unit` (27 groups) and at `isc_pair` (27 groups;
  setup +24.6 ps at SS and hold +16.9 ps at FF from the unit's models, IR drop 1.55 %).
- Open as well: the cell count against the estimate (in `signoff/pending`), the release runs and
  the hand-off of release 2.0, and keeping the clock nets' routes through the ECO's route.
- Mutant proofs: `make proofs` proves by k-induction that the pair's two surviving mutants (99 and
  109, release 1.1's 99 and 108) change no output of `isc_unit` for any input sequence from reset
  (document Mutant proofs); the pair's other survivors are killed by `pair_banks` and the
  unmapped-address check.

Figures for main come from run route-24 unless a row names another run; the frozen RTL's figures
come from place3-3 and the benches of commit 9326edb. Figures for release 1.1 come from route-19
and route-20.

**RTL freeze of the derivative.** The three-lane RTL is frozen at commit 2153a75: the RTL of commit
94c9bbf with the two fixes of the fresh reading in the design review (rows D6 and D13). A later
change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.
It has changed once since: commit 5a22c03 loads the core_clk copy of CONTROL.PAUSE in the core
reset too (the testbench run `reset_core` failed without it). Release 1.1's RTL was frozen at commit 437319f and changed after that three times, each with a
reason: the divider became a kit clock gate (the clocks report of route-3), a phase high at two
edges counts once (review R16), and every assertion block waits for a reset (the pair's
gate-level simulation).

## Three-lane derivative

| Figure | Specification | Four lanes | Three lanes (main) | Run |
|---|---|---|---|---|
| Cells | about 50,000 placed (ceiling 150,000 at synthesis) | 79,494 synthesized, 83,264 after placement repair, 87,411 placed in the final layout (release 1.1) | 75,882 synthesized, 79,131 after placement repair (2153a75); 76,033 synthesized (f4d5f99) and 83,406 placed in the final layout (724cdd5) | route-19; place3-3; route-24 |
| Outline | strip about 4:1, rows 439.020 um tall | 112.320 x 439.020 um, 65 steps (release 1.1) | 108.864 x 439.020 um, 63 steps | route-19; place3-3 |
| Utilization | 51 to 52 % | 51.41 % final (50.4 % after placement repair) | 51.91 % estimated by the floorplan stage, 50.8 % after placement repair; 51.78 % final | route-19; place3-3; route-24 |
| Setup at SS after placement repair | within 5 % of the period (−47 ps) | +39.9 ps | +29.9 ps | route-19; place3-3 |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100.00 % of 1 | 100.02 % of 0.75 | `make bench-lanes4`; `make bench`, on 9326edb and 5a22c03 |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % of 1 | 99.95 % of 0.75 | `make bench-lanes4`; `make bench`, on 9326edb and 5a22c03 |
| Scaling length | 3,104 cycles at both counts | 3,104 | 3,104 | both benches |
| Coverage | 90 % of lines and branches | unit 100 % and 100 % (release 1.1) | unit 100 % and 100 % on f4d5f99 (the PAUSE mend and the specification's present testbench) | route-19; `make coverage` on f4d5f99 |

The four-lane figures of the benches come from the same files built with `ISC_LANES=4`; release
1.1's own run gave the same rates. The plan (section Size and lane count) gives where the cells
go and the price of the third lane: 25 % of the accumulation rate, with no other phase longer.

## Targets of release 1.1

Figures are at SS in `func` unless a corner is named. They come from run route-19, `make signoff`
in a clean clone of commit c4830b1 on one commit, and are the same in run route-20 (commit
bdab80e), which rebuilt the same layout and is the run of release 1.1.
Runs are recorded under `runs/`; release 1.0's figures (route-7) are in its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 0.937 ns, slack ≥ 0 | +12.5 ps at SS (`pe_result[18]` to `engine_final_m[14]`), +134.7 ps at TT, +150.9 ps at FF | route-19, `signoff` |
| Hold | ≥ 0 | +4.3 ps at FF in shift (`axi_wdata[17]` to `u_axi_regs.write_data[17]`), +7.7 ps at FF in func (`u_rsum_port.u_east_rx.arrival_data[120]` to `g_entry[2].entry[120]`), +22.0 ps at SS, +15.3 ps at TT | route-19, `signoff` |
| Router markers | 0 | 0 after detailed route and after the ECO's route | route-19 |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the PDK has no deck) | route-19, `signoff` |
| Cells | about 50,000 (ceiling 150,000 at synthesis) | 79,494 synthesized, 87,411 placed | route-19, `signoff` |
| Utilization | 51 to 52 % of the core | 51.41 % | route-19, `check_utilization.py` |
| Outline | at most 50,439 um², strip about 4:1 | die 112.320 x 439.020 um (49,311 um²), core 3.97:1 | route-19, `signoff` goals |
| SLVT share | ≤ 32 % of cells | 1.84 % | route-19, `check_vt.py` |
| Clock insertion delay | ≤ 350 ps core_clk, ≤ 420 ps aclk | core_clk 316.9 ps at SS (255.9 at TT, 227.8 at FF), aclk 294.5 ps at SS | route-19, `check_clocks.tcl` |
| Port register skew | ≤ 80 ps | core_clk 30.7 ps at SS, 26.5 ps at TT, 30.3 ps at FF over 594 port registers; aclk 13.8 ps at SS over 101 | route-19, `check_clocks.tcl` |
| Clock skew, all registers | ≤ 80 ps | core_clk 47.4 ps at SS, 45.2 ps at TT, 49.2 ps at FF over all 11,579 registers, the ECO's 12 later ones among them; 38.4, 42.7 and 49.2 ps over the 11,567 others; aclk 13.8 ps | route-19, `check_clocks.tcl` |
| Clock offsets by design | listed | SRAM clock pins lead the register mean by 43.9 to 112.4 ps at SS (25.6 to 88.0 ps at FF); the ECO's 12 later registers sit 7.3 to 28.7 ps after it at SS | route-19, `check_clocks.tcl` |
| Clock-pin slew | ≤ 60 ps at TT | 33.2 ps, no pin over | route-19, `signoff` clocks |
| Static IR drop | ≤ 1.0 % in the unit, 2.0 % in the pair | unit 0.662 % on VDD, 0.661 % on VSS; pair 1.58 % on VDD, 1.22 % on VSS | route-19, `signoff` |
| Power | | 92.6 mW on the workload at TT (clock 9.2 mW, SRAMs 54.1 mW estimated) | route-19, `signoff` |
| Liberty against layout | within 10 ps | 1,428 figures a corner, every worst difference within 0.1 ps at SS, TT and FF | route-19, `check_liberty.tcl` |
| Scan chains | 8, every chain shifts | 8 of 1,465 to 1,466 flops, no wrong bit | route-19, `scan_shift_sim.sh` |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100 % | route-19, `signoff` bench |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % | route-19, `signoff` bench |
| Pair timing from the unit's models | slack ≥ 0 | setup +24.9 ps at SS (`u_unit0/rsum_out_data[102]` to `rsum_out_data[102]`), hold +16.5 ps at FF (`u1_axi_wdata[17]` into `u_unit1`) | route-19, `signoff` on `isc_pair` |
| Pair link timing, flat | slack ≥ 0 | links: setup +490.4 ps at SS (`u_unit0/rsum_in_data[102]`), hold +54.8 ps at FF (`u_unit0/rsum_in_data[64]`); pair ports: setup +29.9 ps at SS (`rsum_out_data[102]`), hold +16.5 ps at FF (`rsum_out_data[65]`); models and flat within 6.6 ps | route-19, `flat_timing.tcl` |
| Coverage | 90 % of lines and branches | unit 100 % and 100 %; pair 99.6 % and 98.3 % | route-19, `signoff` |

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
| 1.1 (the same layout) | c4830b1 | route-19 | SIGNOFF PASS (`make signoff`, 27 groups; `--release`, 28 groups) | SIGNOFF PASS (`--release`, 28 groups); within `make signoff` FAIL on `levels` alone, its sign-off run beside the unit's | cell count |
| 1.1 | bdab80e | route-20 | SIGNOFF PASS (`make signoff`, 27 groups; `--release`, 28 groups) | SIGNOFF PASS (`make signoff`, 27 groups; `--release`, 28 groups) | cell count |
| 2.0 (not made) | 3513f97 to d172458, in a working build | route-21 | SIGNOFF FAIL on `electrical` alone: three pins of one net at 0.329 ns against 0.32 | SIGNOFF FAIL on `levels` alone (the unit is not signed off) | the unit's slew, cell count |
| 2.0 (not made) | 5a22c03 to the route, cadd84d from the ECO | route-22 | SIGNOFF FAIL: 48 registers without a clock behind two looped leaf buffers, one V1 spacing marker; bench, coverage and mutants open on `reset_both` | SIGNOFF FAIL on `levels` alone (26 groups passed; the unit is not signed off) | the clock tree's loop (mended in 73dc89d, not rebuilt), `reset_both`, cell count |
| 2.0 (not made) | f4d5f99 | route-23 | SIGNOFF FAIL on `electrical` (one net at 0.3254 ns against 0.32) and `drc` (one V1.S.2 marker at a clock gate's CLK pin); SIGNOFF OPEN at b41eb08 with both listed (route-23b) | SIGNOFF FAIL on `levels` alone (26 groups passed); OPEN at b41eb08 (route-23b) | the unit's slew and V1 spacing, cell count |
| 2.0 (not made) | 724cdd5, signed off at 0d59e66 | route-24, route-24b | SIGNOFF PASS at 0d59e66 (27 groups, route-24b); at 724cdd5 FAIL only on route-23's two pending rows, which matched nothing (route-24) | SIGNOFF PASS at 0d59e66 (27 groups, route-24b) | release runs and hand-off not made, cell count |

Release 1.1 is the build of commit bdab80e by run route-20, and a checkout of that commit rebuilds
it; route-19 built the same layout from c4830b1. `runs/signoff.csv` at bdab80e holds the figures that
route-20's `make signoff` wrote with `--record` (the same as route-19's), and the release runs
compared their figures with them. The hand-off (`make handoff HANDOFF_RUN=route-20`) was built from
route-20's build; its manifest names commit bdab80e, and its pin order matches its LEF abstract on
all 719 pins. Release 1.0 is the build of commit cb3cb18 by
run route-7; its figures are in `runs/2026-12-26-route7.rst`.

| Level | `make signoff` (route-20) | `signoff run --release` (route-20's build) | `make signoff` (route-19) | `signoff run --release` (route-19's build) |
|---|---|---|---|---|
| `isc_unit` | SIGNOFF PASS, 27 groups | SIGNOFF PASS, 28 groups (record included) | SIGNOFF PASS, 27 groups | SIGNOFF PASS, 28 groups (record included) |
| `isc_pair` | SIGNOFF PASS, 27 groups | SIGNOFF PASS, 28 groups (record included) | SIGNOFF FAIL on `levels` alone, 26 groups passed | SIGNOFF PASS, 28 groups (record included) |

Closed in route-19 and route-20, beyond what route-7 closed: the core_clk insertion delay (316.9 ps at SS
against 350 ps, 458.6 ps in route-7), the tree's skew over all registers (47.4 ps at SS against
80 ps, 129.9 ps in route-7 with the ECO's later registers), and the flat timing check (the models
and the flat netlists agree within 6.6 ps, where route-7's ranked the pair's port hold paths
differently). Open, with its figure in `signoff/pending`: the cell count (79,494 synthesized
against the specification's estimate of about 50,000).

The release runs were `signoff run signoff/isc_unit.toml --release -j 8 --out
build/signoff/release-isc_unit`, then the same for `isc_pair` with its own `--out`, in route-19's
clone after its `make signoff`; in route-20's clone the two ran side by side at `-j 7`, since its
`make signoff` had already judged the unit's GDS. A release run may not take `--record`: it compares its figures
with the record that a run of its own wrote.

Known weaknesses of release 1.1, each with the run record or document that shows it:

- The ECO's route routes every net again, the clock's leaf nets too, so capture clocks move after
  the ECO has chosen its hold buffers (route-18: one scan hop's capture clock 17.7 ps later, 13.6 ps
  of it at one leaf buffer whose load stayed the same; why its delay grew is not traced). The hold
  swaps at the ECO's end mend such paths afterwards; keeping the clock nets' routes through the
  ECO's route was not tried (`runs/2026-12-28-route18.rst`).
- Two mutants of the pair's draw (99 and 108) survived release 1.1's tests. They were later
  proved to change no output (`make proofs`, also run on release 1.1's RTL with
  `RTL=<copy of its rtl/>`; document Mutant proofs); no test can kill them.
- A core reset alone while CONTROL.PAUSE is 1 lets one stream beat through. The core_clk copy of
  PAUSE is cleared by the core reset and loaded again only on an aclk edge, so `nz_ready` is high
  for one cycle after the reset, and a beat waiting on the pins is taken and dropped with
  ERROR.NZ_PHASE. The testbench run `reset_core` shows it at three and four lanes; commit 5a22c03
  mends it on main.
- Paths that touch the SRAMs are timed on their typical-only views, and power and static drop
  take the SRAMs from those views and activity from a run without cell delays, as the sign-off's
  notes say. The kit has no LVS deck: the sign-off traces metal and vias to the cells' pins.

## Using it

The project needs the installed tools Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and `signoff`, the sign-off command of this machine. Build output goes to
`build/`.

| Command | Does |
|---|---|
| `make ci` | The test command (about 22 minutes on a clean clone of this machine): model check, case check, reset simulation, both benches under `signoff` at three and at four lanes, mutants, the mutant proofs, coverage, the flow through global placement, `signoff --early`, and the floorplan check |
| `make bench` | The unit's bench on the RTL under `signoff` (three lanes) |
| `make bench-lanes4`, `make bench-pair-lanes4` | The same benches on the four-lane build (`ISC_LANES=4`) |
| `make proofs` | The formal proofs that two pair mutants change no output, with their failing checks |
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

The figures in `runs/signoff.csv` are route-24b's, written by its `make signoff` (the three-lane
layout signed off at both levels). Route-21 to route-23 wrote theirs in their own clones, and none
was kept, since no layout of them signed off. Release 1.1's four-lane figures are route-20's, in
the file at bdab80e, which a checkout of that commit still matches.

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the testbench and the project's checks
- `doc/proofs.rst`: the proofs that two mutants change no output
- `runs/`: the table of runs and a record of each run that decided something
