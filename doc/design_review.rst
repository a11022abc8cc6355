===================
kgrid Design Review
===================

1 Findings
==========

The plan of the kgrid block was reviewed against the requirements before design
work started. Concrete cases were worked through the plan step by step, and its
budgets were recomputed. Only faults that could be shown with a failing case
were kept, and the plan was fixed for each of them.

The findings are listed in the table below with the test or run that covers
each. DR-13 was found by a second reading of the plan after the first full
pass, and the loader was changed for it. Runs are named by the testbench's ``+test`` argument.

+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| ID    | Severity | Failing case                             | Fix                                  | Test or run                |
+=======+==========+==========================================+======================================+============================+
| DR-1  | high     | A point whose 3 x 3 bins hold no sample  | An empty point sends one masked      | sparse, errors             |
|       |          | (for example a tile with two samples,    | request with zero weight and reaches |                            |
|       |          | both in bin 63) issues no request and    | the writer at the fixed latency.     |                            |
|       |          | never reaches the writer. The writer     |                                      |                            |
|       |          | waits for it, dispatch stops when the 16 |                                      |                            |
|       |          | slots are full, and the block hangs.     |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-2  | high     | A cfg pulse (an ORIGIN write) is seen by | Events from cfg to core cross as     | phases                     |
|       |          | two core edges and pushes the origin     | toggles. Sticky bits, counters and   |                            |
|       |          | twice. A one-cycle core pulse (a pop, an | BUSY stay in the core domain and are |                            |
|       |          | error) can fall between two cfg edges    | read by the cfg side as levels.      |                            |
|       |          | and be lost.                             |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-3  | high     | At R = 2.0, R squared = 4.0 does not fit | r squared is kept at full width      | arith                      |
|       |          | a 16-bit r-squared scale. A sample at dx | (Q5.14), RADIUS_SQ is Q3.14 up to    |                            |
|       |          | = 2.0, dy = 0 passes an inclusive test   | 4.0, and the test is strict.         |                            |
|       |          | and indexes segment 16, which wraps to   |                                      |                            |
|       |          | the kernel peak, and a sample at r       |                                      |                            |
|       |          | squared = 6.25 wraps into range.         |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-4  | medium   | Weight 1.0 x re = -1.0 is -2^30 in       | Products are shifted right by one    | arith                      |
|       |          | Q2.30, and 40 bits hold only 512 such    | bit and summed in Q11.29. The grid   |                            |
|       |          | terms. 513 samples at r = 0 give +511    | word is acc[39:8] (Q11.21).          |                            |
|       |          | instead of -513.                         |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-5  | medium   | One beat can close two directory entries | The loader stalls a cycle for each   | sparse                     |
|       |          | and a bin jump closes many, but the      | extra entry. An entry holds the      |                            |
|       |          | directory macro takes one write a cycle. | start and the end of the three-bin   |                            |
|       |          | Six directory reads a point also limit   | run, so a window needs three reads,  |                            |
|       |          | sparse tiles to one point every three    | and the sequencer keeps the six      |                            |
|       |          | cycles.                                  | windows of a bin row.                |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-6  | medium   | The sizing rule could choose LANES = 5.  | LANES is 3 or 4, chosen from the     | workload                   |
|       |          | Four banks serve at most four different  | synthesized count with the measured  |                            |
|       |          | words a cycle, and five lanes reach      | growth to placement.                 |                            |
|       |          | about 85% in a cycle model, below the    |                                      |                            |
|       |          | goal of 90%.                             |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-7  | medium   | A tile that loses its TLAST merges with  | The 512th beat without TLAST closes  | framing                    |
|       |          | the next one, and every later tile pops  | the tile, sets a framing error and   |                            |
|       |          | the origin of the tile before it.        | holds s_axis_tready low until        |                            |
|       |          |                                          | CONTROL.FLUSH empties the origin     |                            |
|       |          |                                          | queue.                               |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-8  | medium   | With scan_en held at 1 in the flow,      | The flow's constraints leave scan_en | sign-off shift mode,       |
|       |          | OpenSTA passes no edge through the lane  | free. Only the sign-off modes hold   | hold at FF                 |
|       |          | and loader clock gates. Their flops get  | it.                                  |                            |
|       |          | no hold repair in shift mode and fail at |                                      |                            |
|       |          | sign-off.                                |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-9  | medium   | AXI4-Lite pins at x < 20 um lie along    | The AXI4-Lite pins, the register     | scripts/check_floorplan.py |
|       |          | the south macro row, and a register file | file and the kernel table are placed | (pin sides,                |
|       |          | there is 110 to 160 um from the lanes    | on the south edge east of the macro  | orientation)               |
|       |          | that read the kernel table in every      | rows, beside the clock pins.         |                            |
|       |          | cycle.                                   |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-10 | medium   | Budgets were given in func mode only. In | Every port has a shift budget of 40% | signoff --early in         |
|       |          | shift mode about 250 inputs and every    | of 10 ns.                            | both modes                 |
|       |          | functional output had no delay, and      |                                      |                            |
|       |          | check_setup was not clean.               |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-11 | low      | With R0 and MY only, the address and     | The north row is MX and R180 and the | scripts/check_floorplan.py |
|       |          | clock pins of the north row lie 38 to 42 | south row R0 and MY, so address and  | (pin sides,                |
|       |          | um up the channel from the arbiter,      | clock pins face the middle band.     | orientation), placed       |
|       |          | adding about 30 ps to the one-cycle      |                                      | timing report,             |
|       |          | arbiter path.                            |                                      | arbiter paths              |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-12 | low      | The halves swap at the last grant, but   | Every request carries its set and    | back_to_back               |
|       |          | set select and origin are used one and   | every point its origin.              |                            |
|       |          | two cycles later, so the last candidates |                                      |                            |
|       |          | of a tile could read the new set or      |                                      |                            |
|       |          | origin.                                  |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-13 | high     | A tile loses its TLAST and is closed at  | After FLUSH the loader takes and     | framing                    |
|       |          | 512 beats with part of the next tile.    | discards every beat up to and        |                            |
|       |          | Upstream cannot withdraw the rest of     | including the next TLAST. These      |                            |
|       |          | that tile, so after FLUSH its remaining  | beats need no origin and no free     |                            |
|       |          | beats become a tile of their own at the  | buffer half.                         |                            |
|       |          | next origin, and every later tile is one |                                      |                            |
|       |          | origin behind.                           |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+

2 Budgets
=========

The review also recomputed the main timing paths from the kit's Liberty tables
at SS in LVT and found them closable. Its estimates and the budgets they are
held against are given in the kgrid Block Specification, section 7.3.
