==============
kgrid Runs
==============

Each run that decided something has a record in this folder. The table below
gives the stage that each reached and its figures at SS (hold also at FF).

+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| Run | Commit             | Stage    | WNS (ps) | TNS (ns) | Hold (ps)       | Overflow | DRC   | Area (um2) |
+=====+====================+==========+==========+==========+=================+==========+=======+============+
| 01  | 68ea3d3            | synth    |          |          |                 |          |       | 13,312     |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 03  | b7654fe            | resize   | +2.5     | 0        | +29.6 / +9.9    |          |       | 14,091     |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 04  | 8a662ee            | finish   | +7.8     | 0        | +7.3 (sign-off) | 0        | 0     | 14,570     |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 05  | 81f7b07            | finish   | +13.5    | 0        | -3.6 (sign-off, | 0        | 0     | 14,593     |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 06  | 81f7b07 + ECO      | eco      | +13.5    | 0        | -3.8 (sign-off, | 0        |       |            |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 07  | 8617205            | signoff  | +12.6    | 0        | +8.3 (sign-off, | 0        | 0     | 14,584     |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 08  | 67c202b            | signoff  | +12.6    | 0        | +8.3 (sign-off, | 0        | 0     | 14,584     |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 09  | a7ccabd            | signoff  | +12.6    | 0        | +8.3 (sign-off, | 0        | 0     | 14,584     |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 10  | 7d4ec93            | release  | +12.6    | 0        | +8.3 (sign-off, | 0        | 0     | 14,584     |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 11  | 88b43bc, 5f401ba   | global   | -7.5     | -0.17    | +29.4 / +9.5    | 0        |       | 14,552     |
|     | (trial 11a)        |          |          |          |                 |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 12  | 5f401ba            | release  | +11.5    | 0        | +4.1 (sign-off, | 0        | 0     | 14,559     |
|     |                    |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 13  | 81a5436 (ECO 01 on | signoff  | +11.5    | 0        | +5.0 (sign-off, | 0        | 0     | 14,560     |
|     | run 12's database) |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 14  | cea7f00 (release   | release  | +11.5    | 0        | +5.0 (sign-off, | 0        | 0     | 14,560     |
|     | 1.2)               |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 15  | 48ebec4 (ECO 02 on | signoff  | +11.5    | 0        | +4.5 (sign-off, | 0        | 0     | 14,560     |
|     | release 1.2)       |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+
| 16  | 48ebec4 (release   | release  | +11.5    | 0        | +4.5 (sign-off, | 0        | 0     | 14,560     |
|     | 1.3)               |          |          |          | FF)             |          |       |            |
+-----+--------------------+----------+----------+----------+-----------------+----------+-------+------------+

Run 02 is the mutant and coverage run, which has no layout. Area is the cell
and macro area from Liberty for synthesis and OpenROAD's design area after
placement. WNS of runs 04 and 05 is the flow's extracted figure at SS, that of
runs 07 to 10 and 12 the sign-off figure, and hold the sign-off figure. Run 08 also
traced the ECO's DRT-1231, built and checked the hand-off views, and ran DRC
over three further seeds. Run 09 is ``make signoff`` from a fresh clone at one
commit, without intervention. Run 10 is the release run of release 1.0:
``make signoff``, ``make views`` and ``signoff run --release`` in a fresh
clone of the release commit. Run 11 holds the trials of the pin plan and the
clock-net rule, whose row gives trial 11a at global route (its area after the
tree). Run 12 is the release run of release 1.1. Run 13 built and signed off ECO 01
on run 12's final database, with its own configuration. Run 14 is the release
run of release 1.2: release 1.1 and ECO 01 from a fresh clone, with the
figures of runs 12 and 13; its row gives the ECO's layout. Run 15 built and
signed off ECO 02 on release 1.2's final database, and run 16 is the release
run of release 1.3: release 1.1 and both ECOs from a fresh clone, with the
figures of runs 12 to 15; its row gives ECO 02's layout. DRC counts the
router's violations and the kit deck's markers outside the stock rules.
