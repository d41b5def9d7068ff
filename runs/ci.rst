CI: time by step, and repeated work cut
=======================================

CI runs ``.ci/run`` in a fresh clone with an empty HOME and the lock's source
folder (``LOCK_SOURCE`` below: the folder whose ``lock/`` sign-off's ``lock``
check compares with the project's copies) beside it, and ``.ci/run`` runs ``make ci``: ``bench-signoff``, ``place``
(synthesis, floorplan, power grid and placement), ``check-floorplan``,
``check-floorplan-rotated``, ``early-signoff`` and ``own-checks-placed``. Every
line of the CI log was stamped with the seconds since the start, and each
step below is the time between the first lines of two steps. Sign-off's own
times per check are the ``seconds`` of its ``report.json``, and its checks
run side by side, so they do not add up to the step.

The host is a KVM guest with 15 cores whose CPU ``lscpu`` names as
``AMD EPYC`` (family 25, model 1). Other runs shared it. The load average,
read from ``/proc/loadavg`` every 30 s, was about 19, 22 and 23 over the last
three runs, and it was not recorded for the first.

Four runs were made, one at a time, in the order of the table. The runs
marked "before" are CI at ``bb71b49``. The runs marked "after" are CI on the
changes of this record: the same files committed once in a scratch
repository and cloned from there, without this record. Each run was::

   git clone CHECKOUT ci/main
   cp -r LOCK_SOURCE ci/
   cd ci/main && HOME=$(mktemp -d) .ci/run

Grid checked twice
------------------

The power grid stage ran ``check_power_grid`` on VDD and VSS (14 and 19 s in
the first run), and the last session of the placement stage runs it again on
the same straps once every cell is placed (16 and 22 s). The grid stage now
leaves the check to placement and finishing. ``check_power_grid`` writes
nothing to the database, so ``pdn.odb`` is byte-equal (SHA-256
``202949c2c5b9...``), and so is every later database of the four runs, with
``place.odb`` (``8e29d08ccfcc...``), ``scan_chains.txt`` and the stitch log.
The two ``set_layer_rc`` lines stay, because their values are stored in the
database and ``pdn.odb`` differs without them.

Nets walked once for each flop
------------------------------

``scripts/check_floorplan.py`` walked from each flop's clock pin to its port
and to its gate, and from its scan enable to ``scan_en``, through the same
buffers for every flop. A profile of the check on ``place.odb`` counted
(paths shortened)::

     32325    3.617    0.000   11.224    0.000 flow/scan.py:51(driving_port)
   6419141    1.334    0.000    3.665    0.000 odb_py.py:3232(isOutputSignal)

``scripts/scan_coverage.py`` made 21,849 walks of its own. Both now walk each
net once. Their output on ``place.odb``, and the floorplan check's on the
rotated copy, is the same line for line, and ``check-fault-chain-groups``,
``check-fault-scan-coverage`` and ``check-fault-scan-order`` still fail as
they must.

Left as they are
----------------

- Synthesis runs once in CI. The mutants check of sign-off reads the RTL in
  a Yosys session of its own, which belongs to sign-off.
- Each own check builds one Icarus program, the scan bench on the netlist and
  the X-check bench on the RTL, so no build is repeated. The simulation of
  1,429 shift cycles takes 55 s of the scan check's 63 s in the first run.
- The cell models of the scan and X checks and the scan coverage check each
  parse Liberty in Python (1 to 2 s each), and seven sessions read the placed
  database or its rotated copy after placement (0.3 s a read). Neither was
  worth a cache.
- The three OpenROAD sessions of placement each read the SS Liberty, and
  Yosys reads the Liberty again for its statistics after ABC (the statistics
  and the netlist took 4 s). Joining them would change inputs of the place
  stage or earlier for a few seconds.

Results
-------

Times are in seconds. A row named after a step and a colon is a part of that
step.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, run 1
     - After, run 1
     - Before, run 2
     - After, run 2
   * - ``bench-signoff``
     - 51
     - 71
     - 80
     - 81
   * - ``bench-signoff``: lock, design, bench, coverage, mutants
     - 0.2, 4.2, 16.4, 21.7, 49.7
     - 0.2, 4.6, 20.4, 29.1, 69.6
     - 0.2, 4.9, 24.4, 33.5, 77.6
     - 0.2, 5.8, 23.9, 35.8, 79.1
   * - synthesis
     - 77
     - 84
     - 97
     - 116
   * - floorplan
     - 3
     - 2
     - 3
     - 3
   * - power grid
     - 35
     - 2
     - 40
     - 2
   * - placement (``place_runtime.txt``)
     - 420
     - 518
     - 536
     - 528
   * - placement: scan swap
     - 1
     - 1
     - 2
     - 2
   * - placement: initial placement
     - 10
     - 11
     - 13
     - 10
   * - placement: guide anchors
     - 1
     - 1
     - 1
     - 1
   * - placement: global placement
     - 327
     - 398
     - 421
     - 422
   * - placement: guide release
     - 0
     - 1
     - 2
     - 1
   * - placement: stitch
     - 3
     - 2
     - 5
     - 3
   * - placement: repair, detailed placement, grid check, reports
     - 78
     - 104
     - 92
     - 89
   * - ``check-floorplan``
     - 6
     - 3
     - 11
     - 4
   * - ``check-floorplan-rotated``
     - 7
     - 3
     - 12
     - 4
   * - ``early-signoff``
     - 61
     - 64
     - 73
     - 62
   * - ``early-signoff``: lock, placement, sdc, constrained, exceptions
     - 0.0, 6.4, 60.5, 60.2, 60.2
     - 0.0, 7.5, 63.0, 62.6, 62.6
     - 0.1, 9.0, 71.3, 70.7, 70.4
     - 0.0, 6.9, 61.3, 61.0, 60.7
   * - ``own-checks-placed``
     - 81
     - 88
     - 101
     - 70
   * - ``own-checks-placed``: netlist from ``place.odb``
     - 1
     - 1
     - 1
     - 1
   * - ``own-checks-placed``: ``scan_shift``
     - 63
     - 77
     - 81
     - 62
   * - ``own-checks-placed``: ``xcheck``
     - 2
     - 2
     - 2
     - 2
   * - ``own-checks-placed``: ``slvt_share``
     - 1
     - 1
     - 1
     - 1
   * - ``own-checks-placed``: ``scan_coverage``
     - 12
     - 6
     - 15
     - 3
   * - ``own-checks-placed``: ``outline``
     - 2
     - 1
     - 1
     - 1
   * - whole run
     - 741
     - 835
     - 953
     - 871
   * - mean load average
     - not recorded
     - 18.9
     - 22.0
     - 23.2

Every run passed. Lines of the last run::

   FAIL scratchpad u_datapath.u_scratchpad.u_sram.u_ram is R180, planned MY
   CHECK scan_shift PASS 9 chains, lengths 1318/1356/1324/1342/1325/1344/1341/1336/89, 1429 cycles in 62 s
   CHECK scan_coverage PASS 10775 of 10775 registers on 9 chains, 0 excepted, 299 clock gates, 9 of 9 chains in the listed order

The first line is ``check-floorplan-rotated``, the floorplan check failing as
it must on the copy with a macro turned round.

The steps that changed lost 65 s between the second pair of runs, made back
to back under a similar load: 38 s in the power grid, 7 s and 8 s in the two
floorplan checks and 12 s in the scan coverage check. The whole run took
82 s less. All four runs are well under the 20 minutes that CI aims at.

Not checked
-----------

- The shared load moved steps that did not change by more than the gains:
  synthesis took 77 to 116 s and global placement 327 to 422 s. The totals
  of the first pair are not comparable, because the first run's load was not
  recorded and each of its long steps ran faster.
- The finishing stage's grid check, which still runs, was not run here.
