First synthesis and the number of slices
========================================

The first full synthesis, with all units in and ``NUM_SLICES`` at the planned 16, gave 96,345 cells
against the target of 90,000 (107%). The slice was the unit to size by.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - 16 slices
     - 60,176
     - 10,960
   * - interpolator
     - 16,722
     - 2,751
   * - rotator
     - 7,501
     - 1,296
   * - loop engine
     - 5,326
     - 946
   * - code unit
     - 2,664
     - 254
   * - configuration
     - 2,523
     - 510
   * - reorder buffer
     - 1,297
     - 429
   * - total
     - 96,345
     - 17,195

Before this run the slice had been cut from 6,300 to 3,700 cells in trial synthesis by sharing one
shifter and complex squarer between its three arms (two more cycles of loop latency, 19 of the 20
allowed). At 3,761 cells a slice, 14 slices give about 88,800 cells and 15 about 92,600, so
``NUM_SLICES`` is 14. With the margin settings of run 3 the count came to 90,795 (100.9%).
