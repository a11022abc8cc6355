==================================
Run 03: Placement at 943 ps
==================================

1 Run
=====

``make resize picture check-floorplan early`` was run from an empty build
folder on commit b7654fe (RTL of commit 68ea3d3, LANES = 3), with 8 threads.
It took 15.5 minutes: floorplan 50 s, power grid 70 s, scan swap 3 s, global
placement 639 s, repair and detailed placement 105 s.

2 Results
=========

The figures at each stage are given in the table below. Timing is at SS with
ideal clocks, placement-estimated wiring, 5% OCV on cells and nets, 10% on the
SRAMs, and 28 ps setup and 8 ps hold uncertainty, with the scan flops and the
four clock gates in.

+-----------------------+-------------+-------------+----------------+---------+
| Stage                 | Setup WNS   | Setup TNS   | Hold WNS       | Cells   |
+=======================+=============+=============+================+=========+
| Synthesis             | not timed   |             |                | 62,385  |
+-----------------------+-------------+-------------+----------------+---------+
| Global placement      | -88.2 ps    | -368.5 ns   | not timed      | 61,074  |
+-----------------------+-------------+-------------+----------------+---------+
| Repair and detailed   | +2.5 ps     | 0           | +29.6 ps (SS), | 61,083  |
| placement             |             |             | +9.9 ps (FF)   |         |
+-----------------------+-------------+-------------+----------------+---------+

The core is 189.972 x 126.630 um (3:2), and utilization is 56.3% at the
floorplan and 58.5% after placement (cells, taps and macros over the core).
Placed cell area is 9,155 um2. SLVT is 0% of cells, and the audit finds no
removed cell. The eight chains hold 944 scan flops each, with one DLLx1 lockup
latch where chain 1 passes from cfg_clk to core_clk flops.
``scripts/check_floorplan.py`` passes, and its bad case (a north macro in R0,
a keep-out removed, chain 3 cut, s_axis_tlast on the east edge) fails on all
four faults. ``signoff --early`` on 4_place.odb passes lock, placement (taps),
sdc, constrained and exceptions in both modes, with 31,750 timed endpoints.

An earlier run at a placement density of 0.62 reached -129.6 ps after global
placement and +0.8 ps after repair. The placer reported a minimum feasible
density of 0.61 there, so the density was raised to 0.70.

3 Worst Paths
=============

The lane's Horner and product stages are the deepest logic. The endpoints with
less than 20 ps of slack after repair are given below by stage.

+-------------+-----------+------------+--------------------------------------+
| Register    | Endpoints | Worst      | Logic                                |
+=============+===========+============+======================================+
| p6_high     | 20        | +2.5 ps    | t x c2, upper half                   |
+-------------+-----------+------------+--------------------------------------+
| p9_weight   | 48        | +4.7 ps    | outer sum and clamp                  |
+-------------+-----------+------------+--------------------------------------+
| p8_high     | 21        | +7.5 ps    | t x inner, upper half                |
+-------------+-----------+------------+--------------------------------------+
| p10_im_high | 22        | +9.8 ps    | weight x im, upper half              |
+-------------+-----------+------------+--------------------------------------+
| p10_re_high | 23        | +10.8 ps   | weight x re, upper half              |
+-------------+-----------+------------+--------------------------------------+

The arbiter path from a lane address register to an SRAM address pin has
353.2 ps of slack (lane 2 to set 0, bank 2), and the read path from an SRAM
clock through the set select and bank route to a lane input register has
291.1 ps. The worst path, from the OpenROAD report::

    Endpoint: g_lane[2].lane_unit.p6_high[22]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: ss
    
     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
       0.0    0.0   clock network delay (ideal)
       0.0    0.0 ^ g_lane[2].lane_unit.p5_offset[9]_reg/CLK (SDFHx1_ASAP7_75t_L)
      68.3   68.3 v g_lane[2].lane_unit.p5_offset[9]_reg/QN (SDFHx1_ASAP7_75t_L)
      33.8  102.1 v place4965/Y (BUFx6f_ASAP7_75t_L)
      53.1  155.2 v place4964/Y (BUFx2_ASAP7_75t_L)
      59.4  214.6 v _096801_/Y (OR4x1_ASAP7_75t_L)
      40.1  254.7 v _096804_/Y (AO21x1_ASAP7_75t_L)
      33.8  288.5 ^ _096853_/Y (NAND3x1_ASAP7_75t_L)
      42.4  330.9 ^ _096857_/Y (AND3x1_ASAP7_75t_L)
      38.0  368.9 ^ _096860_/Y (OR3x1_ASAP7_75t_L)
      23.1  392.0 v _096861_/Y (OAI21x1_ASAP7_75t_L)
      42.7  434.7 ^ _096880_/Y (XOR2x2_ASAP7_75t_L)
      44.2  478.9 v _096881_/Y (XNOR2x2_ASAP7_75t_L)
      46.5  525.3 v _096915_/Y (AO221x1_ASAP7_75t_L)
      27.8  553.1 v _097084_/Y (AO31x2_ASAP7_75t_L)
      29.9  583.0 v _097087_/Y (AO21x1_ASAP7_75t_L)
      43.7  626.7 v _097107_/Y (AO32x1_ASAP7_75t_L)
      35.7  662.4 v _097110_/Y (AO21x1_ASAP7_75t_L)
      30.2  692.6 v _097112_/Y (AO31x2_ASAP7_75t_L)
      41.4  734.0 v _097129_/Y (AO32x1_ASAP7_75t_L)
      27.9  761.9 v _097152_/Y (AND2x2_ASAP7_75t_L)
      36.6  798.5 v _097153_/Y (OA211x2_ASAP7_75t_L)
      44.1  842.6 v _097154_/Y (OA33x2_ASAP7_75t_L)
      41.5  884.1 ^ _097155_/Y (XOR2x2_ASAP7_75t_L)
       0.1  884.2 ^ g_lane[2].lane_unit.p6_high[22]_reg/D (SDFHx1_ASAP7_75t_L)
            884.2   data arrival time
    
     943.0  943.0   clock core_clk (rise edge)
       0.0  943.0   clock network delay (ideal)
     -28.0  915.0   clock uncertainty
       0.0  915.0   clock reconvergence pessimism
            915.0 ^ g_lane[2].lane_unit.p6_high[22]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -28.3  886.7   library setup time
            886.7   data required time
    -------------------------------------------------------
            886.7   data required time

4 Not Checked
=============

The clocks are ideal, so clock skew, the SRAM clock latency and the
tree's effect on the port budgets are not in these figures. No routing was
run, so wire delays are estimates from placement.
