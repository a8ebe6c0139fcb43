# Clementine-ISC

`isc_unit` is the inner-sumcheck unit of a Spartan-style R1CS proof accelerator, hardened as an
ASAP7 hard macro at 1,067 MHz. From a stream of matrix nonzeros it forms
M(y) = Σ eq(rx, row)·(A + ρB + ρ²C)(row, y) over its 1,024 columns, runs ten rounds of a
degree-2 sumcheck on Σ M(y)·Z(y) in the M31 extension field QM31, and adds its share of each
round polynomial into a chain that runs along a row of abutted instances. It holds four M31
multiply lanes and nine 256 x 128 SRAMs. `isc_pair` is two abutted instances that prove the chain
ports close.

![Placed isc_unit, north at the top: SRAMs red, flip-flops blue](runs/isc_unit_placed.png)

**Status: not signed off.** The RTL, testbench and flow through placement are in place; the
clock tree, routing, views and the pair are in progress, and every open item is listed in
`signoff/pending` and `tb/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period, SS, setup | 0.937 ns, WNS ≥ 0 | +39.8 ps after placement repair, ideal clocks | place-2 (`runs/2026-12-25-place.rst`) |
| Hold at FF | ≥ 0 | not yet measured on a built tree | |
| Cells | about 50,000 (ceiling 150,000 at synthesis) | 80,901 synthesized, 83,476 placed | place-2 |
| Utilization | 52 % of the core | 50.6 % after placement repair | place-2 |
| Outline | strip about 4:1 | core 109.5 x 438.2 um (4.00:1) | place-2 |
| SLVT share | ≤ 32 % of cells | 0.5 % | place-2 |
| Distinct-bank rate | ≥ 99 % of min(1, LANES/4) | 100 % | bench run `workload` |
| Random-column rate | ≥ 75 % of min(1, LANES/4) | 97.39 % | bench run `workload` |
| Clock insertion delay | ≤ 350 ps core_clk, ≤ 420 ps aclk | open | |
| Port register skew | ≤ 80 ps | open | |
| Static IR drop | ≤ 1.0 % in the unit, 2.0 % in the pair | open | |
| Liberty against layout | within 10 ps | open | |

## Using it

The project needs the installed tools Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and `signoff`, the sign-off command of this machine. Build output goes to
`build/`.

| Command | Does |
|---|---|
| `make ci` | The test command (22 minutes on a clean clone of this machine, beside a detailed route): model check, case check, reset simulation, both benches under `signoff`, mutants, coverage, the flow through global placement, `signoff --early`, and the floorplan check |
| `make bench` | The unit's bench on the RTL under `signoff` |
| `make isc_unit-placed` | Synthesis to placement repair and scan |
| `make checks` | The project's own checks (reset, scan, Vt, utilization, clocks, Liberty) |
| `make coverage` | Line and branch coverage of the unit's RTL under `signoff` |
| `make signoff` | Every level rebuilt to GDS and judged, outside CI (hours) |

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

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the bench and the own checks
- `runs/`: the table of runs and a record of each run that decided something
