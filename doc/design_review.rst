Design review
=============

The table lists the faults that were found in the architecture plan before
design work began (R1 to R10), the cases found after that (S1 to S5) and the
findings of a review of the spare-cell fabric against the requirements and the
specification alone (T1 to T9), the faults found in the plan of release
1.3's metal-only change (Q1 to Q5, whose runs are those of ``afcc8fd``,
where ``eco/`` is built) and the faults of the look-ahead counts at
a stream's end and of their mend (E1 to E5). Each
row gives the case that fails, its severity, the fix adopted, and the testbench
run or layout run that covers it. Testbench runs are named by their
plusargs and layout runs by their flow step.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A stream-in buffer with a per-stream active bit has three words left and
       none coming. A stall from another cluster lands on the second-last pop,
       the buffer sits at one word with its bit set and requests a stall in
       every cycle, and nothing can refill it. A two-word stream hangs on its
       first pop.
     - high
     - Each word carries a 2-bit look-ahead count per stream of the accesses
       in that word and the next two. A buffer requests only when its words or
       free entries are fewer than the count, which falls at the stream's end.
     - ``test=streams``
   * - R2
     - With ``seq_stall`` high or unknown during a core reset, the stall keeps
       the clock gates closed, and the IR and pipeline registers see no edge.
       The first cycle without stall replays a stale or unknown word into the
       register files and the scratchpad enables.
     - high
     - The synchronized reset has priority at every clock-gate enable and
       stall-qualified enable. The IR resets to the all-zero word, which is a
       no-op.
     - ``test=resets``, four-state reset simulation (``scripts/xcheck.py``,
       key ``xcheck`` of ``make own-checks``)
   * - R3
     - With one ready for both input streams, SI1 consumed at half the rate of
       SI0 fills its region and its word blocks the head of the link FIFO.
       Ready falls for both, SI0 starves and requests a stall, the stall keeps
       SI1 from draining and the DSP deadlocks.
     - high
     - A ready for each input stream (``link_in_ready[1:0]``). The sender
       presents a word only for a stream whose ready is high.
     - ``test=streams``
   * - R4
     - Configuration copied into the core on a synchronized toggle depends on
       the parity of earlier ring writes. A core reset alone reloads the copy
       only after an odd number of writes, and a ring reset alone flips the
       toggle and loads cleared data under a running stream.
     - high
     - One copy of the configuration, in the core. Writes cross as held data
       with a four-phase request and acknowledge, and reads return by snapshot.
       The outcome of a transfer that meets either reset is specified.
     - ``test=resets``
   * - R5
     - A running stream is moved to a new region by two packets, base and
       limit. Between them its pointers run through another stream's region
       and no error is flagged.
     - medium
     - Base and limit go to shadow registers and take effect together on the
       limit write, only while the stream is idle, and the pointers restart at
       the base. A limit write to a busy stream is dropped and sets an error
       flag.
     - ``test=streams``
   * - R6
     - Cluster A sends V then W, and a stall arrives while V is in the network
       register. A network register that does not hold loads W, V is lost,
       and B writes W where the run without stall writes V.
     - high
     - A shadow register takes ``xch_in`` in the first cycle of every stall
       and feeds the receive register in the first cycle after it. The
       received sequence no longer depends on whether the network holds.
     - ``test=exchange,xnet=hold``, ``test=exchange,xnet=free``
   * - R7
     - A per-stream active bit stays set over the last two accesses of a
       stream, and the draining buffer requests two stalls that protect no
       access. On a 100-word kernel pass these alone use the whole 2% stall
       budget.
     - medium
     - The look-ahead count of R1, which falls with the accesses left.
     - ``test=workload``, ``test=streams``
   * - R8
     - If a stall froze every SRAM enable, the SRF could not refill the
       stream-in buffer whose request raised the stall, and the stall would
       never clear.
     - medium
     - "Every SRAM enable" is read as every enable that the instruction stream
       drives, which is the scratchpad's. The SRF banks, link FIFOs and stream
       engine keep running through a stall.
     - ``test=random,seed=1``, ``test=random,seed=2``
   * - R9
     - Eight 16.72 um banks and four 10 um channels make a 173.8 um row, wider
       than the 173.2 um core at 52% utilization and 1.2:1. A bank falls
       outside the core, which is an illegal macro.
     - high
     - 9 um channels give a 169.8 um row, and the core is at least 174 um wide
       with its height from the area. Hold buffers and bank muxes sit above
       the row, not in the channels.
     - floorplan check in CI (``make check-floorplan``), global route
       overflow (``make route``)
   * - R10
     - The drops of hierarchy levels add, so a block held to 3% under a top
       grid with its own drop exceeds 3% in total. The eight instances also
       meet the bump grid at different offsets.
     - medium
     - The block's M8 and M9 mesh is the chip's top power layer over the block
       and carries the bumps, and its 3% is the whole on-die drop. Feed points
       sit on M9 at a 40 um pitch per rail, at the worse of two offsets half a
       pitch apart.
     - ``signoff`` ir check with ``-D feed=a`` and ``-D feed=b``
       (``signoff/feed_a.toml``, ``signoff/feed_b.toml``)
   * - S1
     - Counts fixed by a loop body name, in the last words of the loop,
       accesses that the exit path never makes. When another cluster stalls
       the last word, the buffer drains while the count stays up, and the DSP
       hangs at the loop exit.
     - high
     - Counts are exact on the path taken, by peeling the last iteration or
       by correction in the sequencer. The *vc_cluster interface*, section
       Look-ahead counts, states the rule.
     - ``test=streams``
   * - S2
     - A ready that applied in its own cycle would have to leave the cluster,
       pass the sender's logic and return as valid in the same cycle. The
       444 ps budgets on both directions leave no time for that.
     - high
     - ``link_in_ready`` high in cycle t permits one word in cycle t+1, and the
       link FIFO raises it only while it has room for that word and for the
       word already in flight.
     - ``test=link``
   * - S3
     - After a reset or an idle period, the first two words of a program are
       past the IR before any stall that they cause can arrive. A pop in
       either of them can meet an empty buffer.
     - high
     - A stream's first access after a reset or idle follows two lead-in words
       that carry its count and access nothing of that stream.
     - ``test=streams`` (link data arriving late)
   * - S4
     - A stream with an odd number of 32-bit words leaves half a 64-bit word
       in its buffer. The stream never becomes idle, and its base and limit
       can no longer be changed.
     - medium
     - ``si_end`` discards the unused high half of the last input word, and
       ``so_end`` completes the last output word with a zero high half.
     - ``test=streams``
   * - S5
     - A core reset erased the cluster index that the ring needs to address
       packets, and the ring compared packets against an index that could
       change on ``clk``.
     - high
     - The index and the enumerated flag are kept in the ring domain and are
       cleared only by the ring reset. Register 0 is answered there.
     - ``test=resets``
   * - T1
     - The cluster mix is sized by count. A 32-bit polarity or multiplexer
       fix needs 32 XOR-type or ``AO22`` cells, one or two per cluster, so it
       spans 16 clusters, and every logic gate is x1.
     - high
     - Not changed. A change of about 40 gates of the cluster's mix fits two
       clusters; a fix as wide as a 32-bit word takes the clusters along that
       word's datapath, and the specification's floorplan section states the
       reach for the mix, not for any 40 gates. Release 1.3 confirmed it: its
       32-bit AND needed 21 NOR functions, and the three NOR2 and two AOI21 of
       each cluster near the counter ran out, so 35 gates took five clusters
       and four of them lie over 30 um from their inputs (worst 35.4 um).
     - ``flow/spare_check.py`` in the placement stage (counts, distances);
       ``runs/eco1.rst``
   * - T2
     - Two clusters within about 30 um is not met everywhere: the second
       nearest cluster is up to 50.8 um away at the ends of the SRF row and
       36.3 um above it, and only the nearest is checked.
     - medium
     - Not changed; the second distance is reported, not checked. Release
       1.3 used five clusters, c0r1 to c1r3, all within 40 um of the counter.
     - ``flow/spare_check.py`` (second-nearest figures); ``runs/eco1.rst``
   * - T3
     - A gate added on the stall, switch-enable or IR-decode paths, 30 um away
       and x1, costs tens of picoseconds, and no slack is reserved for it.
     - medium
     - Open. No routed-slack reserve is set for metal-only changes, and the
       paths that cannot take one are not listed. Release 1.3 met it: the
       counter's enable, qualified in front of its 16-stage carry chain, missed
       setup at SS by 88.8 ps, and ORing each chain net missed by 157.8 ps; a
       split carry at bit 16 passed, with +107.5 ps on the worst path through a
       spare.
     - ``runs/eco1.rst`` (three forms, timed at SS)
   * - T4
     - No spare flops, so a fix that needs new state cannot be made in metal.
     - medium
     - Not changed, for the reasons in the specification's floorplan section;
       a spare flop with its clock tied would also stop ``flow/scan.py``.
       Release 1.3 needed no new state. A spare flop would have let its
       saturation be registered a cycle early, off the carry chain.
     - none
   * - T5
     - One ``TIELOx1`` drives the 42 inputs of its cluster on a
       ``dont_touch`` net, which repair cannot split.
     - medium
     - Liberty gives the tie cells no capacitance or fanout limit, so the
       electrical check has nothing to break.
     - sign-off ``electrical`` on the final database
   * - T6
     - Clusters in the SRF channels crowd the SRAM pin escapes and the link
       crossings there.
     - medium
     - Not changed; judged by the global route's overflow and the detailed
       route's violations with the spares in place.
     - global route and detailed route of the release build
       (``runs/signoff.rst``)
   * - T7
     - The outer grid rows and columns fall in the port bands, so a cluster
       there can push the IR or exchange flops from their pins.
     - low
     - Not changed; the guides' distances are measured after placement.
     - ``make check-floorplan`` (CI), ``runs/place.rst``
   * - T8
     - Spares can move in later legalisation and are checked only at
       placement.
     - low
     - The spare check also runs on the final database, among the own checks.
     - key ``spares`` of ``make own-checks``
   * - T9
     - The metal-only change itself is not defined: frozen layers, the mapping
       of new gates to spares, the record of used spares, and repair, fill and
       antenna handling.
     - medium
     - Release 1.3 defines it: ``eco/eco.mk`` maps the change onto free
       spares by query, keeps every other wire, lists the kept layers in
       ``[frozen]`` from a trial, writes the used spares, has no fill step,
       and checks the spares against that list in ``eco/spare_check.py``.
       The router needed both layer ranges narrowed and obstructions for the
       markers that it misses against held wires.
     - ``signoff run signoff/vc_cluster_eco1.toml`` (``frozen``, ``drc``,
       ``routing``); ``runs/eco1.rst``
   * - Q1
     - ``[frozen]`` names the layers kept, and a list of the layers that the
       change uses fails on its first spare input; a route that takes up a
       touched net's whole wire changes every layer that its 1.2 wire used.
     - high
     - ``layers`` lists the kept layers, V4 and M5 to M9 with V5 to V8, from
       a trial of three ranges on 1.2's database; the touched nets had no wire
       above M4, and M2-M4 changes 7 masks.
     - ``frozen`` of ``vc_cluster_eco1``; ``runs/eco1.rst``
   * - Q2
     - Extraction before the writes drops the router's patches from the GDS,
       and a refill step does not apply to a block without metal fill.
     - medium
     - The database and DEF are written after the route, extraction runs in a
       session of its own, and the GDS comes from that DEF; there is no
       refill step.
     - ``drc`` and ``frozen`` of ``vc_cluster_eco1``; ``nets_rerouted`` 74,
       the listed ECO nets
   * - Q3
     - The placement stage's spare check fails every used spare, and editing
       it changes 1.2's build; the four-state check reads the unpatched RTL.
     - medium
     - ``eco/spare_check.py`` accepts exactly the spares on the used list
       with ``dont_touch``, and ``xcheck`` runs on the patched copy.
     - ``make eco-own-checks``; ``make check-fault-eco-spares`` (an unlisted
       spare off its tie net fails it)
   * - Q4
     - One patch for RTL and bench lets a bench check be removed while
       ``lock`` passes.
     - medium
     - ``eco/tb.patch`` is apart from ``eco/rtl.patch``, from its own author,
       and only adds tests.
     - ``make eco-bench-wrap`` (the saturation tests fail on 1.2's RTL);
       ``bench``, ``gatesim`` and ``mutants`` of ``vc_cluster_eco1``
   * - Q5
     - Without coverage and mutants of the ECO configuration in CI, a shorter
       saturation test that lets a mutant live lands unseen.
     - medium
     - CI ran ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
       of ``vc_cluster_eco1`` (``make eco-bench-signoff``) until release 1.4,
       whose RTL carries the saturation and whose ``test=random`` and
       ``test=ring`` read it.
     - CI at ``fddf1ae`` (724 s in all; that step's checks 53 s) and at
       the release commit ``afcc8fd`` (725 s in all; that step's checks 51 s)

   * - E1
     - SO0's region is one link word and the receiver takes nothing. Every
       word pushes and pads with ``so_end``, and the count is 3. With two
       entries held a push and its pad leave four, so the buffer asks for no
       stall at six free entries, and the third push meets a full buffer, is
       dropped and sets error bit 2.
     - high
     - Each word carries a 2-bit end count per stream of the pads and
       discards in that word and the next two (bits 220 to 213). A stream-out
       buffer requests when its free entries are fewer than the count plus
       the end count.
     - ``test=streams`` (fails before the end counts)
   * - E2
     - Every word pops SI0 and discards its high half with ``si_end``, and the
       sender uses half its permissions. Four words held cover the count of 3
       but only two pops, so the third pop meets an empty buffer, routes zero
       and shifts the rest of the stream by one word. A stricter compare of
       the words held alone hangs an even-length stream whose last high half
       is popped.
     - high
     - The end count of E1; a stream-in buffer requests when its words held
       are fewer than the count plus the end count.
     - ``test=streams`` (fails before the end counts)

   * - E3
     - With end counts compared with the words held alone, one-word input
       streams back to back (a pop and a discard in every word, count 3, end
       count 3) ask for six words while two refills are still landing, and
       the buffer requests in every other word: 1,204 stall cycles in 2,414
       with the link at pace.
     - medium
     - A stream-in buffer compares the sum with its words held and in flight.
       A word in flight lands by the end of the next cycle, before the first
       word that a request could hold.
     - ``test=streams``; ``test=workload`` (stalls 0 of 3,911 cycles)
   * - E4
     - A loop pops SI0 a number of times known only at run time and then ends
       the stream. A compiler that assumes an odd length and counts the
       discard holds the stall for ever when the length is even, and the end
       count cannot be exact.
     - medium
     - An end count may leave out a discard or pad that no later access of its
       stream follows within the three words, and loop-exit correction covers
       the end counts.
     - ``test=streams`` (ends left out of the end counts on every stream,
       the next access three to five words later)
   * - E5
     - The stall table still compared the fill with the count alone, the
       odd-length rule read as if an end needed a pop or push in its word,
       and no example gave end counts.
     - low
     - The table names the end count, an end alone acts on the half word
       that an earlier word left, and the worked example has an end-count row.
     - documents only

Every testbench run named in the table passes in ``signoff run --only bench``,
and the floorplan check passes in CI. For R9, the global route had no
overflow and the detailed route ended with no violation (runs/global-route.rst,
runs/detailed-route.rst). For R10, sign-off read 2.18% of static drop at offset a
and 1.82% at offset b on the first final database (runs/signoff.rst).
