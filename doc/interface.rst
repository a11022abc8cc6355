=============================
kgrid Interface Specification
=============================

1 Design
========

The kgrid block is one gridding engine of the MRI reconstruction accelerator.
It receives one tile of non-Cartesian k-space samples at a time on an
AXI4-Stream input and returns the 12 x 12 patch of Cartesian grid points that
belongs to the tile on an AXI4-Stream output. Each grid point is the sum of
weight x sample over the samples of the tile that lie within the kernel radius.
The weight is a radial Kaiser-Bessel kernel held as a 16-segment
piecewise-quadratic table in r squared. An AXI4-Lite slave carries the tile
origins, the radius, the kernel table and the status.

The block has two clocks. ``core_clk`` runs the two streams and the datapath,
and ``cfg_clk`` runs the AXI4-Lite slave at half that rate. ``cfg_clk`` is
divided from ``core_clk`` outside the block, and its rising edges coincide with
every second rising edge of ``core_clk``. Both clocks form one synchronous
system, and the block contains no synchronizer. Each clock has its own
synchronous, active-low reset.

The number of lanes (parameter ``LANES``, default 3) changes the throughput and
nothing else that can be observed at the ports.

2 Ports
=======

The ports of the top module ``kgrid`` are listed in the table below. Every
output of the two streams and of the AXI4-Lite slave is driven from a flop.

+----------------+-----+-------+----------+----------------------------------------------+
| Port           | Dir | Width | Clock    | Description                                  |
+================+=====+=======+==========+==============================================+
| core_clk       | in  | 1     |          | Core clock, 943 ps                           |
+----------------+-----+-------+----------+----------------------------------------------+
| cfg_clk        | in  | 1     |          | Control clock, core_clk divided by 2 (1,886  |
|                |     |       |          | ps), rising edges aligned with core_clk      |
+----------------+-----+-------+----------+----------------------------------------------+
| core_rst_n     | in  | 1     | core_clk | Core reset, low for at least 4 core cycles   |
+----------------+-----+-------+----------+----------------------------------------------+
| cfg_rst_n      | in  | 1     | cfg_clk  | Control reset, low for at least 2 cfg cycles |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axis_tvalid  | in  | 1     | core_clk | Sample beat valid                            |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axis_tready  | out | 1     | core_clk | Sample beat ready                            |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axis_tdata   | in  | 128   | core_clk | Sample 0 in [63:0], sample 1 in [127:64]     |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axis_tkeep   | in  | 16    | core_clk | 16'hffff, or 16'h00ff on a TLAST beat        |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axis_tlast   | in  | 1     | core_clk | Last beat of a tile                          |
+----------------+-----+-------+----------+----------------------------------------------+
| m_axis_tvalid  | out | 1     | core_clk | Grid word valid                              |
+----------------+-----+-------+----------+----------------------------------------------+
| m_axis_tready  | in  | 1     | core_clk | Grid word ready                              |
+----------------+-----+-------+----------+----------------------------------------------+
| m_axis_tdata   | out | 64    | core_clk | Grid word                                    |
+----------------+-----+-------+----------+----------------------------------------------+
| m_axis_tlast   | out | 1     | core_clk | 144th word of a tile                         |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_awvalid | in  | 1     | cfg_clk  | Write address valid                          |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_awready | out | 1     | cfg_clk  | Write address ready                          |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_awaddr  | in  | 8     | cfg_clk  | Write byte address, bits [1:0] ignored       |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_wvalid  | in  | 1     | cfg_clk  | Write data valid                             |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_wready  | out | 1     | cfg_clk  | Write data ready                             |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_wdata   | in  | 32    | cfg_clk  | Write data                                   |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_wstrb   | in  | 4     | cfg_clk  | Write strobes, 4'hf required                 |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_bvalid  | out | 1     | cfg_clk  | Write response valid                         |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_bready  | in  | 1     | cfg_clk  | Write response ready                         |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_bresp   | out | 2     | cfg_clk  | 2'b00 OKAY or 2'b10 SLVERR                   |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_arvalid | in  | 1     | cfg_clk  | Read address valid                           |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_arready | out | 1     | cfg_clk  | Read address ready                           |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_araddr  | in  | 8     | cfg_clk  | Read byte address, bits [1:0] ignored        |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_rvalid  | out | 1     | cfg_clk  | Read data valid                              |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_rready  | in  | 1     | cfg_clk  | Read data ready                              |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_rdata   | out | 32    | cfg_clk  | Read data                                    |
+----------------+-----+-------+----------+----------------------------------------------+
| s_axil_rresp   | out | 2     | cfg_clk  | 2'b00 OKAY or 2'b10 SLVERR                   |
+----------------+-----+-------+----------+----------------------------------------------+
| scan_en        | in  | 1     |          | Scan shift enable and clock-gate test        |
|                |     |       |          | enable, held at 0 in operation               |
+----------------+-----+-------+----------+----------------------------------------------+
| scan_in        | in  | 8     |          | Scan chain inputs                            |
+----------------+-----+-------+----------+----------------------------------------------+
| scan_out       | out | 8     |          | Scan chain outputs                           |
+----------------+-----+-------+----------+----------------------------------------------+

The port timing budgets are given in the kgrid Block Specification, section 7.
The scan chains exist only in the netlist. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0.

3 Sample Input Stream
=====================

3.1 Sample Words
----------------

Each beat carries two 64-bit sample words. The fields of a sample word are given
in the table below.

+---------+-------+---------------+-------------------------------+
| Bits    | Field | Format        | Range                         |
+=========+=======+===============+===============================+
| [15:0]  | kx    | unsigned Q9.7 | 0 to 511 + 127/128 grid units |
+---------+-------+---------------+-------------------------------+
| [31:16] | ky    | unsigned Q9.7 | 0 to 511 + 127/128 grid units |
+---------+-------+---------------+-------------------------------+
| [47:32] | re    | signed Q1.15  | -1.0 to 1 - 2^-15             |
+---------+-------+---------------+-------------------------------+
| [63:48] | im    | signed Q1.15  | -1.0 to 1 - 2^-15             |
+---------+-------+---------------+-------------------------------+

The reference design in *Accelerating the Nonuniform Fast Fourier Transform
using FPGAs*, section III.A, holds the coordinates and values of a sample in
single-precision floating point. This block takes them in the fixed-point
formats above, and the conversion is done upstream.

3.2 Tiles and Origins
---------------------

The samples arrive sorted by tile and, within a tile, by bin. The tiles are the
equal rectangular tiles of the geometric tiling in *Accelerating the
Nonuniform Fast Fourier Transform using FPGAs*, section III.B. That scheme
leaves the samples of a tile in any order, and the upstream sorter adds the
bin order that this block relies on.

A tile is a run of beats that ends with a TLAST beat or is closed by the
framing rule of section 3.5. Its origin (``ox``, ``oy``) is a pair of unsigned
9-bit integers, pushed beforehand through the ORIGIN register into a queue of
depth 2. Patch point (i, j), with column i = 0 to 11 and row j = 0 to 11, is
the grid point (``ox`` + i, ``oy`` + j).

The first beat of a tile is accepted only when the origin queue holds an origin
and a buffer half is free. Accepting it pops the origin, which then belongs to
that tile. Before the first beat of a tile, ``s_axis_tready`` is low while
either condition is missing. Within a tile it can fall while the tile loads,
for at most one cycle for each bin-directory entry beyond the first that a beat
closes. The directory has one entry for each bin, and a beat whose samples pass
over many bins closes many entries, so a gap in the bins can hold
``s_axis_tready`` low for tens of cycles in a row.

The bin region of a tile covers the cells from ``ox`` - 2 to ``ox`` + 13 in x
and from ``oy`` - 2 to ``oy`` + 13 in y, as 8 x 8 bins of 2 x 2 cells. A sample
lies in the region when both relative cells, computed with signed integers, lie
from 0 to 15::

    rx  = (kx >> 7) - ox + 2
    ry  = (ky >> 7) - oy + 2
    bin = 8 * (ry >> 1) + (rx >> 1)        0 to 63

3.3 Stored Samples
------------------

The beats of a tile are processed in order, sample 0 before sample 1. A beat
with ``s_axis_tkeep`` = 16'hffff carries two samples, and a TLAST beat with
16'h00ff carries sample 0 alone. A sample is stored when it passes the checks
of section 3.4. Stored samples are numbered from 0 in arrival order, and a tile
holds at most 1,024 of them.

3.4 Input Errors
----------------

Beats and samples that break the input rules are dropped, and a sticky error
bit is set in STATUS. The tile still completes and gives 144 grid words from
the samples that were stored. The cases are listed in the table below in the
order in which they are checked.

+--------------------------------+----------------------------------+-------------+
| Condition                      | Outcome                          | STATUS bit  |
+================================+==================================+=============+
| s_axis_tkeep other than        | The whole beat is dropped. Its   | ERR_KEEP    |
| 16'hffff and 16'h00ff, or      | TLAST still ends the tile.       |             |
| 16'h00ff without TLAST         |                                  |             |
+--------------------------------+----------------------------------+-------------+
| Sample outside the bin region  | Sample dropped                   | ERR_REGION  |
+--------------------------------+----------------------------------+-------------+
| Sample whose bin is lower than | Sample dropped. An equal bin is  | ERR_ORDER   |
| the bin of the last stored     | accepted.                        |             |
| sample of the tile             |                                  |             |
+--------------------------------+----------------------------------+-------------+
| 512th beat of a tile without   | Tile closed with that beat, HOLD | ERR_FRAMING |
| TLAST                          | set (section 3.5)                |             |
+--------------------------------+----------------------------------+-------------+

The order check compares against stored samples only, so a dropped sample never
changes the bin that the next sample is compared with. A sample that fails the
region check is not checked for order. The 512 beats of the framing rule count
every accepted beat of the tile, dropped or not.

The bit is set when the loader checks the beat, which can be many cycles after
the beat is accepted and is always before the first grid word of the tile.

A tile whose samples are all dropped, a tile with one sample and a tile whose
windows are empty each give 144 words, with 0 for every point that has no used
sample.

3.5 Framing Errors and HOLD
---------------------------

When the 512th beat of a tile has no TLAST, the tile is closed with that beat
and computed as usual. ERR_FRAMING and HOLD are set, and ``s_axis_tready``
stays low until software writes CONTROL.FLUSH. FLUSH empties the origin queue
and ends HOLD.

The beats that follow belong to the tile whose TLAST was lost, and AXI4-Stream
does not allow upstream to withdraw a beat that it offers. After the FLUSH that
ends HOLD the loader therefore accepts and discards every beat up to and
including the next TLAST beat. Discarded beats need no origin and no free buffer
half, are not counted by the framing rule and set no error bit. The beat after
that TLAST starts a new tile, which needs an origin pushed after FLUSH. This
keeps a lost TLAST from shifting later tiles onto the wrong origins.

The loader cannot tell whether the 512th beat was itself the last beat of its
tile. If it was, the whole of the next tile is discarded. Software that sees
ERR_FRAMING must therefore treat both the closed tile and the tile after it as
lost. A core reset ends the discard.

4 Grid Output Stream
====================

Each tile gives exactly 144 grid words, one beat each, in the order in which
the tiles were accepted. The fields of a grid word are given in the table below.

+---------+-------+---------------+--------------------------+
| Bits    | Field | Format        | Source                   |
+=========+=======+===============+==========================+
| [31:0]  | re    | signed Q11.21 | acc_re[39:8] (section 5) |
+---------+-------+---------------+--------------------------+
| [63:32] | im    | signed Q11.21 | acc_im[39:8] (section 5) |
+---------+-------+---------------+--------------------------+

Word k of a tile holds patch point (i, j) with k = 12 j + i, so the words run in
row-major order. ``m_axis_tlast`` is 1 on word 143. ``m_axis_tready`` can be
held low for any length of time, and no word is lost. The lanes stop when the
result buffer is full, and ``s_axis_tready`` falls once both buffer halves are
occupied.

5 Arithmetic of a Grid Point
============================

The grid word of point (i, j) is computed from the stored samples of its tile
and from the values of RADIUS_SQ and the kernel table. Every step below is exact
integer arithmetic with no rounding or saturation other than what is written,
and ``>>>`` is an arithmetic shift, which is floor division by a power of two::

    dx      = kx - ((ox + i) << 7)                    signed, units of 2^-7
    dy      = ky - ((oy + j) << 7)
    r2      = dx * dx + dy * dy                       unsigned, units of 2^-14
    used    = r2 < RADIUS_SQ                          strict
    seg     = r2 >> 12                                0 to 15 when used
    t       = r2 & 12'hfff                            unsigned, 12 bits
    inner   = c1[seg] + ((t * c2[seg]) >>> 12)
    outer   = c0[seg] + ((t * inner) >>> 12)
    weight  = outer < 0 ? 0 : outer > 32768 ? 32768 : outer
    prod_re = (weight * re) >>> 1                     units of 2^-29
    prod_im = (weight * im) >>> 1
    acc_re  = sum of prod_re over used samples        40-bit signed
    acc_im  = sum of prod_im over used samples
    out_re  = acc_re >>> 8                            32-bit signed, Q11.21
    out_im  = acc_im >>> 8

The coefficients c0, c1 and c2 of segment ``seg`` are KERNEL[3 seg],
KERNEL[3 seg + 1] and KERNEL[3 seg + 2], each signed Q3.15. A sample that is not
used contributes exactly 0, and a point with no used sample gives the word 0.
The widths in the table below hold every value that these steps can produce, so
no step overflows.

+----------+------------------+------------------------------------------+
| Quantity | Width            | Note                                     |
+==========+==================+==========================================+
| r2       | 19 bits unsigned | Q5.14. Candidates have dx and dy in [-3, |
|          |                  | 4) grid units.                           |
+----------+------------------+------------------------------------------+
| inner    | 19 bits signed   |                                          |
+----------+------------------+------------------------------------------+
| outer    | 20 bits signed   |                                          |
+----------+------------------+------------------------------------------+
| weight   | 16 bits unsigned | Q1.15, 0 to 32768 (1.0)                  |
+----------+------------------+------------------------------------------+
| prod     | 31 bits signed   | -2^29 to 2^29 - 2^14                     |
+----------+------------------+------------------------------------------+
| acc      | 40 bits signed   | At most 1,024 products, -2^39 to 2^39 -  |
|          |                  | 2^24                                     |
+----------+------------------+------------------------------------------+

Because RADIUS_SQ is at most 4.0, a used sample has dx and dy strictly between
-2 and 2 grid units. Such a sample always lies in the 3 x 3 bins around the
point, which are the only bins searched, so the result equals the sum over
every stored sample of the tile. The sum is exact, so the order in which
samples are added does not change it.

The worked values in the table below follow from these steps with
c0[0] = 32768 and c1[0] = c2[0] = 0.

+---------------------------------------------+--------------+
| Case                                        | Grid word re |
+=============================================+==============+
| One sample at r2 = 0, re = 0.5 (16384)      | 0x00100000   |
+---------------------------------------------+--------------+
| 1,024 samples at r2 = 0, re = -1.0          | 0x80000000   |
+---------------------------------------------+--------------+
| 1,024 samples at r2 = 0, re = 1 - 2^-15     | 0x7fff0000   |
+---------------------------------------------+--------------+
| Sample at dx = 2.0, dy = 0 with RADIUS_SQ = | 0 (not used) |
| 4.0                                         |              |
+---------------------------------------------+--------------+
| Sample at r2 = 6.25 with RADIUS_SQ = 4.0    | 0 (not used) |
+---------------------------------------------+--------------+

6 Control Interface
===================

6.1 Transfers
-------------

The AXI4-Lite slave handles one write and one read at a time, and the two are
independent of each other. A write needs both its address and its data, which
the slave can accept in the same cycle or in different cycles. The write is
accepted at the cfg edge where the later of the two handshakes completes, and
it is decided at the next cfg edge. At the deciding edge ``s_axil_bvalid``
rises with the response, and a write that gets OKAY takes effect there. It
writes its register, or passes its origin push, FLUSH or CLEAR_ERRORS to the
core domain. The conditions of section 6.4 are taken at the deciding edge.
The core domain takes an origin push, FLUSH or CLEAR_ERRORS at the first core
edge after the deciding edge. A read is answered at the cfg edge after its
address handshake, where ``s_axil_rvalid`` rises with the data taken at that
edge. ``s_axil_awready`` and ``s_axil_wready`` are low while a write response is
pending, and ``s_axil_arready`` is low while a read response is pending. Writes
take effect in the order in which they are accepted.

6.2 Register Map
----------------

The registers are listed in the table below. Addresses are byte addresses, and
address bits [1:0] are ignored.

+------------------+-----------+--------+----------------------------------------+
| Address          | Name      | Access | Fields                                 |
+==================+===========+========+========================================+
| 0x00             | CONTROL   | W      | [0] FLUSH, [1] CLEAR_ERRORS. Reads 0.  |
+------------------+-----------+--------+----------------------------------------+
| 0x04             | STATUS    | R      | Section 6.3                            |
+------------------+-----------+--------+----------------------------------------+
| 0x08             | ORIGIN    | RW     | [8:0] x, [24:16] y. A write pushes an  |
|                  |           |        | origin.                                |
+------------------+-----------+--------+----------------------------------------+
| 0x0C             | RADIUS_SQ | RW     | [16:0] unsigned Q3.14                  |
+------------------+-----------+--------+----------------------------------------+
| 0x40 + 4k, k = 0 | KERNEL[k] | RW     | [17:0] signed Q3.15, coefficient k % 3 |
| to 47            |           |        | of segment k / 3                       |
+------------------+-----------+--------+----------------------------------------+

Addresses 0x10 to 0x3C are unmapped. Bits outside the fields are ignored on
write. A write of 1 to a CONTROL bit performs its action, and the other CONTROL
bits are ignored. FLUSH empties the origin queue and ends HOLD. Outside HOLD it
only empties the queue, and a tile that is loading goes on. CLEAR_ERRORS
clears the four error bits. Both can be written together.

RADIUS_SQ and KERNEL[k] read back the value written, with the unused upper bits
as 0. ORIGIN reads back {7'b0, y, 7'b0, x} of the last ORIGIN write that got
OKAY. These registers have no reset, and their values are undefined until
written.
Software must write RADIUS_SQ and the kernel table before the first tile.

6.3 Status Register
-------------------

The STATUS fields are listed in the table below. The fields other than
CORE_RESET are held in the core domain and read by the cfg side as levels. A
read shows them as they stand after the last core edge before the cfg edge at
which its data is taken, so a pop is seen from the first cfg edge after the
core edge that accepts the first beat. Reserved bits read 0.

+---------+-------------+-----------------------------------------------------+
| Bits    | Field       | Meaning                                             |
+=========+=============+=====================================================+
| [0]     | BUSY        | 1 from the first accepted beat of a tile until the  |
|         |             | 144th word of every accepted tile has been          |
|         |             | transferred. The cfg side can see it up to two core |
|         |             | cycles late.                                        |
+---------+-------------+-----------------------------------------------------+
| [2:1]   | QUEUE_LEVEL | Origins in the queue (0 to 2), counting the origin  |
|         |             | of an ORIGIN write that got OKAY and that the core  |
|         |             | domain has not yet taken                            |
+---------+-------------+-----------------------------------------------------+
| [3]     | CORE_RESET  | 1 while core_rst_n is low                           |
+---------+-------------+-----------------------------------------------------+
| [4]     | ERR_REGION  | Sticky, section 3.4                                 |
+---------+-------------+-----------------------------------------------------+
| [5]     | ERR_ORDER   | Sticky, section 3.4                                 |
+---------+-------------+-----------------------------------------------------+
| [6]     | ERR_KEEP    | Sticky, section 3.4                                 |
+---------+-------------+-----------------------------------------------------+
| [7]     | ERR_FRAMING | Sticky, section 3.4                                 |
+---------+-------------+-----------------------------------------------------+
| [8]     | HOLD        | Input held after a framing error until FLUSH        |
+---------+-------------+-----------------------------------------------------+
| [15:9]  |             | Reserved                                            |
+---------+-------------+-----------------------------------------------------+
| [31:16] | TILE_COUNT  | Tiles whose 144th word has been transferred, modulo |
|         |             | 2^16. A tile is counted at the core edge after the  |
|         |             | one that transfers its 144th word.                  |
+---------+-------------+-----------------------------------------------------+

The error bits are cleared by CLEAR_ERRORS and by the core reset. An error that
is detected at the core edge that takes the clear stays set. A STATUS read whose
address handshake follows the response handshake of a CONTROL write shows the
effect of FLUSH and CLEAR_ERRORS.

6.4 Error Responses
-------------------

A transfer that gets SLVERR changes nothing. The cases are listed in the table
below, and every other transfer gets OKAY.

+-----------------------------------+-----------------------------------------+
| Transfer                          | Condition                               |
+===================================+=========================================+
| Any write                         | wstrb other than 4'hf                   |
+-----------------------------------+-----------------------------------------+
| Write to STATUS or to an unmapped | Always                                  |
| address                           |                                         |
+-----------------------------------+-----------------------------------------+
| Read of an unmapped address       | Always. rdata is 0.                     |
+-----------------------------------+-----------------------------------------+
| ORIGIN write                      | QUEUE_LEVEL is 2, or core_rst_n is low, |
|                                   | at the cfg edge that decides the write  |
+-----------------------------------+-----------------------------------------+
| RADIUS_SQ write                   | wdata[16:0] greater than 0x10000 (4.0), |
|                                   | or BUSY is 1                            |
+-----------------------------------+-----------------------------------------+
| KERNEL write                      | BUSY is 1                               |
+-----------------------------------+-----------------------------------------+

BUSY, QUEUE_LEVEL and ``core_rst_n`` are taken as the cfg side sees them at the
edge that decides the write (section 6.1), not at the edge that accepts it.

6.5 Configuration and BUSY
--------------------------

A RADIUS_SQ or KERNEL write that gets OKAY applies to every point computed after
it. No point of a tile is computed before the tile has been fully loaded. A
write accepted in the cycles where BUSY rises therefore either gets SLVERR and
changes nothing, or gets OKAY and applies to the whole tile.

7 Resets
========

Each domain can be reset while the other runs. The effect of each reset alone is
given in the table below.

+----------------------+------------------------------+------------------------------+
| Item                 | core_rst_n low               | cfg_rst_n low                |
+======================+==============================+==============================+
| Buffer halves,       | Emptied. Tiles in flight are | Untouched                    |
| lanes, result buffer | lost.                        |                              |
+----------------------+------------------------------+------------------------------+
| Origin queue         | Emptied                      | Untouched                    |
+----------------------+------------------------------+------------------------------+
| Error bits, HOLD,    | Cleared                      | Untouched                    |
| TILE_COUNT           |                              |                              |
+----------------------+------------------------------+------------------------------+
| Discard after a      | Ended                        | Untouched                    |
| framing error        |                              |                              |
+----------------------+------------------------------+------------------------------+
| RADIUS_SQ, kernel    | Kept                         | Kept                         |
| table, ORIGIN        |                              |                              |
+----------------------+------------------------------+------------------------------+
| s_axis_tready,       | 0 while low                  | Streams keep running         |
| m_axis_tvalid        |                              |                              |
+----------------------+------------------------------+------------------------------+
| AXI4-Lite slave      | Keeps working. An ORIGIN     | Reset. A write not yet       |
|                      | write decided while it is    | decided and a pending        |
|                      | low gets SLVERR.             | response are dropped, and    |
|                      |                              | every ready and valid output |
|                      |                              | is 0 while low.              |
+----------------------+------------------------------+------------------------------+
| STATUS               | CORE_RESET is 1              | Untouched                    |
+----------------------+------------------------------+------------------------------+

A core reset can end the grid stream inside a tile, without TLAST and without
the handshake of the last valid word. The next word after the reset is word 0
of the next tile.

The first beat accepted after a core reset starts a tile, so upstream resumes
at a tile boundary, for example by sharing the core reset. A beat offered
during a core reset waits.

Origin pushes, FLUSH and CLEAR_ERRORS cross from the cfg side to the core side
as toggles. Both ends of each toggle are reset by ``core_rst_n`` alone, so a
cfg reset neither creates nor loses such an event, and a core reset leaves no
event pending, whatever the number of writes before either reset.

A write takes effect at the cfg edge that decides it, one cfg edge after the
edge that accepts it (section 6.1). If ``cfg_rst_n`` is sampled low at the
deciding edge, the write is dropped and changes nothing, although both of its
handshakes have completed. A write whose response has been raised has taken
effect, even if the reset then drops the response. A write that has only its
address or only its data accepted changes nothing. A master that resets the
slave before it has seen the response of a RADIUS_SQ or KERNEL write can read
the register back to learn whether the write took effect. For an ORIGIN, FLUSH
or CLEAR_ERRORS write, read-back may not tell, because ORIGIN can equal the
value before, QUEUE_LEVEL moves with pops, and FLUSH and CLEAR_ERRORS leave no
state of their own. Software that needs to know resets the slave only when no
such write is outstanding.

In the same way, the response to an ORIGIN write depends on ``core_rst_n`` at
the cfg edge that decides it. An ORIGIN write accepted at a cfg edge at which
``core_rst_n`` is low gets OKAY and is pushed when ``core_rst_n`` is sampled
high at the next cfg edge, because the core domain is then out of reset and
takes the push. It gets SLVERR when ``core_rst_n`` is still low at that edge.
A FLUSH or CLEAR_ERRORS decided while ``core_rst_n`` is low gets OKAY and adds
nothing to the reset.

The first access after each reset behaves as follows:

* After ``cfg_rst_n`` is sampled high, the slave accepts a transfer in the first
  cfg cycle, and the transfer completes as usual.
* After ``core_rst_n`` is sampled high, an ORIGIN write accepted at the first
  cfg edge gets OKAY and is pushed. The origin queue is empty after a core
  reset, so ``s_axis_tready`` stays low until that push has been taken, and the
  first beat offered after the reset is accepted then.

8 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
register or resource. Where it says that the order is free, either outcome is
correct and the response shows which one occurred.

+--------------------------------------+----------------------------------------------+
| Case                                 | Outcome                                      |
+======================================+==============================================+
| Lanes read the same word of one      | The reads are merged and every such lane is  |
| sample bank in the same cycle        | served. This is internal, and the grid words |
|                                      | do not depend on it.                         |
+--------------------------------------+----------------------------------------------+
| Lanes read different words of one    | One read is served a cycle, in round-robin   |
| sample bank in the same cycle        | order, and no request waits more than        |
|                                      | LANES - 1 cycles (below). This is internal.  |
|                                      | Only time depends on it, because the sums of |
|                                      | section 5 are exact.                         |
+--------------------------------------+----------------------------------------------+
| ORIGIN write with QUEUE_LEVEL at 2   | SLVERR, nothing changes                      |
+--------------------------------------+----------------------------------------------+
| ORIGIN write in the cycles where a   | Order free. A pop that the cfg side does not |
| first beat pops the queue            | yet see makes the write get SLVERR, and      |
|                                      | software writes again.                       |
+--------------------------------------+----------------------------------------------+
| FLUSH taken by the core at the edge  | The beat takes the head origin, and the      |
| that accepts the first beat of a     | FLUSH empties the rest of the queue.         |
| tile                                 |                                              |
+--------------------------------------+----------------------------------------------+
| FLUSH and a 512th beat without TLAST | A FLUSH taken by the core at or before the   |
|                                      | edge that accepts the beat leaves HOLD set,  |
|                                      | and software writes FLUSH again. One decided |
|                                      | at or after that edge ends HOLD.             |
+--------------------------------------+----------------------------------------------+
| RADIUS_SQ or KERNEL write while BUSY | SLVERR, nothing changes                      |
| is 1                                 |                                              |
+--------------------------------------+----------------------------------------------+
| RADIUS_SQ or KERNEL write in the     | Order free, section 6.5                      |
| cycles where BUSY rises              |                                              |
+--------------------------------------+----------------------------------------------+
| Read of a register at the cfg edge   | The read returns the value before the write. |
| that accepts a write to it           |                                              |
+--------------------------------------+----------------------------------------------+
| Read whose address handshake falls   | Order free. The read returns the old or the  |
| after that edge and no later than    | new value.                                   |
| the write's response handshake       |                                              |
+--------------------------------------+----------------------------------------------+
| Read whose address handshake falls   | The read returns the new value.              |
| after the write's response handshake |                                              |
+--------------------------------------+----------------------------------------------+
| CLEAR_ERRORS and a new error at the  | The new error stays set.                     |
| core edge that takes the clear       |                                              |
+--------------------------------------+----------------------------------------------+
| Write accepted at the cfg edge just  | Dropped, with no response. A write whose     |
| before cfg_rst_n is sampled low      | response was raised before cfg_rst_n was     |
|                                      | sampled low has taken effect (section 7).    |
+--------------------------------------+----------------------------------------------+
| ORIGIN write accepted while          | OKAY and pushed when core_rst_n is high at   |
| core_rst_n is low                    | the next cfg edge, which decides the write,  |
|                                      | otherwise SLVERR (section 7)                 |
+--------------------------------------+----------------------------------------------+
| core_rst_n low while the cfg side    | Section 7                                    |
| runs                                 |                                              |
+--------------------------------------+----------------------------------------------+
| cfg_rst_n low while the streams run  | Section 7                                    |
+--------------------------------------+----------------------------------------------+

Each of the four sample banks has its own arbiter. In every cycle in which a
lane requests the bank, the arbiter grants the first requesting lane after the
lane that it granted last, in the cyclic order 0, 1, ..., LANES - 1, 0. After a
core reset it starts from lane 0. The granted lane becomes the last granted
lane in every cycle with a grant, also when it was the only lane to request.
Every other lane that asks for the granted word is served by the same read and
does not move the order. A lane that is not granted presents the same request
in the next cycle, so a request is granted at the latest in the LANES-th cycle
in which it is presented. It waits at most LANES - 1 cycles, which is 2 cycles
at LANES = 3.

At the ports the arbitration is seen only in time. A lane reads the c
candidates of a point in at most LANES x c cycles from its first request,
against c cycles without contention, so no lane is held back without limit and
every tile completes. The bound does not fix the time of a tile. The order of
the grants decides which lane waits, and through the dispatch to the first free
lane it also moves later points, so two arbiters that both keep the bound can
finish one tile earlier or later than each other. The grid words, their order
and every response are the same under any such order.
