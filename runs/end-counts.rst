Release 1.4: look-ahead end counts in a new layout
===================================================

A stream buffer requested its stall from the look-ahead count of pops or
pushes alone, while ``so_end`` pads a waiting low half into an SO entry of its
own and ``si_end`` discards a high half from the SI buffer. A word with a push
and a pad takes two entries and a word with a pop and a discard two words,
but each was counted once, so the request came one word late and an exact
program could push into a full buffer or pop an empty one. Release 1.4 adds
end counts to the instruction word (bits 220 to 213), compares the SI side
with its words held and in flight, and carries release 1.3's saturating stall
counter in the RTL. It is a new layout from synthesis by the unchanged flow.

The fault on the RTL of 1.3
---------------------------

The streams run with the new tests (the cases of ``33f0ee4``) on the RTL of
``132cde0`` fails on its first new test, a push with ``so_end`` in every word
into an SO0 region of one link word while ``link_out_ready`` is low. The
testbench stops after eight errors:

.. code-block:: text

   ERROR cycle 13161, script entry 606: SO0 word 1392: expected 000000003000000a, got 000000003000000b
   BENCH FAIL

Each new test was also run alone, from split copies of the case outside the
repository with three bench seeds each, and every one failed on that RTL and
passed on the mended RTL. A pop with ``si_end`` in every word, with the
sender at half rate, routes zero and shifts the rest of the stream:

.. code-block:: text

   SO0 word 3: expected 77330bdb076ce2ef, got 00000000076ce2ef

With the testbench's error limit raised in a copy outside the repository,
register 10 read 0x4 (SO0 pads), 0x8 (SO1 pads), 0x1 (SI0 discards), 0x2
(SI1 discards) and 0xC to 0xF for the back-to-back streams: the error bits of
dropped pushes and of pops from an empty buffer.

The mend
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - 1.4
   * - Instruction word
     - counts in bits 212 to 205, bits 255 to 213 reserved
     - end counts in bits 220 to 213, one per stream, of the discards and pads
       in the word and the next two; bits 255 to 221 reserved
   * - SO request
     - free entries below the count
     - free entries below the count plus the end count
   * - SI request
     - words held below the count
     - words held and in flight below the count plus the end count
   * - Register 9
     - wraps (1.2), saturates by a metal-only change (1.3)
     - saturates in ``rtl/vc_config.sv``

The first form compared the SI side's words held alone. A review of the
change against the requirements and the plan ran one-word input streams back
to back (a pop and a discard in every word) through a cycle model of
``vc_stream`` with the link at pace, built for the review and not committed:
1,204 stall cycles in 2,414, since six words were asked for while two refills
were still landing (E3 in ``doc/design_review.rst``). A word in flight lands
by the end of the next cycle, before any word that a request could hold, so
``04f5ecb`` counts it. The same model gave 6 stall cycles for that program
after the change, and 42 against 92 for odd lines of 65 words on both input
streams. The workload run's stalls fell from 3 to 0 of 3,911 cycles.

The end count may leave out a discard or pad that no access of its stream
follows within the three words (E4), since the half word that a discard
drops always lands with the low half popped before it, and the odd fill
before a pad always leaves the entry that the pad takes.

Tests
-----

The bench and mutant lines of the runs below are in
``runs/excerpts/bench_end_counts_1.4.txt``.

The streams run adds, on every stream: a pad or a discard in every word (an
SO region of one link word with the receiver stopped, an SI sender at half
rate); streams of one to five words ended back to back under random stalls
and a slow link, straight, crossed and pushed from ALU0; and ends left out of
the end counts with the stream's next access three to five words later. The
random and ring runs read register 9 at 0xFFFF_FFFF with exact values, which
fail with the counter wrapping. Of the exchange, fir and link cases, exchange
and link are unchanged and fir changed in six words (end counts on words 907
to 909 for SI0 and 922 to 924 for SO0).

On the mended RTL every run of the bench passes, coverage is 100% of lines
and branches and mutants 30 of 30 and 19 of 20, with the one survivor of
``doc/verification.rst`` (``signoff run --only coverage,mutants`` at
``fd94eef``'s cases).

Why a new layout
----------------

The end counts need eight more IR flops for bits 220 to 213, and the spare
cells of release 1.2 hold no flop (``SPARE_CELLS`` in ``flow/config.mk``), so
the mend does not fit them. Release 1.4 is therefore built from synthesis by
the flow of release 1.2, unchanged, with the RTL of ``04f5ecb``. Release
1.3's ECO stage, its patches and its sign-off configuration stay in ``eco/``
and run at ``afcc8fd``; ``make signoff`` and CI no longer build them.

The layout
----------

Pass A, ``make signoff`` at ``04f5ecb`` from an empty build folder, routed
clean in seven rounds, and its ECO stage found nothing to mend. Against 1.2's
pass A (``runs/signoff.rst``, Release 1.4: pass A):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.4
   * - Cells after synthesis, registers
     - 48,349, 10,775
     - 48,156, 10,783
   * - Placed cells, cell area
     - 53,781, 8,762.6 um2
     - 53,803, 8,789.2 um2
   * - Setup at SS, hold at FF
     - +20.8, +6.3 ps
     - +15.3, +3.0 ps
   * - Wire, vias
     - 471.0 mm, 617,815
     - 498.5 mm, 622,078
   * - Power on the workload, IR at offset a
     - 51.34 mW, 2.19%
     - 51.15 mW, 2.19%

The worst setup path does not pass through the end counts: it starts at
SO1's write pointer, as in 1.2.
The record of the run (``runs/excerpts/signoff_passA_1.4.txt``) gives its
stage times and verdict lines. Pass B, ``make signoff`` at the release commit
``2b4a92a`` in a new fresh clone with an empty build folder, gave ``SIGNOFF
PASS vc_cluster: 30 passed`` with every database byte-equal to pass A's, and
``signoff run --release`` on its build SIGNOFF PASS, 30 passed
(``runs/signoff.rst``).

The first start
---------------

A first ``make signoff`` at ``c131050``, whose stream-in buffer still compared
its words held alone, started from an empty build folder in a fresh clone and
was stopped in global route when the review's finding E3 changed the RTL; its
build folder was emptied for the restart. Its lines, as read from its logs
before the stop:

.. code-block:: text

   synthesis took 124 s on 1 thread, AMD EPYC
   placement took 523 s on 4 threads, AMD EPYC
          0* | ... |    -138.479 |   -37250.4 |    -6897.8 |    523 | u_stream.g_bank\[7\].u_bank.u_write_gate.u_icg/ENA
       final | ... |      42.556 |   -30322.8 |        0.0 |      0 | u_stream.g_in\[1\].u_in.head\[20\]_reg/D
   [INFO RSZ-0032] Inserted 947 hold buffers.
   clock tree and repair took 1078 s on 4 threads, AMD EPYC

Pass A at ``04f5ecb`` began its tree stage's setup repair at -171.7 ps over
915 endpoints and took 2,463 s, and pass B 1,954 s. The first start ran
beside the testbench's coverage and mutant runs too, so the two RTL forms were
not compared under the same load, and whether the in-flight compare caused
the longer repair was not traced.

Not run or open
---------------

* The end counts rest on the testbench, the review's cycle model and the
  argument of the interface document (Look-ahead counts); no proof of the
  compare was run.
* The E3 figures come from the review's own cycle model, not from the
  project's testbench, which has no run of back-to-back one-word input
  streams with the link at pace and no stall figure for it.
* Hold at FF fell from +6.3 to +3.0 ps and setup at SS from +20.8 to
  +15.3 ps; neither was traced to a cause beyond the paths named above.
* The tree stage took 2,463 s against 690 s in 1.2's pass A; the cause was
  not traced.
