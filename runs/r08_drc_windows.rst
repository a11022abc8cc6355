================================
Run 08: DRC over Further Windows
================================

1 Method
========

Sign-off's drc streams the final database to GDS and runs the flow's KLayout
deck (258 rules) on 52 of the die's 260 windows of about 9.6 x 9.9 um, drawn
by the seed. It fails on any marker of a rule that stock blocks do not break.
On the final database of run 08 (commit 67c202b, whose layout equals that of
run 09), ``signoff run signoff/kgrid.toml --only drc --seed N`` ran for seeds
1, 2 and 3, each with its own ``--out``, beside the seed 0 of the run's full
sign-off. Each window was placed on the 20 x 13 grid by the centre of the
shapes that its clip holds, and every draw mapped to 52 distinct windows.
Each seed took about 67 minutes with one thread.

2 Result
========

The windows and verdicts of the four draws are given in the table below.

+------+---------+-------------+--------------+------------+-----------+---------+
| Seed | Windows | New windows | Union so far | Markers    | Rules hit | Verdict |
+======+=========+=============+==============+============+===========+=========+
| 0    | 52      | 52          | 52           | 36,780     | 19        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 1    | 52      | 33          | 85           | 36,582     | 18        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 2    | 52      | 24          | 109          | 36,877     | 17        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 3    | 52      | 16          | 125          | 37,258     | 17        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+

The four draws checked 125 distinct windows of 260 (48%). No marker lies in a
rule outside the stock set in any of them, so no rule needed a fix. The
markers of each draw are given by rule in the table below. All 19 rules are
among those that stock blocks break, and a window drawn twice counts in both
columns.

+------------------+---------+---------+---------+---------+
| Rule             | Seed 0  | Seed 1  | Seed 2  | Seed 3  |
+==================+=========+=========+=========+=========+
| GATE.ACTIVE.S.4  |      10 |      10 |      12 |       8 |
+------------------+---------+---------+---------+---------+
| GATE.S.1         |      11 |      11 |       0 |      55 |
+------------------+---------+---------+---------+---------+
| LIG.S.4-5        |   2,565 |   2,483 |   2,098 |   2,470 |
+------------------+---------+---------+---------+---------+
| M1.S.2           |   2,734 |   2,613 |   2,258 |   2,628 |
+------------------+---------+---------+---------+---------+
| M1.S.4-5         |       2 |       0 |       1 |       0 |
+------------------+---------+---------+---------+---------+
| M1.S.6           |      69 |     127 |     108 |     134 |
+------------------+---------+---------+---------+---------+
| M4.S.3           |      11 |      14 |      12 |      12 |
+------------------+---------+---------+---------+---------+
| M4.S.4           |       7 |      10 |      10 |       8 |
+------------------+---------+---------+---------+---------+
| M4.S.5           |   1,225 |   1,435 |   1,538 |   1,459 |
+------------------+---------+---------+---------+---------+
| M5.S.5           |      92 |      94 |     128 |      96 |
+------------------+---------+---------+---------+---------+
| M8.S.8           |      11 |      11 |      11 |      11 |
+------------------+---------+---------+---------+---------+
| M9.S.8           |      17 |      15 |      17 |      17 |
+------------------+---------+---------+---------+---------+
| V0.S.1           |       1 |       2 |       0 |       0 |
+------------------+---------+---------+---------+---------+
| V1.S.4           |     487 |     494 |     444 |     472 |
+------------------+---------+---------+---------+---------+
| V2.M3.AUX.2      |   3,155 |   3,008 |   3,005 |   3,183 |
+------------------+---------+---------+---------+---------+
| V4.M5.AUX.2      |   6,776 |   6,310 |   6,516 |   6,994 |
+------------------+---------+---------+---------+---------+
| V5.M6.AUX.2      |   2,230 |   2,441 |   2,773 |   2,614 |
+------------------+---------+---------+---------+---------+
| V6.M7.AUX.2      |   5,047 |   5,138 |   5,335 |   5,127 |
+------------------+---------+---------+---------+---------+
| V7.M8.AUX.2      |  12,330 |  12,366 |  12,611 |  11,970 |
+------------------+---------+---------+---------+---------+
| Total            |  36,780 |  36,582 |  36,877 |  37,258 |
+------------------+---------+---------+---------+---------+

3 Unchecked
===========

135 of the 260 windows were checked by none of the four draws. Each further
seed adds fewer new windows (16 at seed 3) and costs about an hour of one
core, so the whole die was not covered. The SRAMs are black boxes in the GDS,
so only their pins and the metal around them were checked.
