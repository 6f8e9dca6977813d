=======================
ROTANEV-CSE interface
=======================

The block sits between the interposer PHY and the host side of one DDR5
subchannel. It receives every burst of the subchannel on two read lanes and the
PHY's decoded commands on a command port, sends every burst on over two
transmit lanes, and reports outcome records on a valid/ready port. Software
controls it through a request/acknowledge register port on its own clock. This
document gives everything that is seen at the ports and registers. The design
behind it is described in *ROTANEV-CSE specification*.

Ports
=====

Input and output delays of the command, record and register ports count from the
mean clock arrival at the port registers. The read and transmit lanes are timed
against their clock pins.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 13 57

   * - Name
     - Dir
     - Width
     - Clock
     - Timing and use
   * - core_clk
     - in
     - 1
     - 
     - 1.0 GHz (100 MHz in scan shift), reference clock
   * - core_rst_n
     - in
     - 1
     - async
     - active low, asserted asynchronously, released through a synchroniser
   * - rx_clk0, rx_clk1
     - in
     - 1
     - 
     - 1.0 GHz, both edges, forwarded with read lane 0 and 1, mesochronous to core_clk
   * - rx_data0, rx_data1
     - in
     - 80
     - rx_clkL, both edges
     - center-aligned, valid from 170 ps before to 170 ps after every edge at the pins
   * - tx_clk0, tx_clk1
     - out
     - 1
     - 
     - forwarded clock of transmit lane 0 and 1, in phase with core_clk, high in the
       first half of each cycle
   * - tx_data0, tx_data1
     - out
     - 80
     - tx_clkL, both edges
     - edge-aligned, every pin switches within ±40 ps of its tx_clk edge
   * - cmd_valid
     - in
     - 1
     - core_clk
     - input delay 400 ps, a command record is present
   * - cmd_data
     - in
     - 56
     - core_clk
     - input delay 400 ps, command record
   * - rec_valid
     - out
     - 1
     - core_clk
     - output delay 500 ps, an outcome record is offered
   * - rec_data
     - out
     - 64
     - core_clk
     - output delay 500 ps, outcome record
   * - rec_ready
     - in
     - 1
     - core_clk
     - input delay 500 ps, the receiver takes the record
   * - cfg_clk
     - in
     - 1
     - 
     - 200 MHz (100 MHz in scan shift), asynchronous to all other clocks
   * - cfg_rst_n
     - in
     - 1
     - async
     - active low, resets the cfg side of the register bridge only
   * - cfg_req, cfg_write
     - in
     - 1
     - cfg_clk
     - input delay 2.5 ns, request and its direction (1 = write)
   * - cfg_addr
     - in
     - 12
     - cfg_clk
     - input delay 2.5 ns, word address
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - input delay 2.5 ns, write data
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - output delay 2.5 ns, read data, valid while cfg_ack is high
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - output delay 2.5 ns, one-cycle acknowledge
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable, low in functional mode
   * - test_mode
     - in
     - 1
     - 
     - high in test, makes every reset synchroniser pass its reset input through,
       low in functional mode
   * - scan_in
     - in
     - 16
     - chain clock
     - shift mode, input delay 400 ps, chain inputs (connected at stitching)
   * - scan_out
     - out
     - 16
     - chain clock
     - shift mode, output delay 400 ps, chain outputs (tied low before stitching)

The clock of each scan chain is listed in *ROTANEV-CSE specification*, section
Scan and test.

In scan shift every clock runs at 100 MHz. The lane pins (rx_data, tx_data) are
then driven and strobed like the scan pins, with 400 ps of input or output delay
from the mean arrival of their lane's clock, and their pin windows apply in
functional mode only. The command, record and register ports keep their
functional budgets in shift mode.

Lanes
=====

Bit order
---------

Each read lane carries five devices. For lane L, device i of the lane (device
5L + i), DQ q and b from 0 to 3:

* ``rx_dataL[16*i + 4*b + q]`` carries beat b of the half on the rising edge and
  beat 4 + b on the falling edge that follows.

One rx_clk cycle therefore carries one half-burst of eight beats for five
devices. Half A (beats 0 to 7 of the burst) takes one rx_clk cycle and half B
(beats 8 to 15) the next. The transmit lanes use the same order on tx_dataL
and tx_clkL. The capture registers (CAPTURE0, CAPTURE1) hold a lane word of 160
bits, with the rising-edge pins at bits [79:0] and the falling-edge pins at bits
[159:80].

Forwarding
----------

Every lane word is forwarded, burst or idle, and the lanes never stop. Beats 0
to 3 of a half leave on a rising edge of tx_clk and beats 4 to 7 on the falling
edge that follows. The data is the received data XOR the injection mask, which
is zero except for reads that match an enabled fault descriptor while
CTRL.inject_en is set. Read lane to transmit lane takes at most 9 core_clk
cycles, pin to pin, over a full cycle of drift either way, provided that
training leaves both trims at 2 or less. It is derived in *ROTANEV-CSE
specification*, section Latency budget.

PHY obligations
---------------

The block relies on the following, which the PHY must guarantee.

1. Every burst is aligned to a lane word. Half A fills exactly one rx_clk cycle,
   beats 0 to 3 on its rising edge and beats 4 to 7 on its falling edge, and
   half B fills the next rx_clk cycle, on both lanes.
2. For every read, half A arrives on the lanes a constant time after its command
   record is presented on cmd_data, the same for every read whatever the CK
   phase at which the DDR5 command was issued. The same holds for writes, with
   a constant that may differ from that of reads. The PHY absorbs the CK phase
   of the command and the read and write latencies of the module, so that this
   time stays the same for every command of one kind between resets.
3. Each rx_clk runs continuously at the core_clk frequency, including while the
   block is in reset, and drifts against core_clk by at most one core_clk cycle
   either way after a lane is started.
4. The two lanes carry the halves of one burst at most two lane words apart as
   seen after capture, so that training can align them with trims of 2 or
   less.

Command record
==============

A command record is taken at every rising edge of core_clk at which cmd_valid is
high. Only reads and writes start bursts. Every other opcode is ignored, and
cmd_data is ignored while cmd_valid is low.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Use
   * - opcode
     - [3:0]
     - 4'h1 read, 4'h2 write, others ignored
   * - rank
     - [6:4]
     - part of the region code
   * - bank group
     - [9:7]
     - part of the region code
   * - bank
     - [11:10]
     - part of the region code
   * - row
     - [29:12]
     - descriptor match, window hit, row[0] is line address bit 7
   * - column
     - [40:30]
     - column[10:4] is line address bits 6 to 0, column[3:0] is ignored
   * - tag
     - [55:41]
     - host tag, copied into the outcome records

The region code is {rank, bank group, bank}, that is {cmd_data[6:4],
cmd_data[9:7], cmd_data[11:10]}, with rank in bits [7:5] and bank in bits
[1:0]. The same 8-bit code appears in WIN_BASE, MT_REGION, DESC_STAGE0 bits
[25:18] and the outcome records. The line address of a burst is {row[0], column[10:4]}.

RD_LATENCY is the number of core_clk cycles from the edge at which a read
command is taken to the cycle in which its half A leaves the lane FIFOs, and
WR_LATENCY is the same for writes. Both include the PHY's command-to-data time
and the lane residence, and both are set by training. The block keeps no
open-row state.

Outcome records
===============

A record is offered with rec_valid high and is taken at a rising edge of
core_clk at which rec_valid and rec_ready are both high. A record is offered from
the third core_clk edge after the one at which it is complete, or from the edge at
which the record before it is taken, whichever is later. While rec_valid is high
and the record has not been taken, rec_data is stable. Records are offered in
the order of their bursts' slots, and a new record can be offered in the cycle
after one is taken. While rec_valid is low, rec_data holds the last record
taken, or zero if no record has been offered since core reset.

.. list-table:: Read record (type 2'b01)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:62]
     - type, 2'b01
   * - [61:47]
     - tag of the read command
   * - [46:39]
     - region code
   * - [38:23]
     - class of codewords 7 to 0, two bits each, codeword k at [24+2k:23+2k].
       Codewords 0 to 3 are beat pairs of half A and 4 to 7 of half B.
       0 clean, 1 corrected, 2 uncorrectable, 3 miscorrected
   * - [22:15]
     - module error of codewords 7 to 0, codeword k at bit 15 + k
   * - [14:5]
     - marks in force for the burst, device d at bit 5 + d
   * - [4:0]
     - lowest index of a descriptor that matched the read, 5'h1F if none

A read record is built for a read burst when CTRL.rec_read_en is set and the
read matched any descriptor, or any codeword is not clean, or any codeword
carries a module error. A match counts whether or not CTRL.inject_en is set.

.. list-table:: Write record (type 2'b10)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:62]
     - type, 2'b10
   * - [61:47]
     - tag of the write command
   * - [46:39]
     - region code
   * - [38]
     - 0
   * - [37:36]
     - write class, 0 scrub, 1 sparing, 2 poison, 3 mismatch
   * - [35:28]
     - line address
   * - [27:20]
     - devices 0 to 7 whose data differ from the line, device d at bit 20 + d
   * - [19:0]
     - 0

A write record is built for every checked write when CTRL.rec_write_en is set.
The classes and the conditions under which a write is checked are defined in
*ROTANEV-CSE specification*, section Write checker.

Register port
=============

cfg_addr is a word address. A transfer starts at a rising edge of cfg_clk at
which cfg_req is high, the bridge is idle, and neither the bridge nor the core
is in reset. cfg_write, cfg_addr and cfg_wdata are sampled at that edge and must
be held stable while cfg_req is high. When the transfer is done, cfg_ack is high
for exactly one cfg_clk cycle, and cfg_rdata holds the read data in that cycle
(zero for a write). A write has taken effect in the core before its cfg_ack.

The host may keep cfg_req high in the cycle after the cfg_ack cycle, and lowers
it in the cycle after that unless it presents the next transfer. The bridge does not
sample cfg_req again until at least two cfg_clk cycles after cfg_ack, so the
next transfer can be presented at once and waits until the bridge is idle.
While the core is out of reset, a transfer completes within 16 cfg_clk cycles.
Transfers are carried out one at a time and in order.

Registers
=========

Unmapped addresses read as zero and ignore writes, and are acknowledged like any
other. Reserved bits read as zero. All reset values are those after core reset.

.. list-table::
   :header-rows: 1
   :widths: 11 15 9 65

   * - Address
     - Name
     - Access
     - Fields (reset value) and side effects
   * - 0x000
     - ID
     - RO
     - [31:0] 0x4353_4501
   * - 0x001
     - CONFIG
     - RO
     - [4:0] FAULT_DESCRIPTORS (10 as built)
   * - 0x002
     - CTRL
     - RW
     - [0] inject_en, [1] check_en, [2] rec_read_en, [3] rec_write_en (all 0)
   * - 0x003
     - LANE_CTRL
     - RW
     - [0] restart0, [1] restart1, [5:4] trim0, [7:6] trim1 (all 0). A restart bit holds
       its lane in reset while it is 1. A trim adds whole cycles of residence to its lane
   * - 0x004
     - LANE_STATUS
     - RO, W1C
     - [0] overflow0, [1] underflow0, [2] overflow1, [3] underflow1 (0), sticky, cleared by
       writing 1, an event in the clearing cycle stays set. overflow and underflow are set
       once for each crossing of the band's edge outward. A lane start sets neither, and a
       restart leaves both as they are. [8] running0, [9] running1 (0), read only, set
       while the lane's read pointer runs
   * - 0x005
     - RD_LATENCY
     - RW
     - [5:0] read latency in core_clk cycles (16). Values below 4 act as 4 and read back as
       written
   * - 0x006
     - WR_LATENCY
     - RW
     - [5:0] write latency in core_clk cycles (16), as RD_LATENCY
   * - 0x007
     - THRESHOLD
     - RW
     - [4:0] correction count at which a device is marked (8). 0 never marks
   * - 0x008
     - WIN_BASE
     - RW
     - [16:0] window row[17:1], [24:17] window region code (0). Every write clears every
       line valid bit and cancels the window hit of every burst queued or in flight, even if
       the value is unchanged
   * - 0x009
     - POISON
     - RW
     - [31:0] poison beat word (0)
   * - 0x00A
     - SPARE
     - RW
     - [3:0] device being spared (0)
   * - 0x00B
     - TRAIN
     - RW
     - [0] arm (0). Cleared by the block when the capture is taken. A write in the cycle of
       the capture wins
   * - 0x00C
     - EVENTS
     - RO, clear
     - [15:0] collisions, [31:16] queue overflows (0), both saturating at 0xFFFF. Any write
       clears both, and an event in the clearing cycle counts one
   * - 0x010 to 0x014
     - CAPTURE0
     - RO
     - word k holds bits [32k+31:32k] of lane 0's capture register (0)
   * - 0x018 to 0x01C
     - CAPTURE1
     - RO
     - as CAPTURE0, lane 1
   * - 0x020
     - LOG_DROPS
     - RO, clear
     - [15:0] records dropped because the log was full (0), saturating at 0xFFFF. Any write
       clears it, and a drop in the clearing cycle counts one
   * - 0x021
     - LOG_LEVEL
     - RO
     - [6:0] records held, 0 to 64, including the one offered on rec_data (0). A record
       counts from the edge after the one at which it is complete until it is taken
   * - 0x030
     - MT_REGION
     - RW
     - [7:0] region code of the mark table entry for MT_CMD (0)
   * - 0x031
     - MT_COUNTS0
     - RW
     - [29:0] counts of devices 0 to 5, device d at [5d+4:5d] (0)
   * - 0x032
     - MT_COUNTS1
     - RW
     - [19:0] counts of devices 6 to 9, device d at [5(d-6)+4:5(d-6)] (0)
   * - 0x033
     - MT_MARKS
     - RW
     - [9:0] marks, device d at bit d (0). A write keeps only the two lowest-numbered bits
       that are set
   * - 0x034
     - MT_CMD
     - WO
     - [0] read: load MT_COUNTS0, MT_COUNTS1 and MT_MARKS from entry MT_REGION.
       [1] write: write the entry from them. With both bits set the write is done first.
       cfg_ack follows when the operation is complete
   * - 0x038
     - SH_ADDR
     - RW
     - [7:0] line, [10:8] shadow macro (0)
   * - 0x039
     - SH_CMD
     - WO
     - [0] read: load SH_DATA_LO and SH_DATA_HI from word SH_ADDR of the macro. cfg_ack
       follows when the data is loaded
   * - 0x03A
     - SH_DATA_LO
     - RO
     - [31:0] bits [31:0] of the macro word (0)
   * - 0x03B
     - SH_DATA_HI
     - RO
     - [31:0] bits [63:32] of the macro word (0)
   * - 0x03C
     - SH_VALID
     - RO
     - [0] valid bit of line SH_ADDR[7:0]
   * - 0x040
     - DESC_STAGE0
     - RW
     - word 0 of a descriptor, fields in `Fault descriptors`_ (0). Reads back as written,
       once included, with bits 29 to 27 reading as zero. Keeps its value until written
       again or core reset
   * - 0x041
     - DESC_STAGE1
     - RW
     - word 1 of a descriptor, fields in `Fault descriptors`_ (0). Keeps its value until
       written again or core reset
   * - 0x042
     - DESC_COMMIT
     - WO
     - [4:0] index. Copies both staging words into descriptor index at once. cfg_ack
       follows the copy. An index of FAULT_DESCRIPTORS or more is ignored
   * - 0x100 + 2n
     - DESC_n word 0
     - RO
     - descriptor n in the layout of DESC_STAGE0 (0), zero for n ≥ FAULT_DESCRIPTORS.
       enable reads 0 once a one-shot descriptor has fired, the same as for one
       committed with enable clear
   * - 0x101 + 2n
     - DESC_n word 1
     - RO
     - descriptor n in the layout of DESC_STAGE1 (0), zero for n ≥ FAULT_DESCRIPTORS

The shadow macro words are laid out as in *ROTANEV-CSE specification*, section
Write checker. A read of MT_CMD, SH_CMD or DESC_COMMIT returns zero.

Fault descriptors
=================

Each descriptor has two words. Software writes them into DESC_STAGE0 and
DESC_STAGE1 and then writes the descriptor's index to DESC_COMMIT, which copies
both words into the descriptor at one core_clk edge, the commit edge. The
commit edge lies between the register request and its cfg_ack. DESC_n word 0
and word 1 read the descriptor back in the same layout. The staging words keep
their contents until they are written again or core reset clears them, so a
second commit after a write of DESC_STAGE1 alone copies the same word 0, once
included.

.. list-table:: Word 0 (DESC_STAGE0, DESC_n word 0)
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Use
   * - [17:0]
     - row
     - compared with the command's row unless row_any is set
   * - [19:18]
     - bank
     - compared with the command's bank
   * - [22:20]
     - bank group
     - compared with the command's bank group
   * - [25:23]
     - rank
     - compared with the command's rank
   * - [26]
     - once
     - the descriptor is a one-shot descriptor
   * - [29:27]
     - reserved
     - read as zero
   * - [30]
     - row_any
     - every row of the region matches
   * - [31]
     - enable
     - the descriptor matches reads. The block clears it when a one-shot
       descriptor fires

.. list-table:: Word 1 (DESC_STAGE1, DESC_n word 1)
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Use
   * - [15:0]
     - beat_mask
     - bit k selects beat k of the burst
   * - [19:16]
     - dq_mask
     - bit q selects DQ q of the device
   * - [23:20]
     - device
     - 0 to 9. Values 10 to 15 corrupt nothing
   * - [31:24]
     - reserved
     - read as zero

A read command matches a descriptor when its enable is set, its rank, bank
group and bank equal those of the command, and row_any is set or its row
equals the command's row. Writes match no descriptor. The match is made when
the command is taken, against the descriptor as it stands at that edge, and
it stays with the burst. Each matching descriptor sets the DQs of dq_mask of its
device on every beat whose beat_mask bit is set, and the injection mask is the
OR over all matching descriptors. A half is corrupted by that mask only while
CTRL.inject_en is set, which is sampled for each half. A read taken at the
commit edge or after it is matched against the new contents.

A descriptor committed with once and enable set is a one-shot descriptor. It
matches exactly one read command, the first read taken at or after its commit
edge that it matches and that is kept (not dropped under the rules of `Bursts
that meet on the lanes`_). Its enable is clear from the next core_clk edge on,
so word 0 then reads enable 0 with once still 1, and no later command matches
it until it is committed again. The burst of that read is corrupted while
CTRL.inject_en is set and reported while CTRL.rec_read_en is set and the log
has room, like that of any matched read, unless the same index is committed
again before its half A starts. Word 0 of a descriptor committed with once set
and enable clear reads the same as that of a one-shot descriptor that has
fired, so software that needs to tell them apart keeps its own record of what
it committed. A descriptor committed with once set
and enable clear matches nothing. Releases 1.0 to 1.2 have no one-shot
descriptors, and there bit 26 reads as zero; release 1.3 has them. Software finds out
whether a block has them by writing DESC_STAGE0 with once set and reading it
back, because a block without them reads bit 26 as zero.

Order rules
===========

These rules give the outcome wherever two requests can meet on one address or
resource. A rule stated at the ports refers to the edge at which a command is
taken and to the cfg_ack of a register write. A command taken after that
cfg_ack always sees the write. For a command taken before it, the rule says
whether the outcome is fixed or free.

Bursts that meet on the lanes
-----------------------------

A burst occupies the two core_clk cycles of its halves. Each command is
scheduled when it is taken, against the bursts already scheduled.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - New command
     - Outcome
   * - read overlapping a scheduled read, or falling before it
     - the new read is dropped
   * - write overlapping a scheduled write, or falling before it
     - the new write is dropped
   * - write overlapping a scheduled read
     - the new write is dropped
   * - read overlapping one or two scheduled writes
     - the read is kept and the writes are dropped
   * - any command whose queue holds 32 contexts
     - the command is dropped

A dropped burst is still forwarded on the lanes, unchanged, but is not injected,
decoded, counted, captured, checked or logged. EVENTS.collisions counts every
command dropped under the first three rows of the table, for overlap or for
falling before, and every read that displaces writes. EVENTS.queue overflows
counts every command dropped for a full queue. A read that meets a scheduled
read and scheduled writes is dropped under the first row, and the writes stay
scheduled. A command can fall before an earlier one of the same kind only after
RD_LATENCY or WR_LATENCY has been lowered.

Configuration writes and bursts in flight
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Write
     - Outcome for bursts taken before the cfg_ack
   * - RD_LATENCY, WR_LATENCY
     - Scheduled bursts keep their slots. A command taken at or after the core edge that
       writes the register uses the new value, which may make it meet a scheduled burst
       under the rules above
   * - DESC_COMMIT
     - A read whose half A has already started finishes with the old contents. A read taken
       but not yet started is not corrupted by that descriptor at all and reports no match
       with it. A read taken at the commit edge or after is matched against the new
       contents. Writes to the staging registers alone change nothing. Commits meeting a
       one-shot descriptor are given under `One-shot descriptors and reads`_
   * - WIN_BASE
     - Every burst taken before the write loses its window hit, so no read captures into the
       window and no write is checked. Every line becomes invalid. Commands taken after the
       write compare with the new base
   * - THRESHOLD
     - A burst's update uses the value in force during its half B's decision, so a burst in
       flight uses the old or the new value
   * - CTRL
     - inject_en is sampled for each half, so a burst in flight may be corrupted in one half
       only. check_en is sampled for each write half, and a write that sees it set in one
       half only gives no result. rec_read_en and rec_write_en apply when the record is built
   * - POISON, SPARE
     - apply when the write's class is decided, free for writes in flight
   * - TRAIN
     - the first read whose half A reaches the slot after arm is set is captured. A read in
       flight may be the one captured
   * - LANE_CTRL trims
     - A LANE_CTRL write that takes effect at core_clk edge W acts on the lane's C0 word
       from edge W + 2. There a new trim repeats or skips lane words, and a set restart bit
       zeroes the word. Trims are changed only during training

One-shot descriptors and reads
------------------------------

Edge E is the edge at which a read that the one-shot descriptor matches is
taken, and K is the commit edge of a DESC_COMMIT to the same index.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - reads that it matches taken at E and E + 1, both to the same row
     - If the read at E is kept, it fires the descriptor and the read at E + 1 is not
       matched by it. If the read at E is dropped, the descriptor stays armed and the read
       at E + 1 fires it if it is kept. With one RD_LATENCY a kept read at E always makes
       the read at E + 1 collide, so both are kept only if RD_LATENCY is raised between them
   * - a read that it matches is dropped for overlap or for a full queue
     - The descriptor does not fire and stays armed for the next read that it matches and
       that is kept. The dropped read is counted in EVENTS as any other. A drop for a full
       queue cannot occur, because at most 31 of the 32 contexts of one direction are ever
       in use (*ROTANEV-CSE specification*, section Queue depth)
   * - a one-shot and a plain descriptor match one read
     - Both match. The burst is corrupted by both, and its record gives the lower index.
       The one-shot descriptor fires and the plain one stays enabled for later reads
   * - two one-shot descriptors match one read
     - Both fire on that read
   * - CTRL.inject_en clear for the burst that fires it
     - The descriptor fires, the burst is not corrupted, and its record reports the match
   * - commit of the same index with E before K - 1
     - The read fires the old one-shot, and the commit loads the new contents as written.
       The read is then not corrupted by the descriptor and reports no match with it,
       unless its half A had started before the commit, in which case it finishes with
       the old contents
   * - commit of the same index with E = K - 1, where the self-clear and the commit fall
       on one edge
     - The commit wins. The descriptor holds the new contents with enable as written, and
       the read is not corrupted by the descriptor and reports no match with it
   * - commit of the same index with E at K or after
     - The read is matched against the new contents, and fires them if they are a one-shot
       descriptor
   * - a read that it matches taken while a DESC_COMMIT of the same index is open, from
       the register request to cfg_ack
     - Either the read is taken before K, so it uses up the old one-shot, is not corrupted
       by the descriptor and reports no match with it, and the new contents are armed as
       written. Or it is taken at K or after and is matched against the new contents.
       Which one is free, but every read taken after a read that was matched against the
       new contents is matched against them too, and so is every read taken after cfg_ack
   * - a commit of the same contents after the descriptor has fired
     - arms it again. If the commit falls before half A of the read that fired the
       descriptor starts, that read loses its match and is neither corrupted nor reported
   * - DESC_n word 0 read against the read that fires it
     - once reads as committed. enable reads 0 if the read was taken before the register
       request, 1 if it is taken after cfg_ack, and the value before or after the clear,
       free, if it is taken while the register read is open
   * - core_rst_n between the commit and a read that it matches, or between that read and
       its burst
     - Every descriptor, one-shot or plain, and both staging words are cleared, and reads
       in flight are discarded. A one-shot descriptor that has not fired does not fire
       after the reset, and must be committed again. No descriptor matches until one is
       committed after the reset. A DESC_COMMIT that is open across the reset is carried
       out again after it, onto the cleared staging words, and acknowledged, so its
       descriptor reads zero
   * - cfg_rst_n or a lane restart
     - Descriptors keep their contents, and an armed one-shot descriptor stays armed. A
       DESC_COMMIT that is open when cfg_rst_n is asserted may or may not have been
       carried out. DESC_n word 0 shows which, and a read that the descriptor matches is
       corrupted exactly when word 0 reads the committed contents with enable set

Register access and bursts on one entry
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Access
     - Outcome
   * - MT_CMD write against reads to the same region
     - The written entry takes its place in the sequence of updates of that region at one
       cycle. A burst decides both halves under the marks before or after the write, never
       a mix. A burst that decides under the old marks but updates after the write adds its
       corrections to the written counts and may set marks. Which bursts in flight fall on
       which side is free
   * - MT_CMD read against reads to the same region
     - returns the entry with the updates of some prefix of the bursts in flight, free
   * - SH_CMD read against a read capturing into the same line
     - returns the macro word before or after the capture, never a mix, free. SH_VALID
       likewise
   * - read record and write record completing together
     - cannot occur, because a read record completes five cycles after its first slot and a
       write record six, and bursts are two slots long. Were it to occur, the read record
       enters the log first
   * - record built while the log holds 64 records
     - the record is dropped when LOG_LEVEL is 64 just after the edge at which it is
       complete, so a record taken at that edge makes room. LOG_DROPS increases. The data
       path never waits

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core_rst_n
     - Everything in the core domain and both lanes is reset. rec_valid falls at once and a
       record not yet taken is lost. Commands are ignored. From the first rising edge of
       core_clk in reset to the falling edge that follows, tx_data and tx_clk may carry a
       value that is not a lane word. From that falling edge on they are low. Registers take
       their reset values, and
       every fault descriptor is cleared and disabled, one-shot or not. Queues,
       pipelines and the log are emptied, every mark table entry reads as zero and every
       shadow line is invalid. The bridge starts no transfer. A transfer that is open and not
       yet acknowledged is carried out again after the core leaves reset and then
       acknowledged, so a write in it is applied to the reset registers. A core reset that
       falls within the setup and hold window of the cfg_clk edge that raises cfg_ack may
       be seen only after that edge. The transfer is then acknowledged at that edge, was
       carried out once before the reset, and is not carried out again
   * - cfg_rst_n
     - Only the cfg side of the bridge is reset. A transfer open at that moment is abandoned
       without cfg_ack, and if it had already reached the core it may have taken effect.
       Core registers keep their values and traffic continues
   * - LANE_CTRL restartL
     - The lane's capture side and its FIFO are held in reset while the bit is 1, and
       runningL is low. The lane's C0 word is zero, so its five devices are forwarded as
       zeros (with any injected bits) and decoded as zeros. The other lane and the core
       continue. After the bit is cleared the lane starts afresh and must be retrained,
       because its framing may have moved by a lane word

Each reset must be held low for at least two cycles of its clock, with every
clock running. core_rst_n leaves reset at the second rising edge of core_clk after
it rises, and the first command taken is the one presented at the third rising
edge. tx_clk runs again from that edge, and tx_data is low until the first word.
Both running bits are set within 20 core_clk cycles after that, and the
lanes must then be trained (see *ROTANEV-CSE specification*, section Lane
framing and training). A register transfer presented in the first cycle after
either reset ends waits until both sides are out of reset and is then carried
out.

Each lane leaves reset through a synchroniser on its own rx_clk. Number the
rising edges of rx_clkL from 1, starting with the first one after the third
rising edge of core_clk after core_rst_n rises. The first lane word forwarded
on tx_dataL is then the one whose beats 0 to 3 come with edge 6, and tx_dataL
is low until it. After a lane restart the edges are numbered from the core_clk
edge that follows the one at which the cleared restart bit takes effect, and
the first word forwarded is that of edge 6 minus trimL. An rx_clk edge inside
the synchroniser's setup and hold window around that core_clk edge may or may
not be counted, so the first word can then be that of edge 7.
