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
sign-off. Seeds 4 to 8 ran the same way, five side by side, on the final
database of run 09, whose final DEF equals run 08's byte for byte. Each window
was placed on the 20 x 13 grid by the centre of the shapes that its clip
holds, and every draw mapped to 52 distinct windows. Each seed took 63 to 67
minutes with one thread.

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
| 4    | 52      | 10          | 135          | 36,729     | 18        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 5    | 52      | 8           | 143          | 36,532     | 19        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 6    | 52      | 7           | 150          | 36,599     | 18        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 7    | 52      | 5           | 155          | 36,269     | 17        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+
| 8    | 52      | 1           | 156          | 36,209     | 17        | PASS    |
+------+---------+-------------+--------------+------------+-----------+---------+

The nine draws checked 156 distinct windows of 260 (60%). No marker lies in a
rule outside the stock set in any of them, so no rule needed a fix. The draws
favour part of the die: seeds 7 and 8 added 5 windows and 1, so further seeds
would add few. The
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

The markers of seeds 4 to 8 are given by rule in the table below.

+------------------+---------+---------+---------+---------+---------+
| Rule             | Seed 4  | Seed 5  | Seed 6  | Seed 7  | Seed 8  |
+==================+=========+=========+=========+=========+=========+
| GATE.ACTIVE.S.4  |      11 |      11 |       6 |       8 |      10 |
+------------------+---------+---------+---------+---------+---------+
| GATE.S.1         |      22 |      33 |      22 |       0 |      11 |
+------------------+---------+---------+---------+---------+---------+
| LIG.S.4-5        |   2,154 |   2,417 |   2,407 |   2,431 |   2,733 |
+------------------+---------+---------+---------+---------+---------+
| M1.S.2           |   2,297 |   2,566 |   2,590 |   2,580 |   2,904 |
+------------------+---------+---------+---------+---------+---------+
| M1.S.4-5         |       0 |       1 |       0 |       0 |       0 |
+------------------+---------+---------+---------+---------+---------+
| M1.S.6           |      95 |      88 |     149 |      98 |      78 |
+------------------+---------+---------+---------+---------+---------+
| M4.S.3           |      12 |      17 |      14 |      14 |      18 |
+------------------+---------+---------+---------+---------+---------+
| M4.S.4           |      10 |      13 |      10 |      12 |      14 |
+------------------+---------+---------+---------+---------+---------+
| M4.S.5           |   1,449 |   1,493 |   1,445 |   1,074 |   1,275 |
+------------------+---------+---------+---------+---------+---------+
| M5.S.5           |     130 |     106 |     110 |      68 |      60 |
+------------------+---------+---------+---------+---------+---------+
| M8.S.8           |      12 |      10 |      12 |      12 |      12 |
+------------------+---------+---------+---------+---------+---------+
| M9.S.8           |      15 |      16 |      16 |      17 |      18 |
+------------------+---------+---------+---------+---------+---------+
| V0.S.1           |       2 |       1 |       1 |       1 |       0 |
+------------------+---------+---------+---------+---------+---------+
| V1.S.4           |     452 |     481 |     475 |     480 |     552 |
+------------------+---------+---------+---------+---------+---------+
| V2.M3.AUX.2      |   3,128 |   3,188 |   3,163 |   3,192 |   3,193 |
+------------------+---------+---------+---------+---------+---------+
| V4.M5.AUX.2      |   6,730 |   6,630 |   6,554 |   6,790 |   6,570 |
+------------------+---------+---------+---------+---------+---------+
| V5.M6.AUX.2      |   2,866 |   2,536 |   2,605 |   2,007 |   2,119 |
+------------------+---------+---------+---------+---------+---------+
| V6.M7.AUX.2      |   4,881 |   4,856 |   5,016 |   5,134 |   4,708 |
+------------------+---------+---------+---------+---------+---------+
| V7.M8.AUX.2      |  12,463 |  12,069 |  12,004 |  12,351 |  11,934 |
+------------------+---------+---------+---------+---------+---------+
| Total            |  36,729 |  36,532 |  36,599 |  36,269 |  36,209 |
+------------------+---------+---------+---------+---------+---------+

3 Unchecked
===========

104 of the 260 windows were checked by none of the nine draws. Of these, 18
lie at least 90% under an SRAM macro, 51 partly and 35 clear of the macros,
by the macros' placement in the final DEF. The SRAMs are black boxes in the
GDS, so only their pins and the metal around them are checked in any window.
Each seed costs about an hour of one core, and the last two added 6 windows
between them, so the whole die was not covered.
