=======================
kgrid Integration Notes
=======================

1 Design
========

The kgrid block is one of the eight gridding engines of the MRI reconstruction
accelerator. It takes tiles of k-space samples on a 128-bit AXI4-Stream at its
west edge, returns a 12 x 12 patch of grid points for each tile on a 64-bit
AXI4-Stream at its east edge, and is configured over AXI4-Lite at its south
edge. The function, ports and registers are specified in the kgrid Interface
Specification and the architecture in the kgrid Block Specification.

The block is delivered hard and flat, as one level named ``kgrid`` on ASAP7
under the yield-approved cell list. This is release 1.1, made in run 12 from
commit 5f401ba (RTL frozen at b744e0e). Against release 1.0 (run 10, commit
7d4ec93) its pins are fixed by a plan (section 4.1) and its clock nets are
routed on a non-default rule (section 2.2); the RTL, constraints and outline
are the same. Each figure in these notes names the run that produced it:
figures of run 12 describe release 1.1, and tables that still name run 10
were not measured again on release 1.1. Figures from runs stand in the tables
of sections 2.3, 5.3, 6.2, 7.4 and 8. ECO 01 (section 9, run 13) rounds the
grid words half up on release 1.1's routed layout, with its ports, pins,
clock trees and placement unchanged. The ECO's layout is release 1.2, made in
run 14 from commit cea7f00. ECO 02 (section 10, runs 15 and 16) mends BUSY
at the hand-over of a tile and QUEUE_LEVEL in a core reset on release 1.2's
routed layout in the same way. Its layout is release 1.3, made in run 16, and
``make views`` writes the hand-off views from it. Run 14 built release 1.1
again with the same figures as run 12, so the figures of run 12 in these
notes hold for release 1.1 as built at cea7f00, section 9.4 gives those of
release 1.2 and section 10.3 those of release 1.3. The block as seen from the
chip is summarized in the table below.

+----------------+----------------------------------------------------------------+
| Item           | Value                                                          |
+================+================================================================+
| Top cell       | ``kgrid``                                                      |
+----------------+----------------------------------------------------------------+
| Die            | 192.132 x 128.790 um, with a core of 189.972 x 126.630 um and  |
|                | a 1.08 um margin. The outline was frozen with the RTL and does |
|                | not change.                                                    |
+----------------+----------------------------------------------------------------+
| Signal pins    | 333, on M4 at the west and east edges and on M5 at the south   |
|                | edge                                                           |
+----------------+----------------------------------------------------------------+
| Supply pins    | VDD and VSS, as straps on M9 across the core                   |
+----------------+----------------------------------------------------------------+
| Layers         | Signals on M1 to M7. M8 and M9 carry power only.               |
+----------------+----------------------------------------------------------------+
| Clocks         | ``core_clk`` at 943 ps, ``cfg_clk`` at 1,886 ps (core_clk      |
|                | divided by two)                                                |
+----------------+----------------------------------------------------------------+
| Resets         | ``core_rst_n`` and ``cfg_rst_n``, synchronous and active low   |
+----------------+----------------------------------------------------------------+
| Modes          | func, and shift (scan shift at 100 MHz)                        |
+----------------+----------------------------------------------------------------+
| Macros         | 8 x fakeram_256x64 (sample buffer), 2 x fakeram7_64x28 (bin    |
|                | directory)                                                     |
+----------------+----------------------------------------------------------------+

2 Clocks
========

2.1 Generation
--------------

The block contains no clock divider, clock multiplexer or synchronizer. Both
clocks come from the chip clock generator to the south edge, with the
properties given in the table below. In the func mode ``cfg_clk`` is
``core_clk`` divided by two, and each of its rising edges must coincide at the
pins with a rising edge of ``core_clk``. In the shift mode both pins take the
same 100 MHz clock, because flops of both domains share the scan chains
(section 6).

+------------------------------+------------------------+----------------------------+
| Property                     | core_clk               | cfg_clk                    |
+==============================+========================+============================+
| Period, func                 | 943 ps (1.06 GHz)      | 1,886 ps, core_clk divided |
|                              |                        | by two                     |
+------------------------------+------------------------+----------------------------+
| Period, shift                | 10 ns                  | 10 ns                      |
+------------------------------+------------------------+----------------------------+
| Waveform                     | Rising at 0, 50% duty  | Rising at 0 with a         |
|                              | cycle                  | core_clk rising edge, 50%  |
|                              |                        | duty cycle                 |
+------------------------------+------------------------+----------------------------+
| Source latency               | 0                      | 0                          |
+------------------------------+------------------------+----------------------------+
| Uncertainty, setup and hold  | 28 ps and 8 ps         | 28 ps and 8 ps             |
+------------------------------+------------------------+----------------------------+
| Skew between the two pins    | 0                      | 0                          |
+------------------------------+------------------------+----------------------------+
| Driving cell at the pin      | BUFx4_ASAP7_75t_R      | BUFx4_ASAP7_75t_R          |
+------------------------------+------------------------+----------------------------+

These are the values of the mode constraints. The specification's limit for the
cfg_clk period is 1,887 ps (530 MHz). The constraints use 1,886 ps, twice the
core period, so that both clocks are timed as one synchronous system. No clock
transition is set, so the slew at each pin is that of the BUFx4_ASAP7_75t_R
driving cell.

The block was timed with both clock pins switching at the same instant. The
uncertainty of 28 ps for setup and 8 ps for hold is its only allowance for
jitter and for skew between the pins. The paths between the two domains lie
inside the block and are not in its Liberty view, so a chip-level analysis
cannot see them. The chip clock generator and tree must therefore keep the skew
between the rising edges at the two pins, together with the jitter, within that
uncertainty.

2.2 Clock Trees
---------------

Each clock has a separate tree, built from LVT buffers on M4 to M7. ``cfg_clk``
reaches about a seventh of the registers, so buffers at its root delay it until
its mean arrival at the registers matches that of ``core_clk``. The SRAM clock
pins hang on the core_clk register tree, each behind a separate buffer, and the
three lanes and the loader are clocked through clock gates on core_clk. The
Liberty view gives the insertion delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, against which the
chip tree can balance the block.

Every clock net, trunk and leaf, is routed on the non-default rule
``CLOCK_2S``: twice the default spacing on the clock layers (0.048 um on M4
and M5, 0.064 um on M6 and M7) at the default width. The doubled spacing
halves the coupling of each clock wire to its neighbours. A wider wire is not
used, since the kit's width table allows no width between the default and
five times it (0.120 um on M4 and M5). The trees are built and repaired
without the rule, and the rule is put on every clock net before the first
global route, so both routers honour it; ``scripts/check_clock_rule.py``
holds the final DEF to it (every clock net carries the rule, and no clock
wire runs closer than the rule to another net).

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pins (kgrid Block Specification, section 7.1). A chip tree
that balances the clock pins of the block by their insertion delay gives the
neighbours the clock edge that the budgets assume.

2.3 Measured Skew and Slew
--------------------------

The clock figures of release 1.1 (run 12) and of release 1.0 (run 10) are
given in the table below, measured on the extracted layout of each final
database by ``signoff run`` and by the project's skew script. The clock-net
rule of release 1.1 came with the fixed pins, and the run does not separate
their shares.

+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Figure                               | Limit                    | Run 10                     | Run 12                     |
+======================================+==========================+============================+============================+
| Difference of the mean arrivals of   | 30 ps (project target)   | 8.6 ps at SS, 5.5 ps at FF | 16.4 ps at SS, 9.9 ps at FF|
| core_clk and cfg_clk at the          |                          |                            |                            |
| registers                            |                          |                            |                            |
+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Insertion delay at SS, core_clk      |                          | 265.6 / 283.4 / 323.1 ps   | 239.6 / 253.6 / 270.5 ps   |
| (min / mean / max over registers)    |                          |                            |                            |
+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Mean arrival at the registers,       |                          | 283.4 / 292.0 ps           | 253.6 / 270.0 ps           |
| core_clk / cfg_clk, SS (sign-off)    |                          |                            |                            |
+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Skew at the port registers, func SS, | 47.2 ps                  | 24.3 ps                    | 14.5 ps                    |
| core_clk                             |                          |                            |                            |
+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Clock slew at TT                     | 60 ps                    | 30.5 ps                    | 36.4 ps                    |
+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Clock nets on the rule CLOCK_2S      | all                      | none (no rule)             | 570 of 570                 |
+--------------------------------------+--------------------------+----------------------------+----------------------------+
| Nearest wire of another net beside a | rule: 0.048 um (M4, M5), | 0.024 um (M4, M5), 0.032   | 0.072 um (M4, M5), 0.096   |
| clock wire                           | 0.064 um (M6, M7)        | um (M6)                    | um (M6, M7)                |
+--------------------------------------+--------------------------+----------------------------+----------------------------+

3 Resets
========

Both resets are synchronous and active low, and the block has no reset
synchronizer. Each reset must be driven by logic on its own clock, because it
is timed as an input of that clock with 40% of the period outside the block
(section 4.2). Both clocks must run while a reset is low. The behaviour of each
reset is summarized in the table below. The full rules are given in the kgrid
Interface Specification, section 7.

+------------------+---------------------------------+-------------------------------+
| Property         | core_rst_n                      | cfg_rst_n                     |
+==================+=================================+===============================+
| Clock            | core_clk                        | cfg_clk                       |
+------------------+---------------------------------+-------------------------------+
| Low for at least | 4 core cycles                   | 2 cfg cycles                  |
+------------------+---------------------------------+-------------------------------+
| Resets           | Both buffer halves, the origin  | The AXI4-Lite slave and its   |
|                  | queue, the lanes and the result | control registers             |
|                  | buffer (tiles in flight are     |                               |
|                  | lost), the error bits, HOLD and |                               |
|                  | TILE_COUNT                      |                               |
+------------------+---------------------------------+-------------------------------+
| Ports while low  | s_axis_tready and m_axis_tvalid | Every AXI4-Lite ready and     |
|                  | are 0. The AXI4-Lite slave      | valid output is 0, and a      |
|                  | keeps working, ORIGIN writes    | pending response is dropped.  |
|                  | get SLVERR and                  | Both streams keep running.    |
|                  | STATUS.CORE_RESET is 1.         |                               |
+------------------+---------------------------------+-------------------------------+
| Kept             | RADIUS_SQ, kernel table, ORIGIN | RADIUS_SQ, kernel table,      |
|                  |                                 | ORIGIN, tiles in flight       |
+------------------+---------------------------------+-------------------------------+
| First transfer   | An ORIGIN write accepted at the | The slave accepts a transfer  |
| after release    | first cfg edge gets OKAY. The   | in the first cfg cycle.       |
|                  | first sample beat is accepted   |                               |
|                  | once that origin has been       |                               |
|                  | taken.                          |                               |
+------------------+---------------------------------+-------------------------------+

No order between the two resets is required, since each domain can be reset
while the other runs. At power-up both resets are held low for their minimum
lengths with both clocks running and may then be released in either order.
RADIUS_SQ, the kernel table and ORIGIN have no reset, so software writes
RADIUS_SQ and the kernel table before the first tile and pushes origins once
``core_rst_n`` is high (kgrid Interface Specification, section 6.2).

A core reset alone can end the grid stream inside a tile, without TLAST. The
next word after the reset is word 0 of the next tile, and the consumer of
``m_axis`` must allow for the shortened tile. A four-state simulation of the
RTL and of the synthesized netlist in run 10 found no control output unknown
after reset.

4 Ports
=======

4.1 Pin Placement
-----------------

The pins are fixed by a plan, ``flow/pin_plan.txt``, which the floorplan
script reads: each pin is placed there with ``place_pin`` at its planned
position and layer, and is FIXED from the floorplan on. No later stage places
pins, and placement stops if any pin is no longer fixed. An RTL change, an ECO
or a new seed therefore leaves every pin where it is, and a chip that places
several kgrid blocks routes to the same positions in each.

The plan groups the ports by interface in a fixed sequence along each edge,
with the bits of each bus in index order, on the track grid of the pin's layer
(M4 at y = 0.012 + k x 0.048 um on the west and east edges, M5 at x = 0.012 +
k x 0.048 um on the south edge). Each pin is 0.024 um wide and reaches 0.084 um
into the die. The groups are placed from the data flow:

- Samples in, west edge, M4, 0.240 um pitch: centred on the middle band
  between the macro rows (y = 43.080 to 85.662 um), since the loader writes
  both rows, with 3.8 um to each row. The handshake and keep pins stand in the
  middle of the data, since ``s_axis_tvalid`` and ``s_axis_tready`` reach every
  register of the input stage.
- Grid out, east edge, M4, 0.192 um pitch: centred at y = 88.1 um, the centre
  of the writer's slot registers in the placement of release 1.0, which feed
  the output registers. ``m_axis_tready`` enables all 64 output registers and
  carries the block's tightest budget (470 ps outside the block), so it and
  the other two control pins stand in the middle of the data.
- South edge, M5, 0.192 um pitch, east of the macro rows (x >= 97.960 um):
  ``core_clk`` at the west end of the span, the point of the edge nearest the
  centre of its registers, followed by ``core_rst_n`` and the scan pins; the
  AXI4-Lite pins centred on the register file and kernel table (x = 135.3 um
  in release 1.0), write channels to the west and read channels to the east of
  ``cfg_clk``, which enters at that centre, followed by ``cfg_rst_n``. Each
  clock pin has one empty pin position on each side.

The scan chains are stitched after placement along bands of the die, so their
ends lie across the core, and the scan pins sit beside the core clock. The
plan is given in the table below, which ``scripts/pin_table.py`` generates
from the plan; ``make pin-table`` writes it and ``make pin-table-check`` fails
when it differs from the plan.

.. include:: pin_table.rst

The floorplan check (``make check-floorplan``) holds the placed database to
the plan: every port planned, each pin at its planned centre within 0.001 um,
on its planned layer and FIXED. ``make check-floorplan-bad`` moves one pin by
one pitch and unfixes another, and the check refuses both. The view check
``view-check-pins`` holds the abstract ``kgrid.lef`` to the same plan, and
``make views-check-bad`` shows it refusing an abstract with one pin missing
and one moved.

4.2 Budgets
-----------

The port budgets of the func mode are given in the table below. They are the
specification's, with the driving cell and load that the constraints assume
outside the block. Delays count from the mean clock arrival at the block's
registers, and the minimum input and output delays are 0 ps at all ports.

+-------------------+----------+-----------------+-----------------+-------------------+------+
| Ports             | Clock    | Input delay     | Output delay    | Driving cell      | Load |
+===================+==========+=================+=================+===================+======+
| s_axis_*          | core_clk | 380 ps          | 380 ps          | BUFx2_ASAP7_75t_R | 4 fF |
|                   |          |                 | (s_axis_tready) |                   |      |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| m_axis_*          | core_clk | 470 ps          | 470 ps          | BUFx2_ASAP7_75t_R | 4 fF |
|                   |          | (m_axis_tready) |                 |                   |      |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| s_axil_*          | cfg_clk  | 1,040 ps        | 1,040 ps        | BUFx2_ASAP7_75t_R | 8 fF |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| core_rst_n        | core_clk | 377.2 ps (40%)  |                 | BUFx2_ASAP7_75t_R |      |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| cfg_rst_n         | cfg_clk  | 754.4 ps (40%)  |                 | BUFx2_ASAP7_75t_R |      |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| scan_en, scan_in  | core_clk | 377.2 ps (40%)  |                 | BUFx2_ASAP7_75t_R |      |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| scan_out          | core_clk |                 | 377.2 ps (40%)  |                   | 4 fF |
+-------------------+----------+-----------------+-----------------+-------------------+------+
| core_clk, cfg_clk |          |                 |                 | BUFx4_ASAP7_75t_R |      |
+-------------------+----------+-----------------+-----------------+-------------------+------+

In the shift mode every port has 4,000 ps (40% of 10 ns) outside the block,
input and output, against the clock of its domain. The drivers are the same,
and each output carries 4 fF. The time that each budget leaves inside the block
is derived in the kgrid Block Specification, section 7.2.

The repair stage places a BUFx2_ASAP7_75t_R at each signal port other than the
clocks, and later repair may resize it, so the outside sees one cell at each
pin. The AXI4-Lite ports are timed against ``cfg_clk``, and the fabric side of
that interface must be clocked by ``cfg_clk`` or by a clock with the same
edges.

4.3 Constant and Unused Ports
-----------------------------

The ports in the table below carry no information by design, and each is listed
with its reason in the sign-off configuration.

+----------------------------+------------------------+------------------------------+
| Ports                      | Behaviour              | Reason                       |
+============================+========================+==============================+
| s_axil_bresp[0],           | Always 0               | The slave answers OKAY (00)  |
| s_axil_rresp[0]            |                        | or SLVERR (10) only          |
+----------------------------+------------------------+------------------------------+
| s_axil_awaddr[1:0],        | Not read               | The registers are word       |
| s_axil_araddr[1:0]         |                        | aligned                      |
+----------------------------+------------------------+------------------------------+
| s_axil_wdata[31:25]        | Not read               | No register holds write data |
|                            |                        | above bit 24                 |
+----------------------------+------------------------+------------------------------+
| scan_out[7:0] in func      | Follows the last flop  | The port is driven by that   |
|                            | of its chain           | flop's output net            |
+----------------------------+------------------------+------------------------------+

5 Power
=======

5.1 Grid and Supply Pins
------------------------

The block has one supply domain, VDD and VSS, which feeds the standard cells
and the SRAM macros. The grid runs from M1 and M2 rails along the cell rows
through straps on M5, M6 and M7 to a mesh on M8 and M9, and the M9 straps are
the supply pins. There is no core ring and no supply pin on an edge. The straps
of the mesh are given in the table below, and their positions are those of the
abstract.

+-------+------------+--------+------------+-----------------+----------------------+
| Layer | Direction  | Width  | VDD to VSS | Pitch of a VDD  | Role                 |
|       |            |        | spacing    | and VSS pair    |                      |
+=======+============+========+============+=================+======================+
| M8    | Horizontal | 1.6 um | 0.8 um     | 10.8 um         | Mesh inside the      |
|       |            |        |            |                 | block                |
+-------+------------+--------+------------+-----------------+----------------------+
| M9    | Vertical   | 1.6 um | 0.8 um     | 10.8 um         | Mesh and supply pins |
+-------+------------+--------+------------+-----------------+----------------------+

The lower straps, including the M5 and M6 grids at 2.16 um over each SRAM, are
described in the kgrid Block Specification, section 9.4.

5.2 Connection of the Chip Grid
-------------------------------

The abstract covers each layer that the block uses, M1 to M9, with an
obstruction over the whole block apart from the pin shapes, so chip wires can
cross the block only above M9. The chip grid connects to the M9 pins either
with M9 straps laid on the pins, in line with them, or from the kit's Pad
layer, the only routing layer above M9, through V9 cuts. Pad runs horizontally
and crosses each M9 strap. All M9 straps of both nets must be connected,
because the block's IR drop was analysed with its M9 pins as the sources.

5.3 IR Drop Budget
------------------

The requirements limit the static IR drop to 2% per rail. It is judged at TT
(0.7 V), where 2% is 14.0 mV. In the accelerator the drop of the chip grid down
to the M9 pins adds to the drop inside the block, so the limit is shared
between the two levels. The share that the block uses in run 10 and the share
left for the chip grid are given in the table below, together with the power
that the grid must deliver.

+------------------------+---------------+----------------------+-----------------------+
| Figure                 | Limit         | Block, run 10        | Left for the chip     |
|                        |               |                      | grid                  |
+========================+===============+======================+=======================+
| Static IR drop, VDD    | 2% (14.0 mV)  | 1.55% (10.9 mV)      | 0.45% (3.1 mV)        |
+------------------------+---------------+----------------------+-----------------------+
| Static IR drop, VSS    | 2% (14.0 mV)  | 1.21% (8.5 mV)       | 0.79% (5.5 mV)        |
+------------------------+---------------+----------------------+-----------------------+
| Power on the workload  |               | 90.9 mW (about 130   |                       |
| run at TT              |               | mA at 0.7 V)         |                       |
+------------------------+---------------+----------------------+-----------------------+

The worst drop of the block lies at the bin directory macro
``bin_directory.g_set[1]`` in the middle band. The SRAM power in these figures
is that of the requirements (4 mW for each 256x64 and 1 mW for each 64x28
macro), and the logic power comes from the activity of the workload run, so the
figures are estimates.

6 Scan
======

6.1 Chains
----------

Scan shift runs on eight chains that cover all flops of both domains. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. The flops are the kit's SDFHx scan
flops, which have a QN output only. The chains are stitched after global
placement, one clock domain after the other (cfg_clk flops first), in
serpentine bands 5.4 um high, and the sequence is cut into chains whose lengths
differ by at most one flop. Where chain 1 passes from cfg_clk to core_clk
flops, a DLLx1_ASAP7_75t_R lockup latch (``scan_lockup_1_0``) on cfg_clk holds
the bit for half a cycle, so that the difference in arrival between the two
trees cannot lose it.

The conditions of a shift are given in the table below.

+----------------+----------------------------------------------------------------+
| Item           | Condition                                                      |
+================+================================================================+
| scan_en        | 1 for the whole shift and 0 in operation. It is also the test  |
|                | enable of the four clock gates (three lanes and the loader),   |
|                | which it holds open.                                           |
+----------------+----------------------------------------------------------------+
| Clocks         | core_clk and cfg_clk both at 10 ns (100 MHz), with the same    |
|                | rising edges                                                   |
+----------------+----------------------------------------------------------------+
| Port budgets   | 4,000 ps outside the block for scan_in and scan_out, against   |
|                | core_clk                                                       |
+----------------+----------------------------------------------------------------+

Sign-off holds ``scan_en`` at 0 in func and at 1 in shift by case analysis, so
no sign-off mode times a change of ``scan_en`` or a capture cycle. The flow
constraints time ``scan_en`` at speed against core_clk with 377.2 ps outside
the block, and its buffer tree was built and repaired against that budget.

6.2 Measured Chains
-------------------

The scan figures of run 10 are given in the table below. Equivalence matched
7,553 registers in that run, and the stitching rule gives the one flop beyond
eight chains of 944 to chain 0. The shift simulation ran 945 + 64 = 1,009
cycles, which agrees.

+----------------------------------------+----------------------------------------+
| Figure                                 | Run 10                                 |
+========================================+========================================+
| Scan flops                             | 7,553, all flops of the block          |
+----------------------------------------+----------------------------------------+
| Chain lengths                          | 945 flops on chain 0, 944 flops on     |
|                                        | chains 1 to 7                          |
+----------------------------------------+----------------------------------------+
| Lockup latches                         | 1, on chain 1                          |
+----------------------------------------+----------------------------------------+
| Shift simulation of the final netlist  | Pass on all eight chains, 1,009 shift  |
|                                        | cycles                                 |
+----------------------------------------+----------------------------------------+
| One full load at 100 MHz               | 945 shift cycles, 9.45 us              |
+----------------------------------------+----------------------------------------+
| Shift slack                            | Setup +4.72 ns at SS, hold +8.3 ps at  |
|                                        | FF                                     |
+----------------------------------------+----------------------------------------+

7 Views
=======

7.1 Build and Checks
--------------------

``make views`` writes the hand-off views from the final database (after the
ECO) into ``build/handoff/``, checks them, and then writes and checks a
manifest. In a clean checkout it first runs the flow to GDS. The folder holds
only what goes to integration, which is the files in the table below. Logs,
the constraints that the models were written from and the flat timing that
the checks compare with stay in ``build/views/``.

+----------------------------------+------------------------------------------------------+
| File                             | Content                                              |
+==================================+======================================================+
| kgrid.gds                        | Routed layout                                        |
+----------------------------------+------------------------------------------------------+
| kgrid.lef                        | Abstract                                             |
+----------------------------------+------------------------------------------------------+
| kgrid.v                          | Netlist                                              |
+----------------------------------+------------------------------------------------------+
| kgrid_MODE_CORNER.lib            | Timing models, func and shift at SS, TT and FF       |
+----------------------------------+------------------------------------------------------+
| kgrid_CORNER.spef                | Parasitics, one file for each corner                 |
+----------------------------------+------------------------------------------------------+
| kgrid_func.sdc, kgrid_shift.sdc  | Mode constraints with their reference registers      |
+----------------------------------+------------------------------------------------------+
| kgrid_removed_cells.rpt          | Cells removed from the kit by the cell list          |
+----------------------------------+------------------------------------------------------+
| kgrid_audit.rpt                  | Audit of the netlists and databases for removed      |
|                                  | cells                                                |
+----------------------------------+------------------------------------------------------+
| kgrid_view_checks.rpt            | Result lines of the model sessions and every view    |
|                                  | check                                                |
+----------------------------------+------------------------------------------------------+
| kgrid_manifest.txt               | Each file above with the make target and script that |
|                                  | wrote it and its SHA-256, under the commit and the   |
|                                  | checksum of the final database                       |
+----------------------------------+------------------------------------------------------+

Each check runs in a session of its own and stops ``make views`` when it
fails. The checks are given in the table below. The timing models are
compared with flat timing of the hand-off netlist, read with the kit's
Liberty and the hand-off SPEF of the same corner under the constraints that
the model was written from. ``make views-check-bad`` gives each check a
damaged copy of its views and fails unless the check refuses it.

+----------------------+------------------+-----------------------------------------------------+
| Check                | Runs             | Condition                                           |
+======================+==================+=====================================================+
| Clock edges          | Each model       | Every register clock pin has a rising clock         |
|                      | session (6)      | arrival. In shift, the SE pins of all 7,553 scan    |
|                      |                  | flops are held at 1.                                |
+----------------------+------------------+-----------------------------------------------------+
| Liberty              | Each mode and    | The model loads alone in OpenSTA, and its signal    |
|                      | corner (6)       | and supply pins are those of the abstract.          |
+----------------------+------------------+-----------------------------------------------------+
| Corner order         | Each mode (2)    | At each clocked output the clock-to-output of FF is |
|                      |                  | below that of TT, and that of TT below SS.          |
+----------------------+------------------+-----------------------------------------------------+
| Timing               | Each mode and    | The model, instanced in a test top, gives every     |
|                      | corner (6)       | port's setup, hold and clock-to-output within 5 ps  |
|                      |                  | of flat timing, both timed without derates.         |
|                      |                  | Timing that only one of them has is a failure.      |
+----------------------+------------------+-----------------------------------------------------+
| Netlist              | Once             | It links against the kit with no physical-only      |
|                      |                  | cell, and its ports are the signal pins of the      |
|                      |                  | abstract.                                           |
+----------------------+------------------+-----------------------------------------------------+
| Abstract and SPEF    | Once             | The abstract has the size of the die and a pin of   |
|                      |                  | the right type for each port, and its obstructions  |
|                      |                  | cover each SRAM on each routing layer that the SRAM |
|                      |                  | uses. Each SPEF equals the extraction that the      |
|                      |                  | final timing read.                                  |
+----------------------+------------------+-----------------------------------------------------+
| Outline              | Once             | The abstract, placed in a test outline and bound to |
|                      |                  | a top written from the netlist's ports, has the     |
|                      |                  | ports of the final database in name, direction,     |
|                      |                  | use, layer and shape, and its obstructions and pins |
|                      |                  | cover all metal of the block on each routing layer. |
+----------------------+------------------+-----------------------------------------------------+
| Audit                | Once             | The synthesized netlist, every stage database, the  |
|                      |                  | final DEF and the hand-off netlist hold no removed  |
|                      |                  | cell.                                               |
+----------------------+------------------+-----------------------------------------------------+
| Manifest             | Once             | Every listed file is present with its checksum, and |
|                      |                  | the folder holds no other file.                     |
+----------------------+------------------+-----------------------------------------------------+

7.2 Contents
------------

The views are given in the table below with what each one leaves out.

+--------------+------------------------------+----------------+------------------------+
| View         | Content                      | Corners or     | Left out               |
|              |                              | modes          |                        |
+==============+==============================+================+========================+
| GDS          | Routed layout with the kit's |                | SRAM layouts (the      |
|              | standard-cell layouts        |                | platform ships none,   |
|              |                              |                | so the ten macros are  |
|              |                              |                | empty cells) and metal |
|              |                              |                | fill                   |
+--------------+------------------------------+----------------+------------------------+
| LEF abstract | Outline, 333 signal pins,    |                | Routing resources over |
|              | VDD and VSS pins on M9, one  |                | the block              |
|              | obstruction on each layer    |                |                        |
|              | from M1 to M9                |                |                        |
+--------------+------------------------------+----------------+------------------------+
| Netlist      | Final Verilog with the scan  |                | Tap and filler cells   |
|              | chains, clock trees and      |                |                        |
|              | repair buffers               |                |                        |
+--------------+------------------------------+----------------+------------------------+
| SPEF         | Parasitics of the final      | SS, TT, FF     | RC corners. One        |
|              | layout                       |                | extraction with the    |
|              |                              |                | kit's single rule set  |
|              |                              |                | is written for all     |
|              |                              |                | three corners.         |
+--------------+------------------------------+----------------+------------------------+
| SDC          | Mode constraints with the    | func, shift    |                        |
|              | port budgets resolved to     |                |                        |
|              | their reference registers on |                |                        |
|              | the extracted layout         |                |                        |
+--------------+------------------------------+----------------+------------------------+
| Liberty      | Timing model with VDD and    | SS, TT and FF, | OCV derates, clock     |
|              | VSS as supply pins           | for func and   | uncertainty, paths     |
|              |                              | for shift      | between registers, and |
|              |                              |                | the dependence of      |
|              |                              |                | checks on slew         |
+--------------+------------------------------+----------------+------------------------+

Each obstruction of the abstract is one rectangle over the full width of the
block, from y = 0 to y = 128.003 um of the 128.79 um die, on every layer from
M1 to M9. It therefore overlaps every signal pin shape, so a top router that
does not access pins under an obstruction must reach each pin from outside
the outline, at the die edge where the pins lie. The strip from y = 128.003 um
to the north edge is not obstructed on any layer, and the block has no metal
there.

The Liberty view carries the setup and hold checks of the inputs, the
clock-to-output arcs as tables over the output load, and the insertion delay
of each clock pin. The checks are single values, and the arcs were computed
with an ideal edge at the clock pins, because a driving cell on a clock port
is counted into every arc and shows the block's hold about 25 ps better than
it is. Register-to-register paths, including those between core_clk and
cfg_clk, stay inside the block, which is why section 2.1 holds the skew
between the clock pins to the uncertainty.

The shift models are written with ``scan_en`` held at 1 on the SE pins of the
7,553 scan flops and not on the port, where the shift SDC view holds it. From
the port the constant also reaches the test enable of the four clock gates,
and OpenSTA then disables their rising CLK to GCLK arc, so the registers
behind the gates would have no rising edge and their inputs and outputs no
timing in the model. In the shift models ``scan_en`` has setup and hold
checks against core_clk, which the func models do not have, and every
``scan_in`` has its checks and every ``scan_out`` its clock-to-output.

The models hold nominal delays, because the model is written without the
derates and uncertainty of the constraints, so the chip analysis applies its
own. The top derates the model's clock-to-output arcs like those of any cell
but not its setup and hold values, which then lack 5% of the block's clock
insertion and port path delays. The earliest clock-to-output is taken from
the latest path of the faster edge, which leaves out the spread between the
block's paths to an output. With the derates the models are therefore
optimistic by the amounts of section 7.4, which the chip analysis must either
hold as margin at the ports or recover by derating the block's port paths
itself.

The SDC views name reference registers inside the block, so they apply to the
netlist with its SPEF and not to the Liberty view. Timing through the SRAM
macros rests on their typical-only Liberty views with a 10% derate at all
corners (kgrid Block Specification, section 5), so each figure on those paths
is an estimate. The netlist is simulated with the project's SRAM models in
``tb/models/``, because the kit's model of the 256x64 macro ORs writes together
and the 64x28 macro has none.

7.3 Corners and Modes
---------------------

The corners are those of the kit's Liberty, as given in the table below. Both
modes are timed at each of them.

+----------+-----------+--------------+-------------------------------------------------+
| Corner   | Voltage   | Temperature  | Used for                                        |
+==========+===========+==============+=================================================+
| SS       | 0.63 V    | 100 C        | Setup and hold                                  |
+----------+-----------+--------------+-------------------------------------------------+
| TT       | 0.70 V    | 25 C         | Setup and hold, IR drop, power, clock slew      |
+----------+-----------+--------------+-------------------------------------------------+
| FF       | 0.77 V    | 0 C          | Setup and hold                                  |
+----------+-----------+--------------+-------------------------------------------------+

7.4 Figures of Run 12
---------------------

The views were written from the final database of run 12, the release run of
release 1.1 (commit 5f401ba, built in a fresh clone), whose ``signoff run``
gave SIGNOFF PASS. Its sign-off figures and those of the view checks are given
in the table below. The worst setup path of the func mode at SS lies inside
lane 0; at TT and FF it starts at ``m_axis_tready``, whose 470 ps budget is
the port budget with the least margin.

+------------------------------------+--------------------------------------------+
| Figure                             | Run 12                                     |
+====================================+============================================+
| Setup slack, func                  | +11.5 ps at SS, +138.7 ps at TT, +191.8 ps |
|                                    | at FF                                      |
+------------------------------------+--------------------------------------------+
| Hold slack, func and shift         | +12.8 ps at SS, +8.5 ps at TT, +4.1 ps at  |
|                                    | FF                                         |
+------------------------------------+--------------------------------------------+
| Setup slack, shift                 | +4.71 ns at SS, +4.80 ns at TT, +4.86 ns   |
|                                    | at FF                                      |
+------------------------------------+--------------------------------------------+
| Clock-to-output of m_axis_tvalid   | 396.9 ps at SS, 285.9 ps at TT, 223.1 ps   |
| in the Liberty view                | at FF                                      |
+------------------------------------+--------------------------------------------+
| Register clock pins without a      | 0 of 7,564 in every mode and corner        |
| rising edge in the model sessions  |                                            |
+------------------------------------+--------------------------------------------+
| Port figures of the models against | 634 (func) and 636 (shift) at each corner, |
| flat timing, without derates       | all within 0.6 ps                          |
+------------------------------------+--------------------------------------------+
| Abstract                           | 335 pins (333 signal, 2 supply), 10 SRAMs  |
|                                    | covered, no open metal on M1 to M9, 333 of |
|                                    | 333 signal pins at their planned position  |
+------------------------------------+--------------------------------------------+
| Netlist                            | 66,594 instances, 66,584 placed cells      |
+------------------------------------+--------------------------------------------+

The optimism of the models with the derates (section 7.2) is given in the
table below as the largest difference from flat timing over all ports of both
modes, model minus flat, in ps (run 12). A chip analysis without its own
derates on the block's port paths should keep these amounts as margin at the
ports.

+---------------------------+-------------------+-------------------+-------------------+
| Figure                    | SS                | TT                | FF                |
+===========================+===================+===================+===================+
| Input setup               | -37.1 (resets)    | -26.5 (resets)    | -21.1 (resets)    |
+---------------------------+-------------------+-------------------+-------------------+
| Input hold                | -22.0 (s_axil\_)  | -15.6 (s_axil\_)  | -11.9 (s_axil\_)  |
+---------------------------+-------------------+-------------------+-------------------+
| Clock-to-output, latest   | -0.6 (s_axil\_)   | -0.6 (s_axil\_)   | -0.6 (s_axil\_)   |
+---------------------------+-------------------+-------------------+-------------------+
| Clock-to-output, earliest | +26.3 (s_axil\_)  | +18.7 (s_axil\_)  | +14.6 (s_axil\_)  |
+---------------------------+-------------------+-------------------+-------------------+

8 Known Limitations
===================

The limitations that the scripts and the run records show are given in the
table below, each with its reason.

+------------------------------------------------+--------------------------------+
| Limitation                                     | Reason                         |
+================================================+================================+
| The clock trees have no dummy loads.           | The tree builder finds no      |
|                                                | physical master for its dummy  |
|                                                | inverter (CTS-0118).           |
+------------------------------------------------+--------------------------------+
| The SRAM macros are black boxes. Their timing  | The platform ships the two     |
| is typical only with a 10% derate, their power | macros with a typical Liberty  |
| is the figure of the requirements, and DRC and | view, no power and no layout.  |
| LVS judge them by their LEF pins.              |                                |
+------------------------------------------------+--------------------------------+
| The three SPEF files hold the same parasitics. | The kit's extraction rules     |
|                                                | have one RC model.             |
+------------------------------------------------+--------------------------------+
| Paths between registers, derates and           | OpenROAD's timing model keeps  |
| uncertainty are not in the Liberty view.       | the arcs seen at the ports     |
|                                                | only and is written without    |
|                                                | the derates and uncertainty of |
|                                                | the constraints.               |
+------------------------------------------------+--------------------------------+
| No change of scan_en and no capture cycle is   | Both sign-off modes hold       |
| signed off.                                    | scan_en constant.              |
+------------------------------------------------+--------------------------------+
| DRC ran on 52 of the die's 260 windows, and    | The sign-off command chooses   |
| 36,785 markers lay in 20 rules that stock      | the windows and leaves those   |
| blocks break too (run 12). On release 1.2's    | rules unjudged.                |
| layout ten draws covered 164 windows, among    |                                |
| them those of the six new cells, and 96 were   |                                |
| never drawn (run 14). On release 1.3's layout  |                                |
| six draws covered 141, among them those of its |                                |
| three new cells (run 15).                      |                                |
+------------------------------------------------+--------------------------------+
| LVS traced metal and vias to the cell pins,    | The kit has no LVS deck.       |
| with 0 shorts and 0 of 67,363 nets open (run   |                                |
| 12), and compared no devices.                  |                                |
+------------------------------------------------+--------------------------------+
| Antennas are not checked in effect.            | ASAP7 states no antenna rule,  |
|                                                | so the check only confirms     |
|                                                | that the rules are empty.      |
+------------------------------------------------+--------------------------------+
| The GDS carries no metal fill.                 | The flow places filler cells   |
|                                                | only.                          |
+------------------------------------------------+--------------------------------+
| Only static IR drop was analysed.              | The requirements set a static  |
|                                                | limit only.                    |
+------------------------------------------------+--------------------------------+
| Hold inside the block has +4.5 ps at FF (run   | No flat analysis with a top's  |
| 16), judged on the block alone. The margin     | netlist and parasitics was run |
| that a top's parasitics and coupling at the    | in this work.                  |
| ports leave inside the block is not known.     |                                |
+------------------------------------------------+--------------------------------+

9 ECO 01: Grid Words Rounded Half Up
====================================

9.1 Function
------------

Release 1.1 truncates each field of a grid word, ``out = acc >>> 8``, which is
floor division. Every grid point then carries a mean error of -0.5 LSB of the
same sign, and this offset adds up in the centre pixel of the image after the
inverse FFT. ECO 01 rounds each field half up::

    out_re = (acc_re + 2^7) >>> 8
    out_im = (acc_im + 2^7) >>> 8

The mean error falls to +2^-9 LSB. The largest sum, 2^39 - 2^24, plus 2^7
still fits the 40-bit accumulator, and each field still lies between -2^31
and 2^31 - 2^16, so no saturation is needed. A point with no used sample still
gives the word 0. Each field of an ECO 01 word equals the field of release 1.1
plus bit 7 of its sum, so the two differ by at most 1 LSB. The arithmetic is
specified in section 5 of the kgrid Interface Specification as the ECO's
patch changes it (``eco/01_round``).

In the RTL each lane loads 128 in place of 0 into the low half of its
accumulator at the first candidate of a point. On the routed layout of
release 1.1 this is one AND2 cell for each of the six accumulators (re and im
of three lanes). Synthesis had merged the first-sample multiplexer of bit 7
into the gates of the carry tree, and the new cell drives the two inputs of
those gates through which the multiplexer reached them. No start cell moved,
was resized or removed, and 18 nets were routed again, with every other wire
unchanged.

9.2 What Changes for Integration
--------------------------------

The ports, pins, outline, supply pins, clock trees and scan chains are those of
release 1.1. The hand-off files change as given in the table below (run 13;
run 14 wrote the same pins and obstructions, see section 9.4).

+----------------+--------------------------------------------------------------+
| File           | Change against release 1.1                                   |
+================+==============================================================+
| GDS            | 6 cells in former filler sites, 18 nets routed again         |
+----------------+--------------------------------------------------------------+
| LEF            | None in the pins (333 of 333 on plan), obstructions or       |
|                | outline; the supply pins are listed first                    |
+----------------+--------------------------------------------------------------+
| Netlist        | 6 instances more (``eco01_0`` to ``eco01_5``), 13 gates with |
|                | two inputs moved to their nets                               |
+----------------+--------------------------------------------------------------+
| SPEF           | The 18 nets, and the coupling of about 1,150 neighbouring    |
|                | nets                                                         |
+----------------+--------------------------------------------------------------+
| Liberty, SDC   | Written again from the ECO's layout. The changed paths lie   |
|                | between registers inside the lanes, and every Liberty table  |
|                | differs from release 1.1's by at most 0.15 ps                |
+----------------+--------------------------------------------------------------+

9.3 Changed Instances
---------------------

The new cells are listed in the table below with the accumulator that each
serves and the gates whose inputs it drives. Places are the lower left corner
in um.

+--------------+---------------+---------------+------------------+----------------------------------+
| Instance     | Cell          | Accumulator   | Place            | Gate inputs driven               |
+==============+===============+===============+==================+==================================+
| ``eco01_0``  | AND2x2 (LVT)  | lane 2, im    | (156.492, 71.820)| OA21 A1, A2; OR3 A, B            |
+--------------+---------------+---------------+------------------+----------------------------------+
| ``eco01_1``  | AND2x2 (LVT)  | lane 2, re    | (172.152, 78.300)| OA21 A1, A2; OR3 A, B            |
+--------------+---------------+---------------+------------------+----------------------------------+
| ``eco01_2``  | AND2x2 (LVT)  | lane 1, im    | (126.252, 74.520)| OA21 A1, A2; OR3 A, B            |
+--------------+---------------+---------------+------------------+----------------------------------+
| ``eco01_3``  | AND2x2 (LVT)  | lane 1, re    | (137.646, 81.270)| OA21 A1, A2; OR3 A, B            |
+--------------+---------------+---------------+------------------+----------------------------------+
| ``eco01_4``  | AND2x2 (LVT)  | lane 0, re    | (114.210, 91.800)| OA21 A1, A2; OR3 A, B            |
+--------------+---------------+---------------+------------------+----------------------------------+
| ``eco01_5``  | AND2x2 (LVT)  | lane 0, im    | (122.904, 99.900)| OAI21 A1, A2; OA21 A1, A2; OR3   |
|              |               |               |                  | A, B                             |
+--------------+---------------+---------------+------------------+----------------------------------+

Each AND2 takes the QN outputs of ``p11_first`` and of bit 7 of the low
accumulator half, which is the complement of the new bit 7 term
``p11_first | acc_low[7]``. The gates it drives read that term only through
the OR of their two inputs, so tying both inputs to the AND2 gives them the
new term.

9.4 Figures of Runs 13 and 14
-----------------------------

Run 13 built ECO 01 from run 12's final database and signed it off with its
own configuration, which gave SIGNOFF PASS. Run 14, the release run of
release 1.2, built release 1.1 and the ECO from a fresh clone of cea7f00 and
gave SIGNOFF PASS for both configurations, and for the ECO's under
``--release`` too, with the same figures as runs 12 and 13. They are given
in the table below.

+------------------------------------+------------------------+------------------------+
| Figure                             | Release 1.1 (runs 12   | Release 1.2, ECO 01    |
|                                    | and 14)                | (runs 13 and 14)       |
+====================================+========================+========================+
| Setup slack, func SS / TT / FF     | +11.5 / +138.7 /       | +11.5 / +139.1 /       |
|                                    | +191.8 ps              | +192.7 ps              |
+------------------------------------+------------------------+------------------------+
| Hold slack, FF / TT / SS           | +4.1 / +8.5 / +12.8 ps | +5.0 / +8.8 / +13.1 ps |
+------------------------------------+------------------------+------------------------+
| Port-register skew, SS             | 14.5 ps                | 14.5 ps                |
+------------------------------------+------------------------+------------------------+
| Placed cells                       | 66,584                 | 66,590                 |
+------------------------------------+------------------------+------------------------+
| Power on the workload, TT          | 90.9 mW                | 90.9 mW                |
+------------------------------------+------------------------+------------------------+
| Static IR drop, VDD / VSS          | 1.55% / 1.21%          | 1.55% / 1.21%          |
+------------------------------------+------------------------+------------------------+

The hold figure at FF rose by 0.9 ps although no hold path changed. The new
wires couple into clock leaf nets of the lanes, the clock arrivals moved by
fractions of a picosecond, and the port budgets then count from another
reference register.

In run 14 the abstract of release 1.2 was compared with release 1.1's, written
from the same build: the 335 pins and the obstructions are equal shape for
shape, and only the order in which the file lists the pins differs. The hand-off
views of run 14 passed every view check, the models within 0.6 ps of flat
timing without derates.

10 ECO 02: BUSY at the Hand-over and QUEUE_LEVEL in a Core Reset
=================================================================

10.1 Function
-------------

Release 1.2 has two faults in STATUS, and ECO 02 mends both on release 1.2's
routed layout. The specification of the ports and registers does not change.

STATUS.BUSY falls to 0 for one core cycle when the loader hands a tile to the
sequencer while nothing else is in flight, which is always the case for the
last tile of a frame. A STATUS read taken in that cycle returns BUSY 0, and a
RADIUS_SQ or KERNEL write decided there gets OKAY and applies to the tile that
is about to be computed. After the ECO, BUSY is 1 in every read from the first
accepted beat of a tile until its 144th word, and such a write gets SLVERR and
changes nothing, as the kgrid Interface Specification (sections 6.3 to 6.5)
requires.

QUEUE_LEVEL reads 1 with the queue empty in a STATUS read whose data is taken
at the first cfg edge of a core reset that is first sampled between two cfg
edges. After the ECO it reads 0 there. The response of an ORIGIN write was
already SLVERR in that cycle, so no origin is made or lost in either release.

The table below compares the two releases at the ports.

+-----------------------------------------+--------------------+--------------------+
| Case                                    | Release 1.2        | Release 1.3        |
+=========================================+====================+====================+
| STATUS read in the core cycle of the    | BUSY 0             | BUSY 1             |
| hand-over of a lone tile                |                    |                    |
+-----------------------------------------+--------------------+--------------------+
| RADIUS_SQ or KERNEL write decided in    | OKAY, applies to   | SLVERR, nothing    |
| that cycle                              | the tile           | changes            |
+-----------------------------------------+--------------------+--------------------+
| STATUS read at the first cfg edge of a  | QUEUE_LEVEL 1      | QUEUE_LEVEL 0      |
| core reset first sampled between cfg    |                    |                    |
| edges, with the queue empty             |                    |                    |
+-----------------------------------------+--------------------+--------------------+

In the RTL, ``compute_busy`` in the sequencer takes ``tile_accept`` into its
next value, and the slave counts a pending origin push only while
``core_rst_n`` is high (``eco/02_status``). On release 1.2's routed layout
this is three cells in former filler sites, listed in the table below (places
are the lower left corner in um, run 15).

+--------------+---------------+------------------+------------------------------------------+
| Instance     | Cell          | Place            | Function                                 |
+==============+===============+==================+==========================================+
| ``eco02_0``  | AND2x2 (LVT)  | (65.880, 59.130) | BUSY: the hand-over term, in the input   |
|              |               |                  | of the inverter before ``compute_busy``  |
+--------------+---------------+------------------+------------------------------------------+
| ``eco02_1``  | AND2x2 (LVT)  | (99.198, 27.000) | QUEUE_LEVEL: the pending push and the    |
|              |               |                  | buffered ``core_rst_n`` (``net625``)     |
+--------------+---------------+------------------+------------------------------------------+
| ``eco02_2``  | AOI21x1 (LVT) | (106.812, 33.210)| Copy of the gate that feeds the pending  |
|              |               |                  | push to the ORIGIN write check, with the |
|              |               |                  | push as before                           |
+--------------+---------------+------------------+------------------------------------------+

The copy keeps ``core_rst_n`` off the write decode. Without it the reset
reached the write enable of every register through the ORIGIN check, whose
result does not matter while the reset is low, and setup at SS missed by
27 ps (run 15).

10.2 What Changes for Integration
---------------------------------

The ports, pins, outline, supply pins, clock trees, scan chains and timing
budgets are those of release 1.2. The hand-off files change as given in the
table below.

+----------------+--------------------------------------------------------------+
| File           | Change against release 1.2                                   |
+================+==============================================================+
| GDS            | 3 cells in former filler sites, 10 nets routed again         |
+----------------+--------------------------------------------------------------+
| LEF            | None in the pins, obstructions or outline                    |
+----------------+--------------------------------------------------------------+
| Netlist        | 3 instances more (``eco02_0`` to ``eco02_2``), 6 gate inputs |
|                | moved to their nets                                          |
+----------------+--------------------------------------------------------------+
| SPEF           | The 10 nets and the coupling of their neighbours             |
+----------------+--------------------------------------------------------------+
| Liberty, SDC   | Written again from the ECO's layout. ``core_rst_n`` gains no |
|                | load at its port. Its setup and hold against ``cfg_clk``     |
|                | move by at most 1.9 ps, and every other table by at most     |
|                | 0.2 ps (run 16)                                              |
+----------------+--------------------------------------------------------------+

Software sees the two changes of section 10.1 and nothing else. A driver that
retried a RADIUS_SQ or KERNEL write after SLVERR until BUSY fell keeps
working, and one that trusted an OKAY in the cycle of a hand-over no longer
gets it there.

10.3 Figures of Runs 15 and 16
------------------------------

Run 15 built ECO 02 from release 1.2's final database and signed it off with
its own configuration. Run 16, the release run of release 1.3, built release
1.1 and both ECOs from a fresh clone of 48ebec4 and gave SIGNOFF PASS for all
three configurations, and for ECO 02's under ``--release`` too, with the same
figures as run 15. They are given in the table below.

+------------------------------------+------------------------+------------------------+
| Figure                             | Release 1.2, ECO 01    | Release 1.3, ECO 02    |
|                                    | (runs 13 and 14)       | (runs 15 and 16)       |
+====================================+========================+========================+
| Setup slack, func SS / TT / FF     | +11.5 / +139.1 /       | +11.5 / +139.1 /       |
|                                    | +192.7 ps              | +192.1 ps              |
+------------------------------------+------------------------+------------------------+
| Hold slack, FF / TT / SS           | +5.0 / +8.8 / +13.1 ps | +4.5 / +8.8 / +13.3 ps |
+------------------------------------+------------------------+------------------------+
| Port-register skew, SS             | 14.5 ps                | 14.5 ps                |
+------------------------------------+------------------------+------------------------+
| Placed cells                       | 66,590                 | 66,593                 |
+------------------------------------+------------------------+------------------------+
| Power on the workload, TT          | 90.9 mW                | 90.9 mW                |
+------------------------------------+------------------------+------------------------+
| Static IR drop, VDD / VSS          | 1.55% / 1.21%          | 1.55% / 1.21%          |
+------------------------------------+------------------------+------------------------+

The hold figure at FF fell by 0.5 ps on a path that the ECO does not touch
(``scan_in[4]`` to its first flop), because the new wires couple into clock
leaf nets and move the clock arrivals by fractions of a picosecond.

In run 16 the abstract of release 1.3 was compared with release 1.2's,
written from the same build: the 335 pins, their order and the obstructions
are equal. Of the Liberty tables of the six views, only the setup and hold
constraints of ``core_rst_n`` against ``cfg_clk`` differ by more than 0.2 ps,
by at most 1.9 ps (setup at SS, 140.9 ps in place of 142.8 ps), since the
path from ``core_rst_n`` to the STATUS read data is new. The hand-off views
of run 16 passed every view check.
