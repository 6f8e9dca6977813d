=========================
ROTANEV-CSE specification
=========================

The design
==========

ROTANEV-CSE is the chipkill stress engine for one DDR5 subchannel of a
memory-module reliability tester. The interposer PHY forwards every snooped
BL16 burst of the subchannel (DDR5-8000, ten x4 devices, 640 bits) on two read
lanes of five devices each. The block passes every burst on to two transmit
lanes after a fixed latency and corrupts reads that match a fault descriptor on
the way. Beside that path it predicts what the host's chipkill decoder will
make of each codeword, keeps the host's per-region correction counts and
erasure marks, checks scrub, sparing and poison writes against a shadow window
of recently read lines, and logs an outcome record for every burst of
interest.

A burst arrives as two half-bursts (half A with beats 0 to 7, half B with beats
8 to 15) in two consecutive lane clock cycles. Throughput is one half-burst
(320 bits) per core_clk cycle, and nothing in the block stalls or applies
back-pressure to the lanes. The block is a single flat level with top module
``cse``, built in ASAP7 at 1.0 GHz with 11 SRAM macros. Ports, registers,
record formats and the order of events seen at the ports are specified in
*ROTANEV-CSE interface*. No synthesis, layout or bench run exists yet for this
design, so every figure in this document is derived, and areas and powers are
estimates.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 30 46

   * - Unit
     - Module
     - Contents
   * - Lane front end (two)
     - ``cse_rx_lane``
     - rising and falling capture flops, lane reset, capture register
   * - Mesochronous FIFO (two)
     - ``cse_meso_fifo``
     - 8 entries of 160 bits, Gray pointer crossing, read trim
   * - Command monitor
     - ``cse_cmd_monitor``
     - command registers, burst schedule, read and write queues
   * - Fault injector
     - ``cse_fault_injector``
     - descriptors, match at command time, 320-bit mask
   * - Transmit lanes (two)
     - ``cse_tx_lane``
     - flop-launched DDR outputs and forwarded clock
   * - Decode predictor
     - ``cse_predictor``, ``cse_predictor_slice`` (four)
     - syndromes, host decision, class and module error for four codewords per cycle
   * - Mark table
     - ``cse_mark_table``
     - counts and marks of 256 regions in two 128x64 register files
   * - Write checker
     - ``cse_write_checker``
     - 256-line shadow window in eight 256x64 SRAMs
   * - Outcome log
     - ``cse_outcome_log``
     - record builder and 64-record FIFO in one 64x64 register file
   * - Registers
     - ``cse_regs``, ``cse_cfg_bridge``
     - register file on core_clk, bridge from cfg_clk
   * - Wrappers
     - ``cse_clock_gate``, ``cse_sync``, ``cse_reset_sync``, ``cse_sram_256x64``,
       ``cse_rf_128x64``, ``cse_rf_64x64``
     - clock gate, synchronisers, memories

The number of fault descriptors is the top parameter ``FAULT_DESCRIPTORS``
(8 to 24), which changes no throughput or latency. It is set to 10, the value
whose first synthesis comes nearest the planned 50,000 cells (53,741 cells at
16 descriptors, 50,024 at 10). This departs from the 16 descriptors that the
requirements plan. It stays inside the range of 8 to 24 that they allow, and
was chosen because 16 descriptors put the first synthesis about 7% above the
planned cell count.

Clocks and resets
=================

.. table:: Clocks

   ===========  =====================================  =====================  ===========  ===========================================
   Clock        Source                                 Functional             Scan shift   Contents
   ===========  =====================================  =====================  ===========  ===========================================
   core_clk     tester memory PLL (DDR5-8000 CK/4)     1.0 GHz                100 MHz      everything not listed below
   rx_clk0, 1   forwarded with each read lane          1.0 GHz, both edges    100 MHz      capture flops, FIFO write side
   tx_clk0, 1   generated from core_clk                1.0 GHz, both edges    100 MHz      none (output only)
   cfg_clk      tester housekeeping                    200 MHz                100 MHz      cfg side of the register bridge
   ===========  =====================================  =====================  ===========  ===========================================

The rx clocks are mesochronous to core_clk. They have the same frequency but
an unknown phase that can drift. cfg_clk is asynchronous to all others.

Each reset input passes through its own reset synchroniser (``cse_reset_sync``,
asserted asynchronously, released on the second rising edge of its clock).
Every other flop has a synchronous active-low reset, because the ASAP7 scan
flops have no reset pin, or no reset at all where the flop is always written
before it is read (capture flops, FIFO entries, queue fields, the mask
register).

.. table:: Resets

   ===========================  ==========================================================================
   Reset                        Reaches
   ===========================  ==========================================================================
   core_rst_n                   every core_clk flop, both lanes' rx domains through a synchroniser
                                on each rx_clk, and a synchroniser on cfg_clk that tells the bridge
   cfg_rst_n                    the cfg_clk side of the register bridge only
   LANE_CTRL restart bit        one lane (its rx domain and the read side of its FIFO), held while the
                                bit is set
   ===========================  ==========================================================================

Every clock gate is open while its domain's reset is asserted, so that a
synchronous reset reaches the flops behind it. The mark table macros and the
shadow macros are not cleared by reset. A read's capture in flight when
core_rst_n falls may or may not reach its shadow macro. An entry-valid flop per mark table
region and a valid flop per shadow line are cleared instead, and an invalid
entry reads as zero. What each reset does at the ports is given in
*ROTANEV-CSE interface*, section Resets.

The register bridge passes a request level from cfg_clk to core_clk and an
answer level back, each through two flops. A core reset clears the answer
level at once, but the cfg side would see that only two samples later, so
core_rst_n also clears a synchroniser on cfg_clk directly. While it reads low
the bridge starts no transfer, and a transfer that is open drops its request
and raises it again once the core is running and the old answer has gone. The
core side acts only on a request that it has seen low since its reset, so a
transfer is carried out once after the last reset that it sees. The
acknowledgement is decided by one flop that samples the cleared synchroniser
output directly, which leaves the setup and hold window of that cfg_clk edge
as the only time at which a reset can fall after the decision. The bridge then
holds off cfg_req for two more cfg_clk edges by its own state.

Data path and pipeline
======================

Front end
---------

Each lane captures its 80 pins on the rising edge of its rx_clk (beats 0 to 3
of the half) and on the following falling edge (beats 4 to 7). The two captures
form a 160-bit lane word that is written into the next FIFO entry at the
following rising edge. The write pointer runs freely on rx_clk. Its Gray copy is
launched on the falling edge after each write and crosses into core_clk through
a two-flop synchroniser. The read pointer runs freely on core_clk from the
moment it is started, and the entry it selects is loaded into the lane's C0
register. Residence is the time from the rx_clk edge that writes an entry to
the core_clk edge that loads it into C0. How the read pointer is started and how
residence behaves under drift is described in `Lane framing and training`_.

The two C0 words are rewired into codeword order (``hb``), and the transmit
lanes take ``hb`` XOR the injection mask. Each transmit pin is driven by a
rising flop and a falling flop joined by an XOR, and the forwarded tx_clk comes
from an identical pair that toggles. Beats 0 to 3 of a half leave on the rising
edge after its C0 cycle and beats 4 to 7 on the falling edge that follows.

Core stages
-----------

Let cycle *c* be the core_clk cycle in which a half-burst is held in the C0
registers, and let *E* be the rising edge at which a command is loaded into the
command registers. RL and WL are the values of RD_LATENCY and WR_LATENCY that
were in force when the command was loaded.

.. table:: Pipeline of one half-burst

   =======  ==========  ==================================================================================
   Stage    Cycle       Work
   =======  ==========  ==================================================================================
   CMD      E           command registered, descriptor match and window hit computed, context queued
   M        c - 1       slot presents the burst context, injector builds the mask, mark table reads ahead
   C0       c           C0 registers of both lanes valid, mask register valid, transmit flops loaded
   TX       c + 1       beats 0 to 3 leave on the rising edge, beats 4 to 7 on the falling edge
   P1       c + 1       syndromes and single-error candidates registered
   P2       c + 2       host decision registered (selected during c + 1 with the marks in force)
   P3       c + 3       class, module error and reference decode registered
   =======  ==========  ==================================================================================

For a read, half A is in C0 in the cycle that starts at edge E + RL and half B
in the next cycle. Writes follow the same rule with WL. A burst occupies two
consecutive slots, so a new burst can start two cycles after the previous one.
The monitor schedules each burst when its command is registered and holds its
context in a queue of 32 entries per direction. Bursts whose slots would
overlap are resolved at that time, and the rules are given in
*ROTANEV-CSE interface*, section Order rules. Cycles with no scheduled slot
are idle. Lane data is forwarded in idle cycles as in any other, but nothing is
injected, decoded or checked.

Code and host decoder
=====================

The host's code is RS(10,8) over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and α = 0x02. Codeword *c* (0 to 3) of a
half is beat pair (2c, 2c + 1). Device *d* supplies symbol *d*, whose low nibble
is its DQ[3:0] on beat 2c and high nibble on beat 2c + 1. Devices 8 and 9 carry
the check symbols, chosen so that both syndromes are zero:

* S0 = r0 + r1 + ... + r9
* S1 = r0·α^0 + r1·α^1 + ... + r9·α^9

The host decoder applies at most two erasure marks per region and decides as
follows.

.. table:: Host decoder

   ==============  ================================================  =========================================
   Marks           Condition                                         Decision
   ==============  ================================================  =========================================
   any             S0 = 0 and S1 = 0                                 clean, nothing changed
   none            S0 ≠ 0 and S1 = S0·α^j for some j in 0 to 9       symbol j corrected by adding S0
   none            otherwise                                         uncorrectable
   one (e)         S0 ≠ 0 and S1 = S0·α^e                            symbol e corrected by adding S0
   one (e)         otherwise                                         uncorrectable
   two (e1 < e2)   always                                            Y1 = (S1 + S0·α^e2) / (α^e1 + α^e2) added
                                                                     to symbol e1, Y2 = S0 + Y1 added to e2
   ==============  ================================================  =========================================

At most one j can match in the unmarked case. With two marks the decoder never
reports an uncorrectable codeword. A correction is a symbol that the decoder
changes, so with two marks symbol e1 counts only when Y1 ≠ 0 and symbol e2 only
when Y2 ≠ 0.

Decode predictor
================

Each of the four slices decodes one codeword of the half twice: the transmitted
codeword (C0 data XOR mask) as the host will see it, and the uninjected codeword
(C0 data) as a reference. Both decodes use the marks in force for the burst.

P1 computes S0 and S1 of both codewords and, for every device j, whether
S1 = S0·α^j. None of this depends on marks. P2 selects the host decision on the
transmitted codeword from these flags and the marks. The marks arrive late
through the mark loop, so P2 contains nothing but that selection. P3 decodes the
uninjected codeword under the same marks and classes the result. P3 feeds
nothing back.

The class of each codeword compares the data symbols (devices 0 to 7) after the
host's correction of the transmitted codeword (*inj*) with those of the
reference decode (*ref*). When the reference is uncorrectable, its raw data
symbols stand in for *ref*. The first row that holds gives the class.

.. table:: Codeword class

   ======  ===============  ============================================================
   Code    Class            Condition
   ======  ===============  ============================================================
   2       uncorrectable    the host reports the transmitted codeword uncorrectable
   3       miscorrected     the data of *inj* differs from *ref*
   1       corrected        the host changed at least one symbol
   0       clean            none of the above
   ======  ===============  ============================================================

A codeword carries a module error when its reference decode is uncorrectable,
that is, when the module delivered a codeword that the host cannot decode by
itself under the marks in force. A real module error that the host corrects is
therefore classed corrected, and is not a module error.

Mark table
==========

The mark table holds, for each of 256 regions, ten 5-bit saturating correction
counts (one per device) and ten erasure marks, of which at most two are set.
The region is the 8-bit code ``{rank, bank group, bank}`` taken from the command
(see *ROTANEV-CSE interface*, section Command record). Region bit 0 selects one
of the two ``fakeregfile_128x64`` macros and bits 7 to 1 address it. The 60-bit
entry holds the count of device *d* at bits [5d+4:5d] and the marks at bits
[59:50].

Update rule
-----------

Only read bursts update the table, once per burst, after half B's decisions are
registered in P2. Counts follow the host's decision on the transmitted data,
never the class, because the host counts corrections without knowing whether
they were right.

1. The count of each device increases by the number of the burst's eight
   codewords in which the host changed that device's symbol, saturating at 31.
2. If fewer than two marks are set and THRESHOLD is not zero, every unmarked
   device whose new count is at least THRESHOLD is a candidate. Candidates are
   marked in order of device number, lowest first, until two marks are set.

The update uses the THRESHOLD value in force in the cycle in which half B is in
P2 select. Counts continue to increase on marked devices. A device whose count
already meets a lowered threshold is marked at the next update of its region. Marks are
cleared only by software or by core reset.

The mark loop
-------------

Half B of burst N has its decisions registered in P2 in cycle c_A + 3, where
c_A is the C0 cycle of N's half A. If burst N + 1 follows at once, its half A is
in P2 select in the same cycle. The update of N therefore reaches the P2 select
of N + 1 within one cycle, and a mark raised by one burst applies to the next
burst to that region two cycles later. To keep the loop short, the entry of
N + 1 is read from the macro during its slot M, half A's corrections are added
in the cycle before the loop, and the comparisons count + k ≥ THRESHOLD are
prepared for every device and every k from 0 to 4 (the possible counts from
half B). Only the choice among the prepared comparisons, the lowest-first pick
and the mark select remain in the loop. Its placed timing at the slow corner
sets the pace for the rest of the core.

The marks in force for a burst are the entry after the updates of every earlier
burst and every earlier software write. Updates that are still between the
macro read and their use are taken from a bypass of the two newest updates and
from the loop itself. Both halves of a burst always decide under the same marks.

Software access
---------------

Software reads and writes an entry through MT_REGION, MT_COUNTS0, MT_COUNTS1,
MT_MARKS and MT_CMD. A software write of an entry passes through the same update
stage as a burst update, in the first cycle with no burst update, and then
counts as an update for the bypass. With u the cycle in which the software
write passes the update stage:

* A read burst to that region whose half A is in P2 select in cycle u or later
  decides both halves under the written marks.
* A burst whose half A was selected before u decides both halves under the old
  marks. If its own update comes after u, that update is applied on top of the
  written entry, so its corrections are added to the written counts.

A software read is issued to the macro in a cycle in which no burst reads ahead,
and returns the entry including every update that has passed the update stage
two cycles later.

Fault injector
==============

A descriptor selects reads by region and row and says which devices, DQs and
beats to corrupt. Its fields are listed with DESC_STAGE0 and DESC_STAGE1 in
*ROTANEV-CSE interface*. A read command matches descriptor *n* when the
descriptor is enabled, its rank, bank group and bank equal those of the
command, and row_any is set or its row equals the command's row. Matching is
done in the CMD stage and the result travels with the burst's context, so a
burst keeps the match it was given. A descriptor committed with once and
enable both set is a one-shot descriptor, which clears its own enable after the
first read that it matches and that is queued (see `One-shot descriptors`_). A
descriptor committed with once set and enable clear matches nothing, as any
disabled descriptor.

Each matched descriptor contributes the dq_mask bits of its device on every
beat of the half whose beat_mask bit is set (bits 7 to 0 for half A, 15 to 8
for half B). The mask of the half is the OR of these contributions, so
descriptors that pick the same bit do not cancel. A dq_mask of 4'hF corrupts
the whole device on that beat. Device values 10 to 15 corrupt nothing. The mask
is zero for writes, for idle slots and whenever inject_en is clear, and
inject_en is sampled in each half's slot M. The match itself does not depend on
inject_en, so matched reads are logged with injection off. The mask in slot M
and the descriptor index in the read record are built from the match bits of
the burst's context and from word 1 of the matched descriptors alone. enable is
read only in the CMD stage, so a one-shot descriptor that has cleared its
enable since the match still corrupts and reports its burst.

Commit
------

Software writes a descriptor's two words into DESC_STAGE0 and DESC_STAGE1 and
then writes its index to DESC_COMMIT. The commit copies both staging words into
the descriptor in one cycle, so no burst ever sees a mix of old and new fields.
In the commit cycle the descriptor's match bit is cleared in every queued read
context, in the context being queued, and in the context being moved into the
slot. A commit is held back by one cycle while a read's half A is in slot M, so
that both halves of a started burst use one version. The clock gate of the
descriptor, the enable flop and the once flop all load on the held-back commit,
so a commit that waits changes nothing in the descriptor until it is made. The
staging words keep their contents until they are written again or core reset
clears them, so a commit after a write of DESC_STAGE1 alone reuses word 0,
once included.

K is the commit edge, the core_clk edge at which the descriptor takes the
staging words, and the commit cycle is cycle K − 1, which ends at that edge.
This is the notation of *ROTANEV-CSE interface*.

* A read whose half A was in slot M before cycle K − 1 finishes with the old
  contents.
* A read whose command was registered at or before edge K − 1 but had not
  started is not corrupted by that descriptor at all (neither old nor new
  contents).
* A read whose command is registered at edge K or later is matched against the
  new contents.

One-shot descriptors
--------------------

The enable bit of each descriptor is a flop on the free core clock, with its
own synchronous reset, while the other fields stay behind the descriptor's
clock gate. The once bit is stored with the other fields. A one-shot
descriptor fires in the CMD stage of a read command that it matches and that
the monitor queues, and its enable is cleared at the end of that stage. With
the command registered at edge E, the enable reads 0 from edge E + 1 on, so a
command registered at edge E + 1 or later is not matched by it. A read that is
dropped for overlap or for a full queue is not queued and leaves the
descriptor armed, so the one-shot always goes to a burst that has a slot, and
the next read that it matches and that is kept fires it, even one registered
at edge E + 1. The full queue is part of the condition although it never
occurs (see `Queue depth`_).

The burst that fired the descriptor is treated like any other matched read.
It carries the match bit in its context, its halves are corrupted if
CTRL.inject_en is set in their slot M, a later commit of the same index
clears its match bit under the rules above, and its read record reports the
match. Every descriptor that matches a command contributes to its mask and
match vector in the same way, one-shot or plain. Each one-shot descriptor that
matches clears its own enable, and plain descriptors stay enabled.

A commit and a self-clear of the same index can fall in one cycle, when the
commit cycle K − 1 is the CMD stage of a read that the old contents match
(command registered at edge K − 1). The commit takes priority. The descriptor
takes the new contents with enable as written, and the read loses its match
bit through the commit like every read registered at or before edge K − 1, so
the old one-shot is used up without corrupting or reporting anything. A read
registered at edge K − 2 or earlier clears the enable before the commit, and
the commit then loads the new contents as written. This holds as well when
the commit is held back, because the enable loads on the held-back commit. A
read registered at edge K or later is matched against the new contents and, if
they are a one-shot, fires them.

Core reset clears the enable flops and, through the staging words and the
open clock gates, every other field, so no descriptor is armed after reset and
queued reads are discarded. The fields take two core_clk edges in reset, the
first to clear the staging words and the second to copy them into every
descriptor, and the reset synchroniser gives at least two. A one-shot committed
before the reset and not yet fired does not fire after it. It must be committed
again, and no descriptor matches until one is committed after the reset. A
DESC_COMMIT that is open across the reset is carried out again after it, onto
the cleared staging words, so its descriptor stays cleared. cfg_rst_n and a
lane restart do not touch the descriptors.

One-shot descriptors are an ECO on the frozen RTL of release 1.2, in which bit
26 of DESC_STAGE0 is reserved and reads as zero. The ECO moves each
descriptor's enable flop from the gated clock to the free clock, adds a once
flop per descriptor and one staged once flop, and takes the queued-read
condition of the command monitor into the clear of each enable.

Write checker
=============

Shadow window
-------------

The shadow window covers two rows of one bank, {base, 0} and {base, 1}, where
WIN_BASE holds the region and row[17:1]. A line is one burst's worth of data
devices (devices 0 to 7, 512 bits) at line address {row[0], column[10:4]}, 256
lines in all. Check symbols are not stored. The eight ``fakeram_256x64`` macros
are split by half and beat pair, and every macro is addressed by the line.

.. table:: Shadow macros

   ===============  ==============  =============================================
   Macro            Half            Word
   ===============  ==============  =============================================
   m = 0 to 3       A               beat pair c = m, devices 0 to 7 of codeword c
   m = 4 to 7       B               beat pair c = m - 4
   ===============  ==============  =============================================

Within a macro word, bit 8d + 4h + q is device d, DQ q of beat 2c + h. Each half
uses its four macros in its own cycle, so every macro is free in at least one
cycle of every three, and register accesses use those cycles.

A burst hits the window when its region equals the window region and its
row[17:1] equals the window row. The hit is computed in the CMD stage and
carried with the context. Each line has a valid flop. All 256 are cleared by
core reset and by every write of WIN_BASE.

Capture on reads
----------------

A read half that hits the window writes the host-corrected decode of the
uninjected codewords (the P3 reference data) into its four macros at the line
address. Injection therefore never reaches the window, and a real module error
that the host corrects is stored as the host will return it. After half B the
line is set valid if neither half had an uncorrectable reference decode in any
codeword. Otherwise the line is cleared, because the host would not return the
data and a later scrub of it cannot be judged.

Compare on writes
-----------------

A write half that hits the window reads its four macros at the line address in
cycle c + 2 and compares the write's raw data (devices 0 to 7) in P3, the same
pipeline offset at which reads capture. A write that follows a read of the same
line therefore compares against that read's data even when the two are
adjacent. Both halves of a write are looked up when CTRL.check_en is set, and
the burst gives a result only if its line is valid in cycle c + 2 of its half
B. Writes outside the window or to invalid lines give no result.

The valid bit of a read is set or cleared at the end of its half B's P3 cycle,
which is the cycle in which a write starting two cycles after the read looks up
its half A. Such a back-to-back write therefore sees the valid bit that the
read leaves, and its data are compared with what the read stored. A read with
an uncorrectable reference decode leaves the line invalid, and the write that
follows it gives no result.

The write classes are decided over the whole burst. A 32-bit beat word is the
data of devices 0 to 7 on one beat, with device d, DQ q at bit 4d + q. The first
class that holds is reported.

.. table:: Write classes

   ======  ==========  ========================================================================
   Code    Class       Rule
   ======  ==========  ========================================================================
   0       scrub       all 512 data bits equal the line
   2       poison      every one of the 16 beat words equals POISON
   1       sparing     the data of device SPARE differs from the line and every other device's
                       data equals it (SPARE values 8 to 15 disable this class)
   3       mismatch    anything else
   ======  ==========  ========================================================================

Each checked write also reports the set of devices 0 to 7 whose data differ from
the line. A checked write does not change the line.

Window base write
-----------------

A write of WIN_BASE clears every line valid bit and cancels the hit of every
burst that is queued, in the slot or further down the pipeline at that moment.
A read in flight can therefore never refill the new window with a line of the
old rows, and a write in flight is not checked. Only commands registered after
the write can hit the new window.

Outcome log
===========

The log builds at most one read record per read burst and one write record per
checked write, in the formats given in *ROTANEV-CSE interface*, section Outcome
records. A read record is built when half B is in P3, if CTRL.rec_read_en is
set and the burst matched any descriptor, or any of its eight codewords is not
clean, or any carries a module error. A write record is built for every checked
write if CTRL.rec_write_en is set. A read record is complete five cycles after
its burst's first slot and a write record six, so records enter the log one at a
time and in the order of their bursts. The FIFO holds 64 records in
one ``fakeregfile_64x64``. When it is full a new record is dropped and
LOG_DROPS increases, saturating at 65535. Dropping never stalls the data path.

Lane framing and training
=========================

Between resets the PHY's data and its rx_clk move together, so a half-burst
stays in the same FIFO entry relative to its command, and drift changes only
its residence. Across a reset or a lane restart this is not so, because the
write pointer starts on whichever rx_clk edge first sees the release, and the two
lanes can start an entry apart. The read pointer is therefore started afresh
after every core reset and every lane restart, and training then sets the
per-lane trims and the latency registers.

Read pointer start
------------------

After the lane leaves reset, the read side waits until the synchronised write
count shows at least four entries written. It then selects the entry that
follows the last one counted, loads it into C0 two core_clk cycles after the
count was seen, and steps by one entry every cycle from then on.
LANE_STATUS.running is set when the read pointer starts. Because the Gray copy
of the write pointer is launched on the falling edge, the start residence with
trim 0 lies between 2.5 + p and 3.5 + p cycles for any phase between rx_clk
and core_clk, where p (at most 0.2 cycle) is derived in `Latency budget`_. The
trim (0 to 3) makes the lane read that many entries further back
and adds whole cycles of residence. Waiting for four entries ensures that even
a trim of 3 reads an entry written since the reset.

Residence is never re-centred while the lane runs. Drift of up to one full
cycle either way keeps the trim-0 residence between 1.5 and 4.5 cycles. The
read side compares the synchronised write count with the read pointer. When
drift moves the residence out of that band, the lane reports overflow (residence
above 4.5 cycles) or underflow (below 1.5 cycles) in LANE_STATUS. overflow and
underflow are set once for each crossing of the band's edge outward. A lane
start sets neither, and a restart leaves both as they are. The lane keeps
running, but its data can no longer be trusted, and the lane must be restarted
and retrained.

Training
--------

Training runs after every core reset and every lane restart, on reads of known
data. Each lane has a capture register that is loaded from its C0 word in the
C0 cycle of half A of the first read that reaches slot M while TRAIN.arm is set.
The capture registers are read through CAPTURE0 and CAPTURE1 in lane word order.

1. Wait until both running bits are set, then clear the sticky LANE_STATUS bits.
2. Set both trims to 0 and RD_LATENCY to a first guess.
3. Set TRAIN.arm and issue one read of a location whose content is known and
   differs between half A, half B and the words around the burst.
4. Read both capture registers. For each lane, the captured word shows whether
   half A arrived in the scheduled cycle, earlier (the register holds half B or
   later) or later (it holds the word before half A).
5. Repeat with other RD_LATENCY values until the latency at which each lane
   captures half A is known. Set RD_LATENCY to the larger of the two and the
   trim of the earlier lane to the difference, leaving the later lane at trim 0.
6. Set WR_LATENCY by the same search on writes. With the window set on the
   trained location and check_en and rec_write_en set, a read of the line
   followed by a write of the same data gives a scrub record only at the right
   WR_LATENCY.

The trims chosen this way are the smallest that align the lanes, and one lane is
always at trim 0. The latency budget below holds only for trims of 2 or less,
so a lane difference of 3 means that the PHY or the lane clocks are out of
specification.

Latency budget
==============

Read lane to transmit lane, pin to pin, is measured from the rx_clk edge at the
pins that carries beat 0 of a half to the tx_clk edge at the pins that carries
it out. The budget is nine core cycles at most, with the start phase, trim and
drift counted.

.. table:: Read lane to transmit lane (derived)

   ==========================================================  ===============================
   Step                                                        Cycles
   ==========================================================  ===============================
   rx_clk pin to capture flop (rx_clk insertion)               0.15 at most
   capture edge to FIFO write edge                             1
   residence, trim 0, over a full cycle of drift either way    1.5 to 4.5
   trim                                                        0 to 2
   write pointer to the first synchroniser stage (p)           0.2 at most
   C0 edge to transmit launch edge                             1
   transmit flop, XOR and port buffer to the pin               about 0.15
   **worst case**                                              **9.0**
   ==========================================================  ===============================

Without insertion and output delays, pin to pin is 2 cycles plus the residence
and the trim, so at the start (residence 2.5 to 3.5 cycles, trims at 0) it is
4.5 to 5.5 cycles for any phase of rx_clk, plus p. The core_clk insertion does
not appear, because it delays the C0 and transmit flops alike and is already
part of the residence. The worst case is a lane at trim 2 that has drifted a
full cycle late, 8.8 cycles plus p. A trim of 3 would exceed the limit (9.8
cycles), so training never sets one, and the drift run measures both ends of
the drift on each lane.

p is the delay from the falling rx_clk edge at the Gray flop of the write
pointer to its value being set up at the first synchroniser stage, plus the
lateness of the C0 clock against that stage's clock. A larger p moves the
count later against C0, so it adds to the start residence and to every
latency after it. The limit leaves p at most 0.2 cycle. The constraints bound
the pointer path to 120 ps with setup, and the core_clk tree's skew limit of
80 ps bounds the rest. p itself is measured on the routed database.

Floorplan
=========

The outline is a rectangle of 1.5:1, east-west to north-south, at 53% starting
utilisation of standard cells and macros, and is fixed at RTL freeze. The
planned core of about 195 x 130 um is derived in `Derived sizes and margins`_
and remains an estimate until first synthesis gives the cell area. Signals
route on M1 to M7.

Pins
----

All wide interfaces sit on the west edge in the PHY's pin order, on M4 and M6.
From south to north the edge holds lane 0 (devices 0 to 4), lane 1 (devices 5
to 9) and then the commands. Each device's 16 read pins and 16 transmit pins are
placed together, and each lane's rx_clk and tx_clk sit in the middle of the
lane, within the pin group of its device 2 (device 2 for lane 0, device 7 for
lane 1). cmd_valid and cmd_data occupy the north end of the west edge.

The north edge holds, from west to east, the register port (cfg_*), core_clk
and core_rst_n near the middle, the outcome records (rec_*) and the test pins
(scan_en, test_mode, scan_in, scan_out), on M5. If the transmit window
cannot be met with core_clk entering from the north, core_clk moves to the west
edge between the two lanes.

.. table:: Pin counts

   ============  =====================================================  ======
   Edge          Pins                                                   Count
   ============  =====================================================  ======
   west          rx_data 160, tx_data 160, rx_clk 2, tx_clk 2,          381
                 cmd_valid 1, cmd_data 56
   north         cfg 81, rec 66, core_clk and core_rst_n 2, test 34     183
   ============  =====================================================  ======

The 381 west pins on 130 um give an average pitch of 0.34 um over both layers,
far above the M4 and M6 track pitches (48 and 64 nm).

Placement
---------

Placement follows the data flow, which runs west to east.

* The capture flops stand in a column within a few microns of their pins, with
  each lane's FIFO directly east of them. The transmit flops sit at their pins.
* The injector and the transmit path stay in the west band, between the FIFOs
  and the transmit flops.
* The four predictor slices and the two mark table macros hold the middle. The
  mark table macros stand side by side east of the slices with their pins
  facing west towards the slices, so the mark loop stays short.
* The eight shadow macros stand east in two rows of four, one row flush with
  the north core edge (macros 0 to 3) and one with the south edge (macros 4 to
  7), each with an 8 um routing channel on its pin side (west). The write
  checker logic sits between the two rows.
* The log macro sits in the north band near the record pins.
* The command monitor and the registers sit in the north-west, between the
  command pins and the register port.

All macro pins are on their west edge on M4. Every macro is placed in R0 so that
its pins face the logic that drives it. The codeword buses (320 bits) run from
the west band to the slices and on to the shadow macros, while the lane pins and
four lane clock trees crowd the west edge. This congestion is the main risk of
the floorplan and is watched from the first placement.

Clocking
========

.. table:: Clock tree targets

   ==========  ===============  ===============  ===================================
   Clock       Insertion        Skew             Sinks counted for skew
   ==========  ===============  ===============  ===================================
   core_clk    350 ps at most   80 ps at most    every core_clk sink
   rx_clk0, 1  150 ps at most   30 ps at most    the 160 capture flops of the lane
   ==========  ===============  ===============  ===================================

The clock trees are built from SLVT buffers, with clock wires on upper metal. The
macros are clocked from the register tree, not from a separate macro tree, so
that macro paths see the same insertion as the flops around them. Each rx_clk
gets its own short tree from its mid-lane pin, and the FIFO entries sit behind
one clock gate each.

The SRAM macros have typical Liberty views only. Sign-off derates them by 10%,
and every figure on a macro path is an estimate. Their inputs need about 50 ps
of hold time at every corner, which hold repair adds on the paths into the
macros. Hold repair may use the kit's delay cells (HB1 to HB4), which need far
fewer cells than buffers for the same delay.

Transmit lanes
--------------

tx_clk0 and tx_clk1 are generated clocks on their output ports, and every
transmit pin is compared with its lane's tx_clk on the same edge (multicycle 0
for setup, -1 for hold, output delay -max -40 ps and -min 40 ps). With 30 ps of
setup and 8 ps of hold uncertainty, a data pin may arrive between 32 ps before
and 10 ps after its clock at the pins, a window of 42 ps. The data is therefore
planned about 11 ps ahead of the clock, which leaves about 21 ps either way for
on-chip variation.

A clock that passes through a mux as data earns no credit for the shared part of
the tree. With a 300 ps core_clk tree, 5% derate alone spreads data against
clock by 30 ps, which does not fit. The transmit lanes therefore launch data from
flops (a rising and a falling flop joined by XOR), and the forwarded clock comes
from the same structure toggling. A third flop on the rising edge prepares the
falling value, so that the half-cycle path into the falling flop is a bare
wire. All flops of a lane hang on one last common clock buffer. Only the path
from that buffer through flop, XOR and port buffer is derated, about 150 ps on
each side, which spreads the two by about 15 ps and leaves about 6 ps of the 21.

Placement showed less room than that estimate. The XOR's rising and falling
arcs differ by 12 to 20 ps, which the window must also absorb, so each pin's
launch cells are placed by script in the row of the pin, every pin gets the same
cells (x4 flops, XOR2x2 and a BUFx6f port buffer), and the clock pin's smaller
port buffer puts the clock about 7 ps after the data. With ideal clocks the sum
of setup and hold slack on each edge is then close to zero, so the window after
the clock tree is the tightest timing of the block.

Interface timing
================

.. table:: Port budgets, functional mode

   ====================  =========  ==========================================================
   Interface             Clock      Budget
   ====================  =========  ==========================================================
   rx_data0, 1           rx_clkL    valid 170 ps either side of every edge at the pins, input
                                    delay -min 170 ps -max 330 ps against the opposite edge
                                    at the pin, both edges
   tx_data0, 1           tx_clkL    every pin within ±40 ps of its tx_clk edge, both edges
   cmd_valid, cmd_data   core_clk   input delay 400 ps
   rec_*                 core_clk   input and output delay 500 ps
   cfg_*                 cfg_clk    input and output delay 2.5 ns
   crossings                        set_max_delay of one core period (1.0 ns)
   ====================  =========  ==========================================================

The command, record and register budgets count from the mean clock arrival at
the port registers. A command therefore has 1000 − 400 − 30 = 570 ps from the
pin to its register less setup, and a record has 470 ps from the clock at its
register to the pin. The register port has 2350 ps each way after its 150 ps of
setup uncertainty. The read lanes are timed against the rx_clk pin itself, so
the rx_clk insertion enters their margins, which are derived in
`Derived sizes and margins`_.

Every crossing (the FIFO entries and Gray pointers between rx_clk and core_clk,
the bridge handshake between cfg_clk and core_clk, and the lane reset) is bounded
by set_max_delay of 1.0 ns with no hold check. A FIFO entry is read at least 1.5
cycles after it is written, so the bound leaves half a cycle for skew between
the domains. The Gray pointers' paths to their first synchroniser stage are
bounded to 120 ps instead, as derived in `Latency budget`_.

The two resets are bounded in the same way in functional mode. In shift mode
the tester holds them released, and the constraints set them to 1 by case
analysis, because with test_mode high they would reach the flops and the
outputs behind them without a synchroniser. scan_in is read only in shift mode.
In functional mode scan_en is low, so no chain head captures it, and its paths
are given the ten periods of the shift rate. The scan shift check shows this on
the netlist: functional captures with scan_in held high and held low leave the
same state in every chain.

Power
=====

.. table:: Macro power for IR drop

   ======================  =====  =========  ===========
   Macro                   Count  Each       Total
   ======================  =====  =========  ===========
   fakeram_256x64          8      3.0 mW     24.0 mW
   fakeregfile_128x64      2      2.5 mW     5.0 mW
   fakeregfile_64x64       1      1.5 mW     1.5 mW
   ======================  =====  =========  ===========

The macros draw 30.5 mW. The logic is estimated at 50 to 80 mW at 1 GHz, so the
block draws about 80 to 110 mW on 0.025 mm², or 3 to 4.5 W/mm². Static IR drop
must stay within 3% on each rail, measured from the block's supply pins, which
the stock straps do not hold at that density. Straps run over every macro and join its supply pins, and the supply
pins of the block sit on the top straps. The logic power for the analysis takes
its activity from the sustained workload run. Until that run exists the figures
above are derived estimates.

Scan and test
=============

Full scan uses 16 chains, and each chain holds flops of one clock domain only.

.. table:: Scan chains

   ==========  ===========  ============================================
   Chains      Clock        Flops (estimate)
   ==========  ===========  ============================================
   0, 1        rx_clk0      about 1,450 (capture flops, FIFO write side)
   2, 3        rx_clk1      about 1,450
   4           cfg_clk      about 100 (cfg side of the bridge)
   5 to 15     core_clk     about 9,500
   ==========  ===========  ============================================

Falling-edge flops are placed at the head of their chain. Scan replacement and
stitching are the project's own scripts on the placed database. The ASAP7 scan
flop (SDFH and SDFL) has only a QN output, so each chain inverts its data once
per flop, and the shift simulation expects scan_out to be scan_in delayed by the
chain length and inverted when that length is odd.

In shift mode every clock runs at 100 MHz, scan_en opens every clock gate, and
test_mode makes each reset synchroniser pass its reset input straight through
so that the resets are controlled from the pins. In RTL, scan_in is unused and
scan_out is tied to zero, because the chains exist only after stitching.

Derived sizes and margins
=========================

All figures in this section are derived. None comes from a run yet.

Core estimate
-------------

.. table:: Area estimate

   ===========================  ==============  ============
   Item                         Each (um)       Area (um²)
   ===========================  ==============  ============
   8 x fakeram_256x64           16.72 x 42.0    5,618
   2 x fakeregfile_128x64       8.36 x 33.6     562
   1 x fakeregfile_64x64        8.36 x 28.0     234
   standard cells (estimate)                    7,000
   **total**                                    **13,414**
   ===========================  ==============  ============

At 53% utilisation the core is 13,414 / 0.53 = 25,310 um². With width 1.5 times
height, the height is √(25,310 / 1.5) = 129.9 um and the width 194.8 um, so the
core is planned at 195 x 130 um. The two shadow rows take 2 x 42 = 84 um of the
height and leave 46 um between them, and four macros with their channels take
4 x (16.72 + 8) = 99 um of the width.

Flops dominate the cell area. About 12,500 flops are expected (FIFO entries
2,560, queues about 2,700, predictor pipeline about 1,800, descriptors, mask
and transmit flops about 1,700, write checker about 1,200, and about 2,500 in
the other units). As SDFHx1 (0.36 um²) they take about 4,600 um², and the
remaining 37,500 cells of the planned 50,000 must then average about 0.065 um²,
close to a NAND2xp5 (0.058 um²), to stay within 7,000 um². If first synthesis
gives 8,000 um², the outline grows to about 202 x 135 um at the same
utilisation.

FIFO depth
----------

An entry must not be rewritten before it is read. With eight entries an entry is
rewritten eight rx_clk cycles after it was written. The longest residence is 4.5
cycles plus p after a full cycle of drift plus a trim of 3, or 7.7 cycles with
p at its bound of 0.2 cycle, which leaves 0.3 cycle. The shortest residence, 1.5 cycles, still exceeds the one-cycle
bound on the crossing by half a cycle.

Queue depth
-----------

A context enters its queue at the edge after its command is registered and
leaves when its half A moves into the slot, RL − 2 cycles later. Bursts of one
direction that are not dropped for overlap start at least two cycles apart, so
at the largest latency of 63 cycles at most ⌈61 / 2⌉ = 31 contexts of one
direction wait at once, which 32 entries hold. A write displaced by a read
keeps its entry until its slot, and a later write can fall before it only
after WR_LATENCY has been lowered, so only then can the write queue fill. Each
write's start carries its entry, so write entries leave in slot order and not
in the order in which they were queued. A command that finds its queue full is
dropped and counted.

Residence margins
-----------------

.. table:: Residence, trim 0 (cycles)

   ======================  ===========  ===========================  ===========
   Condition               Residence    Margin to the 1-cycle bound  Flag
   ======================  ===========  ===========================  ===========
   at start                2.5 to 3.5   1.5                          none
   one cycle of drift      1.5 to 4.5   0.5                          none
   beyond                  below 1.5    under 0.5                    underflow
   beyond                  above 4.5    -                            overflow
   ======================  ===========  ===========================  ===========

Read-lane window
----------------

Data is valid from 170 ps before to 170 ps after every rx_clk edge at the pins,
and a capture flop sees the clock I ps after the pin (the rx_clk insertion) and
the data d ps after the pin. With setup time t_s, hold time t_h, 30 ps and 8 ps
of uncertainty and 5% derate on both paths, the margins at the capture flop are:

* setup margin = 170 − 30 − t_s + 0.95·I − 1.05·d
* hold margin = 170 − 8 − t_h − 1.05·I + 0.95·d

Their sum, 276 ps less a tenth of the two path delays, is set by the data eye.
The difference between the clock insertion and the data delay only moves it
between setup and hold. The slow-corner library gives about 26 ps of setup and a
negative hold time for the capture flop, taken here as 0.

.. table:: Read-lane margins at the slow corner (derived)

   =====================================================  ==========  =========
   Case                                                   Setup (ps)  Hold (ps)
   =====================================================  ==========  =========
   I = 150 ps, d = 150 ps, no derate                      114         162
   I = 150 ps, d = 150 ps                                 99          147
   I = 150 ps, d = 30 ps (flop at its pin)                225         33
   I = 100 ps, d = 30 ps                                  178         86
   =====================================================  ==========  =========

The figures of about 114 ps of setup and 160 ps of hold hold only when the
pin-to-flop data delay equals the clock insertion. With the capture flops at
their pins and the full 150 ps of insertion, hold is the tight side and keeps
about 33 ps. Hold is then repaired on the data side, where setup has more than
200 ps to spare, and a shorter rx_clk tree widens the hold margin directly. The
capture flops' skew limit of 30 ps applies within each lane on top of these
figures.
