# kgrid

kgrid is one gridding engine of an MRI reconstruction accelerator. It takes one
tile of non-Cartesian k-space samples, already sorted by bin, over a 128-bit
AXI4-Stream, and writes the 12 x 12 patch of Cartesian grid points around the
tile origin over a 64-bit AXI4-Stream. Each grid point is the sum of a radial
Kaiser-Bessel weight times every sample within the kernel radius, bit-exact to
the reference model in `model/`. Software sets the tile origins, the radius and
the 48 kernel coefficients over AXI4-Lite on a clock of half the core rate.

The block is implemented flat on ASAP7 under the yield-approved cell list at
1.06 GHz (943 ps), with three lanes, ten SRAM macros and 67,044 placed cells
after routing. The RTL is frozen at commit 68ea3d3. It is **not signed off**:
the last whole sign-off run (run 05) ended SIGNOFF FAIL on static IR drop, one
hold path from a scan input, pin slew and one clock pin's slew, which stand in
`signoff/pending`.

![Placed kgrid block](runs/kgrid_placed.png)

The placed block (run 03) is shown above: the eight sample-buffer SRAMs in two
rows with their pin channels on the west, the two bin directories in the middle
band, and the lanes, crossbar and writer to the east.

## Targets and results

The targets of the specification are compared with the measured figures in the
table below. Each figure names its run record in `runs/` and the commit the run
was made on. Figures of run 05 come from `signoff run signoff/kgrid.toml` on the
routed layout, with parasitics extracted by the command. SRAM timing rests on
typical-only views with a 10% derate, so paths through the SRAMs are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | +13.5 ps (func SS) | 05, 81f7b07 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | -3.6 ps (FF), -2.2 ps (TT), one path from scan_in[1] | 05, 81f7b07 |
| Setup at placement | >= -47 ps | +2.5 ps after repair (ideal clocks) | 03, b7654fe |
| Throughput (`bench_throughput_pct`) | >= 90% | 100.5% on 8 tiles of 1,024 samples | 05, 81f7b07 |
| Planned size | about 50,000 placed cells | 62,385 synthesized, 67,044 placed and routed, LANES = 3 | 01, 68ea3d3; 05, 81f7b07 |
| Outline | 3:2 from 56% utilization, fixed at freeze | core 189.972 x 126.630 um, die 192.132 x 128.790 um; 60.7% after routing | 03, b7654fe; 05, 81f7b07 |
| SLVT share | <= 32% of cells | 0.2% (113 cells) | 05, 81f7b07 |
| Removed cells | none in any netlist or database | none (audit of the netlist, every stage database, final.odb and final.def) | 05, 81f7b07 |
| Static IR drop | <= 2% per rail | 2.54% VDD, 2.45% VSS | 05, 81f7b07 |
| Clock slew at TT | <= 60 ps | 72.1 ps on one of 7,553 clock pins | 05, 81f7b07 |
| Pin slew | Liberty limits | 30 to 33 pins up to 374 ps against 320 ps | 05, 81f7b07 |
| Skew between core_clk and cfg_clk | <= 30 ps (project target) | 6.0 ps (SS), 3.2 ps (FF) | 05, 81f7b07 |
| Equivalence, rtl, gatesim, crossings | pass | pass | 05, 81f7b07 |
| DRC, LVS, routing | no violation | 0, pass, 0 | 05, 81f7b07 |
| Line and branch coverage | >= 90% | 100% and 100% | 05, 81f7b07 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | 05, 81f7b07 |
| Scan shift simulation | every chain | 8 chains of 944 flops pass | 05, 81f7b07 |
| Four-state reset simulation | no unknown control output | pass on RTL and netlist | 05, 81f7b07 |
| Power on the workload, TT | | 91.0 mW | 05, 81f7b07 |

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL (frozen), the
self-checking testbench with its twelve runs, coverage and mutants, the cell
list and audit, synthesis, the mode constraints, the flow from floorplan to
GDS with both clock trees balanced, and every sign-off check but the four
below.

Open, each with its figure in `signoff/pending`: static IR drop (the grid
needs denser straps at the bin directories), one hold path from scan_in[1] at
TT and FF, pin slew on about 30 long nets, and one clock pin's slew at TT. The
ECO stage (`flow/eco.tcl`, part of `make gds` and `make signoff`) ran once on
run 05's database (run 06): under the flow's own parasitics it saw only 4 of
the slew misses and none of the hold miss, and sign-off still reports both. The
hand-off views (`make views`) are defined but have not been built, and
`make signoff` has not yet run end to end from a clean checkout. Six mutants
survive with a written argument each (`runs/r02_mutants.rst`).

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
| `make gds` | Clock trees, routing, fill, final database and GDS (`build/pnr/final.gds`) |
| `make signoff` | The whole flow to GDS, `signoff run`, and the project's own checks |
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
