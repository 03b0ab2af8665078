=====================
Abancay-SDM interface
=====================

------------
1 Ports
------------

The block takes resource elements on the sample port, weight and bitmap rows on
the table port and register accesses on the register port, and sends packed
LLR words on two streams, one per TRP. All ports except the register port and
the asynchronous resets are synchronous to clk. Every port of the top module
sdm is listed below.

+-------------------+-----------+-------+---------+------------------------------------------------+
| Port              | Direction | Width | Clock   | Description                                    |
+===================+===========+=======+=========+================================================+
| clk               | in        | 1     |         | Core clock, 889 ps (1.125 GHz grade) or 833 ps |
|                   |           |       |         | (1.2 GHz grade)                                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| rst_n             | in        | 1     |         | Reset of the clk domain, asynchronous, active  |
|                   |           |       |         | low                                            |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_clk           | in        | 1     |         | Configuration clock, 5 ns, asynchronous to clk |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_rst_n         | in        | 1     |         | Reset of the cfg_clk domain, asynchronous,     |
|                   |           |       |         | active low                                     |
+-------------------+-----------+-------+---------+------------------------------------------------+
| smp_valid         | in        | 1     | clk     | Element offered                                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| smp_ready         | out       | 1     | clk     | Element accepted at this edge if smp_valid is  |
|                   |           |       |         | high                                           |
+-------------------+-----------+-------+---------+------------------------------------------------+
| smp_iq            | in        | 96    | clk     | Four antenna samples, section 3                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| smp_sym           | in        | 5     | clk     | {slot parity, symbol 0 to 13}                  |
+-------------------+-----------+-------+---------+------------------------------------------------+
| smp_sc            | in        | 13    | clk     | {RB [12:4] 0 to 272, subcarrier [3:0] 0 to 11} |
+-------------------+-----------+-------+---------+------------------------------------------------+
| tbl_valid         | in        | 1     | clk     | Table row offered                              |
+-------------------+-----------+-------+---------+------------------------------------------------+
| tbl_ready         | out       | 1     | clk     | Row accepted at this edge if tbl_valid is high |
+-------------------+-----------+-------+---------+------------------------------------------------+
| tbl_addr          | in        | 11    | clk     | {table [10:8], row [7:0]}                      |
+-------------------+-----------+-------+---------+------------------------------------------------+
| tbl_data          | in        | 128   | clk     | Row data, bitmap rows in [63:0]                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| llr0_valid,       | out       | 1     | clk     | Word offered on stream 0 (TRP0) or 1 (TRP1)    |
| llr1_valid        |           |       |         |                                                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| llr0_ready,       | in        | 1     | clk     | Word taken at this edge if valid is high       |
| llr1_ready        |           |       |         |                                                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| llr0_data,        | out       | 64    | clk     | Packed LLR word, section 4                     |
| llr1_data         |           |       |         |                                                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| llr0_last,        | out       | 1     | clk     | Last word of a codeword                        |
| llr1_last         |           |       |         |                                                |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_req           | in        | 1     | cfg_clk | Four-phase request                             |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_ack           | out       | 1     | cfg_clk | Four-phase acknowledge                         |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_write         | in        | 1     | cfg_clk | 1 for a write, 0 for a read                    |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_addr          | in        | 8     | cfg_clk | Register number (word address)                 |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_wdata         | in        | 32    | cfg_clk | Write data                                     |
+-------------------+-----------+-------+---------+------------------------------------------------+
| cfg_rdata         | out       | 32    | cfg_clk | Read data, valid while cfg_ack is high after a |
|                   |           |       |         | read                                           |
+-------------------+-----------+-------+---------+------------------------------------------------+
| scan_en           | in        | 1     |         | Scan shift enable, 0 in functional mode        |
+-------------------+-----------+-------+---------+------------------------------------------------+
| scan_in           | in        | 8     |         | Scan chain inputs                              |
+-------------------+-----------+-------+---------+------------------------------------------------+
| scan_out          | out       | 8     |         | Scan chain outputs                             |
+-------------------+-----------+-------+---------+------------------------------------------------+

------------------------------
2 Transfers and handshakes
------------------------------

The sample port, the table port and the two LLR streams transfer at every
rising clk edge at which valid and ready are both high. The rules below hold
for each of them.

- smp_ready and tbl_ready never depend on smp_valid or tbl_valid. A sender may
  raise or drop valid at any edge and may change its data while valid is low.
- llrN_valid never depends on llrN_ready. Once llrN_valid is high it stays
  high, with llrN_data and llrN_last unchanged, until the word is taken or a
  clk reset takes effect.
- llrN_ready may stay low for any time. No word is lost or repeated, and the
  block holds its input instead (section 7).

smp_ready falls for one cycle after every overlapped element, because that
element takes two cycles of the detector. It also falls while a ring is short
of space, while a drain hold is in force, for the one-cycle gap that a waiting
table load forces, and during a clk reset. An element that is accepted never
waits inside the block, so its first layer is written to the ring exactly 10
cycles after its capture edge, and the TRP1 layer of an overlapped element one
cycle after that.

tbl_ready is low from the edge that accepts a load until the load has been
written to its SRAM, so the block holds one load at a time. Loads are written
in the order in which they were accepted. A load to table 6 or 7 leaves
tbl_ready high.

The register port uses a four-phase handshake on cfg_clk, in four steps:

1. The requester drives cfg_write, cfg_addr and, for a write, cfg_wdata, and
   raises cfg_req at the same cfg_clk edge or later.
2. The block serves the access in the clk domain and raises cfg_ack. After a
   read, cfg_rdata holds the register's value from the clk edge at which the
   access was served, for as long as cfg_ack is high.
3. The requester drops cfg_req once it has seen cfg_ack high.
4. The block drops cfg_ack. The next request may be raised once cfg_ack has
   been seen low.

cfg_write, cfg_addr and cfg_wdata must stay stable from the edge at which
cfg_req rises until cfg_req has been seen low. They may settle as late as 2.5
ns after the cfg_clk edge that launches them, because cfg_req is registered on
cfg_clk before it crosses into clk. Each request is served once, except where a
reset ends while it is still high (section 8). cfg_rdata is not defined while
cfg_ack is low.

cfg_ack rises only at an edge at which the block registers cfg_req high, and it
answers the request that is high then. A request passes to the clk domain only
once the block's request register has been low for four cfg_clk edges and no
acknowledge of an earlier serve is still on its way. In a handshake without a
reset, the next request is never held back by this. After a reset it waits
until the acknowledge of a repeated serve has cleared (section 8).

cfg_clk may stop while no request is outstanding (cfg_req and cfg_ack low). A
clk reset taken meanwhile completes its handshake once cfg_clk runs again.

---------------------------
3 Sample and table data
---------------------------

A sample word holds four antennas, each with a signed 12-bit I and Q sample.

+-----------------------------+-------------------------+-------------------------+
| Field                       | Bits                    | Format                  |
+=============================+=========================+=========================+
| I of antenna a (a = 0 to 3) | smp_iq[24a+11 : 24a]    | signed 12 bit           |
+-----------------------------+-------------------------+-------------------------+
| Q of antenna a              | smp_iq[24a+23 : 24a+12] | signed 12 bit           |
+-----------------------------+-------------------------+-------------------------+
| Slot parity                 | smp_sym[4]              | selects the bitmap half |
+-----------------------------+-------------------------+-------------------------+
| Symbol                      | smp_sym[3:0]            | 0 to 13                 |
+-----------------------------+-------------------------+-------------------------+
| RB                          | smp_sc[12:4]            | 0 to 272                |
+-----------------------------+-------------------------+-------------------------+
| Subcarrier in the RB        | smp_sc[3:0]             | 0 to 11                 |
+-----------------------------+-------------------------+-------------------------+

The table address selects one of eight tables and a row.

+----------------+------------------------------------------+-----------------+--------------------+
| tbl_addr[10:8] | Table                                    | Row             | Data               |
+================+==========================================+=================+====================+
| 0              | Weight bank 0, single rows of TRP0       | precoding group | weight row         |
|                |                                          | RB / 2 (0 to    |                    |
|                |                                          | 136)            |                    |
+----------------+------------------------------------------+-----------------+--------------------+
| 1              | Weight bank 1, single rows of TRP1       | precoding group | weight row         |
+----------------+------------------------------------------+-----------------+--------------------+
| 2              | Weight bank 2, joint rows for the TRP0   | precoding group | weight row         |
|                | layer                                    |                 |                    |
+----------------+------------------------------------------+-----------------+--------------------+
| 3              | Weight bank 3, joint rows for the TRP1   | precoding group | weight row         |
|                | layer                                    |                 |                    |
+----------------+------------------------------------------+-----------------+--------------------+
| 4              | Bitmap of TRP0                           | {parity,        | tbl_data[63:0],    |
|                |                                          | symbol[3:0],    | bit j for RB 64    |
|                |                                          | RB[8:6]}        | RB[8:6] + j        |
+----------------+------------------------------------------+-----------------+--------------------+
| 5              | Bitmap of TRP1                           | same            | same               |
+----------------+------------------------------------------+-----------------+--------------------+
| 6, 7           | none                                     |                 | accepted and       |
|                |                                          |                 | dropped,           |
|                |                                          |                 | STATUS.table_range |
|                |                                          |                 | set                |
+----------------+------------------------------------------+-----------------+--------------------+

A weight row holds weight a (a = 0 to 3) with its real part in [20a+9 : 20a]
and its imaginary part in [20a+19 : 20a+10], both signed 10 bit, and the
unsigned 12-bit scale in [91:80]. Bits [127:92] are stored and ignored. The
arithmetic that the row drives is given in the Abancay-SDM specification,
sections 5 and 6. Every row that an element uses must have been loaded, because
the SRAM contents are not defined at power-up.

-----------------
4 LLR streams
-----------------

Each stream carries the codewords of one TRP, llr0 those of TRP0 and llr1 those
of TRP1. Its words come in order and each exactly once, and there is no order
between the two streams.

A codeword of N LLRs is a bit string of 6N bits in which LLR n occupies bits
[6n+5 : 6n], as a 6-bit two's complement value. Word j of the codeword is bits
[64j+63 : 64j] of that string, so stream bit 64j is bit 0 of llrN_data. A
codeword takes ceil(6N / 64) words. The bits after the last LLR in the last
word are 0, and llrN_last is high on that word only. The next codeword starts
on a new word. For example LLR 10 occupies codeword bits 60 to 65, so its low
four bits end word 0 and its high two bits start word 1.

Within a layer symbol the LLRs follow bit order b(0) to b(Qm-1), and b(0) is
the first LLR of the symbol in the codeword. The LLRs of a TRP's layer symbols
follow the order of capture. A codeword takes its length N and modulation order
Qm from CW_CFG of its TRP at its first layer symbol and ends with the symbol
that brings its count to N.

A codeword that is still open when the first layer symbol of its TRP arrives
with the other slot parity is closed. Its partial word is sent zero padded with
llrN_last high, or, if its bits ended exactly on a word boundary, one all-zero
word with llrN_last high is sent. STATUS.cw_closed_t is set, and the new symbol
starts a new codeword on the next word. The closing word is written at the
write edge of the symbol that closes the codeword.

------------------
5 Registers
------------------

The registers are 32 bits wide and live in the clk domain. cfg_addr carries
the register number, not a byte address. Every field is listed below, and bits
not listed are reserved.

+--------+----------+---------+-------------+-------+----------------------------------------------+
| Number | Register | Bits    | Field       | Reset | Meaning                                      |
+========+==========+=========+=============+=======+==============================================+
| 0x00   | CTRL     | [0]     | trp0_enable | 0     | TRP0 elements can be scheduled               |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [1]     | trp1_enable | 0     | TRP1 elements can be scheduled               |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x01   | STATUS   | [0]     | tag_range   | 0     | An element had a tag out of range            |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [1]     | table_range | 0     | A load went to table 6 or 7                  |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [2]     | cw_reject_0 | 0     | A CW_CFG0 write was rejected                 |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [3]     | cw_reject_1 | 0     | A CW_CFG1 write was rejected                 |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [4]     | cw_closed_0 | 0     | An open TRP0 codeword was closed by a slot   |
|        |          |         |             |       | change                                       |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [5]     | cw_closed_1 | 0     | An open TRP1 codeword was closed by a slot   |
|        |          |         |             |       | change                                       |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x02   | CSI0     | [13:0]  | symbol      | 0     | Bit s masks symbol s                         |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [15:14] | exempt      | 0     | Bit 14 + t set: the pattern does not mask    |
|        |          |         |             |       | the elements of TRP t                        |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [27:16] | re          | 0     | Bit k masks subcarrier k of every RB         |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x03   | CSI1     |         |             |       | Same fields as CSI0                          |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x10   | CW_CFG0  | [18:0]  | length      | 64    | Codeword length of TRP0 in LLRs              |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [21:20] | modulation  | 0     | 0 QPSK (Qm 2), 1 16QAM (Qm 4), 2 64QAM (Qm   |
|        |          |         |             |       | 6), 3 256QAM (Qm 8)                          |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x11   | DMRS0    | [13:0]  | symbol      | 0     | Bit s: DMRS of TRP0 on symbol s              |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [27:16] | re          | 0     | Bit k: DMRS of TRP0 on subcarrier k          |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x12   | PTRS0    | [13:0]  | symbol      | 0     | Bit s: PTRS of TRP0 on symbol s              |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [19:16] | re          | 0     | Subcarrier of the PTRS RE, 0 to 11 (a larger |
|        |          |         |             |       | value matches none)                          |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [21:20] | period      | 0     | PTRS on every 2^period RBs                   |
+--------+----------+---------+-------------+-------+----------------------------------------------+
|        |          | [26:24] | offset      | 0     | PTRS on the RBs r with r mod 2^period =      |
|        |          |         |             |       | offset mod 2^period                          |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x18   | CW_CFG1  |         |             |       | Same fields as CW_CFG0, for TRP1             |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x19   | DMRS1    |         |             |       | Same fields as DMRS0, for TRP1               |
+--------+----------+---------+-------------+-------+----------------------------------------------+
| 0x1A   | PTRS1    |         |             |       | Same fields as PTRS0, for TRP1               |
+--------+----------+---------+-------------+-------+----------------------------------------------+

The access rules are these:

- A read returns every field's current value. Reserved bits read 0 and ignore
  writes. Software must write 0 to reserved bits, because a later release can
  give them a function.
- An unmapped register number reads 0 and ignores writes, and sets no status
  bit.
- STATUS bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves
  it. When hardware sets a bit in the same cycle as a write clears it, the set
  wins.
- A CW_CFG write is accepted only if its length is at least 64 and a multiple
  of its Qm. A rejected write leaves the whole register unchanged and sets
  STATUS.cw_reject_t.
- A sticky bit is set within 10 clk cycles of the capture of the element or
  the acceptance of the load that caused it. A rejected CW_CFG write sets its
  bit before cfg_ack rises.

An element is unmasked for TRP t unless DMRS_t, PTRS_t, or a CSI pattern
whose exempt bit for TRP t is clear masks its symbol and subcarrier, and it is
scheduled for TRP t when CTRL enables TRP t, the TRP's bitmap bit is set and
it is unmasked. The full classification is in the Abancay-SDM specification,
section 4.

The exempt field is new in release 1.2. In release 1.1, bits 15 and 14 of
CSI0 and CSI1 are reserved, and every CSI pattern masks the elements of both
TRPs, which is the behaviour with both fields 0. Release 1.1 software that
wrote ones to those bits now exempts patterns, and must write 0 there to keep
its behaviour.

--------------------------------
6 Timing of effects and order
--------------------------------

A register write is applied in the clk domain before cfg_ack rises. It takes
effect for every element captured after cfg_ack has risen. An element captured
while the request is outstanding may see the old or the new value, so the
order is free there. All fields of one register change at the same clk edge,
so an element never sees a mix of old and new fields of one register. The
exempt field of CSI0 and CSI1 changes at the same edge as the symbol and RE
fields of its register. Masks and enables may be changed in mid-slot with that
effect. A CW_CFG write takes
effect at the next codeword start of its TRP.

The outcome wherever two requests can meet on one address or resource is given
below.

+---------------------------+----------------------------------------------------------------------+
| Case                      | Outcome                                                              |
+===========================+======================================================================+
| Register write against    | Elements captured after cfg_ack rises use the new value. The order   |
| elements in flight        | is free for elements captured while the request is outstanding       |
+---------------------------+----------------------------------------------------------------------+
| CW_CFG write while a      | The open codeword keeps its N and Qm. The next codeword of that TRP  |
| codeword is open          | takes the new pair                                                   |
+---------------------------+----------------------------------------------------------------------+
| Hardware set against a    | The set wins and the bit stays 1                                     |
| W1C clear of the same     |                                                                      |
| STATUS bit in one cycle   |                                                                      |
+---------------------------+----------------------------------------------------------------------+
| Register read against a   | The read returns STATUS as it was at the clk edge at which the read  |
| status event              | was served                                                           |
+---------------------------+----------------------------------------------------------------------+
| Table load against        | The order is free from the load's acceptance until it is written.    |
| elements that use the     | Every element captured after tbl_ready has risen again sees the new  |
| same row                  | row                                                                  |
+---------------------------+----------------------------------------------------------------------+
| Bitmap load against       | Captures win. The load is written at an edge at which smp_valid is   |
| captures on the same      | low or smp_ready is held low by a cause other than an overlapped     |
| bitmap                    | element. After it has waited 8 cycles, smp_ready is low for one      |
|                           | cycle and the load is written then                                   |
+---------------------------+----------------------------------------------------------------------+
| Weight load against       | Reads win. The load is written at an edge at which the bank is not   |
| elements that read the    | read. After it has waited 8 cycles it forces a one-cycle input gap   |
| same bank                 | in the same way                                                      |
+---------------------------+----------------------------------------------------------------------+
| Two loads to the same row | They are written in the order of acceptance, and the later one stays |
+---------------------------+----------------------------------------------------------------------+
| Ring writer against ring  | The writer wins. The reader drains the backlog in the cycles that    |
| reader on one bank        | the writer leaves free, and words still leave in order               |
+---------------------------+----------------------------------------------------------------------+
| Words of llr0 against     | The streams are independent. A stall on either stream holds the      |
| words of llr1             | shared sample port                                                   |
+---------------------------+----------------------------------------------------------------------+

Loads for the next slot should go to the other parity half of the bitmaps, or
wait for the gap between slots, so that no element meets them.

-------------------------------------
7 Flow control and output stall
-------------------------------------

Each TRP has a ring of 512 words and a four-word output queue. A completed word
goes straight into the queue when the ring holds no older word and the queue
has room, and otherwise waits in the ring. Queue room is counted before the
edge, so a word taken at an edge makes no room for a word completed at the same
edge, and that word waits in the ring. llrN_valid is high while the queue holds
a word.

smp_ready falls, one cycle after the cause, in these cases:

- Either ring has fewer than 32 free words. A ring's words count as used from
  the oldest word not yet moved to the queue up to and including the word that
  the next layer symbol fills, even while it holds no bits. A layer symbol's
  words count as used from the second clk edge before their write edge. Input
  resumes once 32 words are free again.
- Drain hold. A TRP's backlog is the completed words in its ring that have not
  entered the queue. Drain hold starts when a TRP's backlog after a clk edge is
  4 or more words and its llrN_ready is high in the cycle that follows.
  smp_ready stays low until that backlog is 0.
- A table load has waited 8 cycles. smp_ready is then low for one cycle.

So a receiver that holds llrN_ready low can fill the ring up to the 32-word
reserve, after which the input stops. Once it takes words again the input
stays stopped until the backlog has drained, and full rate returns.

------------------
8 Resets
------------------

Each reset input is asynchronous and active low. It takes effect two edges of
its own clock after it falls and ends two edges after it rises. It must stay
low for at least 3 cycles of its own clock, with that clock running. While a
domain is in reset, no port of that domain accepts a transfer. The outcome of
a clk reset alone is given below.

+---------------+---------------------+------------------------------------------------------------+
| Signal or     | During the clk      | After the clk reset                                        |
| state         | reset               |                                                            |
+===============+=====================+============================================================+
| smp_ready,    | 0                   | high from the edge at which the reset ends, the second clk |
| tbl_ready     |                     | edge after rst_n rises, unless another cause holds them    |
|               |                     | low. An element or load offered in the first cycle that    |
|               |                     | they are high is accepted normally                         |
+---------------+---------------------+------------------------------------------------------------+
| llr0_valid,   | 0                   | Words that were queued, in the ring or in flight are       |
| llr1_valid    |                     | discarded. An open codeword is dropped without a last      |
|               |                     | word, and each stream starts with a new codeword           |
+---------------+---------------------+------------------------------------------------------------+
| Pipeline,     | emptied             | Elements captured before the reset produce no output       |
| rings, queues |                     |                                                            |
+---------------+---------------------+------------------------------------------------------------+
| Registers     | defaults            | STATUS is 0, CW_CFG holds length 64 and QPSK               |
+---------------+---------------------+------------------------------------------------------------+
| Held table    | dropped if not yet  | The row holds its old or its new contents. A load is known |
| load          | written             | to be written once tbl_ready has risen again after it      |
+---------------+---------------------+------------------------------------------------------------+
| SRAM contents | kept                | Weight and bitmap rows need no reload                      |
+---------------+---------------------+------------------------------------------------------------+
| cfg_ack       | driven low by the   | An access served before the reset took effect can still be |
|               | bridge within six   | acknowledged within those six edges, even after a short    |
|               | cfg_clk edges of    | reset has ended. A write so acknowledged is undone by the  |
|               | the clk reset       | reset. cfg_ack then stays low until a request is served    |
|               | taking effect, even | afresh                                                     |
|               | while cfg_req is    |                                                            |
|               | high                |                                                            |
+---------------+---------------------+------------------------------------------------------------+
| Register      | not served          | Served again only after the cfg side has held cfg_ack low  |
| requests      |                     | for at least two cfg_clk cycles and confirmed it to the    |
|               |                     | clk side. A request still high at that point is served     |
|               |                     | again, and its acknowledge rises only if cfg_req is still  |
|               |                     | high then. When the clk reset acts while cfg_clk is in     |
|               |                     | reset too, the first acknowledge comes no earlier than ten |
|               |                     | cfg_clk edges after the cfg_clk reset ends, the steps of   |
|               |                     | that handshake                                             |
+---------------+---------------------+------------------------------------------------------------+

A write that was served before a clk reset is undone by the reset, and is
applied again if its request is still high. A read that is served again
returns the value after the reset.

The outcome of a cfg_clk reset alone is given below.

+------------------+------------------------------------------+------------------------------------+
| Signal or state  | During the cfg_clk reset                 | After the cfg_clk reset            |
+==================+==========================================+====================================+
| cfg_ack          | 0                                        | rises only for a request served    |
|                  |                                          | after the reset                    |
+------------------+------------------------------------------+------------------------------------+
| cfg_rdata        | not defined                              | valid again while cfg_ack is high  |
|                  |                                          | after a read                       |
+------------------+------------------------------------------+------------------------------------+
| Request register | cleared, so the clk side sees no request | follows cfg_req again              |
+------------------+------------------------------------------+------------------------------------+
| Register         | The clk side serves nothing while it     | A request still high when the      |
| requests         | sees the cfg_clk reset. A write served   | reset ends is served again, and    |
|                  | before that stands, and one not yet      | its acknowledge rises only if      |
|                  | served is not performed                  | cfg_req is still high then         |
+------------------+------------------------------------------+------------------------------------+
| clk domain       | unaffected. Registers, pipeline, tables  |                                    |
|                  | and every clk port go on                 |                                    |
+------------------+------------------------------------------+------------------------------------+

A write is idempotent, so serving it again leaves the same register value. A
repeated STATUS write can also clear a bit that was set between the two
serves. A register request raised in the first cfg_clk cycle after a cfg_clk
reset ends is served normally. After a clk reset it is served once the reset
handshake between the domains has completed, and cfg_ack then rises as usual.
When both domains are reset, each outcome above applies, and the bridge serves
again once both resets have ended and the handshake has completed.

--------------------
9 Illegal inputs
--------------------

Every illegal input has the defined outcome below.

+----------------------------------------+-------------------------------------------+-------------+
| Input                                  | Outcome                                   | STATUS bit  |
+========================================+===========================================+=============+
| Tag with RB above 272, subcarrier      | Element accepted and retired as           | tag_range   |
| above 11 or symbol above 13            | unscheduled. It takes its input cycle and |             |
|                                        | gives no output                           |             |
+----------------------------------------+-------------------------------------------+-------------+
| Load to table 6 or 7                   | Accepted and dropped                      | table_range |
+----------------------------------------+-------------------------------------------+-------------+
| Unmapped register number               | Reads 0, write ignored                    | none        |
+----------------------------------------+-------------------------------------------+-------------+
| Reserved register bits (software must  | Read 0, writes ignored                    | none        |
| write 0)                               |                                           |             |
+----------------------------------------+-------------------------------------------+-------------+
| CW_CFG write with length below 64 or   | Rejected, register unchanged              | cw_reject_t |
| not a multiple of Qm                   |                                           |             |
+----------------------------------------+-------------------------------------------+-------------+
| CW_CFG change while a codeword is open | Applies from the next codeword of that    | none        |
|                                        | TRP                                       |             |
+----------------------------------------+-------------------------------------------+-------------+
| Slot change with an open codeword      | Codeword closed, partial word (or one     | cw_closed_t |
|                                        | all-zero word) sent as last, new codeword |             |
|                                        | on the next word                          |             |
+----------------------------------------+-------------------------------------------+-------------+
| PTRS RE field above 11                 | Matches no subcarrier                     | none        |
+----------------------------------------+-------------------------------------------+-------------+

Some inputs are outside the specification and have no defined outcome: a
change of cfg_write, cfg_addr or cfg_wdata while cfg_req is high, a new
request before cfg_ack has fallen, a reset pulse shorter than 3 cycles, and
an element that uses a table row that was never loaded.

