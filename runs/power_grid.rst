Power grid under the chip's supply
==================================

Up to run 23 the grid step made every met5 strap a block pin, whole. Sign-off's IR check feeds a net
over its block pins, so the 0.08% of run 23 assumed an ideal supply along every strap, which the
chip can't give. The plan (Floorplan, Power grid and supply) now feeds the block only at the two
ends of each met5 strap, from a ring round it, and the pins follow that model.

Pins at the strap ends
----------------------

``flow/power_pins.tcl`` runs as the final stage's ``PRE_FINAL_REPORT_TCL``, before the final
database and DEF are written. It replaces each supply net's pins by a 1.6 x 1.6 um box on met5 at
both ends of every strap, 84 for each net::

    [INFO FLW-0952] VDD: 84 pin boxes at the met5 strap ends
    [INFO FLW-0952] VSS: 84 pin boxes at the met5 strap ends

It was first run as the final stage on a copy of the rebuilt run 23 database. The DEF changed only
in its PINS section and the netlist stayed identical. In the streamed GDS the top cell's met4 and
met5 drawing is unchanged (their XOR is empty), and the met5 pin shapes shrank from 399,136 um2 to
430 um2. The VDD and VSS labels now stand on the north-east strap ends. The whole flow was then run
again from the synthesized netlist with the hook in place, and its final DEF is identical to the
first one. On that layout sign-off's routing check passed 6 of 6 items and LVS 11 of 11, in
15 minutes at ``-j 4``. Drc, antenna and the timing checks were not run again, because nothing but
the pins changed.

IR drop
-------

All figures come from ``signoff run --only grid,power,ir`` at 308.5 mW, the power of the sustained
workload in ``hr`` at tt_025C_1v80, 110.6 mW of it in the SRAMs with the 4 mW of
``power.macro_mw`` added to each. Each rail is held to 3% (54 mV).

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
     - Worst place
   * - whole straps (run 23 as built)
     - 0.083% (1.49 mV)
     - 0.083% (1.49 mV)
     - centres of ``u_reorder.g_ram[6]`` and ``[2]``
   * - both strap ends (the model)
     - 1.182% (21.3 mV)
     - 1.181% (21.3 mV)
     - slice 3 leaf clock buffers, (1160.6, 1493.3) and (1160.6, 1512.3)
   * - west strap ends only
     - 3.130% (56.3 mV)
     - 3.120% (56.2 mV)
     - centre of ``u_reorder.g_ram[1]`` (2562.9, 1527.5)

Under the model the drop peaks about 1.16 mm from the west edge and falls to 4.8 mV within 300 um
of the east edge. The west feeds carry 98.2 mA of VDD's 171.3 mA, so more of the load lies in the
west half. The worst feed carries 4.1 mA, a quarter of what a 1.6 um met5 strap is allowed.
The drop is mostly along the straps. A strap alone, fed at both ends and evenly loaded, would drop
about 27 mV, and the met1 rails, which run the same way, carry part of the current. Fed from one
edge, a strap's own drop is four times as large, and the west-only run misses 3%, so both edges must
be fed. No grid change is needed for the target.

Via current
-----------

Sign-off doesn't judge current density. ``scripts/via_current.py`` reads the ir check's
``NET.current.csv`` and the DEF, and compares the via4 next to each feed point with the technology
LEF's 2.49 mA a cut. Every via4 in the grid has one cut.

.. list-table::
   :header-rows: 1

   * - Feed
     - Worst feed via, VDD / VSS (mA)
     - Vias over 2.49 mA, VDD / VSS
     - Worst via anywhere (mA)
   * - whole straps
     - (fed all along)
     - 0 / 0
     - 1.99, SRAM ring
   * - both strap ends
     - 1.36 / 1.32
     - 11 / 12
     - 5.04, SRAM ring at (2898.8, 2010.1)

The feed vias pass. Every via over the limit joins a strap to the vertical met4 bar of an SRAM ring,
on the strap nearest the macro's mid-height. The solver draws each macro's whole current from one
node on each bar at that height, and the bars also carry current between the straps, so in the
solver these cuts carry the macro and part of the logic around it. How a real macro spreads its current over the ring
is not known from its LEF, so this stays open. Two cuts at each crossing need met5 straps 3.1 um
wide. The script was seen to fail on a hand-made grid with 3.1 mA in its feed via, and on a missing
file, a missing layer in the LEF and an unparsed line.

Pins on the die edge
--------------------

The straps end at the core edge, 10.12 um inside the die, so the chip's met5 would have to cross the
block's margin to reach the pins. In run 23 the router uses met5 there: ``smp_data[31]`` has a met5
jog at y 1167.6 um, x 5.3 to 8.5 um, across the track of the VSS strap at y 1166.9 um, so neither a
pin nor a strap can be drawn out to the edge afterwards. A trial with ``-extend_to_boundary`` on the
met5 straps in ``flow/pdn.tcl`` puts the pins on the die edge:

.. list-table::
   :header-rows: 1

   * - Figure
     - Straps to the core edge (run 23)
     - Straps to the die edge (trial)
   * - flow's worst setup slack (ns)
     - +0.43
     - +0.29
   * - router violations
     - 0
     - 0
   * - sign-off routing
     - 6 of 6
     - 6 of 6
   * - power (mW)
     - 308.5
     - 309.8
   * - IR drop, VDD / VSS
     - 1.182% / 1.181%
     - 1.214% / 1.206%
   * - worst feed via, VDD / VSS (mA)
     - 1.36 / 1.32
     - 1.35 / 1.32

The flow gave the same layout at 4 and 8 threads, so the change itself moved the placement, and the
trial differs from run 23 everywhere. Only the checks above were run on it.

Run times
---------

The three checks took 6.1 to 7.9 minutes at ``-j 4``, and 11.4 minutes with routing on the trial.
The final stage with the hook took 20 s and the GDS 26 s. The whole flow at 4 threads took 8.1
minutes, and the via script 4 s.
