==========================================
Run 05: Routed Block and Whole Sign-off
==========================================

1 Run
=====

``make gds`` rebuilt the layout from the repaired placement on commit 81f7b07
(the scan-enable names of 94249cf, port buffers, and an SRAM clock buffer
among each leaf's registers), with 8 threads, in 51 minutes. The scripts that
made it are the committed ones, and the frozen outline of the next commits
equals the one this run computed. ``signoff run signoff/kgrid.toml --record``
then judged every check in 17 minutes at ``-j 12``, and the project's own
scripts ran on the same database.

2 Stages
========

The figures of each stage are given in the table below, at SS, and hold also
at FF, estimated from placement up to global route and extracted after.

+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Stage                | Setup WNS / TNS   | Hold SS / FF     | Overflow | Router violations | Area (um2)  |
+======================+===================+==================+==========+===================+=============+
| Repair and detailed  | +2.5 ps / 0       | +38.4 / +10.4 ps |          |                   | 14,104      |
| placement            |                   |                  |          |                   |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Clock tree, repaired | +2.7 ps / 0       | +23.4 / +3.5 ps  |          |                   |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Global route,        | -7.4 ps / -0.06   | +18.9 / +11.4 ps | 0        |                   |             |
| repaired             | ns                |                  |          |                   |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Detailed route       |                   |                  |          | 16,697 to 0 in    |             |
|                      |                   |                  |          | 1,945 s           |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Finish, extracted    | +13.5 ps / 0      | +23.1 / +6.2 ps  |          | 0                 | 14,593      |
+----------------------+-------------------+------------------+----------+-------------------+-------------+

3 Sign-off
==========

The verdict was SIGNOFF FAIL with 23 checks passed. The main figures of the
run are given in the table below (all from ``build/signoff/full-r05``, also in
``runs/signoff.csv``).

+-----------------------------+---------------------------+----------------------+
| Figure                      | Result                    | Bar                  |
+=============================+===========================+======================+
| Setup slack, func SS        | +13.5 ps                  | >= 0                 |
+-----------------------------+---------------------------+----------------------+
| Hold slack, func and shift  | -3.6 ps (FF), -2.2 ps     | >= 0                 |
|                             | (TT), +2.4 ps (SS)        |                      |
+-----------------------------+---------------------------+----------------------+
| Placed cells, cell area     | 67,044, 8,702.7 um2       |                      |
+-----------------------------+---------------------------+----------------------+
| Utilization                 | 60.7%                     |                      |
+-----------------------------+---------------------------+----------------------+
| Clock latency, skew         | 296 ps, 66.9 ps           |                      |
+-----------------------------+---------------------------+----------------------+
| Port-register skew          | 39.3 ps                   | 47.2 ps              |
+-----------------------------+---------------------------+----------------------+
| Clock slew at TT            | 72.1 ps (1 of 7,553 pins) | 60 ps                |
+-----------------------------+---------------------------+----------------------+
| Power on the workload, TT   | 91.0 mW                   |                      |
+-----------------------------+---------------------------+----------------------+
| Static IR drop              | 2.54% VDD, 2.45% VSS      | 2%                   |
+-----------------------------+---------------------------+----------------------+
| DRC, LVS, routing           | 0, pass, 0 violations     | 0                    |
+-----------------------------+---------------------------+----------------------+

Equivalence, rtl, gatesim (24 runs on the synthesized and the final netlist),
crossings, power, parasitics, placement, macros, grid, routing, DRC, LVS,
corners, sdc, constrained, exceptions, bench, coverage and mutants passed.
DRC ran on 52 of 260 windows; 28,168 markers lay in 17 rules that stock
blocks break too.

The misses are given below with their causes. Each stands in
``signoff/pending``.

+-------------+----------------------------------------------+-----------------------------------------------+
| Check       | What failed                                  | Cause and next step                           |
+=============+==============================================+===============================================+
| structure   | The lockup latch, s_axil_bresp[0] and        | Each is intended and is now listed under      |
|             | s_axil_rresp[0] constant, 11 unused address  | ``[[allow]]`` with its reason.                |
|             | and data bits                                |                                               |
+-------------+----------------------------------------------+-----------------------------------------------+
| slack       | Hold -3.6 ps at FF, -2.2 ps at TT, from      | The flow repairs hold at SS and FF only, and  |
|             | scan_in[1] to axil.kernel_coeff[853]_reg/SI  | its FF view of this port path read +6.2 ps.   |
|             |                                              | The ECO stage adds the hold buffer.           |
+-------------+----------------------------------------------+-----------------------------------------------+
| electrical  | 30 to 33 pins with slew up to 374 ps against | Long nets that placement estimates did not    |
|             | 320 ps in each corner                        | show. The ECO stage's repair_design.          |
+-------------+----------------------------------------------+-----------------------------------------------+
| clocks      | 72.1 ps clock slew at TT on                  | One leaf net too long for its buffer.         |
|             | loader.tile_count[7]_reg/CLK                 |                                               |
+-------------+----------------------------------------------+-----------------------------------------------+
| ir          | 17.8 mV (2.54%) on VDD and 17.1 mV (2.45%)   | The worst points lie at the two bin-directory |
|             | on VSS, fed from the 18 M9 pin shapes        | macros in the middle band, whose M4 supply    |
|             |                                              | pins meet only the core's M5 straps. The grid |
|             |                                              | needs denser straps there, which means a new  |
|             |                                              | run from the power grid stage.                |
+-------------+----------------------------------------------+-----------------------------------------------+

4 Own Checks
============

The project's own scripts gave the results below on the same database.

+------------------------------------+---------------------------------------------+
| Script                             | Result                                      |
+====================================+=============================================+
| scripts/scan_sim.py                | PASS, 8 chains of 944 flops (7,552), 1,008  |
|                                    | shift cycles, one lockup latch              |
+------------------------------------+---------------------------------------------+
| tb/kgrid_fourstate_tb.sv (Icarus)  | PASS on RTL and on the synthesized netlist, |
|                                    | 76 samples, no unknown control output       |
+------------------------------------+---------------------------------------------+
| scripts/audit_cells.py             | PASS, no removed cell in the netlist, the   |
|                                    | stage databases, final.odb and final.def    |
+------------------------------------+---------------------------------------------+
| scripts/slvt_share.py              | PASS, 113 of 67,044 cells SLVT (0.2%)       |
+------------------------------------+---------------------------------------------+
| scripts/check_floorplan.py         | PASS, 60.7% utilization without fillers,    |
|                                    | channels at most 1.0% logic                 |
+------------------------------------+---------------------------------------------+
| scripts/clock_skew.tcl (with SPEF) | PASS, mean arrivals 6.0 ps apart at SS and  |
|                                    | 3.2 ps at FF (limit 30 ps)                  |
+------------------------------------+---------------------------------------------+

The first run of the scan simulation read a netlist written before the
scan-enable rename and stopped in Icarus on the clashing names. It was
written again from final.odb and passed.
