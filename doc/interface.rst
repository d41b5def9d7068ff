vc_cluster interface
====================

The cluster meets the rest of the DSP on four edges. The sequencer on the north
edge broadcasts the instruction word and collects the stall request. The
exchange network on the east edge carries words between partner clusters. The
stream link on the south edge fills and drains the stream register file (SRF),
and the control ring on the west edge reaches the configuration registers. The
ring and one scan chain run on ``ring_clk`` and everything else on ``clk``.
All outputs are driven from registers.

Ports
-----

A budget is the delay outside the block, counted from the launching edge for an
input and up to the capturing edge for an output. Before uncertainty this leaves
611 ps inside the block on the north edge, 389 ps on the east edge, 667 ps on
the south edge and 6 ns on the ring.

North edge, sequencer:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.111 ns in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 500 ps
     - core reset, active low, synchronized inside the block
   * - ``seq_instr``
     - in
     - 256
     - ``clk``
     - 500 ps
     - decoded instruction word
   * - ``seq_imm``
     - in
     - 32
     - ``clk``
     - 500 ps
     - immediate, captured with ``seq_instr``
   * - ``seq_stall``
     - in
     - 1
     - ``clk``
     - 500 ps
     - global stall, the registered OR of the eight clusters' requests
   * - ``seq_stall_req``
     - out
     - 1
     - ``clk``
     - 500 ps
     - stall request of this cluster

East edge, exchange network:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``xch_in``
     - in
     - 32
     - ``clk``
     - 722 ps
     - word from the network register that the partner cluster feeds
   * - ``xch_out``
     - out
     - 32
     - ``clk``
     - 722 ps
     - word sent into the network

South edge, stream link:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``link_in_data``
     - in
     - 64
     - ``clk``
     - 444 ps
     - input stream word
   * - ``link_in_stream``
     - in
     - 1
     - ``clk``
     - 444 ps
     - stream of the input word, 0 for SI0 and 1 for SI1
   * - ``link_in_valid``
     - in
     - 1
     - ``clk``
     - 444 ps
     - an input word is presented in this cycle
   * - ``link_in_ready``
     - out
     - 2
     - ``clk``
     - 444 ps
     - bit s permits one word for stream s in the next cycle
   * - ``link_out_data``
     - out
     - 64
     - ``clk``
     - 444 ps
     - output stream word
   * - ``link_out_stream``
     - out
     - 1
     - ``clk``
     - 444 ps
     - stream of the output word, 0 for SO0 and 1 for SO1
   * - ``link_out_valid``
     - out
     - 1
     - ``clk``
     - 444 ps
     - an output word is presented
   * - ``link_out_ready``
     - in
     - 1
     - ``clk``
     - 444 ps
     - the receiver takes the presented word at the edge that ends this cycle

West edge, control ring and scan:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - 4 ns
     - ring reset, active low, synchronized inside the block
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 4 ns
     - packet valid bit from the previous node
   * - ``ring_in_op``
     - in
     - 2
     - ``ring_clk``
     - 4 ns
     - packet operation
   * - ``ring_in_cluster``
     - in
     - 3
     - ``ring_clk``
     - 4 ns
     - packet cluster index
   * - ``ring_in_addr``
     - in
     - 4
     - ``ring_clk``
     - 4 ns
     - packet register address
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - 4 ns
     - packet data
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 4 ns
     - packet valid bit to the next node
   * - ``ring_out_op``
     - out
     - 2
     - ``ring_clk``
     - 4 ns
     - packet operation
   * - ``ring_out_cluster``
     - out
     - 3
     - ``ring_clk``
     - 4 ns
     - packet cluster index
   * - ``ring_out_addr``
     - out
     - 4
     - ``ring_clk``
     - 4 ns
     - packet register address
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - 4 ns
     - packet data
   * - ``scan_en``
     - in
     - 1
     -
     - 4 ns in ``shift``
     - 1 in ``shift`` mode
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``ring_clk``
     - 4 ns in ``shift``
     - scan chain inputs, eight chains on ``clk`` and one on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``ring_clk``
     - 4 ns in ``shift``
     - scan chain outputs

In ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and the clock
gates pass the clock through their test enable.

Instruction word
----------------

The instruction register (IR) captures ``seq_instr`` and ``seq_imm`` at the end
of every cycle in which ``seq_stall`` is low. A word on the pins in a stalled
cycle is not captured, and the sequencer presents each word again until a cycle
without stall has taken it. The word in the IR is in its RD cycle. Reserved bits
must be zero. The all-zero word is a no-op that accesses nothing and carries
zero counts, and the IR resets to it.

The fields below act at the ports. The fields that drive the units are listed in
the *Velvetleaf-VC arithmetic cluster specification*, section Instruction word.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - ``so_src[0]``
     - 159 .. 156
     - switch source pushed into SO0, 0 for no push
   * - ``so_src[1]``
     - 163 .. 160
     - switch source pushed into SO1, 0 for no push
   * - ``xch_send``
     - 198
     - load ``xch_out`` from register file XD
   * - ``si_pop[0]``, ``si_pop[1]``
     - 199, 200
     - pop the head word of SI0, SI1
   * - ``si_end[0]``, ``si_end[1]``
     - 201, 202
     - end of input stream SI0, SI1
   * - ``so_end[0]``, ``so_end[1]``
     - 203, 204
     - end of output stream SO0, SO1
   * - SI0 count
     - 206 .. 205
     - look-ahead access count of SI0
   * - SI1 count
     - 208 .. 207
     - look-ahead access count of SI1
   * - SO0 count
     - 210 .. 209
     - look-ahead access count of SO0
   * - SO1 count
     - 212 .. 211
     - look-ahead access count of SO1
   * - SI0 end count
     - 214 .. 213
     - look-ahead end count of SI0
   * - SI1 end count
     - 216 .. 215
     - look-ahead end count of SI1
   * - SO0 end count
     - 218 .. 217
     - look-ahead end count of SO0
   * - SO1 end count
     - 220 .. 219
     - look-ahead end count of SO1

Switch sources 8 and 9 route the head words of SI0 and SI1, and source 7 routes
the exchange receive register. Routing a head word and popping it are separate
fields. A head word reads zero while its buffer is empty.

Stall
-----

``seq_stall_req`` is registered. The sequencer ORs the eight requests and
registers the result, so ``seq_stall`` follows ``seq_stall_req`` by exactly one
cycle. Another cluster's request can raise ``seq_stall`` in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - t
     - a stream buffer compares its fill with the count plus the end count of
       the word in the IR
       and decides to request
   * - t+1
     - ``seq_stall_req`` is high
   * - t+2
     - ``seq_stall`` is high and the word in the IR is held

The words in the IR in cycles t and t+1 still complete, which is why the counts
look two words ahead.

In a cycle with ``seq_stall`` high the following hold: the IR, the operand,
pipeline and output registers, the register-file writes, the SI pops and SO
pushes, the exchange registers (the shadow register aside) and the scratchpad
SRAM enable. The SRF banks, the link FIFOs and the stream engine keep running,
because a buffer that waits for data can refill only while the stall is high.
The requirement that a stall freeze every SRAM enable is read as every enable
that the instruction stream drives, which is the scratchpad's. A stall is only a
delay, and the results equal those of the same program without stalls.

Look-ahead counts
~~~~~~~~~~~~~~~~~

Each word carries a 2-bit count and a 2-bit end count for each stream. The
count is the number of that stream's accesses (pops for SI0 and SI1, pushes for
SO0 and SO1) in this word and the next two words on the path actually taken.
The end count is the number of those three words whose ``si_end`` discards a
high half or whose ``so_end`` pads a waiting low half (see Odd-length streams).
An ``si_end`` or ``so_end`` that finds no half word does nothing and is not
counted. Both are in words, not cycles, and stalls do not change them.

Each buffer holds eight 32-bit words, and a discard or a pad uses one of them
as a pop or a push does. A stream-in buffer therefore requests a stall when its
words held and in flight from the SRF are fewer than the count plus the end
count of the word in the IR, and a stream-out buffer when it has fewer free
entries than that sum. A word in flight lands by the end of the next cycle,
before the first word that the request could hold. At full rate
the count is 3 and the end count 0. At the end of a stream both fall with the
accesses left, and a drained buffer does not hold the DSP.

Because a request acts two words late, the first access of a stream after a core
reset, or after the stream has been idle, must follow two lead-in words that
carry its count and access nothing of that stream. A program that pops SI0 in
each word from word 2 to word n, and closes the stream with ``si_end`` in word
n, carries the SI0 counts below. The end counts are those of a stream of odd
length (n even), whose ``si_end`` discards a high half. For an even length they
are zero.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Word
     - 0
     - 1
     - 2 .. n-3
     - n-2
     - n-1
     - n
     - n+1
   * - Pop
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 0
   * - Count
     - 1
     - 2
     - 3
     - 3
     - 2
     - 1
     - 0
   * - End count
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0

The counts and end counts must be exact on the path taken, with one freedom.
An end count may leave out a discard or a pad that no later access of the same
stream follows within its three words, because the high half that a discard
drops always lands with the low half popped before it, and the odd fill before
a pad always leaves the entry that the pad takes. A count that names an access
that does not come keeps the request high once the buffer has drained, and the
stall then does not clear. A count that misses an access, or an end count that
misses a discard or a pad followed by an access, can let that access meet an
empty or full buffer. At a loop exit the last words must carry the counts and
end counts of the exit path, which the compiler gets by peeling the last
iteration or the sequencer by correcting them. A stream whose length is not
known when the program is written can leave its end out of the end counts if
the stream's next access comes at least three words after the end.

Exchange
--------

``xch_send`` loads ``xch_out`` from register file XD at the end of the word's RD
cycle. Otherwise ``xch_out`` holds.

Between the ``xch_out`` of one cluster and the ``xch_in`` of its partner the
network holds one register, which may or may not hold during a stall. The
receive register loads ``xch_in`` at the end of every cycle without stall. A
shadow register takes ``xch_in`` at the end of the first cycle of every stall,
and the receive register loads from the shadow at the end of the first cycle
after the stall. The receive register therefore sees the same sequence of words
whether or not the network register holds. A value that word n reads from XD can
be routed in the partner by word n+3 and read there by word n+4.

Stream link
-----------

Input
~~~~~

A word is presented by raising ``link_in_valid`` with ``link_in_data`` and
``link_in_stream``. There is no acknowledge in the cycle of the transfer.
``link_in_ready[s]`` is registered and is a permission. High in cycle t, it
allows one word for stream s in cycle t+1. It is high only while the stream's
four-entry link FIFO has room for that word and for one more word already
permitted. A word in flight therefore always finds room. The sender presents at
most one word per cycle, and only for a stream whose ready was high in the cycle
before. Each input stream has its own ready, and a stream that runs ahead does
not block the other.

Each stream owns a circular region of the SRF, from its base to its limit
inclusive, in 64-bit words. Link words enter the region in order, and the SI
buffer takes each word low half first. The first word popped is bits 31 .. 0 of
the first link word and the second is bits 63 .. 32.

Output
~~~~~~

The link-out side reads link words from the two SO regions, in turn when both
hold data, into a four-word queue in front of its output register. Once
``link_out_valid`` is high, ``link_out_data`` and ``link_out_stream`` hold until
a clock edge at which ``link_out_ready`` is high, and the word is transferred at
that edge. The first word pushed into an SO buffer leaves in bits 31 .. 0 of a
link word and the next in bits 63 .. 32.

The turn is taken when a word enters the queue, not when it leaves. After
``link_out_ready`` has been low, up to five words of one stream can therefore
leave before a word of the other. No word is lost, and the words of each stream
leave in order. While the receiver takes no words, an SO stream holds its
region, the four link words of its buffer, and its share of the five words in
the queue and the output register. When these are full, the buffer requests a
stall for any further push (Look-ahead counts).

Odd-length streams
~~~~~~~~~~~~~~~~~~

A stream with an odd number of 32-bit words ends in half a link word, which
``si_end`` and ``so_end`` close. ``si_end`` discards the high half of a 64-bit
word whose low half was the last word popped, whatever the sender put there.
``so_end`` completes a waiting low half with a zero high half and sends the pair
to the SRF, and the last link word of the stream then carries zero in bits
63 .. 32. When the word also pops or pushes, the end acts after it. An end
alone acts on the half word that an earlier word left. Each end that acts is
counted in the end counts. Without them the half word stays in the buffer and
the stream does not become idle.

Control ring
------------

The ring node passes packets from ``ring_in_*`` to ``ring_out_*`` through one
register stage on ``ring_clk``. The ring carries one packet at a time, and the
master sends a packet only after the previous one has come back.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Field
     - Ports
     - Width
     - Values
   * - valid
     - ``ring_*_valid``
     - 1
     - 1 for a packet
   * - op
     - ``ring_*_op``
     - 2
     - 0 none, 1 read, 2 write, 3 enumerate
   * - cluster
     - ``ring_*_cluster``
     - 3
     - index of the addressed cluster, or the index given by enumerate
   * - addr
     - ``ring_*_addr``
     - 4
     - register address
   * - data
     - ``ring_*_data``
     - 32
     - write data, or the read data on the way back

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Op
     - Served when
     - Action
   * - enumerate
     - always
     - the node takes the cluster field as its index, sets its enumerated flag
       and passes the packet on with the cluster field plus one
   * - read
     - enumerated and cluster field equal to the index
     - the node holds the packet, reads the register and passes the packet on
       with the data replaced by the register's value
   * - write
     - enumerated and cluster field equal to the index
     - the node holds the packet, writes the register and passes the packet on
       unchanged

Other packets pass unchanged. The index and the enumerated flag are in the ring
domain and only the ring reset clears them.

Register 0 is answered in the ring domain, and an access to it passes the node
in one ring cycle. The configuration has one copy, in the core, and accesses to
registers 1 to 15 cross into the core by a four-phase request and acknowledge.
The node holds the address, data and write bit in registers and raises the
request. On the rising edge of the synchronized request the core side writes
the register or takes a snapshot of it, then raises the acknowledge. The node
takes the snapshot on the synchronized acknowledge, drops the request and
passes the packet. It raises no new request until the acknowledge has fallen.
The time that such an access holds the packet is given in the
*Velvetleaf-VC arithmetic cluster specification*, section Control ring.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 30 12

   * - Address
     - Register
     - Bits
     - Access
     - Reset
   * - 0
     - cluster index, enumerated flag
     - 2 .. 0, 8
     - read, writes ignored
     - 0
   * - 1
     - SI0 base
     - 10 .. 0
     - read, write
     - 0x000
   * - 2
     - SI0 limit
     - 10 .. 0
     - read, write
     - 0x1FF
   * - 3
     - SI1 base
     - 10 .. 0
     - read, write
     - 0x200
   * - 4
     - SI1 limit
     - 10 .. 0
     - read, write
     - 0x3FF
   * - 5
     - SO0 base
     - 10 .. 0
     - read, write
     - 0x400
   * - 6
     - SO0 limit
     - 10 .. 0
     - read, write
     - 0x5FF
   * - 7
     - SO1 base
     - 10 .. 0
     - read, write
     - 0x600
   * - 8
     - SO1 limit
     - 10 .. 0
     - read, write
     - 0x7FF
   * - 9
     - stall-cycle counter, saturating at 0xFFFF_FFFF from release 1.3
       (wrapping to zero in 1.2)
     - 31 .. 0
     - read, a write loads it
     - 0
   * - 10
     - sticky error flags
     - 9 .. 0
     - read, writing 1 clears a bit
     - 0
   * - 11
     - stream idle (bit 0 SI0, 1 SI1, 2 SO0, 3 SO1)
     - 3 .. 0
     - read
     - 0xF
   * - 12 .. 15
     - none
     -
     - reads zero, writes ignored
     -

Bits outside the listed fields read zero, and writes to them are ignored.

Base and limit are 11-bit SRF word addresses, with the bank in bits 2 .. 0 and
the bank row in bits 10 .. 3. A write to either goes to a shadow register. Both
take effect together when the limit is written, and only while the stream is
idle. Its buffer, link FIFO and region are then empty, no word of it is in
flight and the count of the word in the IR is zero. The pointers restart at the
new base, and they wrap from the limit to the base. Reads return the active
values. A base write therefore reads back only after the limit write has taken
effect.

The stall-cycle counter counts the cycles with ``seq_stall`` high outside the
core reset. From release 1.3 it saturates: a stalled cycle counted while the
counter holds 0xFFFF_FFFF leaves it at 0xFFFF_FFFF. A ring write still loads
any value, all ones included, and takes priority over a stall counted in the
same cycle; a core reset still clears it. Release 1.2 and earlier wrapped from
0xFFFF_FFFF to zero, after 4.77 s of stall at 900 MHz. The change is the
metal-only ECO of release 1.3, made on spare cells (``eco/``).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Error bit
     - Set by
   * - 0, 1
     - a pop of an empty SI0, SI1
   * - 2, 3
     - a push into a full SO0, SO1
   * - 4 .. 7
     - a limit write dropped for SI0, SI1, SO0, SO1
   * - 8, 9
     - a link word dropped for SI0, SI1

Resets
------

Each domain has its own active-low reset, taken through a two-stage reset
synchronizer and applied synchronously. The internal reset is asserted two edges
of the domain's clock after the pin falls and released two edges after it rises.
The reset has priority over the stall, and a core reset held with ``seq_stall``
high still resets the core. A reset clears only its domain.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domain
   * - core (``rst_n``)
     - The IR holds the no-op word, pipeline and output registers are cleared,
       stream buffers, FIFOs and pointers are emptied, the configuration returns
       to its reset values and the stall counter and error flags are cleared.
       ``seq_stall_req`` is high, ``link_in_ready`` and ``link_out_valid`` are
       low and ``xch_out`` is zero. Register files are not reset. Switch source
       7 is undefined until a word that the partner sent after the reset has
       arrived (by word n+3 for a send in word n), because the network register
       may still hold a word sent before it. A stall that spans the end of the
       reset counts as one that starts in the first cycle after it, at the end
       of which the shadow register takes ``xch_in``.
     - The ring node keeps its index and passes packets. A packet that needs a
       core access waits, and the access is done after the core reset ends.
   * - ring (``ring_rst_n``)
     - The index, the enumerated flag, the packet registers and the request are
       cleared, and ``ring_out_valid`` is low.
     - The configuration is unchanged. A write that meets the reset is applied
       whole or not at all, and a read is dropped with its packet.

After a core reset the first access of each stream must follow the two lead-in
words. After a ring reset the node serves no read or write until an enumerate
has passed it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a register-file read and a switch write of the same entry in one cycle
     - The read returns the old value. The next word reads the new one.
   * - two switch routes to one destination
     - Cannot be encoded, because each register file and SO buffer has one
       source field.
   * - one switch source routed to several destinations in one word
     - Allowed. Each destination named receives the value.
   * - a scratchpad store and a load of the same address in successive words
     - In order. A load in the later word sees the store, and a load in the
       earlier word returns the old value.
   * - SRF bank requests that meet (one link-in write, one link-out read, two
       refills, two drains)
     - Each bank serves one request per cycle in a fixed order that the
       implementation is free to choose. The order changes only timing, never
       data, because each region is read and written in pointer order.
   * - link traffic during a stall
     - The link ports, link FIFOs, SRF banks and stream engine keep running.
       Only the pops and pushes of the word in the IR wait.
   * - a limit write to a busy stream
     - Dropped. The active base and limit are unchanged and the stream's error
       bit (4 to 7) is set.
   * - a ring access during a core reset
     - The packet waits at the node, and the access is done after the core
       reset ends, on the reset configuration.
   * - a ring access during a ring reset
     - The packet is cleared with the packet registers and does not come back.
       A write that meets the reset is applied whole or not at all, and a read
       is dropped. The configuration is otherwise unchanged.
   * - an SI pop of an empty buffer
     - Zero is routed, nothing moves and the stream's error bit (0, 1) is set.
   * - an SO push into a full buffer
     - The word is dropped and the stream's error bit (2, 3) is set.
   * - a link word for a full link FIFO
     - The word is dropped and the stream's error bit (8, 9) is set.
   * - both output streams with data for the link
     - Read from their regions in turn into the link-out queue. Up to five
       words of one stream can leave before a word of the other (Output). The
       words of each stream leave in order.
   * - ``si_end`` or ``so_end`` with a pop or push in the same word
     - The end acts after the pop or push.
