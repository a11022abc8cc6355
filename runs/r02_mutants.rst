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

Six mutants survive. Each was run against all twelve runs with a copy of the
bench that hashes every output port in every core cycle, and none changes a
grid word, a status bit or a response. No test was added for them, for the
reasons in the table below.

+---------+-------------------------------------+------------------------------------------------+
| Mutant  | Change                              | Why no port sees it                            |
+=========+=====================================+================================================+
| 4, 103  | Round-robin priority of bank 3 or   | Only the grant order changes. Every bank still |
|         | bank 1 never updates (fixed         | grants one request a cycle, and the writer's   |
|         | priority)                           | credit stops dispatch before a lane can        |
|         |                                     | starve. Run lengths moved by -59 to +27        |
|         |                                     | cycles, in both directions.                    |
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
| 100,    | Loader clock-gate enable held at 1  | The gate only saves power. Every loader flop   |
| 108     |                                     | that must change is enabled by the real terms. |
+---------+-------------------------------------+------------------------------------------------+

These arguments rest on reading the RTL and on the port trace of the twelve
runs at one seed. They are not formal proofs.
