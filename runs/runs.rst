Runs
====

Every run that decided something, in order. Setup and hold are at ss_100C_1v60 in ``hr`` with
placement parasitics, scan flops in, 5% derates and 0.3 ns of setup uncertainty. Overflow is the
global-route estimate at placement (gcell edges short of tracks, horizontal and vertical). No run has
reached routing, so there is no DRC count yet. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Area (um2)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Record
   * - 1
     - synthesis, 16 slices
     - 96,345
     - 925,692
     -
     -
     -
     -
     - ``first_synthesis.rst``
   * - 2
     - placement, 16 slices, 30 um keep-outs
     - 96,656
     - 1,004,329
     - -1.603
     - -16.50
     - +0.041
     - 15% of the die over
     - ``first_placement.rst``
   * - 3
     - synthesis, 14 slices, aim 0.83
     - 90,795
     - 861,396
     -
     -
     -
     -
     - ``placement_margin.rst``
   * - 4
     - placement, 75 um keep-outs, test_mode free
     - 98,496
     - 1,006,595
     - -0.974
     - -93.14
     - +0.042
     - placer 9.7%
     - ``placement_margin.rst``
   * - 5
     - placement, test_mode held
     - 97,041
     - 1,001,957
     - -4.704
     - -16.07
     - +0.048
     - 2,495 / 4,953
     - ``reorder_registers.rst``
   * - 6
     - placement, write registers at each macro
     - 97,313
     - 1,008,390
     - -1.525
     - -26.63
     - +0.044
     - 2,605 / 4,638
     - ``reorder_registers.rst``
