==========================================
Run 10: Release 1.0
==========================================

1 Run
=====

Release 1.0 was made from commit 7d4ec93. In a fresh clone of that commit,
with an empty ``HOME`` and the locked limits beside it, the following ran in
one script without intervention:

1. ``make signoff THREADS=8``: the cell list, synthesis and every stage to
   GDS, ``signoff run signoff/kgrid.toml --record``, and the project's own
   scripts;
2. ``make views THREADS=8``: the hand-off folder and every view check;
3. ``make views-check-bad THREADS=8``, which shows each view check refusing a
   damaged copy, beside ``signoff run signoff/kgrid.toml --release --out
   build/signoff/release -j 8`` on the same build.

The commit holds the design, flow and bench of run 09 (commit a7ccabd) with
these changes: the hand-off view scripts and their checks (``make views``),
the integration notes and run records, and a metered last tile in the
backpressure run, which catches mutant 0 of draw 1 (mutant record, section
3.3). No script on the path from the RTL to the final database changed. The
synthesized netlist and the final DEF are identical to run 09's byte for
byte, so every stage figure equals that of runs 07 to 09.

The timing of the steps is given in the table below (times UTC, 15 cores with
other runs beside it).

+-------------------------------------------+----------------+-----------+--------+
| Step                                      | Time           | Duration  | Result |
+===========================================+================+===========+========+
| ``make signoff THREADS=8``                | 17:10 to 19:46 | 156 min   | pass   |
+-------------------------------------------+----------------+-----------+--------+
| ``make views THREADS=8``                  | 19:46 to 20:06 | 19 min    | pass   |
+-------------------------------------------+----------------+-----------+--------+
| ``signoff run ... --release`` (beside the | 20:06 to 20:29 | 23 min    | pass   |
| next step)                                |                |           |        |
+-------------------------------------------+----------------+-----------+--------+
| ``make views-check-bad THREADS=8``        | 20:06 to 20:34 | 28 min    | pass   |
+-------------------------------------------+----------------+-----------+--------+

2 Stages
========

The flow's figures at each stage are given in the table below, at SS and for
hold also at FF. They are estimated from placement up to global route and
extracted after. They equal those of run 09.

+----------------------+-----------------+------------------+----------+------------+
| Stage                | Setup WNS / TNS | Hold SS / FF     | Overflow | Router     |
|                      |                 |                  |          | violations |
+======================+=================+==================+==========+============+
| Repair and detailed  | +5.3 ps / 0     | +39.2 / +10.0 ps |          |            |
| placement            |                 |                  |          |            |
+----------------------+-----------------+------------------+----------+------------+
| Clock tree, repaired | +1.9 ps / 0     | +32.9 / +11.5 ps |          |            |
+----------------------+-----------------+------------------+----------+------------+
| Global route,        | -6.6 ps /       | +32.0 / +10.3 ps | 0        |            |
| repaired             | -0.05 ns        |                  |          |            |
+----------------------+-----------------+------------------+----------+------------+
| Detailed route       |                 |                  |          | 0          |
+----------------------+-----------------+------------------+----------+------------+
| Finish, extracted    | +15.5 ps / 0    | +25.5 / +3.9 ps  |          | 0          |
+----------------------+-----------------+------------------+----------+------------+
| ECO design step      | +15.5 ps / 0    | +25.5 / +3.9 ps  |          | 0          |
+----------------------+-----------------+------------------+----------+------------+
| ECO hold step (FF    |                 | +8.3 ps at FF    |          | 0          |
| alone)               |                 |                  |          |            |
+----------------------+-----------------+------------------+----------+------------+

The ECO's design step placed the six repeaters of run 09 on the three SRAM
read-data nets with slew misses. Its first detailed route stopped with
DRT-1231 on ``writer.slot_data\[7\]\[6\]_reg/SE``, and the make rule routed
that net again at the second attempt, the named workaround of the run 08
record. The hold step routed the same net again from the start::

    eco: writer.slot_data\[7\]\[6\]_reg/SE had no access point, net scan_en_0_453 is routed again
    eco: 10 nets to route again
    eco: hold before at ff setup WNS 190.6 ps, hold WNS 6.8 ps
    eco: 7 nets to route again
    eco: hold after at ff setup WNS 190.6 ps, hold WNS 8.3 ps

3 Sign-off
==========

``make signoff`` ran ``signoff run signoff/kgrid.toml --record``. With the
locked limits beside the clone, ``lock`` was judged and passed. Its last lines
were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kgrid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run, ``signoff run signoff/kgrid.toml --release`` on the same
build, ended with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kgrid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the top-level bench counts, so the mutants read 28 of 30
overall and 16 of 20 in control logic (80%, bar 70%), and coverage 799 of 799
lines and 313 of 313 branches. The clock-gate bench's catches (100 and 108)
drop out, and mutants 4, 11, 90, 100, 103 and 108 survive. ``record`` compared
17 figures with ``runs/signoff.csv`` as ``make signoff`` wrote it in the
clone, which equals the committed file. Of the 96 figures, the release run's
equal those of ``make signoff`` apart from the control share of the mutants
and the bench's simulation time.

The worst paths of each mode and corner are given in the table below. They
equal those of run 09. Shift and func share their hold paths, because the
scan input pins are timed in both.

+------+--------+---------------------------------------------------------------+
| Mode | Corner | Worst setup and hold                                          |
+======+========+===============================================================+
| func | SS     | Setup +12.6 ps, m_axis_tready to writer.m_axis_tdata[54]_reg. |
|      |        | Hold +25.5 ps, g_lane[1] p5_offset[5] to g_lane[0]            |
|      |        | p6_c1[5]_reg/SI                                               |
+------+--------+---------------------------------------------------------------+
| func | TT     | Setup +131.7 ps, same path. Hold +12.9 ps, same path          |
+------+--------+---------------------------------------------------------------+
| func | FF     | Setup +195.6 ps, m_axis_tready to writer.m_axis_tdata[52]     |
|      |        | _reg. Hold +8.3 ps, g_lane[1] p5_offset[3] to g_lane[0]       |
|      |        | p6_c1[13]_reg/SI                                              |
+------+--------+---------------------------------------------------------------+
| shift| SS     | Setup +4.72 ns, scan_lockup_1_0/Q to loader.tile_count[10]    |
|      |        | _reg/SI. Hold +25.5 ps                                        |
+------+--------+---------------------------------------------------------------+
| shift| TT     | Setup +4.81 ns. Hold +12.9 ps                                 |
+------+--------+---------------------------------------------------------------+
| shift| FF     | Setup +4.86 ns. Hold +8.3 ps                                  |
+------+--------+---------------------------------------------------------------+

The figures of the closure run (run 09) and of this run are compared in the
table below (sign-off, ``build/signoff/full`` of each run). Of the 96
figures of ``report.json``, all but the bench's simulation time are equal.

+-----------------------------+-----------------------------+-----------------------------+
| Figure                      | Run 09                      | Run 10                      |
+=============================+=============================+=============================+
| Setup slack, func SS        | +12.6 ps                    | +12.6 ps                    |
+-----------------------------+-----------------------------+-----------------------------+
| Hold slack, FF / TT / SS    | +8.3 / +12.9 / +25.5 ps     | +8.3 / +12.9 / +25.5 ps     |
+-----------------------------+-----------------------------+-----------------------------+
| Worst pin slew              | 292 ps, 0 pins over         | 292 ps, 0 pins over         |
+-----------------------------+-----------------------------+-----------------------------+
| Clock slew at TT            | 30.5 ps                     | 30.5 ps                     |
+-----------------------------+-----------------------------+-----------------------------+
| Static IR drop, VDD / VSS   | 1.55% / 1.21%               | 1.55% / 1.21%               |
+-----------------------------+-----------------------------+-----------------------------+
| Port-register skew, SS      | 24.3 ps                     | 24.3 ps                     |
+-----------------------------+-----------------------------+-----------------------------+
| Die area (goal 24,745 um2)  | 24,744.7 um2                | 24,744.7 um2                |
+-----------------------------+-----------------------------+-----------------------------+
| Placed cells, utilization   | 66,900, 60.6%               | 66,900, 60.6%               |
+-----------------------------+-----------------------------+-----------------------------+
| Power on the workload, TT   | 90.9 mW                     | 90.9 mW                     |
+-----------------------------+-----------------------------+-----------------------------+
| Mutants caught (draw 0)     | 28 of 30, 18 of 20 (16 by   | 28 of 30, 18 of 20 (16 by   |
|                             | the top-level bench alone)  | the top-level bench alone)  |
+-----------------------------+-----------------------------+-----------------------------+
| Coverage, lines / branches  | 100% / 100%                 | 100% / 100%                 |
+-----------------------------+-----------------------------+-----------------------------+
| Gate simulation             | 24 of 24                    | 24 of 24                    |
+-----------------------------+-----------------------------+-----------------------------+
| Router violations, DRC, LVS | 0, 0, pass                  | 0, 0, pass                  |
+-----------------------------+-----------------------------+-----------------------------+
| Lock                        | not applicable (clone)      | pass                        |
+-----------------------------+-----------------------------+-----------------------------+

4 Own Checks
============

The project's own scripts gave the results below on the final database.

+------------------------------------+---------------------------------------------+
| Script                             | Result                                      |
+====================================+=============================================+
| scripts/scan_sim.py                | PASS, 8 chains of 7,553 flops (chain 0 945, |
|                                    | chains 1 to 7 944 each, the lockup latch on |
|                                    | chain 1), 1,009 shift cycles                |
+------------------------------------+---------------------------------------------+
| tb/kgrid_fourstate_tb.sv (Icarus)  | PASS on RTL and on the synthesized netlist, |
|                                    | 76 samples, STATUS 0x00000000               |
+------------------------------------+---------------------------------------------+
| scripts/audit_cells.py             | PASS, no removed cell in the netlist, the   |
|                                    | 12 stage databases, final.odb and final.def |
+------------------------------------+---------------------------------------------+
| scripts/slvt_share.py              | PASS, 126 of 66,900 cells SLVT (0.2%)       |
+------------------------------------+---------------------------------------------+
| scripts/check_floorplan.py         | PASS, 58.5% utilization of cells, taps and  |
|                                    | macros, 8 chains (945 and 7 x 944 flops)    |
+------------------------------------+---------------------------------------------+
| scripts/clock_skew.tcl (with SPEF) | PASS, mean arrivals 8.6 ps apart at SS and  |
|                                    | 5.5 ps at FF (limit 30 ps)                  |
+------------------------------------+---------------------------------------------+

5 Views
=======

``make views`` built the hand-off folder ``build/handoff/`` from the final
database in 19 minutes and ran every view check on it. The manifest lists 17
files with their checksums. The results are given in the table below. The
check report ``kgrid_view_checks.rpt`` equals that of the views of run 08
(runs 08 views record) line for line, apart from times.

+------------------------------------+--------------------------------------------+
| Check                              | Run 10                                     |
+====================================+============================================+
| Register clock pins without a      | 0 of 7,564 in every mode and corner; in    |
| rising edge in the model sessions  | shift, 7,553 of 7,553 SE pins held at 1    |
+------------------------------------+--------------------------------------------+
| Each Liberty read alone            | 6 of 6 pass, 333 signal and 2 supply pins  |
+------------------------------------+--------------------------------------------+
| Corner order of clock-to-output    | pass in func and shift, 114 clocked        |
|                                    | outputs each (m_axis_tvalid 382.9, 281.4   |
|                                    | and 222.7 ps at SS, TT and FF)             |
+------------------------------------+--------------------------------------------+
| Port figures against flat timing,  | 634 (func) and 636 (shift) at each corner, |
| without derates, bound 5 ps        | all within 1.0 ps                          |
+------------------------------------+--------------------------------------------+
| Netlist                            | links with 66,910 instances, 333 ports     |
+------------------------------------+--------------------------------------------+
| Abstract and SPEF                  | 335 pins, 10 SRAMs covered, each corner's  |
|                                    | SPEF equal to the flow's final extraction  |
+------------------------------------+--------------------------------------------+
| Abstract in a test outline         | 335 pins and 369 pin shapes as in the      |
|                                    | block, M1 to M9 covered 100%, no open      |
|                                    | metal                                      |
+------------------------------------+--------------------------------------------+
| Manifest                           | 17 files, every checksum matches           |
+------------------------------------+--------------------------------------------+

``make views-check-bad`` built a damaged copy of the views and ran each
check on it. Every check refused its copy with the expected finding, as given
in the table below, and the target ended with ``views-check-bad: every check
refused its copy``.

+------------------------------+------------------------------------------------+
| Check                        | Finding on the damaged copy                    |
+==============================+================================================+
| Liberty read alone (func TT, | ``pin s_axis_tlast is not in the abstract``    |
| shift SS)                    |                                                |
+------------------------------+------------------------------------------------+
| Timing against flat (func    | port figures beyond 5 ps, among them the       |
| FF, shift TT)                | ``m_axis_tready`` input hold in shift TT       |
+------------------------------+------------------------------------------------+
| Netlist                      | 1 physical-only instance, 333 ports against    |
|                              | 332 signal pins of the abstract                |
+------------------------------+------------------------------------------------+
| Abstract and SPEF            | no pin ``s_axis_tlast``, M4 left open, the SS  |
|                              | SPEF differs from the final SPEF               |
+------------------------------+------------------------------------------------+
| Abstract in a test outline   | no pin ``s_axis_tlast``, ``m_axis_tvalid``     |
|                              | moved, M4 of the block left open               |
+------------------------------+------------------------------------------------+
| Manifest                     | a listed file missing, a checksum that does    |
|                              | not match, an unlisted file                    |
+------------------------------+------------------------------------------------+
| Shift model session          | with ``scan_en`` held on the port, register    |
|                              | clock pins without a rising edge               |
+------------------------------+------------------------------------------------+

6 Unchecked
===========

- DRC ran on the 52 of 260 windows that the command draws at seed 0. Nine
  draws on the identical databases of runs 08 and 09 cover 156 windows
  (DRC windows record).
- The SRAMs are black boxes with typical-only views and a 10% derate, so
  paths through them, power and IR drop are estimates.
- The ECO needed its named retry (section 2).
- Mutants 4 and 103 of draw 0 survive, as do 14, 16, 25, 26 and 30 of draw 1;
  draw 1 misses the overall bar at 25 of 30 (mutant record, section 3). The
  release judges draw 0.
- The Liberty views are written without derates. With the derates, they are
  optimistic by up to 42 ps on input setup (integration notes, section 7.4).

The layout picture ``runs/kgrid_routed.png`` is drawn by ``flow/picture.tcl``
from this run's ``final.odb``.
