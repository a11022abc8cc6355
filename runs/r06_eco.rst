===========================
Run 06: First Timing ECO
===========================

1 Run
=====

``flow/eco.tcl`` ran on the finished database of run 05 in a separate build
folder, with 10 threads. Its first attempt extracted parasitics on the routed
database, which dropped the router's patches, and its detailed route met
729,069 violations at 40% and was stopped. The ECO now reads the finish
stage's SPEF (commit 3fa1f73), and the second attempt ran to the end.

2 Result
========

Under the flow's own parasitics the ECO found 4 slew violations and 2 hold
endpoints, inserted 5 buffers and 2 hold buffers, rerouted 12 nets and ended
with 0 router violations. Its figures before and after are given below.

+-----------------------+--------------+--------------+
| Figure                | Before       | After        |
+=======================+==============+==============+
| Setup WNS at SS       | +13.5 ps     | +13.5 ps     |
+-----------------------+--------------+--------------+
| Hold WNS at SS / FF   | +23.1 / +6.2 | +23.7 / +8.5 |
|                       | ps           | ps           |
+-----------------------+--------------+--------------+

``signoff run --only timing,structure,routing`` on the result gave the
following.

+------------+------------------------------------------------------------+
| Check      | Result                                                     |
+============+============================================================+
| structure  | PASS, with the latch, the constant outputs and the unread  |
|            | inputs listed under ``[[allow]]``                          |
+------------+------------------------------------------------------------+
| slack      | Hold -3.8 ps at FF and -2.0 ps at TT from scan_in[1] to    |
|            | axil.kernel_coeff[853]_reg/SI, as in run 05                |
+------------+------------------------------------------------------------+
| electrical | 29 to 31 pins over the 320 ps slew limit, as in run 05     |
+------------+------------------------------------------------------------+
| parasitics | PASS                                                       |
+------------+------------------------------------------------------------+

The flow and sign-off disagree on both misses: the flow reads +8.5 ps of hold
on the scan_in[1] path at FF and sees only 4 slew violations. The difference
has not been traced yet. The likely places are the port delay's reference pin,
which the sign-off run takes at each corner, and the flow's extraction against
sign-off's. The checks of the clocks, routing, constrained and exceptions
groups were not awaited in this run.
