====================
Run 16: Release 1.3
====================

1 Run
=====

Release 1.3 was made from commit 48ebec4. It is release 1.2 (commit cea7f00)
with ECO 02, which mends STATUS.BUSY at the hand-over of a tile and
QUEUE_LEVEL in a core reset on release 1.2's routed layout (run 15 record).
In a fresh clone of that commit, with an empty ``HOME``, a build folder that
began empty and the locked limits beside the clone, the following ran without
intervention from one script:

1. ``make signoff THREADS=8``: the cell list, release 1.1's synthesis with the
   syntheses of both patched copies beside it, every stage of release 1.1 to
   GDS, then side by side ``signoff run signoff/kgrid.toml --record`` with the
   project's scripts on release 1.1's layout, ECO 01 from release 1.1's final
   database to its GDS with ``signoff run signoff/kgrid_eco01.toml --record``
   and the project's scripts and bad cases, and ECO 02 from ECO 01's final
   database to its GDS with ``signoff run signoff/kgrid_eco02.toml --record``
   and the project's scripts and bad cases;
2. ``make views-check-bad THREADS=6``, whose prerequisite is the whole of
   ``make views`` (the hand-off folder from ECO 02's layout and every view
   check), and which then shows each view check refusing a damaged copy; the
   script started it beside step 1 once ECO 02's sign-off folder existed,
   which is after its GDS was written;
3. ``signoff run signoff/kgrid_eco02.toml --release --out
   build/signoff/release_eco02 -j 8 -D build=build`` on the same build, once
   step 1 had ended and written ``runs/signoff.csv``.

The commit holds every file that builds release 1.1 as in commit 5f401ba
(``signoff lock`` holds ``rtl/``, ``tb/`` and ``constraints/`` to it), the
patches of ECO 01 and ECO 02, the functional ECO template and scripts, and
the run records up to run 15's first form. The commits after it add records,
the README and the integration notes' figures, change one help string of
``scripts/def_splice.py``, and take an unused branch out of the patch
finder's new point type. The patch finder of the later commit gave patches
equal byte for byte to this run's for both ECOs, so no build output changes.

The times of the steps are given in the table below (times UTC, 15 cores,
pinned thread counts as given). They are read from the script's log and the
times of the files that each step wrote.

+------------------------------------------------+-----------------------+----------+--------+
| Step                                           | Time                  | Duration | Result |
+================================================+=======================+==========+========+
| ``make signoff THREADS=8``                     | 01:53:05 to 04:11:39  | 138.6 min| pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which the cell list and the three           | 01:53:05 to 01:54:15  | 1.2 min  | pass   |
| syntheses                                      |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which floorplan to global route             | 01:54:15 to 02:10:49  | 16.6 min | pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which detailed routing                      | 02:10:49 to 02:47:45  | 36.9 min | pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which finish, the two-step ECO of release   | 02:47:45 to 03:39:13  | 51.5 min | pass   |
| 1.1 (design step to 03:20:44) and release      |                       |          |        |
| 1.1's GDS                                      |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which release 1.1's ``signoff run           | 03:39:13 to 03:51:07  | 11.9 min | pass,  |
| signoff/kgrid.toml --record``                  |                       |          | 28     |
+------------------------------------------------+-----------------------+----------+--------+
| of which ECO 01 to its GDS                     | 03:39:19 to 03:45:13  | 5.9 min  | pass   |
+------------------------------------------------+-----------------------+----------+--------+
| of which ECO 01's ``signoff run --record``     | 03:45:13 to 04:01:36  | 16.4 min | pass,  |
|                                                |                       |          | 29     |
+------------------------------------------------+-----------------------+----------+--------+
| of which ECO 02 to its GDS (route of the       | 03:45:13 to 03:51:20  | 6.1 min  | pass   |
| changed nets 69 s)                             |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| of which ECO 02's ``signoff run --record``     | 03:51:20 to 04:08:22  | 17.0 min | pass,  |
|                                                |                       |          | 29     |
+------------------------------------------------+-----------------------+----------+--------+
| of which the project's scripts and bad cases   | to 04:11:39           |          | pass   |
| on the three layouts                           |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| ``make views-check-bad THREADS=6``, with all   | 03:51:36 to 04:08:05  | 16.5 min | pass   |
| of ``make views`` first                        |                       |          |        |
+------------------------------------------------+-----------------------+----------+--------+
| ``signoff run signoff/kgrid_eco02.toml         | 04:11:39 to 04:23:30  | 11.9 min | pass,  |
| --release``                                    |                       |          | 30     |
+------------------------------------------------+-----------------------+----------+--------+

From the start of ``make signoff`` to the end of the release bars the run took
150.4 minutes, within the six hours of one working session. A CI run,
``.ci/run`` in a clean clone of 48ebec4 with an empty ``HOME`` and
``THREADS=4``, ran beside step 1 and passed in 1,118 s.

2 Release 1.1 and ECO 01 in This Run
====================================

Release 1.1's stages repeated runs 12 and 14. The ECO's design step again
buffered ``sample_rd_data[39]`` with two repeaters and needed its named
retry for DRT-1231 on the same pin, in both steps::

    eco: loader.tile_count\[8\]_reg/SE had no access point, net scan_en_0_128 is routed again
    eco: 4 nets to route again

``signoff run signoff/kgrid.toml --record`` gave SIGNOFF PASS with 28
passed, and ``signoff/kgrid_eco01.toml --record`` SIGNOFF PASS with 29. ECO
01's patch, places and route were those of runs 13 and 14: six AND2 cells,
18 nets, no DRT-1231. The project's scripts and bad cases passed on both
layouts. The recorded figures of both configurations that ``runs/signoff.csv``
holds equal runs 12 to 14 (the file is compared in section 3).

3 ECO 02 in This Run
====================

The patch finder found the patch of run 15, and the new cells took the same
places. The route of the 10 nets took 46 s, and the routed DEF is byte for
byte run 15's, as is the final DEF::

    eco02: 3 cells added, 0 gates removed, -6 instances more in all
    eco02: route took 46 s in attempt 1
    eco02: 0 router violations
    eco02: 0 of 10 routed nets open

``signoff run signoff/kgrid_eco02.toml --record`` ended with::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS kgrid_eco02: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``signoff run signoff/kgrid_eco02.toml --release`` with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  frozen       6 of 6 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  rtl          6 of 6 items passed, 487 s
    PASS  drc          3 of 3 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 696 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kgrid_eco02: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the top-level bench counts: the mutants read 28 of 30
overall and 16 of 20 in control logic, with survivors 4, 11, 90, 100, 103 and
108 as in release 1.2, and coverage is 799 of 799 lines and 313 of 313
branches. The three recorded runs wrote ``runs/signoff.csv`` in the clone,
which afterwards equalled the committed file with run 15's lines byte for
byte.

The figures of the release, from this run's ``report.json``, are given in the
table below. Each equals run 15's.

+------------------------------------+------------------------------------------+
| Figure                             | Release 1.3 (ECO 02)                     |
+====================================+==========================================+
| Setup slack, func SS / TT / FF     | +11.5 / +139.1 / +192.1 ps               |
+------------------------------------+------------------------------------------+
| Hold slack, FF / TT / SS           | +4.5 / +8.8 / +13.3 ps (``scan_in[4]``   |
|                                    | to its first flop)                       |
+------------------------------------+------------------------------------------+
| Port-register skew, SS             | 14.5 ps (core_clk), 9.0 ps (cfg_clk)     |
+------------------------------------+------------------------------------------+
| Clock slew at TT                   | 36.4 ps                                  |
+------------------------------------+------------------------------------------+
| Worst pin slew                     | 308 ps at SS (limit 320 ps)              |
+------------------------------------+------------------------------------------+
| Placed cells, utilization          | 66,593, 60.5%                            |
+------------------------------------+------------------------------------------+
| Wire length, vias                  | 350,480 um, 679,590                      |
+------------------------------------+------------------------------------------+
| Power on the workload, TT          | 90.9 mW                                  |
+------------------------------------+------------------------------------------+
| Static IR drop, VDD / VSS          | 1.55% / 1.21%                            |
+------------------------------------+------------------------------------------+
| Frozen: added, moved, removed,     | 3, 0, 0, 0, 10 (goals: at most 3, 0, 10) |
| resized, nets routed again         |                                          |
+------------------------------------+------------------------------------------+
| DRC                                | 0 violations, 36,792 stock markers in 52 |
|                                    | windows                                  |
+------------------------------------+------------------------------------------+

The project's scripts on ECO 02's layout passed: four-state reset simulation
of the patched RTL and its netlist, scan shift simulation of 8 chains of
7,553 flops, clock skew with mean arrivals 16.4 ps apart at SS, the audit of
the patched synthesis and of every ECO database, 149 SLVT cells of 66,593
(0.2%), the floorplan check with 333 of 333 pins on plan, and 570 of 570
clock nets on CLOCK_2S. The patch finder refused ECO 01's own synthesis, and
the route's identity check refused a copy with one held wire moved.

4 Views
=======

``make views-check-bad`` wrote the hand-off folder from ECO 02's layout and
passed every view check, then saw every check refuse its damaged copy::

    views-check-bad: every check refused its copy

After the run, ``flow/eco_picture.tcl`` drew this run's final database
byte for byte as ``runs/kgrid_eco02.png`` (run 15). The abstract and the
timing views of ECO 01's layout were written from the same build into a
folder of their own for the comparison in section 5.

5 After the Run
===============

The abstract of release 1.3 was compared with release 1.2's, written from
ECO 01's layout of the same build by the same view script, with
``scripts/compare_abstract_pins.py``::

    compare_abstract_pins: 335 and 335 pins, 0 differ; 30 and 30 obstruction lines, equal; size equal (SIZE 192.132 BY 128.79 ;); pin order equal
    compare_abstract_pins: PASS

The Liberty views of both layouts were compared table by table, each table
named by its pin, related pin, timing type and kind. Both have the same 1,280
tables (1,284 in shift), and only the four constraint tables of
``core_rst_n`` against ``cfg_clk`` differ by more than 0.2 ps, as given in the
table below for func SS. The new path from ``core_rst_n`` through ``net625``
to the STATUS read data lies there. This comparison was made by a short
script outside the repository and is not one of the project's checks.

+---------------------------------------------+-------------+-------------+
| Table of ``core_rst_n``, func SS            | Release 1.2 | Release 1.3 |
+=============================================+=============+=============+
| Setup to cfg_clk, rise (first entry)        | 142.78 ps   | 140.90 ps   |
+---------------------------------------------+-------------+-------------+
| Setup to cfg_clk, fall (first entry)        | 125.09 ps   | 123.44 ps   |
+---------------------------------------------+-------------+-------------+
| Hold to cfg_clk, rise (first entry)         | 179.59 ps   | 180.38 ps   |
+---------------------------------------------+-------------+-------------+
| Hold to cfg_clk, fall (first entry)         | 194.65 ps   | 195.24 ps   |
+---------------------------------------------+-------------+-------------+

The largest difference of any table in the six views is 1.9 ps, in the setup
table of ``core_rst_n`` at SS.

``signoff run signoff/kgrid_eco01.toml --release`` on release 1.2's database
of the same build, from 04:24:18 to 04:38:22, gave SIGNOFF PASS with 30
passed, so release 1.2 still meets the release bars as built at 48ebec4.

6 Not Done and Open
===================

- Release 1.1's own ECO still needs its named DRT-1231 retry, in both steps,
  on the same pin. Neither functional ECO needed the retry of its route.
- DRC at the sign-off's seed 0 covers 52 windows. On run 15's layout, which
  this run's equals, six draws covered 141 windows with the windows of all
  three new cells among them (run 15 record).
- The machine of this run was not the machine of runs 12 and 13, so no time
  of this run applies to theirs.
