Velvetleaf-VC arithmetic cluster specification
==============================================

The cluster ``vc_cluster`` is one lane of the Velvetleaf-VC vision DSP. Eight
copies run in lockstep under one sequencer, which broadcasts a decoded 256-bit
instruction word and a 32-bit immediate to every cluster each cycle. The cluster
holds three ALUs, two multipliers, a scratchpad unit, an exchange unit and four
stream buffers, each unit input with its own register file, and a writeback
switch that writes any unit output into any register file in one cycle. There is
no interlock, so the compiler schedules every operation and every switch route
from the latencies given here.

The block is hardened once, flat, on ASAP7 at 900 MHz (1.111 ns), and placed
eight times. The clustered organization follows *Custom-Fit Processors*
(section 2, on register ports as the cycle limit) and the *Lx customizable VLIW
platform* paper (section 3, on clusters and intercluster copies).

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - the whole core: units, register files, switch, stream engine, SRAMs,
       configuration registers
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - the control ring node and its side of the two crossings

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``), taken
through a two-stage reset synchronizer and applied synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. The internal reset is asserted
two edges after the pin falls and released two edges after it rises. A reset
clears only its own domain.

In ``func``, ``clk`` may run slower than 900 MHz. The core is synchronous, and
each crossing between the domains is a request or acknowledge through a
two-stage synchronizer, or data held until the other side has answered, so
nothing in the block depends on the ratio of the two clocks. Only the latency
of a ring access that crosses into the core grows. The core side raises the
acknowledge four to six ``clk`` cycles after the request rises, within one ring
cycle at 900 MHz, which gives the five ring cycles of such an access (see
Control ring). Each further ring cycle that the acknowledge needs adds one ring
cycle to the access.

Either clock may also be stopped in ``func`` at any time, provided that it
stops and restarts with no phase shorter than at its rated period. The block
has no timer and every register keeps its value while its clock is stopped, so
the block resumes where it stopped. The sequencer, the exchange network and
the stream link exchange words with the cluster at every ``clk`` edge, so
``clk`` must stop and restart for them and the cluster together, and
``ring_clk`` likewise for the whole ring. A ring access that crosses into the
core waits at the node while either clock is stopped, with ``ring_out_valid``
low, and completes normally once both clocks run again. The host therefore sees
the packet return only after ``clk`` has restarted. A reset acts only on edges
of its own clock, so that clock must run while the reset is applied.

In ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and every clock
gate passes the clock through its test enable. There are eight scan chains on
``clk`` and one on ``ring_clk``.

Instruction word
----------------

The instruction register (IR) captures ``seq_instr`` and ``seq_imm`` at the end
of every cycle in which ``seq_stall`` is low. The word in the IR is said to be
in its RD cycle. Bits that are not listed are reserved, must be zero and are
ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4f+3 .. 4f (f = 0 .. 12)
     - ``rd_addr[f]``
     - read address of register file f
   * - 52+8f+3 .. 52+8f
     - ``src[f]``
     - switch source written into register file f, 0 for no write
   * - 52+8f+7 .. 52+8f+4
     - ``wr_addr[f]``
     - entry of register file f that the switch writes
   * - 159 .. 156
     - ``so_src[0]``
     - switch source pushed into stream-out buffer SO0, 0 for no push
   * - 163 .. 160
     - ``so_src[1]``
     - switch source pushed into SO1
   * - 164+9u+4 .. 164+9u (u = 0 .. 2)
     - ``alu_op[u]``
     - ALU u operation
   * - 164+9u+6 .. 164+9u+5
     - ``alu_lanes[u]``
     - 0: one 32-bit lane, 1: two 16-bit lanes, 2: four 8-bit lanes, 3: as 0
   * - 164+9u+7
     - ``alu_sat[u]``
     - saturate instead of wrap, for the operations that say so
   * - 164+9u+8
     - ``alu_bimm[u]``
     - operand B is the immediate instead of register file B
   * - 192+2u+1 .. 192+2u (u = 0, 1)
     - ``mul_mode[u]``
     - multiplier u: 0 none, 1 two 16x16 lanes, 2 four 8x8 lanes, 3 none
   * - 197 .. 196
     - ``sp_op``
     - scratchpad: 0 none, 1 load, 2 store, 3 none
   * - 198
     - ``xch_send``
     - exchange unit loads ``xch_out`` from register file XD
   * - 200 .. 199
     - ``si_pop[1:0]``
     - pop the head word of SI0, SI1
   * - 202 .. 201
     - ``si_end[1:0]``
     - end of input stream SI0, SI1 (see Streams)
   * - 204 .. 203
     - ``so_end[1:0]``
     - end of output stream SO0, SO1 (see Streams)
   * - 212 .. 205
     - ``count[3:0]``
     - 2-bit look-ahead access counts of SI0, SI1, SO0, SO1 (bits 206..205 for
       SI0, then upward)
   * - 220 .. 213
     - ``end_count[3:0]``
     - 2-bit look-ahead end counts of SI0, SI1, SO0, SO1 (bits 214..213 for
       SI0, then upward)

Register files, in field order f: ``A0A``, ``A0B``, ``A1A``, ``A1B``, ``A2A``,
``A2B`` (ALU operands), ``M0A``, ``M0B``, ``M1A``, ``M1B`` (multiplier
operands), ``SPA`` (scratchpad address), ``SPD`` (scratchpad store data) and
``XD`` (exchange send data).

Switch sources: 1 ALU0, 2 ALU1, 3 ALU2, 4 MUL0, 5 MUL1, 6 scratchpad load
result, 7 exchange receive register, 8 SI0 head word, 9 SI1 head word. Codes 0
and 10 to 15 write nothing and push nothing.

The all-zero word is a no-op: it reads, writes, pushes and pops nothing, starts
no operation and carries zero counts. The IR resets to it.

Register files
--------------

Each of the 13 files is 1W1R, 32 bits wide and ``RF_DEPTH`` entries deep
(parameter, 8 to 16, set to 16). Entries are flip-flops, each behind its own
clock gate. With a smaller depth, a read address of ``RF_DEPTH`` or more reads
zero, and a write address of ``RF_DEPTH`` or more writes nothing.

The depth was set from the first synthesis (run ``synth-depth`` in ``runs/``),
to bring the cell count nearest the planned 50,000. Throughput does not depend on it.

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - Standard cells after synthesis
     - Standard-cell area (um2)
   * - 12
     - 44,851
     - 6,397
   * - 14
     - 46,802
     - 6,766
   * - 16
     - 48,349
     - 7,088

A read and a switch write of the same entry in the same cycle return the old
value. Register files are not reset.

Pipeline and latencies
----------------------

.. list-table::
   :header-rows: 1

   * - Cycle of word n
     - Stage
     - Work
   * - 0
     - port
     - word and immediate on the pins, captured in the IR at the end of the
       cycle
   * - 1
     - RD
     - register files read into the unit operand registers; the switch routes
       the output registers and stream heads into the files and SO buffers named
       by word n, written at the end of the cycle; SI pops and SO pushes;
       exchange send loads ``xch_out``
   * - 2
     - EX
     - ALU result into its output register; multiplier partial products;
       scratchpad SRAM access
   * - 3
     - M2
     - multiplier sum; scratchpad read data into its output register
   * - 4
     - M3
     - multiplier shift, rounding and saturation into its output register

A unit's latency L is the distance in words from the word that starts it to the
first word whose switch fields can route its result. A file written by the
switch in word n can be read by word n+1.

.. list-table::
   :header-rows: 1

   * - Unit
     - L
     - Output register when the unit has no operation
   * - ALU
     - 2
     - holds
   * - multiplier
     - 4
     - holds
   * - scratchpad load
     - 3
     - holds (stores leave it unchanged)
   * - exchange, partner cluster's receive register
     - 3
     - loads the pin every cycle
   * - SI head word
     - 0
     - the oldest word of the buffer, zero when empty

An exchange value read from XD in word n is routed in the partner cluster by
word n+3 and read there by word n+4, four cycles after the read, the latency
that the ISA fixes. Operand registers load only for a unit that has an
operation.

ALU
---

Operand A comes from the unit's A file and B from its B file or, with
``alu_bimm``, the immediate. Every operation works lane by lane at the width
``w`` that ``alu_lanes`` gives. Shift amounts are the low log2(w) bits of the B
lane.

.. list-table::
   :header-rows: 1

   * - ``alu_op``
     - Name
     - Result lane
   * - 0
     - NOP
     - no operation, the output register holds
   * - 1
     - ADD
     - a + b; with ``alu_sat``, clamped to the signed range
   * - 2
     - SUB
     - a - b; with ``alu_sat``, clamped to the signed range
   * - 3
     - ADDU
     - a + b; with ``alu_sat``, clamped to 0 .. 2^w - 1
   * - 4
     - SUBU
     - a - b; with ``alu_sat``, clamped at 0
   * - 5
     - EQ
     - all ones if a = b, else zero
   * - 6
     - LT
     - all ones if a < b signed, else zero
   * - 7
     - LTU
     - all ones if a < b unsigned, else zero
   * - 8, 9
     - MIN, MAX
     - the smaller or larger lane, signed
   * - 10, 11
     - MINU, MAXU
     - the smaller or larger lane, unsigned
   * - 12
     - SHL
     - a shifted left; with ``alu_sat``, a times 2^s clamped to the signed range
   * - 13
     - SHR
     - a shifted right, zero filled
   * - 14
     - SRA
     - a shifted right, sign filled
   * - 15, 16, 17
     - AND, OR, XOR
     - bitwise
   * - 18
     - PASS
     - a
   * - 19 .. 31
     - NOP
     - as 0

Without ``alu_sat`` every arithmetic result wraps modulo 2^w. ``alu_sat`` is
ignored by the other operations.

Multiplier
----------

Each lane forms the signed product of its A and B lanes, adds the rounding
constant 2^(s-1) when the shift s is not zero, shifts the sum right
arithmetically by s and saturates it to the signed lane width. Multiplier u
takes s from ``seq_imm[8u+4:8u]`` of its own word. In ``2x16`` mode s is 0 to
31 and the result lanes are 16 bits. In ``4x8`` mode s is the low four bits of
that field and the result lanes are 8 bits. Rounding is half up: -2.5 rounds to
-2 and 2.5 to 3.

Scratchpad unit
---------------

A load or store in word n uses ``SPA[7:0]`` as the word address, and a store
writes ``SPD``. The SRAM (256x32) is accessed at the end of EX. The read data
goes into the output register at the end of M2. A load and a store of the same
address in successive words are in order: the load in the later word sees the
store. The SRAM's output is not held through a stall, so a hold register takes
the read data in the cycle after every access, and the output register loads
from the hold register when that cycle was stalled.

Exchange unit
-------------

``xch_send`` loads ``xch_out`` from the XD file in RD, with no operand register;
otherwise ``xch_out`` holds. The receive register loads ``xch_in`` at the end of
every cycle without stall. The exchange network between clusters holds one
register, which may or may not hold during a stall. A shadow register takes the
``xch_in`` pin at the end of the first cycle of every stall, and the receive
register loads from the shadow at the end of the first cycle after the stall,
so the receive register sees the same sequence of words whether or not the
network holds.

Stall
-----

``seq_stall`` freezes, in the cycle in which it is high: the IR, every operand,
pipeline and output register, every register-file write, every SI pop and SO
push, the exchange registers (the shadow aside), and the scratchpad SRAM
enable. A stall is then only a delay: every result equals that of the same
program without stalls. The stream engine, the SRF banks and the link FIFOs
keep running, because a stream buffer that waits for data can refill only while
the stall is high. "Every SRAM enable" in the requirements is read as every
enable that the instruction stream drives, which is the scratchpad's.

``seq_stall`` arrives 500 ps into the cycle. It drives only clock-gate enables
and a few SRAM and pointer enables, never per-flop enable muxes. The
synchronized core reset has priority at every such enable (enable = reset or
(not stall and local enable)), so every synchronously reset flop sees clock
edges during reset.

``seq_stall_req`` is registered and is high during a core reset. The sequencer
ORs the eight requests and registers the result, so ``seq_stall`` follows a
request by exactly one cycle, and the word in the IR two cycles after a buffer
decides to request is the first that the stall holds. Each word carries, for
each stream, a 2-bit count of that stream's accesses in this word and the next
two on the path actually taken, and a 2-bit end count of the ``si_end``
discards or ``so_end`` pads in the same three words (see Streams and the SRF).
A stream-in buffer requests when its words held and in flight from the SRF are
fewer than the sum of the two, and a stream-out buffer when it has fewer free entries than that sum. At full
rate the count is 3 and the end count 0. At the end of a stream both fall with
the accesses left, so a drained buffer does not hold the DSP.

Because a request acts two words late, a stream's first access after a core
reset or after the stream has been idle must follow two words that carry its
count and access nothing of that stream. The counts and end counts must be
exact on the path taken: at a loop exit the compiler peels the last iteration
or the sequencer corrects them, since a count that names an access that never
comes holds the stall for ever once the buffer is drained. An end count may
leave out a discard or pad that no later access of its stream follows within
the three words (*vc_cluster interface*, Look-ahead counts).

Streams and the SRF
-------------------

The stream register file (SRF) is 16 KB in eight 256x64 SRAM banks, addressed
by an 11-bit address of 64-bit words, with the bank in bits 2..0 and the bank
row in bits 10..3. Each stream owns a circular region from its base to its
limit, inclusive. Pointers wrap from the limit to the base.

.. list-table::
   :header-rows: 1

   * - Stream
     - Reset base
     - Reset limit
     - Filled by
     - Emptied by
   * - SI0
     - 0x000
     - 0x1FF
     - link in, tag 0
     - SI0 buffer refills
   * - SI1
     - 0x200
     - 0x3FF
     - link in, tag 1
     - SI1 buffer refills
   * - SO0
     - 0x400
     - 0x5FF
     - SO0 buffer drains
     - link out, tag 0
   * - SO1
     - 0x600
     - 0x7FF
     - SO1 buffer drains
     - link out, tag 1

Each stream buffer holds eight 32-bit words and moves 64-bit words to and from
the SRF, low half first. An SI pop of an empty buffer routes zero, moves
nothing and sets the stream's error flag. An SO push into a full buffer drops
the word and sets the flag. ``si_end`` discards the high half of a 64-bit word
whose low half was the last word popped, and does nothing otherwise. ``so_end``
completes a waiting low half with a zero high half and sends the pair to the
SRF, and does nothing when no low half waits. Both act after the word's own pop
or push, and a stall holds them as it holds pops and pushes. Neither counts as
an access in the look-ahead counts. Because a discard or a pad uses a buffer
entry, each that acts is counted instead in the stream's end count, and a
buffer compares its words held and in flight (SI) or its free entries (SO)
with the count plus the end count.

Each link-in stream has a four-entry FIFO. ``link_in_ready[s]`` is registered:
high in cycle t gives permission to present one word for stream s in cycle
t+1, and is high only while the FIFO has room for that word and for one more
already permitted. A word that arrives for a full FIFO is dropped and sets the
stream's link error flag. A word that arrives without permission is taken if
the FIFO has room. Words presented during a core reset are ignored, and
``link_in_ready`` is low then.

The link-out side reads link words from the two SO regions, in turn when both
hold data, into a four-word queue in front of its output register, and holds
the word in that register until ``link_out_ready`` is high at a clock edge. A
read is granted only while the queue has room for it beside the reads in
flight. After ``link_out_ready`` has been low, up to five words of one stream
can therefore leave before a word of the other, though the words of each
stream leave in order. While the receiver takes no words, an SO stream holds
its region, the four link words of its buffer and its share of the five in
the queue and the register.

The stream engine serves up to six bank requests each cycle (one link-in write,
one link-out read, two refills, two drains). Requests that meet on one bank are
served one per cycle in a fixed order: the link-in write, then the SI0 and SI1
refills, the SO0 and SO1 drains, and the link-out read. The link-in write
comes first because at full rate it cannot make up a lost cycle, while the
buffers have slack. When both link-in FIFOs hold a word, the engine takes the
one whose bank no refill or drain wants, else the two in turn. The order
changes only timing, never data, because each stream's region is read and
written in pointer order.

A buffer asks for a refill when its words held and in flight are six or fewer
and its region is not empty, and for a drain when it holds a whole 64-bit word
and its region has room. A region holds ((limit - base) mod 2048) + 1 words,
1 to 2,048. A limit below the base wraps past 0x7FF, and a limit of base - 1
gives the whole SRF. Each stream keeps its own pointers and fill count, and
nothing checks one region against another, so the regions of streams in use
at the same time must not overlap. A stream that writes into a shared word
overwrites the other stream's data.

A stream's base and limit are written to shadow registers and take effect
together when the limit is written, and only while the stream is idle: its
buffer, link FIFO and region are empty, no word of it is in flight and the
count of the word in the IR is zero. The pointers then restart at the new base.
A limit write to a busy stream is dropped and sets the stream's descriptor
error flag. The shadow base keeps its written value either way.

Control ring
------------

The ring node passes packets from ``ring_in_*`` to ``ring_out_*`` through one
register stage on ``ring_clk``. A packet is a valid bit, an operation (0 none,
1 read, 2 write, 3 enumerate), a cluster index, a register address and 32 bits
of data. The ring carries one packet at a time.

Enumerate gives the node the packet's cluster field as its index, sets the
node's enumerated flag, and passes the packet on with the cluster field plus
one. A read or write whose cluster field equals the index of an enumerated node
is served there: the node holds the packet, does the access and passes the
packet on, for a read with the data replaced by the register's value. Every
other packet passes unchanged. The index and the enumerated flag are in the
ring domain and are cleared only by the ring reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0
     - cluster index in bits 2..0, enumerated flag in bit 8
     - read, answered in the ring stage; a write passes unchanged
     - 0
   * - 1, 2
     - SI0 base, limit (bits 10..0)
     - read, write
     - 0x000, 0x1FF
   * - 3, 4
     - SI1 base, limit
     - read, write
     - 0x200, 0x3FF
   * - 5, 6
     - SO0 base, limit
     - read, write
     - 0x400, 0x5FF
   * - 7, 8
     - SO1 base, limit
     - read, write
     - 0x600, 0x7FF
   * - 9
     - stall-cycle counter: cycles with ``seq_stall`` high outside reset,
       counted one cycle late, saturating at 0xFFFF_FFFF: a stall counted at
       all ones leaves all ones (release 1.3, the metal-only ECO; release 1.2
       wrapped to zero at 2^32)
     - read; a write loads it, and a stall cycle counted in the same cycle is
       lost
     - 0
   * - 10
     - sticky error flags (below)
     - read; writing 1 clears a bit, and a flag set in the same cycle stays
       set
     - 0
   * - 11
     - stream idle: bit 0 SI0, bit 1 SI1, bit 2 SO0, bit 3 SO1
     - read; writes are ignored
     - 0xF
   * - 12 .. 15
     - none
     - reads zero, writes are ignored
     -

Error flag bits: 0, 1 pop of an empty SI0, SI1; 2, 3 push into a full SO0, SO1;
4 to 7 limit write dropped for SI0, SI1, SO0, SO1; 8, 9 link word dropped for
SI0, SI1.

Base and limit reads return the active values. The configuration has one copy,
in the core. A core access crosses by a four-phase request and acknowledge: the
node holds address, data and the write bit in registers, raises the request,
and the core side, on the synchronized request's rising edge, writes the
register or takes a snapshot of it, then raises the acknowledge. The node takes
the snapshot on the synchronized acknowledge, drops the request, and passes the
packet. It raises no new request until the acknowledge has fallen. Accesses to
registers 1 to 15 cross into the core and, at the rated clocks, take five ring
cycles, during which ``ring_out_valid`` is low (see Clocks and domains for a
slower ``clk``). An access to register 0 passes in one. A packet
that arrives while the node holds another is dropped; the ring carries one
packet at a time, so this happens only when that rule is broken.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domain
   * - core (``rst_n``)
     - IR to the no-op word, pipeline and output registers cleared, stream
       buffers, FIFOs and pointers emptied, configuration to reset values, stall
       counter and flags cleared; ``seq_stall_req`` high, ``link_in_ready`` and
       ``link_out_valid`` low, ``xch_out`` zero. Switch source 7 is undefined
       until a word that the partner sent after the reset has arrived, since
       the network register may hold an older one, and a stall that spans the
       end of the reset counts as one that starts in the first cycle after it.
     - the ring node keeps its index and passes packets; a packet whose core
       access has not been acknowledged waits, and the access is done after
       the core reset ends, on the reset configuration; an access already
       acknowledged counts as done before the reset (a read returns the
       snapshot, a write is undone by the reset)
   * - ring (``ring_rst_n``)
     - index, enumerated flag, packet registers and request cleared;
       ``ring_out_valid`` low
     - configuration unchanged; a write that meets the reset is applied whole
       (once the core has seen the request) or not at all, a read is dropped
       with its packet; the node serves no read or write until an enumerate
       has passed it

Block structure
---------------

The RTL is in ``rtl/``, one module per file. The core reset inside the block is
active high (``rst``) and synchronous.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``vc_cluster``
     - top: port registers, reset synchronizers, the units below
   * - ``vc_datapath``
     - IR and decode, 13 register files, writeback switch, ALUs,
       multipliers, scratchpad unit, exchange unit
   * - ``vc_stream``
     - SRF banks and arbitration, stream buffers, link FIFOs and link ports,
       descriptors, stall request
   * - ``vc_config``
     - core side of the ring crossing, stall-cycle counter, error flags,
       register read mux
   * - ``vc_ring_node``
     - ring packet stage, cluster index, ring side of the crossing
   * - ``vc_clock_gate``
     - wrapper of the kit's integrated clock gate
   * - ``vc_sync``, ``vc_reset_sync``
     - two-stage synchronizer and reset synchronizer
   * - ``vc_sram_256x64``, ``vc_sram_256x32``
     - wrappers of ``fakeram_256x64`` and ``fakeram7_256x32``

The interfaces between the partitions:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``stall``
     - port, all
     - ``seq_stall`` as it arrives
   * - ``si_pop[1:0]``, ``si_end[1:0]``, ``so_end[1:0]``, ``count[7:0]``,
       ``end_count[7:0]``
     - datapath, stream
     - IR fields, not qualified by the stall
   * - ``so_push[1:0]``, ``so_data0[31:0]``, ``so_data1[31:0]``
     - datapath, stream
     - push strobes (``so_src`` not zero, not qualified by the stall) and the
       switch's words for SO0, SO1
   * - ``si_head0[31:0]``, ``si_head1[31:0]``
     - stream, datapath
     - registered head words, zero when empty
   * - ``desc_we``, ``desc_addr[3:0]``, ``desc_data[10:0]``
     - config, stream
     - one-cycle write of ring registers 1 to 8
   * - ``desc_rdata[10:0]`` for ``desc_addr``, ``stream_idle[3:0]``
     - stream, config
     - active base or limit, idle bits
   * - ``error_set[9:0]``
     - stream, config
     - one-cycle pulses that set the error flags
   * - ``ring_req``, ``ring_we``, ``ring_addr[3:0]``, ``ring_wdata[31:0]``
     - ring node, config
     - held request (ring domain)
   * - ``ring_ack``, ``ring_rdata[31:0]``
     - config, ring node
     - acknowledge and held snapshot (core domain)

Timing budgets
--------------

Every budget is counted from the mean clock arrival at the registers, at the
SS corner (0.63 V, 100 C) with 5% derates, 10% on the SRAMs (their views are
typical only), 33 ps of setup uncertainty and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside the cluster
   * - north inputs (``seq_instr``, ``seq_imm``, ``seq_stall``) to a register
     - 500 ps
     - 611 ps, less uncertainty and setup
   * - ``seq_stall`` to the clock-gate enables
     - 500 ps
     - about 470 ps for the input buffer, the tree across the core and the
       gate's own setup (45 ps), after uncertainty and derate
   * - east, ``xch_in`` to its register and ``xch_out`` from its register
     - 722 ps
     - 389 ps, so both registers sit within a few microns of their pins with
       one buffer and no logic between
   * - south, link ports
     - 444 ps
     - 667 ps
   * - west, ring ports
     - 4 ns
     - 6 ns on the 10 ns ring clock

The ring crossings are bounded by one ``clk`` period (1,111 ps) and exempt from
hold, since the two clocks are asynchronous.

Clocking
--------

The ``clk`` pin sits at the centre of the north edge. The tree has a buffered
trunk to the core centre, the clock gates at the leaf level next to their
registers, and the SRAM clock pins on the register tree. The aim is about
250 ps of insertion delay and 30 ps of skew at the port registers. The
``ring_clk`` tree is small and serves the ring node on the west side. Flops and
clock buffers are LVT.

Scan
----

Every flop is an ``SDFH`` scan flop on ``scan_en``, whose only output is
``QN``, so a chain inverts where it holds an odd number of flops. The eight
``clk`` chains and the ``ring_clk`` chain start and end at ``scan_in[i]`` and
``scan_out[i]`` on the west edge, each port moved along the edge to the
height of its chain's end. A synchronizer's first stage never ends a chain.

A clock gate (the ``ICG`` of a unit stage or of a register-file entry) and
the flops that it clocks form a group, and the ungated flops of each clock
form one more. The 299 gates hold 32 flops in the median and 244 at most (the
IR), and the ungated ``clk`` flops number 374. A chain enters each group once
and takes its flops in a serpentine of square-root stripe count over the
group's box. The ``clk`` flops are cut into eight bands of equal count by
height, a gate's flops never split between bands, so the chains differ by
less than the largest group. In its band a chain visits the groups eastward
along the upper half and westward along the lower half, and ends with the
group that reaches farthest west, so that its last flop lies near the west
edge. The group count per chain less one is the number of boundaries: 296
over the nine chains on the placement of ``dabb4bb``. The order costs scan
wire, because a register file's entries interleave in the placement: 49.6 mm
from flop to flop there, against 18.0 mm for the order by location alone.

A scan link meets hold when the launching flop's clock-to-``QN`` and the wire
exceed the capturing flop's hold time, the 8 ps of hold uncertainty and the
capture clock's lead over the launch clock. The flow repairs hold on shift
paths with a 12 ps margin at both corners. Before repair, on the clock tree
of ``dabb4bb`` (``scripts/scan_boundaries.tcl``), 78 of the 10,470 links
within a group came under that margin, all with positive slack, and at the
boundaries:

.. list-table::
   :header-rows: 1

   * - Capture clock less launch clock at FF
     - Boundaries
     - Median hold slack
     - Under the 12 ps margin
   * - under -10 ps
     - 19
     - +25.1 ps
     - 0
   * - -10 to -2 ps
     - 33
     - +13.9 ps
     - 13
   * - -2 to +2 ps
     - 194
     - +8.2 ps
     - 173
   * - +2 to +10 ps
     - 32
     - +8.2 ps
     - 22
   * - over +10 ps
     - 18
     - -6.2 ps
     - 14

Two of three boundaries join gates whose clocks arrive within 2 ps of each
other, so no order of the groups changes their slack, and most of them still
fall under the margin by a few picoseconds, which one hold buffer covers. A
lockup latch (``DLLx1``, transparent while the launch clock is low) would
give half a shift period of hold at each boundary, but it costs a cell
wherever one buffer serves and adds a latch to the netlist's structure and
equivalence checks. Ordering only the 18 boundaries whose capture clock comes
more than 10 ps late would save a few buffers at the price of long scan
wires. The chains therefore place no lockup latch, the groups are ordered
for wire length, and the hold repair takes the boundaries. On the global-route
database of that run, 366 hold buffers sit on shift-only paths: 248 at
boundaries, 109 inside groups and 9 after the ``scan_in`` ports' buffers
(``scripts/hold_buffers.tcl``).

Floorplan
---------

The core is sized from the synthesized area at 52% utilization and 1.2:1
(width to height), but no narrower than the SRF row. At 16 register-file
entries the standard cells take 7,873 um2 with scan flops counted and the nine
macros 5,969 um2, so the core is 26,639 um2, 178.74 x 149.04 um, inside a die of
183.06 x 153.36 um (record ``place`` in ``runs/``). The SRF row needs eight
16.72-um banks, four 9-um channels and 2 um at each end, 173.8 um, so the row
fits and the width comes from the area.

* The eight SRF banks sit in one row along the south edge as four mirrored
  pairs (MY then R0). Each pair's pin edges face a shared 9-um channel, and the
  pairs abut back to back. Soft blockages keep logic out of the channels.
* The stream engine (link FIFOs, arbiter, buffers) is a band just above the
  SRF row.
* The scratchpad SRAM sits on the west edge at mid height in MY, with its pins
  facing east toward the scratchpad unit. The ring node and the scan ports are
  on the west side.
* The IR is a band along the north edge under its pins.
* The exchange flops sit at the east edge under their pins.
* The ALUs, multipliers and register files fill the centre, so that the nine
  output registers sit near the middle of the switch.

Pins are placed by interface: ``seq_*``, ``clk`` and ``rst_n`` on the north
edge on M5 with ``clk`` at the centre, ``xch_*`` on the east edge on M4,
``link_*`` on the south edge on M5, crossing the SRF row above the macros'
M4, and ``ring_*``, ``ring_clk``, ``ring_rst_n`` and ``scan_*`` on the west
edge on M6.

The power grid has M1 and M2 rails, M5 and M6 straps that also reach the
SRAMs' M4 power pins, sparse M7 straps that join M6 to the M8 and M9 mesh, and
the mesh itself. Signals route on M2 to M7. The mesh is the chip's top power
layer over the block and carries the bumps, so the 3% static IR-drop limit
covers the whole on-die drop. It is analysed with feed points on the M9 straps,
one per bump 40 um apart for each rail, at two grid offsets half a pitch apart.

Spare cells
~~~~~~~~~~~

A metal-only change takes its gates from spare cells, which the placement
stage adds after global placement and repair, ahead of its legal placement
(``flow/spares.tcl``). The spares stand in clusters, one near each point of a
square grid of 28 um pitch centred on the core. Distances here run along x and
y, as wires do, from a cell's centre to the middle of a cluster. On a square
grid every point has two grid points within one pitch, so with 20 gates in
each cluster a change of about 40 gates finds them within about 30 um of its
logic. A cluster contains:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 3 each
     - gating, inversion
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - enables and qualifiers
   * - ``AO22x1``
     - 2
     - with an inverter on the select, a two-input multiplexer, which the kit
       lacks
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - polarity, compare
   * - ``BUFx2``, ``BUFx4f``
     - 2, 1
     - repeaters and hold delay on the new wires
   * - ``TIEHIx1``
     - 1
     - a constant 1
   * - ``TIELOx1``
     - 1
     - holds every input of the cluster low

Every spare is LVT, the flavour of the flops and clock buffers. A metal-only
change cannot swap a flavour, and its new wires can run 30 um, so the spares
take the faster of the two common flavours. SLVT spares would leak most and
count against the SLVT share. None is a weak ``xp`` or ``x1p`` cell, which
repair never uses either. With every input low, every output is static.

For each grid point the stage queries the globally placed database for the
nearest window of four rows, twice the cluster's length in all, that is at
least half free and lies clear of the SRAMs and their 2 um halos. The cluster
goes into that window, and the stage's detailed placement legalises it with
the rest. A point over an SRAM moves to the nearest such window. In the two
lowest grid rows this puts eight clusters into the SRF channels, two in each,
where the link ports' buffers also sit. A point whose window falls within half
a pitch of a cluster already placed is left out, as three of the 42 points
are. Points are taken in order of their distance from their windows, so a
point on free space keeps its own.

A spare is named ``spare_c<column>r<row>_<cell>_<n>``, with the columns counted
from the west and the rows from the south (``spare_c3r2_NAND2x1_0``). The
cluster's tie cell is ``spare_c3r2_tie`` and its net ``spare_c3r2_low``. Every
spare and every tie net is ``dont_touch``, so that no repair removes, resizes
or buffers them. Reports that count cells give the spares apart, by their
``spare_`` prefix. The stage stops when any cell lies farther than
``SPARE_MAX_DISTANCE_UM`` (36 um) from every cluster, or when a spare is not
``dont_touch`` or has an input off its cluster's tie net
(``flow/spare_check.py``). On the final database of release 1.2 (pass A,
``make signoff`` at ``2998786``, own check ``spares``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Grid
     - 28 um pitch, 7 columns by 6 rows, 39 clusters
   * - Spares
     - 858, of which 780 gates and 78 tie cells, 80.2 um2
   * - Share of the placed cells
     - 858 of 53,781 (1.6%)
   * - Share of the cell area
     - 80.2 of 8,762.6 um2 (0.9%), 0.30% of the core
   * - Nearest cluster, worst and 99th percentile
     - 35.0 um, 25.9 um
   * - Second nearest cluster, worst and 99th percentile
     - 50.7 um, 31.0 um

The worst cells lie at the ends of the SRF row, in the 2.5 um beside the
outer banks where no window fits, and are served from the outer channels and
the band above; the worst of them is a gate of the link logic beside bank 7,
35.0 um from its nearest cluster. The reach is therefore judged at 36 um.

The fabric holds no spare flops, so a metal-only change adds no register. It
can only take a register whose function the change itself removes. A spare
flop could not be ``dont_touch``, since the tree builder stops on such a flop
(``ODB-0370``), and with its clock tied it would have to come after the scan
stitch and be listed off the chains in ``scripts/scan_exceptions.txt``. To be
used, it would join a leaf of the balanced tree, whose worst clock-pin slew in release 1.1 was
within 2 ps of its limit (``runs/clock.rst``), and a chain, which
changes the chain lengths that the top's test patterns follow. The likely metal-only fixes in this block
are combinational (a decode term, a qualifier, a polarity), so a change that
needs new state waits for a change of the base layers.
