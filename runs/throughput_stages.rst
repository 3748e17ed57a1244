Throughput by stage
===================

The cycle model in model/throughput.py follows the frozen RTL through one run of the workload job. It steps clk_eng and acts on every second edge for clk_half, and it keeps the parser's three input slots and two-sequence decode, one match queue entry per clk_half cycle, the literal staging and the two-half literal reads, the copy engine's token and literal buffers and its schedule, the five-stage copy pipeline, the eight bank ports with their assembly word, two-word write buffer, reuse word, busy flag and forced write, the beat pass on clk_half edges, the packer FIFO and the release of queue entries one edge after a marked beat is accepted on m_out. It leaves out parity errors, replays, the scrubber, refetch writes and the literal read collision at byte level. Every figure here is a model estimate, not a simulation of the RTL.

The tables were made by ``python3 model/throughput.py --stages --seed 1 --target 262144``, which reads the same job as the testbench's workload run: the four-row mix of the plan's section "Workload", seed 1, 262,144 output bytes from 131,066 compressed bytes, 16,392 sequences. The older rate table is unchanged and still made by ``python3 model/throughput.py --seed 1 --target 32768`` (see "Throughput model").

Agreement with the RTL
----------------------

The model gives 13,419 bytes per 1,000 engine cycles over a window of 19,536 engine cycles. The testbench's workload run on the frozen RTL gives 13,381, so the model is 0.3% high. The difference is expected from what the model simplifies: the pipeline latency and the crossing of the queue pointers are taken as whole cycles, and the literal read collision is judged by half index only.

Losses of the frozen RTL
------------------------

At COPY_BYTES 16 the copy engine and m_out have the same capacity, so every engine cycle in which the copy engine schedules fewer than 16 bytes is lost output. The table charges each short or empty copy cycle to the rule that ended it, in engine cycles (missing bytes divided by 16). The losses add up to the 3,152 cycles between the 19,536-cycle window and the 16,384 cycles of an ideal run.

================================  ==================
copy engine cycle ended by        engine cycles lost
================================  ==================
one match per cycle               1485
two matches per cycle             0
bank stall, forced write          1218
bank stall, two rows of one bank  0
bank cut, forced write            0
second match deferred             0
overlapping match                 330
row cut at a checkpoint           117
row end                           0
literal buffer                    0
literal run token                 0
token load cycle                  1
token supply, queue read          0
token supply, queue empty         0
bypass rows full                  0
end                               1
================================  ==================

The counters of the other stages are below. s_in and the parser wait because the match queue is full, and the queue is full because the copy engine drains it more slowly than s_in fills it.

===========================================  ==========
counter                                      frozen RTL
===========================================  ==========
output window, engine cycles                 19536
m_out half cycles without a beat             1577
s_in half cycles not ready                   1481
parser items of two sequences                7488
parser items of one sequence                 1417
one sequence, second not in the window       1132
one sequence, literals over 16               283
parser half cycles without a sequence        0
queue write half cycles refused, queue full  770
forced bank writes                           5027
forced bank writes, buffer full              0
===========================================  ==========

Why the banks bind
------------------

The table below counts what the schedule asks of the banks when the output runs at 16 bytes in every cycle with no cycle lost and any number of matches per cycle. Writes are 4 words per cycle, one word every second cycle in each bank. Reads are the words of matches whose source lies more than the 160-byte bypass behind the cycle, 2.30 a cycle after the reuse word has served 0.23. A bank is therefore asked for 0.79 accesses per cycle on average, which a single port can carry. The load is uneven, though. A bank-sourced match of 8 to 16 bytes reads 3 to 5 neighbouring banks, so 14% of bank cycles are asked for two accesses and 1% for three, and 1,723 of the 16,384 cycles (10.5%) need two rows of one bank, which one port cannot read in one cycle.

A buffered word may be written in four cycles. The bound follows from the loop from history read to write-back, which the specification fixes at 8 engine cycles: the schedule, the macro read, the parity check and rotation, and the merge take cycles 0 to 3, so the write must fall in cycles 4 to 7, and the 160-byte bypass is sized for exactly that. Under the rule that a word takes the first cycle in which its bank is not read, 64% of words are written in the first free cycle, 24% in the second, 8% in the third and 2% in the fourth, and 448 words (0.7%) find no free cycle and must be forced onto a read.

=======================================  ==============
bank access budget at 16 bytes a cycle   model estimate
=======================================  ==============
bank reads per cycle                     2.30
reuse word hits per cycle                0.23
bank writes per cycle                    4.00
accesses per bank per cycle              0.787
bank cycles asked for 0 accesses         36.4%
bank cycles asked for 1 accesses         49.2%
bank cycles asked for 2 accesses         13.6%
bank cycles asked for 3 accesses         0.8%
cycles needing two rows of one bank      1723
words written in free cycle 1 of four    42164
words written in free cycle 2 of four    15995
words written in free cycle 3 of four    5525
words written in free cycle 4 of four    1404
words with no free cycle in four         448
greedy schedule, engine cycles           17063
greedy cycles cut, second row of a bank  1260
greedy cycles cut, write due             491
greedy schedule, bytes per 1,000 cycles  15363
=======================================  ==============

The frozen bank port forces far more often than that: 5,027 forced writes on the same job. Busy is raised at the end of a word's second cycle, and the issue stage then holds any read of that bank, before it is known whether the word can still be written in its third cycle. A word that would have gone in the third free cycle (about 8% of words) therefore still costs a held cycle, and the forced write then takes the port whether or not the word is still there. None of the forced writes is caused by a full buffer, because a bank receives at most one word every second cycle, so a deeper write buffer changes nothing.

Upper bound with these macros
-----------------------------

The input stream limits the job to 16,000 bytes per 1,000 cycles (131,066 compressed bytes at 16 bytes per clk_half cycle), and that figure needs a full 16-byte copy cycle in every one of the 16,384 cycles. A single-port bank cannot give that on this workload, because 10.5% of the cycles of the unbroken flow need two rows of one bank. A greedy schedule that keeps every bank rule (any number of matches per cycle, a cut before the first byte that needs a second row of a bank or a bank whose write is due, writes in the first free cycle of four, no other loss) needs 17,063 cycles, which is 15,363 bytes per 1,000 cycles. The greedy schedule is not proven optimal, so a better one lies between 15,363 and 16,000. 16,000 is therefore not reachable with these macros and this loop, and about 15,400 is the practical ceiling that the bank ports leave, before the losses of the copy engine and the parser.

Candidate changes
-----------------

Candidates (a) to (f) are unchanged. The bank port changes are modelled as follows.

- (g) The issue stage issues the bytes before the first byte read from a busy bank, and the rest of the cycle issues in the next cycle. The schedule is not rewound.
- (h) The schedule knows which banks will have a forced write when its reads reach the macros, and ends the cycle before the first byte of such a bank. The next cycle starts at the cut with full lanes. With the pipeline of schedule, address and issue stages this needs the notice two cycles ahead of today's busy, and the model uses an exact forecast, so (h) is the best case of an early notice.
- (i) With (a), the second match is taken only when no bank would need a second row, and is otherwise left to the next cycle. The next token's literals are still taken.
- (j) Busy is raised only for a word that will reach its fourth cycle, that is, when its bank is read in the third cycle as well, and the forced write takes only such a word. The bound of four cycles and the loop are unchanged, and the issue stage sees the bank read already in flight, so no notice is needed earlier than today. A write buffer of four words was also run, as the budget suggested it would give nothing.

======================================  ======================  ==========  ==========  ================================
variant                                 bytes per 1,000 cycles  s_in waits  m_out gaps  largest copy engine loss
======================================  ======================  ==========  ==========  ================================
frozen RTL                              13419                   1481        1577        one match per cycle
(a) two matches per cycle               13510                   1416        1511        bank stall, two rows of one bank
(b) COPY_BYTES 12                       10340                   4354        4485        one match per cycle
(b) COPY_BYTES 20                       11476                   3115        3230        row end
(c) one sequence per clk_half cycle     7997                    8195        8200        token load cycle
(c) three sequences per clk_half cycle  13419                   1498        1577        one match per cycle
(d) match queue written on clk_eng      13419                   1481        1577        one match per cycle
(e) beat FIFO of 4 on clk_eng           13419                   1480        1577        one match per cycle
(e) packer FIFO of 4                    13419                   1481        1577        one match per cycle
(f) token buffer 8, literal buffer 64   13419                   1481        1577        one match per cycle
(a) + (b) 20                            13500                   1424        1518        row end
(a) + (c) 3 + (d)                       13493                   1446        1523        bank stall, two rows of one bank
(a) to (f) together                     13513                   1432        1509        row end
(g) cut at the issue stage              13431                   1472        1568        one match per cycle
(h) forced write known to the schedule  13488                   1430        1527        one match per cycle
(j) busy only for a word still due      14051                   1048        1137        one match per cycle
(j) write buffer of 4 words             13419                   1481        1577        one match per cycle
(a) + (g)                               13524                   1407        1501        bank stall, two rows of one bank
(a) + (h)                               13581                   1364        1460        bank stall, two rows of one bank
(a) + (i)                               13926                   1129        1221        bank stall, forced write
(a) + (j)                               14006                   1079        1167        bank stall, two rows of one bank
(a) + (h) + (i)                         14133                   993         1083        bank cut, forced write
(a) + (i) + (j)                         14693                   713         730         second match deferred
(a) + (h) + (i) + (j)                   14707                   713         721         second match deferred
(a) + (c) 3 + (d) + (i) + (j)           14697                   661         727         second match deferred
======================================  ======================  ==========  ==========  ================================

(g) gains 12 bytes per 1,000 cycles. Cutting at the issue stage does not help, because the rest of the cycle still takes the next issue slot. (h) gains 69, since a cut cycle still loses the lanes after the cut (919 cycles of cuts against 1,218 of held cycles). (j) gains 632 alone, because it removes the held cycles of words that are written in their third cycle after all, and forced writes fall from 5,027 to 1,608. With (a), the two-row stall of 1,742 cycles takes over, and (i) turns it into 560 cycles of deferred second matches, so (a) and (i) together give 13,926 and with (j) 14,693. (h) adds 14 on top of (a), (i) and (j), and a faster parser with (d) adds nothing there.

Worth building
--------------

In order of the cycles that the model says they recover:

#. (j) Busy only for a word still due: 632 bytes per 1,000 cycles alone (880 cycles), a small change in the bank port and the issue stage.
#. (a) with (i) Two matches per cycle, the second only without a second row of a bank: 642 more on top of (j) (14,051 to 14,693, 814 cycles). (a) without (i) gives almost nothing, because its two-row stalls eat what it gains.
#. (h) A forecast of forced writes for the schedule: 14 more on top of (a), (i) and (j). Not worth its forecast logic.
#. (g) Cutting at the issue stage: 12 alone. Not worth building.

The best combination, (a) with (i) and (j), reaches 14,693 in the model. Its remaining losses are 560 cycles of deferred second matches, 441 of forced writes, 267 of overlapping matches and 112 of row cuts at a checkpoint. The gap to the 15,363 of the greedy schedule is mostly those overlapping matches and the cycles in which two matches of 16 bytes do not fill the lanes.

Not run or not checked
----------------------

The model was not compared with the RTL stage by stage, since the testbench prints only the figure, the cycles and the mark count. None of the candidate figures (a) to (j) is backed by an RTL run. The forecast of (h) is exact in the model and was not designed as logic. The budget and the greedy schedule use an unbroken flow at fixed 16-byte cycles and treat the reuse word as the last row read, and the greedy schedule is not a proven optimum. Only seed 1 was run.
