==========================================
Run 13: ECO 01 on the Release 1.1 Database
==========================================

1 Run
=====

ECO 01 rounds every grid word half up, ``(acc + 2^7) >>> 8`` in place of
``acc >>> 8``, as a change to the frozen, routed release 1.1. This run built
the ECO with the commands of ``make signoff`` (targets ``eco01-gds``,
``eco01-checks`` and ``eco01-checks-bad``, then ``make views-check-bad``) in a
work folder of its own, from release 1.1's final database of run 12 (commit
5f401ba), and signed it off. The ECO's scripts are those of commit 81a5436; the picture and
the views were made at d6f8e41, whose changes touch only the picture script
and the order in which make reads its files. It is not the release run of release 1.2, which is
``make signoff`` from a fresh clone and was still to be made at this run (section 6); it is run 14.

The steps and their times are given in the table below (times UTC, 15 cores,
with other runs beside them).

+----------------------------------------------+-----------------+----------+--------+
| Step                                         | Time            | Duration | Result |
+==============================================+=================+==========+========+
| Copy and patches, cases generated            | 08:40           | 5 s      | pass   |
+----------------------------------------------+-----------------+----------+--------+
| Synthesis of the patched RTL                 | 08:40 to 08:43  | 2.4 min  | pass   |
+----------------------------------------------+-----------------+----------+--------+
| Netlist of the start database, patch finder  | 08:40 to 08:45  | 1.5 min  | pass   |
+----------------------------------------------+-----------------+----------+--------+
| Patch, dead-gate sweep and placement         | 08:45           | 30 s     | pass   |
+----------------------------------------------+-----------------+----------+--------+
| Route of the changed nets (4 threads)        | 08:45 to 08:49  | 239 s    | pass   |
+----------------------------------------------+-----------------+----------+--------+
| Splice, identity check, database from DEF    | 08:49 to 08:50  | 1 min    | pass   |
+----------------------------------------------+-----------------+----------+--------+
| Finish stage (extraction, IR) and GDS        | 08:50 to 08:56  | 6 min    | pass   |
+----------------------------------------------+-----------------+----------+--------+
| ``signoff run signoff/kgrid_eco01.toml       | 09:00 to 09:31  | 31 min   | pass   |
| --record``                                   |                 |          |        |
+----------------------------------------------+-----------------+----------+--------+
| Project checks on the ECO layout, bad cases  | 09:01 to 09:21  | 20 min   | pass   |
+----------------------------------------------+-----------------+----------+--------+
| ``signoff run signoff/kgrid.toml`` on        | 08:43 to 09:18  | 35 min   | pass   |
| release 1.1's database                       |                 |          |        |
+----------------------------------------------+-----------------+----------+--------+
| ``make views-check-bad THREADS=6``, with all | 09:13 to 09:44  | 31 min   | pass   |
| of ``make views`` first                      |                 |          |        |
+----------------------------------------------+-----------------+----------+--------+
| ``signoff run signoff/kgrid_eco01.toml       | 09:27 to 09:53  | 26 min   | pass   |
| --release``                                  |                 |          |        |
+----------------------------------------------+-----------------+----------+--------+

From the copy to the GDS the ECO took 15.5 minutes, so in ``make signoff`` it
ends long before release 1.1's own sign-off (27 minutes in run 12), beside
which it runs.

2 Patch
=======

``scripts/eco_patch.py`` simulated the start database's netlist and the
patched synthesis from the same random register, port and SRAM states (4,096
vectors, a third of them with bits mostly 1 and a third mostly 0, so that
carries run far). Of 8,329 endpoints (register data, clock-gate enables, SRAM
inputs and outputs), 84 differed: bits 7 to 19 of ``acc_re_low`` and
``acc_im_low`` and the low carries ``p12_carry_re`` and ``p12_carry_im`` of
each lane. The scan outputs were left out, since scan is added after
synthesis.

Synthesis had merged the first-sample multiplexer of bit 7 into the carry
gates, so no net of the start database carries ``p11_first ? 0 :
acc_low[7]``. The search found, for each accumulator, a pair of inputs that
two or three gates read only through their OR, the OR of ``p11_first`` and
the complement of ``acc_low[7]``. One AND2 of the QN outputs of the two
registers drives both inputs of each such gate, and gives them the new term::

    eco_patch: 8329 endpoints compared, 84 differ
    eco_patch: input pair net4164, _030953_ of 2 gates rectifies 14 endpoints
    eco_patch: eco01_0 (AND2x2_ASAP7_75t_L: A=_030953_, B=_030836_)
    ...
    eco_patch: input pair net4270, _005599_ of 3 gates rectifies 14 endpoints
    eco_patch: eco01_5 (AND2x2_ASAP7_75t_L: A=_005599_, B=_005482_)
    eco_patch: 6 cells added, 0 nets driven anew, 8329 endpoints equal by simulation

The changed cells and nets are listed in the table below. The gates rewired
are the ones whose two inputs moved to the new net, and the nets are those
whose pins changed.

+--------------+----------------+--------------------------+--------------------------------------------+
| New cell     | Accumulator    | Gates rewired            | Nets routed again                          |
+==============+================+==========================+============================================+
| ``eco01_0``  | lane 2, im     | _092649_ (OA21),         | eco01_net_0, _030953_ (acc_im_low[7] QN)   |
|              |                | _092681_ (OR3)           |                                            |
+--------------+----------------+--------------------------+--------------------------------------------+
| ``eco01_1``  | lane 2, re     | _092752_ (OA21),         | eco01_net_1, _030972_ (acc_re_low[7] QN)   |
|              |                | _092753_ (OR3)           |                                            |
+--------------+----------------+--------------------------+--------------------------------------------+
| ``eco01_2``  | lane 1, im     | _080619_ (OA21),         | eco01_net_2, _018235_ (acc_im_low[7] QN)   |
|              |                | _080651_ (OR3)           |                                            |
+--------------+----------------+--------------------------+--------------------------------------------+
| ``eco01_3``  | lane 1, re     | _080722_ (OA21),         | eco01_net_3, _018254_ (acc_re_low[7] QN)   |
|              |                | _080723_ (OR3)           |                                            |
+--------------+----------------+--------------------------+--------------------------------------------+
| ``eco01_4``  | lane 0, re     | _068711_ (OA21),         | eco01_net_4, _005618_ (acc_re_low[7] QN)   |
|              |                | _068733_ (OR3)           |                                            |
+--------------+----------------+--------------------------+--------------------------------------------+
| ``eco01_5``  | lane 0, im     | _074796_ (OAI21),        | eco01_net_5, _005599_ (acc_im_low[7] QN)   |
|              |                | _068631_ (OA21),         |                                            |
|              |                | _068651_ (OR3)           |                                            |
+--------------+----------------+--------------------------+--------------------------------------------+
| For each     |                |                          | p11_first QN of the lane (_005482_,        |
| lane         |                |                          | _018118_, _030836_) and its buffered copy  |
|              |                |                          | of p11_first (net4270, net4225, net4164)   |
+--------------+----------------+--------------------------+--------------------------------------------+

No gate became dead, so none was removed. Each new cell took the nearest run
of filler sites, 0.15 to 0.54 um from the centre of its pins, and 18 fillers
were removed under them. Every start cell kept its place and master.

3 Route
=======

``flow/eco01_route.tcl`` read the patched DEF, held the other 67,349 nets as
special wiring (642,406 boxes, 678,633 vias), put 20,184 keep-out strips
around the shapes of the 219 clock nets near which the router works, so that
new wires keep the CLOCK_2S spacing, and routed the 18 nets::

    eco01: route took 187 s in attempt 1
    eco01: 0 router violations
    eco01: 0 of 18 routed nets open
    eco01: 18 nets routed
    eco01: wall time 239 s

DRT-1231 did not occur, so no net was added by the retry. The splice
compared the result with release 1.1's final DEF::

    def_splice: 67349 held nets identical to .../pnr/final.def, 0 differ, 18 listed nets left out
    def_splice: PASS

The route of run 12's hold step, an incremental ``detailed_route`` of three
nets on the whole database, took 51 minutes and moved other wires. The
database is read back from the spliced DEF, which drops the route guides and
pin access points of the start database but keeps the CLOCK_2S rule on all
570 clock nets, every net's type, the blockages and the pins.

4 Sign-off
==========

``signoff run signoff/kgrid_eco01.toml --record`` gave SIGNOFF PASS. It holds
the locked limits, the copy's design and bench, the ECO's synthesis as
``files.synth``, its final database and GDS, a ``[frozen]`` table that keeps
ports, pins, pin order, outline, clock trees and placement against release
1.1's final database, and three goals estimated before the run. Its last
lines were::

    PASS  frozen       6 of 6 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 589 s
    PASS  rtl          6 of 6 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 1558 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS kgrid_eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/kgrid_eco01.toml --release`` on the same build, once
the recorded figures were written, ended with::

    PASS  frozen       6 of 6 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 1553 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kgrid_eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars only the top-level bench counts, and the mutants read 28
of 30 and 16 of 20 in control logic, with survivors 4, 11, 90, 100, 103 and
108 as in run 12.

The ``frozen`` figures and goals are given in the table below.

+-------------------+------------+---------------------+
| Figure            | Run 13     | Goal                |
+===================+============+=====================+
| cells_added       | 6          | at most 6           |
+-------------------+------------+---------------------+
| cells_moved       | 0          | 0                   |
+-------------------+------------+---------------------+
| cells_removed     | 0          |                     |
+-------------------+------------+---------------------+
| cells_resized     | 0          |                     |
+-------------------+------------+---------------------+
| nets_rerouted     | 18         | at most 18          |
+-------------------+------------+---------------------+
| die_area_um2      | 24,744.7   | at most 24,745      |
+-------------------+------------+---------------------+

``equiv`` proved the ECO's netlist against the patched synthesis register by
register, and ``rtl`` against the patched Verilog. The figures of the ECO
against release 1.1 (run 12) are given in the table below.

+-----------------------------+-----------------------------+-----------------------------+
| Figure                      | Release 1.1 (run 12)        | ECO 01 (run 13)             |
+=============================+=============================+=============================+
| Setup slack, func SS / TT / | +11.5 / +138.7 / +191.8 ps  | +11.5 / +139.1 / +192.7 ps  |
| FF                          |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Hold slack, FF / TT / SS    | +4.1 / +8.5 / +12.8 ps      | +5.0 / +8.8 / +13.1 ps      |
+-----------------------------+-----------------------------+-----------------------------+
| Setup slack, shift SS       | +4.71 ns                    | +4.71 ns                    |
+-----------------------------+-----------------------------+-----------------------------+
| Mean clock arrival,         | 253.6 / 270.0 ps            | 253.6 / 270.0 ps            |
| core_clk / cfg_clk, SS      |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+
| Port-register skew, SS      | 14.5 ps                     | 14.5 ps                     |
+-----------------------------+-----------------------------+-----------------------------+
| Clock skew, clock slew at   | 36.1 ps, 36.4 ps            | 36.1 ps, 36.4 ps            |
| TT                          |                             |                             |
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
| Mutants caught (draw 0)     | 28 of 30, 18 of 20          | 28 of 30, 18 of 20          |
+-----------------------------+-----------------------------+-----------------------------+
| Coverage, lines / branches  | 100% / 100%                 | 100% / 100%                 |
+-----------------------------+-----------------------------+-----------------------------+
| Gate simulation             | 24 of 24                    | 24 of 24                    |
+-----------------------------+-----------------------------+-----------------------------+
| Router violations, DRC, LVS | 0, 0, pass                  | 0, 0, pass                  |
+-----------------------------+-----------------------------+-----------------------------+
| DRC stock markers (52 of    | 36,785                      | 36,787                      |
| 260 windows)                |                             |                             |
+-----------------------------+-----------------------------+-----------------------------+

Of the 101 figures of ``report.json``, 56 differ, most of them in the third
significant digit or beyond.

The setup and hold paths with the least margin are those of release 1.1. The
paths through the new cells have over 300 ps of setup slack at SS, since they
lie early in a 20-bit add, so no cell was sized. The new wires couple into
about 1,150 neighbouring nets, whose extracted capacitance changed by up to
a few percent. Among them are clock leaf nets of the lanes, and the clock
arrivals moved by fractions of a picosecond, which changed the reference
register of the port budgets and with it the scan-input hold figure at FF
(+4.1 to +5.0 ps).

The release configuration ``signoff/kgrid.toml`` was run on release 1.1's
database of run 12 in the same session and gave SIGNOFF PASS, 29 passed,
with ``record`` 17 of 17 against ``runs/signoff.csv``.

5 Own Checks and Views
======================

The project's own checks on the ECO layout gave the results in the table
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

``make views-check-bad`` (with all of ``make views`` first) wrote the hand-off
folder from the ECO's layout and passed in 31 minutes at 6 threads: every
Liberty view loads alone, the corners are in order, 634 (func) and 636
(shift) port figures of each view lie within 0.6 ps of flat timing without
derates, the netlist links with 66,600 instances and 333 ports, the abstract
has 335 pins, 333 of them at their planned position, and the manifest lists
17 files. Every check then refused its damaged copy. The abstract's 335 pins
and its obstructions are identical to release 1.1's, shape for shape; only
the order in which the file lists them changed, with the supply pins first,
since the database was read back from a DEF. The Liberty tables of all six
views differ from release 1.1's by at most 0.15 ps. The manifest names
``d6f8e41 with local changes``, the changes being these records.

6 make signoff from Release 1.1's Final Database
================================================

To test the order of ``make signoff`` before a release run, a fresh clone of
d6f8e41 was given a build folder holding copies of run 12's cell list,
synthesis and stage files, with their times set in the order of the flow, so
that make took release 1.1's GDS as built. ``make signoff THREADS=8
ECO01_THREADS=6`` with an empty ``HOME`` then ran without intervention and
ended with exit 0 after 62 minutes. Its steps are given in the table below
(times UTC).

+-------------------------------------------------+-----------------+--------+
| Step                                            | Time            | Result |
+=================================================+=================+========+
| Patched copy and synthesis (beside the check    | 09:44 to 09:46  | pass   |
| that release 1.1's GDS is built)                |                 |        |
+-------------------------------------------------+-----------------+--------+
| Release 1.1: ``signoff run signoff/kgrid.toml   | 09:44 to 10:15  | pass,  |
| --record``                                      |                 | 28     |
+-------------------------------------------------+-----------------+--------+
| Release 1.1: the project's checks               | 10:15 to 10:22  | pass   |
+-------------------------------------------------+-----------------+--------+
| ECO: patch, placement, route, finish, GDS       | 09:46 to 10:03  | pass   |
+-------------------------------------------------+-----------------+--------+
| ECO: ``signoff run signoff/kgrid_eco01.toml     | 10:03 to 10:38  | pass,  |
| --record``                                      |                 | 29     |
+-------------------------------------------------+-----------------+--------+
| ECO: the project's checks and their bad cases   | 10:38 to 10:47  | pass   |
+-------------------------------------------------+-----------------+--------+

The two recorded runs wrote their rows into ``runs/signoff.csv`` in turn, and
both sets of 15 figures were kept. The ECO's figures equal those of this run.
The ECO branch is the longer of the two, so a release run of release 1.2
takes release 1.1's flow to GDS (252 minutes in run 12) and about 62 minutes
more, some 5.2 hours at 8 threads, before the views and the release bars,
which run 12 ran beside the tail of ``make signoff``.

7 Not Done and Open
====================

- This run is not the release run of release 1.2. That run, ``make
  signoff`` from a fresh clone of the release commit with an empty ``HOME``,
  then ``make views-check-bad`` and ``signoff run signoff/kgrid_eco01.toml
  --release``, was still to be made (it is run 14), and with it the times by step of the
  six-hour budget.
- A first trial of this run in another work folder used an earlier copy of
  the route script; its routed DEF was byte-identical to this run's. Its
  sign-off failed only in ``frozen``, on an ``except`` entry for the fillers
  under the new cells, which the check does not count as start cells. The
  entry was taken out.
- The project checks of that trial were started with the work folder's
  ``build/pnr`` as a link to run 12's build folder. The scan simulation's
  prerequisites then led make to rebuild release 1.1's synthesis and stages
  1 to 5 there (08:12 to 08:31), until the rebuild was stopped in the clock
  tree stage. The final database, DEF, GDS and SPEF of run 12 and its later
  stages were not touched (their times are those of run 12), and the rebuilt
  files have the sizes of run 12's. The work folders of this run hold a copy
  of run 12's final database and no link.
- The route script's retry for DRT-1231 starts a new session with the named
  pin's net added to the list. DRT-1231 did not occur in this run, and the
  retry was tried only with the error raised on purpose in a test copy.
- The patch finder judges equality by simulation of 4,096 vectors. The
  proofs are sign-off's ``equiv`` and ``rtl``, which passed.
- The global router of the scratch session does not count the held wiring
  in its capacity; the detailed router placed the 18 nets without a
  violation.
