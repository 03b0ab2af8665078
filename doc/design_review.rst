=========================
Abancay-SDM design review
=========================

--------------
1 Findings
--------------

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it against the requirements. The first
reading gave findings R1 to R13 and a second reading S1 to S5. The Abancay-SDM
specification carries every fix. Each finding is covered by a run of the
testbench (workload, classes, overlap, stall0, stall1, tables, regs, reset_clk,
reset_cfg, illegal or random, named alone in the table), an assertion in the
RTL, or a flow or sign-off run whose record is in runs/. The results are filled
in as the runs are made. The findings are listed below.

+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| ID  | Failing case                | Severity | Fix                       | Cover               | Result      |
+=====+=============================+==========+===========================+=====================+=============+
| R1  | In a run of overlapped      | high     | One-entry port register.  | Latency assertion   | not run yet |
|     | elements behind a two-entry |          | smp_ready falls in the    | (classes, overlap,  |             |
|     | port register, capture to   |          | cycle after an overlapped | workload). Placed   |             |
|     | write took 12, 13 and 14    |          | capture                   | timing at SS of     |             |
|     | cycles                      |          |                           | bitmap read to      |             |
|     |                             |          |                           | smp_ready, runs/    |             |
|     |                             |          |                           | record              |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R2  | Write combining at QPSK     | high     | Every symbol writes its   | Latency assertion.  | not run yet |
|     | wrote a symbol's bits 17    |          | words at its fixed edge.  | Assertion of one    |             |
|     | cycles after capture, and   |          | A completed word bypasses | access per ring     |             |
|     | 22 in an overlap run        |          | the ring when no older    | macro per cycle     |             |
|     |                             |          | word waits                | (workload)          |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R3  | A skipped write lost an     | medium   | No write is skipped       | overlap at every    | not run yet |
|     | earlier symbol's bits when  |          |                           | modulation order,   |             |
|     | the covering symbol read    |          |                           | words against the   |             |
|     | the word too late           |          |                           | model               |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R4  | A clk reset kept a written  | high     | Clock-gate enables ORed   | reset_clk           | not run yet |
|     | modulation order behind the |          | with the synchronized     | (registers read     |             |
|     | register file's clock gate, |          | reset. Valid bits and     | after a reset in    |             |
|     | and llrN_valid stayed       |          | control state reset       | mid-traffic).       |             |
|     | unknown after reset         |          |                           | Four-state reset    |             |
|     |                             |          |                           | simulation          |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R5  | In the first reset cycle    | medium   | Handshake outputs ANDed   | reset_clk,          | not run yet |
|     | smp_ready still came from   |          | with the inverse of their | reset_cfg, with an  |             |
|     | its flop, and the sender    |          | domain's synchronized     | assertion that no   |             |
|     | counted an element that was |          | reset                     | handshake completes |             |
|     | dropped                     |          |                           | in reset            |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R6  | A clk reset during a read   | high     | Read-data hold register   | reset_clk,          | not run yet |
|     | let cfg_ack rise 7 ns into  |          | on clk. Each domain's     | reset_cfg (reset    |             |
|     | the reset. A cfg_clk reset  |          | reset synchronized into   | during a read and a |             |
|     | did not reach the request   |          | the other. cfg_ack low    | write, access in    |             |
|     | synchronizer                |          | after a clk reset until a | the first cycle     |             |
|     |                             |          | request is served afresh  | after each reset)   |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R7  | A tag with RB 400 read an   | medium   | Tags out of range retire  | illegal             | not run yet |
|     | unloaded bitmap row and     |          | as unscheduled and loads  |                     |             |
|     | made the writer's pointer   |          | to tables 6 and 7 are     |                     |             |
|     | unknown. Tables 6 and 7 had |          | dropped, each with a      |                     |             |
|     | no outcome                  |          | sticky bit. Unmapped      |                     |             |
|     |                             |          | registers read 0          |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R8  | Length 22 at 256QAM touched | medium   | Length at least 64 and a  | illegal, stall1     | not run yet |
|     | two odd words in one cycle, |          | multiple of Qm, or        | (stream held until  |             |
|     | length 4 overran the ring   |          | rejected with a sticky    | the ring fills)     |             |
|     | reserve, and a change in    |          | bit. Taken at each        |                     |             |
|     | mid-codeword was never      |          | codeword start. Ring      |                     |             |
|     | matched                     |          | reserve of 32 words       |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R9  | The kit's SRAM models OR a  | medium   | Own overwrite model       | workload (42 laps   | not run yet |
|     | write into the old word,    |          | behind the SRAM wrappers, | of the TRP0 ring,   |             |
|     | which corrupts ring laps    |          | in every simulation and   | bitmap reloads),    |             |
|     | and reloaded bitmap rows in |          | in sign-off               | tables              |             |
|     | simulation                  |          |                           |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R10 | With LANES = 2 the two      | medium   | In the two-lane build     | Simulation of the   | not run yet |
|     | layers of an overlapped     |          | every first row is        | two-lane build if   |             |
|     | element finished two cycles |          | delayed one register      | it is synthesized.  |             |
|     | apart                       |          | after the lane sum        | The block is built  |             |
|     |                             |          |                           | with LANES = 4      |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R11 | Seven arithmetic stages     | medium   | Four arithmetic stages,   | Stage-balance       | not run yet |
|     | filled only 50 to 61% of    |          | five if placed wires need | script on placed    |             |
|     | the period, under the 70%   |          | them                      | timing at SS, runs/ |             |
|     | floor                       |          |                           | record              |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R12 | Bitmap read to the north    | medium   | Banks addressed from the  | Placed timing at SS | not run yet |
|     | bank address pins took      |          | issue register one edge   | and hold at FF on   |             |
|     | about 400 ps of 542 ps,     |          | later                     | the bank inputs,    |             |
|     | leaving too little for hold |          |                           | runs/ record        |             |
|     | buffers                     |          |                           |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| R13 | North-east ring clock pins  | medium   | Macros flipped in either  | Insertion and skew  | not run yet |
|     | 240 um from the root put    |          | axis and never rotated,   | script at every     |             |
|     | insertion at 325 to 340 ps  |          | pins toward the centre.   | placed run, runs/   |             |
|     | against the 350 ps cap      |          | Trunk on the upper layers | record              |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| S1  | cfg_req went straight into  | high     | cfg_req registered on     | reset_cfg, regs.    | not run yet |
|     | the clk synchronizer while  |          | cfg_clk first, so the     | Crossing check of   |             |
|     | cfg_addr and cfg_wdata may  |          | request reaches clk one   | sign-off. Timing    |             |
|     | settle 2.5 ns after the     |          | cfg_clk period after      | bound on the cfg    |             |
|     | cfg_clk edge, so an access  |          | address and data were     | inputs, runs/       |             |
|     | could use data that had not |          | launched                  | record              |             |
|     | arrived                     |          |                           |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| S2  | After a short clk reset the | high     | Pending and confirm       | reset_clk           | not run yet |
|     | clk side served an old      |          | handshake after a clk     |                     |             |
|     | request again while the     |          | reset. Nothing is served  |                     |             |
|     | requester changed the bus,  |          | until the cfg side has    |                     |             |
|     | an unrequested write        |          | held cfg_ack low for two  |                     |             |
|     |                             |          | cycles and confirmed      |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| S3  | After one short LLR stall   | medium   | Drain hold. Input held    | stall0, stall1      | not run yet |
|     | at 256QAM every word passed |          | while a ring's backlog is |                     |             |
|     | through the ring, with 0.5  |          | 4 words or more and its   |                     |             |
|     | reads per cycle against     |          | stream is ready, until    |                     |             |
|     | 0.75 words completed, and   |          | the backlog is empty      |                     |             |
|     | throughput stayed near 0.8  |          |                           |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| S4  | Length and Qm written       | medium   | Modulation order and      | illegal             | not run yet |
|     | separately let a codeword   |          | length in one register    |                     |             |
|     | start with a pair that does |          | (CW_CFG), checked at each |                     |             |
|     | not fit (64 at 256QAM, then |          | write and taken together  |                     |             |
|     | 64QAM)                      |          | at the first symbol       |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+
| S5  | One missing element left a  | high     | A new slot parity closes  | illegal             | not run yet |
|     | codeword open across a slot |          | an open codeword. Partial |                     |             |
|     | and misaligned every later  |          | word sent as last, sticky |                     |             |
|     | codeword until reset        |          | bit, new codeword on the  |                     |             |
|     |                             |          | next word                 |                     |             |
+-----+-----------------------------+----------+---------------------------+---------------------+-------------+

