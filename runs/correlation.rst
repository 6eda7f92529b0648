Extraction against sign-off (run 23)
====================================

Sign-off's electrical check failed on run 23's layout at ss_100C_1v60 only, in every mode, on two
loop-engine nets that the flow's own extraction read within both limits:

.. code-block:: text

   fail slew/hr/ss_100C_1v60: 27 pins over; worst u_loop._06814_/X 1.575 ns (at most 1.498), u_loop._06815_/C1 1.576 ns (at most 1.5)
   fail capacitance/hr/ss_100C_1v60: 2 pins over; worst u_loop._06814_/X 198.2 fF (at most 187.7), load_slew11117/X 186.7 fF (at most 181.3)

``u_loop._02045_`` runs 641 um from an ``a22o_2`` to one ``a221oi_1`` input, on met4 and met5, and
``net11118`` runs 559 um from the placement buffer ``load_slew11117`` to ``u_rotator.corr_high[2]``,
mostly on met5, with 20 antenna diodes (21 fF of pin load). The post-route repair had ended with
``pins at or over limits 0``, so its slew and load repair never ran.

Diagnosis
---------

We extracted run 23's routed database (rebuilt, ``signoff run ... --only
parasitics,electrical,slack`` gives the same lines) once more in a session of the flow, and compared
its SPEF with sign-off's net by net (``scripts/spef_compare.py``, with wire length and vias per
layer from the DEF). Both were read in one timer session at ss_100C_1v60 in ``hr``, first sign-off's
SPEF and then the flow's. With sign-off's SPEF the layout tool's timer gives the same slews as
sign-off's own (1.575 and 1.531 ns) and the same read-path slack within 2 ps, so the timers agree
and the difference lies in the extraction.

Via resistance, coupling, corner and wire widths were ruled out. Both extractions take the kit's
resistance per cut from the database (9.3, 4.5, 3.41, 3.41 and 0.38 ohm), and both read the same
DEF, so via counts and widths are the same. Both SPEF files keep the couplings, and both timers
count them as grounded, at a factor of 1. The wires themselves read low, by layer:

.. list-table:: Per-layer fit over the 4,530 nets of 300 um or more (run 23)
   :header-rows: 1

   * - Layer
     - R before (ohm/um)
     - R after
     - R sign-off
     - C before (fF/um)
     - C after
     - C sign-off
   * - met1
     - 1.204
     - 1.660
     - 1.665
     - 0.137
     - 0.146
     - 0.148
   * - met2
     - 1.219
     - 1.662
     - 1.668
     - 0.117
     - 0.131
     - 0.136
   * - met3
     - 0.166
     - 0.232
     - 0.231
     - 0.138
     - 0.154
     - 0.161
   * - met4
     - 0.169
     - 0.234
     - 0.232
     - 0.164
     - 0.168
     - 0.184
   * - met5
     - 0.0199
     - 0.0263
     - 0.0227
     - 0.176
     - 0.236
     - 0.235

The flow never used the kit's rules. ``flow/config.mk`` names the kit's slow-corner rules
(``rules.openrcx.sky130A.max.calibre``) in ``RCX_RULES``, but the platform's settings, which the
flow reads after the design's, set ``RCX_RULES`` to the platform's own ``rcx_patterns.rules``
without asking. Every step of run 23 therefore estimated and extracted with the stock rules. A
session of the flow printed the platform's file in ``$::env(RCX_RULES)``, and the same session
extracting with the kit's file gave the "after" column above. The setting has not changed since it
was added, so earlier runs, including the run-17 comparison in ``Closure after the first sign-off``,
probably used the stock rules too. That was not checked. The stock rules read wire resistance about
28% low on met1 to met4 and capacitance 7 to 25% low. Together that explains the quarter on far-end
slews.

Fix
---

``RCX_RULES`` is now set with ``override`` in ``flow/config.mk``. A session of the flow then reads
the kit's file. This also changes the estimates of placement, clock tree and global routing, which
``tools/parasitics.tcl`` bases on the same rules.

Even with the kit's rules, the flow reads some slews a few per cent below sign-off. On met4 its
capacitance is still 9% low, and of the 893 pins that sign-off reads over 1.0 ns (SRAM pins aside)
the lowest flow reading is 0.897 of sign-off's (0.911 in the repair's own extraction). The repair's
20% slew and capacitance margins do not cover this. They act only in rounds where some pin breaks
its limit, and even then a repaired net was left at 1.43 ns. ``tools/route_eco.tcl`` therefore sets
the transition limit to ``ROUTE_MAX_SLEW`` (1.35 ns) for the repair session only, which is 1.5 ns
times 0.9. The constraints that later steps and sign-off read keep 1.5 ns. There is no such guard on
capacitance, since its limits come from Liberty pin by pin. The two nets over their load limit read
within 1% of sign-off after the fix.

Correlation
-----------

Slews and loads are the worst over the net's pins at ss_100C_1v60 in ``hr``. Each SPEF was read into
the same session of sign-off's timer. The flow's readings come from its exact extraction, and
"repair" from the selective extraction that the post-route repair uses, read by the layout tool's
timer.

.. list-table:: Run 23, the flow's reading against sign-off's
   :header-rows: 1

   * - Net or path
     - Sign-off
     - Flow before
     - Flow after
     - Repair before / after
   * - ``u_loop._02045_`` load
     - 197.7 fF
     - 166.2 fF
     - 195.8 fF
     - 166.2 / 195.8 fF
   * - ``u_loop._02045_`` slew
     - 1.576 ns
     - 1.329 ns
     - 1.560 ns
     - 1.328 / 1.559 ns
   * - ``net11118`` load
     - 185.5 fF
     - 148.5 fF
     - 186.1 fF
     - 152.0 / 186.1 fF
   * - ``net11118`` slew
     - 1.532 ns
     - 1.231 ns
     - 1.536 ns
     - 1.259 / 1.535 ns
   * - 20 longest nets (1.6 to 2.2 mm), slew as a share of sign-off's
     - 1
     - 0.64 to 0.92
     - 0.89 to 1.02
     -
   * - 893 pins over 1.0 ns, flow over sign-off, median / tenth / lowest
     - 1
     - 0.943 / 0.828 / 0.748
     - 0.990 / 0.963 / 0.897
     - 0.950 / 0.828 / 0.720 and 0.997 / 0.970 / 0.911
   * - Pins over 1.5 ns / over 1.2 ns
     - 27 / 192
     - 0 / 75
     - 42 / 182
     - 0 / 81 and 42 / 209
   * - Slack to ``rdata[1]`` (slice 8 energy, 4.0 mm of wire)
     - +0.380 ns
     - +0.473 ns
     - +0.323 ns
     - +0.472 / +0.322 ns
   * - Slack to ``rdata[5]``
     - +0.459 ns
     - +0.542 ns
     - +0.365 ns
     - +0.488 / +0.364 ns
   * - Slack to ``code_bits[27]``
     - +0.345 ns
     - +0.871 ns
     - +0.370 ns
     - over +0.833 / +0.340 ns
   * - Slack to ``code_bits[7]``
     - +0.392 ns
     - +0.799 ns
     - +0.349 ns
     - +0.757 / +0.348 ns

Pins are counted from the layout tool's timer, SRAM pins aside. After the fix the flow reads all 27
of sign-off's pins over 1.5 ns, and 15 more. Slacks are from the layout tool's timer as well, which
reads sign-off's SPEF to within 2 ps of sign-off. The read path to ``rdata[1]`` carries 4.10 kOhm
and 844 fF in the flow after the fix, against 4.18 kOhm and 859 fF in sign-off (3.32 kOhm and 826 fF
before). The flow now reads the read paths 0.06 to 0.09 ns slower than sign-off, where it read them
0.08 to 0.09 ns faster. The code window paths were read 0.4 to 0.5 ns fast before the fix, and now
agree within 0.05 ns.

Repair on run 23's routed database
----------------------------------

The post-route repair was run again on run 23's ``5_2_route.odb`` with the kit's rules, once without
and once with the 1.35 ns limit. Sign-off (``--only parasitics,electrical,slack``) then read each
result's DEF. The whole flow was not run.

.. list-table::
   :header-rows: 1

   * - At ss_100C_1v60
     - Run 23
     - Kit's rules
     - Kit's rules, 1.35 ns
   * - Flow before the repair: pins at or over limits
     - 0
     - 58
     - 80
   * - Sign-off: slew pins over / load pins over
     - 27 / 2
     - 0 / 0
     - 0 / 0
   * - Sign-off: worst slew, SRAM pins aside
     - 1.576 ns
     - 1.430 ns
     - 1.274 ns
   * - Sign-off: pins over 1.2 ns, SRAM pins aside
     - 193
     - 154
     - 83
   * - Sign-off: setup / hold, worst over modes
     - +0.345 / +0.096 ns
     - +0.385 / +0.091 ns
     - +0.390 / +0.090 ns
   * - Cells (fill, taps and antenna diodes aside) / area
     - 101,183 / 1,052,462 um2
     - +26 / +281 um2
     - +54 / +524 um2

In both trials sign-off's electrical check passed in every mode and corner. It then failed only
because the pending row for electrical matched nothing.

Not checked
-----------

The whole flow had not run with the fix when this was written. Placement, the clock tree and global
routing now estimate with the kit's rules, which give wires about 38% more resistance and 2 to 34%
more capacitance than the stock rules. More buffering and a different clock tree were likely, and
their effect on area, routing and the clock figures was unknown. Run 29 was the first whole flow
with the fix, and with the kit's rules the tree of runs 24 to 27 read about 0.8 ns later (Clock
tree, section Designed tree (runs 24 to 30)). Run 33 took the fix through the whole sign-off (Whole
sign-off run, section Run 33). The trials repaired a database that had already been repaired, so
they show what the repair sees, not a whole run. ``ROUTE_SETUP_MARGIN`` (0.4 ns) was set against the
stock rules and has not been revisited. With the kit's rules the flow reads the worst paths within
0.1 ns of sign-off. Capacitance on met4 is still read 9% low, with no guard on load limits. The
typical and fast corners were not compared.

ECO stage against sign-off in lr (run 42)
-----------------------------------------

On run 42 the ECO stage ended with a worst setup slack of +0.038 ns in ``lr`` at the slow corner,
where sign-off reads +2.658 ns in ``lr`` at ss_100C_1v60. Sign-off's worst path runs from
the input ``cfg_aresetn`` to the reset pin of ``u_clocks.u_sync_hr_state.first_stage``, a register
on ``clk_lr``. The port carries its AXI input delay of 12 ns against ``clk_cfg``, and the path is timed
by the ``set_max_delay -ignore_clock_latency -from cfg_aresetn`` of the crossing constraints (the mean
``clk_cfg`` arrival plus the 12 ns budget plus one ``clk_hr`` period), with the recovery time of the
synchronizer added. Both read the same ``lr.sdc`` with the tree built, so clocks and case analysis
are alike. Read as the stage reads them, the constraints make the same path the worst in ``lr`` in
the flow too. Sign-off's report:

.. code-block:: text

   Startpoint: cfg_aresetn (input port clocked by clk_cfg)
   Endpoint: u_clocks.u_sync_hr_state.first_stage$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_lr)
                                12.0000   16.4756 ^ input external delay
                                          22.8897   data arrival time
                                25.1439   25.1439   max_delay
                                 0.4035   25.5473   library recovery time
                                           2.6576   slack (MET)

The same path in the ECO stage's session on run 42's ``5_4_eco.odb`` with its own parasitics
(``make eco-timing``, the constraints read as the stage reads them):

.. code-block:: text

                                12.0000   16.7996 ^ input external delay
                                          23.0544   data arrival time
                                22.9218   22.9218   max_delay
                                 0.3965   23.3182   library recovery time
                                           0.2638   slack (MET)

Cause
~~~~~

The bound is 2.2 ns tighter in the flow. The constraints measure the mean ``clk_cfg`` arrival when
they are read, and the port delays take their reference register at that moment too. Sign-off reads
its parasitics first. The ECO stage sources ``flow/modes.tcl`` straight after loading the database,
before its first extraction, so it measured the clock on a tree without wires, 2.033 ns against
4.255 ns in sign-off, and set the bound to 22.922 ns against 25.144 ns. ``lr.sdc`` is also read
before ``lr`` has scenes of its own, so its measurement came from ``hr``'s scenes. During the stage,
``repair_design`` put three more buffers on ``cfg_aresetn`` (``load_slew105319`` to
``load_slew105321``), and its ``lr`` figure went from +0.494 ns before the edits to +0.038 ns
after.

The constraints as the stage reads them are at fault, not the parasitics or the corner. Read into
the same session, sign-off's own parasitics of ss_100C_1v60 give +0.381 ns in ``lr`` with the stage's
reading and +2.613 ns with the constraints read on the wires. Sign-off's parasitics are in its work
folder, and the flow's timer reads the path on them at +2.655 ns. In ``lr`` at ss, worst setup in ns:

.. list-table::
   :header-rows: 1

   * - Session on run 42
     - Parasitics
     - Constraints read
     - Worst
     - This path
     - Bound
   * - ECO stage, its log
     - flow's
     - before the wires
     - +0.038
     -
     -
   * - ECO stage run again on ``5_3_fillcell.odb``, two threads
     - flow's
     - before the wires
     - +0.038
     -
     -
   * - ``make eco-timing`` on ``5_4_eco.odb``
     - flow's
     - before the wires
     - +0.264
     - +0.264
     - 22.922
   * - ``make eco-timing`` on ``6_final.odb``
     - sign-off's
     - before the wires
     - +0.381
     - +0.381
     - 22.922
   * - ``make eco-timing`` on ``5_4_eco.odb``
     - flow's
     - on the wires
     - +2.517
     - +2.517
     - 25.125
   * - ``make eco-timing`` on ``6_final.odb``
     - sign-off's
     - on the wires
     - +2.613
     - +2.655
     - 25.141
   * - sign-off, ``lr`` at ss_100C_1v60
     - sign-off's
     - on the wires
     - +2.658
     - +2.658
     - 25.144

The stage run again gives run 42's log lines exactly and a ``5_4_eco.odb`` identical to run 42's. It
measured the clock on the database before its own leaf splits and SRAM pin buffers, which
``make eco-timing`` on the finished database does not repeat. We take that for the difference to
+0.264 ns, which was not traced further. Each
``make eco-timing`` ran with ``BUILD`` set to a folder of links to run 42's databases and views.

Fix
~~~

After its last extraction the ECO stage now reads ``hr.sdc`` and ``lr.sdc`` again, with both modes'
scenes in place, and reports the slack as line FLW-1029. The edits keep the reading they had. In a
trial with the constraints read on the wires from the start, ``repair_design`` sized the
``cfg_aresetn`` buffers differently (a ``buf_4`` and two ``buf_12`` in place of two ``buf_6`` and a
``buf_8``, without the four resizes on that chain), round 1 touched 548 nets instead of 556, and the
layout changed, so that version was not taken. With the change, the stage run again on
run 42's ``5_3_fillcell.odb`` writes a ``5_4_eco.odb`` identical byte for byte to run 42's, and its
DEF matches the run without the change:

.. code-block:: text

   [INFO FLW-1016] worst slack in ns as the edits saw it: ... lr_slow setup 0.494 hold 0.331 ... before, slow setup 0.081 hold 0.331, fast setup 2.678 hold 0.051, lr_slow setup 0.038 hold 0.331, lr_fast setup 4.911 hold 0.051 after
   [INFO FLW-1029] worst slack in ns with the constraints read on the final wires: slow setup 0.143 hold 0.331, fast setup 2.678 hold 0.051, lr_slow setup 2.516 hold 0.331, lr_fast setup 4.911 hold 0.051

.. list-table::
   :header-rows: 1

   * - ``lr`` at ss, run 42
     - Before
     - After
     - Sign-off
   * - ECO stage, worst setup
     - +0.038 ns
     - +2.516 ns
     - +2.658 ns
   * - Same session on sign-off's parasitics
     - +0.381 ns
     - +2.613 ns
     - +2.658 ns

With sign-off's parasitics the session agrees within 45 ps, and within 3 ps on the path itself. With
its own extraction the stage still reads 0.142 ns below sign-off, which misses the 50 ps we aimed
for. That rest lies in the extraction: on the flow's parasitics the path from the port to the
synchronizer takes 0.128 ns longer, and the mean ``clk_cfg`` arrival comes out 16 ps earlier, which
tightens the bound. The error is on the safe side. The two timers also differ at the port (sign-off puts
0.314 ns of driving-cell delay on ``cfg_aresetn``, which the flow's timer shows as 0) and in the
register that the input delay counts from (4.763 ns of clock arrival against 4.476 ns), and on this
path the two nearly cancel. The worst path on sign-off's parasitics is ``sym_ready`` to
``u_reorder.u_read.fifo_count[2]`` at +2.613 ns, which sign-off reads at +2.684 ns. That 71 ps was
not examined further.

Not checked
~~~~~~~~~~~

The sign-off command was not run again. The layout and the constraint files did not change, so it
would read run 42's figures. The post-route repair (``tools/route_eco.tcl``) also loads the modes
before its extraction and so probably repairs against the same tight bound. Changing it would change
the layout, and it was left as it is. The ``hr`` figure of FLW-1029 (+0.143 ns) lies on ``scan_en``
paths, which the flow leaves free (``FLOW_SCAN_FREE``) and sign-off holds, so it is not comparable with
sign-off's +0.429 ns. At ff the stage reads +4.911 ns in ``lr`` against sign-off's +5.008 ns, and
the typical corner was not compared.

Setup of runs 43 and 45
-----------------------

On run 43 the flow read -0.062 ns on the code window's path from ``u_cfg.offset_q[12][3]`` to
``u_code.code_bits[24]`` at ss in ``hr``, where sign-off read +0.033 ns. Both figures come from
sessions that read the constraints after the wires (the route check and the ECO stage's report do
so since run 43). To separate the timer from the extraction, one timer session took run 43's final
DEF and the ``hr`` constraints read after the parasitics, once with the flow's SPEF of the ECO stage
and once with sign-off's SPEF of the ss corner:

.. list-table::
   :header-rows: 1

   * - On the path
     - Flow's SPEF
     - Sign-off's SPEF
   * - Launch clock at ``u_cfg.offset_q[12][3]``
     - 4.045 ns
     - 4.097 ns
   * - Data path, clock pin to D
     - 7.521 ns
     - 7.394 ns
   * - Capture clock at ``u_code.code_bits[24]``, with pessimism removed
     - 3.419 ns
     - 3.436 ns
   * - Slack
     - -0.062 ns
     - +0.031 ns

The same timer on sign-off's parasitics gives sign-off's own slack within 2 ps, so the 93 ps lie in
the extraction. The flow's reads up to 4% more capacitance on the path's long data nets (0.294 pF
against 0.283 pF on ``rebuffer9578``'s net), which makes the data path 0.127 ns slower, while it
reads the launch clock 52 ps early.

On run 45 the same comparison, on run 45's final DEF, reads:

.. list-table::
   :header-rows: 1

   * - Endpoint at ss in ``hr``
     - Flow's SPEF
     - Sign-off's SPEF
   * - ``u_reorder.u_read.capture[1][9]`` (read data of reorder macro 6)
     - +0.40 ns
     - +0.29 ns
   * - ``u_rotator.f_high[13]`` (rotator phase accumulator)
     - +0.37 ns
     - +0.58 ns
   * - ``u_code.code_bits[24]`` (code window)
     - +0.48 ns
     - +0.55 ns

The flow's worst figure (+0.378 ns on ``u_rotator.f_high[13]``) and sign-off's (+0.289 ns on
``u_reorder.u_read.capture[1][9]``) lie on different paths, and on each of the three paths the two
differ by 70 to 210 ps, in both directions. Timer, constraints and their order are the same in both
sessions, so the cause is again the extraction. The reorder path runs from an SRAM whose timing view
is typical only, on a 0.24 pF net of ``rebuffer14767``. The net-by-net comparison of the two SPEF
files (``scripts/spef_compare.py``) was not made for these paths.
