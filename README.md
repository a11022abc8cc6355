# kgrid

kgrid is one gridding engine of an MRI reconstruction accelerator. It takes one
tile of non-Cartesian k-space samples, already sorted by bin, over a 128-bit
AXI4-Stream, and writes the 12 x 12 patch of Cartesian grid points around the
tile origin over a 64-bit AXI4-Stream. Each grid point is the sum of a radial
Kaiser-Bessel weight times every sample within the kernel radius, bit-exact to
the reference model in `model/`. Software sets the tile origins, the radius and
the 48 kernel coefficients over AXI4-Lite on a clock of half the core rate.

The block is implemented flat on ASAP7 under the yield-approved cell list at
1.06 GHz (943 ps), with three lanes, ten SRAM macros and 66,593 placed cells
after routing, on a die of 192.132 x 128.790 um. This is **release 1.3**, made
from commit 48ebec4, whose release run is run 16 (`runs/r16_release13.rst`).
Release 1.3 is release 1.2 (commit cea7f00, run 14) with ECO 02: STATUS.BUSY
no longer falls for one core cycle when a lone tile is handed to the lanes,
so a RADIUS_SQ or KERNEL write there gets SLVERR, and QUEUE_LEVEL no longer
counts a push that a core reset has removed. It is a functional ECO on
release 1.2's routed layout, with three cells in former filler sites and 10
nets routed again, and every start cell and every other wire unchanged.
Release 1.2 is release 1.1 (commit 5f401ba, run 12) with ECO 01, which rounds
every grid word half up. The RTL, testbench, constraints, limits, pin plan
and outline of release 1.1 are unchanged; the RTL, bench, model and
specification changes of the ECOs are patches in `eco/01_round/` and
`eco/02_status/` (sections "ECO 01" and "ECO 02" below).

The release run built the block from a fresh clone of 48ebec4 with an empty
`HOME` and an empty build folder: `make signoff THREADS=8` from start to end
without intervention, which builds release 1.1 and signs it off, and beside
that sign-off builds ECO 01 on release 1.1's final database and ECO 02 on
ECO 01's, and signs both off; `make views-check-bad`, which builds all of
`make views` from ECO 02's layout with every view check and then shows each
check refusing a damaged copy; and `signoff run signoff/kgrid_eco02.toml
--release` on the same build. `signoff/kgrid.toml` gave SIGNOFF PASS on
release 1.1's database, `signoff/kgrid_eco01.toml` on ECO 01's and
`signoff/kgrid_eco02.toml` on ECO 02's, the last under `--release` too, and
every project script and view check passed. From the start of `make
signoff` to the end of the release bars the run took 150 minutes (section
"Release 1.3"). After the run, ECO 01's configuration also passed under
`--release` on the same build.

![Routed kgrid block of release 1.3, with the cells of ECO 02 marked](runs/kgrid_eco02.png)

The routed block of release 1.3 is shown above, drawn by
`flow/eco_picture.tcl` from ECO 02's final database (run 15; the picture
drawn from run 16's database is byte-identical): the eight sample-buffer SRAMs in two rows with their pin channels on the west,
the two bin directories in the middle band, and the lanes, crossbar and
writer to the east. Each of ECO 02's three cells is marked by a dark square of
8 x 8 um: `eco02_0` by the sequencer in the middle, and `eco02_1` and
`eco02_2` by the AXI4-Lite slave near the south edge. The picture of release
1.2, with ECO 01's six cells in the lanes' accumulators, is
`runs/kgrid_eco01.png`.

## Targets and results

The targets of the specification are compared with the measured figures of
release 1.3 in the table below. Each figure names its run record in `runs/`
and the commit the run was made on. Figures of run 16 come from the release
run of release 1.3 in a fresh clone, whose `signoff run
signoff/kgrid_eco02.toml` extracted the parasitics of ECO 02's layout itself.
SRAM timing rests on typical-only views with a 10% derate, and SRAM power on
the figures of the limits, so paths through the SRAMs, power and IR drop are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | +11.5 ps (func SS) | 16, 48ebec4 |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +4.5 ps (FF), +8.8 ps (TT), +13.3 ps (SS) | 16, 48ebec4 |
| Setup at placement | >= -47 ps | +4.7 ps after repair (ideal clocks, release 1.1's stages) | 14, cea7f00 |
| Throughput (`bench_throughput_pct`) | >= 90% | 100.5% on 8 tiles of 1,024 samples | 16, 48ebec4 |
| Planned size | about 50,000 placed cells | 63,124 synthesized (patched RTL), 66,593 placed and routed, LANES = 3 | 01, 68ea3d3; 16, 48ebec4 |
| Outline | 3:2 from 56% utilization, fixed at freeze; die area at most 24,745 um2 | core 189.972 x 126.630 um, die 192.132 x 128.790 um (24,744.7 um2); 60.5% after routing | 03, b7654fe; 16, 48ebec4 |
| SLVT share | <= 32% of cells | 0.2% (149 cells) | 16, 48ebec4 |
| Removed cells | none in any netlist or database | none (audit of the netlists, every stage database of release 1.1 and both ECOs, final.odb and final.def) | 16, 48ebec4 |
| Static IR drop | <= 2% per rail | 1.55% VDD, 1.21% VSS | 16, 48ebec4 |
| Clock slew at TT | <= 60 ps | 36.4 ps | 16, 48ebec4 |
| Pin slew and capacitance | Liberty limits | no pin over (worst slew 308 ps against 320 ps) | 16, 48ebec4 |
| Port-register skew | <= 47.2 ps (func) | 14.5 ps | 16, 48ebec4 |
| Skew between core_clk and cfg_clk | <= 30 ps (project target) | 16.4 ps (SS), 9.9 ps (FF) | 16, 48ebec4 |
| Equivalence, rtl, gatesim, crossings | pass | pass (equivalence and rtl against the patched RTL) | 16, 48ebec4 |
| DRC, LVS, routing | no violation | 0, pass, 0 (DRC on 52 of 260 windows; 141 over six draws on run 15's equal layout, every new cell's window among them) | 16, 48ebec4; 15, 48ebec4 |
| Line and branch coverage | >= 90% | 100% and 100% | 16, 48ebec4 |
| Mutants caught, draw 0 | 85% overall, 70% control | 28 of 30, 18 of 20 (16 of 20 by the top-level bench alone) | 16, 48ebec4 |
| Mutants caught, draws 1 and 2 | as above | 25 of 30 and 20 of 20 (draw 1 misses the overall bar); 30 of 30 and 19 of 20 | 02 record, 7d4ec93 and 1d521f0 |
| Scan shift simulation | every chain | 8 chains pass (chain 0 945 flops, chains 1 to 7 944), 7,553 flops | 16, 48ebec4 |
| Four-state reset simulation | no unknown control output | pass on the patched RTL and its netlist | 16, 48ebec4 |
| Power on the workload, TT | | 90.9 mW | 16, 48ebec4 |
| Fixed pins | every pin at its planned position, layer and FIXED | 333 of 333 in the final database and in the abstract; the abstract's pins equal release 1.2's shape for shape and in order | 16, 48ebec4 |
| Clock-net rule | every clock net on CLOCK_2S, spacing kept | 570 of 570; nearest other wire 0.072 um on M4 and M5, 0.096 um on M6 and M7 (rule 0.048 and 0.064) | 16, 48ebec4 |
| Frozen layout (ECO 02) | no start cell moved; cells added and nets routed again at most the estimate | 0 moved, 0 removed, 0 resized; 3 added (at most 3), 10 nets (at most 10) | 16, 48ebec4 |
| Release run | within six hours at 8 threads | 150 min from `make signoff` to the end of `--release` | 16, 48ebec4 |

## Release 1.3

Release 1.3 is commit 48ebec4, and its release run is run 16
(`runs/r16_release13.rst`). The steps and their times are given in the table
below (times UTC, 15 cores).

| Step | Time | Duration | Result |
|---|---|---|---|
| `make signoff THREADS=8` | 01:53:05 to 04:11:39 | 138.6 min | pass |
| of which release 1.1 from the cell list to its GDS (both patched syntheses beside its synthesis) | 01:53:05 to 03:39:13 | 106.1 min | pass |
| of which release 1.1's `signoff run --record` | 03:39:13 to 03:51:07 | 11.9 min | pass, 28 |
| of which ECO 01 to its GDS, and its `signoff run --record` | 03:39:19 to 04:01:36 | 22.3 min | pass, 29 |
| of which ECO 02 to its GDS (route of the 10 nets 69 s), and its `signoff run --record` | 03:45:13 to 04:08:22 | 23.2 min | pass, 29 |
| of which the project's scripts and bad cases on the three layouts | to 04:11:39 | | pass |
| `make views-check-bad THREADS=6`, with all of `make views` first | 03:51:36 to 04:08:05 | 16.5 min | pass |
| `signoff run signoff/kgrid_eco02.toml --release` | 04:11:39 to 04:23:30 | 11.9 min | pass, 30 |
| after the run: `signoff run signoff/kgrid_eco01.toml --release` on release 1.2's database | 04:24:18 to 04:38:22 | 14.1 min | pass, 30 |

Every figure of release 1.1, ECO 01 and ECO 02 equals that of runs 12 to 15,
and `runs/signoff.csv` as the three recorded runs wrote it in the clone
equals the committed file byte for byte. ECO 02's routed and final DEFs are
byte for byte run 15's, and its picture drawn from this run's database equals
`runs/kgrid_eco02.png`.

Against release 1.2 the function changes in two respects, both in STATUS
(section "ECO 02" below, and section 10 of the integration notes). The ports,
pins, outline, clock trees, placement of every release 1.2 cell and every
other wire are those of release 1.2. The abstract's pins, obstructions and
pin order equal release 1.2's, and of every Liberty table only the setup and
hold constraints of `core_rst_n` against `cfg_clk` differ by more than
0.2 ps, by at most 1.9 ps (run 16, section 5).

Releases 1.2, 1.1 and 1.0 rebuild from their own commits: a clone of
cea7f00, 5f401ba or 7d4ec93, then `make signoff` and `make views`. The
databases of release 1.1 and 1.2 are also built by `make signoff` at 48ebec4,
as `build/pnr/final.odb` and `build/eco01/pnr/final.odb`.

## Release 1.2

Release 1.2 is commit cea7f00, and its release run is run 14
(`runs/r14_release12.rst`). The steps and their times are given in the table
below (times UTC, 15 cores).

| Step | Time | Duration | Result |
|---|---|---|---|
| `make signoff THREADS=8` | 13:03:52 to 15:31:23 | 147.5 min | pass |
| of which release 1.1 from the cell list to its GDS (patched synthesis beside its synthesis) | 13:03:52 to 14:59:52 | 116.0 min | pass |
| of which release 1.1's `signoff run --record` and scripts | 14:59:57 to 15:19:41 | 19.7 min | pass, 28 |
| of which ECO 01 to its GDS, beside release 1.1's sign-off | 14:59:52 to 15:07:28 | 7.6 min | pass |
| of which ECO 01's `signoff run --record`, scripts and bad cases | 15:07:34 to 15:31:23 | 23.8 min | pass, 29 |
| `make views-check-bad THREADS=6`, with all of `make views` first | 15:17:45 to 15:34:43 | 17.0 min | pass |
| `signoff run signoff/kgrid_eco01.toml --release` | 15:34:03 to 15:47:25 | 13.4 min | pass, 30 |
| after the run: `signoff run signoff/kgrid.toml --release` on release 1.1's database | 15:52:35 to 16:07:21 | 14.8 min | pass, 29 |

Every figure of release 1.1 and of the ECO equals that of runs 12 and 13, and
`runs/signoff.csv` as the two recorded runs wrote it in the clone equals the
committed file byte for byte. The machine of run 14 was faster than that of
run 12: release 1.1 reached its GDS after 116 minutes against 252. On run
12's machine `make signoff` would take about 5.2 hours (run 13 record,
section 6), which this run does not measure.

Against release 1.1 the function changes in one respect, the rounding of the
grid words (section "ECO 01" below, and section 9 of the integration notes).
The ports, pins, outline, clock trees, placement of every release 1.1 cell
and every other wire are those of release 1.1. The abstract's pins and
obstructions are release 1.1's shape for shape (in another order in the
file), and the Liberty tables differ by at most 0.15 ps (run 13).

Release 1.1 and 1.0 rebuild from their own commits: a clone of 5f401ba or
7d4ec93, then `make signoff` and `make views`.

## Release 1.1

Release 1.1 is commit 5f401ba. It holds release 1.0 with two changes that
chip integration needs to place eight kgrid blocks as hard blocks:

- **Fixed pins.** `flow/pin_plan.txt` places every port by interface group
  along its edge, bus bits in index order, on the track grid, and the
  floorplan fixes each pin there with `place_pin`. No later stage places pins
  again, so an RTL change, an ECO or a new seed leaves them where they are.
  The positions are given in section 4.1 of the integration notes, by a table
  that `scripts/pin_table.py` generates from the plan. The floorplan check
  holds the placed database to the plan, and the view check `view-check-pins`
  holds the abstract to it; each refuses a copy with a pin moved.
- **Clock-net rule.** Every clock net, trunk and leaf, is routed on the rule
  `CLOCK_2S`, twice the default spacing on M4 to M7 at the default width, put
  on the nets after the tree's repairs and before global routing.
  `scripts/check_clock_rule.py` holds the final DEF to it.

Its release run is run 12 (`runs/r12_release.rst`), and run 14 built its
database again with the same commands and the same figures. In short, setup slack is +11.5 ps (func, SS), hold
slack +4.1 ps (FF), the die 24,744.7 um2 with 66,584 cells at 60.5%, the
static IR drop 1.55%, and power 90.9 mW on the workload at TT. `signoff run
--release` gave SIGNOFF PASS with 29 checks passed, and the view models match
flat timing within 0.6 ps without derates. The trials that decided the plan
and the rule are run 11 (`runs/r11_pins_and_clock_rule.rst`).

![Routed kgrid block of release 1.1](runs/kgrid_routed.png)

The routed block of release 1.1 (run 12) is shown above, drawn by
`flow/picture.tcl` from its final database.

The changes against release 1.0 are given in the table below (sign-off
figures of each release run).

| Figure | Release 1.0 (run 10) | Release 1.1 (run 12) |
|---|---|---|
| Pins | placed next to their cells by each build | fixed by the plan, 333 of 333 on plan |
| Clock nets | default width and spacing | 570 of 570 on CLOCK_2S (twice the spacing on M4 to M7) |
| Setup slack, func SS | +12.6 ps (m_axis_tready to the writer) | +11.5 ps (inside lane 0); m_axis_tready +138.7 ps at TT |
| Hold slack, FF / TT / SS | +8.3 / +12.9 / +25.5 ps | +4.1 / +8.5 / +12.8 ps (scan_in[4] to its first flop) |
| Mean clock arrival at SS, core_clk / cfg_clk | 283.4 / 292.0 ps | 253.6 / 270.0 ps |
| Clock skew (sign-off figure) | 57.4 ps | 36.1 ps |
| Port-register skew, core_clk, SS | 24.3 ps | 14.5 ps |
| Clock slew at TT | 30.5 ps | 36.4 ps |
| Placed cells, utilization | 66,900, 60.6% | 66,584, 60.5% |
| Wire length, vias | 354,866 um, 683,103 | 350,240 um, 679,306 |
| Power on the workload, TT (clock) | 90.9 mW (4.85 mW) | 90.9 mW (4.78 mW) |
| Static IR drop, VDD / VSS | 1.55% / 1.21% | 1.55% / 1.21% |
| Detailed route, ECO (design, hold) | 35, 34, 21 min | 79, 77, 51 min |

## ECO 01: grid words rounded half up

Release 1.1 truncates each field of a grid word, `out = acc >>> 8`, so every
grid point is 0.5 LSB low on average, and the offset adds up in the centre
pixel after the inverse FFT. ECO 01 rounds half up, `out = (acc + 2^7) >>> 8`,
and the mean error falls to +2^-9 LSB. Each field is release 1.1's plus bit 7
of its sum. Section 9 of the integration notes gives the function, the
changed instances and what integration sees, and `eco/01_round/README.md`
the patches.

The change is made the way a closed block is changed. Release 1.1's RTL,
bench, constraints, model, tests and specification stay as they are, so that
`make` still rebuilds its database, and `signoff lock` holds `rtl/`, `tb/`
and `constraints/` to it. `eco/01_round/` holds the RTL, specification,
model, case generator and bench changes as patches, which make applies to a
copy under `build/eco01/src`. The patched bench fails on release 1.1's RTL
(first word: arith tile 0, point 13, expected `0000000000000001`, got
`ffffffff00000000`), and passes on the patched RTL. Its first arith tile has
sums of +128, -128, -384 and +384, which tell round half up from half to
even, half away from zero, floor and toward zero.

On the layout, `scripts/eco_patch.py` compares release 1.1's final netlist
with the patched synthesis by simulation and finds the smallest change by
query: one AND2 for each of the six accumulators. `flow/eco_netlist.tcl` puts the
cells into filler sites with no start cell moved, `flow/eco_route.tcl`
routes only the 18 changed nets in a session that holds every other wire, and
`scripts/def_splice.py` holds every other net to release 1.1's DEF. The ECO's
configuration `signoff/kgrid_eco01.toml` has the same limits, a `[frozen]`
table against release 1.1's final database and its own goals. The figures of
run 13 are given in the table below against release 1.1 (sign-off figures).
The release run of release 1.2 (run 14) repeated every figure of the table.

| Figure | Release 1.1 (run 12) | ECO 01 (run 13) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 28 passed (29 with `--release`) | SIGNOFF PASS, 29 passed (30 with `--release`), `frozen`, `equiv` and `rtl` among them |
| Cells added, moved, removed, resized | | 6, 0, 0, 0 (goals: at most 6, 0) |
| Nets routed again | | 18 (goal: at most 18), 239 s at 4 threads; the other 67,349 nets identical |
| Setup slack, func SS / TT / FF | +11.5 / +138.7 / +191.8 ps | +11.5 / +139.1 / +192.7 ps |
| Hold slack, FF / TT / SS | +4.1 / +8.5 / +12.8 ps | +5.0 / +8.8 / +13.1 ps |
| Placed cells, utilization | 66,584, 60.5% | 66,590, 60.5% |
| Wire length | 350,240 um | 350,441 um |
| Power on the workload, TT | 90.9 mW | 90.9 mW |
| Static IR drop, VDD / VSS | 1.55% / 1.21% | 1.55% / 1.21% |
| Mutants (draw 0), coverage | 28 of 30, 18 of 20; 100% / 100% | 28 of 30, 18 of 20; 100% / 100% |
| Project checks | all pass | all pass (scan 8 chains, four-state, audit, SLVT 0.2%, floorplan with 333 of 333 pins, skew 16.4 / 9.9 ps, clock rule 570 of 570) |

`make signoff` builds release 1.1 with both patched syntheses beside its
flow, then signs off release 1.1 and runs both ECO branches side by side;
ECO 02's layout waits for ECO 01's final database. In run 14 ECO 01 took 7.6
minutes from the start netlist to its GDS and its sign-off 20 minutes,
beside 15 minutes for release 1.1's sign-off (run 13, on the machine of run
12: 15.5, 26 and 27 minutes). `make views` writes the hand-off views from the
layout of the latest ECO, ECO 02.

The known limitations are given with their reasons in section 8 of the
integration notes. In short:

- the SRAMs are black boxes with typical-only timing, so paths through them,
  power and IR drop are estimates;
- the clock trees have no dummy loads;
- the Liberty views leave out derates, uncertainty and paths between
  registers;
- DRC is judged on sampled windows, LVS traces metal to the cell pins without
  a device deck, and ASAP7 states no antenna rule;
- no change of scan_en and no capture cycle is signed off;
- the GDS carries no metal fill;
- hold inside the block has +4.5 ps at FF (release 1.3), and no flat
  analysis with a top was run.

## ECO 02: BUSY at the hand-over and QUEUE_LEVEL in a core reset

Release 1.2 has two faults in STATUS. BUSY falls to 0 for one core cycle when
the loader hands a tile to the sequencer and nothing else is in flight, which
is the case for the last tile of every frame. A STATUS read there returns
BUSY 0, and a RADIUS_SQ or KERNEL write decided there gets OKAY and applies to
that tile. QUEUE_LEVEL reads 1 with the queue empty at the first cfg edge of a
core reset that is first sampled between cfg edges. ECO 02 lets the hand-over
count in the next value of `compute_busy`, and counts a pending origin push
only while `core_rst_n` is high. Section 10 of the integration notes gives
the function before and after and what integration sees, and
`eco/02_status/README.md` the patches.

The ECO is made on release 1.2's routed layout as ECO 01 was on release
1.1's. Its RTL and bench changes are patches in `eco/02_status/`, applied to
a copy after ECO 01's. The bench keeps its twelve runs: `kernel_busy` gains a
hand-over part, which decides a RADIUS_SQ write and a STATUS read at every
core cycle from 3 to 94 after a lone tile's TLAST and from 3 to 57 after a
512th beat without TLAST, and `core_reset` gains a queue-level part, with
resets first sampled between and on cfg edges after 1, 3 and 5 ORIGIN
writes. On release 1.2's RTL both parts fail first (BUSY 0 at 68 core cycles
after TLAST, and STATUS `0x0000000a` in place of `0x00000008`), and no other
run fails. On the mended RTL every run passes.

The layout stages of both ECOs are one make template
(`flow/functional_eco.mk`) with shared scripts. The patch finder draws 1,024
words of vectors for ECO 02, since a STATUS bit that changes only under one
read address and a core reset escaped 64. Neither change can be made by one
gate on an existing net, so the finder moves the loads of a net to a new AND2
that also reads a nearby carrier of the new term, and it copies one gate of
the write decode with the old net, so that `core_rst_n` stays off every
register's write enable (without the copy, setup at SS missed by 27 ps, run
15). The ECO adds three cells in former filler sites and routes 10 nets again,
and every other net is held to release 1.2's DEF. The figures of run 15 are
given in the table below against release 1.2 (sign-off figures). The release
run of release 1.3 (run 16) repeated every figure of the table.

| Figure | Release 1.2 (run 14) | ECO 02 (run 15) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 passed (30 with `--release`) | SIGNOFF PASS, 29 passed (30 with `--release`, run 16), `frozen`, `equiv` and `rtl` among them |
| Cells added, moved, removed, resized | 6, 0, 0, 0 | 3, 0, 0, 0 (goals: at most 3, 0) |
| Nets routed again | 18 | 10 (goal: at most 10), 32 s at 6 threads; the other 67,360 nets identical |
| Setup slack, func SS / TT / FF | +11.5 / +139.1 / +192.7 ps | +11.5 / +139.1 / +192.1 ps |
| Hold slack, FF / TT / SS | +5.0 / +8.8 / +13.1 ps | +4.5 / +8.8 / +13.3 ps |
| Placed cells | 66,590 | 66,593 |
| Power on the workload, TT | 90.9 mW | 90.9 mW |
| Static IR drop, VDD / VSS | 1.55% / 1.21% | 1.55% / 1.21% |
| Mutants (draw 0), coverage | 28 of 30, 18 of 20; 100% / 100% | 28 of 30, 18 of 20 (16 of 20 by the top-level bench alone, as before); 100% / 100% |

## Release 1.0

Release 1.0 is commit 7d4ec93, and its release run is run 10
(`runs/r10_release.rst`). It is rebuilt from its own commit: a clone of
7d4ec93, then `make signoff` and `make views`. Runs 07 to 10 built
byte-identical netlists and final DEFs from their commits; the rebuild of
7d4ec93 was not repeated after release 1.1, which changes none of its files.
Its pins were placed by `place_pins` next to their cells, and its clock nets
were routed at the default width and spacing.

## Closed and open

Closed at release 1.1 (commit 5f401ba, run 12): the specification (`doc/`),
the reference model, the RTL (frozen at b744e0e), the self-checking testbench
with its twelve runs and the clock-gate bench, coverage and mutants, the cell
list and audit, synthesis, the mode constraints, the flow from floorplan to
GDS with a fixed pin plan, both clock trees balanced and routed on a
non-default rule, and a two-step ECO, every sign-off check under
`--release`, the hand-off views with their checks, and the integration notes.

Closed at ECO 01 (commit 81a5436, run 13): the rounding as patches with its
model tests and half cases, the test-first run, the patch found by query on
release 1.1's final database, the route of only the changed nets, and
SIGNOFF PASS of `signoff/kgrid_eco01.toml`, with every project check on the
ECO's layout and `signoff/kgrid.toml` still passing on release 1.1's
database.

Closed at release 1.2 (commit cea7f00, run 14): the release run from a fresh
clone with an empty `HOME`, in 164 minutes at 8 threads: `make signoff` with
SIGNOFF PASS of `signoff/kgrid.toml` on release 1.1's database and of
`signoff/kgrid_eco01.toml` on the ECO's, every project script on both
layouts, `make views-check-bad` with every view check on the ECO's layout,
and SIGNOFF PASS of `signoff run signoff/kgrid_eco01.toml --release`; CI on a
clean clone of cea7f00.

Closed at ECO 02 (commit 48ebec4, run 15): the two STATUS mends as patches,
the hand-over and queue-level parts of the bench failing first on release
1.2's RTL and passing on the mended RTL with every other run, the patch found
by query on release 1.2's final database with the write decode kept off the
reset, the route of only the changed nets, and SIGNOFF PASS of
`signoff/kgrid_eco02.toml` with every project check on the ECO's layout.

Closed at release 1.3 (commit 48ebec4, run 16): the release run from a fresh
clone with an empty `HOME`, in 150 minutes at 8 threads: `make signoff` with
SIGNOFF PASS of all three configurations on their layouts, every project
script on the three layouts, `make views-check-bad` with every view check on
ECO 02's layout, and SIGNOFF PASS of `signoff run signoff/kgrid_eco02.toml
--release`; CI on a clean clone of 48ebec4.

The kgrid Interface Specification (this commit's `doc/interface.rst`) gives
LANES' default of three, how long `s_axis_tready` can fall within a tile,
read-back after a slave reset for RADIUS_SQ and KERNEL only, when an input
error bit is set, when a read is answered and when the core takes a cfg
event, what a STATUS read shows, the core edge at which TILE_COUNT counts a
tile, the discard after the FLUSH that ends HOLD only, the first beat after a
core reset, and the outcomes of FLUSH against a first beat and against a
512th beat without TLAST.

Open:

- The ECO's detailed route stops with DRT-1231 when a repair window falls
  between an old wire's end on a pin's M2 bar and the pin's access points, a
  limitation of the router (run 08 record). The make rule keeps a named
  workaround that routes that net again; runs 09 and 10 needed it once, and
  runs 12 and 14 in both steps of release 1.1's ECO, on the same pin. The
  functional ECOs' route has the same retry, which neither ECO 01 nor ECO 02
  has needed, and which was tried only with the error raised on purpose (run
  13 record).
- With the rule, detailed routing and the ECO take about twice as long as in
  release 1.0 (run 12), and the cause was not separated between the rule and
  the pins.
- DRC ran on 52 of the die's 260 windows, as the command draws them. On
  release 1.0's layout the union of nine draws covered 156 (DRC windows
  record), and on release 1.2's layout ten draws covered 164, among them
  the windows of all six new cells, each draw with no marker outside the
  stock rules (run 14, section 5); 96 windows were never drawn. On release
  1.3's layout six draws covered 141 windows, among them those of the three
  new cells, each draw passing (run 15); 119 were never drawn. The draws were
  not repeated on release 1.1's layout.
- Mutants 4 and 103 of draw 0 and 25 of draw 1 change the bank arbitration
  and are seen at the ports only in time. The specification gives no tile-time
  limit that separates them, and the mutated netlist renames the internal nets
  that an assertion on the arbitration bound would need. Draw 1 misses the
  overall bar, at 25 of 30 (`runs/r02_mutants.rst`).
- ECO 02's hand-over part places its write and read from the ports, so it
  starts 3 core cycles after the last beat; the hand-overs of its cases come
  31 and 67 to 68 cycles after it. On release 1.2's RTL the part stops at 20
  errors in its first tile, so the failure of its second tile (closed by the
  512th beat) was seen only in a scratch copy with the limit raised. Its
  queue-level cases with the reset first sampled on a cfg edge pass on both
  RTLs. Sign-off runs the bench at LANES = 3 only; at LANES = 4 the bench
  was run by hand on copies with the default changed (run 15 record).
- The patch finder judges a patch by simulation of random vectors, and at 64
  words it missed ECO 02's change of two STATUS bits. `equiv` proves each
  ECO's layout netlist against its patched RTL.
- The SRAMs are black boxes with typical-only timing, so their paths, power
  and IR drop are estimates.
- Hold inside the block has +4.5 ps at FF (run 15), judged on the block
  alone. No flat analysis with a top's netlist and parasitics was run, so the
  margin that a top leaves inside the block is not known.
- ODB-0445, the reason the tree is built without a rule, did not reproduce in
  this flow (run 11), so its cause is not known; the rule is put on after the
  tree's repairs either way.

## Use

The project needs the installed `signoff` command (the project's sign-off,
`signoff help`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, GNU make, Python 3 with NumPy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Build
products go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, ECO 01's model tests, test-first run and `signoff --only lock,design,bench`, ECO 02's test-first run and `signoff --only lock,design,bench`, audit self-test, `signoff --only lock,design,bench,coverage,mutants`, four-state RTL simulation, the pin table against the plan and its bad case, the flow through global placement, the floorplan check and its bad case, `signoff --early` |
| `make synth` | Cell list and synthesis to `build/synth/kgrid.v` |
| `make resize` | Floorplan, power grid, scan, placement, repair (`build/pnr/5_resize.odb`) |
| `make gds` | Clock trees, routing, fill, final database and GDS (`build/pnr/final.gds`) |
| `make signoff` | Release 1.1 from the flow to GDS and its `signoff run`, ECO 01 on its final database and ECO 02 on ECO 01's, each ECO's `signoff run`, and the project's own checks on all three layouts |
| `make picture` | The layout picture of the placed block |
| `make views` | The hand-off folder `build/handoff/`, from the layout of ECO 02: GDS, LEF, netlist, SPEF for SS, TT and FF, SDC for func and shift, Liberty for func and shift at SS, TT and FF, the removed-cell and audit reports and a manifest with checksums, and the checks of every view (`make views-check-bad` shows each check refusing a damaged copy) |
| `make fourstate scan-sim skew` | The project's own four-state, scan shift and clock skew checks |
| `make check-clock-rule` | The clock-net rule on the final DEF (`make check-clock-rule-bad` shows it refusing a copy without the rule on one net) |
| `make pin-table` | Writes the pin table of the integration notes from `flow/pin_plan.txt` |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases in `tests/cases/` |
| `make eco01-copy` | The copy of release 1.1 with ECO 01's patches under `build/eco01/src`, and its cases |
| `make eco01-bench-first` | Shows the patched bench failing on release 1.1's RTL, with the first mismatching word |
| `make eco01-function` | `signoff --only design,bench,coverage,mutants` of the patched copy |
| `make eco01-gds` | The ECO on release 1.1's final database: patched synthesis, patch, placement, route of the changed nets, final database and GDS (`build/eco01/pnr/`) |
| `make signoff-eco01` | The ECO's sign-off and the project's checks on its layout, with their bad cases |
| `make eco01-picture` | The ECO's layout picture with the new cells marked |
| `make eco02-copy`, `eco02-bench-first`, `eco02-function` | The copy of release 1.2 with ECO 02's patches under `build/eco02/src`, the new bench failing on release 1.2's RTL, and the copy's function sign-off |
| `make eco02-gds`, `signoff-eco02`, `eco02-picture` | ECO 02 on release 1.2's final database (`build/eco02/pnr/`), its sign-off with the project's checks and bad cases, and its picture |

`.ci/run` installs pytest, and Icarus and make from the distribution, where
they are missing, and runs `make ci`. A run from a clean clone of the release
commit 5f401ba with an empty `HOME` and `THREADS=4` passed in 1,454 s on 15
cores with other runs beside it. With ECO 01's checks added, a run from a
clean clone of ca0aaa9 passed in 1,843 s under the same settings, beside two
sign-off runs. A run from a clean clone of the release commit of release 1.2,
cea7f00, with an empty `HOME` and `THREADS=4`, passed in 967 s on the faster
machine of run 14, beside that run's `make signoff`. With ECO 02's checks
added, a run from a clean clone of the release commit of release 1.3,
48ebec4, with an empty `HOME` and `THREADS=4`, passed in 1,118 s beside run
16's `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `eco/` | Functional ECOs as patches, ECO 01 to release 1.1 and ECO 02 to release 1.2, with a README each |
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, four-state testbench, SRAM simulation models |
| `model/` | Bit-exact Python reference model and its tests |
| `tests/` | Case generator, cases and the bad inputs of the project's checks |
| `constraints/` | Flow SDC and the `func` and `shift` mode SDCs |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | Cell list, audit, SLVT share, floorplan and pin plan check, pin table, clock-net rule check, scan simulation, clock skew, ECO patch finder, DEF splice, the comparison of two abstracts' pins, and the map of DRC windows drawn |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records and the layout picture |
