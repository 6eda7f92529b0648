Clock tree
==========

The clock of every register and macro comes from the switch output through one of 20 unit gates
or straight from the switch (the reorder read side, the clock unit and the core side of the
configuration). The specification allows 4.5 ns of insertion delay from ``clk_hr`` or ``clk_lr`` to
any clock pin and 0.6 ns of skew over them.

Stock tree (run 7)
------------------

The tree builder alone, on the placed design of run 6, built 21 levels from the ``clk_hr`` pin and
gave 4.24 to 4.56 ns of latency with 326 ps of skew. The switch stood at the south centre, where
placement had put the clock unit, so the pin clock first crossed 2 mm of the die (0.9 ns).

Own trunk to four taps (run 8)
------------------------------

A hook put the switch at the clock pins, each unit gate at the middle of its registers, and an
H-shaped trunk of ``clkbuf_16`` from the switch to four taps along the spine, with equal wire from
the centre to every tap. The tree builder was then given only the tap nets and the gated nets. Each
of those came out balanced by itself (skew 6 to 170 ps), but not against each other::

    [WARNING CTS-0928] By the timer the registers of clk_core lie 2607.0 ps apart ...
    network latency u_reorder.g_ram[2].u_ram.u_sram/clk0      1.201
    network latency u_reorder.g_ram[0].u_ram.u_sram/clk0      4.594

The tree builder balances a listed net alone, and a gated net against nothing. We kept the placement
part of the hook (switch at the pins, gates at their registers) and let the tree builder build the
whole tree from the switch output, where it balances gated branches against the rest.

Placed trunk, tree from the switch (runs 9 to 13)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Latency at the tree step (ns)
     - Skew (ps)
     - Note
   * - 9, placement of run 6
     - 3.81 to 4.33
     - 523
     - switch at the pins
   * - 11, loop and configuration regions widened
     - 3.82 to 4.21
     - 383
     -
   * - 12, configuration region under the slice field
     - 3.85 to 5.46
     - 1,606
     - not taken
   * - 13, placement of run 11, gate clones allowed
     - 3.74 to 4.59
     - 848
     - not taken

These are the tree builder's estimates at the slow corner. On the routed layout of run 11, with the
flow's extraction, the latest rotator register was clocked 4.83 ns after the ``clk_hr`` edge, over
the 4.5 ns limit: 0.86 ns to the switch output, 1.65 ns of trunk to the rotator's gate, 0.44 ns in
the gate and 1.87 ns in its local tree of six levels. The largest unit, the interpolator with 2,751
registers over 1.2 mm, sets the depth that every other branch is padded to.

From run 16 the switch's own gate hangs on the ``clk_hr`` pin directly (its synchronizer registers
keep a pin buffer, so that the pin clock still has a tree), the upper levels of the tree route on
met3 to met5, and the forwarded-clock buffers stand at their pins. The clock script's figures on the
final layout are in ``signoff.rst``.
