Reorder write registers
=======================

With ``test_mode`` held (run 5) the recovery misses were gone (worst recovery +1.3 ns) and twelve
endpoints remained, all write-mask pins of the reorder macros::

    u_reorder.g_ram[3].u_ram.u_sram/wmask0[1]   8.49   13.19   -4.70 (VIOLATED)

One set of address, mask and byte registers drove all eight macros, 1.5 mm apart, and repair left a
``clkbuf_1`` with a 4.5 ns slew on the way. Each macro now has its own copy, placed at it. The same
commit fixed the half hand-over that the testbench's ``frame`` run had caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - WNS (ns)
     - -4.704
     - -1.525
   * - reorder worst (ns)
     - -4.704
     - -0.767
   * - interpolator worst (ns)
     - -0.037
     - -0.745
   * - hold (ns)
     - +0.048
     - +0.044

What was left in run 6, and not yet fixed then:

- ``scan_out[13]`` and ``[14]`` miss their port budget by 1.53 and 1.02 ns: the stitching ends those
  chains at flops far from the south pins.
- The interpolator's step load, 33 endpoints down to -0.74 ns: the loop engine's last west register
  is at the east edge, and the sum with ``CHIP_STEP`` and the clamp follow a wire across the die.
- The reorder write enable to the 168 per-macro registers, -0.77 ns.
- ``u_code`` -0.52 ns, on the window's pending count after a start.

The 5% mark (-0.45 ns) was therefore not met on run 6. From run 11 the placement repairs setup
(Routing, section Fixes, judged at global route), from run 14 the RTL has late selects at the ends
of the long cones (section First routed layouts of the same record), and the placement of run 18
met the mark at +0.428 ns (Runs).

The floorplan checker then measured utilization over the union of the keep-outs, at 40.3%
(860,899 um2 over 2,135,817 um2), because the core was sized from their sum, which counts the
overlap in the 60 um channels twice. A trial that sized the core from the union (55.5%) placed at
-3.48 ns with 11% of the die over routing capacity, so it was not taken. A clean checkout repeated
run 6 exactly.

The checker was later changed to hold utilization to the specification's definition, the cell area
over the core less each macro with its own keep-out (Crewel-DSR specification, section Floorplan),
and it shows the density over the union as a figure only. Run 33's checker passed all six checks
with it, and the utilization row left the pending list with that run (Whole sign-off run, section
Run 33).
