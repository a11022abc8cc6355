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
after routing, on a die of 192.132 x 128.790 um. This is **release 1.0**, made
from commit 7d4ec93 (tag `v1.0`). Its release run (run 10) built the block
from a fresh clone of that commit with an empty `HOME`: `make signoff` from
start to end without intervention, then `make views` with every view check,
then `signoff run signoff/kgrid.toml --release` on the same build. Both
sign-off runs gave SIGNOFF PASS, and every project script and view check
passed.

![Routed kgrid block](runs/kgrid_routed.png)

The routed block of run 10 is shown above, drawn by `flow/picture.tcl` from its
final database: the eight sample-buffer SRAMs in two rows with their pin
channels on the west, the two bin directories in the middle band, and the
lanes, crossbar and writer to the east.

## Targets and results

The targets of the specification are compared with the measured figures in the
table below. Each figure names its run record in `runs/` and the commit the run
was made on. Figures of run 10 come from the release run in a fresh clone,
whose `signoff run signoff/kgrid.toml` extracted the parasitics itself. SRAM timing
rests on typical-only views with a 10% derate, and SRAM power on the figures
of the limits, so paths through the SRAMs, power and IR drop are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | +12.6 ps (func SS) | 10, 7d4ec93 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +8.3 ps (FF), +12.9 ps (TT), +25.5 ps (SS) | 10, 7d4ec93 |
| Setup at placement | >= -47 ps | +5.3 ps after repair (ideal clocks) | 10, 7d4ec93 |
| Throughput (`bench_throughput_pct`) | >= 90% | 100.5% on 8 tiles of 1,024 samples | 10, 7d4ec93 |
| Planned size | about 50,000 placed cells | 62,395 synthesized, 66,900 placed and routed, LANES = 3 | 01, 68ea3d3; 10, 7d4ec93 |
| Outline | 3:2 from 56% utilization, fixed at freeze; die area at most 24,745 um2 | core 189.972 x 126.630 um, die 192.132 x 128.790 um (24,744.7 um2); 60.6% after routing | 03, b7654fe; 10, 7d4ec93 |
| SLVT share | <= 32% of cells | 0.2% (126 cells) | 10, 7d4ec93 |
| Removed cells | none in any netlist or database | none (audit of the netlist, every stage database, final.odb and final.def) | 10, 7d4ec93 |
| Static IR drop | <= 2% per rail | 1.55% VDD, 1.21% VSS | 10, 7d4ec93 |
| Clock slew at TT | <= 60 ps | 30.5 ps | 10, 7d4ec93 |
| Pin slew and capacitance | Liberty limits | no pin over (worst slew 292 ps against 320 ps) | 10, 7d4ec93 |
| Port-register skew | <= 47.2 ps (func) | 24.3 ps | 10, 7d4ec93 |
| Skew between core_clk and cfg_clk | <= 30 ps (project target) | 8.6 ps (SS), 5.5 ps (FF) | 10, 7d4ec93 |
| Equivalence, rtl, gatesim, crossings | pass | pass | 10, 7d4ec93 |
| DRC, LVS, routing | no violation | 0, pass, 0 (DRC on 52 of 260 windows; 156 of 260 over nine draws on the identical layout of runs 08 and 09) | 10, 7d4ec93; DRC windows record |
| Line and branch coverage | >= 90% | 100% and 100% | 10, 7d4ec93 |
| Mutants caught, draw 0 | 85% overall, 70% control | 28 of 30, 18 of 20 (16 by the top-level bench alone) | 10, 7d4ec93 |
| Mutants caught, draws 1 and 2 | as above | 25 of 30 and 20 of 20 (draw 1 misses the overall bar); 30 of 30 and 19 of 20 | 02 record, 7d4ec93 and 1d521f0 |
| Scan shift simulation | every chain | 8 chains pass (chain 0 945 flops, chains 1 to 7 944), 7,553 flops | 10, 7d4ec93 |
| Four-state reset simulation | no unknown control output | pass on RTL and netlist | 10, 7d4ec93 |
| Power on the workload, TT | | 90.9 mW | 10, 7d4ec93 |

## Release 1.0

Release 1.0 is commit 7d4ec93, tagged `v1.0`. It contains:

- the specification, interface and integration notes in `doc/`, and the
  bit-exact reference model in `model/`;
- the RTL, frozen at b744e0e, with the testbench of twelve runs, the
  clock-gate bench and the four-state bench;
- the cell list and audit scripts, the synthesis and flow scripts, the flow
  SDC and the `func` and `shift` mode SDCs, and the sign-off configuration
  with the locked limits;
- the hand-off views, which `make views` builds from the final database into
  `build/handoff/` with their manifest. They are built, not committed.

Its release run is run 10 (`runs/r10_release.rst`), and the figures of the
table above come from it. In short, setup slack is +12.6 ps (func, SS), hold
slack +8.3 ps (FF), the die 24,744.7 um2 with 66,900 cells at 60.6%, the
static IR drop 1.55%, and power 90.9 mW on the workload at TT. `signoff run
--release` gave SIGNOFF PASS with 29 checks passed, and the view models match
flat timing within 1.0 ps without derates.

The known limitations are given with their reasons in section 8 of the
integration notes. In short:

- the SRAMs are black boxes with typical-only timing, so paths through them,
  power and IR drop are estimates;
- the clock nets are routed without a non-default rule, and the trees have no
  dummy loads;
- the Liberty views leave out derates, uncertainty and paths between
  registers;
- DRC is judged on sampled windows, LVS traces metal to the cell pins without
  a device deck, and ASAP7 states no antenna rule;
- no change of scan_en and no capture cycle is signed off;
- the GDS carries no metal fill.

The items still open are given below.

## Closed and open

Closed at release 1.0 (commit 7d4ec93, run 10): the specification (`doc/`),
the reference model, the RTL (frozen at b744e0e), the self-checking testbench
with its twelve runs and the clock-gate bench, coverage and mutants, the cell
list and audit, synthesis, the mode constraints, the flow from floorplan to
GDS with both clock trees balanced and a two-step ECO, every sign-off check
under `--release`, the hand-off views with their checks, and the integration
notes.

Open:

- The ECO's detailed route stops with DRT-1231 when a repair window falls
  between an old wire's end on a pin's M2 bar and the pin's access points, a
  limitation of the router (run 08 record). The make rule keeps a named
  workaround that routes that net again, and runs 09 and 10 needed it once.
- DRC ran on 52 of the die's 260 windows, as the command draws them. The
  union of nine draws covers 156, and the last draws added few (DRC windows
  record).
- Mutants 4 and 103 of draw 0 and 25 of draw 1 change the bank arbitration
  and are seen at the ports only in time. The specification gives no tile-time
  limit that separates them, and the mutated netlist renames the internal nets
  that an assertion on the arbitration bound would need. Draw 1 misses the
  overall bar, at 25 of 30 (`runs/r02_mutants.rst`).
- The SRAMs are black boxes with typical-only timing, so their paths, power
  and IR drop are estimates.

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
| `make views` | The hand-off folder `build/handoff/`: GDS, LEF, netlist, SPEF for SS, TT and FF, SDC for func and shift, Liberty for func and shift at SS, TT and FF, the removed-cell and audit reports and a manifest with checksums, and the checks of every view (`make views-check-bad` shows each check refusing a damaged copy) |
| `make fourstate scan-sim skew` | The project's own four-state, scan shift and clock skew checks |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases in `tests/cases/` |

`.ci/run` installs pytest, and Icarus and make from the distribution, where
they are missing, and runs `make ci`. A run from a clean clone of the release
commit 7d4ec93 with an empty `HOME` and `THREADS=4` took 1,354 s on 15 cores
with other runs beside it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, four-state testbench, SRAM simulation models |
| `model/` | Bit-exact Python reference model and its tests |
| `tests/` | Case generator, cases and the bad inputs of the project's checks |
| `constraints/` | Flow SDC and the `func` and `shift` mode SDCs |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | Cell list, audit, SLVT share, floorplan check, scan simulation, clock skew |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records and the layout picture |
