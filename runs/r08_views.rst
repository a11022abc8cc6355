=======================================
Run 08: Hand-off Views and Their Checks
=======================================

1 Run
=====

The views were written from the final database of run 08, a full build of
commit 67c202b in a clean clone, after its sign-off. The view scripts of this
record (``flow/views.tcl``, the hand-off part of ``flow/route.mk`` and the
four check scripts under ``scripts/``) were copied into that clone, where
``make -q`` found every flow stage up to date, and ``make views-check-bad
THREADS=3`` ran three times. The first run wrote the shift models under the
sign-off case analysis of ``scan_en`` on the port, and the second stopped at
a timing check (section 6). The third built the views, checked them, wrote
the manifest and then had every check refuse a damaged copy, in 29
minutes. The figures of this record are those of the third run unless
section 6 says otherwise.

The views are written in one OpenROAD session for each mode and corner from
the mode constraints without their driving cells. The functional session of
a corner extracts the SPEF that the shift session then reads. Each check runs
in a session of its own, OpenSTA (``sta``) for the Liberty views and OpenROAD
and KLayout for the abstract.

2 Hand-off Folder
=================

``build/handoff/`` holds the files in the table below and nothing else. Its
``kgrid_manifest.txt`` lists each of them with the make target and script
that made it and its SHA-256, under the commit (``67c202b with local
changes``) and the checksum of ``build/pnr/final.odb``.

+------------------------------+----------------+---------------------------+----------------------------------+
| File                         | Target         | Script                    | Content                          |
+==============================+================+===========================+==================================+
| kgrid.gds                    | views-gds      | flow/gds.py               | Routed layout                    |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid.lef                    | views-lef      | flow/views.tcl            | Abstract, 335 pins               |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid.v                      | views-netlist  | flow/views.tcl            | Netlist, 66,910 instances        |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid_func_SS.lib to         | views-timing   | flow/views.tcl            | Timing models, func and shift at |
| kgrid_shift_FF.lib (6)       |                |                           | SS, TT and FF                    |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid_SS.spef, _TT, _FF      | views-timing   | flow/views.tcl            | One extraction, written for each |
|                              |                |                           | corner                           |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid_func.sdc,              | views-sdc      | flow/views.tcl            | Mode constraints with their      |
| kgrid_shift.sdc              |                |                           | reference registers              |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid_removed_cells.rpt      | cells          | scripts/cell_list.py      | Cells removed from the kit       |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid_audit.rpt              | views-reports  | scripts/audit_cells.py    | Audit of 16 netlists and         |
|                              |                |                           | databases                        |
+------------------------------+----------------+---------------------------+----------------------------------+
| kgrid_view_checks.rpt        | views-check    | flow/route.mk             | Result lines of the model        |
|                              |                |                           | sessions and every view check    |
+------------------------------+----------------+---------------------------+----------------------------------+

3 Timing Models against Flat Timing
===================================

3.1 Method
----------

Each Liberty view is read alone by OpenSTA and instanced in a test top whose
ports are wired straight to the block. The reference is flat timing of the
hand-off netlist with the kit's Liberty and the hand-off SPEF of the same
corner. Both are timed under the constraints that the model was written from,
with propagated clocks and with the port budgets counted from the clock edge
at the port, because the reference registers of the budgets do not exist in
the top. For every port the setup time is the period less the input delay and
the worst setup slack, the hold time is the input delay less the worst hold
slack, and the clock-to-output is the arrival at the output. Each is taken
with the constraints' 5% derates and again without any.

3.2 Bound
---------

``write_timing_model`` sets the derates aside, so the model holds nominal
delays, and each edge of its clock-to-output holds only the latest arrival.
Timed without the derates, every port figure of the model must therefore equal
flat timing, and its earliest clock-to-output must equal the latest arrival
of the faster edge. The check fails beyond 5 ps. The remaining error is that
of the output load tables, which leave out the wire between the driver and
the pin, and it reached 1.0 ps. The bound stops a model written with a
driving cell on the clock pin (about 25 ps), one of another corner or mode,
and, as section 5 shows, one arc 10 ps off.

With the derates the model is optimistic, and the difference is given but not
bounded. The top derates the model's clock-to-output arcs like any cell, but
not its setup and hold values, which then lack 5% of the block's clock
insertion and port path delays. The earliest clock-to-output is taken from
the latest path, which also leaves out the spread between the block's paths
to an output.

3.3 Results
-----------

The tables below give, for each port group, the figure of the worst port in
flat timing, the model's figure at the same port and the largest difference
(model minus flat) over the group, all with the derates and in ps. A negative
difference in setup, hold or latest clock-to-output, and a positive one in
earliest clock-to-output, means the model is optimistic. Without the derates
no difference exceeded 1.0 ps (0.5 ps in shift), and all 634 functional and
636 shift figures of each corner passed.

The functional models are compared in the table below, each cell giving
flat / model / difference.

+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| Group       | Figure                    | SS                    | TT                    | FF                    |
+=============+===========================+=======================+=======================+=======================+
| ``s_axis_`` | Input setup               | 251.4 / 218.9 / -32.5 | 186.5 / 162.4 / -24.1 | 167.0 / 146.8 / -20.2 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 170.2 / 152.5 / -21.9 | 143.6 / 128.6 / -16.3 | 129.5 / 117.5 / -12.8 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 479.9 / 479.4 / -0.5  | 345.4 / 344.9 / -0.5  | 268.2 / 267.8 / -0.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 408.5 / 426.3 / +17.8 | 298.2 / 310.4 / +12.1 | 233.4 / 241.9 / +8.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``m_axis_`` | Input setup               | 189.1 / 160.3 / -28.8 | 137.5 / 115.9 / -21.6 | 113.3 / 95.8 / -17.5  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 159.0 / 141.5 / -17.6 | 133.3 / 120.3 / -13.1 | 120.9 / 110.3 / -10.6 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 451.6 / 451.3 / -0.4  | 327.6 / 327.3 / -0.4  | 255.9 / 255.6 / -0.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 341.5 / 355.4 / +16.4 | 252.2 / 262.2 / +11.6 | 200.6 / 208.3 / +8.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``s_axil_`` | Input setup               | 56.9 / 29.6 / -27.3   | 40.2 / 20.5 / -19.7   | 34.7 / 19.3 / -15.4   |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 233.4 / 214.1 / -23.7 | 176.5 / 162.4 / -16.8 | 142.9 / 131.6 / -12.9 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 536.8 / 536.2 / -1.1  | 381.9 / 381.2 / -1.0  | 293.1 / 292.4 / -1.1  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 386.2 / 400.0 / +26.3 | 279.5 / 289.0 / +18.8 | 217.5 / 224.4 / +14.2 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``scan_``   | Input setup               | -28.3 / -45.2 / -22.4 | -29.9 / -42.4 / -15.9 | -22.6 / -32.6 / -12.4 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 228.4 / 209.4 / -22.7 | 173.7 / 160.0 / -16.1 | 144.0 / 133.4 / -12.7 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 560.5 / 560.3 / -0.3  | 411.3 / 411.1 / -0.3  | 322.6 / 322.4 / -0.3  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 401.0 / 416.7 / +20.6 | 291.6 / 302.4 / +14.8 | 226.9 / 234.4 / +10.8 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``*_rst_n`` | Input setup               | 373.9 / 331.8 / -42.0 | 268.2 / 237.9 / -30.3 | 210.4 / 186.9 / -23.5 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 214.4 / 194.8 / -19.6 | 166.1 / 151.9 / -14.2 | 138.6 / 127.1 / -11.5 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+

The shift models are compared in the table below. Every port that has timing
in the functional models has it in the shift models too, and ``scan_en`` has
setup and hold checks against core_clk in the shift models only.

+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| Group       | Figure                    | SS                    | TT                    | FF                    |
+=============+===========================+=======================+=======================+=======================+
| ``s_axis_`` | Input setup               | 251.4 / 218.9 / -32.5 | 186.5 / 162.4 / -24.1 | 167.0 / 146.8 / -20.2 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 170.2 / 152.5 / -21.9 | 143.6 / 128.6 / -16.3 | 129.5 / 117.5 / -12.8 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 479.9 / 479.4 / -0.5  | 345.4 / 344.9 / -0.5  | 268.2 / 267.8 / -0.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 408.5 / 426.3 / +17.8 | 298.2 / 310.4 / +12.1 | 233.4 / 241.9 / +8.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``m_axis_`` | Input setup               | 189.1 / 160.3 / -28.8 | 137.5 / 115.9 / -21.6 | 113.3 / 95.8 / -17.5  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 159.0 / 141.5 / -17.6 | 133.3 / 120.3 / -13.1 | 120.9 / 110.3 / -10.6 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 451.6 / 451.3 / -0.4  | 327.6 / 327.3 / -0.4  | 255.9 / 255.6 / -0.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 341.5 / 355.4 / +16.4 | 252.2 / 262.2 / +11.6 | 200.6 / 208.3 / +8.4  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``s_axil_`` | Input setup               | 56.9 / 29.6 / -27.3   | 40.2 / 20.5 / -19.7   | 34.7 / 19.3 / -15.4   |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 233.4 / 214.1 / -23.7 | 176.5 / 162.4 / -16.8 | 142.9 / 131.6 / -12.9 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 522.8 / 522.4 / -0.6  | 373.0 / 372.7 / -0.6  | 287.4 / 287.1 / -0.5  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 376.2 / 390.1 / +26.4 | 272.5 / 282.5 / +19.0 | 212.1 / 219.2 / +14.4 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``scan_``   | Input setup               | 212.3 / 199.7 / -22.4 | 159.4 / 147.6 / -15.9 | 132.6 / 122.6 / -12.4 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 228.4 / 209.4 / -22.7 | 173.7 / 160.0 / -16.1 | 144.0 / 133.4 / -12.7 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, latest   | 560.5 / 560.3 / -0.3  | 411.3 / 411.1 / -0.3  | 322.6 / 322.4 / -0.3  |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Clock-to-output, earliest | 401.0 / 416.7 / +20.6 | 291.6 / 302.4 / +14.8 | 226.9 / 234.4 / +10.8 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
| ``*_rst_n`` | Input setup               | 373.9 / 331.8 / -42.0 | 268.2 / 237.9 / -30.3 | 210.4 / 186.9 / -23.5 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+
|             | Input hold                | 214.4 / 194.8 / -19.6 | 166.1 / 151.9 / -14.2 | 138.6 / 127.1 / -11.5 |
+-------------+---------------------------+-----------------------+-----------------------+-----------------------+

The chip analysis should therefore hold its own derates on the block's port
paths, or keep the largest differences above (42 ps of reset setup and 24 ps
of input hold at SS, 13 ps of input hold at FF, and 26 ps of earliest
clock-to-output at SS) as margin at the ports.

4 Abstract in a Test Outline
============================

The abstract was read into a fresh OpenROAD session with the kit's
technology LEF and placed at (10, 10) um in a 212.132 by 148.79 um outline.
The outline's top was written from the hand-off netlist's ports with the
block as its only instance, and every signal pin of the abstract bound to a
port of the top. Its 335 pins and 369 pin shapes equal the ports of
``final.odb`` in name, direction, use, layer and shape. Each routing layer of
the block, its wires, vias, pins and the cells' and SRAMs' own shapes, read
from a DEF of ``final.odb`` by KLayout, was compared with the abstract's
obstructions and pins on that layer, as given in the table below.

+-------+-------------------+-------------------+-------------------+--------+
| Layer | Block metal (um2) | Obstructed (um2)  | Open metal (um2)  | Cover  |
+=======+===================+===================+===================+========+
| M1    | 9,211.1           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M2    | 8,949.1           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M3    | 8,087.1           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M4    | 8,180.8           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M5    | 2,256.5           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M6    | 4,084.7           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M7    | 2,549.6           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M8    | 7,133.5           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+
| M9    | 7,294.9           | 24,593.5          | 0                 | 100%   |
+-------+-------------------+-------------------+-------------------+--------+

Every layer is covered. The obstructions end at y = 128.003 um of the die's
128.79 um, where the block has no shape on any layer. Cut layers were not
compared, since each cut lies inside metal of the two layers around it.

5 Checks Refusing Damaged Copies
================================

Each check was run on ``build/handoff-bad/`` and refused it, with the lines
given in the table below.

+-------------------+---------------------------------+----------------------------------------------+
| Check             | Fault in the copy               | Line of the check                            |
+===================+=================================+==============================================+
| Liberty, func TT  | Abstract without s_axis_tlast   | ``kgrid_func_TT.lib pin s_axis_tlast is not  |
| and shift SS      |                                 | in the abstract`` (and shift SS alike)       |
+-------------------+---------------------------------+----------------------------------------------+
| Corner order,     | SS models under the FF names    | ``func m_axis_tvalid clock-to-output SS      |
| func and shift    |                                 | 382.85898, TT 281.39856, FF 382.85898 ps is  |
|                   |                                 | out of order``, 114 outputs in each mode     |
+-------------------+---------------------------------+----------------------------------------------+
| Timing, func FF   | SS model under the FF name      | ``kgrid_func_FF.lib s_axis_tvalid input      |
|                   |                                 | setup is 218.9 ps without derates, flat      |
|                   |                                 | 146.8 ps, +72.1 ps beyond 5 ps``, 575        |
|                   |                                 | figures                                      |
+-------------------+---------------------------------+----------------------------------------------+
| Timing, shift TT  | Hold checks of m_axis_tready    | ``kgrid_shift_TT.lib m_axis_tready input     |
|                   | 10 ps short                     | hold is 110.3 ps without derates, flat 120.3 |
|                   |                                 | ps, -10.0 ps beyond 5 ps``, the only one     |
+-------------------+---------------------------------+----------------------------------------------+
| Netlist           | A filler instance               | ``kgrid.v has 1 physical-only instances``    |
+-------------------+---------------------------------+----------------------------------------------+
| Abstract and SPEF | Pin and M4 obstruction removed, | ``kgrid.lef has no pin s_axis_tlast``,       |
|                   | one net's capacitance changed   | ``kgrid.lef leaves bin_directory.g_set\[0\]  |
|                   |                                 | .sram.macro open on M4`` (10 SRAMs),         |
|                   |                                 | ``kgrid_SS.spef differs from the final SPEF  |
|                   |                                 | at line 448574``                             |
+-------------------+---------------------------------+----------------------------------------------+
| Abstract in the   | Pin removed, m_axis_tvalid      | ``kgrid.lef has no pin s_axis_tlast``,       |
| outline           | moved to the origin, M4         | ``kgrid.lef pin m_axis_tvalid lacks M4       |
|                   | obstruction removed             | (192.048 58.368 192.132 58.392) of the       |
|                   |                                 | block``, ``kgrid.lef leaves 8180.350 um2 of  |
|                   |                                 | the block's M4 open``, 4 lines in all        |
+-------------------+---------------------------------+----------------------------------------------+
| Manifest          | Damaged and missing files, one  | ``kgrid.gds is listed but missing``,         |
|                   | file not listed                 | ``kgrid_shift_TT.lib does not match its      |
|                   |                                 | checksum``, ``notes.txt is in the folder but |
|                   |                                 | not listed``, 13 lines in all                |
+-------------------+---------------------------------+----------------------------------------------+
| Clock edges,      | Model constraints with          | ``views: shift TT, 4900 of 7564 register     |
| shift TT session  | ``scan_en`` held at 1 on the    | clock pins without a rising edge``           |
|                   | port                            |                                              |
+-------------------+---------------------------------+----------------------------------------------+

6 Shift Models behind the Clock Gates
=====================================

The first run wrote the shift models from the sign-off shift constraints,
which hold ``scan_en`` at 1 by case analysis on the port. The constant reaches
the SE pins of the four clock gates as well, and OpenSTA then disables the
gate's unconditional rising arc from CLK to GCLK, as ``report_disabled_edges``
showed on the hand-off netlist at SS::

    g_lane[0].clock_gate.icg CLK GCLK constant SE=1
    g_lane[0].clock_gate.icg CLK GCLK when: !ENA*!SE constant SE=1

The registers behind the three lane gates and the loader gate therefore saw
only the falling clock edge. Their shift paths were not timed, and the shift
models carried no check for ``scan_in[2]`` to ``scan_in[5]`` and no
clock-to-output for ``scan_out[1]``, ``scan_out[2]``, ``scan_out[4]`` and
``scan_out[7]``. Flat timing under the same constraints lost the same paths,
so the timing check could not see it. Sign-off's own shift timing was not
affected.

The model constraints of the shift mode now hold ``scan_en`` at 1 on the SE
pins of the scan flops, found by their cells (``SDF*``), in place of the port.
The sign-off constraints and the shift SDC view keep the case analysis on the
port. Each model session also counts the register clock pins without a
rising clock arrival and stops when there is one, and in shift it requires
every scan flop's SE pin at 1. Given the old constraint, the count stops the
shift session (section 5).

The second run placed the count ahead of ``write_timing_model``. The timing
update that it made changed the functional SS model, whose timing check, the
first to run, refused it with 228 failures, for example::

    views: FAIL kgrid_func_SS.lib s_axil_rdata[8] clock-to-output, earliest is 444.0 ps without derates, flat 421.4 ps, +22.6 ps beyond 5 ps
    views: FAIL kgrid_func_SS.lib scan_out[0] clock-to-output, latest is 544.3 ps without derates, flat 528.3 ps, +16.0 ps beyond 5 ps

The count was moved behind the model. In the third run the three functional
models were again identical in checksum to those of the first run.

The shift models before and after are compared in the table below.

+-----------------------------------------------+---------------------+---------------------+
| Shift models                                  | First run           | Third run           |
+===============================================+=====================+=====================+
| Register clock pins without a rising edge, SS | 4,900 of 7,564      | 0 of 7,564          |
+-----------------------------------------------+---------------------+---------------------+
| scan_in with setup and hold checks            | 4 of 8              | 8 of 8              |
+-----------------------------------------------+---------------------+---------------------+
| scan_out with a clock-to-output arc           | 4 of 8              | 8 of 8              |
+-----------------------------------------------+---------------------+---------------------+
| Clocked outputs in the corner order check     | 109                 | 114                 |
+-----------------------------------------------+---------------------+---------------------+
| Port figures against flat timing, each corner | 326                 | 636                 |
+-----------------------------------------------+---------------------+---------------------+

The count of the first run is that of an OpenSTA session on the hand-off
netlist with the old model constraints at SS, which the bad case of section 5
repeats at TT.

7 Limits and Open Points
========================

The SPEF is one extraction with the kit's single rule set, written under each
corner's name. The GDS is copied as the GDS stage wrote and checked it, and
the two SDC views are not checked by any view check.

The scan flops are found by their cell names (``SDF*``), and the clock edge
count runs after ``write_timing_model``, so a session that it stops has
already written its model into the hand-off folder. The make target then
stops before the manifest is written. In the test top of the timing check the
query of the scan flops finds nothing, which is intended, since the model
already holds the shift mode.
