=========================
Abancay-SDM specification
=========================

------------
1 Design
------------

Abancay-SDM is the multi-DCI PDSCH overlap resolver and dual-codeword soft
demapper of an NR handset modem. It is hardened as one ASAP7 macro that runs at
1.125 GHz (889 ps), and the modem contains two instances, one per carrier group.

Two TRPs schedule PDSCH with separate DCIs. Every resource element arrives as
four antenna samples with a symbol and subcarrier tag. The block reads the
allocation bitmaps of both TRPs, applies the DMRS, PTRS and CSI-RS masks held in
registers, and classes the element as unscheduled, single-source or
overlapped. A single-source element takes one MMSE weight row of its TRP. An
overlapped element takes the joint rows of both layer groups on two consecutive
cycles. Four complex multiply-accumulate lanes apply one four-antenna row per
cycle. The result is scaled, demapped to 6-bit max-log LLRs (QPSK to 256QAM)
and packed per TRP into 64-bit codeword words. Two LLR streams carry the words
to the LDPC front end.

The block is one flat level named sdm, whose top module is sdm. It holds about
25,000 placed cells and ten SRAMs (section 12). A partition edge would cut the
weight-row broadcast from the weight banks into the lanes, so the block is not
split.

Release 1.1 gates the SRAM clocks to lower the power (section 16), and keeps
every port cycle of release 1.0. Release 1.2 lets each CSI-RS pattern mask the
elements of one TRP, the other or both (section 18). It is a functional ECO on
the routed layout of release 1.1, with the outline, the pins and every placed
cell unchanged.

------------
2 Interfaces
------------

Every port belongs to one of the interfaces below. The external delay applies
to inputs and outputs alike, ready included, and is counted from the mean clock
arrival at the block's registers. The Abancay-SDM interface, section 1, lists
every port.

+---------------------+----------------------+--------------+---------+--------------------+
| Interface           | Prefix               | Edge         | Clock   | External delay     |
+=====================+======================+==============+=========+====================+
| Samples             | ``smp_``             | west         | clk     | 400 ps             |
+---------------------+----------------------+--------------+---------+--------------------+
| Table load          | ``tbl_``             | west         | clk     | 445 ps             |
+---------------------+----------------------+--------------+---------+--------------------+
| LLR streams 0 and 1 | ``llr0_``, ``llr1_`` | east         | clk     | 355 ps             |
+---------------------+----------------------+--------------+---------+--------------------+
| Register port       | ``cfg_``             | south        | cfg_clk | 2.5 ns             |
+---------------------+----------------------+--------------+---------+--------------------+
| Scan                | ``scan_``            | south        | both    | 5 ns in shift      |
+---------------------+----------------------+--------------+---------+--------------------+
| Clock and reset     | clk, rst_n           | west, middle |         | asynchronous reset |
+---------------------+----------------------+--------------+---------+--------------------+
| Clock and reset     | cfg_clk, cfg_rst_n   | south        |         | asynchronous reset |
+---------------------+----------------------+--------------+---------+--------------------+

The sample and table ports and both LLR streams use valid and ready, with a
transfer at every rising clk edge at which both are high. The register port is
a four-phase request and acknowledge handshake on cfg_clk.

----------------------------
3 Clocks, resets and modes
----------------------------

The block has two clocks, which are asynchronous to each other.

+---------+--------------------+-------------------------------------------------------------------+
| Clock   | Period             | Domain                                                            |
+=========+====================+===================================================================+
| clk     | 889 ps (1.125 GHz) | Everything except the register port's acknowledge side            |
|         | or 833 ps (1.2     |                                                                   |
|         | GHz, section 19)   |                                                                   |
+---------+--------------------+-------------------------------------------------------------------+
| cfg_clk | 5 ns (200 MHz)     | Request register, acknowledge synchronizer, read-data capture     |
|         |                    | register, reset coupling                                          |
+---------+--------------------+-------------------------------------------------------------------+

The configuration registers live in the clk domain. The cfg_clk domain holds
the request register, the acknowledge synchronizer, the read-data capture
register and the reset-coupling flops of the register-port bridge.

The request register passes cfg_req to clk only once it has been low for four
cfg_clk edges and the acknowledge synchronizer is clear, and cfg_ack rises only
while the request register is high. A reset can make the clk side serve a
request again after the requester has dropped it, and the wait lets that
acknowledge clear before the next request is served. The clk side drops its
acknowledge level within four clk cycles of the request falling, so the wait
holds for clk periods up to 3.75 ns, more than four times either grade's.

Both reset inputs are asynchronous and active low. Each passes through a
two-flop synchronizer of plain flops clocked by its own clock. The synchronized
reset is active high and is asserted two edges after the input falls and
released two edges after it rises. Every other flop resets synchronously from
the synchronized reset of its domain. No flop has an asynchronous set or
reset, because the kit's scan flops have none. A reset must be held for at
least 3 cycles of its own clock, with that clock running.

While a domain is in reset, no port of that domain accepts a transfer.
smp_ready, tbl_ready, llr0_valid and llr1_valid are ANDed with the inverse of
the clk domain's synchronized reset, and cfg_ack with that of the cfg_clk
domain. Every clock-gate enable is ORed with its domain's synchronized reset,
so the reset reaches every gated flop. The SRAM clock gates (section 14) are
the exception, with the chip enable alone as enable, because an SRAM holds
nothing that a reset clears. A clk reset empties the pipeline, the
codeword rings and the output queues, returns every register to its default and
clears the sticky status. SRAM contents are kept. The outcome of a reset of
each domain alone is given in the Abancay-SDM interface, section 8.

The block has two modes.

+-------+----------------------------------+----------------------------------+---------+
| Mode  | clk                              | cfg_clk                          | scan_en |
+=======+==================================+==================================+=========+
| func  | 889 ps, or 833 ps in the 1.2 GHz | 5 ns                             | 0       |
|       | grade                            |                                  |         |
+-------+----------------------------------+----------------------------------+---------+
| shift | 10 ns (100 MHz, from the tester) | 10 ns (100 MHz, from the tester) | 1       |
+-------+----------------------------------+----------------------------------+---------+

------------------------------
4 Element classification
------------------------------

The resolver classes each element from its tags, the bitmaps and the masks.
For an element with symbol s (0 to 13), slot parity p, RB r (0 to 272) and
subcarrier k (0 to 11), and for TRP t:

::

    range_error = (r > 272) or (k > 11) or (s > 13)

    bitmap_t    = bit r[5:0] of bitmap t, row {p, s[3:0], r[8:6]}

    ptrs_hit_t  = PTRS_t.symbol[s]
                  and (r mod 2^P_t) == (PTRS_t.offset mod 2^P_t)
                  and k == PTRS_t.re                  (P_t = PTRS_t.period code)

    masked_t    = (DMRS_t.symbol[s] and DMRS_t.re[k])
                  or ptrs_hit_t
                  or (CSI0.symbol[s] and CSI0.re[k] and not CSI0.exempt[t])
                  or (CSI1.symbol[s] and CSI1.re[k] and not CSI1.exempt[t])

    scheduled_t = CTRL.trp_enable[t] and bitmap_t and not masked_t
                  and not range_error

An aperiodic zero-power CSI-RS is triggered by the DCI of one TRP, and only
that TRP's PDSCH is rate-matched around it (TS 38.214, PDSCH resource mapping
with RE level granularity). The exempt field of a CSI register therefore takes
the pattern off the elements of one TRP or both. Release 1.1 lacks the field and
applies both patterns to both TRPs, which is the behaviour with both fields 0.

The class follows from the two scheduled terms.

+-------------+-------------+--------------------+--------------+----------------------------------+
| scheduled_0 | scheduled_1 | Class              | Weight rows  | Layers                           |
+=============+=============+====================+==============+==================================+
| 0           | 0           | unscheduled        | none         | none, dropped at the issue       |
|             |             |                    |              | register                         |
+-------------+-------------+--------------------+--------------+----------------------------------+
| 1           | 0           | single-source TRP0 | bank 0       | one, TRP0                        |
+-------------+-------------+--------------------+--------------+----------------------------------+
| 0           | 1           | single-source TRP1 | bank 1       | one, TRP1                        |
+-------------+-------------+--------------------+--------------+----------------------------------+
| 1           | 1           | overlapped         | bank 2, then | TRP0 layer, TRP1 layer one cycle |
|             |             |                    | bank 3       | later                            |
+-------------+-------------+--------------------+--------------+----------------------------------+

Every bank is addressed by the precoding group r / 2 (r >> 1, 0 to 136). A tag
out of range retires the element as unscheduled and sets STATUS.tag_range.

---------------------------------
5 Number formats and arithmetic
---------------------------------

All values are two's complement unless stated, and the arithmetic is bit-exact
to the reference model. A weight row holds four complex weights and a scale.

+----------------------------------+-------------------+--------------------+
| Field                            | Bits              | Format             |
+==================================+===================+====================+
| Weight a, real part (a = 0 to 3) | [20a+9 : 20a]     | signed 10 bit      |
+----------------------------------+-------------------+--------------------+
| Weight a, imaginary part         | [20a+19 : 20a+10] | signed 10 bit      |
+----------------------------------+-------------------+--------------------+
| scale                            | [91:80]           | unsigned 12 bit    |
+----------------------------------+-------------------+--------------------+
| unused                           | [127:92]          | stored and ignored |
+----------------------------------+-------------------+--------------------+

The samples are signed 12 bit, antenna a at smp_iq[24a+11 : 24a] (I) and
smp_iq[24a+23 : 24a+12] (Q). Each layer passes through the steps below.
Rounding is half up, by adding half of the dropped range before an arithmetic
right shift, and sat(n) clamps to the n-bit signed range.

+-------------+----------------------------------+---------------+---------------------------------+
| Step        | Operation                        | Width         | Rounding and saturation         |
+=============+==================================+===============+=================================+
| Products    | ``pr_a = wr_a*xr_a - wi_a*xi_a`` | 22-bit        | exact                           |
|             | and ``pi_a = wr_a*xi_a +         | products,     |                                 |
|             | wi_a*xr_a`` for each antenna a   | 23-bit sums   |                                 |
+-------------+----------------------------------+---------------+---------------------------------+
| Lane sum    | ``Sr = pr_0 + pr_1 + pr_2 +      | 25 bit        | exact                           |
|             | pr_3``, likewise Si              |               |                                 |
+-------------+----------------------------------+---------------+---------------------------------+
| Lane output | ``yr = sat16((Sr + 64) >>> 7)``, | 16 bit        | round at bit 7, saturate to     |
|             | likewise yi                      |               | [-32768, 32767]                 |
+-------------+----------------------------------+---------------+---------------------------------+
| Scale       | ``zr = sat12((yr*scale + 512)    | 28-bit        | round at bit 10, saturate to    |
|             | >>> 10)``, likewise zi, scale    | product,      | [-2048, 2047]                   |
|             | unsigned                         | 12-bit result |                                 |
+-------------+----------------------------------+---------------+---------------------------------+
| Demap       | metrics f_i of zr and zi         | 14 bit        | exact, abs(-2048) is 2048       |
|             | (section 6)                      |               |                                 |
+-------------+----------------------------------+---------------+---------------------------------+
| LLR         | ``L = clip((f + 8) >>> 4)``      | 6 bit         | round at bit 4, clip to [-31,   |
|             |                                  |               | 31]                             |
+-------------+----------------------------------+---------------+---------------------------------+

The three rounding points are therefore the 16-bit lane output, the 12-bit
scaled symbol and the 6-bit LLR. The lane operand registers are clock gated for
unscheduled elements, which isolates the multiplier inputs without adding logic
to their paths (Clock gating and operand isolation, section 3.5).

------------------
6 Demapper
------------------

The demapper inverts the Gray modulation mapping of TS 38.211 section 5.1. In
that mapping the real part of a 256QAM symbol is

::

    (1 - 2 b(0)) [8 - (1 - 2 b(2)) [4 - (1 - 2 b(4)) [2 - (1 - 2 b(6))]]]

and the imaginary part has the same form in b(1), b(3), b(5) and b(7), with
the normalization 1/sqrt(170). QPSK, 16QAM and 64QAM are the shorter forms of
the same nesting. Bit b(2i) therefore follows the real part alone and b(2i+1)
the imaginary part alone.

In z units the constellation step is A = 64, so the points sit at odd
multiples of 64. The max-log LLR of each bit is taken in its simplified
piecewise-linear form, for a component value x:

::

    f0(x) = x                                            every order

    16QAM    f1(x) = 128 - abs(x)

    64QAM    f1(x) = 256 - abs(x)
             f2(x) = 128 - abs(abs(x) - 256)

    256QAM   f1(x) = 512 - abs(x)
             f2(x) = 256 - abs(abs(x) - 512)
             f3(x) = 128 - abs(abs(abs(x) - 512) - 256)

    b(2i) = f_i(zr)     b(2i+1) = f_i(zi)     i = 0 .. Qm/2 - 1

A positive LLR means that bit 0 is the more likely (LLR = ln P(b=0) / P(b=1)).
Each metric is rounded and clipped to 6 bits as in the LLR step of section 5. A
layer symbol carries Qm LLRs in a 48-bit vector, with LLR k (for bit b(k)) in
bits [6k+5 : 6k]. The LLRs beyond Qm are 0.

-------------------------
7 Codewords and packing
-------------------------

Each TRP has its own codeword stream. The codeword length N in LLRs and the
modulation order Qm are taken from CW_CFG_t by the codeword sequencer at the
codeword's first layer symbol, and hold until the codeword ends. A codeword
ends with the layer symbol that brings its LLR count to N. Because N is a
multiple of Qm, no symbol straddles two codewords.

LLR n of a codeword occupies codeword bits [6n+5 : 6n]. Word j of the codeword
is bits [64j+63 : 64j], so stream bit 64j is bit 0 of word j. A codeword of N
LLRs takes ceil(6N / 64) words. The last word is padded with zeros and carries
llrN_last, and the next codeword starts on a new word. Words of TRP0 leave on
llr0, those of TRP1 on llr1, each in order and exactly once.

Every layer symbol carries its slot parity. When the first layer symbol of
TRP t in a new slot parity finds TRP t's codeword open (LLR count not 0), the
open codeword is closed. Its partial word is sent zero padded and marked last,
STATUS.cw_closed_t is set, and the new symbol starts a new codeword on the next
word with CW_CFG_t taken anew. If the open codeword's bits ended exactly on a
word boundary, one all-zero word marked last is sent.

------------------
8 Registers
------------------

The registers are 32 bits wide, live in the clk domain and are addressed by
register number on cfg_addr. The map is summarized below, and the Abancay-SDM
interface, section 5, gives every field and access rule.

+------------+------------------+----------------------------------+-----------------+-------------+
| Number     | Name             | Contents                         | Reset           | Access      |
+============+==================+==================================+=================+=============+
| 0x00       | CTRL             | TRP enables [1:0]                | 0               | RW          |
+------------+------------------+----------------------------------+-----------------+-------------+
| 0x01       | STATUS           | sticky error bits [5:0]          | 0               | W1C         |
+------------+------------------+----------------------------------+-----------------+-------------+
| 0x02, 0x03 | CSI0, CSI1       | symbol mask, TRP exempt bits,    | 0               | RW          |
|            |                  | RE pattern                       |                 |             |
+------------+------------------+----------------------------------+-----------------+-------------+
| 0x10, 0x18 | CW_CFG0, CW_CFG1 | codeword length, modulation code | length 64, QPSK | RW, checked |
+------------+------------------+----------------------------------+-----------------+-------------+
| 0x11, 0x19 | DMRS0, DMRS1     | symbol mask, RE pattern          | 0               | RW          |
+------------+------------------+----------------------------------+-----------------+-------------+
| 0x12, 0x1A | PTRS0, PTRS1     | symbol mask, RE, RB period, RB   | 0               | RW          |
|            |                  | offset                           |                 |             |
+------------+------------------+----------------------------------+-----------------+-------------+

A CW_CFG write is accepted only if the length is at least 64 and a multiple of
Qm. Otherwise the register keeps its value and STATUS.cw_reject_t is set.
Modulation order and length share one register so that a codeword always
starts with a valid pair. A register write applies to every element captured
after its acknowledge.

------------------------
9 Pipeline and latency
------------------------

The pipeline is fixed from the sample port register to the codeword write.
Edges are counted from the edge that captures the element (edge 0).

+------+--------------------------------------------------------------------+----------------------+
| Edge | Register                                                           | Unit                 |
+======+====================================================================+======================+
| 0    | Sample port register. Both bitmaps read at {parity, symbol, RB /   | resolver             |
|      | 64}, address straight from smp_sym and smp_sc, unless the word is  |                      |
|      | held (section 10)                                                  |                      |
+------+--------------------------------------------------------------------+----------------------+
| 1    | Issue register: class, group, parity, samples                      | resolver             |
+------+--------------------------------------------------------------------+----------------------+
| 2    | Weight banks read, address from the issue register. Layer          | weight_fetch,        |
|      | register: one layer per cycle with TRP, Qm, codeword flags,        | resolver             |
|      | samples                                                            |                      |
+------+--------------------------------------------------------------------+----------------------+
| 3    | Weight register (row and scale, the second row held for the TRP1   | weight_fetch,        |
|      | layer), detector input register                                    | detector             |
+------+--------------------------------------------------------------------+----------------------+
| 4    | A1: the 16 real products                                           | detector             |
+------+--------------------------------------------------------------------+----------------------+
| 5    | A2: complex sums, lane sum, round and sat16                        | detector             |
+------+--------------------------------------------------------------------+----------------------+
| 6    | A3: scale product, round and sat12                                 | scaler               |
+------+--------------------------------------------------------------------+----------------------+
| 7    | A4: demap, round and clip to the 48-bit LLR vector                 | demapper             |
+------+--------------------------------------------------------------------+----------------------+
| 8    | Writer align: bit position and 128-bit window                      | cw_writer            |
+------+--------------------------------------------------------------------+----------------------+
| 9    | Writer read of the old word, when it is in the ring and not in     | cw_writer            |
|      | flight                                                             |                      |
+------+--------------------------------------------------------------------+----------------------+
| 10   | Merge and ring write. Direct push into the output queue            | cw_writer, cw_reader |
+------+--------------------------------------------------------------------+----------------------+

The capture-to-write latency is 10 cycles for the first (TRP0 or only) layer
of every element, against a limit of 17, and the TRP1 layer of an overlapped
element follows one cycle later. An assertion in the RTL checks this. A word
that goes straight into the output queue is visible on llrN_data from the
cycle after its write edge. The arithmetic is about 2.3 ns of logic at SS, so
it takes the four stages A1 to A4, and a fifth only if placed wires need it.
The table is revised after placed timing and never exceeds 17 cycles.

------------------------------------
10 Memories and port priorities
------------------------------------

The ten SRAMs are the kit's fakeram macros, with one read-write port and no
write mask. Read data appears 218 ps after the clock edge in the typical-only
view and is not held in a cycle without access, so it is used or registered
in the cycle after the access. Every SRAM is clocked through its own clock
gate, enabled by its chip enable (section 14), so a macro sees clock edges
only at its accesses.

+-----------------+-------+--------------+--------------------------------------+------------------+
| Macro           | Count | Size (um)    | Contents                             | Address          |
+=================+=======+==============+======================================+==================+
| fakeram_256x128 | 4     | 16.72 x 84.0 | Weight banks 0 to 3: single rows of  | precoding group  |
|                 |       |              | TRP0 and TRP1, joint rows of layer   | (0 to 136)       |
|                 |       |              | groups 0 and 1                       |                  |
+-----------------+-------+--------------+--------------------------------------+------------------+
| fakeram_256x64  | 2     | 16.72 x 42.0 | Allocation bitmaps of TRP0 and TRP1, | {parity, symbol, |
|                 |       |              | two slot halves each                 | RB / 64}         |
+-----------------+-------+--------------+--------------------------------------+------------------+
| fakeram_256x64  | 4     | 16.72 x 42.0 | Codeword rings, even and odd words   | word index / 2   |
|                 |       |              | of each TRP                          |                  |
+-----------------+-------+--------------+--------------------------------------+------------------+

Each memory port is shared by fixed priority, as below.

+-------------+-----------------------+------------------------+-----------------------------------+
| Memory      | First user            | Second user            | When the second user is served    |
+=============+=======================+========================+===================================+
| Bitmap      | read at a capture     | table load             | at an edge at which smp_valid is  |
|             | whose row is not held |                        | low or smp_ready is held low by a |
|             |                       |                        | cause other than an overlapped    |
|             |                       |                        | element, or at a forced one-cycle |
|             |                       |                        | input gap once the load has       |
|             |                       |                        | waited 8 cycles                   |
+-------------+-----------------------+------------------------+-----------------------------------+
| Weight bank | read at edge 2 of an  | table load             | at an edge at which the bank is   |
|             | element that needs    |                        | not read, or at a forced gap      |
|             | the bank              |                        | after 8 cycles. The second cycle  |
|             |                       |                        | of an overlapped element leaves   |
|             |                       |                        | all four banks idle               |
+-------------+-----------------------+------------------------+-----------------------------------+
| Ring bank   | writer (old-word read | reader, draining a     | in a cycle that the writer leaves |
|             | and write)            | backlog                | free                              |
+-------------+-----------------------+------------------------+-----------------------------------+

The order between a table load and elements that use the same row within the
eight-cycle window is free, so loads for the next slot go to the other bitmap
half or wait for the gap between slots. Loads to tables 6 and 7 are accepted
and dropped, and set STATUS.table_range.

Each codeword ring holds 512 words of 64 bits per TRP, even words in one macro
and odd words in the other, with a 512-bit flag array for the last marks. A
layer symbol adds 6 Qm bits (12 to 48), so it touches at most one word of each
parity. Every layer symbol writes the words that it touches at edge 10, so the
write time never depends on the data. The old bits of a partial word come
forward from the merge register while the word is in flight and are read from
the ring only when it was written earlier. No write is skipped or combined. A
completed word goes straight from the merge stage into the reader's four-word
queue when the ring holds no older unread word, so the ring is read only to
drain a backlog behind a stalled stream. At 256QAM the writer leaves each ring
bank free in at least one cycle of four.

A bitmap word covers 64 RBs, so consecutive captures nearly always need the
same word of each bitmap. Each TRP therefore keeps the row and the word of its
last bitmap read in the registers below.

+------------+------+------------------------------------------+------------------------------------+
| Register   | Bits | Loaded                                   | Contents                           |
+============+======+==========================================+====================================+
| held row   | 8    | at every bitmap read, from the tags      | {parity, symbol, RB / 64} of the   |
|            |      |                                          | last read                          |
+------------+------+------------------------------------------+------------------------------------+
| held valid | 1    | set at every bitmap read, cleared by a   | 1 if no table load to the bitmap   |
|            |      | table load to the bitmap or a clk reset  | and no reset followed the last     |
|            |      |                                          | read                               |
+------------+------+------------------------------------------+------------------------------------+
| held word  | 64   | at the edge after a bitmap read, from    | the bitmap word of the held row    |
|            |      | the read data                            |                                    |
+------------+------+------------------------------------------+------------------------------------+
| read last  | 1    | at every edge                            | 1 if the bitmap was read at the    |
|            |      |                                          | last edge                          |
+------------+------+------------------------------------------+------------------------------------+

A capture reads a bitmap only when its row differs from the held row or held
valid is low. The held row and held valid load at the read edge, and the word
one edge later from the read data. Tags whose rows run A, B, A on three edges
therefore compare B with row A and the second A with row B, and read all
three times. A table load to a TRP's bitmap or a clk reset clears that TRP's
held valid and wins over any load of the held registers at the same edge. A
table load on the edge at which a word is taken is therefore never lost, and
the next capture reads afresh. The held row and word are not reset, because
held valid guards them.

The element captured at the last edge takes its bitmap bit from the read data
when read last is 1, and from the held word otherwise. smp_ready, the class and
every later cycle are therefore as in release 1.0 for any order of tags. An
assertion in the RTL checks that every captured element takes its bit from a
read or a held word of its own row.

The kit's simulation models OR a write into the old word. The SRAM wrappers
therefore simulate with the project's own overwrite model, which returns
unknown read data in a cycle without access. The testbench, every simulation
of the project and the sign-off configuration use it.

---------------------------------
11 Flow control and throughput
---------------------------------

The sample port register holds one element, and every element that it captures
moves to the issue register at the next edge. smp_ready is

::

    smp_ready = ready_reg and not rst and not overlapped_at_last_edge

where overlapped_at_last_edge comes from the bitmap bits of the element
captured at the last edge, taken from the read data or the held word (section
10). The choice between the two is folded into the class logic, so the late
read bit passes no more gates on its way to smp_ready than in release 1.0. The
port takes no element in the cycle after an overlapped one, which stays two
cycles in the issue register. The registered term ready_reg is low while the
clk domain is in reset, and in the cycle after any of these holds:

- either ring has fewer than 32 free words,
- a table load has waited 8 cycles and forces a one-cycle gap,
- drain hold is in force.

A TRP's backlog is the completed words in its ring that have not entered the
output queue. Drain hold starts when a TRP's backlog after a clk edge is 4 or
more words and its llrN_ready is high in the cycle that follows. It ends when
that backlog is 0. Without it, one short stall at 256QAM leaves the stream near
0.8 of full rate, because every later word then passes through the ring. Twelve
bank writes in sixteen bank cycles leave 0.5 reads per cycle against 0.75 words
completed per cycle.

The throughput figure is the number of layer symbols written divided by the
cycles from the first capture to the last ring write, with smp_valid and both
llrN_ready held at 1. The bench reports it as the figure of its workload run,
and it must be at least 0.9.

The workload is one slot of 14 symbols by 273 RBs by 12 subcarriers (45,864
elements). TRP0 holds RBs 0 to 191 at 256QAM (codewords of 3,576 LLRs) and TRP1
holds RBs 96 to 272 at 64QAM (2,826 LLRs), so 96 RBs overlap. DMRS sits on
symbols 2 and 11 with the even subcarriers masked, PTRS on every fourth RB of
the other symbols (TRP0 subcarrier 1 from RB 0, TRP1 subcarrier 3 from RB 2),
and one CSI-RS resource of subcarriers 4 to 7 on symbol 5. The next slot's
bitmaps (140 rows) are loaded during the slot, one after every 320th element.
The classes come out as below.

+--------------------+----------+-------+---------------+--------------+
| Class              | Elements | Share | Layer symbols | Input cycles |
+====================+==========+=======+===============+==============+
| unscheduled        | 4,896    | 10.7% | 0             | 4,896        |
+--------------------+----------+-------+---------------+--------------+
| single-source TRP0 | 14,592   | 31.8% | 14,592        | 14,592       |
+--------------------+----------+-------+---------------+--------------+
| single-source TRP1 | 12,360   | 26.9% | 12,360        | 12,360       |
+--------------------+----------+-------+---------------+--------------+
| overlapped         | 14,016   | 30.6% | 28,032        | 28,032       |
+--------------------+----------+-------+---------------+--------------+
| total              | 45,864   | 100%  | 54,984        | 59,880       |
+--------------------+----------+-------+---------------+--------------+

The expected figure is 54,984 / 59,880 = 0.918 without loads. With a forced gap
for every one of the 140 bitmap loads it is 54,984 / 60,020 = 0.916, and the
pipeline tail of 11 cycles leaves that unchanged. In shares, the figure is
(1 - u + o) / (1 + o) with u = 0.107 unscheduled and o = 0.306 overlapped. The
rounded shares of 11% and 31% give 1.20 / 1.31 = 0.916. The margin over 0.9 is
small, so the figure is watched at every landing. The same run gives the
activity for power (section 16).

------------------
12 Units
------------------

The RTL has one module per unit, one module per file, with the SRAMs, clock
gates and synchronizers behind wrappers.

+--------------+------------------------------------------------+----------------------------------+
| Unit         | Function                                       | Notes                            |
+==============+================================================+==================================+
| resolver     | Sample port register, bitmap reads, masks,     | Contains both bitmap SRAMs and   |
|              | class, issue register, codeword sequencer (per | their held words. Range checks   |
|              | TRP: LLR count, latched N and Qm, last parity) | on the tags                      |
+--------------+------------------------------------------------+----------------------------------+
| weight_fetch | Weight bank reads, table loads, forced gaps    | Contains the four weight SRAMs.  |
|              |                                                | Single rows from bank 0 or 1,    |
|              |                                                | joint rows from banks 2 and 3    |
|              |                                                | read together                    |
+--------------+------------------------------------------------+----------------------------------+
| detector     | Four complex multiply-accumulate lanes, lane   | Lane count fixed at four at      |
|              | sum, round and sat16                           | trial synthesis                  |
+--------------+------------------------------------------------+----------------------------------+
| scaler       | Scale product, round and sat12                 |                                  |
+--------------+------------------------------------------------+----------------------------------+
| demapper     | QPSK to 256QAM per TS 38.211 section 5.1, LLR  | 8 LLRs of 6 bits                 |
|              | round and clip                                 |                                  |
+--------------+------------------------------------------------+----------------------------------+
| cw_writer    | LLR packing, read-modify-write, hazard check   | One per TRP. Owns the even and   |
| (two)        | and forwarding                                 | odd ring SRAMs and the last-flag |
|              |                                                | array                            |
+--------------+------------------------------------------------+----------------------------------+
| cw_reader    | Completion and read pointers, four-word output | One per TRP                      |
| (two)        | queue, llrN outputs, ring space and drain hold |                                  |
+--------------+------------------------------------------------+----------------------------------+
| regs         | Configuration and status registers             | clk domain, clock gated by the   |
|              |                                                | write strobe                     |
+--------------+------------------------------------------------+----------------------------------+
| cfg_bridge   | Register-port crossing and reset coupling      | The only logic on cfg_clk        |
+--------------+------------------------------------------------+----------------------------------+
| wrappers     | reset_sync, sync_2ff, clock_gate,              | Two-flop reset and data          |
|              | sram_256x128, sram_256x64                      | synchronizers, ICG cell, SRAM    |
|              |                                                | macros, each behind its own      |
|              |                                                | clock gate                       |
+--------------+------------------------------------------------+----------------------------------+

Size and throughput move most with the lane count. Four lanes were planned,
and 2 to 4 were accepted, with a throughput of lanes / 4 layer symbols per
cycle, to be decided at trial synthesis. The first synthesis gave 19,786 cells
with four lanes (runs/, record place_01_first), well under the planned estimate
of about 50,000 placed cells, so the lane count was fixed at four, the largest
accepted count, and the RTL has no lane-count parameter. No two-lane build
exists.

The planned size is corrected from that synthesis. The netlist frozen at RTL
freeze has 20,716 synthesized cells and places as 24,359 cells, taps and
fillers aside (runs/, record signoff_03_whole), so the block is estimated at
about 25,000 placed cells. The sign-off cell ceiling is twice that, 50,000.

Registers that broadcast (weight row, scale, samples, the bitmap bit select)
are cloned in the RTL per lane pair or per bitmap. The constraints limit the
fanout of every net to 16, so layout buffers or clones any register beyond
that, and no datapath register drives more than 16 loads on its placed output
net. The weight-row broadcast meets timing with these clones (runs/, record
signoff_03_whole).

------------------
13 Floorplan
------------------

The outline is a rectangle 1.5 times as wide as it is tall, with a starting
utilization of 54% (cells and macros over the core area). The ten macros cover

::

    4 x 16.72 x 84.0 + 6 x 16.72 x 42.0 = 5,617.9 + 4,213.4 = 9,831 um2

The plan estimated 5,000 um2 of cells, scan flops included, for a core of
(9,831 + 5,000) / 0.54 = 27,465 um2, about 203 um by 135 um at 1.5:1. The
outline was frozen at RTL freeze from the frozen netlist instead. Its 20,716
cells cover 2,987 um2, and their flops as scan flops add 318 um2, so

::

    core area    (2,987 + 318 + 9,831) / 0.54             = 24,328 um2
    die height   h with (1.5 h - 4.32) (h - 4.32) = 24,328  = 130.954 um
    die          130.950 um (485 rows of 0.270 um)
                 x 1.5 = 196.425, down to 0.054 um sites  = 196.398 um
                 196.398 x 130.950 um                     = 25,718 um2
    core         2.16 um in from each edge, 192.078 x 126.630 um (469 rows)
    utilization  13,137 / 24,323                          = 54.0%

The flow settings of releases 1.0 to 2.0 carry this die and core, and their
floorplan stops when the cells and macros of a new netlist would fill more
than 55% of the core. The specification bounds the die area at 25,720 um2.
Release 3.0 carries the compact outline of section 20 instead.

Data flows from west to east, as the sketch shows.

::

                               north
       +--------------------------------------------------------------+
       | BM1   WB0 | | WB1   WB2 | | WB3               CW0e | | CW0o  |
       |       (weight rows drop south into the lanes)                |
     W |  sample and table ports                                      | E
     e |  clk    port register -> lanes -> lane sum -> scaler ->      | a
     s |  pin    demapper -> writers, readers                         | s
     t |                                                              | t
       | BM0                                             CW1e | | CW1o  |
       +--------------------------------------------------------------+
                   south: register port, scan, cfg_clk

The bitmaps sit against the west edge beside the sample pins, because their
address comes straight from the port tags and their read data decides
smp_ready in the same cycle. The weight banks stand in a row along the north
edge in two facing pairs, with a channel of about 12 um between the pins of
each pair. The codeword rings sit in facing pairs at the north-east and
south-east corners, with the writers and readers between them and the LLR
pins on the east edge. Every macro keeps a halo, and the channels at the macro
pins carry soft placement blockages.

A fakeram macro in R0 has its pins on M4 along its west edge, with the clock,
enable and address pins at the north end. The macros are therefore flipped and
never rotated. A macro in the north half is flipped about the x axis so that
its clock and address pins point south toward the core's centre, and the
left macro of a facing pair is mirrored about the y axis so that its pins face
the channel. The bitmaps are mirrored the same way so that their pins face the
core. TRP1's bitmap (BM1) is the one exception to the clock-end rule: from
release 2.0 its read data end faces south toward the smp_ready pin, because
its read decides smp_ready in the same cycle (section 19).

+----------+----------------------+-------------------+-------------+------------------------------+
| Macro    | Contents             | Position          | Orientation | Pins face                    |
+==========+======================+===================+=============+==============================+
| BM1      | Bitmap TRP1          | west edge, north  | MY          | east, read data end south    |
+----------+----------------------+-------------------+-------------+------------------------------+
| BM0      | Bitmap TRP0          | west edge, south  | MY          | east, clock end north        |
+----------+----------------------+-------------------+-------------+------------------------------+
| WB0, WB2 | Weight banks 0 and 2 | north edge, left  | R180        | east into the channel, clock |
|          |                      | of each pair      |             | end south                    |
+----------+----------------------+-------------------+-------------+------------------------------+
| WB1, WB3 | Weight banks 1 and 3 | north edge, right | MX          | west into the channel, clock |
|          |                      | of each pair      |             | end south                    |
+----------+----------------------+-------------------+-------------+------------------------------+
| CW0e     | TRP0 ring, even      | north-east, left  | R180        | east into the channel, clock |
|          | words                |                   |             | end south                    |
+----------+----------------------+-------------------+-------------+------------------------------+
| CW0o     | TRP0 ring, odd words | north-east, right | MX          | west into the channel, clock |
|          |                      |                   |             | end south                    |
+----------+----------------------+-------------------+-------------+------------------------------+
| CW1e     | TRP1 ring, even      | south-east, left  | MY          | east into the channel, clock |
|          | words                |                   |             | end north                    |
+----------+----------------------+-------------------+-------------+------------------------------+
| CW1o     | TRP1 ring, odd words | south-east, right | R0          | west into the channel, clock |
|          |                      |                   |             | end north                    |
+----------+----------------------+-------------------+-------------+------------------------------+

The pins lie by side as below, 487 in all with the clocks and resets and
without the supply pins. In release 2.0 each keeps the shape and place that
release 1.2's abstract gives it, and the floorplan stops if a pin would leave
its side. Release 3.0 keeps every shape, side and the order along each edge,
and places the pins by the rule of section 20.4.

+----------------+----------------------------------------------------------+------+---------------+
| Edge           | Interfaces                                               | Pins | Average pitch |
+================+==========================================================+======+===============+
| west (135 um)  | ``smp_`` (116), ``tbl_`` (141), clk and rst_n at         | 259  | 0.52 um       |
|                | mid-edge                                                 |      |               |
+----------------+----------------------------------------------------------+------+---------------+
| east (135 um)  | ``llr0_``, ``llr1_`` (67 each)                           | 134  | 1.0 um        |
+----------------+----------------------------------------------------------+------+---------------+
| south (203 um) | ``cfg_`` (75), ``scan_`` (17), cfg_clk, cfg_rst_n        | 94   | 2.2 um        |
+----------------+----------------------------------------------------------+------+---------------+
| north (203 um) | none                                                     | 0    |               |
+----------------+----------------------------------------------------------+------+---------------+

Signal routing uses M1 to M7. The power grid has the M1 and M2 rails, M5
straps over each SRAM to reach its M4 supply stripes, and M8 and M9 straps that
carry the supply from the block's supply pins on M9. The strap pitch is sized
from the first power run to hold the static IR drop under 3% on each rail.
Release 3.0's grid is given in section 20.5. For
IR analysis each 256x128 macro draws 2.5 mW and each 256x64 macro 1.5 mW, so
the ten macros draw 4 x 2.5 + 6 x 1.5 = 19 mW.

------------------
14 Clock tree
------------------

The clk pin sits in the middle of the west edge. The farthest sinks are the
clock pins of the north-east ring macros, about 200 um away once the macros are
flipped (about 240 um if they were not). The tree is built from the pin with a
trunk on the upper signal layers, LVT or SLVT clock buffers and leaves placed
by the tree builder. The SRAM clock pins join the register tree rather than a
separate macro tree, because a separate macro tree clocks the SRAMs well ahead
of their flops.

Insertion delay to every flop and macro clock pin must stay at or under 350 ps
at the slow corner, with skew within 80 ps. Each clock gate on a path adds 25
to 40 ps, so the ungated tree has about 310 ps. The measured insertion and
skew of each placed run are in runs/.

The clock gates are ICG cells behind the clock_gate wrapper. They gate every
pipeline stage by its valid bit, the lane operand registers for unscheduled
elements, the register file by its write strobe, each writer and reader when
idle, and each SRAM by its chip enable. Their test enable is scan_en. cfg_clk
enters on the south edge and drives only the few flops of the bridge.

Each SRAM gate is an ICGx5 (SLVT), sized so that the 25 fF macro clock pin
stays within the 60 ps clock slew limit at TT (32.3 ps at most in
signoff_08_power), and is fixed in the row beside its macro's clock pin,
under 3 um from it. It drives only that pin. The
macro's enable path therefore ends at the gate's enable pin, one gate delay
earlier than at the macro. The weight-bank and ring enables come from
registers, and the bitmap enables from the sample tags (section 15).

The tree builder balances gated branches against free ones only coarsely, so
the ten SRAM gates are taken off the clock net while the tree is built. Each
gate is then joined to the tree net whose arrival, plus the gate's own delay,
brings its macro's clock pin to the mean register arrival, and the bitmaps'
pins 38 ps ahead of it (30 ps before release 2.0). Where no tree net near a
bitmap gate gives that arrival, the gate takes an earlier net of the clk tree
through one trim buffer. Insertion and skew are measured at every flop, latch
and macro clock pin, so the gate delays are included.

The bitmaps' lead keeps the bitmap read to smp_ready as it was in release 1.0
(section 15). It may be at most 5% of the period, the bound that sign-off sets
on registers at ports: 44.45 ps at 889 ps and 41.65 ps at 833 ps, which binds
the one layout of release 2.0. The flow never joins a bitmap gate past it.
Sign-off holds only flops and latches to that bound, so the project's clock-tree
check holds the bitmap clock pins to it and fails beyond it. In release 1.0 the
bitmap clock pins led the mean by 42.0 ps (TRP0) and 30.7 ps (TRP1) at SS,
measured against the mean over all flop and macro clock pins (own check on the
layout of signoff_07_release). In release 1.1 they lead the mean register
arrival by 33.6 and 31.7 ps, and the tree reaches 158.2 to 204.7 ps at SS with
46.5 ps of skew over every flop, latch and SRAM clock pin (own check on the
layout of signoff_08_power).

--------------------------------
15 Timing budgets and margins
--------------------------------

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells
and nets and 10% on the SRAMs, whose view is typical only. Uncertainty is
27 ps for setup and 8 ps for hold. Figures that rest on the typical-only SRAM
view are estimates. LVT is the base Vt. SLVT is used on critical paths, up to
32% of cells, for handset standby, and RVT where slack allows.

Each arithmetic stage's worst flop-to-flop path lies between 70% and 97% of
the period, that is between 622 ps and 862 ps at 889 ps. The budgets below
are those of 889 ps; at 833 ps every one of them is 56 ps shorter, and the
stage window of the one layout of release 2.0 is 623 to 808 ps (section
19.2).

The named paths have the budgets below, all in ps.

+---------------------------------------------+----------------------------------------+-----------+
| Path                                        | Derivation                             | Budget    |
+=============================================+========================================+===========+
| Tag to bitmap address (smp_sym, smp_sc to   | 889 - 400 input delay - 27 uncertainty | 412       |
| the SRAM address pins)                      | - 50 SRAM setup                        |           |
+---------------------------------------------+----------------------------------------+-----------+
| Bitmap read to smp_ready (SRAM output, 64:1 | 889 - 400 output delay - 27            | 244       |
| select, masks, class, west pin)             | uncertainty - 218 SRAM clock to output |           |
+---------------------------------------------+----------------------------------------+-----------+
| Same, with 10% OCV on the SRAM clock to     | 889 - 400 - 27 - 240                   | about 220 |
| output (240 ps)                             |                                        |           |
+---------------------------------------------+----------------------------------------+-----------+
| Issue register to weight-bank address       | 889 - 27 - 50 SRAM setup               | 812       |
+---------------------------------------------+----------------------------------------+-----------+
| Writer loop: old word out of the ring,      | 889 - 27 - 218 SRAM clock to output -  | 594       |
| forwarding compare and merge, to the ring's | 50 SRAM setup                          |           |
| data pins                                   |                                        |           |
+---------------------------------------------+----------------------------------------+-----------+

The bitmap-read-to-smp_ready path is the tightest, and its planned budget is
the 220 ps that remain after the SRAM's derated clock to output. Every SRAM
input has 50 ps of hold. With a minimum input delay of 0, the tag-to-bitmap
path needs hold delay ahead of the address pins, which its setup margin pays
for.

In release 1.0 the bitmap read to smp_ready has +38.0 ps at SS
(signoff_07_release), with the bitmap clock pins ahead of the mean (section
14). A clock gate of 25 to 40 ps in front of each bitmap and the choice between
read data and held word would leave it 2 to 12 ps short if the tree balanced
the bitmaps to the mean. The path therefore keeps the bitmaps' early clock and
has the choice folded into the class logic (section 11), and it may use SLVT.

Release 1.1 adds two named paths. The tags reach each bitmap gate's enable
through the row compare of section 10, after 400 ps of input delay, and the
gate's setup is taken at its own clock pin, one gate delay ahead of the bitmap
clock pin. The weight-bank and ring enables run from registers to their gates.
These paths and the bitmap read to smp_ready are proved at placed timing at SS
before the rest of the change is routed.

The register-port inputs settle up to 2.5 ns after the cfg_clk edge. cfg_req
is registered on cfg_clk before its synchronizer into clk, so the request
reaches clk one cfg_clk period (5 ns) after address and data were launched.
The paths from cfg_write, cfg_addr and cfg_wdata to the clk-side flops that
use them are therefore bounded by the remaining 5 - 2.5 = 2.5 ns instead of
being left unconstrained.

Each ring keeps a reserve of 32 words. From capture to ring write at most 11
elements are in flight (edges 0 to 10), and one more can be captured because
smp_ready comes from the registered throttle term. Each element advances a ring
by at most 2 words, counting padding. The worst case is a slot close that sends
an all-zero last word and then starts the new codeword on a fresh word. So at
most (11 + 1) x 2 = 24 words can still arrive after a ring has dropped below
the reserve, which leaves 8 of the 32 words to spare.

The fixed latency of 10 cycles leaves 7 cycles under the 17-cycle limit, which
is held for a fifth arithmetic stage and for any further cut that placed
timing asks for.

------------------
16 Power
------------------

Power is signed off at TT in mode func on the workload run of the testbench
(test=workload, section 11), whose activity annotates the netlist. The kit's
SRAM views give each macro's internal, switching and leakage power, and
sign-off adds the specification's fixed SRAM power to every instance, 2.5 mW
for each 256x128 and 1.5 mW for each 256x64 macro. The ten macros therefore
carry 19.0 mW of fixed power, the same figures that size the power grid
(section 13). The targets and results are as follows.

+---------+----------+-----------------+-------------------------------------+
| Release | Figure   | Power at TT     | Source                              |
+=========+==========+=================+=====================================+
| 1.0     | measured | 62.1 mW         | signoff_07_release                  |
+---------+----------+-----------------+-------------------------------------+
| 1.1     | target   | at most 42.0 mW |                                     |
+---------+----------+-----------------+-------------------------------------+
| 1.1     | estimate | 40.3 mW         | estimate table below                |
+---------+----------+-----------------+-------------------------------------+
| 1.1     | measured | 39.7 mW         | signoff_08_power                    |
+---------+----------+-----------------+-------------------------------------+

Release 1.0 takes 62.1 mW in run signoff_07_release (commit 7bdf5c6). The
tables below sum sign-off's per-instance power of that run, and were
generated by scripts/power_table.py, which also checks every sum against
sign-off's own totals. The ten SRAMs take 50.8 mW, as the table by macro
shows (WB weight bank, BM bitmap, CW codeword ring, e and o for the even and
odd words).

.. Generated by scripts/power_table.py from signoff_07_release, in mW, by macro

+----------------+----------------+----------+-----------+---------+--------+--------+
| Macro          | Group          | Internal | Switching | Leakage | Fixed  | Total  |
+================+================+==========+===========+=========+========+========+
| WB0            | Weight banks   |    3.027 |     0.004 |   0.129 |  2.500 |  5.660 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| WB1            | Weight banks   |    3.027 |     0.004 |   0.129 |  2.500 |  5.660 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| WB2            | Weight banks   |    3.033 |     0.014 |   0.129 |  2.500 |  5.676 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| WB3            | Weight banks   |    3.033 |     0.023 |   0.129 |  2.500 |  5.685 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| BM0            | Bitmaps        |    3.026 |     0.000 |   0.129 |  1.500 |  4.655 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| BM1            | Bitmaps        |    3.026 |     0.000 |   0.129 |  1.500 |  4.655 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| CW0e           | Codeword rings |    3.038 |     0.043 |   0.129 |  1.500 |  4.710 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| CW0o           | Codeword rings |    3.038 |     0.035 |   0.129 |  1.500 |  4.702 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| CW1e           | Codeword rings |    3.036 |     0.025 |   0.129 |  1.500 |  4.691 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| CW1o           | Codeword rings |    3.036 |     0.027 |   0.129 |  1.500 |  4.692 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| Weight banks   | subtotal       |   12.119 |     0.046 |   0.516 | 10.000 | 22.680 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| Bitmaps        | subtotal       |    6.052 |     0.000 |   0.258 |  3.000 |  9.310 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| Codeword rings | subtotal       |   12.148 |     0.131 |   0.516 |  6.000 | 18.795 |
+----------------+----------------+----------+-----------+---------+--------+--------+
| All ten        | total          |   30.319 |     0.177 |   1.289 | 19.000 | 50.785 |
+----------------+----------------+----------+-----------+---------+--------+--------+

The standard cells take the other 11.3 mW, split by cell class below. The
clock buffers and inverters are those of the tree builder, on clk and
cfg_clk. Taps, fill and tie cells draw nothing in the kit's views.

.. Generated by scripts/power_table.py from signoff_07_release, in mW, by cell class

+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Class                       | Instances | Internal | Switching | Leakage | Fixed  | Total  |
+=============================+===========+==========+===========+=========+========+========+
| Combinational               |    19,528 |    1.812 |     2.810 |   0.027 |        |  4.649 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Sequential                  |     4,369 |    3.795 |     0.554 |   0.003 |        |  4.352 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Clock buffers and inverters |       420 |    0.894 |     1.209 |   0.009 |        |  2.112 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Clock gates                 |        34 |    0.088 |     0.097 |   0.002 |        |  0.187 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Taps, fill and other        |   265,333 |    0.000 |     0.000 |   0.000 |        |  0.000 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Standard cells              |   289,684 |    6.589 |     4.670 |   0.041 |        | 11.300 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| SRAM macros                 |        10 |   30.319 |     0.177 |   1.289 | 19.000 | 50.785 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+
| Block                       |   289,694 |   36.908 |     4.847 |   1.330 | 19.000 | 62.085 |
+-----------------------------+-----------+----------+-----------+---------+--------+--------+

The SRAMs dominate because of the way the kit's SRAM views charge the clock.
They charge 1.345 pJ at every rising and every falling edge of the clock pin,
whatever the chip enable, and 128.9 uW of leakage. At 889 ps the clock edges
alone take 2 x 1.345 pJ / 0.889 ns = 3.03 mW, so every macro takes about
3.16 mW whether it is accessed or not. The address, data and enable pins of
all ten macros add only 0.24 mW.

Release 1.1 stops each SRAM's clock in the cycles without an access. It keeps
the function, both clocks, the outline, the pipeline of section 9 and every
port cycle of release 1.0. The RTL was frozen for release 1.0, and the reason
for this change after the freeze is the release power report, which puts
50.8 of the 62.1 mW in the SRAMs, most of it the clock energy of idle macros.
The change has three parts:

- Every SRAM clock pin is driven by its own clock gate, placed beside the
  macro and enabled by the macro's chip enable, with scan_en as test enable
  (section 14).
- Each TRP holds its last bitmap word, so a capture reads the bitmap only when
  it needs another row (section 10). The bitmaps' chip enable follows
  smp_valid, which is high through the workload, so the gates alone save
  nothing on them.
- The codeword rings keep the read-modify-write of section 10, with no write
  skipped or combined. They save by the gates alone.

The detector's input and weight registers already load only with a layer, so
its lanes are isolated on unscheduled elements and input bubbles, and the
standard cells are left as they are.

The estimate counts the accesses of each group over the 60,020 cycles of the
workload slot (section 11). A weight bank is accessed once per layer symbol
(54,984 in all). Each bitmap is accessed about 210 times, at word changes, at
the re-reads after the loads of the next slot's rows and at those writes. The
rings take 82,480 writes and 26,039 old-word reads. A gated macro is charged
its clock edges in the cycles with an access, its leakage, its pin power of
release 1.0 and its fixed share. The ten macro gates and about 150 flops of
the held words are charged at the mean power of a clock gate and of a flop in
release 1.0. The estimate table was generated by scripts/power_table.py from
signoff_07_release. Its share is the fraction of each macro's cycles with an
access, and it gives the Liberty power before and after the change, the fixed
share and the totals.

.. Generated by scripts/power_table.py from signoff_07_release, in mW, release 1.1 estimate

+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+
| Group          | Accesses | Share | Liberty 1.0 | Liberty 1.1 | Fixed  | Total 1.0 | Total 1.1 |
+================+==========+=======+=============+=============+========+===========+===========+
| Weight banks   |   54,984 | 22.9% |      12.680 |       3.349 | 10.000 |    22.680 |    13.349 |
+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+
| Bitmaps        |      420 |  0.3% |       6.310 |       0.279 |  3.000 |     9.310 |     3.279 |
+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+
| Codeword rings |  108,519 | 45.2% |      12.795 |       6.162 |  6.000 |    18.795 |    12.162 |
+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+
| Standard cells |          |       |      11.300 |      11.300 |        |    11.300 |    11.300 |
+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+
| Cells added    |          |       |             |       0.204 |        |           |     0.204 |
+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+
| Block          |          |       |      43.085 |      21.294 | 19.000 |    62.085 |    40.294 |
+----------------+----------+-------+-------------+-------------+--------+-----------+-----------+

The estimate is 40.3 mW, 1.7 mW under the target. Without the held words the
bitmaps would stay at 9.3 mW and the block would take about 46.3 mW, over the
target. The estimate rests on the kit's typical-only SRAM views, like the
release 1.0 figure.

Release 1.1 measures 39.7 mW in run signoff_08_power, 0.6 mW under the
estimate and 2.3 mW under the target. The SRAM groups come within 0.2 mW of
their estimates, although each bitmap is accessed 280 times (140 reads and
140 writes, own bitmap read check) against the 210 estimated. The standard
cells take 0.3 mW less than estimated, because the clock tree lost 35
buffers with the ten SRAM sinks.
The table compares each macro, group and cell class with release 1.0, totals
including the fixed SRAM power.

.. Generated by scripts/power_table.py, signoff_07_release against signoff_08_power, in mW, by macro, group and cell class

+-----------------------------+--------+--------+---------+
| Part                        | Before | After  | Change  |
+=============================+========+========+=========+
| WB0                         |  5.660 |  3.356 |  -2.304 |
+-----------------------------+--------+--------+---------+
| WB1                         |  5.660 |  3.246 |  -2.414 |
+-----------------------------+--------+--------+---------+
| WB2                         |  5.676 |  3.333 |  -2.343 |
+-----------------------------+--------+--------+---------+
| WB3                         |  5.685 |  3.333 |  -2.352 |
+-----------------------------+--------+--------+---------+
| BM0                         |  4.655 |  1.643 |  -3.012 |
+-----------------------------+--------+--------+---------+
| BM1                         |  4.655 |  1.643 |  -3.012 |
+-----------------------------+--------+--------+---------+
| CW0e                        |  4.710 |  3.011 |  -1.699 |
+-----------------------------+--------+--------+---------+
| CW0o                        |  4.702 |  3.011 |  -1.691 |
+-----------------------------+--------+--------+---------+
| CW1e                        |  4.691 |  2.988 |  -1.703 |
+-----------------------------+--------+--------+---------+
| CW1o                        |  4.692 |  2.987 |  -1.706 |
+-----------------------------+--------+--------+---------+
| Weight banks                | 22.680 | 13.267 |  -9.414 |
+-----------------------------+--------+--------+---------+
| Bitmaps                     |  9.310 |  3.286 |  -6.024 |
+-----------------------------+--------+--------+---------+
| Codeword rings              | 18.795 | 11.996 |  -6.799 |
+-----------------------------+--------+--------+---------+
| Combinational               |  4.649 |  4.692 |  +0.043 |
+-----------------------------+--------+--------+---------+
| Sequential                  |  4.352 |  4.382 |  +0.030 |
+-----------------------------+--------+--------+---------+
| Clock buffers and inverters |  2.112 |  1.867 |  -0.244 |
+-----------------------------+--------+--------+---------+
| Clock gates                 |  0.187 |  0.223 |  +0.036 |
+-----------------------------+--------+--------+---------+
| Taps, fill and other        |  0.000 |  0.000 |  +0.000 |
+-----------------------------+--------+--------+---------+
| Standard cells              | 11.300 | 11.164 |  -0.135 |
+-----------------------------+--------+--------+---------+
| Block                       | 62.085 | 39.713 | -22.372 |
+-----------------------------+--------+--------+---------+

------------------
17 Test
------------------

The design has full scan in eight chains, stitched by location after the first
global placement. Chains 0 to 6 hold clk flops. Chain 7 holds the rest of the
clk flops and ends with the cfg_clk flops behind a lockup latch. No chain ends
on the first stage of a synchronizer. Scan flops replace every flop after the
floorplan. In the RTL, scan_en drives the ICG test enables, scan_in is unread
and scan_out is tied to 0 until the chains are stitched.

-------------------------------------
18 Release 1.2: CSI-RS masks per TRP
-------------------------------------

Release 1.2 adds the field exempt in bits 15 and 14 of CSI0 and CSI1, which
are reserved in release 1.1. Bit 14 + t set takes the pattern off the elements
of TRP t (section 4). The field resets to 0, reads back and changes at the
same edge as the symbol and RE fields of its register. With both fields 0 the
block behaves in every functional cycle as release 1.1, so software that writes
0 to reserved bits sees no change.

18.1 The change
===============

The modem top has placed the abstract of release 1.1, so the change is made as
a functional ECO on the final database of release 1.1. The RTL and testbench
change is kept as patches, and the ECO is a scripted stage that finds every
object in the netlist and layout of release 1.1 by query. Nothing of the
pipeline, the bitmap term or smp_ready changes, and neither do the latency or
the throughput.

The change needs the following logic.

+----------------+----------------------------------------------------------------+
| Part           | Logic                                                          |
+================+================================================================+
| Exempt bits    | four flops on the register file's write-strobe clock gate,     |
|                | with its synchronous reset                                     |
+----------------+----------------------------------------------------------------+
| Read-back      | bits 15 and 14 of the read data for CSI0 and CSI1              |
+----------------+----------------------------------------------------------------+
| Mask           | the shared CSI hit term ahead of pass, split into one term per |
|                | TRP                                                            |
+----------------+----------------------------------------------------------------+

18.2 Estimate of the added cells
================================

The estimate below was made from the netlist of release 1.1 and written here
before the ECO's recorded runs (eco1_01_stage, signoff_10_eco). Trials of the
planner had run before it, and their count was the same. Each new flop copies
the data logic of bit 13 of its register, which is one AO32 cell with the
register's write decode, the clk reset and the write data bit, and one inverter
from the flop's QN output. That inverter also feeds the mask and the read-back.
The shared CSI term of release 1.1 is one OA22 cell that ANDs the two inverted
pattern hits. Each TRP gets an OA33 cell in its place, with the exempt bit of
that TRP as the third input of each pair, and the OA22 becomes dead. The read
mux of bits 14 and 15 gains one AO221 cell each, from the existing decodes of
addresses 0x02 and 0x03.

+----------------------------+-------+---------------------------------------+
| Cells                      | Count | Use                                   |
+============================+=======+=======================================+
| Scan flops                 | 4     | CSI0.exempt[1:0], CSI1.exempt[1:0]    |
+----------------------------+-------+---------------------------------------+
| AO32                       | 4     | data logic of the new flops           |
+----------------------------+-------+---------------------------------------+
| Inverters                  | 4     | flop outputs                          |
+----------------------------+-------+---------------------------------------+
| OA33                       | 2     | mask term of each TRP                 |
+----------------------------+-------+---------------------------------------+
| AO221                      | 2     | read-back of bits 14 and 15           |
+----------------------------+-------+---------------------------------------+
| Buffers                    | 0     | none expected; hold buffers only if a |
|                            |       | new path misses hold                  |
+----------------------------+-------+---------------------------------------+
| Total added                | 16    |                                       |
+----------------------------+-------+---------------------------------------+
| Removed                    | 1     | the shared OA22 term                  |
+----------------------------+-------+---------------------------------------+

The ECO's sign-off configuration bounds the added cells at twice this estimate
(32). Fill cells that the new cells displace are not counted in the estimate.


18.3 Result
===========

The ECO added exactly the 16 cells of the estimate and removed the OA22, with
no buffer, no resized cell and no moved cell (runs eco1_01_stage and
signoff_10_eco). The mask term of TRP0 took the sites of the OA22, and each
new cell kept the threshold voltage of the cell that it copies or replaces.
The new flops joined chains 0 to 3, which now hold 567 flops each. The results
against release 1.1 are given below.

+-----------------------------------+----------------------+----------------------+
| Figure                            | Release 1.1          | Release 1.2          |
+===================================+======================+======================+
| Setup WNS at SS, func             | +32.0 ps             | +31.9 ps             |
+-----------------------------------+----------------------+----------------------+
| Hold WNS at FF                    | +10.2 ps             | +10.2 ps             |
+-----------------------------------+----------------------+----------------------+
| Power at TT on the workload       | 39.713 mW            | 39.714 mW            |
+-----------------------------------+----------------------+----------------------+
| Clock insertion, skew at SS       | 158.2 to 204.7 ps,   | 158.2 to 204.7 ps,   |
|                                   | 46.5 ps              | 46.5 ps              |
+-----------------------------------+----------------------+----------------------+
| Placed cells                      | 24,886               | 24,901               |
+-----------------------------------+----------------------+----------------------+

---------------------------------------
19 Release 2.0: 1.2 GHz speed grade
---------------------------------------

Release 2.0 is one new layout of the block, closed at 833 ps and signed off
in two grades: 1.125 GHz (889 ps) with every limit of release 1.2, and 1.2 GHz
(833 ps) with the same limits at the shorter period. The modem's
higher-bandwidth product runs the PDSCH chain at 1.2 GHz. The function, the
registers, the latency of 10 cycles, the outline and every pin are those of
release 1.2, so the top takes the block as a drop-in replacement, and only
the clock differs between the two products. ECO 1 is rolled into the
sources: the RTL, testbench and model are release 1.2's patched sources
(runs rollin_01_eco1), and the RTL changes of this release are for timing
only.

19.1 Grades
===========

Each grade has its own sign-off configuration, which includes its own limits.
Both sign off the same DEF, GDS and netlist, and one set of constraint files
serves both, with the core clock period as a variable.

+-----------+-------------------------+---------------+------------------------------------+
| Grade     | Configuration           | clk period    | Power at TT, workload slot         |
+===========+=========================+===============+====================================+
| 1.125 GHz | ``signoff/sdm.toml``    | 889 ps        | at most 42 mW                      |
+-----------+-------------------------+---------------+------------------------------------+
| 1.2 GHz   | ``signoff/sdm_1200.toml`` | 833 ps      | at most 44.8 mW (42 mW at the same |
|           |                         |               | energy per cycle)                  |
+-----------+-------------------------+---------------+------------------------------------+

Both grades keep the absolute port budgets of section 2, 27 ps of setup and
8 ps of hold uncertainty, 5% OCV (10% on the SRAMs), cfg_clk at 200 MHz, scan
shift at 100 MHz, insertion delay at most 350 ps with skew within 80 ps, SLVT
at most 32% of cells, static IR drop at most 3% per rail and the frozen
outline. The SRAM power that sign-off adds for IR scales with the clock, to
2.67 mW for each 256x128 macro and 1.6 mW for each 256x64 macro at 1.2 GHz.
The crossing bounds and the reset bounds of the constraints are one period of
the clock that they name, so they follow the grade.

19.2 Budgets at 833 ps
======================

Every path loses 56 ps against 889 ps. After the derated SRAM clock to
output (240 ps), the bitmap read to smp_ready has

::

    833 - 400 output delay - 27 uncertainty - 240 = 166 ps, plus the bitmap lead

The tags reach the bitmap gates' enables after 400 ps of input delay, and the
gate's setup (about 39 ps) is taken at its clock pin, one gate delay ahead of
the bitmap's. An earlier bitmap clock gives smp_ready time and takes the same
time from the enable, so the two paths share one window:

::

    2 x 833 - 400 - 400 - 2 x 27 - 240 - 39 = 533 ps
    for the select-to-smp_ready logic, the tag-to-enable logic and the gate

Release 1.1's placed run used about 584 ps of it. The lead stays within 5% of
the period (41.65 ps at 833 ps) of the mean register arrival at every corner,
and is charged to both tag paths. The arithmetic stages must each lie between
70% of 889 ps and 97% of 833 ps, 623 to 808 ps, so one layout meets the
stage-balance target in both grades. The figure is the data path from the
launching clock pin with the setup time, so skew cannot bring a stage into
the window.

19.3 Changes for timing
=======================

Synthesis, placement, the clock tree and repair all run at 833 ps. Release
1.2's RTL, placed with the tree at 833 ps, missed smp_ready by 38.2 ps and
kept 8.3 ps on the gate enables (run place_03). Each change below names the
run whose path report asked for it.

+----------------------------------+-----------------------------------------------+-------------+
| Change                           | Reason                                        | Runs        |
+==================================+===============================================+=============+
| The read word's bit position is  | The late read bit passed a mux tree built     | place_03,   |
| decoded into two 64-bit one-hot  | from the binary position, ten gates after the | place_04    |
| registers at the capture edge,   | SRAM                                          |             |
| and each read bit meets one      |                                               |             |
| AND-OR tree                      |                                               |             |
+----------------------------------+-----------------------------------------------+-------------+
| The bitmap gate enable is        | smp_valid entered the enable logic first,     | place_03    |
| written as write or (smp_valid   | through three gates of fanout 11              |             |
| and miss)                        |                                               |             |
+----------------------------------+-----------------------------------------------+-------------+
| Timing repair holds the nets of  | A 48 ps hold buffer on smp_valid sat ahead of | place_03,   |
| smp_valid and the row tags, so   | the compare branch, though only the SRAM      | route_03    |
| hold delay goes behind the input | pins need it                                  |             |
| buffers                          |                                               |             |
+----------------------------------+-----------------------------------------------+-------------+
| Each SRAM's own enable is held   | Its 50 ps of hold needed delay on the net     | place_04    |
| high; the clock gate alone       | that also drives the gate's enable            |             |
| decides each access              |                                               |             |
+----------------------------------+-----------------------------------------------+-------------+
| TRP1's bitmap is turned MY, read | Its read bit crossed 55 to 70 um to the       | place_05,   |
| data end toward smp_ready        | smp_ready pin while the tag paths had 54 and  | place_06    |
|                                  | 95 ps to spare                                |             |
+----------------------------------+-----------------------------------------------+-------------+
| smp_ready is budgeted 60 ps      | With ideal clocks synthesis saw +6.3 ps and   | place_06,   |
| tighter until the tree is built  | stopped at a tree that missed by 35 ps        | place_07    |
| (flow constraints only)          | with the tree                                 |             |
+----------------------------------+-----------------------------------------------+-------------+
| A bitmap gate whose best join    | The tree levels near the gates offered no net | place_06,   |
| lands late takes an earlier clk  | at the arrival that the 38 ps lead asks for   | place_07    |
| tree net through one trim buffer |                                               |             |
+----------------------------------+-----------------------------------------------+-------------+
| Every signal pin is fixed at     | The pin placer had moved 456 of 489 pins      | signoff_12  |
| release 1.2's shape and place    | once the floorplan changed                    |             |
+----------------------------------+-----------------------------------------------+-------------+
| A row whose rail lies on a       | The top row between the bitmaps had no strap  | signoff_12  |
| macro's halo edge is cut back    | via west of 24.8 um and dropped VSS by 4.1%   |             |
| over the macro's width           |                                               |             |
+----------------------------------+-----------------------------------------------+-------------+

No stage was added and no logic moved between stages. The arithmetic stages
met the window after synthesis and repair at 833 ps without a change, so no
register was cloned for them and no further SLVT was asked of them. The
one-hot registers add 116 flops, which lengthen the scan chains to 581 flops
each.

19.4 Results
============

The table gives the figures of the final layout in each grade, from the
sign-off runs named, against release 1.2 (signoff_11_release). Slacks are at
SS for setup and at the worst corner for hold. Named-path slacks come from
sign-off's own timing at SS in the func mode.

+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Figure                                 | Release 1.2                   | 2.0 at 1.125 GHz              | 2.0 at 1.2 GHz        |
+========================================+===============================+===============================+=======================+
| Setup at SS, func                      | +31.9 ps                      | +69.9 ps                      | +13.9 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Setup at TT, FF, func                  | +91.3, +115.6 ps              | +111.9, +131.4 ps             | +55.9, +75.4 ps       |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Setup at SS, shift                     | +3,356 ps                     | +3,267 ps                     | +3,267 ps             |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Hold at SS, TT, FF                     | +28.2, +17.2, +10.2 ps        | +30.0, +15.2, +8.6 ps         | +30.0, +15.2, +8.6 ps |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Bitmap read to smp_ready               | +47.0 ps                      | +72.4 ps                      | +16.4 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Tags to bitmap gate enables            | not reported                  | +105.5 ps                     | +49.5 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Tags to bitmap address                 | not reported                  | +69.9 ps                      | +13.9 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Weight-row broadcast (a1_*)            | not reported                  | +77.9 ps                      | +21.9 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Arithmetic stages A1 to A4             | 826.7, 808.6, 824.4, 777.9 ps | 773.4, 777.0, 771.8, 687.0 ps | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Power at TT, workload                  | 39.714 mW                     | 40.14 mW                      | 42.75 mW              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| IR drop, VDD and VSS                   | 1.19%, 1.26%                  | 1.22%, 1.24%                  | 1.30%, 1.32%          |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Mean register arrival at SS (sign-off) | 178.8 ps                      | 178.3 ps                      | 178.3 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Insertion, skew at SS (own check)      | 158.2 to 204.7 ps, 46.5 ps    | 161.3 to 206.6 ps, 45.3 ps    | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Bitmap lead (own check's mean)         | 33.6, 31.7 ps                 | 32.1, 27.5 ps                 | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| SLVT share                             | 13.1%                         | 16.0%                         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Cells, synthesized and placed          | 21,144 and 24,901             | 22,000 and 26,222             | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Scan chains                            | 4 x 567, 4 x 566              | 8 x 581                       | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Mutants, coverage                      | 30/30, 19/20; 98.6%, 97.2%    | 29/30, 19/20; 98.6%, 97.2%    | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+

19.5 Proof of function
======================

The locked testbench runs in both configurations, with mutants counted on it
and coverage, at each grade's period. Sign-off's equivalence check compares
the final netlist with the RTL, but it leaves some compare points (the
detector's products and smp_ready among them) to random cycles, so it is a
partial proof there. The own lockstep check therefore runs the RTL beside
release 1.2's RTL, read from its commit at build time, at every port in every
cycle. It plays 3,458 directed vectors first (full-scale operands, each
saturation edge of the lane sum, the scale and the LLR clip at every
modulation order, and all 64 bitmap select positions of both TRPs, held and
read), then random traffic with random DMRS, CSI-RS (exempt fields set) and
PTRS patterns written at the start, in mid-traffic and after both resets, in
two seeds. It runs on the final netlist as well as on the RTL, and it fails
on an RTL copy with the lane sum's upper bound one too high and on a netlist
with one gate in front of an LLR register swapped (runs lockstep_01_release12
and signoff_14_release).

20 Release 3.0: compact outline
-------------------------------

Release 3.0 is release 2.0 in a smaller outline, for a top that places its
two instances in a smaller slot. The function, the registers, the ports, the
latency of 10 cycles and both speed grades stay, and one layout closed at 833
ps is signed off at 1.125 GHz and 1.2 GHz as in section 19. The die is at
most 85% of release 2.0's 25,718 um2, still a 1.5:1 rectangle. The outline
and every pin coordinate change, so the block is not a drop-in for release
2.0's slot. Pin names, directions, layers, shapes, sides and the order along
each edge stay. Release 2.0 stays buildable from its commit and remains the
part for the present top.

20.1 Outline
============

Release 2.0's final layout places 26,222 cells covering 3,883 um2 with 119
um2 of taps, and the ten macros cover 9,831 um2 (signoff_14_release). The
largest 1.5:1 die of whole rows and sites within 21,860 um2 is

::

    die height   447 rows of 0.270 um                         = 120.690 um
    die width    1.5 x 120.690 = 181.035, up to 0.054 um sites = 181.062 um (3,353 sites)
    die          181.062 x 120.690 um                           = 21,852 um2 (aspect 1.5002)
    core         2.16 um in from each edge, 176.742 x 116.370 um = 20,567 um2 (431 rows)

A row more (448 rows, 181.440 um wide) gives 21,947 um2, over the bound.
Release 2.0's cells, taps and macros would fill

::

    (3,883 + 119 + 9,831) / 20,567 = 67.3% of the core, against 57% in release 2.0

The starting utilization of 54% belongs to the mission's outline, which
release 2.0 keeps. At 54% this core would hold 11,106 um2, less than the
macros and cells (13,833 um2), and the die would be about 27,000 um2. The
compact outline is therefore derived from its area target, and its
utilization is a result. The floorplan measures the synthesized netlist with
its flops as scan flops (3,179 + 339 + 9,831 = 13,349 um2), which fills
64.9% of the core, so the plan is 65% and the floorplan stops at 66%, one
point over it. The final layout fills 67.3% (signoff_17_record), inside the
floorplan check's window of 63 to 72%.

20.2 North row and channels
===========================

The north row sets the width. Its chain is the edge gaps, the bitmap
column, four banks, the gap between the last bank and the ring column, two
ring columns and four channels between facing pins, each macro 16.72 um wide:

::

    2 + 7 x 16.72 + 4 x channel + 4 (halos of WB1 and WB2) + east gap + 2 = 176.742 um
    4 x channel + east gap                                                  = 51.702 um

At release 2.0's 12 um channels the east gap would fall from 19.0 um to 3.7
um, less than two halos, and cut the east region, where the writers, readers,
output queues and LLR port logic sit between the ring pairs. The east gap is
therefore sized first, from the east region's cells, and the channels take
what remains.

The east region holds 1,784 um2 of release 2.0's placed cells (section
20.3). Each region is held to about 60% of its free area at release 2.0's
final cell area, which leaves five points below the 65% at which a run of
this size was seen to lose time in legalization. The east region needs about
2,970 um2 free outside the rings, their halos and the ring channels, which a
gap of 19.7 um gives (2,967 um2). The four channels then take

::

    (51.702 - 19.702) / 4 = 8.0 um each

A channel serves the pins of two facing macros. A bank's 267 pins stand 0.288
um apart (six M4 tracks) along its 84 um edge. The SRAMs obstruct only M1 to
M4, so each pin leaves on M4 across the 2 um halo and turns up to M5 inside
it, where 41 M5 tracks per halo hold the vias of a column of pins. The weight
rows and addresses then run on M5 to M7 over the macros, and no net needs to
run along the channel. The 4 um of rows between the two halos hold only the
buffers at the pins: release 2.0 placed 46 um2 of logic and 64 um2 of taps in
its channels. The channel is therefore

::

    2 x 2 um halo (escapes and vias) + 4 um of rows (buffers at the pins) = 8 um

and the floorplan check's channel rule requires 7.5 um in front of every pin
edge. The bitmap channel and the ring channels take the same width. The
placed trial's congestion map proves it (place_08): no gcell in a bank or ring
channel above 79% of its tracks.

Below the banks the core keeps

::

    118.530 - 2 (edge gap) - 84.0 (bank) - 2 (halo) - 2.160 = 28.37 um (105 rows)

for the lanes, the lane sum and the scaler, against 38.63 um in release 2.0.
The 512 bits of the weight rows drop into that strip.

20.3 Density by region
======================

The placed cell area by unit comes from release 2.0's final layout
(``scripts/unit_area.py`` on signoff_14_release's DEF). A cell without a
unit in its name counts to the unit of the registers, SRAMs or ports that
its output reaches first. The regions are the west column (west of the first
bank's halo), the strip under the banks and the east region (east of the last
bank's halo). The table gives the area of each unit in each region, in um2.

=================  =====  ===========  =======  ========  =======
Unit               West   Under banks  East     Channels  All
=================  =====  ===========  =======  ========  =======
Detector           0.6    886.9        0.1      0         889.4
Writers            0      175.3        1,135.2  6.5       1,317.0
Resolver           290.5  141.0        0.3      4.0       435.8
Weight fetch       124.8  46.9         40.4     34.2      266.9
Readers            0      0.1          502.8    0         502.9
Registers, bridge  0      230.9        0        0         230.9
Scaler, demapper   0      132.0        50.0     0         182.1
Taps               16.0   8.6          28.7     63.7      118.6
Clock tree, other  8.5    20.7         26.0     2.4       57.7
All                440.3  1,642.4      1,783.5  110.9     4,001.4
=================  =====  ===========  =======  ========  =======

Another 24.4 um2 lay over the banks, in the 4 um between WB1 and WB2 (weight
fetch and taps, counted in its column of the units' totals). Outside the
macros, their halos and the soft-blocked channels, the compact plan leaves
these areas, as the floorplan check measures them:

=================  ==========  ============  ============  ==============
Region             Free (um2)  2.0's cells   Plan density  signoff_17
=================  ==========  ============  ============  ==============
West column        803         440           54.8%         60.7%
Strip under banks  2,582       1,642         63.6%         62.2%
East region        2,967       1,784         60.1%         60.6%
All three          6,352       3,866         60.9%         61.3%
=================  ==========  ============  ============  ==============

Release 2.0's own layout, counted the same way, had 31.6%, 43.0% and 48.5%.
The placement density target of 0.66 stays above every region. The floorplan
check holds each region at or under 70% (``REGION_DENSITY_MAX``) and the east
gap at 19.7 um or more.

20.4 Macros and pins
====================

The macro roles and the data flow are those of section 13, with the
positions below. Every macro keeps its orientation from release 2.0.

+----------+--------------------+-----------------+----------------------------------------------+
| Macro    | Lower left (um)    | Orientation     | Reason for the place                         |
+==========+====================+=================+==============================================+
| BM0, BM1 | 4.160, 14.345 and  | MY, MY          | West edge, 8 um apart about the core's middle|
|          | 4.160, 64.345      |                 | as in release 2.0                            |
+----------+--------------------+-----------------+----------------------------------------------+
| WB0 to   | x 28.880, 53.600,  | R180, MX, R180, | North edge, 2 um below the core's top; 8 um  |
| WB3      | 74.320, 99.040;    | MX              | channels (section 20.2)                      |
|          | y 32.530           |                 |                                              |
+----------+--------------------+-----------------+----------------------------------------------+
| CW0e,    | 135.462, 160.182;  | R180, MX        | North-east corner, 19.7 um east of WB3       |
| CW0o     | y 74.530           |                 |                                              |
+----------+--------------------+-----------------+----------------------------------------------+
| CW1e,    | 135.462, 160.182;  | MY, R0          | South-east corner                            |
| CW1o     | y 4.160            |                 |                                              |
+----------+--------------------+-----------------+----------------------------------------------+

The pins keep release 2.0's names, directions, layers, shapes, sides and
order along each edge. Their coordinates follow one rule, which
``flow/floorplan.py`` applies. Each interface group keeps its own pin spacing
from release 2.0 and is centred on what it feeds. Groups that would come
within 2 um of each other move as one block, centred where their targets,
weighted by each group's length, put it, and every block stays within the
core's span of its edge. Each shift is a whole number of routing tracks.

+--------------------------+--------+----------------------------------------+--------------------+
| Group                    | Edge   | Target                                 | Span (um)          |
+==========================+========+========================================+====================+
| ``smp_`` (116 pins)      | west   | middle of BM0                          | 8.65 to 55.31      |
+--------------------------+--------+----------------------------------------+--------------------+
| clk, rst_n               | west   | middle of the core                     | 57.32, 60.49       |
+--------------------------+--------+----------------------------------------+--------------------+
| ``tbl_`` (141 pins)      | west   | middle of BM1                          | 62.51 to 114.44    |
+--------------------------+--------+----------------------------------------+--------------------+
| ``llr1_``, ``llr0_``     | east   | middle of the band between the ring    | 45.80 to 74.99     |
| (134 pins)               |        | pairs                                  |                    |
+--------------------------+--------+----------------------------------------+--------------------+
| ``cfg_``, cfg_clk,       | south  | west end of the strip under the banks  | 2.16 to 75.90      |
| cfg_rst_n (77 pins)      |        |                                        |                    |
+--------------------------+--------+----------------------------------------+--------------------+
| ``scan_`` (17 pins)      | south  | middle of the east region              | 111.71 to 178.91   |
+--------------------------+--------+----------------------------------------+--------------------+

The three west groups need 105.8 um of the core's 116.4 um and move as one
block, which puts clk at 57.3 um, 3 um below the core's middle. The register
port is centred on the west end of the strip rather than under the strip's
middle, because the pattern registers behind it feed the resolver, whose class
logic decides smp_ready in the same cycle (place_08). The abstract lists every
pin's place (section 20.7 and the integration notes).

20.5 Power grid
===============

The grid keeps release 2.0's layers. The M8 and M9 straps (1.6 um, 1.0 um
apart) are placed from the macros: their pitch is half the pitch of a facing
bank pair, (16.72 + 8) / 2 = 12.36 um, with a VDD and VSS pair centred on WB0.
A pair then lies wholly over every SRAM column, which the floorplan checks,
against 16.2 um in release 2.0. The M6 straps run at 5.4 um, half the M5
pitch, so that every band of rows between a macro's halo and the core's edge
has a strap of its own: the 10.2 um band under TRP0's bitmap, where the
sample port registers sit, had one at its foot at 10.8 um and dropped 1.92%
(signoff_15). They are 0.16 um wide, so that M6 keeps its tracks over the
banks (signoff_16). M5 and M7 keep 10.8 um, and the M5 straps over the SRAMs
2.16 um.

The 3% static drop of the requirements is shared between the block and the
new top, because their drops add. The block keeps at most 1.5% on each rail
in both grades, a goal of both sign-off configurations, and the integration
notes give the top the other 1.5%.

20.6 Timing and clock
=====================

Both grades keep every limit and budget of section 19: the absolute port
budgets, the shared window of 533 ps of the bitmap read and the tag paths,
the stage window of 623 to 808 ps at both periods, the bitmap lead within 5%
of the period, insertion at most 350 ps and skew within 80 ps. The RTL is
release 2.0's, and no RTL change was needed.

The flow's stage reports had read the bitmap read to smp_ready about 20 ps
worse than sign-off (route_04: -3.5 ps, sign-off +16.4 ps on the same
layout). The path was compared item by item in both timers (route_05). The
launch clock, the SRAM's derated clock to output, every cell and wire and the
derates agree within 2 ps. The difference is in the capture. Sign-off counts
an output budget that has a reference pin from the late clock arrival at the
register nearest its mean, with no reconvergence credit. The router counts it
from that register's early arrival plus the credit of the clock path shared
with the launch, as if the port were a capturing register, which is 24 ps
tighter on smp_ready. Loading two corners in one session changed no arrival;
it changed only which register is nearest the mean (about 2 ps). The stage
reports now set each output budget with a reference pin again from the clock
edge plus the late arrival at SS of the register that sign-off is likely to
take, so the flow reads smp_ready within 1 ps of sign-off (+16.8 ps against
+16.4 ps on release 2.0's layout), and repair in the same session sees the
same budgets. The constraints and the views are unchanged.

On the corrected reports the trial (place_08) failed only on paths into
smp_ready: -32.4 ps at the tree from the registered subcarrier tag, and -2.0
ps at global route from a held-word select register. Release 2.0's own
layout, timed the same way, has the same class of path at its tree (-25.3
ps). Two causes were found and fixed in place_09:

+----------------------------------+-----------------------------------------------+-------------+
| Change                           | Reason                                        | Runs        |
+==================================+===============================================+=============+
| The register port is centred on  | Centred under the strip, it pulled the        | place_08,   |
| the west end of the strip under  | register file 23 um east of release 2.0's     | place_09    |
| the banks                        | place, 94 um from smp_ready, and its pattern  |             |
|                                  | registers feed the class logic that decides   |             |
|                                  | smp_ready in the same cycle                   |             |
+----------------------------------+-----------------------------------------------+-------------+
| A bitmap clock gate may join any | No net within 90 um of TRP1's gate arrived    | place_08,   |
| clk tree net within 130 um       | early enough; its bitmap led the mean by 17.3 | place_09    |
|                                  | ps where 38 ps are planned                    |             |
+----------------------------------+-----------------------------------------------+-------------+
| M6 straps at 5.4 um              | The rows under TRP0's bitmap had no M6 strap  | signoff_15  |
|                                  | of their own and dropped 1.92% at 1.2 GHz     |             |
+----------------------------------+-----------------------------------------------+-------------+
| M6 straps 0.16 um wide           | At 0.288 um the straps took M6 tracks over    | signoff_16, |
|                                  | the banks, and the global route ended with    | signoff_17  |
|                                  | one track of overflow over bank 0             |             |
+----------------------------------+-----------------------------------------------+-------------+

After them the routed layout met 833 ps at SS in the stage report, and the
1.2 GHz grade needed no further attempt. No register was cloned, no logic
moved between stages and no ECO was needed on the routed database.

The port budgets count from sign-off's mean register arrival, so that mean,
at SS, TT and FF, is the one figure that the integration notes give the new
top to balance its neighbouring registers to. The two-instance top of the
views check clocks its neighbouring registers at exactly that arrival, read
from each grade's sign-off run. The own clock check's late-arrival mean is
given only as a labelled difference from it.

20.7 Results
============

The table gives the figures of the final layout in each grade, from the record
run signoff_17_record, which the release run signoff_18_release repeated,
against release 2.0 (signoff_14_release). Slacks are at SS for setup and at
the worst corner for hold; named paths come from sign-off's own timing at SS
in the func mode.

+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Figure                                 | Release 2.0 (889; 833 ps)     | 3.0 at 1.125 GHz              | 3.0 at 1.2 GHz        |
+========================================+===============================+===============================+=======================+
| Die, core                              | 25,718, 24,323 um2            | 21,852, 20,567 um2            | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Utilization (sign-off)                 | 56.9%                         | 67.3%                         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Setup at SS, TT, FF, func              | +69.9, +111.9, +131.4 ps;     | +63.1, +108.7, +132.3 ps      | +7.1, +52.7, +76.3 ps |
|                                        | +13.9, +55.9, +75.4 ps        |                               |                       |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Setup at SS, shift                     | +3,267 ps                     | +3,348 ps                     | +3,348 ps             |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Hold at SS, TT, FF                     | +30.0, +15.2, +8.6 ps         | +27.3, +17.4, +9.8 ps         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Bitmap read to smp_ready               | +72.4; +16.4 ps               | +63.1 ps                      | +7.1 ps               |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Tags to bitmap gate enables            | +105.5; +49.5 ps              | +83.5 ps                      | +27.5 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Tags to bitmap address                 | +69.9; +13.9 ps               | +68.1 ps                      | +12.1 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Weight-row broadcast (a1_*)            | +77.9; +21.9 ps               | +81.3 ps                      | +25.3 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Arithmetic stages A1 to A4             | 773.4, 777.0, 771.8, 687.0 ps | 770.8, 776.7, 770.1, 727.5 ps | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Power at TT, workload                  | 40.14; 42.75 mW               | 40.42 mW                      | 43.05 mW              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| IR drop, VDD and VSS                   | 1.22%, 1.24%; 1.30%, 1.32%    | 1.01%, 1.05%                  | 1.08%, 1.12%          |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Mean register arrival at SS, TT, FF    | 178.3, 137.9, 117.0 ps        | 186.6, 145.1, 123.6 ps        | same                  |
| (sign-off)                             |                               |                               |                       |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Insertion, skew at SS (own check)      | 161.3 to 206.6 ps, 45.3 ps    | 161.1 to 208.9 ps, 47.8 ps    | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Bitmap lead (own check's mean)         | 32.1, 27.5 ps                 | 29.2, 38.6 ps                 | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| SLVT share                             | 16.0%                         | 14.2%                         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Cells, synthesized and placed          | 22,000 and 26,222             | 22,000 and 26,460             | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Scan chains                            | 8 x 581                       | 8 x 581                       | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Mutants, coverage                      | 29/30, 19/20; 98.6%, 97.2%    | 29/30, 19/20; 98.6%, 97.2%    | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+

The 1.2 GHz grade keeps 7.1 ps on smp_ready at SS, its thinnest margin, and
12.1 ps from smp_valid to the bitmap address. Sign-off's mean register
arrival moved 8.3 ps later at SS against release 2.0. The new top balances
its registers to the new figure, since the outline and pins change anyway.

Sign-off's drc check runs the flow's KLayout deck on 50 of the die's 247
windows of 10 um in each run and judges every rule that stock blocks do not
break. The release run on main at 7fba386 (signoff_19_release, the same final
DEF and netlist as signoff_18_release) had 0 judged markers, and so had 40
further draws with other seeds, which together checked 197 of the 247 windows
(run drc_01_draws). The draws favour windows full of cells: the 50 windows
never checked lie at least half over an SRAM (47) or in a channel or corner
beside one (3). The 23,400 markers of the release run's draw lie in 14 rules
that stock blocks break too, and are not judged. The SRAMs are black boxes in
the GDS, taken as their LEF pins, so no check sees inside a memory. The kit
has no LVS deck: sign-off's lvs check holds each cell's layout to its
library's and traces the GDS's metal and vias to every pin, supplies
included (0 opens in 28,837 nets, 0 shorts, all 489 ports labelled, every
n-well at a tap), and extracts no device.

The power figures count no glitch power, since the workload's activity comes
from a simulation without cell delays, and the SRAMs' power is only what
their Liberty states. The IR figures are static, with ideal supplies at each
net's 14 pin shapes on M9. One set of RC rules serves the slow and the fast
corner, and paths through the SRAMs use their typical-only timing views.

20.8 Proof of function
======================

The locked testbench runs in both configurations with mutants and coverage,
as in section 19.5. The own lockstep check runs the RTL and the final netlist
beside release 2.0's RTL, read from its commit (2f3dae9) at build time, with
the 3,458 directed vectors and random DMRS, CSI-RS and PTRS traffic in two
seeds: 0 differences on the RTL and on the netlist. It fails on the RTL copy
with the lane sum's bound one too high (46 cycles) and on the netlist with
one NOR2 in front of an LLR register swapped for a NAND2 (3,835 cycles), run
lockstep_02_release20. No RTL change was made.

-------------------------------------
21 Release 3.1: register-port repair
-------------------------------------

Release 3.1 is release 3.0 with the register-port bridge repaired. The
function, the registers, the ports, the outline, the pins, the latency of 10
cycles and both speed grades stay, and one layout closed at 833 ps is signed
off at 1.125 GHz and 1.2 GHz. The abstract is release 3.0's, so the block
drops into release 3.0's slot.

21.1 The change
===============

Each acknowledge of the register port answers the request that is high when it
rises, also after a reset that makes the bridge serve a request again (section
3; Abancay-SDM interface, sections 2 and 8). The change touches only the
cfg_clk side of the bridge. Three cfg_clk flops are added (a two-bit idle count
and the shown acknowledge), so chain 7 holds 46 cfg_clk flops. A handshake
without a reset keeps every cycle of release 3.0.

The layout was built anew from synthesis with release 3.0's floorplan, flow
and settings. No ECO stage was needed on the routed database.

21.2 Results
============

The table gives the figures of the final layout in each grade, from the record
run signoff_20_record, which the release run signoff_21_release repeated,
against release 3.0 (signoff_17_record). Slacks are at SS for setup and at
the worst corner for hold; named paths come from sign-off's own timing at SS
in the func mode.

+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Figure                                 | Release 3.0 (889; 833 ps)     | 3.1 at 1.125 GHz              | 3.1 at 1.2 GHz        |
+========================================+===============================+===============================+=======================+
| Utilization (sign-off)                 | 67.3%                         | 67.6%                         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Setup at SS, TT, FF, func              | +63.1, +108.7, +132.3 ps;     | +82.4, +116.5, +136.7 ps      | +26.4, +60.5, +80.7   |
|                                        | +7.1, +52.7, +76.3 ps         |                               | ps                    |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Hold at SS, TT, FF                     | +27.3, +17.4, +9.8 ps         | +23.9, +16.3, +7.1 ps         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Bitmap read to smp_ready               | +63.1; +7.1 ps                | +82.4 ps                      | +26.4 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Tags to bitmap gate enables            | +83.5; +27.5 ps               | +127.6 ps                     | +71.6 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Tags to bitmap address                 | +68.1; +12.1 ps               | +87.4 ps                      | +31.4 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Weight-row broadcast (a1_*)            | +81.3; +25.3 ps               | +87.1 ps                      | +31.1 ps              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Arithmetic stages A1 to A4             | 770.8, 776.7, 770.1, 727.5 ps | 767.5, 762.7, 759.8, 711.6 ps | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Power at TT, workload                  | 40.42; 43.05 mW               | 40.77 mW                      | 43.42 mW              |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| IR drop, VDD and VSS                   | 1.01%, 1.05%; 1.08%, 1.12%    | 1.28%, 1.02%                  | 1.37%, 1.09%          |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Mean register arrival at SS, TT, FF    | 186.6, 145.1, 123.6 ps        | 180.3, 138.8, 117.2 ps        | same                  |
| (sign-off)                             |                               |                               |                       |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Insertion, skew at SS (own check)      | 161.1 to 208.9 ps, 47.8 ps    | 159.8 to 215.0 ps, 55.3 ps    | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Bitmap lead (own check's mean)         | 29.2, 38.6 ps                 | 32.5, 35.2 ps                 | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| SLVT share                             | 14.2%                         | 18.2%                         | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Cells, synthesized and placed          | 22,000 and 26,460             | 22,381 and 27,042             | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Scan chains                            | 8 x 581                       | 7 x 582, 1 x 577              | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+
| Mutants, coverage                      | 29/30, 19/20; 98.6%, 97.2%    | 29/30, 19/20; 98.6%, 97.2%    | same                  |
+----------------------------------------+-------------------------------+-------------------------------+-----------------------+

Synthesis gave 381 cells more than for release 3.0, though the bridge adds
only three flops and a few gates, and the layout came out with more setup
margin and less hold margin. The thinnest margins of the 1.2 GHz grade are
now 26.4 ps on smp_ready and 31.1 ps on the weight-row broadcast. Hold at FF
keeps 7.1 ps, on the port path from tbl_data[64] to its load register.
Sign-off's mean register arrival moved 6.3 ps earlier at SS.

Sign-off's drc check had no judged marker in the release run's draw of 50 of
the die's 247 windows, nor in 40 further draws, which together checked 193
windows (run drc_02_draws); 50 of the 54 windows never checked lie at least
half over an SRAM. The 23,302 markers of the release run's draw lie in the 14
rules that stock blocks break too, which are not judged. The lvs check traced
the GDS to every pin with 0 opens in 29,410 nets and 0 shorts, and extracts no
device. The notes of section 20.7 on glitch power, SRAM power, the static IR
model, the shared RC rules and the SRAMs' timing views hold for release 3.1.

21.3 Proof of function
======================

The own register-port check (``make check-cfg-port``, run rtl_04) sweeps a
cfg_clk reset over 24 timings, a clk reset over 12 timings and both together
over 195 timings across the acknowledge of a write, with the requester holding
cfg_req 0 to 10 cycles after the acknowledge, then reads two registers back to
back and checks every read and every rise of cfg_ack. It misses in 116 of 2,541
timings on release 3.0's bridge at 889 ps and in none on the repaired bridge at
889, 833 and 3,500 ps. The locked testbench, mutants and coverage give release
3.0's figures, and the lockstep against release 2.0's RTL finds no difference
in any port cycle on the RTL (two seeds) and the final netlist.
