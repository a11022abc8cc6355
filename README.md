# kgrid

kgrid is one gridding engine of an MRI reconstruction accelerator. It takes one
tile of non-Cartesian k-space samples, already sorted by bin, over a 128-bit
AXI4-Stream, and writes the 12 x 12 patch of Cartesian grid points around the
tile origin over a 64-bit AXI4-Stream. Each grid point is the sum of a radial
Kaiser-Bessel weight times every sample within the kernel radius, bit-exact to
the reference model in `model/`. Software sets the tile origins, the radius and
the 48 kernel coefficients over AXI4-Lite on a clock of half the core rate.

The block is implemented flat on ASAP7 under the yield-approved cell list at
1.06 GHz (943 ps), with three lanes, ten SRAM macros and about 61,000 placed
cells. It is **not signed off**: the flow ends at detailed placement, and the
sign-off command has not yet been run on a routed layout.

![Placed kgrid block](runs/kgrid_placed.png)

The placed block (run 03) is shown above: the eight sample-buffer SRAMs in two
rows with their pin channels on the west, the two bin directories in the middle
band, and the lanes, crossbar and writer to the east.

## Targets and results

The targets of the specification are compared with the measured figures in the
table below. Each figure names its run record in `runs/` and the commit it was
made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 943 ps | slack >= 0 at sign-off; >= -47 ps at placement | +2.5 ps after placement and repair (ideal clocks) | 03, b7654fe |
| Hold at SS and FF | slack >= 0 | +29.6 ps (SS), +9.9 ps (FF) after placement | 03, b7654fe |
| Throughput (`bench_throughput_pct`) | >= 90% | 100.5% on 8 tiles of 1,024 samples | 02, bb01148 |
| Planned size | about 50,000 placed cells | 62,385 synthesized, 61,083 placed at LANES = 3 | 01, 68ea3d3; 03, b7654fe |
| Outline | 3:2 from 56% utilization | 189.972 x 126.630 um core; 56.3% at floorplan, 58.5% placed | 03, b7654fe |
| SLVT share | <= 32% of cells | 0% | 03, b7654fe |
| Removed cells | none in any netlist or database | none in the synthesized netlist or the placed database | 03, b7654fe |
| Line and branch coverage | >= 90% | 100% and 100% | 02, bb01148 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | 02, bb01148 |
| Constraints (`signoff --early`) | pass | lock, placement, sdc, constrained, exceptions pass | 03, b7654fe |
| Static IR drop | <= 2% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run on a routed layout | |

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL, the
self-checking testbench with its twelve runs, coverage and mutants, the cell
list and audit, synthesis, the mode constraints, and the flow to detailed
placement with timing met at SS and FF before the clock tree.

Open: clock tree synthesis, routing, GDS, the hand-off views, the full sign-off
run in both modes, static IR drop, RTL freeze and the scan shift simulation on
the final netlist. Six mutants survive with a written argument each
(`runs/r02_mutants.rst`).

## Use

The project needs the installed `signoff` command (the project's sign-off,
`signoff help`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, GNU make, Python 3 with NumPy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Build
products go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, audit self-test, `signoff --only lock,design,bench,coverage,mutants`, four-state RTL simulation, the flow through global placement, the floorplan check and its bad case, `signoff --early` |
| `make synth` | Cell list and synthesis to `build/synth/kgrid.v` |
| `make resize` | Floorplan, power grid, scan, placement, repair (`build/pnr/5_resize.odb`) |
| `make picture` | The layout picture of the placed block |
| `make fourstate scan-sim skew` | The project's own four-state, scan shift and clock skew checks |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases in `tests/cases/` |

`.ci/run` installs pytest where it is missing and runs `make ci`. A run from a
clean clone took 23 minutes (1,387 s) on 15 cores with other runs beside it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, four-state testbench, SRAM simulation models |
| `model/` | Bit-exact Python reference model and its tests |
| `tests/` | Case generator, cases and the bad inputs of the project's checks |
| `constraints/` | Flow SDC and the `func` and `shift` mode SDCs |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | Cell list, audit, SLVT share, floorplan check, scan simulation, clock skew |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records and the layout picture |
