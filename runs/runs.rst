Runs
====

One row per run that reached a stage. Figures are at the SS corner unless the
record says otherwise; SRAM timing rests on typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-depth`` (12, 14, 16 entries)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,397 / 6,766 / 7,088
   * - ``place`` (12 entries)
     - placement
     - -6.3
     - -15.0
     - not read
     - not run
     - not run
     - 6,397 (synthesis)
   * - ``place`` (16 entries)
     - placement
     - +31.4
     - 0
     - -10.5
     - not run
     - not run
     - 7,970
   * - ``cts``
     - clock tree, repair
     - +12.4
     - 0
     - -34.3 (FF)
     - not run
     - not run
     - 8,940
   * - ``global-route``
     - global route
     - -24.7
     - -694.7
     - -26.1 (FF)
     - 0
     - not run
     - 8,940
   * - ``global-route`` (repaired)
     - global route, repair; detailed route started
     - +1.6
     - 0
     - -1.7 (FF)
     - 0
     - not run
     - 8,977
   * - ``detailed-route`` (first attempt)
     - detailed route, stopped at 90% of the first pass
     - 
     - 
     - 
     - 0
     - 13,956 (first pass)
     - 8,977
