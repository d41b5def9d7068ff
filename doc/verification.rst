Verification
============

The cluster is verified at its ports by one self-checking testbench,
``tb/vc_cluster_tb.sv``, against a bit-exact word-level model in ``model/``.
The model generates every program, input stream and expected result in
``tests/cases/`` (``python3 model/gen_cases.py``, fixed seeds). The testbench
plays the sequencer, the link sender and receiver, the exchange network
register and the ring master, and compares every output word in order for each
stream. Results never depend on the stall pattern or on link timing, so the
same expected data serve every stall pattern.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - RGB to YCbCr colour conversion with the JFIF coefficients, link keeping
       pace, no injected stall; prints the workload figures and fails when
       stalls reach 2% or the issue rate falls below 0.98
   * - ``test=fir``
     - symmetric FIR kernel
   * - ``test=peak``
     - five arithmetic operations, eight int8 products and four stream words in
       every word
   * - ``test=units``
     - every ALU operation in every lane mode, saturation and wrap edges,
       rounding ties, shifts by 0 and by the maximum, both multiplier modes,
       register files holding every entry across words that write nothing,
       and scratchpad stores and loads with a forced stall on every word after
       the lead-in, so that the load data waits in its hold register
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - random programs under random stalls: single, back to back, long, in
       every pipeline stage and in the first cycle after reset, and a last
       program that starts with the stall counter 150 below 0xFFFF_FFFF and
       has 200 forced stall cycles besides the random ones, after which
       register 9 reads 0xFFFF_FFFF
   * - ``test=exchange,xnet=hold``, ``test=exchange,xnet=free``
     - exchange traffic without and with random stalls, against a network
       register that holds on stall and one that does not. The last program's
       forced stalls are given before its segment command, which drops them,
       so that program runs without injected stalls
   * - ``test=ring``
     - enumerate, read and write of every register, stall counter, error flags
       and their clear. The stall counter also carries into bit 31, reaches
       0xFFFF_FFFF and holds there under more stalls, takes a write while
       saturated and counts on from it, is cleared by a core reset, and
       saturates after a write that lands in a stall of 1,000 cycles
   * - ``test=resets``
     - core reset alone and ring reset alone in mid-traffic, after odd and even
       numbers of ring writes, an access in the first cycle after each reset,
       a core reset held with ``seq_stall`` high, a load pending at the reset
   * - ``test=streams``
     - stream ends of 1, 2 and 3 words with a forced stall on each of the last
       accesses in turn, odd lengths closed by ``si_end`` and ``so_end``,
       unequal rates, a stream sent a region ahead, descriptor writes to busy
       and idle streams, a loop exit with exact counts and a forced stall on
       each of its last three words, and a program start with late link data.
       On every stream, a pad or a discard in every word (an SO region of one
       link word with the receiver stopped, an SI sender at half rate), and
       streams of one to five words under random stalls and a slow link. The
       ends of these streams are either followed at once by the next stream's
       accesses or left out of the end counts, with the stream's next access
       three or more words later. For the ends left out, the SO regions hold
       one or two link words, and a sender that uses its permissions at random
       and a slow receiver take turns at being the slower side, so that the SI
       buffers run dry and the SO buffers fill
   * - ``test=link``
     - ready rule with a sender that uses the previous cycle's ready, random
       ``link_out_ready``, a word sent without permission to a full FIFO
       (dropped and flagged)

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and the testbench catches all of them but one, which changes no
output: ``rtl/vc_stream_out.sv:52``, ``accepting`` stuck at 1 in the
push decode of SO1 word slot 1. It writes ``so_data1`` into the slot that the
next push will fill. Without a push the switch port drives ``so_data1`` to
zero, and the slot is drained only after a push or an ``so_end`` pad has filled
it.

Two earlier survivors, a stuck register-file write enable and a stuck
scratchpad access, led to the register-hold words of ``test=units`` and the
pending-load case of ``test=resets``.
