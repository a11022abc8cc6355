==========================================
Run 09: make signoff at One Commit
==========================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of commit a7ccabd with an
empty ``HOME``, from start to end without intervention. The commit holds the
locked limits with the die area goal, the testbench and specification changes
of the reset, discard, gate and arbitration cases, and the ECO's router
workaround with its reason. The run rebuilt the cell list, synthesis and every
stage to GDS, ran ``signoff run signoff/kgrid.toml --record`` and then the
project's own scripts. It took 167 minutes, beside other runs on the 15
cores.

The flow scripts are those of run 08 except for comments. The synthesized
netlist, the finished DEF and the final DEF are identical to run 08's, byte
for byte, and every stage figure below equals that of runs 07 and 08.

2 Stages
========

The flow's figures at each stage are given in the table below, at SS and for
hold also at FF. They are estimated from placement up to global route and
extracted after.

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

3 ECO
=====

The design step found the three slew misses of runs 07 and 08 on the SRAM
read data and placed six repeaters. Its first detailed route stopped with
DRT-1231 on ``writer.slot_data\[7\]\[6\]_reg/SE``, as in run 08, and the make
rule routed that net again from its access points at the second attempt
(run 08 record, section 2, gives the cause). The hold step read the same list
of pins, routed that net again from the start and needed no retry::

    [ERROR DRT-1231] Pin writer.slot_data\[7\]\[6\]_reg/SE does not have access point
    eco: writer.slot_data\[7\]\[6\]_reg/SE had no access point, net scan_en_0_453 is routed again
    eco: 10 nets to route again
    eco: design after at ss setup WNS 15.5 ps, hold WNS 25.5 ps
    eco: hold before at ff setup WNS 190.6 ps, hold WNS 6.8 ps
    eco: 7 nets to route again
    eco: hold after at ff setup WNS 190.6 ps, hold WNS 8.3 ps

4 Sign-off
==========

``signoff run`` judged the database in the clone, where ``lock`` is not
applicable, because the locked limits are not beside a clone. Its last lines
were::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kgrid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goal reads ``die_area_um2 | 24745 (at most 24745)``, with a die of
192.132 x 128.790 um (24,744.7 um2). The mutants check read::

    all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    note: control: 80.0% by the design's own bench alone, which is what binds at a release

Of the 96 figures of ``report.json``, all but two equal those of run 08: the
control share of the mutants (90% against 80%, from the clock-gate bench) and
the bench's simulation time.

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

The figures of run 07 and of this run are compared in the table below (sign-off,
``build/signoff/full`` of each run).

+-----------------------------+-----------------------------+-----------------------------+
| Figure                      | Run 07                      | Run 09                      |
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
| Die area (goal 24,745 um2)  | not judged                  | 24,744.7 um2                |
+-----------------------------+-----------------------------+-----------------------------+
| Placed cells, utilization   | 66,900, 60.6%               | 66,900, 60.6%               |
+-----------------------------+-----------------------------+-----------------------------+
| Power on the workload, TT   | 90.9 mW                     | 90.9 mW                     |
+-----------------------------+-----------------------------+-----------------------------+
| Mutants caught (draw 0)     | 28 of 30, 16 of 20          | 28 of 30, 18 of 20 (16 by   |
|                             |                             | the top-level bench alone)  |
+-----------------------------+-----------------------------+-----------------------------+
| Gate simulation             | 24 of 24                    | 24 of 24                    |
+-----------------------------+-----------------------------+-----------------------------+
| Router violations, DRC, LVS | 0, 0, pass                  | 0, 0, pass                  |
+-----------------------------+-----------------------------+-----------------------------+

Coverage stays at 100% of 799 lines and 313 branches by the top-level bench
alone. The throughput figure is 100.5% on the workload run.

5 Own Checks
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

Earlier records gave the chains as eight of 944 flops. The scan simulation
prints each chain, and chain 0 holds 945.

6 Unchecked
===========

- DRC ran on the 52 of 260 windows that the command draws at seed 0. Three
  further seeds on run 08's identical database bring the union to the count
  given in the DRC record (``runs/r08_drc_windows.rst``).
- The SRAMs are black boxes with typical-only views and a 10% derate, so
  paths through them, power and IR drop are estimates.
- The ECO needed its named retry (section 3). A first-attempt ECO route is not
  reached while the router keeps the limitation described in the run 08 record.
- The hand-off views were not built in this run.

The layout picture ``runs/kgrid_routed.png`` is drawn by ``flow/picture.tcl``
from this run's ``final.odb``.
