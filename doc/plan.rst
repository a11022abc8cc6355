=========================
kgrid Block Specification
=========================

1 Design
========

The kgrid block is one of the eight gridding engines of the MRI reconstruction
accelerator. It turns one tile of non-Cartesian k-space samples, sorted by tile
and by bin upstream, into the 12 x 12 patch of the Cartesian grid that the FFT
units take next. The ports, formats, registers and the arithmetic of a grid
point are specified in the kgrid Interface Specification.

The FPGA design in *Accelerating the Nonuniform Fast Fourier Transform using
FPGAs*, section IV, scatters each sample onto its window of target points and
needs a reorder buffer against read-after-write hazards. This block gathers
instead. Each grid point is owned by one lane, which reads the samples of the
3 x 3 bins around the point, sums their weighted values and writes the point
once. No target memory is read back, so there is no read-modify-write hazard.

The block is implemented flat, as one level named ``kgrid``, on ASAP7 under the
yield-approved cell list, with ``core_clk`` at 1.06 GHz (943 ps).

2 Units
=======

The block has nine units and the wrappers of the kit cells. They are listed in
the table below with the planned cell counts for ``LANES`` = 4. Section 12 gives
the counts of the first synthesis and the lane count that they set.

+---------------------+-------+------------------------------------------------+------------+
| Unit                | Clock | Function                                       | Est. cells |
+=====================+=======+================================================+============+
| kgrid_axil          | cfg   | AXI4-Lite slave, register file, kernel table,  | 4,500      |
|                     |       | STATUS                                         |            |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_loader        | core, | Input skid buffer, checks, bin index, writes   | 2,500      |
|                     | gated | into the idle half, builds its bin directory,  |            |
|                     |       | origin queue                                   |            |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_sample_buffer | core  | Two sets of four 256x64 banks, set select      | 300        |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_bin_directory | core  | Two 64x28 directories, one per set             | 100        |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_sequencer     | core  | Half swap, point dispatch, directory reads,    | 2,000      |
|                     |       | writer credit                                  |            |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_crossbar      | core  | Four bank arbiters, bank-to-lane routing of    | 3,000      |
|                     |       | read data                                      |            |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_lane (x 4)    | core, | Address walk, dx, dy, r squared, radius test,  | 8,500 each |
|                     | gated | weight, complex multiply, 40-bit accumulate    |            |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_writer        | core  | 16-entry result buffer, row-major drain, TLAST | 4,000      |
+---------------------+-------+------------------------------------------------+------------+
| kgrid               |       | Top, wiring only                               |            |
+---------------------+-------+------------------------------------------------+------------+
| kgrid_sram_256x64,  |       | Wrappers of the two macros and the ICG         |            |
| kgrid_sram_64x28,   |       |                                                |            |
| kgrid_clock_gate    |       |                                                |            |
+---------------------+-------+------------------------------------------------+------------+
| Total               |       |                                                | 50,400     |
+---------------------+-------+------------------------------------------------+------------+

3 Data Path and Tile Flow
=========================

3.1 Loading
-----------

The loader registers the sample stream at once in a skid buffer, because the
380 ps input delay leaves too little of the period for logic before the first
flop. It pops the tile origin with the first beat, checks each sample and writes
up to two samples a cycle into the idle set of the sample buffer. Stored sample
n goes to bank n[1:0] at row n[9:2], so the two samples of a beat always land
in different banks.

Because samples arrive in bin order, the loader builds the directory of the set
by counting. Each directory entry holds two 11-bit counts, as given in the
table below. The entry layout is internal to the block.

+---------+-------+------------------------------------------+
| Bits    | Field | Value for bin b                          |
+=========+=======+==========================================+
| [10:0]  | start | Stored samples with bin < b              |
+---------+-------+------------------------------------------+
| [21:11] | end3  | Stored samples with bin < min(b + 3, 64) |
+---------+-------+------------------------------------------+
| [27:22] |       | 0                                        |
+---------+-------+------------------------------------------+

The three bins of one bin row of a window are consecutive in bin order, so they
form one address range from start to end3. A window of 3 x 3 bins is therefore
three ranges, read from three entries. Only entries with b % 8 at most 5 are
read.

The directory macro takes one write a cycle. When a beat closes more than one
entry, the loader drops ``s_axis_tready`` for one cycle for each entry beyond
the first. After TLAST it writes every remaining entry, zero counts included,
so that no entry survives from an earlier tile.

A tile that reaches 512 beats without TLAST is closed with its 512th beat, and
the loader holds ``s_axis_tready`` low until FLUSH. It then takes the rest of
the broken tile, up to and including its TLAST beat, and drops these beats
before the skid buffer. They need neither an origin nor a free half, and a core
reset ends the discard.

3.2 Half Swap
-------------

The loader fills one set while the lanes read the other. A loaded set waits
until the sequencer takes it. The sequencer releases a set once every lane has
been granted its last read of it, and the loader fills a set only while that
set is neither waiting nor active. Every request carries its set and every
point its tile origin, because set select and origin are used one and two
cycles after the grant, when the next tile can already be active.

3.3 Dispatch
------------

The sequencer dispatches points in row-major order to the first free lane. It
reads the three ranges of a window from the directory and keeps the six windows
of a bin row, since the four points of one bin share a window and each bin row
holds 24 points. A point is dispatched only when the writer has a free slot for
it (16 slots, slot = point index % 16), so a lane never stalls after a grant.

A point whose window holds no sample still sends one masked request with zero
weight. Every point therefore reaches the writer a fixed number of cycles after
its last grant, and an empty point cannot hold up the writer.

3.4 Bank Arbitration
--------------------

Each lane walks its three ranges and requests one stored sample a cycle. Bank
k has its own arbiter, which compares the requests of all lanes for that bank.
Lanes that ask for the same set and row are granted together and share one
read. Among different rows the arbiter grants one a cycle in round-robin order.
The arbiter decision and the address multiplexer to the SRAM pin fit in one
cycle (stage A1, section 4). The read word is then selected by set and routed
to the lanes that were granted.

3.5 Writer
----------

The writer holds results in 16 slots and drains them in row-major order, one
word a cycle while ``m_axis_tready`` is high, with TLAST on the 144th word.

3.6 Throughput
--------------

Each lane tests one candidate sample a cycle. A grid point costs its candidate
count plus a fixed overhead of 4 cycles, and read conflicts between lanes on one
bank are the only contention. With 1,024 samples spread evenly over the 16 x 16
cells of the bin region, a point has on average 1,024 x 36 / 256 = 144
candidates in its 36 cells. A tile then needs about 144 x 148 / 3 = 7,104
cycles at three lanes, against 512 beats to load the next tile, so loading is
hidden behind computation.

4 Lane Pipeline
===============

The lane pipeline is given in the table below. Stage A0 is the cycle in which
the bank address stands in the lane address register.

+----------+---------+-------------------------------------------------------+
| Stage    | Cycle   | Work                                                  |
+==========+=========+=======================================================+
| A0       | 0       | Lane address register                                 |
+----------+---------+-------------------------------------------------------+
| A1       | 1       | Bank request compare, round-robin grant, address      |
|          |         | multiplexer to the SRAM pin                           |
+----------+---------+-------------------------------------------------------+
| A2       | 2       | SRAM read, set select, bank-to-lane route, lane input |
|          |         | register                                              |
+----------+---------+-------------------------------------------------------+
| P1       | 3       | Grid coordinate, dx, dy                               |
+----------+---------+-------------------------------------------------------+
| P2, P3   | 4, 5    | dx squared and dy squared                             |
+----------+---------+-------------------------------------------------------+
| P4       | 6       | r squared, radius test, segment and offset            |
+----------+---------+-------------------------------------------------------+
| P5       | 7       | Coefficient select                                    |
+----------+---------+-------------------------------------------------------+
| P6 to P9 | 8 to 11 | Horner evaluation and clamp                           |
+----------+---------+-------------------------------------------------------+
| P10, P11 | 12, 13  | Weight x re, weight x im, shift right by one          |
+----------+---------+-------------------------------------------------------+
| P12      | 14      | 40-bit accumulate                                     |
+----------+---------+-------------------------------------------------------+

The bank address reaches the updated accumulator in 15 cycles. The requirement
allows at most 20 cycles without contention, because the hand-off of finished
points from the sequencer to the writer depends on it. This leaves 5 stages for
timing repair. A request that is not granted holds its address in A0 and is
presented again in the next cycle. After the grant the lane does not stall.

The accumulate loop is one cycle, split or kept in carry-save form if its
timing needs it. When the 40-bit add is split into two 20-bit halves a cycle
apart, the high half is updated in an extra stage (P13) and the latency becomes
16 cycles. The coefficient select reads the kernel table straight from
the register file of ``kgrid_axil``, a path of one core period across the
block (section 9.2).

5 Memories
==========

The block uses ten macros of the kit, each behind a wrapper. They are listed
in the table below.

+---------------+----------------+-------+--------------+------------+--------------+
| Use           | Macro          | Count | Size (um)    | Area (um2) | Power for IR |
+===============+================+=======+==============+============+==============+
| Sample buffer | fakeram_256x64 | 8     | 16.72 x 42.0 | 702.2 each | 4 mW each    |
+---------------+----------------+-------+--------------+------------+--------------+
| Bin directory | fakeram7_64x28 | 2     | 14.63 x 6.0  | 87.8 each  | 1 mW each    |
+---------------+----------------+-------+--------------+------------+--------------+

Each set of the sample buffer has four banks of 256 rows, which hold the 1,024
samples of one tile. The loader writes one set and the lanes read the other,
so no macro is read and written by different units in the same tile. The same
holds for the two directories.

Both macros have a typical Liberty view only. A derate of 10% applies to them,
so the 218 ps clock to read data of the 256x64 becomes 240 ps and its 50 ps
setup becomes 55 ps. Figures that rest on these views are estimates. The
simulation models are the project's own, because the kit's 256x64 model ORs
writes together and the 64x28 comes without a model. Read data is not used
after a cycle with the chip enable low. The macro inputs need about 50 ps of
hold repair at every corner (*signoff help*, closing, section asap7).

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The two clocks are listed in the table below.

+----------+----------+------------------------------------------------+
| Clock    | Period   | Domain                                         |
+==========+==========+================================================+
| core_clk | 943 ps   | Streams, loader, buffers, sequencer, crossbar, |
|          |          | lanes, writer                                  |
+----------+----------+------------------------------------------------+
| cfg_clk  | 1,886 ps | AXI4-Lite slave, register file, kernel table   |
+----------+----------+------------------------------------------------+

The chip clock generator divides ``cfg_clk`` from ``core_clk`` and delivers it
with its rising edges aligned to those of ``core_clk`` at the block pins. The
specification's limit for the cfg_clk period is 1,887 ps (530 MHz). The
constraints use 1,886 ps, exactly twice the core period, so both clocks are
timed as one synchronous system. The two clock trees are balanced against each
other, and a project script measures the skew between them.

A cfg signal is seen by two core edges, and a one-cycle core pulse can fall
between two cfg edges. Events from cfg to core (origin push, FLUSH,
CLEAR_ERRORS) therefore cross as toggles, which the core compares with its own
copy. State from core to cfg (BUSY, QUEUE_LEVEL, errors, HOLD, TILE_COUNT) is
held in core-domain registers and read by the cfg side as levels. The block
has no synchronizer and no asynchronous crossing.

Each lane and the loader sit behind a clock gate (``kgrid_clock_gate``, the
kit's ICGx1_ASAP7_75t_R). The gate enable is 1 whenever a flop behind it must
change, reset included, and its test enable is ``scan_en``. In every other core
cycle the enable is 0 and the gate is closed. The conditions for an enable of
1 are listed in the table below.

+--------+-----------------------------------------------------------------+
| Gate   | Enable is 1 in a core cycle in which                            |
+========+=================================================================+
| Loader | ``core_rst_n`` is low, a sample beat is transferred, a beat is  |
|        | held in the skid buffer, check, store or directory stage, a     |
|        | loaded tile is being closed, a sample or directory write is     |
|        | issued, an origin push, FLUSH or CLEAR_ERRORS from the cfg side |
|        | is not yet taken, the sequencer takes a tile or releases a      |
|        | half, or the writer completes a tile                            |
+--------+-----------------------------------------------------------------+
| Lane   | ``core_rst_n`` is low, the sequencer offers the lane a point,   |
|        | or the lane holds a point or a read in any stage from its       |
|        | next-point register to its result                               |
+--------+-----------------------------------------------------------------+

At the block boundary this means that every gate is closed while the block is
idle, which is in every core cycle in which ``core_rst_n`` is high, STATUS.BUSY
is 0 and no sample beat is transferred, except the core cycle that directly
follows the cfg edge deciding an ORIGIN or CONTROL write (kgrid Interface
Specification, section 6.1). A white-box bench checks this at every gate
(section 11.1).

6.2 Resets
----------

Both resets are synchronous and active low, and the block has no reset
synchronizer. ``core_rst_n`` resets the control state of the core domain, and
``cfg_rst_n`` the AXI4-Lite slave. Wide datapath registers have no reset. What
each reset does at the ports is given in the kgrid Interface Specification,
section 7.

6.3 Modes
---------

The block has the two modes listed in the table below.

+-------+-------------------------+----------------------------------------+
| Mode  | Clocks                  | scan_en                                |
+=======+=========================+========================================+
| func  | Both at speed           | Held at 0 by case analysis in sign-off |
+-------+-------------------------+----------------------------------------+
| shift | Both at 10 ns (100 MHz) | Held at 1 by case analysis in sign-off |
+-------+-------------------------+----------------------------------------+

The flow's own constraints leave ``scan_en`` free. With the test enable held at
1, OpenSTA passes no clock edge through the lane and loader gates, and their
flops would get no hold repair in shift mode. Sign-off's shift mode does time
them through the gates on the extracted layout. In run 05 its shift hold report
at SS ends on lane flops clocked through ``g_lane[0].clock_gate.icg``.

Scan shift runs on eight balanced chains that cover every flop of both domains.
The flow swaps each flop for its scan twin (SDFHx, which has only QN) after the
floorplan and stitches the chains by location after global placement. A chain
holds the flops of each domain in one run, with a DLLx1 lockup latch where it
passes from one domain to the other.

7 Timing Budgets
================

7.1 Corners and Margins
-----------------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. Setup uncertainty
is 28 ps and hold uncertainty 8 ps in every mode. An on-chip variation derate of
5% applies early and late to cells and nets, and 10% to the two macros. The
derate also acts on the clock paths outside their common part, so the
non-common clock latency of a path costs a tenth of itself.

The budgets below use planning values for the path ends: 80 ps clock to output
and 20 ps setup for the kit's LVT flops at SS (the upper end of their Liberty
tables at ordinary slews and loads), and the derated 240 ps and 55 ps of the
sample buffer macro. What remains is divided by 1.05 to give the delay at
nominal that logic and wires may take. Port delays count from the mean clock
arrival at the registers, so the insertion delay of the clock tree does not
reduce them.

7.2 Port Budgets
----------------

The port delays are the specification's. They are given in the table below with
the time that they leave inside the block.

+----------------------+----------+-------+----------+-------------------------------------+------------+
| Ports                | Clock    | Mode  | Delay    | Left inside the block               | At nominal |
+======================+==========+=======+==========+=====================================+============+
| s_axis inputs        | core_clk | func  | 380 ps   | 943 - 380 - 28 - 20 = 515 ps        | 490 ps     |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| s_axis_tready        | core_clk | func  | 380 ps   | 943 - 380 - 28 - 80 = 455 ps        | 433 ps     |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| m_axis_tready        | core_clk | func  | 470 ps   | 943 - 470 - 28 - 20 = 425 ps        | 405 ps     |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| m_axis outputs       | core_clk | func  | 470 ps   | 943 - 470 - 28 - 80 = 365 ps        | 348 ps     |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| s_axil inputs        | cfg_clk  | func  | 1,040 ps | 1,886 - 1,040 - 28 - 20 = 798 ps    | 760 ps     |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| s_axil outputs       | cfg_clk  | func  | 1,040 ps | 1,886 - 1,040 - 28 - 80 = 738 ps    | 703 ps     |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| core_rst_n, scan_en, | core_clk | func  | 377 ps   | 943 - 377 - 28 - 20 = 518 ps        | 493 ps     |
| scan_in              |          |       | (40%)    |                                     |            |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| scan_out             | core_clk | func  | 377 ps   | 943 - 377 - 28 - 80 = 458 ps        | 436 ps     |
|                      |          |       | (40%)    |                                     |            |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| cfg_rst_n            | cfg_clk  | func  | 754 ps   | 1,886 - 754 - 28 - 20 = 1,084 ps    | 1,032 ps   |
|                      |          |       | (40%)    |                                     |            |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| Every input          | both     | shift | 4,000 ps | 10,000 - 4,000 - 28 - 20 = 5,952 ps | 5,669 ps   |
|                      |          |       | (40%)    |                                     |            |
+----------------------+----------+-------+----------+-------------------------------------+------------+
| Every output         | both     | shift | 4,000 ps | 10,000 - 4,000 - 28 - 80 = 5,892 ps | 5,611 ps   |
|                      |          |       | (40%)    |                                     |            |
+----------------------+----------+-------+----------+-------------------------------------+------------+

Minimum port delays are 0 ps, so every input path must cover the hold time of
its first flop plus 8 ps. The 348 ps behind the grid outputs is why
``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come straight from
flops placed at the east edge. The scan ports are budgeted against
``core_clk`` in func mode, the shorter of the two periods.

7.3 Internal Paths
------------------

The budgets of the internal paths are given in the table below.

+---------------------------------------+------------------------------+------------+
| Path                                  | Left at SS                   | At nominal |
+=======================================+==============================+============+
| Flop to flop in core_clk, and between | 943 - 28 - 80 - 20 = 815 ps  | 776 ps     |
| the domains                           |                              |            |
+---------------------------------------+------------------------------+------------+
| Lane address register to SRAM address | 943 - 28 - 80 - 55 = 780 ps  | 743 ps     |
| pin (A1)                              |                              |            |
+---------------------------------------+------------------------------+------------+
| SRAM read data to lane input register | 943 - 28 - 240 - 20 = 655 ps | 624 ps     |
| (A2)                                  |                              |            |
+---------------------------------------+------------------------------+------------+

A path between the domains always has one core period, because every cfg edge
is also a core edge. The design review estimated from the kit's Liberty
tables at SS in LVT about 650 to 820 ps for the whole arbiter path, about
730 ps for the SRAM read path and about 500 ps for the 40-bit accumulate with a
prefix adder. With the 55 ps setup of the macro, the arbiter path may take
943 - 28 - 55 = 860 ps derated, or 819 ps at nominal, so the upper end of that
estimate has no margin left. The arbiters are therefore placed at the channel
mouths next to the macro address pins (section 9.2). These estimates come from
cell tables and not from a placed design.

8 Area and Outline
==================

The outline is a rectangle of 3:2 (width to height) sized from 56% utilization,
counting the synthesized standard cells and the macros over the core area. The
first synthesis at ``LANES`` = 3 (run 01 in ``runs/``) gives 7,658 um2 of
standard cells, and the macros take the area below::

    sample buffer   8 x 16.72 x 42.0   =  5,617.9 um2
    bin directory   2 x 14.63 x  6.0   =    175.6 um2
    macros                             =  5,793.5 um2
    standard cells (synthesized)       =  7,658.2 um2
    total                              = 13,451.7 um2

    core area = 13,451.7 / 0.56        = 24,021   um2
    width     = sqrt(1.5 x 24,021)     =    189.8 um
    height    = 189.8 / 1.5            =    126.5 um

Rounded to the placement grid, this gives a core of 189.972 x 126.630 um and a
die of 192.132 x 128.790 um with a 1.08 um margin (run 03 in ``runs/``). The
outline was fixed at RTL freeze (section 13) and does not grow. The floorplan
stage takes it as a setting and reports the utilization that the netlist gives
in it. The planning estimate had been 7,000 um2 of cells and 185 x 123 um.

Outside the macros the core has 24,056 - 5,794 = 18,262 um2, and the
synthesized cells fill 42% of it. Without the four pin channels
(4 x 15 x 42 = 2,520 um2) they fill 49% of the remaining 15,742 um2. On this
kit, scan insertion has added 11 to 13% of cell area and growth from the scan
netlist to routing 8 to 24% (*signoff help*, closing, sections Scan and asap7).
At the high end of both the cells would fill about 68% of the free area, so
timing repair must stay small.

9 Floorplan
===========

9.1 Macro Rows
--------------

The samples flow from west to east. The eight sample buffer macros stand in two
rows, flush with the north and south core edges, in the western 60% of the core
(111 um). Each row holds two pairs, and each pair faces one pin channel of
15 um that holds bank k of both sets. Banks 0 and 1 are in the north row and
banks 2 and 3 in the south row. A pair spans 16.72 + 15 + 16.72 = 48.4 um, so
the two abutting pairs of a row span 96.9 um from the west edge. The rows take
84 um of the 123.4 um height and leave a middle band of 39.4 um.

The macro pins lie on M4 along one edge, with the address, control and clock
pins near the top in R0. Each macro is turned so that its pins face the channel
and its address and clock pins face the middle band. The orientations are given
in the table below, where set 0 is west of each channel and set 1 east of it.

+-------+-----+-------------+-----------+------------------------+
| Row   | Set | Orientation | Pins face | Address and clock pins |
+=======+=====+=============+===========+========================+
| South | 0   | MY          | East      | North end              |
+-------+-----+-------------+-----------+------------------------+
| South | 1   | R0          | West      | North end              |
+-------+-----+-------------+-----------+------------------------+
| North | 0   | R180        | East      | South end              |
+-------+-----+-------------+-----------+------------------------+
| North | 1   | MX          | West      | South end              |
+-------+-----+-------------+-----------+------------------------+

A channel carries the signal pins of two macros (278 in all) to its mouth at
the middle band. Its 15 um width holds about 960 vertical tracks on M3, M5
and M7 (pitches 36, 48 and 64 nm). Soft placement blockages keep logic out of
the channels, and the macros carry halos.

9.2 Placement of the Units
--------------------------

The loader sits at the west end of the middle band, beside the sample input
pins, followed by the sequencer and the two directory macros. The four bank
arbiters sit at the channel mouths. The crossbar and the lanes take the east
end of the middle band and the eastern 40% of the core, and the writer lies
along the east edge beside the grid output pins. The AXI4-Lite slave, the
register file and the kernel table sit on the south edge east of the macro
rows, beside the clock pins and close to the lanes that read the kernel table
in every cycle.

9.3 Pins
--------

The pin groups are listed in the table below.

+----------------------------+------+-------+------------------------------------+-------+
| Ports                      | Pins | Edge  | Span                               | Layer |
+============================+======+=======+====================================+=======+
| ``s_axis_*``               | 147  | West  | Middle band between the macro rows | M4    |
+----------------------------+------+-------+------------------------------------+-------+
| ``m_axis_*``               | 67   | East  | Centre of the edge                 | M4    |
+----------------------------+------+-------+------------------------------------+-------+
| ``s_axil_*``               | 98   | South | East of the macro rows             | M5    |
+----------------------------+------+-------+------------------------------------+-------+
| core_clk, cfg_clk,         | 4    | South | East of the macro rows             | M5    |
| core_rst_n, cfg_rst_n      |      |       |                                    |       |
+----------------------------+------+-------+------------------------------------+-------+
| scan_en, scan_in, scan_out | 17   | South | East of the macro rows             | M5    |
+----------------------------+------+-------+------------------------------------+-------+

The 39.4 um of the middle band hold about 820 M4 tracks for the 147 sample
pins. The south edge east of the rows (about 88 um) holds about 1,840 M5
tracks for 119 pins.

9.4 Layers and Power Grid
-------------------------

Signals route on M1 to M7. M8 and M9 carry power only. The grid has M1 and M2
rails along the cell rows, straps on M5 and M6 at 5.4 um and on M7 at 10.8 um
over the standard-cell area, a mesh on M8 and M9 whose M9 straps are the supply
pins of the block, and a macro grid over each SRAM. The macro grid has M5 and
M6 straps at 2.16 um, which join the macro supply pins on M4 to the core M7
straps. Without it, a bin directory drew its current through a single M6 strap
and dropped 2.5% (run 05).

Static IR drop is limited to 2% per rail. It is judged at the typical corner
(0.7 V), so each of VDD and VSS may drop 14 mV. The block is flat and is
signed off against the whole 2%, with its M9 pins as the sources. In the
accelerator the drop of the chip grid adds to it, so the limit is shared
between the two levels as the kgrid Integration Notes, section 5.3, give. The
macros contribute 8 x 4 + 2 x 1 = 34 mW
(about 49 mA at 0.7 V). The logic adds the power measured with the activity of
the workload run.

10 Cell List and Vt Policy
==========================

The product ships on the foundry's yield-approved cell list. A script
(``scripts/cell_list.py``) builds it from the installed kit and reports every
removed cell with its reason. The removed classes are listed in the table
below. No cell is added, and the kit's decks apply unchanged.

+----------------------------------------+-----------------------------------------+
| Removed                                | Note                                    |
+========================================+=========================================+
| Logic cells with a fractional drive    | Includes the HB hold buffers at xp67.   |
| below x1                               | Fillers and taps stay.                  |
+----------------------------------------+-----------------------------------------+
| Combinational cells with more than six | Counted from the Liberty pins           |
| inputs                                 |                                         |
+----------------------------------------+-----------------------------------------+
| SLVT flops, latches and clock gates    | Sequential and clock-gate cells are LVT |
|                                        | or RVT                                  |
+----------------------------------------+-----------------------------------------+

Every stage of the flow reads the list as dont-use, including clock tree
synthesis, hold repair and the tie, tap and filler choices. Synthesis also
avoids DFFHQx4, which has no scan twin. An audit script
(``scripts/audit_cells.py``) fails on any removed cell in any netlist or
database, and ``scripts/slvt_share.py`` fails when SLVT cells exceed 32% of all
cells. LVT is unrestricted.

11 Verification
===============

11.1 Reference Model and Testbench
----------------------------------

The bit-exact reference model (``model/kgrid_model.py``) follows the kgrid
Interface Specification and gives the grid words of each tile and the candidate
count of each point. The self-checking testbench (``tb/kgrid_tb.sv``) is written
from the specification and uses the ports alone. It compares every grid word and
every response with the model, checks the stream and AXI4-Lite protocols at the
ports and prints BENCH PASS only when every check has passed. Test inputs are
generated with fixed seeds into ``tests/cases/``. All runs together take under
40 s.

The closure of the clock gates (section 6.1) cannot be seen at the ports, so a
second bench checks it from inside. It is the same testbench with the monitors
of ``tb/kgrid_gate_checks.sv``, bound into the top and into every kit clock
gate, and runs the errors, phases and arith runs. The block is taken as idle
from the response of a STATUS read that shows BUSY at 0 until the next beat or
reset, provided that no beat was taken in the four core cycles before the
read's address handshake. In that time any gate enable of 1 fails the run,
except in the three core cycles after each write handshake, the last of which
follows the deciding edge. Sign-off counts this bench for coverage and
mutants, but not at a release.

The runs are listed in the table below, each selected by ``+test=NAME``.

+--------------+----------------------------------------------------------+---------+
| Run          | Checks                                                   | Finding |
+==============+==========================================================+=========+
| workload     | At least 8 tiles of 1,024 samples, both streams at full  | DR-6    |
|              | rate, throughput figure, activity for power, each tile's |         |
|              | first beat before the last word of the tile two earlier  |         |
+--------------+----------------------------------------------------------+---------+
| random       | Random tiles, origins and kernels                        |         |
+--------------+----------------------------------------------------------+---------+
| sparse       | Empty and crowded bins, odd sample counts, one-sample    | DR-1,   |
|              | tile, beats closing two bins, a jump from bin 0 to bin   | DR-5    |
|              | 63, sparse throughput figure                             |         |
+--------------+----------------------------------------------------------+---------+
| errors       | Region, order and keep errors, a tile with every sample  | DR-1    |
|              | dropped, STATUS read back                                |         |
+--------------+----------------------------------------------------------+---------+
| framing      | One TLAST removed, recovery by FLUSH, a core reset in a  | DR-7,   |
|              | post-FLUSH discard, a discard with both halves busy      | DR-13   |
+--------------+----------------------------------------------------------+---------+
| backpressure | Long and random output backpressure, then a last tile    |         |
|              | metered by ``m_axis_tready`` so that one point passes    |         |
|              | alone through each lane as its last point (section 6.1)  |         |
+--------------+----------------------------------------------------------+---------+
| kernel_busy  | Kernel and radius writes while BUSY and in the cycles    |         |
|              | where BUSY rises, a refused write to every KERNEL index  |         |
+--------------+----------------------------------------------------------+---------+
| core_reset   | core_rst_n alone in mid-traffic, access in the first     | DR-2,   |
|              | cycle after, CLEAR_ERRORS across the reset, ORIGIN       | DR-14   |
|              | writes decided on either side of its end                 |         |
+--------------+----------------------------------------------------------+---------+
| cfg_reset    | cfg_rst_n alone in mid-traffic, access in the first      | DR-2,   |
|              | cycle after, CLEAR_ERRORS across the reset, writes on    | DR-14   |
|              | either side of the deciding edge                         |         |
+--------------+----------------------------------------------------------+---------+
| phases       | ORIGIN writes and error beats on each phase of cfg_clk   | DR-2    |
+--------------+----------------------------------------------------------+---------+
| arith        | RADIUS_SQ = 4.0 with samples at r = 2.0, r = 2.0 - 2^-7  | DR-3,   |
|              | and r squared = 6.25, and 1,024 samples at one point     | DR-4    |
|              | with re = -1.0 and re = 1 - 2^-15                        |         |
+--------------+----------------------------------------------------------+---------+
| back_to_back | Back-to-back tiles with different origins and dense last | DR-12   |
|              | bins                                                     |         |
+--------------+----------------------------------------------------------+---------+

11.2 Throughput Figure
----------------------

The workload run prints ``FIGURE throughput_pct`` and ``FIGURE cycles``. The
throughput is::

    throughput_pct = 100 x sum over points (candidates + 4) / (LANES x cycles)

where the candidates of a point are the stored samples in its 3 x 3 bins, and
the cycles run from the first accepted sample beat to the last grid beat of the
workload. The goal is at least 90. Sign-off reads the figure as
``bench_throughput_pct``.

11.3 Other Checks
-----------------

Sign-off runs under ``signoff/kgrid.toml``, which includes the specification's
limits, in the modes func and shift. The project's own scripts cover what the
sign-off command does not measure: a scan shift simulation through every chain,
a short four-state simulation in Icarus in which no control output is unknown
after reset, the skew between the two clock trees, the cell audit and the SLVT
share, and ``scripts/check_floorplan.py``, which holds the placed design to the
utilization, keep-outs, pin sides, macro orientations, routing layers and scan
chains above.

12 Sizing Result
================

``LANES`` may be 3 or 4. Four banks serve at most four different words a cycle,
so a fifth lane would run below one candidate a cycle and reached only about
85% throughput in a cycle model (finding DR-6 of the kgrid Design Review).
``LANES`` is set once, at the first synthesis, to the value whose cell count,
with the measured growth from synthesis to placement, comes nearest 50,000
placed cells.

The first synthesis of both values is compared with the estimate in the table
below (run 01 in ``runs/``).

+-------+-----------------+-------------------+
| LANES | Estimated cells | Synthesized cells |
+=======+=================+===================+
| 3     | 41,900          | 62,385            |
+-------+-----------------+-------------------+
| 4     | 50,400          | 79,829            |
+-------+-----------------+-------------------+

Both counts are above 50,000 before the growth from scan, repair and the clock
tree, so the smaller one is nearer at any growth, and ``LANES`` is 3. The lane
came to about 13,500 cells against 8,500 planned, because its fifteen stages
carry re, im and the point index to the multiply and the Kogge-Stone carry
trees that meet 943 ps are large. The writer's buffer takes a result from every
lane in one cycle and came to 8,539 cells. The planned size of the block is
corrected to the synthesized 62,385 cells. After placement and repair the block
has 61,083 cells (run 03 in ``runs/``).

13 RTL Freeze
=============

The RTL was first frozen at commit 68ea3d3. No report of the first full pass
called for an RTL change: sign-off slack was met in every mode and corner on
the first routed layout (run 04), line and branch coverage are 100%, and every
surviving mutant has a written argument (run 02). A second reading of the plan
then showed DR-13, and the loader was changed to discard the rest of a broken
tile. That change came before any hand-off, so the block is rebuilt from its
RTL rather than patched, and the RTL is frozen at commit b744e0e. The loader
gained one flop and about ten cells.

The frozen outline is the core of 189.972 x 126.630 um and the die of
192.132 x 128.790 um derived in section 8 from the synthesized netlist of run
01, and it is kept unchanged. A later functional change is made as an ECO,
with its RTL change as a patch and the frozen scripts left as they are.
