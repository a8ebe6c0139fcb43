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
| `make ci` | The test command (19 minutes on a clean clone of this machine): model check, case check, reset simulation, both benches under `signoff`, mutants, the flow through global placement, `signoff --early`, and the floorplan check |
| `make bench` | The unit's bench on the RTL under `signoff` |
| `make isc_unit-placed` | Synthesis to placement repair and scan |
| `make checks` | The project's own checks (reset, scan, Vt, clocks, Liberty) |

## Documents

- `doc/plan.rst`: the plan, with sizes, cycle counts, clocking and floorplan
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: what the chip must do around the macro
- `doc/design_review.rst`: the review findings and what covers them
- `doc/model.rst`, `doc/testbench.rst`, `doc/checks.rst`: the model, the bench and the own checks
- `runs/`: the table of runs and a record of each run that decided something
