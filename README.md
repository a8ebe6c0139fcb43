# Clementine-ISC

`isc_unit` is the inner-sumcheck unit of a Spartan-style R1CS proof accelerator, hardened as an
ASAP7 hard macro at 1,067 MHz. From a stream of matrix nonzeros it forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns, runs ten rounds of a
degree-2 sumcheck on Σ M(y)·Z(y) in the M31 extension field QM31, and adds its share of each
round polynomial into a chain that runs along a row of abutted instances. It holds four M31
multiply lanes and nine 256 x 128 SRAMs. `isc_pair` is two abutted instances that prove the chain
ports close.

![Clock tree of isc_unit over its floorplan: spine in red, taps in orange, gates in green, leaf wires in blue, SRAMs in dark red (run cts-3)](runs/isc_unit_tree.png)

**Status: not signed off.** Run route-4 built the unit to GDS from this tree and the clock-gate
divider, and `signoff` passes 25 of its groups (drc, lvs, equivalence, gate-level simulation, IR
drop, sdc and the rest). Its slack group failed only on a pending row left from route-3 and passes
on a rerun without it: setup +5.2 ps at SS, hold +2.4 ps. Two groups stay open, both in the clock
tree: 24 clock pins see more than 60 ps of slew at TT (`clocks`), and 33 pins at SS see more than
0.32 ns, the clock gates' test-enable pins and one delay buffer (`electrical`). The project's own
checks miss the insertion delay (474 ps against 350 ps at SS) and utilization (52.00 %, 0.1 um²
over 52 %). The pair, rebuilt on route-4's views, passes 25 groups of `signoff` (its links close
flat and from the models, its IR drop is 1.56 % against 2.0 %). Open at the pair: output setup of
−0.87 ps at the west end, gate-level simulation (an RTL assertion fires before the first reset),
and the unit's own verdict. Every open item is listed in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL was frozen at commit 437319f. It has changed since, each time with a
reason: the divider became a kit clock gate (the clocks report of route-3), a phase high at two
edges counts once (review R16), and the round-sum share check waits for a reset (the pair's
gate-level simulation). The frozen outline, at most 50,439 um² (a die of 114.048 x 442.260 um),
is a goal of the specification's limits; route-4's die is 112.320 x 437.130 um (49,098 um²).

## Targets

Figures are at SS in `func` unless a corner is named. They come from run route-4, whose stages ran
through make from the scripts of commit b5d6c17, with the sign-off runs started by hand on that
build (see Signing off). Runs are recorded under
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 0.937 ns, slack ≥ 0 | +5.2 ps at SS, +121 ps at TT, +155 ps at FF | route-4, `signoff` |
| Hold | ≥ 0 | +22.6 ps at SS, +14.2 ps at TT, +3.2 ps at FF; shift mode +2.4 ps at FF | route-4, `signoff` |
| Router markers | 0 | 0 after seven passes, 0 after the ECO's four | route-4 |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the kit has no deck) | route-4, `signoff` |
| Cells | about 50,000 (ceiling 150,000 at synthesis) | 80,375 synthesized, 88,805 placed with repair, tree, port and hold buffers | route-4, `signoff` |
| Utilization | 52 % of the core | 52.00 %, 0.1 um² over | route-4, `check_utilization.py` |
| Outline | at most 50,439 um², strip about 4:1 | die 112.320 x 437.130 um (49,098 um²), core 3.95:1 | route-4, `signoff` goals |
| SLVT share | ≤ 32 % of cells | 2.10 % | route-4, `check_vt.py` |
| Clock insertion delay | ≤ 350 ps core_clk, ≤ 420 ps aclk | core_clk 474.3 ps at SS (390.9 TT, 346.9 FF), aclk 441.6 ps | route-4, `check_clocks.tcl` |
| Port register skew | ≤ 80 ps | core_clk 34.6 ps at SS, 46.6 ps at TT, 58.3 ps at FF; aclk 14.6 ps | route-4, `check_clocks.tcl` |
| Clock-pin slew | ≤ 60 ps at TT | 107.4 ps, 24 of 11,726 pins over | route-4, `signoff` |
| Static IR drop | ≤ 1.0 % in the unit, 2.0 % in the pair | unit 0.77 % on VSS, 0.64 % on VDD; pair 1.56 % on VDD, 1.24 % on VSS, each unit at 93.6 mW | route-4, `signoff` |
| Power | | 93.6 mW on the workload, SRAMs estimated | route-4, `signoff` |
| Liberty against layout | within 10 ps | every figure within 10 ps at SS, TT and FF | route-4, `check_liberty.tcl` |
| Scan chains | 8, every chain shifts | 8 of 1,465 to 1,466 flops, no wrong bit | route-4, `scan_shift_sim.sh` |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100 % | bench run `workload` |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % | bench run `workload` |
| Pair timing from the unit's models | slack ≥ 0 | setup −0.87 ps at SS (`link_west_out`, 1 of 342 endpoints), hold +14.2 ps at FF | route-4, `signoff` on `isc_pair` |
| Pair link timing, flat | slack ≥ 0 | setup +465 ps at SS, hold +42.2 ps at FF | route-4, `flat_timing.tcl` |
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

The figures of route-4 in `runs/signoff.csv` come from the two sign-off runs of route-4, started by
hand with the commands above on the cached build, after the build's stages had run from the
committed scripts. `make signoff` has not yet been run end to end from a clean checkout, and the
release waits for that run. After the first run, the unit's `slack` group was run again alone with
the pending row of route-3 removed, and passed.

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the bench and the own checks
- `runs/`: the table of runs and a record of each run that decided something
