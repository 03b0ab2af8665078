=========================
Abancay-SDM design review
=========================

--------------
1 Findings
--------------

The plan was checked before design work by working concrete cases through it
against the requirements. A first reading gave findings R1 to R13 and a second
reading S1 to S5. The Abancay-SDM specification carries every fix. Each finding
is covered by a run of the testbench (workload, classes, overlap, stall0,
stall1, tables, regs, reset_clk, reset_cfg, illegal or random), an assertion in
the RTL, an own check, or a flow or sign-off run whose record is in runs/. The
result column names the run that covered each finding. The findings are listed
below.

+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| ID  | Failing case                    | Severity | Fix                           | Cover                 | Result              |
+=====+=================================+==========+===============================+=======================+=====================+
| R1  | In a run of overlapped elements | high     | One-entry port register.      | Latency assertion     | pass: latency 10    |
|     | behind a two-entry port         |          | smp_ready falls in the cycle  | (classes, overlap,    | cycles for every    |
|     | register, capture to write took |          | after an overlapped capture   | workload). Placed     | element in all      |
|     | 12, 13 and 14 cycles            |          |                               | timing at SS of       | twelve runs and the |
|     |                                 |          |                               | bitmap read to        | own latency check;  |
|     |                                 |          |                               | smp_ready, runs/      | smp_ready path      |
|     |                                 |          |                               | record                | +38.0 ps at SS      |
|     |                                 |          |                               |                       | (signoff_03)        |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R2  | Write combining at QPSK wrote a | high     | Every symbol writes its words | Latency assertion.    | pass: both          |
|     | symbol's bits 17 cycles after   |          | at its fixed edge. A          | Assertion of one      | assertions hold in  |
|     | capture, and 22 in an overlap   |          | completed word bypasses the   | access per ring macro | all twelve runs     |
|     | run                             |          | ring when no older word waits | per cycle (workload)  | (signoff_03)        |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R3  | A skipped write lost an earlier | medium   | No write is skipped           | overlap at every      | pass: overlap and   |
|     | symbol's bits when the covering |          |                               | modulation order,     | the stall runs      |
|     | symbol read the word too late   |          |                               | words against the     | match the model     |
|     |                                 |          |                               | model                 | word for word       |
|     |                                 |          |                               |                       | (signoff_03)        |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R4  | A clk reset kept a written      | high     | Clock-gate enables ORed with  | reset_clk (registers  | pass: reset_clk     |
|     | modulation order behind the     |          | the synchronized reset. Valid | read after a reset in | (signoff_03); own   |
|     | register file's clock gate, and |          | bits and control state reset  | mid-traffic).         | four-state reset    |
|     | llrN_valid stayed unknown after |          |                               | Four-state reset      | check passes after  |
|     | reset                           |          |                               | simulation            | llrN_last was       |
|     |                                 |          |                               |                       | qualified by        |
|     |                                 |          |                               |                       | llrN_valid          |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R5  | In the first reset cycle        | medium   | Handshake outputs ANDed with  | reset_clk, reset_cfg, | pass: reset_clk,    |
|     | smp_ready still came from its   |          | the inverse of their domain's | with an assertion     | reset_cfg           |
|     | flop, and the sender counted an |          | synchronized reset            | that no handshake     | (signoff_03)        |
|     | element that was dropped        |          |                               | completes in reset    |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R6  | A clk reset during a read let   | high     | Read-data hold register on    | reset_clk, reset_cfg  | pass: reset_clk,    |
|     | cfg_ack rise 7 ns into the      |          | clk. Each domain's reset      | (reset during a read  | reset_cfg           |
|     | reset. A cfg_clk reset did not  |          | synchronized into the other.  | and a write, access   | (signoff_03);       |
|     | reach the request synchronizer. |          | cfg_ack low after a clk reset | in the first cycle    | register-port       |
|     | A request served again after    |          | until a request is served     | after each reset).    | check, 0 misses in  |
|     | either reset could be           |          | afresh. cfg_ack rises only    | Own register-port     | 2,541 timings at    |
|     | acknowledged after cfg_req      |          | while the request register is | check: either reset   | 889, 833 and 3,500  |
|     | fell, so the next request took  |          | high, and a new request       | or both swept across  | ps (rtl_04)         |
|     | that acknowledge and each read  |          | passes to clk only after four | a write's             |                     |
|     | returned the previous read's    |          | edges low with the            | acknowledge, then     |                     |
|     | data                            |          | acknowledge synchronizer      | back-to-back reads    |                     |
|     |                                 |          | clear                         |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R7  | A tag with RB 400 read an       | medium   | Tags out of range retire as   | illegal               | pass: illegal       |
|     | unloaded bitmap row and made    |          | unscheduled and loads to      |                       | (signoff_03)        |
|     | the writer's pointer unknown.   |          | tables 6 and 7 are dropped,   |                       |                     |
|     | Tables 6 and 7 had no outcome   |          | each with a sticky bit.       |                       |                     |
|     |                                 |          | Unmapped registers read 0     |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R8  | Length 22 at 256QAM touched two | medium   | Length at least 64 and a      | illegal, stall1       | pass: illegal,      |
|     | odd words in one cycle, length  |          | multiple of Qm, or rejected   | (stream held until    | stall1 (signoff_03) |
|     | 4 overran the ring reserve, and |          | with a sticky bit. Taken at   | the ring fills)       |                     |
|     | a change in mid-codeword was    |          | each codeword start. Ring     |                       |                     |
|     | never matched                   |          | reserve of 32 words           |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R9  | The kit's SRAM models OR a      | medium   | Own overwrite model behind    | workload (42 laps of  | pass: workload,     |
|     | write into the old word, which  |          | the SRAM wrappers, in every   | the TRP0 ring, bitmap | tables (signoff_03) |
|     | corrupts ring laps and reloaded |          | simulation and in sign-off    | reloads), tables      |                     |
|     | bitmap rows in simulation       |          |                               |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R10 | With LANES = 2 the two layers   | medium   | Lane count fixed at four at   | None needed: no       | closed by decision: |
|     | of an overlapped element        |          | trial synthesis (19,786       | two-lane build exists | the RTL has no lane |
|     | finished two cycles apart       |          | cells, place_01_first), the   | to simulate           | parameter; four     |
|     |                                 |          | largest accepted count. The   |                       | lanes are run by    |
|     |                                 |          | two-lane build is dropped     |                       | every bench run     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R11 | Seven arithmetic stages filled  | medium   | Four arithmetic stages, five  | Stage-balance script  | pass: 85.2 to 92.2% |
|     | only 50 to 61% of the period,   |          | if placed wires need them     | on placed timing at   | on the final layout |
|     | under the 70% floor             |          |                               | SS, runs/ record      | (own check,         |
|     |                                 |          |                               |                       | signoff_03 layout)  |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R12 | Bitmap read to the north bank   | medium   | Banks addressed from the      | Placed timing at SS   | pass: setup +38.0   |
|     | address pins took about 400 ps  |          | issue register one edge later | and hold at FF on the | ps at SS, hold +7.4 |
|     | of 542 ps, leaving too little   |          |                               | bank inputs, runs/    | ps at FF over the   |
|     | for hold buffers                |          |                               | record                | block (signoff_03)  |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| R13 | North-east ring clock pins 240  | medium   | Macros flipped in either axis | Insertion and skew    | pass: 221.0 ps at   |
|     | um from the root put insertion  |          | and never rotated, pins       | script at every       | most, 60.8 ps skew  |
|     | at 325 to 340 ps against the    |          | toward the centre. Trunk on   | placed run, runs/     | (own check,         |
|     | 350 ps cap                      |          | the upper layers              | record                | signoff_03 layout)  |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S1  | cfg_req went straight into the  | high     | cfg_req registered on cfg_clk | reset_cfg, regs.      | pass: crossings     |
|     | clk synchronizer while cfg_addr |          | first, so the request reaches | Crossing check of     | check, reset_cfg,   |
|     | and cfg_wdata may settle 2.5 ns |          | clk one cfg_clk period after  | sign-off. Timing      | regs (signoff_03)   |
|     | after the cfg_clk edge, so an   |          | address and data were         | bound on the cfg      |                     |
|     | access could use data that had  |          | launched                      | inputs, runs/ record  |                     |
|     | not arrived                     |          |                               |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S2  | After a short clk reset the clk | high     | Pending and confirm handshake | reset_clk. Own        | pass: reset_clk and |
|     | side served an old request      |          | after a clk reset. Nothing is | register-port check:  | the reset_cfg       |
|     | again while the requester       |          | served until the cfg side has | clk reset 14 to 25    | bounds              |
|     | changed the bus, an unrequested |          | held cfg_ack low for two      | cycles after a        | (signoff_03);       |
|     | write                           |          | cycles and confirmed. The     | write's request,      | register-port       |
|     |                                 |          | acknowledge of a request      | alone and with a      | check, 0 misses in  |
|     |                                 |          | served again rises only while | cfg_clk reset         | 132 clk reset and   |
|     |                                 |          | cfg_req is high               |                       | 2,145 combined      |
|     |                                 |          |                               |                       | timings at each     |
|     |                                 |          |                               |                       | period (rtl_04)     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S3  | After one short LLR stall at    | medium   | Drain hold. Input held while  | stall0, stall1        | pass: stall0,       |
|     | 256QAM every word passed        |          | a ring's backlog is 4 words   |                       | stall1; rate 0.9995 |
|     | through the ring, with 0.5      |          | or more and its stream is     |                       | once the backlog    |
|     | reads per cycle against 0.75    |          | ready, until the backlog is   |                       | drains (signoff_03) |
|     | words completed, and throughput |          | empty                         |                       |                     |
|     | stayed near 0.8                 |          |                               |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S4  | Length and Qm written           | medium   | Modulation order and length   | illegal               | pass: illegal       |
|     | separately let a codeword start |          | in one register (CW_CFG),     |                       | (signoff_03)        |
|     | with a pair that does not fit   |          | checked at each write and     |                       |                     |
|     | (64 at 256QAM, then 64QAM)      |          | taken together at the first   |                       |                     |
|     |                                 |          | symbol                        |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S5  | One missing element left a      | high     | A new slot parity closes an   | illegal               | pass: illegal       |
|     | codeword open across a slot and |          | open codeword. Partial word   |                       | (signoff_03)        |
|     | misaligned every later codeword |          | sent as last, sticky bit, new |                       |                     |
|     | until reset                     |          | codeword on the next word     |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+

--------------------------
2 Release 1.1 findings
--------------------------

Release 1.1 gates the SRAM clocks and holds the last bitmap word of each TRP
(Abancay-SDM specification, section 16). The change was reviewed by working
cases through it against the release 1.0 specification, RTL and run records,
which gave findings P1 to P3. The specification carries every fix. Each
finding is covered by runs of a second testbench, tests/sdm_hold_tb.sv (aba,
table_mid, table_edge, reset_clk, reset_cfg), by an assertion in the RTL, or by
a flow or sign-off run whose record goes into runs/. The locked release 1.0
testbench runs unchanged beside it. A result stays open until its run exists.
The findings are listed below.

+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| ID  | Failing case                    | Severity | Fix                           | Cover                 | Result              |
+=====+=================================+==========+===============================+=======================+=====================+
| P1  | Tags A, B, A on three edges.    | high     | Held row and valid bit load   | Second bench          | closed: hold bench  |
|     | The second A matched the row    |          | at the read edge, the word    | tests/sdm_hold_tb.sv: | passes its five     |
|     | held from the first read and    |          | one edge later. A registered  | aba, table_mid,       | runs and the locked |
|     | skipped its read, while the     |          | read-last flag picks read     | table_edge,           | bench its twelve;   |
|     | word register took B's word at  |          | data or held word. A table    | reset_clk, reset_cfg. | the assertion fails |
|     | that edge, so the element took  |          | load or a clk reset clears    | Locked release 1.0    | on a copy with the  |
|     | its bit from row B. A table     |          | valid and wins over a load at | testbench unchanged.  | row one edge late   |
|     | load on the edge of a word load |          | the same edge                 | Assertion on the      | (rtl_02_word_hold)  |
|     | could be lost                   |          |                               | bit's source in       |                     |
|     |                                 |          |                               | rtl/sdm.sv            |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| P2  | Bitmap read to smp_ready had    | high     | Bitmap gates on an early      | place_02_gates:       | closed: +13.9 ps    |
|     | +38.0 ps at SS only because the |          | branch, at most 44.4 ps ahead | placed timing at SS   | placed with the     |
|     | bitmap clock pins arrive ahead  |          | of the mean. Select folded    | of bitmap read to     | tree                |
|     | of the mean register arrival. A |          | into the class logic. SLVT    | smp_ready, tag to     | (place_02_gates),   |
|     | 25 to 40 ps gate in front of    |          | allowed on the path. Named    | bitmap gate enable,   | +46.3 ps signed     |
|     | each bitmap and the read-data   |          | paths proved at placed timing | bank and ring enables | off; bitmap pins    |
|     | select left it 2 to 12 ps short |          | before routing                | to their gates. Own   | 33.6 and 31.7 ps    |
|     | with the bitmaps balanced to    |          |                               | clock-tree check of   | ahead               |
|     | the mean                        |          |                               | the bitmap pins'      | (signoff_08_power)  |
|     |                                 |          |                               | arrival ahead of the  |                     |
|     |                                 |          |                               | mean                  |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| P3  | The power estimate credited the | medium   | The saving rests on the held  | Sign-off's power at   | closed: 39.7 mW at  |
|     | bitmap gates, though smp_valid  |          | bitmap words as well as the   | TT on the workload,   | TT against 62.1 mW  |
|     | keeps the bitmaps enabled       |          | gates. Estimate 40.3 mW       | per-instance table    | (signoff_08_power)  |
|     | through the workload, and left  |          | against the 42 mW target      | before and after:     |                     |
|     | out the rings' 26,039 old-word  |          |                               | signoff_08_power,     |                     |
|     | reads, which clock the rings in |          |                               | signoff_09_release    |                     |
|     | about 45% of cycles, not 35%    |          |                               |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+

--------------------------
3 Release 1.2 findings
--------------------------

Release 1.2 gives each CSI-RS pattern an exempt bit per TRP and is made as a
functional ECO on the routed layout of release 1.1 (Abancay-SDM
specification, section 18). The change was reviewed by working cases through
it against the release 1.1 specification, interface, RTL, testbench and flow,
which gave findings E1 to E4. The specification and the interface carry every
fix. The findings are listed below.

+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| ID  | Failing case                    | Severity | Fix                           | Cover                 | Result              |
+=====+=================================+==========+===============================+=======================+=====================+
| E1  | Release 1.1's abstract holds    | high     | Release 1.2's abstract        | Own abstract check    | closed: cover 100%  |
|     | the routed shapes, merged and   |          | obstructs M1 to M7 over the   | (check-abstract-eco1) | of M1 to M3, M6 and |
|     | bloated, so it leaves 17 to 75% |          | whole block with the pins cut | of size, pins, pin    | M7, and all but the |
|     | of M2 to M7 open, and any ECO   |          | out, keeps M8 and M9, and has | shapes and cover,     | pin cut-outs of M4  |
|     | wire outside the old shapes     |          | release 1.1's size, pins and  | against release 1.1's | and M5; fails on a  |
|     | changes it. A top routed over   |          | pin shapes                    | abstract              | moved pin and a     |
|     | the open areas could short      |          |                               |                       | hole in M5          |
|     | against the ECO's wires         |          |                               |                       | (eco1_01_stage)     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| E2  | Release 1.1's testbench writes  | medium   | The patch sets the bench's    | ECO configuration's   | closed: 12 of 12    |
|     | ones to reserved bits and       |          | CSI mask to 0x0FFF_FFFF, its  | bench, mutants and    | runs, mutants 30 of |
|     | expects 0x0FFF_3FFF back from   |          | model applies the exempt      | coverage on the       | 30 and 19 of 20,    |
|     | CSI0; the patched RTL returns   |          | bits, and the new cases go    | patched testbench     | lines 98.6% and     |
|     | 0x0FFF_FFFF, and random writes  |          | into existing runs. Software  |                       | branches 97.2%      |
|     | set bit 14 or 15 three times in |          | must write 0 to reserved bits |                       | (signoff_10_eco)    |
|     | four                            |          |                               |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| E3  | Four flops stitched into the    | medium   | One new flop in each of four  | Own scan check and    | closed: chains 0 to |
|     | nearest chain make it 570 long, |          | of chains 0 to 6, beside clk  | shift simulation on   | 3 of 567 and 4 to 7 |
|     | so a top pattern of 566 shifts  |          | flops. The integration notes  | the ECO's final       | of 566, 256 bits    |
|     | misloads it; a clk flop among   |          | give every chain's length     | netlist               | through each        |
|     | chain 7's cfg_clk flops breaks  |          |                               |                       | (eco1_01_stage)     |
|     | the scan check                  |          |                               |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| E4  | The lockstep run wrote no CSI   | low      | The stimulus writes CSI0 and  | Lockstep of the       | closed: 0           |
|     | register, so a patch that gives |          | CSI1 with random fields and   | patched RTL against   | mismatches in       |
|     | TRP1 the wrong CSI term showed  |          | bits 15 and 14 at 0, again in | release 1.1's RTL     | 44,257 cycles with  |
|     | no difference                   |          | mid-traffic, with DMRS and    | (check-lockstep-eco1) | 7,998 CSI-masked    |
|     |                                 |          | PTRS patterns that meet them, | and its failure on a  | elements; 10,021    |
|     |                                 |          | reads every register back,    | patch that drops CSI1 | mismatches with the |
|     |                                 |          | and fails if no element was   | for TRP1              | bad term            |
|     |                                 |          | masked by a CSI pattern       |                       | (eco1_01_stage)     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+

--------------------------
4 Release 2.0 findings
--------------------------

Release 2.0 is one new layout closed at 833 ps and signed off at 1.125 GHz and
1.2 GHz (Abancay-SDM specification, section 19). The plan was reviewed by
recomputing its budgets at 833 ps against the requirements, both grades'
limits and release 1.2's records, which gave findings S1 to S5 below. These
are the findings of that review and not those of section 1, which share their
names. The specification carries every fix.

+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| ID  | Failing case                    | Severity | Fix                           | Cover                 | Result              |
+=====+=================================+==========+===============================+=======================+=====================+
| S1  | At 833 ps the bitmap read to    | high     | The shared window is budgeted | The trial at 833 ps   | closed: with the    |
|     | smp_ready has 166 ps after the  |          | gate by gate; the bit select  | with the tree         | tree, smp_ready     |
|     | derated SRAM clock to output,   |          | is decoded before the edge;   | (place_03) and each   | -38.2 ps in the     |
|     | release 1.2 used about 176, and |          | repair keeps hold delay off   | attempt after it      | trial, +2.5 ps      |
|     | the tags to the bitmap gate     |          | the tag pins; the SRAM enable | (place_04 to          | after four attempts |
|     | enables share one window of     |          | is held high behind its gate; | place_07), then       | (place_07); routed  |
|     | 533 ps with it, of which        |          | TRP1's bitmap faces its read  | sign-off's setup at   | +16.4 ps and the    |
|     | release 1.1 used about 584      |          | end to smp_ready; the path is | SS in both grades     | gate enables +49.5  |
|     |                                 |          | budgeted tighter before the   |                       | ps at SS at 833 ps, |
|     |                                 |          | tree; the bitmap joins are    |                       | +72.4 and +105.5 ps |
|     |                                 |          | trimmed to their lead         |                       | at 889 ps           |
|     |                                 |          |                               |                       | (signoff_13)        |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S2  | The stage-balance figure starts | medium   | Skew is not used for the      | Own stage-balance     | closed: 687.0 to    |
|     | at the launching clock pin, so  |          | window. Each stage's worst    | check at 833 and 889  | 777.0 ps, 82.5 to   |
|     | a later capture clock clears    |          | flop-to-flop path lies        | ps on the final       | 93.3% of 833 ps and |
|     | setup but leaves the slowest    |          | between 623 and 808 ps        | layout                | 77.3 to 87.4% of    |
|     | stage at 99.3% of 833 ps        |          |                               |                       | 889 ps, no skew     |
|     |                                 |          |                               |                       | used (signoff_13)   |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S3  | A rebuilt tree moves the mean   | medium   | The new mean is measured and  | Sign-off's mean at SS | closed: sign-off's  |
|     | register arrival that the port  |          | held within 5 ps of 178.8 ps, | in both grades, and   | mean 178.3 ps at    |
|     | budgets count from; 9.8 ps      |          | or the integration notes give | the two-instance top  | SS, 0.5 ps before   |
|     | later fails a path met at zero  |          | the change that the top must  | read-back             | release 1.2's; the  |
|     | margin in the top               |          | make                          |                       | top needs no change |
|     |                                 |          |                               |                       | (signoff_13)        |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S4  | Sign-off's equivalence leaves   | medium   | The lockstep against release  | Lockstep on the RTL   | closed: 0           |
|     | 393 compare points to random    |          | 1.2's RTL adds directed       | (two seeds) and on    | differences in both |
|     | cycles; an error in one operand |          | vectors at full scale, at     | the final netlist,    | seeds and on the    |
|     | pair of a product shows in      |          | each saturation edge and at   | and its failure on a  | final netlist; 46   |
|     | 20,000 cycles with a chance of  |          | every select position, and    | bad RTL change and a  | on a lane-sum bound |
|     | about 7%                        |          | runs on the final netlist     | bad netlist           | one too high, and   |
|     |                                 |          |                               |                       | 3,835 on release    |
|     |                                 |          |                               |                       | 2.0's netlist with  |
|     |                                 |          |                               |                       | a NOR2 in front of  |
|     |                                 |          |                               |                       | an LLR register     |
|     |                                 |          |                               |                       | swapped for a NAND2 |
|     |                                 |          |                               |                       | (lockstep_02)       |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| S5  | The integration notes gave      | low      | Every document names the mean | Own clock check in    | closed: the release |
|     | sign-off's mean, the own clock  |          | behind each figure: sign-off's| the release record,   | record gives the    |
|     | check its own late-arrival      |          | or the own check's late       | with both means       | own check's late-   |
|     | mean, so the bitmap leads and   |          | arrival                       |                       | arrival mean 193.4  |
|     | the skew read differently       |          |                               |                       | ps beside sign-     |
|     |                                 |          |                               |                       | off's 178.3 ps      |
|     |                                 |          |                               |                       | (signoff_14)        |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+

--------------------------
5 Release 3.0 findings
--------------------------

Release 3.0 is release 2.0 in a compact outline of at most 21,860 um2,
signed off at 1.125 GHz and 1.2 GHz (Abancay-SDM specification, section 20).
The plan was reviewed by working its outline, densities, clock figure and
supply drop through release 2.0's records, which gave findings C1 to C5. The
specification carries every fix.

+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| ID  | Failing case                    | Severity | Fix                           | Cover                 | Result              |
+=====+=================================+==========+===============================+=======================+=====================+
| C1  | At 12 um channels the north     | high     | The east gap is a term of the | The width chain       | closed: east gap    |
|     | row's chain left 3.7 um east of |          | chain, sized from the east    | (section 20.2); the   | 19.7 um, channels   |
|     | the last bank, less than two    |          | region's 1,784 um2 of cells;  | floorplan check's     | 8 um; no gcell in a |
|     | halos, and cut the east region  |          | each channel is sized from    | east gap and channel  | bank or ring        |
|     | by about 59%                    |          | the M4 escapes, vias and      | rules; the trial's    | channel over 90%,   |
|     |                                 |          | buffers of its pins, 8 um;    | congestion map at     | east region 60.6%   |
|     |                                 |          | the floorplan check takes the | each macro mouth and  | dense, no final     |
|     |                                 |          | same widths                   | in the east region    | overflow (place_08, |
|     |                                 |          |                               |                       | signoff_17)         |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| C2  | The density figure counted      | high     | Density stated per region     | The size derivation   | closed: plan 54.8,  |
|     | about 2,350 um2 of soft-blocked |          | outside macros, halos and     | (section 20.3) and    | 63.6, 60.1%; final  |
|     | channel as placeable: 77%       |          | channels, from release 2.0's  | the trial's density   | 60.7, 62.2, 60.6%   |
|     | outside them against a target   |          | cell area by unit; the        | and overflow by       | (at most 70%); the  |
|     | of 0.66                         |          | narrower channels return      | region                | channels take 1,176 |
|     |                                 |          | their area                    |                       | um2 (place_08,      |
|     |                                 |          |                               |                       | signoff_17)         |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| C3  | No compact outline can start at | medium   | 54% stays with the mission's  | Section 20.1 and the  | closed: plan 65%,   |
|     | 54%: the macros and cells need  |          | outline, which release 2.0    | own floorplan check's | stop at 66%; final  |
|     | 13,833 um2, more than 54% of a  |          | keeps; the compact outline    | utilization           | 67.3% of the core   |
|     | 20,567 um2 core                 |          | comes from the area target,   |                       | (63 to 72%)         |
|     |                                 |          | its utilization is a result,  |                       | (signoff_17)        |
|     |                                 |          | and the floorplan's stop is   |                       |                     |
|     |                                 |          | one point over the new plan   |                       |                     |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| C4  | The clock figure for the new    | medium   | Sign-off's mean register      | Integration notes     | closed: 186.6,      |
|     | top was given in both means; a  |          | arrival at SS, TT and FF is   | section 12.4; the     | 145.1 and 123.6 ps  |
|     | top balanced to the own check's |          | the one balance figure; the   | two-instance top      | at SS, TT and FF;   |
|     | late arrival delivers every     |          | own check's late arrival is   | timed at sign-off's   | own late-arrival    |
|     | input 15 ps late and fails the  |          | a labelled difference; the    | mean at both periods  | mean 13.1 ps later; |
|     | tag-to-address path             |          | top is timed from it          |                       | top +62.4 and +6.4  |
|     |                                 |          |                               |                       | ps at SS on         |
|     |                                 |          |                               |                       | smp_ready           |
|     |                                 |          |                               |                       | (views_04,          |
|     |                                 |          |                               |                       | signoff_17)         |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
| C5  | The block held the whole 3%     | medium   | The block keeps at most 1.5%  | Sign-off's IR figure  | closed: 1.01% and   |
|     | drop, so a top drawn to the     |          | per rail in both grades, a    | against the goal in   | 1.05% at 1.125 GHz, |
|     | remainder could reach 4.2% at   |          | goal of both configurations;  | both grades, and the  | 1.08% and 1.12% at  |
|     | the cells                       |          | the integration notes give    | notes' split          | 1.2 GHz; 1.92% at   |
|     |                                 |          | the top the other 1.5%        |                       | first, fixed by the |
|     |                                 |          |                               |                       | M6 straps           |
|     |                                 |          |                               |                       | (signoff_15,        |
|     |                                 |          |                               |                       | signoff_17)         |
+-----+---------------------------------+----------+-------------------------------+-----------------------+---------------------+
