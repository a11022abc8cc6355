=====================================
Run 08: DRT-1231 in the ECO's Routing
=====================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of commit 67c202b with an
empty ``HOME``. Every stage up to the finished database gave the figures of
run 07, line for line (setup +15.5 ps at SS, hold +25.5 ps at SS and +3.9 ps
at FF, extracted). The ECO's design step found the same three slew misses and
placed the same six repeaters. Its first detailed route then stopped on the
pin of run 07::

    [ERROR DRT-1231] Pin writer.slot_data\[7\]\[6\]_reg/SE does not have access point

The make rule took the pin from the log, and the second attempt routed it::

    eco: writer.slot_data\[7\]\[6\]_reg/SE had no access point, net scan_en_0_453 is routed again
    eco: 10 nets to route again

2 Cause
=======

A copy of ``flow/eco.tcl`` that stops after the ECO's legalization wrote the
placed database of the first attempt, and ``pin_access`` ran on it and on the
finished database with the flow's routing layers. The findings are given in
the table below (coordinates in um).

+------------------------------------+----------------------------------------------+
| Item                               | Finding                                      |
+====================================+==============================================+
| Cells added, resized or moved      | Six BUFx4 repeaters, the nearest 60 um west  |
|                                    | of the flop. No cell within 2 um of it       |
|                                    | changed.                                     |
+------------------------------------+----------------------------------------------+
| Access points, both databases      | Every standard-cell pin has one. The 1,242   |
|                                    | pins without one are SRAM macro pins, the    |
|                                    | same on both.                                |
+------------------------------------+----------------------------------------------+
| SE pin of the flop (SDFHx1)        | An M2 bar from x 167.557 to 168.575 at       |
|                                    | y 76.725, with M1 and a V1 at each end.      |
|                                    | Preferred access point at (168.561, 76.725)  |
|                                    | on M1, at the east end.                      |
+------------------------------------+----------------------------------------------+
| Wire of scan_en_0_453 at the pin   | An M2 segment from x 167.301 that ends on    |
|                                    | the bar's west end at (167.589, 76.725). It  |
|                                    | is split at x 167.580, a gcell line.         |
+------------------------------------+----------------------------------------------+
| Gcell lines across the pin         | x 167.580 and 168.150                        |
+------------------------------------+----------------------------------------------+

The detailed router works in windows whose edges lie on gcell lines. A window
loads every net that has a wire end inside it, finds the pin at each such
end, and keeps only the pin's access points that lie inside the window
(``FlexDRWorker::initNet_term_helper`` in OpenROAD's router). When none is
left it stops with DRT-1231. A window whose east edge is x 168.150 holds the
wire's end at 167.589 and not the access point at 168.561, so the router stops
there whenever such a window is opened. The first detailed route made that
connection, because a wire may end on any part of a pin's shape. The ECO
changed nothing near the flop. Its new wires only decided where the repair
windows of the incremental route fell.

The cause therefore lies in the router. The retry in ``flow/route.mk`` stays
as a named workaround with this reason, in the script and the README. It
routes such a net again from its access points. A clean build still needs
the retry whenever a repair window lands on such a pin, and run 08 needed one.
Not done: a check ahead of the route that finds every wire ending on a pin
away from its access points. It would need each net's wire decoded, and the
access points of every pin, which the Tcl interface of this OpenROAD does not
list (only the preferred one).

3 Sign-off
==========

The run went on to ``signoff run signoff/kgrid.toml --record`` on its database,
with the locked die area goal in place and the testbench of commit 67c202b::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kgrid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goal reads ``die_area_um2 | 24745 (at most 24745)``, with a die of
192.132 x 128.790 um (24,744.7 um2). Every figure of sign-off equalled that of
run 07, among them setup +12.6 ps (func SS), hold +8.3 ps (FF), IR drop 1.55%
(VDD) and 66,900 placed cells.
