# Clementine-ISC

`isc_unit` is the inner-sumcheck unit of a Spartan-style R1CS proof accelerator, hardened as an
ASAP7 hard macro at 1,067 MHz. From a stream of matrix nonzeros it forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns, runs ten rounds of a
degree-2 sumcheck on Σ M(y)·Z(y) in the M31 extension field QM31, and adds its share of each
round polynomial into a chain that runs along a row of abutted instances. It holds four M31
multiply lanes and nine 256 x 128 SRAMs. `isc_pair` is two abutted instances that prove the chain
ports close.

![Clock tree of isc_unit over its floorplan: spine in red, taps in orange, gates in green, leaf wires in blue, SRAMs in dark red (run route-6)](runs/isc_unit_tree.png)

**Status: not signed off.** Run route-6 rebuilt the unit from a clean clone with `make signoff`
and closed setup with the routed ECO's later clock (−67.7 ps after detailed route, +0.2 ps at SS
in `signoff`). The ECO's detailed route stopped twice on pins without an access point
(DRT-1231), and its rerun left 70 router markers, although `signoff`'s DRC deck passes the
layout. The later steps were run by hand on that database. `signoff` on the unit then passes 23
groups (drc, lvs, equivalence, gate-level simulation, routing, sdc and the rest) and fails four:
hold of −8.6 ps at FF on two endpoints that the ECO's later clock made (`slack`), two port
registers outside the port window (`clocks`), one net at 0.34 ns of slew (`electrical`) and
1.03 % of static drop on VSS (`ir`). The pair, built on route-6's views, passes its timing from
the models at SS and FF, its IR drop and its gate-level simulation. The project's own checks miss
the insertion delay (481 ps against 350 ps at SS) and the port-register skew (90.7 ps against
80 ps). Every open item is listed in `signoff/pending` with its figure and cause, and release 1.0
waits for a run that passes.

**RTL freeze.** The RTL was frozen at commit 437319f. It has changed since, each time with a
reason: the divider became a clock gate of the standard-cell library (the clocks report of
route-3), a phase high at two edges counts once (review R16), and every assertion block waits for
a reset (the pair's gate-level simulation). The frozen outline, at most 50,439 um² (a die of
114.048 x 442.260 um), is a goal of the specification's limits; route-6's die is 112.320 x
439.020 um (49,311 um²).

## Targets

Figures are at SS in `func` unless a corner is named. They come from run route-6, whose stages
through the ECO ran by `make signoff` in a clean clone at commit ebffd75 (the ECO resumed five
times, each after a change to `flow/eco.tcl` alone), and whose later steps and sign-off runs
were started by hand on that build. Runs are recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 0.937 ns, slack ≥ 0 | +0.2 ps at SS, +109 ps at TT, +132 ps at FF | route-6, `signoff` |
| Hold | ≥ 0 | −8.6 ps at FF and −0.1 ps at TT on 2 endpoints (func and shift), positive at SS | route-6, `signoff` |
| Router markers | 0 | 0 after detailed route; 70 after the ECO's route (`signoff` drc passes) | route-6 |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the PDK has no deck) | route-6, `signoff` |
| Cells | about 50,000 (ceiling 150,000 at synthesis) | 79,494 synthesized | route-6, `signoff` |
| Utilization | 51 to 52 % of the core | pass | route-6, `check_utilization.py` |
| Outline | at most 50,439 um², strip about 4:1 | die 112.320 x 439.020 um (49,311 um²), core 3.97:1 | route-6, `signoff` goals |
| SLVT share | ≤ 32 % of cells | pass | route-6, `check_vt.py` |
| Clock insertion delay | ≤ 350 ps core_clk, ≤ 420 ps aclk | core_clk 481.2 ps at SS (375.4 TT, 337.6 FF), aclk 393.5 ps | route-6, `check_clocks.tcl` |
| Port register skew | ≤ 80 ps | core_clk 90.7 ps at SS, 90.3 ps at TT, 92.3 ps at FF; aclk 12.6 ps | route-6, `check_clocks.tcl` |
| Clock-pin slew | ≤ 60 ps at TT | 40.6 ps, no pin over | route-6, `check_clocks.tcl` |
| Static IR drop | ≤ 1.0 % in the unit, 2.0 % in the pair | unit 1.034 % on VSS; pair passes | route-6, `signoff` |
| Power | | 93.3 mW on the workload, SRAMs estimated | route-6, `signoff` |
| Liberty against layout | within 10 ps | every figure within 0.1 ps at SS, TT and FF, input arcs with the unit's own derates | route-6, `check_liberty.tcl` |
| Scan chains | 8, every chain shifts | 8 of 1,465 to 1,466 flops, no wrong bit | route-6, `scan_shift_sim.sh` |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100 % | bench run `workload` |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % | bench run `workload` |
| Pair timing from the unit's models | slack ≥ 0 | setup +34.4 ps at SS (`rsum_in_data[45]` into `u_unit1`), hold +8.3 ps at FF (`u_unit1` to `u1_axi_rdata[15]`) | route-6, `signoff` on `isc_pair` |
| Pair link timing, flat | slack ≥ 0 | setup +431 ps at SS (`u_unit0/rsum_in_data[102]`), hold +45.4 ps at FF (`u_unit0/rsum_in_data[64]`); pair ports +12.1 ps setup at SS (`rsum_in_data[45]`) | route-6, `flat_timing.tcl` |
| Coverage | 90 % of lines and branches | 100 % | `signoff` |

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
order, and each one runs even when an earlier one has failed:

| Step | Runs |
|---|---|
| `isc_unit-gds`, `isc_unit-views` | The unit's flow to `build/isc_unit/6_final.gds`, then its Liberty, LEF, netlist, SPEF and SDC |
| `signoff-isc_unit` | `signoff run signoff/isc_unit.toml -j 8 --out build/signoff/isc_unit --record` |
| `check-reset-x` to `check-liberty` | Every target of `make checks`, on the RTL and on `build/isc_unit/6_final.odb` with its views |
| `isc_pair`, `isc_pair-flat` | The pair's flow to GDS on the routed unit's views (`UNIT_SOURCE=unit`), then its flat timing |
| `signoff-isc_pair` | `signoff run signoff/isc_pair.toml -j 8 --out build/signoff/isc_pair --record` |

The target ends with a table of the steps, each PASS or FAIL with the last verdict line of its
log, and exits non-zero if any step failed. A sign-off run passes only with `SIGNOFF PASS`, since
`SIGNOFF OPEN` also exits 0, and a step that could not run is a FAIL. When the unit's layout
fails, the later steps are not allowed to route it again, so they fail on its missing files. The
logs are in `build/signoff/steps/`. `--record` writes each run's figures to `runs/signoff.csv`,
against which later runs are held within 2 %, so commit that file only after a run whose figures
you keep.

The figures in `runs/signoff.csv` are still route-4's. Route-6's sign-off runs were started by
hand without `--record`, because its ECO route did not end clean, so `make signoff` has not yet
run end to end from a clean checkout, and the release waits for that run.

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the testbench and the project's checks
- `runs/`: the table of runs and a record of each run that decided something
