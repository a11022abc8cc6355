# kgrid

kgrid is one gridding engine of an MRI reconstruction accelerator. It takes one
tile of non-Cartesian k-space samples, already sorted by bin, over a 128-bit
AXI4-Stream, and writes the 12 x 12 patch of Cartesian grid points around the
tile origin over a 64-bit AXI4-Stream. Each grid point is the sum of a radial
Kaiser-Bessel weight times every sample within the kernel radius, bit-exact to
the reference model in `model/`. Software sets the tile origins, the radius and
the 48 kernel coefficients over AXI4-Lite on a clock of half the core rate.

The block is implemented flat on ASAP7 under the yield-approved cell list at
1.06 GHz (943 ps), with three lanes, ten SRAM macros and 66,900 placed cells
after routing. The RTL is frozen at commit b744e0e. It is **signed off**:
`make signoff` rebuilt it from a clean checkout (run 07), and, once the
pending rows that no longer failed were removed, `make signoff` on commit
353c77a gave SIGNOFF PASS on that database and exited 0, with the project's
own scan, four-state, audit, SLVT, floorplan and skew scripts passing.

![Routed kgrid block](runs/kgrid_routed.png)

The routed block of run 07 is shown above, drawn by `flow/picture.tcl` from its
final database: the eight sample-buffer SRAMs in two rows with their pin
channels on the west, the two bin directories in the middle band, and the
lanes, crossbar and writer to the east.

## Targets and results

The targets of the specification are compared with the measured figures in the
table below. Each figure names its run record in `runs/` and the commit the run
was made on. Figures of run 07 come from `make signoff` in a clean clone, whose
`signoff run signoff/kgrid.toml` extracted the parasitics itself. SRAM timing
rests on typical-only views with a 10% derate, and SRAM power on the figures
of the limits, so paths through the SRAMs, power and IR drop are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | +12.6 ps (func SS) | 07, 8617205 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +8.3 ps (FF), +12.9 ps (TT), +25.5 ps (SS) | 07, 8617205 |
| Setup at placement | >= -47 ps | +5.3 ps after repair (ideal clocks) | 07, 8617205 |
| Throughput (`bench_throughput_pct`) | >= 90% | 100.5% on 8 tiles of 1,024 samples | 07, 8617205 |
| Planned size | about 50,000 placed cells | 62,395 synthesized, 66,900 placed and routed, LANES = 3 | 01, 68ea3d3; 07, 8617205 |
| Outline | 3:2 from 56% utilization, fixed at freeze | core 189.972 x 126.630 um, die 192.132 x 128.790 um; 60.6% after routing | 03, b7654fe; 07, 8617205 |
| SLVT share | <= 32% of cells | 0.2% (126 cells) | 07, 8617205 |
| Removed cells | none in any netlist or database | none (audit of the netlist, every stage database, final.odb and final.def) | 07, 8617205 |
| Static IR drop | <= 2% per rail | 1.55% VDD, 1.21% VSS | 07, 8617205 |
| Clock slew at TT | <= 60 ps | 30.5 ps | 07, 8617205 |
| Pin slew and capacitance | Liberty limits | no pin over (worst slew 292 ps against 320 ps) | 07, 8617205 |
| Port-register skew | <= 47.2 ps (func) | 24.3 ps | 07, 8617205 |
| Skew between core_clk and cfg_clk | <= 30 ps (project target) | 8.6 ps (SS), 5.5 ps (FF) | 07, 8617205 |
| Equivalence, rtl, gatesim, crossings | pass | pass | 07, 8617205 |
| DRC, LVS, routing | no violation | 0, pass, 0 | 07, 8617205 |
| Line and branch coverage | >= 90% | 100% and 100% | 07, 8617205 |
| Mutants caught | 85% overall, 70% control | 28 of 30, 16 of 20 | 07, 8617205 |
| Scan shift simulation | every chain | 8 chains of 944 flops pass | 07, 8617205 |
| Four-state reset simulation | no unknown control output | pass on RTL and netlist | 07, 8617205 |
| Power on the workload, TT | | 90.9 mW | 07, 8617205 |

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL (frozen at
b744e0e), the self-checking testbench with its twelve runs, coverage and
mutants, the cell list and audit, synthesis, the mode constraints, the flow
from floorplan to GDS with both clock trees balanced and a two-step ECO, the
hand-off views with their checks, and every sign-off check (run 07).

Open: nothing in `signoff/pending`. Six mutants survive with a written
argument each (`runs/r02_mutants.rst`). DRC ran on 52 of the die's 260
windows, as the command chooses them, and the SRAMs are black boxes with
typical-only timing, so their paths, power and IR drop are estimates. The
ECO's detailed route can stop with DRT-1231 on an untouched pin; the make rule
then runs it again with that pin's net rerouted, which took one retry in run
07.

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
| `make views` | The hand-off views (GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for func and shift) and their checks, in `build/views/` |
| `make fourstate scan-sim skew` | The project's own four-state, scan shift and clock skew checks |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases in `tests/cases/` |

`.ci/run` installs pytest, and Icarus and make from the distribution, where
they are missing, and runs `make ci`. A run from a clean clone of 353c77a took
23 minutes (1,354 s) on 15 cores with other runs beside it.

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
