Placement with margin and wider keep-outs
=========================================

Run 3 synthesized 14 slices with the 83% aim: 90,795 cells, 861,396 um2. Run 4 placed it with 75 um
keep-outs (core 2.97 x 2.28 mm).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - WNS (ns)
     - -1.603
     - -0.974
   * - TNS (ns)
     - -16.50
     - -93.14
   * - rotator worst (ns)
     - -1.603
     - +0.299

Every one of the 60 worst endpoints was a recovery check on a flop's ``RESET_B``, from the
``test_mode`` pin. The flow leaves the scan pins free so that its repair sees the shift paths, and so
``test_mode`` carried a port delay of 3.56 ns into the reset mux and on through the reset tree::

    g_slice[7].u_slice.u_energy.stage_valid[2]$_DFF_PN0_/RESET_B   8.80   9.77   -0.97 (VIOLATED)
    u_reorder.u_read.read_slot[1]$_DFFE_PN0P_/RESET_B               8.94   9.87   -0.93 (VIOLATED)

``test_mode`` is static in every mode, so the ``hr`` constraints now hold it at 0 in the flow too, and
the reset tree is timed from its synchronizer. Run 4 was made from a copy of the flow settings in a
scratch folder; the changes were then committed for run 5.
