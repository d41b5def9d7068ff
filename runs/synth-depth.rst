synth-depth: register-file depth from the first synthesis
=========================================================

The first synthesis of the whole cluster (``make synth``, ``flow/synth.tcl``,
LVT, RVT and SLVT libraries at the SS corner, ABC for delay at 1,111 ps) was
run at the planned depth of 12 entries and at 14 and 16. The requirement is the
depth within 8 to 16 that brings the cell count nearest 50,000.

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - Standard cells
     - Standard-cell area (um2)
   * - 12
     - 44,851
     - 6,396.9
   * - 14
     - 46,802
     - 6,766.1
   * - 16
     - 48,349
     - 7,087.5

From ``synth_stat.txt`` of each run::

   Standard cells: 44851 cells, 6396.9 um2 (macros excluded)
   Standard cells: 46802 cells, 6766.1 um2 (macros excluded)
   Standard cells: 48349 cells, 7087.5 um2 (macros excluded)

``RF_DEPTH`` is therefore 16. The testbench, coverage and mutant checks were
run again at 16 entries and pass. The floorplan grows with the standard-cell
area, since the core is sized from it at 52% utilization.
