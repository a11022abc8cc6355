====================
Run 14: Release 1.2
====================

1 Run
=====

Release 1.2 was made from commit cea7f00. It is release 1.1 (commit 5f401ba)
with ECO 01, which rounds every grid word half up on release 1.1's routed
layout (run 13 record). In a fresh clone of that commit, with an empty
``HOME``, a build folder that began empty and the locked limits beside the
clone, the following ran without intervention in the steps of ``make``:

1. ``make signoff THREADS=8``: the cell list, release 1.1's synthesis with the
   patched copy and its synthesis beside it, every stage of release 1.1 to
   GDS, then side by side ``signoff run signoff/kgrid.toml --record`` with
   the project's scripts on release 1.1's layout, and ECO 01 from release
   1.1's final database to its GDS with ``signoff run
   signoff/kgrid_eco01.toml --record`` and the project's scripts and bad
   cases on the ECO's layout;
2. ``make views-check-bad THREADS=6``, whose prerequisite is the whole of
   ``make views`` (the hand-off folder from the ECO's layout and every view
   check), and which then shows each view check refusing a damaged copy;
   started beside step 1 once the ECO's GDS was written;
3. ``signoff run signoff/kgrid_eco01.toml --release --out
   build/signoff/release_eco01 -j 8 -D build=build`` on the same build, once
   step 1 had ended and written ``runs/signoff.csv``.

Step 2 reads the ECO's final database and GDS, which step 1 no longer
changes once they are written, and writes only to its own folders. After
step 3, ``signoff run signoff/kgrid.toml --release --out build/signoff/release
-j 8`` judged release 1.1's database of the same build at the release bars
as well.

The commit holds every file that builds release 1.1 as in commit 5f401ba
(``signoff lock`` holds ``rtl/``, ``tb/`` and ``constraints/`` to it), the
patches of ECO 01 in ``eco/01_round/``, the ECO's scripts and make targets,
and the run records of run 13. The records added after this commit (this
record, the README and the figures of the integration notes and the review
table, and ``scripts/compare_abstract_pins.py``) change no build input.

The times of the steps are given in the table below (times UTC, 15 cores,
pinned thread counts as given). They are read from the log and the times of
the files that each step wrote.

+------------------------------------------------+-----------------------+----------+--------+
| Step                                           | Time                  | Duration | Result |
+================================================+=======================+==========+========+
| ``make signoff THREADS=8``                     | 13:03:52 to 15:31:23  | 147.5 min| pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which the cell list, release 1.1's          | 13:03:52 to 13:04:59  | 1.1 min  | pass   |
| synthesis and, beside it, the patched copy and |                       |          |        |
| its synthesis                                  |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which floorplan to global route             | 13:04:59 to 13:18:36  | 13.6 min | pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which detailed routing                      | 13:18:36 to 13:54:41  | 36.1 min | pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which finish, the two-step ECO of release   | 13:54:41 to 14:59:52  | 65.2 min | pass   |
| 1.1 (design step to 14:36:56, hold step to     |                       |          |        |
| 14:58:55) and release 1.1's GDS                |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which release 1.1's ``signoff run           | 14:59:57 to 15:15:10  | 15.2 min | pass,  |
| signoff/kgrid.toml --record``                  |                       |          | 28     |
+------------------------------------------------+-----------------------+----------+--------+
| of which the project's scripts on release      | 15:15:10 to 15:19:41  | 4.5 min  | pass   |
| 1.1's layout                                   |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which ECO 01, from the start netlist to the | 14:59:52 to 15:07:28  | 7.6 min  | pass   |
| ECO's GDS (route of the changed nets 111 s)    |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which ECO 01's ``signoff run                | 15:07:34 to 15:27:25  | 19.9 min | pass,  |
| signoff/kgrid_eco01.toml --record``            |                       |          | 29     |
+------------------------------------------------+-----------------------+----------+--------+
| of which the project's scripts and bad cases   | 15:27:25 to 15:31:23  | 4.0 min  | pass   |
| on the ECO's layout                            |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| ``make views-check-bad THREADS=6``, with all   | 15:17:45 to 15:34:43  | 17.0 min | pass   |
| of ``make views`` first                        |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| ``signoff run signoff/kgrid_eco01.toml         | 15:34:03 to 15:47:25  | 13.4 min | pass,  |
| --release``                                    |                       |          | 30     |
+------------------------------------------------+-----------------------+----------+--------+
| After the run: ``signoff run                   | 15:52:35 to 16:07:21  | 14.8 min | pass,  |
| signoff/kgrid.toml --release``                 |                       |          | 29     |
+------------------------------------------------+-----------------------+----------+--------+

From the start of ``make signoff`` to the end of the release bars the run took
163.5 minutes, within the six hours of one working session. The machine of
this run was faster than that of run 12: detailed routing took 36 minutes
against 79, and release 1.1 reached its GDS after 116 minutes against 252, at
the same thread count and with the same results (section 2). On run 12's
machine the same steps would take about 252 + 62 minutes for ``make
signoff`` (run 13 record, section 6), some 5.2 hours, which is also within
the budget. This run does not measure that estimate.

A CI run, ``.ci/run`` in a clean clone of cea7f00 with an empty ``HOME`` and
``THREADS=4``, ran beside step 1 from 13:29 to 13:46 and passed in 967 s.

2 Release 1.1 in This Run
=========================

Release 1.1's stages repeated run 12: the synthesized netlist has 62,395
cells, the finish stage read setup WNS +11.5 ps and hold WNS -4.7 ps at SS
and -9.6 ps at FF, as in run 12, and the ECO's design step again buffered
``sample_rd_data[39]`` with two repeaters and needed its named retry for
DRT-1231 on the same pin::

    eco: loader.tile_count\[8\]_reg/SE had no access point, net scan_en_0_128 is routed again
    eco: 4 nets to route again
    ...
    eco: hold before at ff setup WNS 181.1 ps, hold WNS 3.8 ps
    eco: loader.tile_count\[8\]_reg/SE had no access point, net scan_en_0_128 is routed again
    eco: 3 nets to route again

``signoff run signoff/kgrid.toml --record`` ended with::

    PASS  mutants      2 of 2 items passed, 913 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kgrid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/kgrid.toml --release`` on the same build, after the
run, ended with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kgrid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the recorded run's ``report.json`` that the tables of the run 12 record give
is equal to run 12's: setup slack +11.5 / +138.7 / +191.8 ps (func SS / TT /
FF), hold +4.1 / +8.5 / +12.8 ps (FF / TT / SS), 66,584 placed cells,
350,240 um of wire and 679,306 vias, 90.88 mW on the workload at TT, an IR
drop of 1.55%, and 36,785 stock DRC markers. The project's scripts on release
1.1's layout gave the results of the run 12 record, section 4: 8 scan chains
of 7,553 flops, four-state pass on RTL and netlist, the audit of the netlist
and of every stage database, 149 SLVT cells of 66,584 (0.2%), the floorplan
with 333 of 333 pins on plan, a mean skew between the clocks of 16.4 ps at
SS and 9.9 ps at FF, and 570 of 570 clock nets on CLOCK_2S, with the clock
rule's bad case refused.

3 ECO 01 in This Run
====================

The ECO took release 1.1's final database of this run. The patch finder found
the patch of run 13, six AND2 cells on the same input pairs::

    eco_patch: database 381089 instances, patched netlist 62544
    eco_patch: 8329 endpoints compared, 84 differ
    eco_patch: input pair net4164, _030953_ of 2 gates rectifies 14 endpoints
    eco_patch: eco01_0 (AND2x2_ASAP7_75t_L: A=_030953_, B=_030836_)
    ...
    eco_patch: eco01_5 (AND2x2_ASAP7_75t_L: A=_005599_, B=_005482_)
    eco_patch: 6 cells added, 0 nets driven anew, 8329 endpoints equal by simulation

The new cells took the places of run 13 (integration notes, section 9.3), 18
fillers were removed under them, and no gate became dead. The route of the
changed nets, at 6 threads in ``make signoff`` where run 13 used 4, held the
other nets in 25 s and routed the 18 nets in 83 s, 111 s in all, with no
DRT-1231, so no net was added by the retry::

    eco01: 18 nets routed
    eco01: wall time 111 s
    def_splice: 67349 held nets identical to build/pnr/final.def, 0 differ, 18 listed nets left out
    def_splice: PASS

``signoff run signoff/kgrid_eco01.toml --record`` ended with::

    PASS  frozen       6 of 6 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 774 s
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kgrid_eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the release run, ``signoff run signoff/kgrid_eco01.toml --release`` on the
same build, with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  frozen       6 of 6 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  rtl          6 of 6 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kgrid_eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the top-level bench counts, and the mutants read 28 of 30
overall and 16 of 20 in control logic (80%, bar 70%), with survivors 4, 11,
90, 100, 103 and 108 as in runs 12 and 13; coverage is 100% of lines and
branches. The two recorded runs wrote ``runs/signoff.csv`` in the clone,
which afterwards equalled the committed file byte for byte, so the 15
recorded figures of each configuration equal those of runs 12 and 13.

The ECO's figures against release 1.1, both from this run, are given in the
table below (sign-off figures from ``report.json``). They equal run 13's in
every figure that the run 13 record gives.

+-----------------------------+-----------------------------+-----------------------------+
| Figure                      | Release 1.1 (run 14)        | Release 1.2, ECO 01 (run    |
|                             |                             | 14)                         |
+=============================+=============================+=============================+
| Sign-off                    | SIGNOFF PASS, 28 passed     | SIGNOFF PASS, 29 passed;    |
|                             |                             | 30 with ``--release``       |
+-----------------------------+-----------------------------+-----------------------------+
| Cells added, moved,         |                             | 6, 0, 0, 0 (goals: at most  |
| removed, resized            |                             | 6, 0)                       |
+-----------------------------+-----------------------------+-----------------------------+
| Nets routed again           |                             | 18 (goal: at most 18)       |
+-----------------------------+-----------------------------+-----------------------------+
| Die area (goal 24,745 um2)  | 24,744.7 um2                | 24,744.7 um2                |
+-----------------------------+-----------------------------+-----------------------------+
| Setup slack, func SS / TT / | +11.5 / +138.7 / +191.8 ps  | +11.5 / +139.1 / +192.7 ps  |
| FF                          |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Hold slack, FF / TT / SS    | +4.1 / +8.5 / +12.8 ps      | +5.0 / +8.8 / +13.1 ps      |
+-----------------------------+-----------------------------+-----------------------------+
| Setup slack, shift SS / TT  | +4.71 / +4.80 / +4.86 ns    | +4.71 / +4.80 / +4.86 ns    |
| / FF                        |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Mean clock arrival,         | 253.6 / 270.0 ps            | 253.6 / 270.0 ps            |
| core_clk / cfg_clk, SS      |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Clock skew, port-register   | 36.1 ps, 14.5 ps, 36.4 ps   | 36.1 ps, 14.5 ps, 36.4 ps   |
| skew, clock slew at TT      |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Static IR drop, VDD / VSS   | 1.55% / 1.21%               | 1.55% / 1.21%               |
+-----------------------------+-----------------------------+-----------------------------+
| Placed cells, utilization   | 66,584, 60.52%              | 66,590, 60.53%              |
+-----------------------------+-----------------------------+-----------------------------+
| Cell area                   | 8,669.09 um2                | 8,669.62 um2                |
+-----------------------------+-----------------------------+-----------------------------+
| Wire length, vias           | 350,240 um, 679,306         | 350,441 um, 679,523         |
+-----------------------------+-----------------------------+-----------------------------+
| Power on the workload, TT,  | 90.88 mW, 4.78 mW           | 90.88 mW, 4.78 mW           |
| total and clock             |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Synthesized cells           | 62,395                      | 62,534 (patched RTL)        |
+-----------------------------+-----------------------------+-----------------------------+
| Mutants caught (draw 0),    | 28 of 30, 18 of 20; 100% /  | 28 of 30, 18 of 20; 100% /  |
| coverage                    | 100%                        | 100%                        |
+-----------------------------+-----------------------------+-----------------------------+
| Gate simulation             | 24 of 24                    | 24 of 24                    |
+-----------------------------+-----------------------------+-----------------------------+
| Router violations, DRC, LVS | 0, 0, pass                  | 0, 0, pass                  |
+-----------------------------+-----------------------------+-----------------------------+
| DRC stock markers (52 of    | 36,785                      | 36,787                      |
| 260 windows)                |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+

The project's scripts on the ECO's layout gave the results in the table
below.

+------------------------------------+---------------------------------------------+
| Script                             | Result                                      |
+====================================+=============================================+
| scripts/scan_sim.py                | PASS, 8 chains of 7,553 flops (chain 0 945, |
|                                    | chains 1 to 7 944 each), 1,009 shift cycles |
+------------------------------------+---------------------------------------------+
| tb/kgrid_fourstate_tb.sv (Icarus)  | PASS on the patched RTL and on its          |
|                                    | synthesized netlist, 76 samples             |
+------------------------------------+---------------------------------------------+
| scripts/audit_cells.py             | PASS, no removed cell in the patched        |
|                                    | synthesis, the placed and routed ECO        |
|                                    | databases, final.odb and final.def          |
+------------------------------------+---------------------------------------------+
| scripts/slvt_share.py              | PASS, 149 of 66,590 cells SLVT (0.2%)       |
+------------------------------------+---------------------------------------------+
| scripts/check_floorplan.py         | PASS on the final database, 60.5% of cells, |
|                                    | taps and macros, 8 chains, 333 of 333 pins  |
|                                    | at their planned position and layer         |
+------------------------------------+---------------------------------------------+
| scripts/clock_skew.tcl (with SPEF) | PASS, mean arrivals 16.4 ps apart at SS and |
|                                    | 9.9 ps at FF (limit 30 ps)                  |
+------------------------------------+---------------------------------------------+
| scripts/check_clock_rule.py        | PASS, 570 of 570 clock nets on CLOCK_2S,    |
|                                    | nearest other wire 0.072 um on M4 and M5,   |
|                                    | 0.096 um on M6 and M7                       |
+------------------------------------+---------------------------------------------+
| ``make eco01-checks-bad``          | PASS, the patch finder refused release      |
|                                    | 1.1's own synthesis (no endpoint differs),  |
|                                    | and the identity check a DEF with one held  |
|                                    | wire moved                                  |
+------------------------------------+---------------------------------------------+

``make eco01-picture`` drew the ECO's layout from this run's final database
after the run, and the picture was byte-identical to ``runs/kgrid_eco01.png``
of run 13.

4 Views
=======

``make views-check-bad THREADS=6`` built the hand-off folder ``build/handoff/``
from the ECO's layout, ran every view check, and then showed each check
refusing its damaged copy (``views-check-bad: every check refused its
copy``). The results on the good views are given in the table below.

+------------------------------------+--------------------------------------------+
| Check                              | Run 14                                     |
+====================================+============================================+
| Register clock pins without a      | 0 of 7,564 in every mode and corner; in    |
| rising edge in the model sessions  | shift, 7,553 of 7,553 SE pins held at 1    |
+------------------------------------+--------------------------------------------+
| Each Liberty read alone            | 6 of 6 pass, 333 signal and 2 supply pins  |
+------------------------------------+--------------------------------------------+
| Corner order of clock-to-output    | pass in func and shift, 114 clocked        |
|                                    | outputs each (m_axis_tvalid 397.0, 286.0   |
|                                    | and 223.2 ps at SS, TT and FF)             |
+------------------------------------+--------------------------------------------+
| Port figures against flat timing,  | 634 (func) and 636 (shift) at each corner, |
| without derates, bound 5 ps        | all within 0.6 ps                          |
+------------------------------------+--------------------------------------------+
| Netlist                            | links with 66,600 instances, 333 ports;    |
|                                    | audit: no removed cell                     |
+------------------------------------+--------------------------------------------+
| Abstract and SPEF                  | 335 pins, 10 SRAMs covered, each corner's  |
|                                    | SPEF equal to the flow's final extraction  |
+------------------------------------+--------------------------------------------+
| Abstract in a test outline         | 335 pins and 369 pin shapes as in the      |
|                                    | block, no open metal                       |
+------------------------------------+--------------------------------------------+
| Abstract against the pin plan      | 333 of 333 signal pins at their planned    |
|                                    | position and layer                         |
+------------------------------------+--------------------------------------------+
| Manifest                           | 17 files, every checksum matches; commit   |
|                                    | cea7f00, database                          |
|                                    | ``build/eco01/pnr/final.odb``              |
+------------------------------------+--------------------------------------------+

To compare the abstract with release 1.1's, release 1.1's abstract was written
after the run from the same build by the view script (``make views-lef
VIEW_PNR=build/pnr VIEWS=... VIEW_WORK=...``), and
``scripts/compare_abstract_pins.py`` compared the two, each pin's shapes and
the obstructions as sorted sets::

    compare_abstract_pins: 335 and 335 pins, 0 differ; 30 and 30 obstruction lines, equal; size equal (SIZE 192.132 BY 128.79 ;); pin order different
    compare_abstract_pins: PASS

The pins are listed in another order, with the supply pins first, because the
ECO's database is read back from a DEF. The script refused a copy of release
1.1's abstract with the first pin's first rectangle moved (``pin cfg_clk
differs``, exit 1) and an empty file (exit 2). The Liberty views of release
1.1 were not written in this run, so the comparison of the timing views
(within 0.15 ps in run 13) was not repeated.

5 DRC over Further Windows
==========================

Sign-off's drc runs the kit's deck on 52 of the die's 260 windows, drawn by
the seed, so the draw at seed 0 need not hold the ECO's cells. After the
release run, ``signoff run signoff/kgrid_eco01.toml -D build=build --only drc
--seed N -j 3`` ran on the same build for seeds 1 to 9, each with its own
``--out``, four and then five side by side (16:12 to 16:54, about 15 minutes
each). ``scripts/drc_windows.py`` placed each clipped window on the grid of
20 x 13 windows by the median centre of its shapes below 2 um, and marked the
windows that hold the six new cells. The new wires run within a few um of
their cells, so a marked window covers most of the changed wiring but not
all of it. The results are given in the table below.

+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| Seed | Windows | New windows | Union so far | Markers    | Rules hit | New cells' windows    | Verdict |
+======+=========+=============+==============+============+===========+=======================+=========+
| 0    | 52      | 52          | 52           | 36,787     | 20        | eco01_0, eco01_1      | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 1    | 52      | 32          | 84           | 36,156     | 20        |                       | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 2    | 52      | 24          | 108          | 36,761     | 18        |                       | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 3    | 52      | 19          | 127          | 36,971     | 20        |                       | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 4    | 52      | 8           | 135          | 36,392     | 19        | eco01_3, eco01_5      | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 5    | 52      | 6           | 141          | 36,998     | 18        | eco01_0, eco01_3,     | PASS    |
|      |         |             |              |            |           | eco01_5               |         |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 6    | 52      | 7           | 148          | 36,401     | 19        | eco01_3               | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 7    | 52      | 5           | 153          | 35,918     | 19        | eco01_1, eco01_3,     | PASS    |
|      |         |             |              |            |           | eco01_5               |         |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 8    | 52      | 3           | 156          | 36,772     | 19        | eco01_0, eco01_4,     | PASS    |
|      |         |             |              |            |           | eco01_5               |         |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+
| 9    | 52      | 8           | 164          | 35,402     | 17        | eco01_2               | PASS    |
+------+---------+-------------+--------------+------------+-----------+-----------------------+---------+

The ten draws checked 164 distinct windows of 260 (63%), and every new cell's
window was drawn at least once; the window of ``eco01_2`` only at seed 9 and
that of ``eco01_4`` only at seed 8. No draw found a marker in a rule outside
the set that stock blocks break. The markers count windows drawn twice in
each draw. The script refused a folder without windows (exit 1), and it
judges nothing: the verdicts are sign-off's.

6 Unchecked and Open
====================

- The run does not measure the time of the same steps on run 12's machine;
  section 1 gives the estimate from runs 12 and 13.
- DRC ran on 164 of the 260 windows over ten draws (section 5); 96 windows
  were never drawn, and a window that holds a new cell need not hold all of
  its new wires.
- The SRAMs are black boxes with typical-only views and a 10% derate, so
  paths through them, power and IR drop are estimates.
- Release 1.1's two-step ECO needed its named retry for DRT-1231 in both
  steps, as in run 12. The ECO 01 route did not need its retry, which is
  still tried only with the error raised on purpose (run 13 record).
- Mutants 4 and 103 of draw 0 survive, as do 14, 16, 25, 26 and 30 of draw 1;
  draw 1 misses the overall bar at 25 of 30 (mutant record, section 3). The
  release judges draw 0.
- Hold inside the block has +5.0 ps at FF. No flat analysis of a top with the
  block's netlist and SPEF was run, so the margin that a top's own parasitics
  and coupling at the ports leave is not known.
