==========================================
Run 07: make signoff from a Clean Checkout
==========================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone with an empty ``HOME``. The
clone was made at commit 7b74310 and moved forward to commit 8617205 before
its ECO stage, because the first two ECO attempts stopped (section 3). The
commits in between change only ``flow/eco.tcl``, ``flow/route.mk`` and
``.ci/run``, so every stage before the ECO ran the scripts of 8617205. The
run rebuilt the cell list, synthesis and every stage to GDS, ran
``signoff run signoff/kgrid.toml --record`` and then the project's own
scripts. From the ECO restart to the end it took 75 minutes.

A second build of the same commit in another folder gave the same stage
figures up to global route, line for line.

The changes since run 05 are the loader's discard after a framing error
(DR-13, RTL frozen at b744e0e), M5 and M6 macro grids over the SRAMs with the
core M7 straps at 10.8 um, a buffer for each clock register more than 40 um
from its driver, and the ECO in two steps.

2 Stages
========

The flow's figures at each stage are given in the table below, at SS and for
hold also at FF. They are estimated from placement up to global route and
extracted after.

+----------------------+-----------------+------------------+----------+------------+------------+
| Stage                | Setup WNS / TNS | Hold SS / FF     | Overflow | Router     | Area (um2) |
|                      |                 |                  |          | violations |            |
+======================+=================+==================+==========+============+============+
| Repair and detailed  | +5.3 ps / 0     | +39.2 / +10.0 ps |          |            | 14,114     |
| placement            |                 |                  |          |            |            |
+----------------------+-----------------+------------------+----------+------------+------------+
| Clock tree, repaired | +1.9 ps / 0     | +32.9 / +11.5 ps |          |            | 14,576     |
+----------------------+-----------------+------------------+----------+------------+------------+
| Global route,        | -6.6 ps /       | +32.0 / +10.3 ps | 0        |            |            |
| repaired             | -0.05 ns        |                  |          |            |            |
+----------------------+-----------------+------------------+----------+------------+------------+
| Detailed route       |                 |                  |          | 0, in 40   |            |
|                      |                 |                  |          | min        |            |
+----------------------+-----------------+------------------+----------+------------+------------+
| Finish, extracted    | +15.5 ps / 0    | +25.5 / +3.9 ps  |          | 0          | 14,584     |
+----------------------+-----------------+------------------+----------+------------+------------+
| ECO design step      | +15.5 ps / 0    | +25.5 / +3.9 ps  |          | 0          |            |
+----------------------+-----------------+------------------+----------+------------+------------+
| ECO hold step (FF    |                 | +8.3 ps at FF    |          | 0          |            |
| alone)               |                 |                  |          |            |            |
+----------------------+-----------------+------------------+----------+------------+------------+

The tree step buffered two far clock registers::

    cts: g_lane\[1\].lane_unit.p8_last_reg on clknet_leaf_28_g_lane\[1\].clock_gate.gated_clk gets far_clock_buffer_0
    cts: sample_buffer.read_set_q\[3\]_reg on clknet_leaf_93_core_clk_regs gets far_clock_buffer_1

Global routing ended without overflow. The last lines of its congestion
report are::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              276241        146994           53.21%             0 /  0 /  0
    M5              536246         59159           11.03%             0 /  0 /  0
    M6              441546         46569           10.55%             0 /  0 /  0
    M7              461687          5753            1.25%             0 /  0 /  0
    Total         31634111        600186            1.90%             0 /  0 /  0

3 ECO
=====

The design step read the finish stage's SPEF with SS and FF loaded and found
three nets with slew misses, the SRAM read data that runs about 125 um from
its multiplexer to the lanes::

    eco: sample_rd_data[41]      2 failing loads, 123.8 um, 2 buffers
    eco: sample_rd_data[40]      1 failing loads, 125.3 um, 2 buffers
    eco: sample_rd_data[169]     2 failing loads, 125.7 um, 2 buffers

In the first build of the same commit in another folder, the step placed no
repeater, because ``insert_buffer`` appends a number to the given name, and
the fix (af75853) was in place before this run reached its ECO. This run's
first attempt then stopped in detailed routing with ``[ERROR DRT-1231] Pin
writer.slot_data\[7\]\[6\]_reg/SE does not have access point``, on a
scan-enable net that the ECO had not changed. A retry inside the session
(8fcdd77) could not name the pin, because the error carries only its number
and the log is written out only when the session ends. The make rule now
takes the pin from the finished log and runs the step again with that net's
wires destroyed as well (8617205). That third attempt routed clean, and the
hold step, which reads the same list of pins, did too.

The hold step runs with FF alone. Run 05's hold miss from ``scan_in[1]`` came
from the port budget's reference register, which a session with several
corners chooses from all of them. On run 05's database with sign-off's SPEF,
a session with FF alone read -4.2 ps on that path (sign-off: -3.6 ps), while
one with SS and FF read +13.7 ps. The pin slew misses of run 05 had a second
cause: ``repair_design`` estimates every wire and ignores the SPEF (EST-0027),
so it found 4 of the 31 misses that the same SPEF showed. The ECO now finds
the misses itself from the extracted timing.

4 Sign-off
==========

``signoff run`` judged the database. Every check passed except ir, slack,
clocks and electrical, and each of those failed only on its pending row,
under which nothing failed any more::

    fail pending/hold/*: nothing fails under the pending row kgrid:slack:hold/*: remove the row
    SIGNOFF FAIL kgrid (not signed off): 23 passed; failed: ir, slack, clocks, electrical

The rows were removed in f32bac0, and ``signoff run --record`` was run again
on the same database from the main checkout (``-D build=``), where ``lock``
can compare with the locked limits. Its verdict is given in section 6.

The worst paths of each mode and corner are given in the table below. Shift
and func share their hold paths, because the scan input pins are timed in both.

+------+--------+---------------------------------------------------------------+
| Mode | Corner | Worst setup and hold                                          |
+======+========+===============================================================+
| func | SS     | Setup +12.6 ps, m_axis_tready to writer.m_axis_tdata[54]_reg. |
|      |        | Hold +25.5 ps, g_lane[1] p5_offset[5] to g_lane[0]            |
|      |        | p6_c1[5]_reg/SI                                               |
+------+--------+---------------------------------------------------------------+
| func | TT     | Setup +131.7 ps, same path. Hold +12.9 ps, same path          |
+------+--------+---------------------------------------------------------------+
| func | FF     | Setup +195.6 ps. Hold +8.3 ps, g_lane[1] p5_offset[3] to      |
|      |        | g_lane[0] p6_c1[13]_reg/SI                                    |
+------+--------+---------------------------------------------------------------+
| shift| SS     | Setup +4.72 ns, scan_lockup_1_0/Q to loader.tile_count[10]    |
|      |        | _reg/SI. Hold +25.5 ps                                        |
+------+--------+---------------------------------------------------------------+
| shift| TT     | Setup +4.81 ns. Hold +12.9 ps                                 |
+------+--------+---------------------------------------------------------------+
| shift| FF     | Setup +4.86 ns. Hold +8.3 ps                                  |
+------+--------+---------------------------------------------------------------+

The figures before and after are compared in the table below (sign-off,
``build/signoff/full`` of each run).

+-----------------------------+-----------------------------+-----------------------------+
| Figure                      | Run 05                      | Run 07                      |
+=============================+=============================+=============================+
| Setup slack, func SS        | +13.5 ps                    | +12.6 ps                    |
+-----------------------------+-----------------------------+-----------------------------+
| Hold slack, FF / TT         | -3.6 / -2.2 ps              | +8.3 / +12.9 ps             |
+-----------------------------+-----------------------------+-----------------------------+
| Pins over the slew limit    | 30 to 33 (worst 374 ps)     | 0 (worst 292 ps)            |
+-----------------------------+-----------------------------+-----------------------------+
| Clock slew at TT            | 72.1 ps                     | 30.5 ps                     |
+-----------------------------+-----------------------------+-----------------------------+
| Static IR drop, VDD / VSS   | 2.54% / 2.45%               | 1.55% / 1.21%               |
+-----------------------------+-----------------------------+-----------------------------+
| Port-register skew, SS      | 39.3 ps                     | 24.3 ps                     |
+-----------------------------+-----------------------------+-----------------------------+
| Placed cells, cell area     | 67,044, 8,702.7 um2         | 66,900, 8,694.4 um2         |
+-----------------------------+-----------------------------+-----------------------------+
| Utilization                 | 60.7%                       | 60.6%                       |
+-----------------------------+-----------------------------+-----------------------------+
| Power on the workload, TT   | 91.0 mW                     | 90.9 mW                     |
+-----------------------------+-----------------------------+-----------------------------+
| Router violations, DRC, LVS | 0, 0, pass                  | 0, 0, pass                  |
+-----------------------------+-----------------------------+-----------------------------+

The worst drop now lies 10.9 mV below VDD at ``bin_directory.g_set[1]``, where
it was 17.8 mV. DRC ran the deck's 258 rules on 52 of 260 windows, and 36,780
markers lay in 19 rules that stock blocks break too. LVS traced the GDS's
metal and vias to the cells' pins (the kit has no LVS deck), with 0 shorts and
0 of 67,679 nets open. Equivalence proved 7,553 registers and 108 outputs
against the synthesized netlist with ``scan_en`` at 0. Gate simulation passed
the twelve runs on both netlists, coverage is 100% of 799 lines and 313
branches, and 28 of 30 mutants (16 of 20 in control logic) were caught.

5 Own Checks
============

The project's own scripts gave the results below on the final database.

+------------------------------------+---------------------------------------------+
| Script                             | Result                                      |
+====================================+=============================================+
| scripts/scan_sim.py                | PASS, 8 chains of 944 flops (7,553 with the |
|                                    | lockup latch), 1,009 shift cycles           |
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
|                                    | macros, 8 chains of 944 flops               |
+------------------------------------+---------------------------------------------+
| scripts/clock_skew.tcl (with SPEF) | PASS, mean arrivals 8.6 ps apart at SS and  |
|                                    | 5.5 ps at FF (limit 30 ps)                  |
+------------------------------------+---------------------------------------------+

6 Recorded Run
==============

``signoff run signoff/kgrid.toml --record -D build=<run 07's build folder>``
ran from the main checkout on commit f32bac0, which has no pending row, in 18
minutes at ``-j 12``. It wrote 15 figures to ``runs/signoff.csv`` and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  clocks       16 of 16 items passed, 756 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1087 s
    SIGNOFF PASS kgrid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The not applicable checks have no entry in this configuration (frozen,
rebuilt, levels, faults), no rules in the kit (antenna), or record the figures
without comparing them (record).

``make views`` then built the hand-off views from the same database and
checked them. The abstract has 335 pins and covers the 10 SRAMs, each Liberty
view loads alone with 333 signal and 2 supply pins, the netlist links with
66,910 instances, and the clock-to-output of ``m_axis_tvalid`` is 382.9 ps at
SS, 281.4 ps at TT and 222.7 ps at FF.

``make signoff`` was then run once more in the same clone on commit 353c77a.
Every stage was up to date, so it ran only the command and the own scripts.
It ended ``SIGNOFF PASS kgrid: 27 passed`` (lock is not applicable in a clone
without the locked limits beside it), every own script passed, and make
exited 0.

The layout picture of the routed block is ``runs/kgrid_routed.png``, drawn by
``flow/picture.tcl`` from this run's ``final.odb``.
