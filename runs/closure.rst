Closure after the first sign-off
================================

The whole sign-off run of run 17 failed slack, electrical, clocks and antenna. This record follows
the runs that answered it. Each figure names its run; sign-off figures come from
``signoff run ... --only slack,electrical`` on that run's routed layout unless stated.

Extraction against sign-off (run 18)
------------------------------------

On run 17 the flow read the worst path (slice 0's energy to the AXI read data) at +0.43 ns and
sign-off at -0.51 ns. Extracting the same routed database both ways gave the read-data net
``net3233`` 4.9 kOhm and 0.63 pF in the flow and 6.6 kOhm and 0.68 pF in sign-off. The only
difference in the two extraction scripts is the via resistance: sign-off sets the kit's values per
cut, while the platform's are nine times lower on via3 and sixty-five times lower on via4. With the
kit's values loaded, the flow's own extraction of run 17 gave 6.5 kOhm and 0.70 pF for that net.
``tools/parasitics.tcl`` now sets them for every step, both in the database (extraction) and for
the estimates.

The same net was 3.8 mm long over a 0.8 mm span. The configuration unit took all 14 slice energies
and six loop words into its region at the south centre, 640 wires crossing the column that its
outputs leave by. The loop engine already gathers every energy for the tracking select, so it now
answers those reads by address bits 8 to 2 and hands the configuration unit one word (commit
``da639e8``; the read keeps its timing, as no register was added).

.. list-table::
   :header-rows: 1

   * - Sign-off at ss_100C_1v60
     - Run 17
     - Run 18
   * - Setup, ``hr``
     - -0.510 ns, 27 endpoints
     - -0.219 ns, 4 endpoints (code window)
   * - Hold, all modes
     - +0.137 ns
     - -0.022 ns (``lr``, typical and fast, clk_lr status synchronizer)
   * - Slew pins over
     - 596
     - 3 (``clk_cfg_out`` port driver)
   * - Load pins over
     - 237
     - 161 (160 SRAM read-data outputs)

Both modes in post-route repair (run 19)
----------------------------------------

The flow timed ``hr`` only, so the one path that only ``lr`` times for hold, the clk_lr status
synchronizer's first stage against clk_core, was never repaired. ``flow/modes.tcl`` loads ``hr``
and ``lr`` with a slow and a fast scene each, and the post-route repair now works on both. The
repairs after the tree and after global routing keep 0.25 ns of setup in hand, since run 18 lost
0.24 ns on the code window between global and detailed routing.

Run 19 met hold in every mode (+0.098 ns) and the flow read +0.033 ns of setup, but sign-off still
found 11 endpoints in ``hr`` at the slow corner, down to -0.278 ns: the switch's own enable path
(the ``clk_hr`` select synchronizer to the ``clk_hr`` gate), two reorder read-data captures and
three configuration-to-code paths. The enable path starts at a register that the tree builder
delayed to 5.58 ns to balance it against the core registers, while the gate it feeds is clocked at
1.37 ns.

SRAM pins and long wires (runs 20 and 21)
-----------------------------------------

Sign-off of run 18 found 160 SRAM read-data outputs over their load limit of 27.6 fF, up to 186 fF.
The floorplan removed every row within the 75 um keep-outs, so the soft keep-outs left repair no
place near the pins, and the nearest cell stood at least 75 um away; the outer reorder macros' data
crossed the inner macros. Rows now stop 5.5 um from each macro, and a placement hook puts a ``buf_6``
about 6 um in front of each SRAM output that has loads (320), before the placement's repair, which
then sizes what they drive. Global placement still keeps logic out of the keep-outs. The rows cost
19,550 more tap cells (24,000 um2).

The remaining slew misses sat at the far ends of long nets, which sign-off reads about a quarter
slower than the flow (``u_loop._04846_/A2``: 1.77 ns against 1.41 ns), so the post-route repair saw
no miss. The placement stage now buffers every wire over 800 um before its setup repair (937 nets).
Clock nets into the SRAM clock pins stay on met3 to met4: a via4 cut on the pin's side broke the cut
antenna rule at the code macros' ``clk0`` (ratio 10.7 against 6), which no diode cures.

Run 20 passed slack and electrical in every mode and corner (setup +0.018 ns, hold +0.073 ns), with
one antenna net left: a reorder ``din0`` wire on met4 at a side-area ratio of 2,163 against 400,
which the flow's own check passed. Run 21 added a diode in front of each of the 608 SRAM input pins.
Sign-off then found three such nets (up to 4,736), on nets that reach two ``din0`` pins of one macro,
where its check credited the diode of one pin and not that of the other. The diodes were kept, since
run 23's layout, with the same placement, passes the antenna check; the check's disagreement with the
flow's on these pins is not explained.

Clock scripts on the new placement (run 23)
-------------------------------------------

Run 23 is run 21 with the clock scripts of run 22 (``clock_tree.rst``); placement and everything
before the tree are identical. Its whole sign-off run (``signoff.rst``) passes slack, antenna and
clocks; electrical misses by 29 pins on two loop-engine nets, and the kit's GDS rules found four
merged contacts inside two scan flops (rule ct.1_b), which run 17 did not have. The clock script, however, reads 5.45 ns of insertion and
1.008 ns of skew at the slow corner, where run 22 read 4.39 ns and 0.43 ns: on this placement the
tree builder reached the unit gates 3.4 to 4.3 ns after the pin (the reorder gate last), against
about 3.3 ns, and its own estimate gave 4.11 to 4.94 ns with 831 ps of skew, against 3.69 to 4.08 ns
and 396 ps. The cause in the placement changes of runs 20 and 21 has not been separated.
``repair_clock_tree`` on the routed layout changed no clock cell.

.. list-table::
   :header-rows: 1

   * - At ss_100C_1v60 unless stated
     - Run 17
     - Run 23
     - Limit
   * - Setup, worst over modes (sign-off)
     - -0.510 ns
     - +0.345 ns
     - 0
   * - Hold, worst over modes and corners (sign-off)
     - +0.137 ns
     - +0.096 ns
     - 0
   * - Slew pins over / load pins over (sign-off)
     - 596 / 237
     - 27 / 2
     - 0
   * - Antenna nets (sign-off)
     - 7
     - 0
     - 0
   * - Clock-pin slew at typical (sign-off)
     - 179 ps
     - passes
     - 150 ps
   * - Insertion delay ``hr`` / ``lr`` (clock script)
     - 5.91 / 6.22 ns
     - 5.45 / 5.47 ns
     - 4.5 ns
   * - Skew, slow / fast (clock script)
     - 0.93 / 0.39 ns
     - 1.008 / 0.369 ns
     - 0.6 ns
   * - Low pulse at the switch, slow / fast
     - 4.322 / 4.397 ns
     - 4.457 / 4.447 ns
     - 4.4 ns
   * - Forwarded clocks, worst offset
     - +1.139 ns
     - +0.293 ns
     - 0.6 ns

Floorplan rule on the keep-outs
-------------------------------

The floorplan checker (``make check-floorplan``) fails its keep-out rule on run 23: 147 logic cells
stand in the rows that now reach into the keep-outs, mostly the reorder read-address copies next to
the SRAM address pins. Global placement keeps logic out, but legalizing and repair do not. A trial
that moved every logic cell beyond its keep-out's edge after placement's repair moved 108 cells, and
the legalizer put 96 back into the keep-out rows, so it was not taken. The row was listed in
``signoff/pending``. From run 24 the keep-outs are closed to logic by hard placement blockages once
the SRAM pin cells are legalized (Crewel-DSR specification, section Floorplan), and run 24 had no
logic cell in them. Run 33 closed the row, with the floorplan checker passing all six checks (Whole
sign-off run, section Run 33).
