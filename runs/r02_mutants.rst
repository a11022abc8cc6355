===============================
Run 02: Mutants and Coverage
===============================

1 Result
========

``signoff run signoff/kgrid.toml --only lock,design,bench,coverage,mutants`` was
run at LANES = 3 on the RTL of commit 68ea3d3 with the testbench of the commit
that records this run. The figures are given below.

+--------------------------------+----------+-----------+
| Item                           | Bar      | Result    |
+================================+==========+===========+
| Lines covered                  | 90%      | 100%      |
+--------------------------------+----------+-----------+
| Branches covered               | 90%      | 100%      |
+--------------------------------+----------+-----------+
| Mutants caught, all modules    | 26 of 30 | 28 of 30  |
+--------------------------------+----------+-----------+
| Mutants caught, control logic  | 14 of 20 | 16 of 20  |
+--------------------------------+----------+-----------+

Before the errors run sent AXI4-Lite write address and data apart, mutant 96
(``kgrid_axil.sv``, ``write_addr_valid && !write_go`` inverted) survived,
because every write presented both channels in one cycle. The slave then
dropped a lone address, and a write whose data came later got no response. The
errors run now writes RADIUS_SQ, KERNEL and an unmapped address with either
channel 1 or 4 cfg cycles ahead, and the mutant fails there.

2 Survivors
===========

2.1 Status
----------

Six mutants survived the run of section 1. The bank arbitration and the
loader's clock gate, which four of them change, have since been specified: the
round-robin order and its bound in the kgrid Interface Specification, section
8, and the closure of the clock gates in the kgrid Block Specification,
section 6.1. The status of each survivor is given in the table below.

+---------+-------------------------------------+------------------------------------------------+
| Mutant  | Change                              | Status                                         |
+=========+=====================================+================================================+
| 100,    | Loader clock-gate enable held at 1  | Caught by the white-box bench, run             |
| 108     |                                     | ``kgrid_tb.test=errors``, at the first edge    |
|         |                                     | after the first STATUS read with BUSY at 0     |
|         |                                     | (section 2.2)                                  |
+---------+-------------------------------------+------------------------------------------------+
| 4       | Round-robin order of bank 3 is not  | Survives. The mutant keeps the bound of 2      |
|         | moved when lane 0 is granted alone  | waiting cycles and changes only time at the    |
|         |                                     | ports (section 2.3).                           |
+---------+-------------------------------------+------------------------------------------------+
| 103     | Round-robin order of bank 1 never   | Survives. The bound is broken inside, but the  |
|         | moves (fixed priority, lane 0       | ports see only time, in both directions        |
|         | first)                              | (section 2.3).                                 |
+---------+-------------------------------------+------------------------------------------------+
| 11      | Bit 26 (ky bit 10) of the second    | The lanes form dx and dy from the low ten bits |
|         | sample's stored word stuck at 0     | of the difference, exact within the 3 x 3 bin  |
|         |                                     | window, so stored kx and ky bits 15 to 10 are  |
|         |                                     | never read. Bins come from the incoming beat.  |
+---------+-------------------------------------+------------------------------------------------+
| 90      | Condition of the loader's tile      | The register copies the latched origin, which  |
|         | origin update inverted              | only changes at a new tile's first beat, and   |
|         |                                     | the sequencer has taken the waiting tile's     |
|         |                                     | origin before a half is free for that beat.    |
+---------+-------------------------------------+------------------------------------------------+

The arguments for 11 and 90 rest on reading the RTL and on the port trace of
the twelve runs at one seed, with a copy of the bench that hashes every output
port in every core cycle. They are not formal proofs.

``signoff run signoff/kgrid.toml --only mutants`` was run again at draw 0 on
the frozen RTL (commit b744e0e) with the white-box bench added. The shares
before and after are compared in the table below. Only the top-level bench
binds at a release, so the control share at a release stays at 16 of 20.

+--------------------------------+----------+-----------+------------------------------+
| Item                           | Bar      | Section 1 | With the white-box bench     |
+================================+==========+===========+==============================+
| Mutants caught, all modules    | 26 of 30 | 28 of 30  | 28 of 30 (93.3%)             |
+--------------------------------+----------+-----------+------------------------------+
| Mutants caught, control logic  | 14 of 20 | 16 of 20  | 18 of 20 (90.0%), 16 of 20   |
|                                |          |           | (80.0%) by the top-level     |
|                                |          |           | bench alone                  |
+--------------------------------+----------+-----------+------------------------------+
| Survivors                      |          | 4, 11,    | 4, 11, 90, 103               |
|                                |          | 90, 100,  |                              |
|                                |          | 103, 108  |                              |
+--------------------------------+----------+-----------+------------------------------+

With the change, ``signoff run signoff/kgrid.toml --only design,bench,coverage``
passes. All twelve runs pass, and line and branch coverage stay at 100% by the
top-level bench alone.

2.2 Clock Gates
---------------

No port shows whether a gate is closed, because every flop behind a gate is
also enabled by its own terms. The white-box bench is the top-level testbench
with the monitors of ``tb/kgrid_gate_checks.sv``. One monitor is bound into
``kgrid`` and decides from the ports alone when the block is idle. The others
are bound into every instance of the kit cell ICGx1_ASAP7_75t_R and fail the
run on an enable of 1 in an idle cycle. It runs errors, phases and arith, and
is listed under ``[[extra_bench]]`` in ``signoff/kgrid.toml``. Sign-off counts
it for coverage and mutants, but not at a release.

Mutants are simulated on a flattened netlist in which every internal net is
renamed. Only the instances of the kit clock gates and of the SRAM macros keep
their names, so a bench can reach a gate through its cell and nothing else. A
probe bound into ``kgrid`` that named ``loader.clock_enable`` elaborated on the
RTL and stopped the mutant build::

    %Error: .../hier_probe.sv:2:63: Can't find definition of 'loader' in dotted
            scope/variable: 'kgrid_tb.dut.loader'

Mutants 100 and 108 fail in the errors run with these lines::

    ERROR gate kgrid_tb.dut.loader.clock_gate.icg.gate_monitor: enable is 1 at 832000 while the block is idle
    BENCH FAIL clock gate open in an idle cycle

Each check of the monitors was seen to fail once. A lane enable forced to 1 in
a copy of the RTL fails the errors run with the same lines for
``g_lane[0]``. With the STATUS word address changed to one that no run reads,
every gate stays unchecked, and without the binding into the clock gates no
gate is found. Both fail the errors run.

2.3 Bank Arbitration
--------------------

Mutant 4 skips the update of the order only in a cycle in which lane 0 alone
requests bank 3. No other lane waits at that bank in such a cycle, and each
grant of a waiting request still moves the order, so no request waits more
than 2 cycles. The mutant keeps the bound and
breaks only the rule that a lone grant moves the order. Mutant 103 leaves
bank 1 at fixed priority, which breaks the bound. In an outside copy of the
RTL with each change written in and a monitor on the lane requests, the
longest wait over the twelve runs was 2 cycles as written and with the change
of mutant 4, and up to 6 cycles with the change of mutant 103.

At the ports both mutants change only time. A copy of the bench that prints
the time of each tile, from its first accepted beat to its last word, was run
on the mutated netlist that ``--only mutants`` builds, with each tile loaded
and computed alone. The times are given in the table below. The directed tile
holds one sample in bin column 2 and eleven in bin column 7 of every bin row,
plus one in bin 0, so that lanes on different bin rows meet on bank 1. The
random tiles are 208 tiles of 8 to 324 samples, from 8 seeded draws of per-bin
counts.

+------------------------------------+-------------+-------------+-------------+
| Tiles                              | As written  | Mutant 103  | Mutant 4    |
+====================================+=============+=============+=============+
| Directed tile, 97 samples          | 635 cycles  | 701 cycles  | 635 cycles  |
+------------------------------------+-------------+-------------+-------------+
| 208 random tiles, change per tile  |             | -23 to +32  | -23 to +28  |
|                                    |             | cycles      | cycles      |
+------------------------------------+-------------+-------------+-------------+

Mutant 4 keeps the bound and still moves tile times as far as fixed priority
does, in both directions. A limit on tile time that follows from the bound
therefore cannot separate either mutant from the design. A limit set between
635 and 701 cycles for the directed tile would be taken from this RTL rather
than from the specification, so none was added. Both mutants stay open, with
the order and the bound specified and checked by no test.

3 Further Draws
===============

3.1 Shares
----------

The bench was improved against draw 0, so the mutants were also drawn with
``--seed 1`` and ``--seed 2``, each run with its own ``--out``. Each draw was
run on the bench of commit 67c202b and again on that of commit 1d521f0, which
adds the reset, discard, gate and kernel cases. The shares of the runs on
1d521f0 include the white-box bench, and the shares by the top-level bench
alone, which bind at a release, are given in parentheses. The results are
given in the table below (bars: 26 of 30 overall, 14 of 20 in control logic).

+-------+-------------------+-------------------+-------------------+-------------------+
| Draw  | All, 67c202b      | All, 1d521f0      | Control, 67c202b  | Control, 1d521f0  |
+=======+===================+===================+===================+===================+
| 0     | 28 of 30          | 28 of 30 (28)     | 16 of 20          | 18 of 20 (16)     |
+-------+-------------------+-------------------+-------------------+-------------------+
| 1     | 22 of 30, fails   | 24 of 30 (23),    | 20 of 20          | 20 of 20 (20)     |
|       |                   | fails             |                   |                   |
+-------+-------------------+-------------------+-------------------+-------------------+
| 2     | 28 of 30          | 30 of 30 (29)     | 18 of 20          | 19 of 20 (18)     |
+-------+-------------------+-------------------+-------------------+-------------------+

Draw 1 misses the overall bar by two mutants. Sign-off judges draw 0, which
passes. Hung mutants count as caught: one in draw 1 and two in draw 2, all in
the errors run.

3.2 Survivors
-------------

The survivors of draws 1 and 2 and the answer to each are given in the table
below. A test was added wherever a port or a specified behaviour can see the
change.

+-----------+----------------------------------+-----------------------------------------------+
| Draw,     | Change                           | Answer                                        |
| mutant    |                                  |                                               |
+===========+==================================+===============================================+
| 1, 7 and  | A lane's clock-gate enable stuck | Caught by the white-box bench, as 100 and 108 |
| 2, 9      | at 1                             | of draw 0                                     |
+-----------+----------------------------------+-----------------------------------------------+
| 2, 93     | ``!rst_n`` term of a lane's gate | Caught by the white-box bench                 |
|           | enable stuck at 1                |                                               |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 18     | Lane 1 marks buffer half 1 busy  | Caught. The workload run now requires each    |
|           | whenever it walks a point        | tile's first beat before the last word of the |
|           |                                  | tile two earlier, which reuses its half (14   |
|           |                                  | core cycles of margin as written).            |
+-----------+----------------------------------+-----------------------------------------------+
| 2, 14     | KERNEL[8] loads write data in    | Caught. kernel_busy now refuses a write to    |
|           | cycles without a commit          | every KERNEL index while BUSY, and reads each |
|           |                                  | back.                                         |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 14     | The sequencer's directory read   | Argument. The extra read writes index 3 of a  |
|           | range counts to 3                | three-entry array, which has no effect, and   |
|           |                                  | only delays a window. A per-cycle trace of    |
|           |                                  | every port over the twelve runs differed only |
|           |                                  | in time (-24 to +13 cycles a tile). No        |
|           |                                  | latency is specified.                         |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 26     | Bit 2 of the loader's scan index | Argument with a proof. Stored bins never      |
|           | stuck at 0 in one comparison     | decrease within a tile, so the comparison     |
|           |                                  | flips only where both branches agree.         |
|           |                                  | SymbiYosys (abc pdr) proved the next scan     |
|           |                                  | index equal on a copy of the loader with all  |
|           |                                  | inputs free, in 28 s. With the order check    |
|           |                                  | removed it fails at step 7.                   |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 16     | Lane 2's p8_valid loses its      | Argument. The lane is clocked in reset, and   |
|           | reset                            | p8_valid copies the cleared p7_valid at the   |
|           |                                  | second reset edge. A reset of at least 2      |
|           |                                  | cycles hides it, and section 7 of the         |
|           |                                  | interface specification requires 4.           |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 30     | The core end of the FLUSH toggle | Argument. The stray FLUSH lands in the first  |
|           | loses its core reset             | core cycle after the reset, when the queue is |
|           |                                  | empty and HOLD is 0, and no push can reach    |
|           |                                  | the core before it.                           |
+-----------+----------------------------------+-----------------------------------------------+
| 2, 101    | The loader's buffer half loses   | Argument. The first tile after the reset      |
|           | its reset                        | loads into the other half. Both halves are    |
|           |                                  | alike and every consumer takes the half from  |
|           |                                  | the tile's own tag.                           |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 25     | Bank 0's round-robin order       | Open, as 4 and 103 of draw 0 (section 2.3).   |
|           | skips lane 1                     | Only time changes at the ports.               |
+-----------+----------------------------------+-----------------------------------------------+
| 1, 0      | p8_valid left out of lane 0's    | Caught at 7d4ec93. The backpressure run's     |
|           | gate enable                      | last tile is metered by ``m_axis_tready`` so  |
|           |                                  | that points 136, 142 and 143 pass alone down  |
|           |                                  | the lanes as their last points. The mutated   |
|           |                                  | gate then freezes the point at stage 8, and   |
|           |                                  | the run stops on the watchdog with 142 words  |
|           |                                  | of tile 4 received (section 3.3).             |
+-----------+----------------------------------+-----------------------------------------------+

For mutants 16, 30 and 101 an outside variant of the bench applied a core
reset of 2 and of 4 cycles during tile 0, right after a FLUSH, with
``load_set``, lane 2's ``p7_valid`` and ``p8_valid`` and ``flush_toggle`` all
at 1, and printed every port in every core cycle. The trace of each mutant
equalled that of the design (0 of 14,364 and 14,366 lines differ). The
arguments are not formal proofs, except that for mutant 26.

3.3 Metered Tile
----------------

Mutant 0 of draw 1 is seen at the ports only when a lane's last point of a
tile passes through the lane alone, and no earlier run reached that state.
The backpressure run therefore ends with a fifth tile of 48 samples in bin 56
(origin 78, 40), whose candidates fall on points 120, 121, 132 and 133. The
sink is held, and let out up to words 115, 120 and 125 with a pause of 300
cycles after each. Point p is dispatched once word p - 16 has left its writer
slot (Block Specification, sections 3.3 and 3.5), so points 136, 142 and 143
each enter an empty lane as the last point that lane gets. The results at
commit 7d4ec93 are given in the table below.

+---------------------------------------------+-------------------+-------------------+
| Check                                       | Before (1d521f0)  | After (7d4ec93)   |
+=============================================+===================+===================+
| Draw 1, mutant 0, backpressure run          | passes            | fails, watchdog   |
+---------------------------------------------+-------------------+-------------------+
| Draw 1, all (top-level bench alone)         | 24 of 30 (23)     | 25 of 30 (24)     |
+---------------------------------------------+-------------------+-------------------+
| Draw 1, control                             | 20 of 20          | 20 of 20          |
+---------------------------------------------+-------------------+-------------------+
| Draw 0, all and control                     | 28 of 30, 18 of   | 28 of 30, 18 of   |
|                                             | 20                | 20                |
+---------------------------------------------+-------------------+-------------------+
| Line and branch coverage                    | 100%, 100%        | 100%, 100%        |
+---------------------------------------------+-------------------+-------------------+
| Simulated time of the twelve runs           | 183 us            | 185 us            |
+---------------------------------------------+-------------------+-------------------+

Draw 1 still misses the overall bar of 26 of 30, with survivors 14, 16, 25,
26 and 30. In a scratch copy of the RTL with one term of ``lane_active``
dropped on one lane at a time (18 terms on each of the 3 lanes), the
backpressure run caught 52 of the 54 copies. The two left drop
``result_valid`` on lane 0 and on lane 1, whose frozen result at the end of
the last tile does not reach a port. The
run relies on the dispatch rules named above and cannot see that the
isolation took place, so a change of those rules could leave it passing
without isolating a point. The white-box bench checks only for a gate left
open while the block is idle, not for a gate closed while a stage holds data,
because the mutated netlist renames the internal nets that such a check needs.
