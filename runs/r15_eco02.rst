==========================================
Run 15: ECO 02 on the Release 1.2 Database
==========================================

1 Run
=====

ECO 02 mends two faults of STATUS in release 1.2 (commit cea7f00): BUSY fell
for one core cycle at the hand-over of a lone tile, and QUEUE_LEVEL read 1
with the queue empty at the first cfg edge of a core reset first sampled
between cfg edges. This run built the ECO with the targets of ``make
signoff`` (``eco02-gds``, then ``signoff-eco02`` with its scripts and bad
cases) in a work folder of its own, on release 1.1 and ECO 01 built in the
same folder, and signed it off. Release 1.1 was built with the flow of commit
7d9a2cf, which commit 48ebec4 does not change. ECO 01 and ECO 02 were built
at 48ebec4. It is not the release run of release 1.3, which is run 16.

The steps and their times are given in the table below (times UTC, 15 cores,
with the release run of section 7 beside the last steps).

+----------------------------------------------+-----------------------+----------+--------+
| Step                                         | Time                  | Duration | Result |
+==============================================+=======================+==========+========+
| Release 1.1 from the cell list to its GDS    | 23:31 to 01:07:40     | 97 min   | pass   |
+----------------------------------------------+-----------------------+----------+--------+
| ECO 01 to its final database (48ebec4)       | 01:40 to 01:46        | 6 min    | pass   |
+----------------------------------------------+-----------------------+----------+--------+
| ECO 02 copy, synthesis, start netlist, patch | to 01:46:54           | 1 min    | pass   |
| finder                                       |                       |          |        |
+----------------------------------------------+-----------------------+----------+--------+
| Patch and placement, route of the changed    | 01:46:54 to 01:48:12  | 1.3 min  | pass   |
| nets (6 threads), splice, database from DEF  |                       |          |        |
+----------------------------------------------+-----------------------+----------+--------+
| Finish stage and GDS                         | 01:48:12 to 01:51:06  | 2.9 min  | pass   |
+----------------------------------------------+-----------------------+----------+--------+
| ``signoff run signoff/kgrid_eco02.toml       | 01:53:07 to 02:08:22  | 15.3 min | pass   |
| --record``                                   |                       |          |        |
+----------------------------------------------+-----------------------+----------+--------+
| The project's scripts and bad cases          | 02:08:22 to 02:13:59  | 5.6 min  | pass   |
+----------------------------------------------+-----------------------+----------+--------+

2 Test First
============

The bench of the ECO gains a hand-over part in the ``kernel_busy`` run and a
queue-level part in the ``core_reset`` run, each with its own case files, so
the bench keeps its twelve runs. ``make eco02-bench-first`` runs the bench of
the copy on release 1.2's RTL, that is with every patch but ECO 02's RTL.
Only the two runs failed, each first in its new part::

    FAIL  bench        14 of 16 items passed, 20 s
    eco02-bench-first: ERROR kernel_busy hand-over cycle 28529: tile 0, cfg edge 68 core cycles after
      its TLAST beat: BUSY is 0, expected 1 (STATUS 00480000, response 00)
    eco02-bench-first: ERROR core_reset queue level cycle 7979: core reset first sampled between cfg
      edges after 1 ORIGIN write: STATUS at the next cfg edge is 0000000a (00), expected 00000008,
      QUEUE_LEVEL 1, expected 0

At that edge the RADIUS_SQ write also got OKAY, the register read back the new
value and the tile's words were computed with it. The hand-over part stops
the run at 20 errors in its first tile, so its second tile, closed by the
512th beat without TLAST, fails only with the limit raised. That was seen
once in a scratch copy (offset 32) and is not part of the target. In the
queue-level part the cases with the reset first sampled on a cfg edge pass
on both RTLs, since the fault needs a reset between cfg edges.

On the mended RTL ``make eco02-function`` passed (the copy, ``--only
design,bench,coverage,mutants``): bench 16 of 16, lines 799 of 799 and
branches 313 of 313, mutants 28 of 30 and 18 of 20 with survivors 4, 11, 90
and 103. Mutants 100 and 108 are caught only by the clock-gate bench, as in
release 1.2, so the top-level bench alone catches 16 of 20 in control logic.

Sign-off runs the bench at the RTL's default of three lanes, and the bench may
not override the parameter. Copies of both RTLs with the default set to four
were run by hand with ``--only bench``: release 1.2's failed in the same two
parts with the same first errors (hand-over at 68 core cycles after TLAST,
STATUS ``0000000a``), and the mended one passed 16 of 16 items.

3 Patch
=======

At 64 words of random vectors the patch finder compared the two netlists and
found only ``compute_busy`` changed. The read data of STATUS changes only
where the read address is STATUS and the reset is low while a push is
pending, which 4,096 biased vectors did not reach. At 1,024 words it found
the three endpoints, ``sequencer.compute_busy_reg/D`` and
``axil.s_axil_rdata[1]_reg/D`` and ``[2]``. No single gate on a net or an
input pair of the start netlist makes either change, because ``tile_accept``
and ``core_rst_n`` lie outside the old cones, so the finder moved the loads
of a net to a new gate that reads the net and a carrier of the new term.

The layout was made three times, as given in the table below.

+-----------+-----------------------------------------+--------------------------------------+
| Commit    | Patch                                   | Result                               |
+===========+=========================================+======================================+
| 2827a39   | 2 AND2, the second reading the port     | The finish stage stopped: the new    |
|           | ``core_rst_n``                          | cells' supply pins were open         |
+-----------+-----------------------------------------+--------------------------------------+
| 2827a39   | The same, with the supply pins          | Setup at SS -26.6 ps, TNS -792.9 ps  |
| and a fix | connected                               | (flow figures)                       |
+-----------+-----------------------------------------+--------------------------------------+
| 48ebec4   | 2 AND2, the second reading ``net625``,  | Setup at SS +11.5 ps, hold at FF     |
|           | and a copy of one AOI21                 | -0.6 ps (flow figures, as ECO 01)    |
+-----------+-----------------------------------------+--------------------------------------+

The start database of ECO 02 is ECO 01's final database, which was read back
from a DEF and had lost the global connection rules of the power grid, so
``global_connect`` left the new cells' supply pins open. The database script
now gives the rules again when a new cell's supply pin is open. ECO 01's
cells are connected by the rules of its start database as before.

The setup miss was the new AND2 on the pending push. That net also feeds the
ORIGIN check of the write decode, whose result does not matter while the
reset is low, and through it ``core_rst_n``, at its input budget, reached
the write enable of every register::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: axil.kernel_coeff[429]_reg (rising edge-triggered flip-flop clocked by cfg_clk)
       1636.42 v core_rst_n (in)
       1688.53 v eco02_1/Y (AND2x2_ASAP7_75t_L)
       1739.36 ^ _059355_/Y (AOI21x1_ASAP7_75t_L)
       ...
       2114.88   data arrival time
       -27.13   slack (VIOLATED)

The patch finder now copies a moved gate whose paths end at changed and
unchanged endpoints alike, with the old net, and gives the copy the loads on
the unchanged paths. It also reads the new term from the carrier nearest to
the moved net in the netlist, so the reset comes from ``net625``, the
buffered ``core_rst_n`` of the slave, and the port gains no load::

    eco_patch: 8329 endpoints compared, 3 differ
    eco_patch: loads of net _049758_ rectifies 1 endpoints
    eco_patch: eco02_0 (AND2x2_ASAP7_75t_L: A=_049758_, B=_048622_)
    eco_patch: loads of net _002080_ rectifies 2 endpoints
    eco_patch: eco02_1 (AND2x2_ASAP7_75t_L: A=_002080_, B=net625)
    eco_patch: eco02_2 copies _059355_ (AOI21x1_ASAP7_75t_L) with _002080_ for 1 loads on paths to unchanged endpoints
    eco_patch: 3 cells added, 2 nets driven anew, 8329 endpoints equal by simulation

The goals of ``signoff/kgrid_eco02.toml`` were set from this patch before
the layout run: 3 cells added, 10 nets routed again and no cell moved. The
new cells took filler sites 0.09 to 3.1 um from the centre of their pins, and
11 fillers were removed under them. No gate became dead.

4 Route
=======

The route held the other 67,360 nets as special wiring and routed the 10
nets (``_002080_``, ``_002081_``, ``_048622_``, ``_049758_``, ``net625``,
``queue_level[0]``, ``queue_level[1]`` and the three new nets)::

    eco02: route took 32 s in attempt 1
    eco02: 0 router violations
    eco02: 0 of 10 routed nets open
    def_splice: 67360 held nets identical to build/eco01/pnr/final.def, 0 differ, 10 listed nets left out

DRT-1231 did not occur.

5 Sign-off
==========

``signoff run signoff/kgrid_eco02.toml --record`` gave SIGNOFF PASS::

    PASS  frozen       6 of 6 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  rtl          6 of 6 items passed, 511 s
    PASS  drc          3 of 3 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 913 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS kgrid_eco02: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are compared with ECO 01's in the table below.

+------------------------------------+------------------------+------------------------+
| Figure                             | Release 1.2 (run 14)   | ECO 02 (run 15)        |
+====================================+========================+========================+
| Setup slack, func SS / TT / FF     | +11.5 / +139.1 /       | +11.5 / +139.1 /       |
|                                    | +192.7 ps              | +192.1 ps              |
+------------------------------------+------------------------+------------------------+
| Hold slack, FF / TT / SS           | +5.0 / +8.8 / +13.1 ps | +4.5 / +8.8 / +13.3 ps |
+------------------------------------+------------------------+------------------------+
| Port-register skew, core_clk, SS   | 14.5 ps                | 14.5 ps                |
+------------------------------------+------------------------+------------------------+
| Placed cells                       | 66,590                 | 66,593                 |
+------------------------------------+------------------------+------------------------+
| Wire length                        | 350,441 um             | 350,480 um             |
+------------------------------------+------------------------+------------------------+
| Power on the workload, TT          | 90.9 mW                | 90.9 mW                |
+------------------------------------+------------------------+------------------------+
| Static IR drop, VDD / VSS          | 1.55% / 1.21%          | 1.55% / 1.21%          |
+------------------------------------+------------------------+------------------------+
| Frozen: added, moved, removed,     | 6, 0, 0, 0, 18         | 3, 0, 0, 0, 10         |
| resized, nets routed again         |                        |                        |
+------------------------------------+------------------------+------------------------+

Hold at FF fell by 0.5 ps on the same path (``scan_in[4]`` to its first
flop), which the ECO does not touch. The new wires couple into clock leaf
nets, as ECO 01's did, and move the clock arrivals by fractions of a
picosecond.

6 Own Checks
============

The project's scripts passed on the ECO's layout: scan shift simulation of 8
chains and 7,553 flops, four-state reset simulation of the patched RTL and
its netlist, clock skew at SS and FF, the audit of the patched synthesis and
of every ECO database (none removed), SLVT 149 of 66,593 cells (0.2%), the
floorplan check and the clock-net rule. The patch finder refused ECO 01's
own synthesis (no endpoint differs), and the route's identity check refused a
copy with one held wire moved.

7 Not Done and Open
===================

- The hand-off views were not written in this run. The release run (run 16)
  writes and checks them.
- ``signoff run --release`` was not run on this build.
- The patch finder's equality is by simulation. ``equiv`` proved the layout's
  netlist against the patched RTL.
- DRC at seed 0 ran on 52 windows, which hold ``eco02_1`` but not
  ``eco02_0`` or ``eco02_2``. ``signoff run signoff/kgrid_eco02.toml --only
  drc --seed N -j 3`` then ran on this layout for seeds 1 to 5, each with its
  own ``--out``, and each passed. ``scripts/drc_windows.py`` put the union of
  the six draws at 141 of the die's 260 windows. The window of ``eco02_0``
  was drawn at seeds 1 and 3, and that of ``eco02_2`` only at seed 5. A window
  that holds a new cell need not hold all of its new wires, and 119 windows
  were never drawn.
