# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

Release 1.1 is commit `a6d692c`. It is signed off: at that commit `make
signoff` gave SIGNOFF PASS (30 checks passed; IR at both feed
offsets and every own check pass), and `signoff run
signoff/vc_cluster.toml --release` gave SIGNOFF PASS as well, both on the
build of the 1.1 pass. The pass was `make signoff` at `d1a41f2`, run
uninterrupted in a fresh clone from an empty build folder (17,907 s); its
whole run failed only on one pin 1.3 ps over the slew limit at SS and on the
Liberty views, which had moved with the database. `a6d692c` gives the ECO
stage a flavour swap for slew, which mended that pin, and carries the pass's
views (`21d68b5`); on the pass's build, make redid the ECO, finishing and
views stages and no other, since no input of the earlier stages had changed,
and the views came out equal to the committed ones (`runs/signoff.rst`).
Release 1.0 is commit `478bd23`. A release is named by its commit on `main`,
never by a tag, because tags do not travel with the branch.

| Release | Commit | Signed by | Change |
|---|---|---|---|
| 1.0 | `478bd23` | `make signoff` at `478bd23` on pass 4's build (pass 4 itself was `make signoff` at `bf4209a` from an empty build folder); `signoff run --release` at `478bd23`; CI at `478bd23` | first release |
| 1.1 | `a6d692c` | the 1.1 pass (`make signoff` at `d1a41f2` from an empty build folder); on its build at `a6d692c`, the ECO stage onwards redone, `make signoff` and `signoff run --release`; CI at `71df62c` | scan chains stitched by clock-gate group, which removes 8,851 of 1.0's 9,207 shift-only hold buffers; a flavour swap for slew in the ECO stage |

Release 1.1 stitches each scan chain by clock-gate group (`flow/scan.py`, the
specification's scan section), so that consecutive flops share a clock except
at the 296 boundaries between groups. Its figures against pass 4 of 1.0, by
the same counting (`runs/scan-groups.rst`, `runs/signoff.rst`):

| Figure, final database | 1.0, pass 4 (`bf4209a`) | 1.1 (`a6d692c`, on the 1.1 pass's build) |
|---|---|---|
| Hold buffers on shift-only paths, lockup latches | 9,207, none | 356, none |
| Hold buffers on functional paths, all | 1,242, 10,449 | 1,310, 1,666 |
| Placed cells, cell area, final utilization | 61,439, 9,307.9 um2, 57.8% | 52,636, 8,665.2 um2, 55.4% |
| Setup at SS / TT / FF | +9.0 / +173.4 / +222.7 ps | +22.7 / +195.8 / +240.3 ps |
| Hold at SS / TT / FF, func and shift | +15.0 / +11.1 / +5.6 ps | +18.4 / +12.0 / +7.1 ps |
| Clock arrival, skew, port registers, clock-pin slew | 286.3, 77.8, 43.7, 44.2 ps | 284.6, 79.8, 42.5, 58.6 ps |
| Wire, vias, router violations | 463.1 mm, 636,160, 0 | 487.3 mm, 616,774, 0 |
| Power on the workload (TT), clock, SRAMs | 51.4, 4.5, 35.9 mW | 51.3, 4.5, 35.9 mW |
| Static IR drop at offsets a and b | 2.18%, 1.82% | 2.18%, 1.82% |
| Own checks on the final database, scan shift through the nine chains | pass | pass |
| Scan wire, flop to flop, on the placement | 18.0 mm (order by location) | 49.6 mm |
| Detailed route | 6,567 s on 10 threads | 8,325 s on 14 threads (five rounds) |
| `make signoff` from an empty build folder | 243 minutes | 298 minutes (the pass) |

Setup, hold, slew, the clock tree, routing, DRC, LVS, IR, power, gate
simulation and every own check pass (see Status). The block is flat and has
one level.

![routed vc_cluster, release 1.1](runs/final.png)

## Targets against results

Each figure names the run that made it and the commit of the flow that the run
used; the report lines behind them are in `runs/excerpts/` and the run records
in `runs/`. SRAM timing rests on typical-only views, and SRAM power on the
limits' figures, so both are estimates. "The 1.1 pass" is `make signoff` at
`d1a41f2` in a fresh clone with an empty build folder, uninterrupted
(`runs/excerpts/signoff_pass_1.1.txt`); "1.1" is `make signoff` at `a6d692c`
on that build after its ECO stage and those after it were redone, with its
whole run on the final database (`runs/excerpts/signoff_release_1.1.txt`).
The figures of release 1.0 are in `runs/signoff.rst`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; release run SIGNOFF PASS | `make signoff` and `signoff run --release` at `a6d692c` |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +22.7 ps setup slack (extracted); +195.8 at TT, +240.3 at FF | 1.1 (`a6d692c`) |
| Hold at SS, TT and FF, 8 ps uncertainty | met | +18.4 / +12.0 / +7.1 ps (func and shift) | 1.1 (`a6d692c`) |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 52,636 placed at the end | 1.1 (`a6d692c`) |
| Macro area | 5,969 um2 | 5,969.04 um2 (9 SRAMs) | 1.1 (`a6d692c`) (goal passes) |
| Outline | die 27,800 to 28,075 um2, aspect 1.15 to 1.25 | die 183.06 x 153.36 um (28,074 um2), aspect 1.194; core 178.74 x 149.04 um | 1.1 (`a6d692c`) (goals pass); own checks |
| Starting utilization | 52% | 52.0% | own checks, 1.1 (`a6d692c`) |
| Final utilization | | 55.4% (8,665 um2 of cells) | 1.1 (`a6d692c`) |
| SLVT share | at most 35% | 7.7% of 52,636 cells (4,036 SLVT) | own checks on the final database, 1.1 (`a6d692c`) |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | 1.1 (`a6d692c`) (goal passes) |
| Issue rate | at least 0.98 words per cycle | 0.999 | 1.1 (`a6d692c`) (goal passes) |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass, lines and branches 100%, mutants 100% | 1.1 (`a6d692c`); CI at `71df62c` |
| Gate simulation, equivalence, RTL match | pass | 24 of 24 gate-simulation items, equivalence and RTL proofs pass | 1.1 (`a6d692c`) |
| Clock tree | about 250 ps insertion, port registers within 5% of the period | 284.6 ps mean at SS, skew 79.8 ps, port registers 42.5 ps from the mean | 1.1 (`a6d692c`); causes of the skew in `runs/clock.rst` |
| Clock-pin slew | at most 60 ps | 58.6 ps (sign-off's `clock_slew_ps`), on one leaf net (`runs/clock.rst`) | 1.1 (`a6d692c`) |
| Slew at SS, port buffers | Liberty's 320 ps, a buffer at every port | met; every port buffered | 1.1 (`a6d692c`) |
| Global route | no overflow | no overflow on M2 to M7 | the 1.1 pass (`d1a41f2`) |
| Detailed route, DRC, LVS | clean | 0 router violations (the 1.1 pass); the ECO swapped one flop's flavour for slew and routed nothing; deck and LVS pass; 487.3 mm of wire, 616,774 vias | 1.1 (`a6d692c`) |
| Static IR drop | at most 3% per rail, both offsets | 2.18% at offset a, 1.82% at offset b | 1.1 (`a6d692c`) |
| Power on the workload (TT) | recorded | 51.3 mW (SRAMs 35.9 mW, clock 4.5 mW) | 1.1 (`a6d692c`) |
| Hand-off views | rebuilt equal to the committed ones; every port group within its budget at the top | read-back passes at SS, TT and FF; `rebuilt` passes with the views of `21d68b5` | 1.1 (`a6d692c`) |
| Scan shift through every chain at 100 MHz, four-state reset | pass | pass on the final netlist (9 chains); four-state reset passes | own checks, 1.1 (`a6d692c`) |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at 16 register-file
entries, the model and the testbench with its twelve runs, coverage and
mutants, the constraints for `func` and `shift`, the flow from synthesis to
GDS and the hand-off views under `make`, the project's own checks, the
read-back of the views by a top level of eight clusters (`make read-views`),
and the integration notes (`doc/integration.rst`). Every flow stage reads the constraints after its parasitics, as sign-off
does; the global-route estimate takes per-layer R and C fitted to the
extraction, and its repair aims at margins derived from the measured
residuals (`doc/margins.rst`, `runs/correlation.rst`). On pass 4's build every
check of sign-off passed, and release 1.0 (`478bd23`) passed `make signoff`
and the release run on that build, and CI at that commit.

Closed for 1.1, and signed off at `a6d692c`: the chains stitched by
clock-gate group with the boundary choice derived in the specification
(`dabb4bb`, `023810b`), the chain-order rule of the floorplan check with its
bad input (`dabb4bb`), the hold-buffer count by kind (`7c20e22`), the ECO
stage's check that stops the stage (`ca7256a`) and its flavour swap for slew
(`a6d692c`), the generated tables of the integration notes (`1739f8e`,
`c3614ce`), the releases table, detailed routing on 14 threads with every
stage timed (`76fc1ab`), the hold margin derived again on the 1.1 pass
(`doc/margins.rst`), the pass from an empty build folder and the release run.
`signoff/pending` is empty. The clock probe (`make clock-probe`,
`runs/clock.rst`) and two trials kept as patches (below) came during the
pass; the integration notes' figures and tables, the records and this README
came after the release.

RTL freeze is declared at `a7100bf`, the last commit that changed `rtl/`: no
open item calls for an RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit message
and in `runs/`.

Open at release 1.1, none of them judged by sign-off:
- setup at SS is +22.7 ps, against +42.2 ps after the global-route
  repair; the largest setup residual of the estimate on the pass was 34.0
  ps, which the 45 ps margin covers with the ECO's 5 ps and 6 ps to spare
  (`runs/correlation.rst`, `doc/margins.rst`);
- the slew ratio of the estimate asks for a 32% margin against the flow's
  28% on both 1.1 runs, and on the pass one pin missed by 1.3 ps, which only
  the ECO's flavour swap mended; the margin stays at 28% in 1.1, and 32% is
  the derived value for the next pass (`doc/margins.rst`). The hold residual
  reached 14.2 ps at FF on four endpoints that the repair never reached, and
  12 ps is kept;
- the synthesis-to-tree stages of the pass were byte-equal to those of the
  scratch run of the same flow, but after the tree's repair
  `optimize_mirroring` mirrored one instance more (17,962 against 17,961) from
  the same placement, and the builds differ from there; four repeated runs of
  it agreed, so the cause is not found (`runs/signoff.rst`);
- the ECO's hold buffers with their kept-and-restored wires have still not
  run inside a whole pass, only on copies of pass 3's databases; the restore
  of kept wires ran in the 1.1 release build on the five nets round the
  swapped flop (`runs/eco.rst`);
- the clock-pin slew is 58.6 ps against the 60 ps limit, set by one leaf
  net of bank 3's write gate that reaches `wdata_q[55]`, which global
  placement put 112 um north of its SRAM pin (why is not traced); the skew's
  late tail is ten registers behind one repeater 95 um from their leaf
  (`runs/clock.rst`, on the scratch run's final database and on the
  release's). A patch
  that moves far registers to a nearer leaf or gives them a sibling leaf took
  the worst slew at the tree stage from 72.6 to 48.7 ps at SS
  (`runs/patches/clock_far_sinks.diff`); repair, routing and sign-off were
  not run on it;
- the order by gate group costs scan wire: 49.6 mm flop to flop against
  18.0 mm by location. A nearest-neighbour path with 2-opt inside each group
  measured 40.5 mm on the same global placement
  (`runs/patches/scan_two_opt.diff`, `runs/scan-groups.rst`); the rest of the
  flow was not run on it;
- the block's hold slack at FF is +7.1 ps, and eight copies timed flat at
  the top have not been analysed (`doc/integration.rst`, Estimates);
- a pass on this host takes about five hours (the 1.1 pass: placement 1,082 s,
  tree 2,766 s, global route 1,510 s, detailed route 8,325 s on 14 threads,
  extraction and ECO 405 s, finish 336 s, views 378 s, whole sign-off run
  2,065 s, IR at offset b 612 s, own checks 139 s).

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
| `views/` | the hand-off LEF and Liberty views, generated by `make commit-views` |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | run table and records |

## Building and testing

The tools that the project needs are the installed `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and its OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It passed in a fresh clone with an empty HOME at `d7f6aa3`, the records of
release 1.1, in 1,514 s (beside the record run, and over the 20 minutes that
CI aims at on this slower host; `runs/excerpts/ci_d7f6aa3.txt`),
and at `71df62c` in 1,612 s (beside the 1.1 pass's tree and global route;
`runs/excerpts/ci_71df62c.txt`). Before that it passed at `d1a41f2`, the commit of the 1.1 pass,
in 1,717 s, alone at `169fb18` in 1,784 s (placement 1,045 s of it, so over the 20
minutes aimed at on this slower host), and, for release 1.0, at `478bd23` in
1,868 s (`runs/excerpts/ci_478bd23.txt`). It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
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
bump grid at its second offset (`-D feed=b`), and `make own-checks`. The 1.1
pass took 298 minutes, 139 of them in detailed routing on 14 threads
(`ROUTE_THREADS`); each stage and each step of `make signoff` writes its time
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
