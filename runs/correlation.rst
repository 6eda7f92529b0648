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

The whole flow has not run with the fix. Placement, the clock tree and global routing now estimate
with the kit's rules, which give wires about 38% more resistance and 2 to 34% more capacitance than
the stock rules. More buffering and a different clock tree are likely, and their effect on area,
routing and the clock figures is unknown. The trials repaired a database that had already been
repaired, so they show what the repair sees, not a whole run. ``ROUTE_SETUP_MARGIN`` (0.4 ns) was
set against the stock rules and has not been revisited. With the kit's rules the flow reads the
worst paths within 0.1 ns of sign-off. Capacitance on met4 is still read 9% low, with no guard on
load limits. The typical and fast corners were not compared.
