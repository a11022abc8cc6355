=====================================
Run 01: First Synthesis and LANES
=====================================

1 Purpose
=========

The first synthesis of the full RTL sets the lane count. The plan allows
LANES = 3 or 4 and takes the value whose count, with the growth from synthesis
to placement, comes nearest 50,000 placed cells.

2 Result
========

Both lane counts were synthesized with ``make synth`` (Yosys, LVT at SS,
Kogge-Stone carry trees, each unit mapped on its own and flattened after). The
cell counts by unit are given below against the plan's estimates.

+---------------------+--------+---------------+---------------+
| Unit                | Plan   | LANES = 4     | LANES = 3     |
+=====================+========+===============+===============+
| kgrid_axil          | 4,500  | 5,237         | 5,237         |
+---------------------+--------+---------------+---------------+
| kgrid_loader        | 2,500  | 4,326         | 4,317         |
+---------------------+--------+---------------+---------------+
| kgrid_sample_buffer | 300    | 744           | 744           |
+---------------------+--------+---------------+---------------+
| kgrid_bin_directory | 100    | 97            | 97            |
+---------------------+--------+---------------+---------------+
| kgrid_sequencer     | 2,000  | 4,084         | 2,431         |
+---------------------+--------+---------------+---------------+
| kgrid_crossbar      | 3,000  | 1,934         | 1,382         |
+---------------------+--------+---------------+---------------+
| kgrid_lane, each    | 8,500  | 13,662-13,700 | 13,456-13,538 |
+---------------------+--------+---------------+---------------+
| kgrid_writer        | 4,000  | 9,826         | 8,539         |
+---------------------+--------+---------------+---------------+
| Flat netlist        | 50,400 | 79,829        | 62,385        |
+---------------------+--------+---------------+---------------+

The LANES = 4 column was synthesized from the RTL of commit 7a42565 and the
LANES = 3 column from the RTL of the commit that records this run. The
sequencer, crossbar and writer changed in between, so part of their difference
is not the lane count.

The lane is 60% over its estimate. Its 15 pipeline stages carry re, im and the
point index down to the multiply and accumulate, which gives about 1,400 flops
a lane, and the two 16 x 16 products and the two Horner products map to about
7,000 cells with the carry trees that meet 943 ps. The writer's 16-entry buffer
takes a result from every lane in one cycle.

3 Decision
==========

Both counts lie above 50,000 before any growth from scan, repair and the clock
tree, so the smaller one is nearer at any growth. LANES is set to 3 in
``rtl/kgrid.sv``. The planned size is corrected to the synthesized count of
62,385 cells and 7,658 um2 of standard cells (13,312 um2 with the ten macros'
Liberty area). No function was cut or added.

The workload's throughput at LANES = 3 is 100.5% on 56,490 cycles
(``signoff --only lock,design,bench``, commit of this record). Each lane still
tests one candidate a cycle, so three candidates a cycle in all.
