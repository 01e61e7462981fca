Runs
====

Each row is a run that decided something. Figures are at placement, with
ideal clocks and estimated parasitics, read at SS for setup and FF for hold,
so they are estimates. The SRAM has a typical-only view, derated by 10%.
Cells are placed instances without taps and end caps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Area
     - Cells
     - Record
   * - ``hht_stage`` first synthesis
     - 0fb4d87
     - synthesis
     - 
     - 
     - 
     - 
     - 4,125 um² of cells, 2,247 um² of SRAM
     - 30,823 with 8 SRAMs, 5,107 flops
     - this table
   * - ``hht_stage`` placement 1
     - 0fb4d87
     - placement
     - +18.3 ps, loop 18.3 ps
     - 0
     - not kept
     - not read
     - 48%
     - 31,598 with taps
     - ``stage_place_1.rst``
   * - ``hht_stage`` placement 2
     - 1a56d46
     - placement, global route
     - +62.1 ps, loop 131.5 ps
     - 0
     - −0.3 ps, 5 endpoints
     - 0
     - 46.7% of the core
     - 30,265
     - ``stage_place_1.rst``
   * - ``hht`` placement 1
     - 1a56d46
     - placement, global route
     - −44.7 ps
     - −73.3 ps
     - not kept
     - 0
     - not kept
     - 12,059
     - ``top_place_2.rst``
   * - ``hht`` placement 2
     - 86763e9
     - placement, global route
     - −2.8 ps
     - −5.2 ps
     - 0.0 ps
     - 0
     - 8.4% of the strip rows
     - 10,863
     - ``top_place_2.rst``
   * - ``hht_stage`` power
     - 1a56d46
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``stage_power.rst``
   * - Bench, coverage, mutants
     - 5562ee4
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_mutants.rst``

The whole design as placed is about 6 × 30,265 + 10,863 = 192,500 cells,
taps aside. Seven stages would give about 222,000, so the stage count stays
at 6, the lowest that the requirements allow and the nearest to 170,000.

Pictures of the placed partition (``hht_stage_place.png``) and top
(``hht_place.png``) are drawn by ``make layout-images``.
