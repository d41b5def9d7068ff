# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

Release 1.0 is commit `478bd23`. It is signed off: at that commit `make
signoff`, run uninterrupted on the build of the fourth full pass, gave
SIGNOFF PASS (30 checks passed; IR at both feed offsets and every own check
pass), and `signoff run signoff/vc_cluster.toml --release` there gave SIGNOFF
PASS as well (`runs/signoff.rst`, `runs/excerpts/`). A release is named by
its commit on `main`, never by a tag, because tags do not travel with the
branch.

| Release | Commit | Signed by | Change |
|---|---|---|---|
| 1.0 | `478bd23` | `make signoff` at `478bd23` on pass 4's build (pass 4 itself was `make signoff` at `bf4209a` from an empty build folder); `signoff run --release` at `478bd23`; CI at `478bd23` | first release |
| 1.1 | not released | | scan chains stitched by clock-gate group, to remove the shift-only hold buffers of 1.0 |

Release 1.1 is under way and not signed off. Its flow stitches each scan chain
by clock-gate group (`flow/scan.py`, the specification's scan section). A
scratch run of that flow (flow of `76fc1ab`, in a clone and build folder of
its own; no flow input has changed since) went from synthesis through `make
signoff`: its whole sign-off run failed only on `rebuilt` and `record`, since
the views and the cell area and wire had moved, and every other check passed.
The views in `views/` and `runs/signoff.csv` now come from that build, where
`signoff run --record` with them gave SIGNOFF PASS (`e8cadb5`). The figures
below are that run's against pass 4 of 1.0, by the same counting
(`runs/scan-groups.rst`; its layout in `runs/final_1.1_scratch.png`). The
pass from an empty build folder and the release run are still to come; until
then the targets table gives release 1.0.

| Figure, final database | 1.0, pass 4 (`bf4209a`) | Scratch run (`76fc1ab`) |
|---|---|---|
| Hold buffers on shift-only paths, lockup latches | 9,207, none | 366, none |
| Hold buffers on functional paths, all | 1,242, 10,449 | 1,329, 1,695 |
| Placed cells, cell area, final utilization | 61,439, 9,307.9 um2, 57.8% | 52,678, 8,669.8 um2, 55.4% |
| Setup at SS / TT / FF | +9.0 / +173.4 / +222.7 ps | +23.6 / +196.1 / +239.4 ps |
| Hold at SS / TT / FF, func and shift | +15.0 / +11.1 / +5.6 ps | +15.3 / +10.1 / +4.6 ps |
| Clock arrival, skew, port registers, clock-pin slew | 286.3, 77.8, 43.7, 44.2 ps | 286.1, 84.8, 48.0, 56.1 ps |
| Wire, vias, router violations | 463.1 mm, 636,160, 0 | 487.4 mm, 617,137, 0 |
| Power on the workload (TT), clock, SRAMs | 51.4, 4.5, 35.9 mW | 51.3, 4.5, 35.9 mW |
| Static IR drop at offsets a and b | 2.18%, 1.82% | 2.18%, 1.82% |
| Own checks on the final database, scan shift through the nine chains | pass | pass |
| Scan wire, flop to flop, on the placement | 18.0 mm (order by location) | 49.6 mm |
| Detailed route | 6,567 s on 10 threads | 10,312 s on 14 threads |
| Whole sign-off run | SIGNOFF PASS after the record (30 passed at `478bd23`) | SIGNOFF FAIL on rebuilt and record only (28 passed); `--record` with the new views SIGNOFF PASS (29 passed) |

That build came from one uninterrupted `make signoff` at `bf4209a` in a
fresh clone, from an empty build folder to GDS, views and the whole sign-off
run, which failed only on a stale pending row (routing, clean) and on the
Liberty views, which had moved with the database. Those views were committed
from that build (`06003cd`, no flow input changed), `signoff run --record` on
the same build gave SIGNOFF PASS and wrote `runs/signoff.csv` (`478bd23`),
and `make signoff` at `478bd23` then redid no stage. Setup, hold, slew, the
clock tree, routing, DRC, LVS, IR, power, gate simulation and every own check
pass (see Status). The block is flat and has one level.

![routed vc_cluster](runs/final.png)

## Targets against results

Each figure names the run that made it and the commit of the flow that the run
used; the report lines behind them are in `runs/excerpts/` and the run records
in `runs/`. SRAM timing rests on typical-only views, and SRAM power on the
limits' figures, so both are estimates. "Pass 4" is `make signoff` at
`bf4209a` in a fresh clone with an empty build folder, uninterrupted, with its
whole run on the final database (`runs/excerpts/signoff_pass4.txt`). The
commits after `bf4209a` up to `478bd23` change no flow input: they add the
views and `runs/signoff.csv` from that build, empty `signoff/pending` and
bring the records up to date. This table is release 1.0's; the views and
record now committed are the 1.1 scratch run's, whose figures are in the
table above.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; release run SIGNOFF PASS | `make signoff` and `signoff run --release` at `478bd23` on pass 4's build |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +9.0 ps setup slack (extracted); +173.4 at TT, +222.7 at FF | pass 4 (`bf4209a`) |
| Hold at SS, TT and FF, 8 ps uncertainty | met | +15.0 / +11.1 / +5.6 ps (func and shift) | pass 4 (`bf4209a`) |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 61,439 placed at the end | pass 4 (`bf4209a`) |
| Macro area | 5,969 um2 | 5,969.04 um2 (9 SRAMs) | pass 4 (`bf4209a`) (goal passes) |
| Outline | die 27,800 to 28,075 um2, aspect 1.15 to 1.25 | die 183.06 x 153.36 um (28,074 um2), aspect 1.194; core 178.74 x 149.04 um | pass 4 (`bf4209a`) (goals pass); own checks |
| Starting utilization | 52% | 52.0% | own checks, pass 4 (`bf4209a`) |
| Final utilization | | 57.8% (9,308 um2 of cells) | pass 4 (`bf4209a`) |
| SLVT share | at most 35% | 6.5% of 61,439 cells | own checks on the final database, pass 4 (`bf4209a`) |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | pass 4 (`bf4209a`) (goal passes) |
| Issue rate | at least 0.98 words per cycle | 0.999 | pass 4 (`bf4209a`) (goal passes) |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass, lines and branches 100%, mutants 100% | pass 4 (`bf4209a`); CI at `bf4209a` |
| Gate simulation, equivalence, RTL match | pass | 24 of 24 gate-simulation items, equivalence and RTL proofs pass | pass 4 (`bf4209a`) |
| Clock tree | about 250 ps insertion, port registers within 5% of the period | 286.3 ps mean at SS, skew 77.8 ps, port registers 43.7 ps from the mean | pass 4 (`bf4209a`) |
| Clock-pin slew | at most 60 ps | 44.2 ps (sign-off's `clock_slew_ps`) | pass 4 (`bf4209a`) |
| Slew at SS, port buffers | Liberty's 320 ps, a buffer at every port | met; every port buffered | pass 4 (`bf4209a`) |
| Global route | no overflow | no overflow on M2 to M7 | pass 4 (`bf4209a`; `runs/excerpts/pass4_details.txt`) |
| Detailed route, DRC, LVS | clean | 0 router violations; the ECO changed nothing; deck and LVS pass; 463.1 mm of wire, 636,160 vias | pass 4 (`bf4209a`) |
| Static IR drop | at most 3% per rail, both offsets | 2.18% at offset a, 1.82% at offset b | pass 4 (`bf4209a`) |
| Power on the workload (TT) | recorded | 51.4 mW (SRAMs 35.9 mW, clock 4.5 mW) | pass 4 (`bf4209a`) |
| Hand-off views | rebuilt equal to the committed ones; every port group within its budget at the top | read-back passes at SS, TT and FF; `rebuilt` passes on the pass's build with the views of `06003cd` | pass 4 (`bf4209a`); record run at `06003cd` |
| Scan shift through every chain at 100 MHz, four-state reset | pass | pass on the final netlist (9 chains); four-state reset passes | own checks, pass 4 (`bf4209a`) |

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

Closed for 1.1: the chains stitched by clock-gate group with the boundary
choice derived in the specification (`dabb4bb`, `023810b`), the chain-order
rule of the floorplan check with its bad input (`dabb4bb`), the hold-buffer
count by kind (`7c20e22`), the ECO stage's check that stops the stage
(`ca7256a`), the generated tables of the integration notes (`1739f8e`,
`c3614ce`), the releases table, detailed routing on 14 threads with every
stage timed (`76fc1ab`), and the hold margin derived again on the 1.1 flow
(`a80e8bb`). The views in `views/`, `runs/signoff.csv` and the generated
tables of `doc/integration.rst` come from the scratch run of `76fc1ab`
(`e8cadb5`, `c3614ce`), `signoff/pending` is empty, and the pass from an
empty build folder and the release run of 1.1 are open.

RTL freeze is declared at `a7100bf`, the last commit that changed `rtl/`: no
open item calls for an RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit message
and in `runs/`.

Open at release 1.0, none of them judged by sign-off, and where 1.1 stands:
- setup at SS is +9.0 ps: the worst endpoint read +45.8 ps at global route
  and +9.0 ps extracted in pass 4, 36.8 ps apart against the 45 ps margin,
  and the ECO found nothing to mend, so there is little room left for a
  later change (`runs/signoff.rst`); on the 1.1 flow's scratch run it read
  +45.2 ps at global route and +23.6 ps at sign-off;
- the hold residuals measured on pass 3 (13.0 ps at FF, 18.7 ps at SS)
  exceeded the 12 ps hold margin; measured again on the 1.1 flow's scratch
  run they are 10.3 ps at FF, which 12 ps covers, and 15.4 ps at SS, where no
  estimate came within 20 ps, so the margin stays (`doc/margins.rst`); the
  slew ratio there asks for 32% against the flow's 28%, with no slew miss;
  the pass measures them again;
- the ECO stage's check round the changed nets now stops the stage
  (`flow/eco_check.tcl`, in a session of its own), and `make check-fault-eco`
  saw it stop on a short laid in the scratch run's `eco.odb` (`runs/eco.rst`);
  in that run and in pass 4 the ECO had nothing to mend, so neither the check
  nor the mend of the ECO's wires (kept and put back) has run inside a
  whole pass, the latter only on copies of pass 3's databases;
- the shift-only hold buffers, nine in ten of 1.0's 10,449, come down to
  366 of 1,695 on the scratch run; the clock-pin slew rose there from 44.2 to
  56.1 ps against the 60 ps limit, and the skew from 77.8 to 84.8 ps, for
  causes not traced;
- the order by gate group costs scan wire (49.6 mm from flop to flop against
  18.0 mm by location), because a register file's entries interleave in the
  placement; an order inside each group better than a serpentine has not
  been tried;
- the prose figures of `doc/integration.rst` outside its generated tables
  are still those of pass 4 of 1.0;
- detailed routing on this host ran slower than pass 4's: 10,312 s on 14
  threads on the scratch run against 6,567 s on 10 in pass 4, with 17,913
  violations after the first round against 16,935; a pass here takes about
  five and a half hours (scratch run: synthesis, floorplan and grid about 4
  minutes, placement 884 s, tree 2,362 s, global route 1,812 s beside CI,
  detailed route 10,312 s, extraction and ECO 468 s, finish 358 s, views
  525 s, sign-off run 2,220 s, IR at offset b 788 s).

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
project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It passed in a fresh clone with an empty HOME at `169fb18`, alone on the
machine, in 1,784 s (placement 1,045 s of it, so over the 20 minutes aimed
at on this slower host), at `f832434`, whose flow is
the one for the 1.1 pass, in 1,833 s (beside a scratch run's detailed route
on 14 threads), and at `ca7256a`, the first commit with the chains stitched
by gate group, in 1,500 s. For release 1.0 it passed at `478bd23` in 1,868 s (beside `make
signoff` and the release run; `runs/excerpts/ci_478bd23.txt`), at `bf4209a`,
the commit of pass 4, in 1,294 s (beside the pass), and alone at `bea08f2`,
which adds records after that release, in 1,179 s. It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the
project's own checks on it (`runs/excerpts/ci_bf4209a.txt`). The cases
are regenerated with `make cases`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (LEF, Liberty and SPEF at SS, TT and FF, both modes' SDC), reads
the views back as a top level of eight clusters (`make read-views`), then runs
the whole `signoff run signoff/vc_cluster.toml`, the IR check again with the
bump grid at its second offset (`-D feed=b`), and `make own-checks`. Pass 4
took 243 minutes, 109 of them in detailed routing on 10 threads; detailed
routing now takes 14 threads (`ROUTE_THREADS`), and each stage and each step
of `make signoff` writes its time to `build/flow/*_runtime.txt`. `make correlation` and `make margins` then measure the
global-route estimate against the extraction of the routed database
(`doc/margins.rst`). The committed views in `views/` must equal the rebuilt ones (sign-off's
`rebuilt` check), so after a change that moves them `make views commit-views`
comes first and the new views are committed with it. `make check-faults`
shows each own check rejecting its bad input. `make integration-tables`
writes the tables of `doc/integration.rst` from the read-back logs and the
`report.json` of both sign-off runs.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
