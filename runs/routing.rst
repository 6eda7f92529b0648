Routing
=======

Global routing of run 9
-----------------------

The first global route, on the placement of run 6 with the tree of run 9, stopped with congestion::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 236%
      near (1476.6, 151.8) um ...
    met2  902979  347499  38.48%  0 / 5 / 3896
    Total 3274503 992158  30.30%  8 / 10 / 11322

Only 30% of the tracks were used, but in two places far more than all of them: where the slices
meet the loop engine along the spine (x 1,050 to 1,350 um, y 1,050 to 1,200 um), and at the top of
the configuration region behind the AXI pins. Every slice hands the loop engine 129 wires across its
edge, and the loop engine's spine was packed at the regions' 70%. The configuration registers feed
every unit, and all their wires left the south column north through its 270 um.

Fixes, judged at global route
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (gcell tracks)
     - Share of the die over 100%
   * - 9
     - none
     - 11,322
     - 8%
   * - 10
     - loop engine at 40% density (spine 150 um), configuration at 45%
     - 2,937
     - 5%
   * - 11
     - loop engine at 32%, configuration at 30%, setup repair at placement
     - 2,318
     - 6%
   * - 12
     - configuration region moved under the south slices
     - 6,245
     - 8%, and 2,000 more buffers on the AXI wires

Run 11 was taken. The remaining crowding sits at the top of the configuration region. Detailed
routing of run 11 ended with no violation in under two minutes, so the rest of the overflow was
left to the router.

First routed layouts
--------------------

Run 11 finished at -1.27 ns in the flow's own timing, on a rotator net that repair had stretched to
517 um, with 16 nets over the antenna rule at the SRAM read-address pins. From run 14 the RTL had
the late-select fixes and one read-address register for each reorder macro, and a post-route repair
step ran on the routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ns)
     - Antenna nets
     - Sign-off setup, ``hr`` slow (ns)
     - Slew / load pins over, slow
     - Change
   * - 14
     - -0.044
     - 20
     - -0.576 (and -0.732 recovery in ``shift``)
     - 475 / 235
     - late selects in the RTL, post-route repair
   * - 15
     - +0.110
     - 18
     - -0.285
     - 231 / 187
     - soft keep-outs, the kit's slow extraction rules in the flow, the ``cfg_aresetn`` bound

In run 14 the flow extracted with its stock rules, which read the 1.9 mm paths from the north
slices to the AXI read data about half a nanosecond faster than sign-off. The recovery miss in
``shift`` came from the constraints: the ``cfg_aresetn`` port delay counts from the mean ``clk_cfg``
arrival (6.2 ns there), and its ``set_max_delay`` bound did not allow for it. Hard keep-outs had left
the SRAM pins 75 um from any row, so neither a buffer nor a diode could stand at them.

The antenna nets of run 15 all end at SRAM address inputs, and every one breaks the rule at a
single via4 cut: the SRAM views carry an estimated gate area of 0.06 um2 on each input, against
which one cut of 0.64 um2 is already over the ratio of 6. From run 16 those 378 nets are kept on met1
to met4. The SRAM read-data outputs drive up to 156 fF against their own 27.6 fF limit, since the
outer macro of each pair sends its data across the inner one. That was left open here. Run 20 put a
buffer in front of each SRAM output and passed the electrical check in every mode and corner
(Closure after the first sign-off, section SRAM pins and long wires (runs 20 and 21)).
