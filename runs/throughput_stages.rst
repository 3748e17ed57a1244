Throughput by stage
===================

The cycle model in model/throughput.py follows the frozen RTL through one run of the 2:1 workload job. It steps clk_eng and acts on every second edge for clk_half, and it keeps the parser's three input slots and two-sequence decode, one match queue entry per clk_half cycle, the literal staging and the two-half literal reads, the copy engine's token and literal buffers and its schedule, the five-stage copy pipeline, the eight bank ports with their assembly word, two-word write buffer, busy flag and forced write, the beat pass on clk_half edges, the packer FIFO and the release of queue entries one edge after a marked beat is accepted on m_out. It leaves out parity errors, replays, the scrubber, refetch writes and the literal read collision at byte level. Every figure here is a model estimate, not a simulation of the RTL.

The tables were made by ``python3 model/throughput.py --stages --seed 1 --target 131072``, which reads the same job as the testbench's workload run (seed 1, 131,083 output bytes from 64,838 compressed bytes, 8,231 sequences). That job is drawn by the reference model, with literal counts of 0 (30%) or 1 to 13 and match lengths of 4 to 18, and not from the four-row mix of the plan's section "Workload"; its job is 131,083 bytes, not 262,144. The older rate table is unchanged and still made by ``python3 model/throughput.py --seed 1 --target 32768`` (see "Throughput model").

Agreement with the RTL
----------------------

The model gives 12,008 bytes per 1,000 engine cycles over a window of 10,916 engine cycles. The sign-off's workload run gives 11,977, so the model is 0.3% high. The remaining difference is expected from what the model simplifies: the copy pipeline's issue-to-checked latency and the crossing of the queue pointers are taken as whole cycles, and the literal read collision is judged by half index only. The old rate model gave about 13,500 mainly because it lets the copy engine take two sequences with both of their matches in one cycle.

Losses of the frozen RTL
------------------------

At COPY_BYTES 16 the copy engine and m_out have the same capacity, so every engine cycle in which the copy engine schedules fewer than 16 bytes is lost output. The table charges each short or empty copy cycle to the rule that ended it, in engine cycles (missing bytes divided by 16). The losses add up to the 2,723 cycles between the 10,916-cycle window and the 8,193 cycles of an ideal run.

================================  ==================
copy engine cycle ended by        engine cycles lost
================================  ==================
one match per cycle               2082
two matches per cycle             0
bank stall, forced write          391
bank stall, two rows of one bank  0
overlapping match                 179
row cut at a checkpoint           69
row end                           0
literal buffer                    0
literal run token                 0
token load cycle                  1
token supply, queue read          0
token supply, queue empty         0
bypass rows full                  0
end                               1
================================  ==================

The counters of the other stages are below. s_in and the parser wait because the match queue is full, and the queue is full because the copy engine drains it more slowly than s_in fills it. The parser therefore never starves the copy engine on this workload, even though a quarter of its items carry one sequence.

===========================================  ==========
counter                                      frozen RTL
===========================================  ==========
output window, engine cycles                 10916
m_out half cycles without a beat             1362
s_in half cycles not ready                   1302
parser items of two sequences                3532
parser items of one sequence                 1167
one sequence, second not in the window       797
one sequence, literals over 16               369
parser half cycles without a sequence        0
queue write half cycles refused, queue full  656
forced bank writes                           1608
===========================================  ==========

Each stage needs the following to let the output run without a gap.

- s_in and the parser must take 16 bytes and one sequence per clk_half cycle on average. The parser decodes two sequences in 75% of its items and loses the rest to the 32-byte window of its two oldest slots and to the 16-literal limit of one item. That is about 1.75 sequences per item against a demand of 2.0, and the match queue (128 entries, about 2 KiB of output) covers the difference on this job. A third sequence per cycle gives no gain while the copy engine limits.
- The match queue must hold the entries since the last checkpoint (up to 96) plus the lead that covers the workload's random walk (about 1 KiB of output, some 40 entries). At 128 entries it is just large enough, and the 656 refused writes are a consequence of the copy engine's rate.
- The copy engine needs more than 16 bytes per cycle on average. With one match per cycle, every cycle that ends on a match that is followed by another token's match loses the rest of its lanes. This is 2,082 cycles, three quarters of the loss.
- The bank ports lose 391 cycles to forced writes (1,608 of them), because a bank that is read in every cycle can retire its buffered words only by force.
- The beat pass, the packer and m_out lose nothing of their own. The copy engine never waited on a full bypass, and a deeper packer FIFO changes nothing, since m_out is always ready.

Candidate changes
-----------------

Each change was run alone and in the combinations shown. The last column names the largest remaining copy engine loss of the variant. In (a) the token after the next becomes current in the same cycle when the next token completes, and a cycle that needs two rows of one bank (neither in its reuse word) is held one cycle. A parser of three sequences needs two queue entries per clk_half cycle, so (c) with three sequences includes (d). It keeps the limit of 16 literals per item.

======================================  ======================  ==========  ==========  ================================
variant                                 bytes per 1,000 cycles  s_in waits  m_out gaps  largest copy engine loss
======================================  ======================  ==========  ==========  ================================
frozen RTL                              12008                   1302        1362        one match per cycle
(a) two matches per cycle               13069                   874         919         bank stall, two rows of one bank
(b) COPY_BYTES 12                       9985                    2388        2468        one match per cycle
(b) COPY_BYTES 20                       11028                   1778        1847        one match per cycle
(c) one sequence per clk_half cycle     7965                    4173        4133        token load cycle
(c) three sequences per clk_half cycle  12008                   1319        1362        one match per cycle
(d) match queue written on clk_eng      12008                   1302        1362        one match per cycle
(e) beat FIFO of 4 on clk_eng           12008                   1301        1362        one match per cycle
(e) packer FIFO of 4                    12008                   1302        1362        one match per cycle
(f) token buffer 8, literal buffer 64   12008                   1302        1362        one match per cycle
(a) + (b) 20                            12841                   963         1008        row end
(a) + (c) 3 + (d)                       13012                   912         941         bank stall, two rows of one bank
(a) to (f) together                     12907                   952         982         row end
======================================  ======================  ==========  ==========  ================================

With (a) alone the figure rises to 13,069. Its loss then lies in the banks: 843 cycles of two-row stalls and 439 of forced writes, with 275 cycles in which two matches fill fewer than 16 bytes and 136 for overlapping matches. COPY_BYTES 20 loses by itself, because above 16 bytes a cycle never crosses a row (1,753 cycles at row ends), and COPY_BYTES 12 falls to 9,985. A deeper beat FIFO, packer FIFO or copy engine buffer and a faster queue write port change nothing while the copy engine limits.

The model ranks the changes by the cycles they recover as follows:

#. A second match per copy cycle (a): 1,061 more bytes per 1,000 cycles, of the 4,000 missing.
#. Fewer bank stalls behind it: the two-row stalls and forced writes of (a) cost 1,282 cycles, which a second read port per bank, a deeper write buffer or writes that yield to reads for longer would have to recover. None of these was modelled.
#. Crossing rows at COPY_BYTES 20 would be needed before a wider copy engine helps.

No single change or combination listed reaches 16,000 in the model. The best is 13,069.

Not run or not checked
----------------------

The model was not compared with the RTL stage by stage, since the testbench prints only the figure, the cycles and the mark count. The candidate figures are not backed by RTL runs. The plan's four-row mix was not run, because the testbench does not use it.
