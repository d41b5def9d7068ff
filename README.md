# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

Release 1.4 is commit `2b4a92a`, a new layout from synthesis by the flow of
release 1.2, unchanged. Each instruction word now carries look-ahead end
counts (bits 220 to 213): for each stream, the `si_end` discards or `so_end`
pads in the word and the next two, which take buffer entries of their own, so
that an exact program no longer pushes into a full stream-out buffer or pops
an empty stream-in buffer. A stream-in buffer compares the count plus the end
count with its words held and in flight, and release 1.3's saturating stall
counter is in the RTL (`runs/end-counts.rst`). Pass A, `make signoff` at
`04f5ecb` in a fresh clone with an empty build folder, gave `SIGNOFF FAIL
vc_cluster (not signed off): 28 passed; failed: rebuilt, record`, since the
views and record committed then were release 1.2's, with IR at offset b and
every own check passing; its views and the figures of `signoff run --record`
on its build (SIGNOFF PASS, 29 passed) make the release commit. Pass B,
`make signoff` at `2b4a92a` in a new fresh clone with an empty build folder,
gave `SIGNOFF PASS vc_cluster: 30 passed`, with `rebuilt` and `record`
passed, IR at offset b and every own check passing, every figure equal to
pass A's and every database byte-equal to it (`scripts/compare_builds.py`);
`signoff run --release` on its build gave SIGNOFF PASS, 30 passed.

Release 1.3 (`afcc8fd`) made the saturating counter in metal on 35 of 1.2's
spare cells. Its ECO stage, patches and sign-off configuration stay in `eco/`
and run at `afcc8fd`, where passes A and B gave SIGNOFF PASS on release 1.2
and on the ECO (`runs/eco1.rst`, `runs/signoff.rst`).

Release 1.2 is commit `cf538d9`. It is proven by a clean rebuild: pass A,
`make signoff` at `2998786` in a fresh clone with an empty build folder,
gave `SIGNOFF FAIL vc_cluster (not signed off): 29 passed; failed: rebuilt`,
since the views committed then were 1.1's, with IR at offset b and every own
check passing; its views were committed with `make commit-views` and its
`signoff run --record` figures as `runs/signoff.csv`, which together make the
release commit. Pass B, `make signoff` at `cf538d9` in a new fresh clone
with a build folder of its own, empty, and the lock's source folder beside it, gave
`SIGNOFF PASS vc_cluster: 30 passed`, with `rebuilt` among the passed checks, IR at offset b and
every own check passing; `signoff run --release`
there gave `SIGNOFF PASS vc_cluster: 30 passed` as well (`runs/signoff.rst`, `runs/rebuild.rst`).

Release 1.1 (`a6d692c`) failed that test. `make signoff` at `bb71b49`, whose
flow inputs are those of `a6d692c`, from a fresh clone and an empty build
folder gave `SIGNOFF FAIL vc_cluster (not signed off): 29 passed; failed:
rebuilt`, on two hosts of this kind: the committed Liberty views differed
from the rebuilt ones in about 1,400 entries per corner beyond the check's 1%
(the `clk` pin capacitance 12.53 fF against 13.02 fF). Every other figure
of those rebuilds passed and equals the 1.1 scratch run's (setup +23.6 /
+196.1 / +239.4 ps, hold +15.3 / +10.1 / +4.6 ps at SS / TT / FF, 52,678
placed cells, 8,669.8 um2, clock-pin slew 56.1 ps, power 51.28 mW). The
cause was `optimize_mirroring`, whose order of ties followed the heap
addresses of the nets, so the 1.1 pass, run under load, flipped one clock
buffer that the rebuilds did not; the flow now mirrors in an order fixed by
wire length and name (`flow/mirror.tcl`, `runs/rebuild.rst`). Release 1.0
(`478bd23`) passed the test: `make signoff` at `478bd23` from a fresh clone
and an empty build folder on another machine of this kind reproduced pass 4
through extraction and gave SIGNOFF PASS, 30 passed.

A release is made in this order, and no stage of the release build is redone
on an older build:

1. Pass A: `make signoff` from an empty build folder at a landed commit.
2. `make commit-views` and `signoff run signoff/vc_cluster.toml --record`
   on pass A's build; the views and `runs/signoff.csv` committed make the
   release commit.
3. Pass B: `make signoff` at the release commit in a new fresh clone, its
   build folder its own and empty, with the lock's source folder beside it
   (the folder whose `lock/` the `lock` check compares with the project's
   copies). It must give SIGNOFF PASS with `rebuilt` and `record` passed,
   and `signoff run --release` runs there.
4. If pass B fails `rebuilt`, `python3 scripts/compare_builds.py` on the two
   flow folders names the first stage where they part; that stage is fixed
   and both passes are run again.

| Release | Commit | Signed by | Change |
|---|---|---|---|
| 1.0 | `478bd23` | `make signoff` at `478bd23` on pass 4's build (pass 4 itself was `make signoff` at `bf4209a` from an empty build folder); `signoff run --release` at `478bd23`; CI at `478bd23` | first release |
| 1.1 | `a6d692c` | the 1.1 pass (`make signoff` at `d1a41f2` from an empty build folder); on its build at `a6d692c`, the ECO stage onwards redone, `make signoff` and `signoff run --release`; CI at `71df62c`. Fails `rebuilt` from a clean checkout | scan chains stitched by clock-gate group, which removes 8,851 of 1.0's 9,207 shift-only hold buffers; a flavour swap for slew in the ECO stage |
| 1.2 | `cf538d9` | pass A (`make signoff` at `2998786` from an empty build folder) and pass B (`make signoff` at `cf538d9` in a new fresh clone from an empty build folder); `signoff run --release` on pass B's build; CI at `cf538d9` | mirroring that repeats, so the release rebuilds; spare cells for metal-only changes; registers that feed an SRAM held by their pin; far clock sinks moved to a nearer leaf; slew margin 32%; the eight copies timed flat |
| 1.3 | `afcc8fd` | pass A (`make signoff` at `b38f9a7` from an empty build folder) and pass B (`make signoff` at `afcc8fd` in a new fresh clone from an empty build folder); `signoff run --release` on both configurations on pass B's build; CI at `afcc8fd` | the stall-cycle counter saturates at all ones, a metal-only change on 35 spares (`eco/`) |
| 1.4 | `2b4a92a` | pass A (`make signoff` at `04f5ecb` from an empty build folder); pass B (`make signoff` at `2b4a92a` in a new fresh clone from an empty build folder); `signoff run --release` on pass B's build; CI at `c271f74` | look-ahead end counts; the stream-in compare on words held and in flight; the saturating counter in the RTL; a new layout |

The commits after `2b4a92a` change only the README, the run records and the
integration notes' figures and tables of the layout; no input of the flow or
of sign-off changed.

Figures of the final database, by the same counting (`runs/signoff.rst`;
the 1.1 rebuild is `make signoff` at `bb71b49` from an empty build folder,
`runs/rebuild.rst`):

| Figure | 1.1 rebuilt (`bb71b49`) | 1.2 (pass A, `2998786`) | 1.4 (pass A, `04f5ecb`) |
|---|---|---|---|
| Placed cells (spares), cell area (spares), utilization | 52,678, 8,669.8 um2, 55.4% | 53,781 (858), 8,762.6 um2 (80.2), 55.7% | 53,803 (858), 8,789.2 um2 (80.2), 55.8% |
| Function's cells and cell area | 52,678, 8,669.8 um2 | 52,923, 8,682.4 um2 | 52,945, 8,709.0 um2 |
| Hold buffers shift-only (within groups, boundaries, after `scan_in`), functional, all | 366 (109, 248, 9), 1,329, 1,695 | 347 (89, 250, 8), 1,606, 1,953 | 370 (136, 224, 10), 1,508, 1,878 |
| Setup at SS / TT / FF | +23.6 / +196.1 / +239.4 ps | +20.8 / +170.3 / +222.5 ps | +15.3 / +171.0 / +222.6 ps |
| Hold at SS / TT / FF, func and shift | +15.3 / +10.1 / +4.6 ps | +19.4 / +13.4 / +6.3 ps | +8.1 / +8.3 / +3.0 ps |
| Hold in the flat top of eight copies, SS / TT / FF | +21.0 / +12.0 / +6.6 ps | +30.3 / +17.6 / +8.4 ps | +29.2 / +15.0 / +5.4 ps |
| Clock arrival, skew, port registers, clock-pin slew at SS | 286.1, 84.8, 48.0, 56.1 ps | 280.2, 92.1, 53.2, 34.9 ps | 278.8, 78.4, 33.6, 31.4 ps |
| Wire, vias, router violations | 487.4 mm, 617,137, 0 | 471.0 mm, 617,815, 0 | 498.5 mm, 622,078, 0 |
| Power on the workload (TT), clock, SRAMs | 51.28, 4.52, 35.88 mW | 51.34, 4.63, 35.88 mW | 51.15, 4.42, 35.88 mW |
| Static IR drop at offsets a and b | 2.18%, 1.82% | 2.19%, 1.83% | 2.19%, 1.81% |
| Sign-off verdict | FAIL on `rebuilt` only | pass A: FAIL on `rebuilt` only (1.1's views committed); pass B: PASS, 30 passed | pass A: FAIL on `rebuilt` and `record` only (1.2's views and record committed); pass B: PASS, 30 passed |

Stage times, with each host's CPU model (`build/flow/*_runtime.txt`; 4
threads for each stage but detailed routing, 14 there):

| Stage | 1.1 rebuilt (AMD EPYC, under load) | 1.2 pass A (AMD EPYC) | 1.2 pass B (AMD EPYC) | 1.4 pass A (AMD EPYC) | 1.4 pass B (AMD EPYC) |
|---|---|---|---|---|---|
| Placement, tree, global route | 404, 1,113, 1,009 s | 376, 690, 447 s | 478, 689, 457 s | 537, 2,463, 660 s | 430, 1,954, 479 s |
| Detailed route | 5,114 s | 3,767 s (7 rounds) | 3,859 s (7 rounds) | 4,426 s (7 rounds) | 3,704 s (7 rounds) |
| ECO, finishing, views | 241, 177, 239 s | 192, 149, 189 s | 229, 184, 217 s | 237, 172, 212 s | 230, 167, 232 s |
| Whole sign-off run, IR at offset b, own checks | 713, 342, 82 s | 994, 360, 90 s | 1,042, 464, 93 s | 1,217, 395, 69 s | 1,103, 404, 96 s |
| `make signoff` in all | 9,585 s | 7,355 s | 7,834 s | about 10,510 s | 8,928 s |

Release 1.3's pass A took about 9,950 s and its pass B 8,621 s, the ECO,
its views and its sign-off runs included (`runs/signoff.rst`). The 1.1
pass on an Intel Xeon host took 17,907 s.

Setup at SS fell 5.5 ps from 1.2 to +15.3 ps; the worst path starts, as in
1.2, at the second output stream's write pointer, and the end counts do not
lie on it. Hold at FF fell from +6.3 to +3.0 ps, on a path from the link-out
queue to bank 7's enable register (`runs/signoff.rst`). The tree stage of 1.4
took 2,463 and 1,954 s in passes A and B, most of it in setup repair. The 858 spares are counted
apart wherever cells are counted.

![routed vc_cluster, release 1.4](runs/final.png)

## Targets against results

Each figure names the run that made it and the commit of the flow that the run
used; the run records are in `runs/`. SRAM timing rests on typical-only views,
and SRAM power on the limits' figures, so both are estimates. "Pass A" is
`make signoff` at `04f5ecb` in a fresh clone with an empty build folder;
"pass B" is `make signoff` at `2b4a92a` in another. The figures of 1.0 to 1.2
are in `runs/signoff.rst`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS from a clean checkout, `rebuilt` included | SIGNOFF PASS, 30 passed, `rebuilt` and `record` among them; release run SIGNOFF PASS, 30 passed | pass B at `2b4a92a` |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +15.3 ps setup slack (extracted); +171.0 at TT, +222.6 at FF | pass A |
| Hold at SS, TT and FF, 8 ps uncertainty | met, alone and in the flat top of eight copies | +8.1 / +8.3 / +3.0 ps alone (func and shift); +29.2 / +15.0 / +5.4 ps flat | pass A; `make flat-top` on its build (`runs/excerpts/flat_top_1.4.txt`) |
| Standard cells | about 50,000 (at most 100,000) | 48,156 after synthesis, 53,803 placed at the end, 858 of them spares | pass A |
| Spare cells | about 1% to 2% of the cells, every cell within about 30 um of a cluster | 858 (1.6%), 39 clusters; nearest cluster at most 35.8 um, 25.8 um at the 99th percentile | own check `spares`, pass A |
| Macro area | 5,969 um2 | 5,969.04 um2 (9 SRAMs) | pass A (goal passes) |
| Outline | die 27,800 to 28,075 um2, aspect 1.15 to 1.25 | die 183.06 x 153.36 um (28,074 um2), aspect 1.194; core 178.74 x 149.04 um | pass A (goals pass); own checks |
| Starting utilization | 52% | 52.0% | own checks, pass A |
| Final utilization | | 55.8% (8,789 um2 of cells, 80 of them spares) | pass A |
| SLVT share | at most 35% | 6.7% of the function's 52,945 cells (3,563 SLVT) | own checks, pass A |
| Workload stalls (colour conversion) | under 2% of cycles | 0 of 3,911 cycles | pass A (goal passes) |
| Issue rate | at least 0.98 words per cycle | 1.000 | pass A (goal passes) |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass, lines and branches 100%, mutants 30 of 30 and 19 of 20 | pass A; CI at `7c50e8a` |
| Gate simulation, equivalence, RTL match | pass | pass | pass A |
| Clock tree | about 250 ps insertion, port registers within 5% of the period | 278.8 ps mean at SS, skew 78.4 ps, port registers 33.6 ps from the mean | pass A |
| Clock-pin slew | at most 60 ps (50 ps aimed at) | 31.4 ps (sign-off's `clock_slew_ps`) | pass A |
| Slew at SS, port buffers | Liberty's 320 ps, a buffer at every port | met with no ECO swap; every port buffered | pass A |
| Shift-only hold buffers | at most 1,000 | 370, no lockup latch | `scripts/hold_buffers.tcl` on pass A's final database |
| Global route | no overflow | no overflow on M2 to M7 | pass A |
| Detailed route, DRC, LVS | clean | 0 router violations; deck and LVS pass; 498.5 mm of wire, 622,078 vias | pass A |
| Static IR drop | at most 3% per rail, both offsets | 2.19% at offset a, 1.81% at offset b | pass A |
| Power on the workload (TT) | recorded | 51.1 mW (SRAMs 35.9 mW, clock 4.4 mW) | pass A |
| Hand-off views | rebuilt equal to the committed ones; every port group within its budget at the top | read-back passes at SS, TT and FF; `rebuilt` passes, pass B's views byte-equal to pass A's | pass A; pass B |
| Scan shift through every chain at 100 MHz, four-state reset | pass | pass on the final netlist (9 chains); four-state reset passes | own checks, pass A |

### Release 1.3 (`vc_cluster_eco1`)

Release 1.3 is a metal-only change on 1.2's layout, which release 1.4
replaces; its stage and targets (`make eco1`, `make eco-views` and the other
`eco-` targets) run at `afcc8fd`. Figures from the ECO's first build (`make eco1` at `fddf1ae`, with
`eco/write.tcl` as at the commit that records it) and `signoff run
signoff/vc_cluster_eco1.toml --record` on it (`runs/eco1.rst`); passes A and
B of the release, `make signoff` at `b38f9a7` and at `afcc8fd` from empty
build folders, gave the same figures (`runs/signoff.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS from a clean checkout, `vc_cluster` still SIGNOFF PASS | SIGNOFF PASS, 31 passed, `rebuilt` and `frozen` among them, from a clean checkout in passes A and B; `vc_cluster` SIGNOFF PASS, 30 passed, in both; `signoff run --release` SIGNOFF PASS on both configurations | pass B at `afcc8fd`, and pass A at `b38f9a7` |
| Metal only | 0 cells added, removed, moved or resized; only the ECO's nets rerouted | 0, 0, 0, 0; `nets_rerouted` 74, the 74 nets that the stage lists | `frozen` and goals |
| Frozen layers | base layers, placement, clock tree, ports, pins and outline kept; the kept layers listed | V4, M5 to M9 and V5 to V8 kept; M1 to M4 and V1 to V3 changed (7 masks) | `frozen`; `build/eco1/layers.txt` |
| Setup at SS | within 5 ps of 1.2's +20.8 ps | +20.8 ps (1.2's worst path); +107.5 ps on the worst path through a spare | the ECO's whole run; `make eco-paths` |
| Hold at SS, TT, FF, both modes | met | +19.2 / +13.1 / +6.3 ps alone; +30.3 / +17.6 / +8.4 ps in the flat top of eight copies, both modes | the ECO's whole run; `make eco-flat-top` |
| Saturation tests | fail on 1.2's RTL, pass on 1.3's RTL and netlist | 3 of 16 bench runs fail on 1.2's RTL (`make eco-bench-wrap`); `bench`, `gatesim`, `coverage`, `mutants`, `equiv`, `rtl` pass | the ECO's whole run; CI at `fddf1ae` and `afcc8fd` |
| Hand-off views | LEF byte-equal to 1.2's | equal; Liberty within 1 ps of 1.2's; read-back passes at SS, TT and FF | `make eco-views`, `make eco-read-views` |
| Own checks on the ECO database | pass; the ECO spare check fails on a bad input | scan shift (9 chains), four-state reset on the patched copy, SLVT 7.4%, scan coverage, outline, 35 used spares as listed; `make check-fault-eco-spares` fails as it must | `make eco-own-checks` |
| Static IR drop | at most 3% | 2.19% at offset a; 1.83% at offset b | the ECO's whole run and its IR run at offset b |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at 16 register-file
entries, the model and the testbench with its twelve runs, coverage and
mutants, the constraints for `func` and `shift`, the flow from synthesis to
GDS and the hand-off views under `make`, the project's own checks, the
read-back of the views by a top level of eight clusters (`make read-views`),
the flat timing of eight copies (`make flat-top`), and the integration notes
(`doc/integration.rst`). Releases 1.0 and 1.1 are described in
`runs/signoff.rst`.

Closed for 1.4, and signed off at `2b4a92a`:
- the release: pass A at `04f5ecb` and pass B at `2b4a92a`, each `make
  signoff` from an empty build folder, gave the same figures and byte-equal
  databases, pass B SIGNOFF PASS with `rebuilt` and `record` passed, and
  `signoff run --release` SIGNOFF PASS (`runs/signoff.rst`);
- look-ahead end counts: instruction bits 220 to 213 carry, for each
  stream, the `si_end` discards or `so_end` pads in the word and the next
  two; an SO buffer requests when its free entries are fewer than the count
  plus the end count, and an SI buffer when its words held and in flight
  are fewer (`rtl/vc_stream_in.sv`, `rtl/vc_stream_out.sv`, `rtl/vc_ir.sv`;
  the specification, the interface, findings E1 to E5 of the design review);
- release 1.3's saturating stall counter in `rtl/vc_config.sv`, with its
  tests in the project's testbench (`test=random`, `test=ring`), which fail
  with the counter wrapping;
- the streams run's tests of pads and discards in every word, of streams of
  one to five words ended back to back under random stalls and a slow link,
  and of ends left out of the end counts, on every stream; they fail on the
  RTL of release 1.3 (`runs/end-counts.rst`); the forced stalls of the
  streams, units and ring runs now follow their segment's setup;
- the model and the generator set exact end counts, and the cases are
  regenerated: exchange and link unchanged, fir changed in words 907 to 909
  and 922 to 924 (end counts only);
- `make signoff` and CI no longer build release 1.3's ECO; `eco/` runs at
  `afcc8fd`;
- the documents: the link-out queue and its order, the scan chains of the
  delivered layout, ring access latency, the exchange receive register
  after a core reset, regions of 2,048 words, a slower or stopped clock, and
  the bits outside the register fields.

Open at 1.4:
- hold at FF is +3.0 ps alone (1.2: +6.3 ps), on a path from the link-out
  queue to bank 7's enable register, with the stream-link inputs at +3.1 ps;
  the ECO stage found no miss, and its hold buffers with their kept wires
  have still not run inside a whole pass;
- setup at SS is +15.3 ps, 5.5 ps under 1.2's, on the same kind of path from
  the second output stream's write pointer;
- the tree stage took 2,463 and 1,954 s in passes A and B, against 690 s in
  1.2's pass A and 1,078 s in a first start with the stream-in compare on
  words held alone, most of it in setup repair from -171.7 ps (-138.5 ps in
  that start); the cause was not traced (`runs/end-counts.rst`);
- the spare fabric's reach: cells beside the outer SRAMs lie up to 35.8 um
  from a cluster, within the stage's 36 um but over the 30 um aimed at;
- one mutant survives, `accepting` stuck at 1 in SO1's word slot 1
  (`rtl/vc_stream_out.sv:52`); it is believed to change no output, but the
  tool did not prove it (`doc/verification.rst`);
- the exchange run's forced stalls come before its segment's setup, so the
  testbench drops them and its last program runs without injected stalls;
  the exchange case was left as it was;
- the testbench cannot send a ring write at a chosen core cycle, so no test
  shows which of a write to register 9 and a stall in the same cycle wins;
  release 1.3's patched testbench had commands for it, which the project's
  testbench does not have;
- the stream-in compare on words held and in flight rests on the argument in
  the interface document, the testbench and a review's cycle model; it has
  not been proved;
- the documents do not give the `clk` period below which a ring access takes
  a sixth ring cycle, and no run slowed or stopped a clock;
- `eco/` runs only at `afcc8fd`: its patches do not apply to the RTL of 1.4.

Closed for 1.2, and signed off at `cf538d9`:
- the rebuild: `optimize_mirroring` ordered its ties by the heap addresses of
  the nets, so two tree stages from one database split on one clock buffer
  under load; `flow/mirror.tcl` replaces it in an order fixed by wire length
  and name, keeps its gain to 0.004%, and pass A and pass B were byte-equal
  at every stage (`runs/rebuild.rst`, `scripts/compare_builds.py`); every
  stage time names the host's CPU and thread count (`a205e1a`);
- spare cells: 39 clusters of 20 gates and two tie cells on a 28 um grid,
  858 cells, placed by query after global placement, tied and `dont_touch`,
  counted apart everywhere, listed in the integration notes
  (`doc/integration_spares.rst`, generated), derived in the specification's
  floorplan section, and reviewed against the requirements and the
  specification alone (T1 to T9 in `doc/design_review.rst`);
- the flat top of eight copies, each with its final netlist and SPEF, at
  SS, TT and FF in both modes: it passes, and no internal endpoint is slower
  flat than alone, so the hold margins stay at 12 ps; an 18 ps margin cost
  6,459 hold buffers at the tree stage and was dropped (`doc/margins.rst`,
  `runs/hold.rst`);
- the slew margin at 32%: no slew miss after extraction and no ECO swap;
- the far clock sinks and their cause: global placement had pushed 164 of
  the 633 registers that feed an SRAM over 50 um from their pin
  (`wdata_q[55]` of bank 3 into the IR band); the guides now anchor them by
  their pins (`runs/place.rst`) and far registers move to a nearer leaf, so
  the clock-pin slew fell from 56.1 to 34.9 ps;
- the 2-opt scan order was judged at global route and not adopted, since the
  shift-only hold buffers rose from 369 to 371 (`runs/scan-groups.rst`);
- one flop-to-gate walk (`flow/scan.py`'s, through `scripts/clock_gates.py`),
  and the ECO's slew-report reader shown failing on a bad input
  (`make check-fault-eco-slew`);
- CI time by step (`runs/ci.rst`); CI passed at `cf538d9` in 774 s.

`signoff/pending` is empty. No change to `rtl/`, `tb/`, `tests/cases/` or
`constraints/` was needed for 1.2; release 1.4's RTL is that of `04f5ecb`.

Closed for 1.3, and signed off at `afcc8fd`:
- the release: pass A at `b38f9a7` and pass B at `afcc8fd`, each `make
  signoff` from an empty build folder, gave SIGNOFF PASS on both
  configurations with `rebuilt` passed and the same figures, and `signoff
  run --release` gave SIGNOFF PASS on both; CI passed at `afcc8fd` in 725 s
  (`runs/signoff.rst`);
- the ECO stage (`eco/eco.mk`): the change derived from the netlist by query
  and mapped onto the nearest free spares (`eco/derive.py`), applied with
  `dont_touch` restored (`eco/apply.tcl`), routed by the kept-wire method of
  the ECO stage on M2 to M4, markers that the router misses against held
  wires mended by obstructions (`eco/keepout.tcl`), written before a separate
  extraction, streamed from the DEF, and its views written; three forms were
  timed, and the third, a carry split at bit 16, meets setup (`runs/eco1.rst`);
- the RTL patch and, from its own author, the test patch (`eco/rtl.patch`,
  `eco/tb.patch`); register 9 in the specification and the interface
  document; the ECO configuration with its frozen table and goals; its own
  checks and spare check with a bad input; its bench, coverage and mutants in
  CI (passed at `fddf1ae` in 724 s); the plan's review findings Q1 to Q5 and
  the updates of T1 to T4 and T9 in `doc/design_review.rst`.

Open at 1.3, in `eco/` at `afcc8fd`:
- pass A's build went with the replaced host, so `scripts/compare_builds.py`
  was not run between passes A and B; pass B was compared with the committed
  views and spare list and with pass A's recorded figures, and the digests of
  its final databases are recorded (`runs/excerpts/signoff_passB_1.3.txt`);
- the spares over 30 um from their inputs: four of 35, worst 35.4 um, since
  the clusters beside the counter hold five NOR-capable gates each;
- the stage's own check of the written database found five markers that the
  router had missed against held wires; the obstruction round cleared them
  in every run so far, but the router's blindness to held special wires is
  not understood;
- the ECO leaves `_35060_` and its OR3 driving nothing, and the 1.2 chain
  above bit 16 idle below its new carry;
- the stage stops, rather than adding a spare buffer, when an x1 spare's load
  estimate exceeds 18 fF (the largest here was 14.0 fF); `eco/derive.py` was
  tidied after the runs, its output byte-equal on 1.2's database;
- the views rule and the kept-wire put-back are repeated in `eco/` from the
  Makefile and `flow/eco.tcl`, which stay frozen with 1.2's flow;
- the patched testbench cannot tell a write that also counts its own
  cycle's stall from a correct write one cycle earlier (found by the test
  patch's author).

Open since release 1.2, none of them judged by sign-off:
- the flat top takes the top's wires and clock as ideal, which is why no
  internal endpoint moved; a top with its own tree gives each copy's clock
  pin a slew and an arrival of its own, and the block's +3.0 ps of hold at FF
  leaves little for that (`doc/integration.rst`); the Liberty views overstate
  output hold by 25 to 78 ps against flat timing, so the top must take hold
  at the outputs from flat timing;
- the review's findings T1 to T4 and T9 on the spare fabric (a mix sized by
  count, two clusters within 30 um not met at the SRF row's ends, no slack
  reserved for a metal-only change, no spare flops) stand as listed; the
  missing spare flops are why release 1.4 needed a new layout;
- the functional hold buffers rose with the registers that the guides moved
  to their SRAM pins (1,310 in the 1.1 rebuild, 1,606 in 1.2, 1,508 in 1.4);
  the cause was not traced further;
- the grid stage no longer runs its own grid check, which placement and
  finishing repeat on the same straps, so a broken grid stops the flow about
  seven minutes later than before (`runs/ci.rst`);
- in `shift` the flat top leaves the scan enable free, because OpenSTA passes
  no edge through a clock gate whose test enable is held at 1;
- a pass took about two hours on this host for 1.2, and 10,510 and 8,928 s
  for 1.4's passes A and B, which ran beside CI, coverage and mutant runs,
  the record and release runs and the flat top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vc_cluster` |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated programs, streams and expected results |
| `tests/xcheck/` | four-state reset bench for Icarus |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and later stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | the hand-off LEF and Liberty views, generated by `make commit-views`; 1.3's in `views/eco1/` |
| `eco/` | release 1.3's metal-only change: RTL and test patches, the ECO stage, its checks and sign-off configuration, the list of used spares; these run at `afcc8fd` (`make eco1` and its targets there) and are no part of `make signoff` or CI |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | run table and records |

## Building and testing

The tools that the project needs are the installed `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and its OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It passed in a fresh clone with an empty HOME at `73765e3`, the records of
release 1.4, in 822 s (`runs/excerpts/ci_73765e3.txt`), at `c271f74`, the README of
release 1.4 before pass B ended, in 815 s beside pass B
(`runs/excerpts/ci_c271f74.txt`), at `7c50e8a`, with the end counts and
their tests, in 983 s beside release 1.4's pass A, at
`4a28191`, the records of release 1.3, in 608 s, at `afcc8fd`, the release
commit of 1.3, in 725 s beside pass B, at `fddf1ae`, with the ECO
configuration's bench, coverage and mutants, in 724 s, at `cf538d9`, the
release commit of 1.2, in 774 s on an AMD EPYC host, and at `5770295` in
1,288 s beside the 1.2 scratch run and the rebuild of 1.1. From release 1.4
CI no longer runs the ECO configuration. On the slower Intel Xeon
host of 1.1 it took 1,514 to 1,868 s (`runs/excerpts/ci_d7f6aa3.txt`,
`runs/excerpts/ci_71df62c.txt`, `runs/excerpts/ci_478bd23.txt`). It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the
project's own checks on it (`runs/excerpts/ci_bf4209a.txt`). The cases
are regenerated with `make cases`. `runs/ci.rst` gives the time of each step
of CI at `bb71b49` and after the power grid stage's own grid check and the
repeated net walks of two own checks were cut: 953 and 871 s, run back to back
beside other runs.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (LEF, Liberty and SPEF at SS, TT and FF, both modes' SDC), reads
the views back as a top level of eight clusters (`make read-views`), then runs
the whole `signoff run signoff/vc_cluster.toml`, the IR check again with the
bump grid at its second offset (`-D feed=b`), and `make own-checks`. Pass A of
1.4 took about 175 minutes on an AMD EPYC host, 74 of them in detailed
routing on 14 threads (`ROUTE_THREADS`); each stage and each step of `make signoff` writes its time
to `build/flow/*_runtime.txt`. `make clock-probe` lists, after the views
stage, the leaf nets with the slowest clock-pin slew and the earliest and
latest registers with their clock paths (`runs/clock.rst`). `make correlation` and `make margins` then measure the
global-route estimate against the extraction of the routed database
(`doc/margins.rst`). The committed views in `views/` must equal the rebuilt ones (sign-off's
`rebuilt` check), so after a change that moves them `make views commit-views`
comes first and the new views are committed with it. `make check-faults`
shows each own check rejecting its bad input, the ECO stage's reader of the
slew report (`flow/slew_report.tcl`) among them. `make flat-top`, after the views
stage, times the eight copies flat in `sta`, each linked to the final netlist
with the extracted SPEF of one corner, at SS, TT and FF in both modes, and
compares every endpoint with the block alone (`doc/integration.rst`, Flat
timing); `make check-fault-flat-top` shows it rejecting a SPEF with one net
left out. `make integration-tables`
writes the tables of `doc/integration.rst` from the read-back logs and the
`report.json` of both sign-off runs.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
