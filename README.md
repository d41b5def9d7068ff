# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

The block is not signed off. The third full pass ran as one uninterrupted
`make signoff` at `f8b51c6` in a fresh clone, from an empty build folder to
GDS, views and the whole sign-off run. Its whole run gives SIGNOFF FAIL: 26
checks pass, and of the three that fail only routing is a fault of the
layout. The setup ECO routed 55 nets again against held neighbours and left
21 spacing violations (`runs/eco.rst`); the head keeps those wires instead,
which left the routing clean on a copy of the pass's routed database, but no
whole pass has run with it yet. The electrical check failed only on
its stale pending row, since slew is now met; and the Liberty views moved
with the database and are committed from that build. Setup, hold, slew, the
clock tree, DRC, LVS, IR, power and gate simulation pass (see Status,
`runs/signoff.rst`). The block is flat and has one level.

![routed vc_cluster](runs/final.png)

## Targets against results

Each figure names the run that made it and the commit of the flow that the run
used; the report lines behind them are in `runs/excerpts/` and the run records
in `runs/`. SRAM timing rests on typical-only views, and SRAM power on the
limits' figures, so both are estimates. "Pass 3" is `make signoff` at
`f8b51c6` in a fresh clone with an empty build folder, uninterrupted, with
its whole run on the final database after the ECO
(`runs/excerpts/signoff_pass3.txt`). The commits after `f8b51c6` change no
flow stage up to `61a8177`: they add records, the views committed from that
pass, and the measurement targets `make correlation` and `make margins`. The
head mends the ECO's wires and adds a second setup round at global route; no
whole pass has run with those, and CI, which stops at placement, runs neither
file.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +19.9 ps setup slack (extracted); +173.6 at TT, +223.4 at FF | pass 3 (-1.4 ps before its ECO) |
| Hold at SS, TT and FF, 8 ps uncertainty | met | +14.1 / +9.9 / +5.1 ps (func and shift) | pass 3 |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 61,449 placed at the end | pass 3 |
| Macro area | 5,969 um2 | 5,969.04 um2 (9 SRAMs) | pass 3 (goal passes) |
| Outline | die 27,800 to 28,075 um2, aspect 1.15 to 1.25 | die 183.06 x 153.36 um (28,074 um2), aspect 1.194; core 178.74 x 149.04 um | pass 3 (goals pass); own checks |
| Starting utilization | 52% | 52.0% | own checks in CI at `f8b51c6` |
| Final utilization | | 57.8% (9,309 um2 of cells) | pass 3 |
| SLVT share | at most 35% | 6.5% of 61,449 cells | own checks on the final database, pass 3 |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | pass 3 (goal passes) |
| Issue rate | at least 0.98 words per cycle | 0.999 | pass 3 (goal passes) |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass, lines and branches 100%, mutants 100% | pass 3; CI at `f8b51c6` |
| Gate simulation, equivalence, RTL match | pass | 24 of 24 gate-simulation items, equivalence and RTL proofs pass | pass 3 |
| Clock tree | about 250 ps insertion, port registers within 5% of the period | 286.5 ps mean at SS, skew 78.6 ps, port registers 45.1 ps from the mean | pass 3 |
| Clock-pin slew | at most 60 ps | 35.4 ps (sign-off's `clock_slew_ps`) | pass 3 |
| Slew at SS, port buffers | Liberty's 320 ps, a buffer at every port | met; every port buffered | pass 3 |
| Global route | no overflow | no overflow on M2 to M7 | pass 3 (`runs/global-route.rst`) |
| Detailed route, DRC, LVS | clean | 0 router violations after detailed route; 21 after the ECO's reroute (routing open); deck and LVS pass; 463.4 mm of wire, 636,824 vias | pass 3 |
| Static IR drop | at most 3% per rail, both offsets | 2.18% at offset a, 1.82% at offset b | pass 3 |
| Power on the workload (TT) | recorded | 51.4 mW (SRAMs 35.9 mW, clock 4.5 mW) | pass 3 |
| Hand-off views | rebuilt equal to the committed ones; every port group within its budget at the top | read-back passes at SS, TT and FF; `rebuilt` passes on the pass's build with the views committed after it | pass 3; `make read-views` |
| Scan shift through every chain at 100 MHz, four-state reset | pass | pass on the final netlist (9 chains); four-state reset passes | own checks, pass 3 |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at 16 register-file
entries, the model and the testbench with its twelve runs, coverage and
mutants, the constraints for `func` and `shift`, the flow from synthesis to
GDS and the hand-off views under `make`, the project's own checks, the
read-back of the views by a top level of eight clusters (`make read-views`),
and the integration notes (`doc/integration.rst`). Every flow stage now reads
the constraints after its parasitics, as sign-off does; the global-route
estimate takes per-layer R and C fitted to the extraction, and its repair
aims at margins derived from the measured residuals (`doc/margins.rst`,
`runs/correlation.rst`). In pass 3 setup, hold and slew at every corner, the
clock tree, DRC, LVS, IR, power and gate simulation pass.

RTL freeze is declared at `a7100bf`, the last commit that changed `rtl/`: no
open item calls for an RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit message
and in `runs/`.

Open (each with its figure in `signoff/pending` where sign-off judges it):
- routing: 21 violations after the ECO. Pass 3's extracted setup was -1.4 ps,
  and the ECO swapped the threshold voltage of 16 cells, which needs no new
  wire, yet it routed their 55 nets again against neighbours held as special
  wires, and the router does not hold corner-spacing and end-of-line rules
  against those. The repair itself takes up the wires of every net of a cell
  that it swaps. The ECO now copies every wire before the repair and puts it
  back where the pins kept their shapes; on a copy of pass 3's routed
  database it then routed nothing and the routing check found no violation
  (`runs/eco.rst`). The next pass will show it on a whole run;
- the global-route repair reaches its 45 ps setup target, but the closing
  incremental route took pass 3's repaired paths back to +30.2 ps; a second
  setup round on the rerouted nets, which restored +45.2 ps in a scratch run,
  is in the flow since pass 3 and has not run in a whole pass
  (`runs/global-route.rst`);
- runs/signoff.csv, written only after a whole run has passed its figures,
  and release 1.0, which waits for SIGNOFF PASS;
- the integration notes still give figures of an earlier database, marked as
  such;
- nine in ten of the 10,457 hold buffers sit on shift paths between
  register-file entries behind different clock gates (`runs/signoff.rst`);
  stitching each chain within a gate's registers first has not been tried.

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

It passed in 1,081 s (about 18 minutes) in a fresh clone with an empty HOME
at commit `f8b51c6`, the commit of pass 3, and in 940 s at `34394f3`, which
differs from the head only in this file, the run table and the CI excerpt. It
runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the
project's own checks on it (`runs/excerpts/ci_pass3.txt`). The cases
are regenerated with `make cases`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (LEF, Liberty and SPEF at SS, TT and FF, both modes' SDC), reads
the views back as a top level of eight clusters (`make read-views`), then runs
the whole `signoff run signoff/vc_cluster.toml`, the IR check again with the
bump grid at its second offset (`-D feed=b`), and `make own-checks`. Pass 3
took about four and a quarter hours, 111 minutes of them in detailed routing
on 10 threads. `make correlation` and `make margins` then measure the
global-route estimate against the extraction of the routed database
(`doc/margins.rst`). The committed views in `views/` must equal the rebuilt ones (sign-off's
`rebuilt` check), so after a change that moves them `make views commit-views`
comes first and the new views are committed with it. `make check-faults`
shows each own check rejecting its bad input.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
