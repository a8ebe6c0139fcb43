# Clementine-ISC

`isc_unit` is the inner-sumcheck unit of a Spartan-style R1CS proof accelerator, hardened as an
ASAP7 hard macro at 1,067 MHz. From a stream of matrix nonzeros it forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns, runs ten rounds of a
degree-2 sumcheck on Σ M(y)·Z(y) in the M31 extension field QM31, and adds its share of each
round polynomial into a chain that runs along a row of abutted instances. It holds four M31
multiply lanes and nine 256 x 128 SRAMs. `isc_pair` is two abutted instances that prove the chain
ports close.

![Routed isc_unit, north at the top, metals M2 to M7 (run route-3)](runs/isc_unit_routed.png)

**Status: not signed off.** The unit has been routed with no router marker, streamed to GDS and
run through `signoff` (run route-3). It misses setup at SS by 122 ps on a few SRAM write paths,
its clock tree misses the insertion, port-skew and clock-slew targets, and its utilization is
53.6 % against 52 %. The pair has been built to GDS on the routed unit's views and run through `signoff`, which
passes its drc and lvs and leaves slack, IR drop, port budgets, mutants and gate-level
simulation open. Every open item is
listed in `signoff/pending`.

**RTL freeze.** The RTL is frozen as it stands since commit 437319f (the divider's port register). The 52 %
outline, from the routed unit's cell, tap and SRAM area (25,602 um², run route-3), is a die of
114.048 x 442.260 um (50,439 um²) with a core of 111.888 x 440.100 um. After freeze an RTL change
needs a reason from a report, a review or a failing test.

## Targets

Figures are at SS in `func` unless a corner is named. Runs are recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 0.937 ns, slack ≥ 0 | −122.0 ps at SS (75 endpoints), +132 ps at TT, +169 ps at FF | route-3, `signoff` |
| Hold | ≥ 0 | −2.3 ps at SS, −4.1 ps at TT, −23.8 ps at FF; shift mode −70 ps | route-3, `signoff` |
| Router markers | 0 | 0 after six passes | route-3 |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the kit has no deck) | route-3, `signoff` |
| Cells | about 50,000 (ceiling 150,000 at synthesis) | 79,785 synthesized, 99,394 placed with taps and hold buffers | route-3, `signoff` |
| Utilization | 52 % of the core | 53.63 % | route-3, `check_utilization.py` |
| Outline | strip about 4:1 | die 112.320 x 435.510 um, core 3.93:1 | route-3 |
| SLVT share | ≤ 32 % of cells | 1.97 % | route-3, `check_vt.py` |
| Clock insertion delay | ≤ 350 ps core_clk, ≤ 420 ps aclk | core_clk 491.9 ps (SRAM pin), aclk 323 ps | route-3, `check_clocks.tcl` |
| Port register skew | ≤ 80 ps | core_clk 91.9 ps (101.0 at FF), aclk 14.2 ps | route-3, `check_clocks.tcl` |
| Static IR drop | ≤ 1.0 % in the unit, 2.0 % in the pair | 0.86 % in the unit, fed at its M7 pins; 2.80 % on VDD in the pair, fed at 540 bump points on M9 | route-3, `signoff` |
| Power | | 92.8 mW on the workload, SRAMs estimated | route-3, `signoff` |
| Liberty against layout | within 10 ps | 1,887 figures over, up to 80 ps | route-3, `check_liberty.tcl` |
| Scan chains | 8, every chain shifts | 8 of 1,465 to 1,466 flops, no wrong bit | route-3, `scan_shift_sim.sh` |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100 % | bench run `workload` |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % | bench run `workload` |
| Pair timing from the unit's models | slack ≥ 0 | setup −83.0 ps at SS (`link_west_out`), hold −6.5 ps at FF | route-3, `signoff` on `isc_pair` |
| Pair link timing, flat | slack ≥ 0 | setup +485 ps at SS, hold +8.5 ps at FF | route-3, `flat_timing.tcl` |
| Coverage | 90 % of lines and branches | 100 % of 976 lines and 402 branches | `signoff` |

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

The figures now in `runs/signoff.csv` come from the two sign-off runs of route-3, started by hand
with the commands above on the cached build. `make signoff` has not yet been run from a clean
checkout. The pair's power and IR drop in that file count no power in the units; the
configuration now gives each unit its 92.8 mW, so the next whole run will differ there.

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the bench and the own checks
- `runs/`: the table of runs and a record of each run that decided something
