==========================================
Run 04: First Routed Block and Sign-off
==========================================

1 Run
=====

The clock tree, routing and finish stages were run on the repaired placement
of run 03, with the stage scripts as first written (they were committed in
8a662ee together with the fixes below). ``signoff run signoff/kgrid.toml`` then
judged every check on that layout. It took 20 minutes at ``-j 6``.

2 Stages
========

The figures of each stage are given in the table below. Setup and hold are at
SS, and hold also at FF, estimated from placement up to global route and
extracted after detailed route.

+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Stage                | Setup WNS / TNS   | Hold SS / FF     | Overflow | Router violations | Area (um2)  |
+======================+===================+==================+==========+===================+=============+
| Clock tree, repaired | +1.1 ps / 0       | +28.9 / +11.9 ps |          |                   | 14,562      |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Global route         | -36.4 ps / -1.08  | +27.7 / +7.8 ps  | 0        |                   |             |
|                      | ns                |                  |          |                   |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Global route,        | -5.5 ps / -0.05   | +27.7 / +8.1 ps  | 0        |                   |             |
| repaired             | ns                |                  |          |                   |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Detailed route       |                   |                  |          | 17,029 to 0 in    |             |
|                      |                   |                  |          | 2,412 s           |             |
+----------------------+-------------------+------------------+----------+-------------------+-------------+
| Finish, extracted    | +7.8 ps / 0       | +20.3 / +7.3 ps  |          | 0                 | 14,570      |
+----------------------+-------------------+------------------+----------+-------------------+-------------+

Before the balance buffers, cfg_clk reached its registers 130.5 ps (SS) and
74.9 ps (FF) ahead of core_clk. Six BUFx4 at its root brought the difference to
8.0 and 7.2 ps. The worst setup endpoint after the tree was the enable of the
loader's clock gate (-125 ps), which repair brought to -0.6 ps.

3 Sign-off
==========

The verdict was SIGNOFF FAIL. Slack passed in every mode and corner (setup
+7.8 ps, hold +7.3 ps), and so did placement, grid, macros, routing, DRC,
LVS, corners, sdc, constrained, exceptions, size, bench, coverage and mutants.
DRC ran on 52 of the die's 260 windows; 27,452 markers lay in 17 rules that
stock blocks break too and were not judged.

The failures and their fixes are listed below.

+---------------------+--------------------------------------------+--------------------------------------------+
| Check               | What failed                                | Fix                                        |
+=====================+============================================+============================================+
| parasitics, and     | ``Cannot add cell \scan_en_tree_0_0        | The scan-enable buffers and their nets     |
| every check that    | because a signal with the same name was    | were given different names (94249cf).      |
| reads the final     | already created``: 578 nets without        |                                            |
| netlist             | parasitics, and gatesim, equiv, rtl,       |                                            |
|                     | structure, crossings, power and ir could   |                                            |
|                     | not run                                    |                                            |
+---------------------+--------------------------------------------+--------------------------------------------+
| electrical          | 23 ports meet logic with no buffer, and 3  | ``buffer_ports`` on inputs and outputs in  |
|                     | pins at 342 ps against a 320 ps slew limit | the repair stage (8a662ee)                 |
+---------------------+--------------------------------------------+--------------------------------------------+
| clocks              | Clock slew 98.9 ps at TT against 60 ps on  | Each SRAM clock pin gets a BUFx4 of its    |
|                     | 27 pins of leaf nets that also carried an  | own among the leaf's registers, so the     |
|                     | SRAM clock pin 20 to 45 um away; one port  | long wire hangs on that buffer alone       |
|                     | register 47.5 ps from the mean (limit      |                                            |
|                     | 47.15 ps)                                  |                                            |
+---------------------+--------------------------------------------+--------------------------------------------+
| record              | ``runs/signoff.csv has no row for kgrid``  | The next whole run records its figures     |
+---------------------+--------------------------------------------+--------------------------------------------+

The flow's own static IR analysis on this layout, with every M9 strap as a
source and vectorless power at SS (170 mW), gave a worst drop of 33 mV (5.24%
of 0.63 V) on each rail, worst in the lane area to the east. Sign-off's own IR
check could not run on this layout.
