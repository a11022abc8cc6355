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
each. DR-13 was found by a second reading of the plan after the first full pass,
and the loader was changed for it. DR-14 was found after RTL freeze, when the
reset runs were extended, and the interface specification was corrected for it
while the RTL stayed frozen. Runs are named by the testbench's ``+test``
argument.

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
| DR-2  | high     | A cfg pulse (an ORIGIN write) is seen by | Events from cfg to core cross as     | phases; core_reset and     |
|       |          | two core edges and pushes the origin     | toggles. Sticky bits, counters and   | cfg_reset (ORIGIN, FLUSH   |
|       |          | twice. A one-cycle core pulse (a pop, an | BUSY stay in the core domain and are | and CLEAR_ERRORS across    |
|       |          | error) can fall between two cfg edges    | read by the cfg side as levels.      | each reset alone)          |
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
| DR-13 | high     | A tile loses its TLAST and is closed at  | After FLUSH the loader takes and     | framing (discards with the |
|       |          | 512 beats with part of the next tile.    | discards every beat up to and        | origin queue empty, with   |
|       |          | Upstream cannot withdraw the rest of     | including the next TLAST. These      | both buffer halves busy,   |
|       |          | that tile, so after FLUSH its remaining  | beats need no origin and no free     | and one ended by           |
|       |          | beats become a tile of their own at the  | buffer half.                         | core_rst_n)                |
|       |          | next origin, and every later tile is one |                                      |                            |
|       |          | origin behind.                           |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-14 | medium   | The interface specification said that a  | The RTL is kept, because AXI4-Lite   | cfg_reset (CLEAR_ERRORS    |
|       |          | write whose address and data were both   | promises no effect of a write before | with cfg_rst_n sampled low |
|       |          | accepted before cfg_rst_n fell had taken | its response. The specification now  | one and two cfg edges      |
|       |          | effect, and that an ORIGIN write         | names the deciding edge, drops a     | after it is accepted);     |
|       |          | accepted while core_rst_n was low got    | write when cfg_rst_n is low there,   | core_reset (ORIGIN         |
|       |          | SLVERR. The frozen RTL decides a write   | and takes core_rst_n for the ORIGIN  | accepted in core reset,    |
|       |          | one cfg edge after accepting it. A       | response at that edge (Interface     | with core_rst_n first      |
|       |          | CLEAR_ERRORS accepted at the edge before | Specification, sections 6.1, 6.4, 7  | sampled high at the        |
|       |          | cfg_rst_n was sampled low was dropped,   | and 8).                              | deciding edge and one core |
|       |          | and an ORIGIN write accepted at the last |                                      | cycle after it)            |
|       |          | cfg edge of a core reset got OKAY and    |                                      |                            |
|       |          | was pushed.                              |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+

The functional ECO 01, which rounds every grid word half up on the routed
release 1.1 layout, was reviewed in the same way before its patches were
written. Its findings are listed in the table below with the check or run
that covers each. ECO 01 and its checks are described in the kgrid
Integration Notes, section 9.

+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| ID    | Severity | Failing case                             | Fix                                  | Test or run                |
+=======+==========+==========================================+======================================+============================+
| DR-15 | high     | Sign-off runs every bench from the       | The patched bench takes its case     | ``make eco01-bench-first`` |
|       |          | project's root, and the bench reads its  | folder from ``+cases``, which the    | (the patched bench fails   |
|       |          | expected words from ``tests/cases``. A   | copy's ``design.json`` and the ECO   | on the release RTL);       |
|       |          | patched copy of the bench would compare  | configuration set to the copy's      | ``make eco01-function``    |
|       |          | the patched RTL with the release's       | cases. Each run prints its case      | (the arith run prints 7    |
|       |          | truncated words, and pass or fail for    | folder and tile count.               | tiles from the copy)       |
|       |          | the wrong reason.                        |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-16 | high     | The release cases hold few sums that end | A first arith tile at weight 1 LSB   | arith of the copy; the     |
|       |          | exactly on a half. A sum of -128 gives 0 | (c0 = 1, c1 = c2 = 0) has isolated   | model's rounding tests     |
|       |          | by round half up and by rounding toward  | sums of +128, -128, -384 and +384,   |                            |
|       |          | zero, and +128 gives 1 by half up and by | whose words differ between half up   |                            |
|       |          | half away from zero, so a bench without  | and each of half to even, half away  |                            |
|       |          | such sums cannot tell these rules apart. | from zero, floor and toward zero.    |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-17 | high     | An incremental ``detailed_route`` on the | The changed nets are routed in a     | The ECO's route step,      |
|       |          | whole database also moves neighbouring   | scratch session from the DEF in      | which compares every other |
|       |          | wires and the clock trunks, whatever     | which every other net is held as     | net's wiring with the      |
|       |          | FIXED or dont_touch say, and costs a     | special wiring, and their wiring is  | start DEF; ``frozen`` in   |
|       |          | pass over the block (51 minutes for      | spliced into the patched DEF.        | the ECO's sign-off         |
|       |          | three nets in the hold step of run 12).  |                                      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-18 | medium   | A start cell upsized to mend a path is   | New cells take filler sites near     | ``frozen`` placement and   |
|       |          | wider, and legalization moves its        | their pins with every start cell     | the goal ``cells_moved`` 0 |
|       |          | neighbours, which breaks the frozen      | locked. A path that misses is mended |                            |
|       |          | placement.                               | by sizing new cells, a Vt swap of    |                            |
|       |          |                                          | the same footprint or a buffer.      |                            |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+
| DR-19 | medium   | Release 1.1 takes 280 minutes from a     | The patched synthesis runs beside    | Run 13 (``make signoff``   |
|       |          | clean checkout at 8 threads. A serial    | release 1.1's flow, and the ECO      | from release 1.1's GDS     |
|       |          | ECO route, sign-off and scripts after it | branch beside release 1.1's          | took 62 minutes); run 14,  |
|       |          | would not end within six hours, one      | sign-off, since both only read its   | the release run of 1.2     |
|       |          | working session.                         | final database.                      | (164 minutes to the end of |
|       |          |                                          |                                      | ``--release``, on a faster |
|       |          |                                          |                                      | machine than run 12's)     |
+-------+----------+------------------------------------------+--------------------------------------+----------------------------+

2 Budgets
=========

The review also recomputed the main timing paths from the kit's Liberty tables
at SS in LVT and found them closable. Its estimates and the budgets they are
held against are given in the kgrid Block Specification, section 7.3.
