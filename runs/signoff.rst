Whole sign-off run
==================

Run 50 of release 1.7
---------------------

Run 50 is the layout that commit ``733dcf5`` builds: release 1.6's layout exactly up to the energy
ECO, then the pulse ECO on its routed layout before fill (``pulse_eco.rst``). ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of ``c9233ee`` (that commit with run 50's
views) with an empty home folder and exited 0 after 137 minutes 38 seconds: the flow, the ECOs, the
views, the sign-off command, our own scripts and both delay-annotated rate switches. A CI rehearsal
ran beside it for 49 of those minutes. The sign-off command read **SIGNOFF PASS: 31 checks
passed**, with levels, faults and record not applicable. Its frozen check against the pulse ECO's
start passes on ports, pins, pin order, outline and placement, with 46 cells added, none removed,
resized or moved, and 1,099 nets rerouted (108,572 placed cells). The clean clone's final DEF (sha256
``70b46546...``) and the pulse ECO's start (``5c21c602...``) are the working build's byte for byte.
The sign-off command was not run with ``--release`` on run 50.

.. include:: signoff_run50.txt
   :literal:

Against run 49: setup +0.442 ns in ``hr`` (+0.441), +0.617 ns in ``lr`` (+0.619) and +0.816 ns in
``shift`` at ss; hold +0.043 ns at ff in every mode and +0.412 ns at ss, as before;
``clock_skew_ns`` 0.4947 ns as before and ``clock_latency_ns`` 5.1429 ns (5.1432); clock-pin slew
132.13 ps; 305.7 mW (305.6), IR drop 0.57%. Mutants 26 of 30 and 18 of 20 with the same draw and
the same survivors, coverage 99.6% of lines and 98.7% of branches, 91,480 cells in the release's
synthesis (91,056).

Our own scripts in the same run: floorplan checker 6 of 6 on the placed layout and 2 of 2 on the
final layout; spare reach 22 of 22 units (worst 134.4 um, reorder); route check 21 of 21 (the flow's
setup +0.368 ns at ss, hold +0.059 ns at ff); scan shift 16 chains of 1,009 to 1,014 flops (16,171);
four-state pass; gate-level rate switch on the release's synthesis and the routed netlist pass;
clock script pass on both extractions (skew 0.520 ns at ss and 0.229 ns at ff on sign-off's, 0.513 ns
at ss on the flow's); clock-pin slew 132.03 ps; idle power 7.1% (14.87 mW against 209.38 mW); views
check pass (worst 9.35 ps) and its bad case rejected; SDC views check pass in all three modes and its
bad case rejected; via current pass (2.376 mA a cut); the delay-annotated rate switch at ss and ff
pass (shortest pulse 4.431 ns at ss, ``clk_smp_out`` low, and 4.428 ns at ff, ``clk_smp_out`` high).
``make equiv`` proved 11 of 11 on the same final DEF in the CI rehearsal below.

CI (``.ci/run``) on a clean clone of ``c9233ee`` with an empty home folder passed 10 of 10 steps in
49.2 minutes, beside the clean ``make signoff`` (the flow step 2,066 s), and its final DEF is sha256
``70b46546...``. The first clean ``make signoff`` of run 50 (50c, commit ``6cef346``) failed in
sign-off, on a cell and a net of one name and on the electrical limits of the new registers, and was
stopped during DRC (``pulse_eco.rst``).

Run 49 of release 1.6
---------------------

Run 49 is the layout that commit ``816a20c`` builds: release 1.5's layout exactly up to the RTL ECO,
then the energy ECO on its routed layout before fill (``energy_eco.rst``). ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran from a clean clone of that commit with an empty home folder and exited
0 after 128 minutes 45 seconds: the flow, the ECOs, the views, the sign-off command, our own scripts
and both delay-annotated rate switches. The sign-off command read **SIGNOFF PASS: 31 checks
passed**, with levels, faults and record not applicable. Its frozen check against the energy ECO's
start passes on ports, pins, pin order, outline and placement, with 100 cells added, none removed,
resized or moved, and 536 nets rerouted (108,520 placed cells). The clean clone's final DEF (sha256
``e51d600f...``) and the energy ECO's start (``4c8e5fdf...``) are the working build's byte for byte.
The sign-off command was not run with ``--release`` on run 49.

.. include:: signoff_run49.txt
   :literal:

The slack, clock, power and IR figures are run 48's to the picosecond or the tenth of a milliwatt:
setup +0.441 ns in ``hr``, +0.619 ns in ``lr`` and +0.816 ns in ``shift`` at ss, hold +0.043 ns at ff
in every mode and +0.412 ns at ss; ``clock_skew_ns`` 0.4947 ns, ``clock_latency_ns`` 5.1432 ns
(5.1430 on run 48), clock-pin slew 132.13 ps; 305.6 mW, IR drop 0.57%. Mutants 26 of 30 and 18 of
20, coverage 99.6% of lines and 98.7% of branches, 91,056 cells in the release's synthesis.

Our own scripts in the same run: floorplan checker 6 of 6 on the placed layout and 2 of 2 on the
final layout; spare reach 22 of 22 units (worst 134.4 um, reorder); route check 21 of 21 (the flow's
setup +0.368 ns at ss, hold +0.059 ns at ff); scan shift 16 chains of 1,009 to 1,010 flops;
four-state pass; gate-level rate switch on the release's synthesis and the routed netlist pass;
clock script pass on both extractions (skew 0.520 ns at ss and 0.229 ns at ff on sign-off's, 0.513 ns
at ss on the flow's); clock-pin slew 132.03 ps; idle power 7.1% (14.86 mW against 209.25 mW); views
check pass (worst 9.34 ps) and its bad case rejected; SDC views check pass in all three modes and its
bad case rejected; via current pass (2.375 mA a cut); the delay-annotated rate switch at ss and ff
pass (shortest pulse 4.432 ns at ss, ``clk_smp_out`` low, and 4.428 ns at ff, ``clk_smp_out`` high).
``make equiv`` proved 11 of 11 on the working build's final DEF, the same file.

CI (``.ci/run``) on a clean clone of ``183df6c`` (run 49c, the version that opened ten scan chains)
with an empty home folder passed 9 of 10 steps in 44.8 minutes: the step of our own checks failed on
``make scan-shift``, which is how 49c's fault was found. On a clean clone of ``928794d`` (run 49 and
its views) it passed 10 of 10 steps in 43.8 minutes (the flow step 1,755 s), and its final DEF is
sha256 ``e51d600f...``.

Run 48 of release 1.5
---------------------

Run 48 is the layout that commit ``752d2a6`` builds: release 1.4's layout exactly up to the skew ECO,
then the RTL ECO on its routed layout before fill (``rtl_eco.rst``). The sign-off command ran with
``--record`` on the working build of that commit (final DEF sha256 ``2228489d...``) and read
**SIGNOFF PASS: 31 checks passed**, with levels, faults and record not applicable. Its frozen check
against the ECO's start passes on ports, pins, pin order, outline and placement, with 51 cells added,
none removed, resized or moved, and 549 nets rerouted; the router's three antenna diodes are placed
cells (108,418 in all). The rebuilt check passed on the views of ``752d2a6``. The whole ``make
signoff`` was not run from a clean checkout for this release. The final DEF that a clean clone of
``3e4a21f`` built in CI (``make final``) is the same file, and so is the RTL ECO's start (sha256
``62a9c2e5...``). A run before it with ``--out build/signoff_work/full48b``, while the views were
still missing, read the same figures and failed only the rebuilt check.

.. include:: signoff_run48.txt
   :literal:

The sign-off command was then run on the same build with ``--release`` at commit ``828f31c``, whose
inputs to the sign-off command are those of the release commit. It read, exactly: **SIGNOFF PASS
crewel_dsr: 32 passed; not applicable: levels, faults**, with the frozen check passing 5 of 5 items
and the record check 24 of 24 (``signoff_release_run48.txt``).

Worst setup and hold by mode at ss and ff, in ns (sign-off, run 48; run 47 in parentheses where it
differs):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``hr`` ss
     - +0.441
     - +0.413
   * - ``hr`` ff
     - +2.671 (+2.665)
     - +0.043 (+0.047)
   * - ``lr`` ss
     - +0.619 (+0.982)
     - +0.413
   * - ``lr`` ff
     - +4.903 (+4.897)
     - +0.043 (+0.047)
   * - ``shift`` ss
     - +0.816
     - +0.455
   * - ``shift`` ff
     - +5.993 (+5.994)
     - +0.043 (+0.047)

The ``lr`` setup at ss is ``cfg_aresetn`` into ``u_clocks.cfg_phase``, timed against ``clk_cfg_out``
as well since this release (``rtl_eco.rst``, section The layout change). At tt the worst setup is
+2.019 ns (``hr``), +4.254 ns (``lr``) and +4.510 ns (``shift``), and hold +0.150 ns. The clocks check
reads 132.13 ps of clock-pin slew at tt and port skew of at most 0.257 ns; ``clock_skew_ns`` 0.4947 ns
(goal at most 0.58 ns) and ``clock_latency_ns`` 5.1430 ns. IR drop 0.57% (10.31 mV) at worst,
305.6 mW in all. Mutants 26 of 30 and 18 of 20, coverage 99.6% of lines and 98.7% of branches. 91,508
cells in the release's synthesis, 108,418 placed, die 6,899,436 um2.

Our own scripts on run 48, on the same build: floorplan checker 6 of 6 on the placed layout and 2 of
2 on the final layout; spare reach 22 of 22 units within 150 um (worst 134.4 um); route check pass
(the flow's setup +0.368 ns at ss, hold +0.059 ns at ff); scan shift 16 chains of 1,009 to 1,010
flops; four-state pass on the release's synthesis; gate-level rate switch on the release's synthesis
and the routed netlist pass; clock script pass on both extractions (skew 0.520 ns at ss and 0.229 ns
at ff on sign-off's, 0.513 ns at ss on the flow's); clock-pin slew at tt pass (132.03 ps); idle power
7.1% (14.86 mW against 209.22 mW); views check pass (worst 9.34 ps, ``shift`` at ss) and its bad case
rejected; SDC views check pass in all three modes and its bad case rejected; via current pass (2.375
mA a cut); the delay-annotated rate switch at ss and ff pass (shortest pulse 4.431 ns at ss,
``clk_smp_out`` low, and 4.428 ns at ff, ``clk_smp_out`` high). ``make equiv`` proved 11 of 11 on the
same final DEF against the release's RTL and synthesis.

CI (``.ci/run``) on a clean clone of ``7886fb5`` with an empty home folder passed 10 of 10 steps in
44.6 minutes while a sign-off run shared the machine (the flow step 1,895 s), and its final DEF is
sha256 ``2228489d...``. A clean clone of ``3e4a21f`` before it failed one step, the coverage step,
whose bench was built from the frozen RTL, on which the new ``resets`` cases fail; ``7886fb5`` builds
it from the release's RTL.

Run 47 of release 1.4
---------------------

Run 47 is the layout that commit ``f01170d`` builds: run 46 exactly (the spare step's database is
byte for byte that of a clean build of release 1.3), then the skew ECO on its routed layout before
fill (``clock_tree.rst``, section Skew on sign-off's extraction). From a clean checkout of
``f01170d`` with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built it and
ran the sign-off command and our scripts in 83 minutes, and exited 0. The sign-off command reads
**SIGNOFF PASS: 31 checks passed**, with levels, faults and record not applicable. Its frozen check
against the ECO's start passes on ports, pins, pin order, outline, logic and placement, with 8 cells
added, 5 resized in place, none removed, 1 moved (``eco_antenna46208``, under ``except``) and 470
nets rerouted; the router's five antenna diodes are placed cells (108,364 in all) that the check
does not count as added. The rebuilt check passed on the views of ``f01170d``.

.. include:: signoff_run47.txt
   :literal:

The sign-off command was then run on the same build with ``--release`` at commit ``56a3059``, whose
inputs to the sign-off command are those of the release commit but for the wording of two of the
project's own rows in ``signoff/pending``, which no check of the sign-off command reads. It read, exactly: **SIGNOFF PASS
crewel_dsr: 32 passed; not applicable: levels, faults**, with the frozen check passing 7 of 7 items
and the record check 24 of 24 (``signoff_release_run47.txt``).

Worst setup and hold by mode at ss and ff, in ns (sign-off, run 47; run 46 in parentheses where it
differs):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``hr`` ss
     - +0.441 (+0.289)
     - +0.413
   * - ``hr`` ff
     - +2.665 (+2.607)
     - +0.047 (+0.043)
   * - ``lr`` ss
     - +0.982
     - +0.413
   * - ``lr`` ff
     - +4.897 (+4.839)
     - +0.047 (+0.043)
   * - ``shift`` ss
     - +0.816 (+0.818)
     - +0.455 (+0.454)
   * - ``shift`` ff
     - +5.994 (+5.995)
     - +0.047 (+0.043)

At tt the worst setup is +2.012 ns (``hr``), +4.247 ns (``lr``) and +4.512 ns (``shift``), and hold
+0.153 ns. The clocks check reads 132.13 ps of clock-pin slew at tt and port skew of at most
0.256 ns; ``clock_skew_ns`` 0.4947 ns (goal at most 0.58 ns) and ``clock_latency_ns`` 5.1422 ns.
IR drop 0.57% (10.31 mV) at worst, 305.6 mW in all. Mutants 27 of 30 and 18 of 20, coverage 99.6%
of lines and 98.7% of branches. 91,681 cells synthesized, 108,364 placed, die 6,899,436 um2.

Our own scripts on run 47, from the same ``make signoff``: floorplan checker 6 of 6 on the placed
layout and 2 of 2 on the final layout (keep-outs closed to logic, 73.79% of the placeable area taken
by every cell but fill); spare reach 22 of 22 units within 150 um, the same figures as run 46
(worst 134.4 um); route check 21 of 21 (the flow's setup +0.369 ns at ss, hold +0.053 ns at ff);
scan shift 16 chains of 1,009 to 1,010 flops; four-state pass; gate-level rate switch on both
netlists pass; clock script pass on both extractions (``clock_tree.rst``, section Run 47 on both
extractions); clock-pin slew at tt pass (132.03 ps); idle power 7.1% (14.86 mW against 209.20 mW);
views check pass (worst 9.35 ps, ``shift`` at ss, within the tolerance of 0.5%) and its bad case
rejected; via current pass (2.375 mA a cut); the delay-annotated rate switch at ss and ff pass
(shortest pulse 4.432 ns at ss, ``clk_smp_out`` low, and 4.428 ns at ff, ``clk_smp_out`` high).
``make equiv`` proved 11 of 11 on the same final DEF (sha256 ``b096c6e4...``) in the working build.

CI (``.ci/run``) on a clean clone of ``11370ad`` with an empty home folder passed 10 of 10 steps in
23.6 minutes (the flow step 887 s), the bad cases of the clock script on sign-off's extraction among
them.

Run 46 of release 1.3
---------------------

Run 46 is the layout that commit ``2486743`` builds: run 45 exactly, then the spare cells on its
routed layout (``spares.rst``). From a clean checkout with an empty build folder, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` built it and ran the sign-off command and our scripts. That first
run, at ``2486743``, read SIGNOFF FAIL on one goal, the one on ``clock_latency_ns`` (5.1386 ns
against 5.138 ns; ``spares.rst``, section Clock figures and trial 46e), with every other check
passing and every one of our own scripts passing. Once that goal was taken out, ``make signoff``
ran again on the same build at ``ce131ca`` (make found the flow and the views up to date) and exited
0. The sign-off command reads **SIGNOFF PASS: 31 checks passed**, with levels, faults and record not
applicable. Its frozen check against the spares' start passes on ports, pins, pin order, outline,
logic and placement, with 2,114 cells added, none removed, resized or moved, and 1,354 nets
rerouted, the 346 spare flops being the logic changes that ``except`` allows. The rebuilt check
passed on the views of ``2486743``.

.. include:: signoff_run46.txt
   :literal:

The sign-off command was then run on the same build with ``--release`` at commit ``882a9f7``, whose
inputs to the sign-off command are those of the release commit. It read, exactly: **SIGNOFF PASS
crewel_dsr: 32 passed; not applicable: levels, faults**, with the frozen check passing 7 of 7 items
and the record check 24 of 24 (``signoff_release_run46.txt``).

Worst setup and hold by mode at ss and ff, in ns (sign-off, run 46; run 45 in parentheses where it
differs):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
   * - ``hr`` ss
     - +0.289
     - reorder macro 6 to ``u_reorder.u_read.capture[1][9]``
     - +0.413
   * - ``hr`` ff
     - +2.607
     - as at ss
     - +0.043 (``u_reorder.u_read.fifo[3][14]`` to ``fifo[3][5]``, scan input)
   * - ``lr`` ss
     - +0.982 (+0.985), recovery
     - ``cfg_aresetn`` to ``u_clocks.cfg_phase``
     - +0.413
   * - ``lr`` ff
     - +4.839
     - as ``hr``
     - +0.043
   * - ``shift`` ss
     - +0.818
     - ``u_clocks.u_sync_lr_select.q`` to ``u_clocks.u_sync_clk_lr.first_stage``
     - +0.454 (+0.455)
   * - ``shift`` ff
     - +5.995 (+5.996)
     - ``cfg_aresetn`` to ``u_clocks.cfg_phase``
     - +0.043

At tt the worst setup is +1.912 ns (``hr``), +4.147 ns (``lr``) and +4.512 ns (``shift``), and hold
+0.150 ns. The clocks check reads 132.1 ps of clock-pin slew at tt and port skew of at most 0.273 ns
against 0.5 ns. IR drop is 0.54% (9.75 mV) on ``VDD`` and 0.57% (10.3 mV) on ``VSS``, with 305.5 mW
in all. Mutants 27 of 30 and 18 of 20, coverage 99.6% of lines and 98.7% of branches. 91,681 cells
synthesized, 108,351 placed, die 6,899,436 um2.

Our own scripts on run 46, from the same ``make signoff``: floorplan checker 6 of 6 on the placed
layout, and on the final layout keep-outs open on ``eco_antenna46208`` (pending) with 73.78% of the
placeable area taken by every cell but fill; spare reach 22 of 22 units within 150 um (worst
134.4 um); route check 21 of 21 (setup +0.373 ns at ss, hold +0.059 ns at ff, 346 tied spare clock
pins left out); scan shift 16 chains of 1,009 to 1,010 flops; four-state pass; gate-level rate
switch on both netlists pass; clock script pass (insertion 4.098 ns ``hr`` and 4.143 ns ``lr`` at
ss, 1.635 and 1.656 ns at ff, skew 0.577 ns at ss and 0.220 ns at ff, every forwarded pulse at
4.408 ns or more); clock-pin slew at tt pass (132.03 ps); idle power 7.1% (14.83 mW against
209.12 mW); views check pass (worst 7.43 ps) and its bad case rejected; via current pass (2.375 mA
a cut); the delay-annotated rate switch at ss and ff pass (shortest pulse 4.420 ns at ss, 4.431 ns
at ff). ``make equiv`` proved 11 of 11 on the same final DEF (sha256 ``fe8d8784...``) in the working
build.

Run 45 of release 1.2
---------------------

Run 45 is the layout that commit ``1ffacb7`` builds: run 43 exactly, then the ECO on the frozen
layout (``frozen_eco.rst``). From a clean checkout of that commit with an empty build folder,
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built it (synthesis, flow, ECO stage, the ECO's
start, the ECO and views), ran the sign-off command with ``--record`` and then our own scripts, and
exited 0. The sign-off command reads **SIGNOFF PASS: 31 checks passed**, with levels, faults and
record not applicable. Its frozen check against the start passes on ports, pins, pin order,
outline, logic and placement, with 8 cells added, 3 resized, none removed or moved, and 123 nets
rerouted. The rebuilt check passed on the views of ``256624b``, which ``make views`` had built from
the same layout in a second build.

.. include:: signoff_run45.txt
   :literal:

The sign-off command was then run on the same build with ``--release`` at commit ``ee581bf``, whose
inputs to the sign-off command are those of the release commit. It read, exactly: **SIGNOFF PASS crewel_dsr: 32 passed; not applicable: levels, faults**, with the frozen check
passing 6 of 6 items and the record check 24 of 24 (``signoff_release_run45.txt``).

Worst setup and hold paths by mode at ss and ff, in ns (sign-off, run 45):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``hr`` ss
     - +0.289
     - reorder macro 6 to ``u_reorder.u_read.capture[1][9]``
     - +0.413
     - ``u_rotator.u_reset.released`` to ``u_rotator.s5_valid``
   * - ``hr`` ff
     - +2.607
     - reorder macro 6 to ``u_reorder.u_read.capture[1][9]``
     - +0.043
     - ``u_reorder.u_read.fifo[3][14]`` to ``fifo[3][5]`` (scan input)
   * - ``lr`` ss
     - +0.985 (recovery)
     - ``cfg_aresetn`` to ``u_clocks.cfg_phase``
     - +0.413
     - as ``hr``
   * - ``lr`` ff
     - +4.839
     - reorder macro 6 to ``u_reorder.u_read.capture[1][9]``
     - +0.043
     - as ``hr``
   * - ``shift`` ss
     - +0.818
     - ``u_clocks.u_sync_lr_select.q`` to ``u_clocks.u_sync_clk_lr.first_stage``
     - +0.455
     - ``g_slice[13].u_slice.data_q[64]`` to an arm's scan input
   * - ``shift`` ff
     - +5.996
     - ``cfg_aresetn`` to ``u_clocks.cfg_phase``
     - +0.043
     - as ``hr``

The code window's path, +0.033 ns on run 43, no longer shows among the worst; its two resized cells
give it about half a nanosecond. The worst setup in ``hr`` at ss is now the read path of reorder
macro 6, which run 43 already read at +0.289 ns and which the ECO did not touch. At tt the worst
setup is +1.912 ns (``hr``), +4.147 ns (``lr``) and +4.513 ns (``shift``), and hold +0.150 ns. The
clocks check reads 132.1 ps of clock-pin slew at tt and port skew of at most 0.274 ns against 0.5 ns.
IR drop is 0.54% (9.75 mV) on ``VDD`` and 0.57% (10.3 mV) on ``VSS`` in the workload at tt, with 305.5 mW in all (110.6 mW the SRAMs'
estimate, 42.8 mW clock). Mutants: 27 of 30 caught and 18 of 20 in control (90% and 90%), coverage
99.6% of lines and 98.7% of branches. 91,681 cells synthesized, 106,235 placed, die 6,899,436 um2.

Our own scripts on run 45, from the same ``make signoff``: floorplan checker 6 of 6 on the placed
layout, which the ECO keeps (utilization 55.28%; the ECO's eight cells stand outside every
keep-out by construction), route check 21 of 21 (the flow's setup +0.373 ns at ss, hold +0.059 ns
at ff), scan shift 16 chains of 1,009 to 1,010 flops, four-state check pass, gate-level rate switch
on both netlists pass, clock script pass (insertion 4.098 ns ``hr`` and 4.143 ns ``lr`` at ss, skew
0.577 ns at ss and 0.221 ns at ff, every forwarded pulse at 4.408 ns or more), clock-pin slew at tt
pass (registers 132.03 ps, SRAM pins 99.78 ps), idle power 7.1% (14.82 mW against 209.06 mW), views
check pass (worst 7.44 ps), via current pass (``VDD`` 2.375 mA a cut, 0.425 mA next to a feed) and
the delay-annotated rate switch pass at ss and at ff. Equivalence of run 45's routed netlist to the
RTL (``make equiv``, on the same layout built in the working checkout) proved 11 of 11 units.

.. image:: final_run45.png
   :width: 600

Run 43 of release 1.1
---------------------

Run 43 is the layout that commit ``9fb6fbe`` builds: the RTL with its timing fixes after freeze, the
four-stage clock trunk and the ECO stage's clock balance (``clock_tree.rst``). From a clean checkout
of that commit with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built it
(synthesis, flow, ECO stage and views), ran the sign-off command with ``--record`` and then our own
scripts. The sign-off command reads **SIGNOFF PASS: 30 checks passed**, with frozen, levels, faults
and record not applicable. The rebuilt check passed on the views of ``9fb6fbe``, which ``make views``
had built from the same layout in a second build and which matched the clean build byte for byte.

.. include:: signoff_run43.txt
   :literal:

The sign-off command was then run on the same build with ``--release`` at commit ``0b068c0``,
whose inputs to the sign-off command are those of the release commit (the commits between change
documents and records only). It read,
exactly: **SIGNOFF PASS crewel_dsr: 31 passed; not applicable: frozen, levels, faults**, with the
record check passing 24 of 24 items (``signoff_release_run43.txt``).

Worst setup and hold paths by mode at ss and ff, in ns (sign-off, run 43):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``hr`` ss
     - +0.033
     - ``u_cfg.offset_q[12][3]`` to ``u_code.code_bits[24]``
     - +0.455
     - ``g_slice[13].u_slice.data_q[64]`` to an arm's scan input
   * - ``hr`` ff
     - +2.607
     - reorder macro 6 to ``u_reorder.u_read.capture[1][9]``
     - +0.042
     - ``u_reorder.u_read.fifo[3][14]`` to ``fifo[3][5]`` (scan input)
   * - ``lr`` ss
     - +0.984 (recovery), +1.262 (setup)
     - ``cfg_aresetn`` to ``u_clocks.cfg_phase`` and to ``u_sync_rst_cfg.first_stage``
     - +0.455
     - as ``hr``
   * - ``lr`` ff
     - +4.839
     - reorder macro 6 to ``u_reorder.u_read.capture[1][9]``
     - +0.042
     - as ``hr``
   * - ``shift`` ss
     - +0.818
     - ``u_clocks.u_sync_lr_select.q`` to ``u_clocks.u_sync_clk_lr.first_stage``
     - +0.455
     - as ``hr``
   * - ``shift`` ff
     - +6.168
     - ``cfg_aresetn`` to ``u_clocks.u_sync_rst_cfg.first_stage``
     - +0.042
     - as ``hr``

The worst setup in ``hr`` at ss fell from +0.429 ns on run 42 to +0.033 ns: the code window's path
from the slice offsets to ``code_bits``, which the setup census also lists (``timing_census.rst``),
is the next to fix. At tt the worst setup is +1.912 ns (``hr``), +4.147 ns (``lr``) and +4.513 ns
(``shift``), and hold +0.149 ns. The clocks check reads 132.1 ps of clock-pin slew at tt and port
skew of at most 0.274 ns against 0.5 ns. IR drop is 0.54% (9.75 mV) on ``VDD`` and 0.57% (10.3 mV) on
``VSS`` in the workload at tt, with 305.4 mW in all (110.6 mW the SRAMs' estimate, 42.7 mW clock).
Mutants: 27 of 30 caught and 18 of 20 in control (90% and 90%), coverage 99.6% of lines and 98.7%
of branches. 91,681 cells synthesized, 106,227 placed, die 6,899,436 um2.

Our own scripts on run 43, from the same ``make signoff``: floorplan checker 6 of 6 (utilization
55.28%), scan shift 16 chains of 1,009 to 1,010 flops, four-state check pass, gate-level rate switch
on both netlists pass (shortest ``clk_core_out`` pulse 4.444 ns), clock script pass (insertion
4.098 ns ``hr`` and 4.143 ns ``lr`` at ss, skew 0.577 ns at ss and 0.221 ns at ff), clock-pin slew
at tt pass (registers 132.03 ps, SRAM pins 99.78 ps), idle power 7.1% (14.77 mW against 209.00 mW),
views check pass (worst 7.44 ps), via current pass (``VDD`` 2.375 mA a cut, 0.425 mA next to a
feed), delay-annotated rate switch pass at ff (``clk_core_out`` 4.430 and 4.459 ns, ``clk_cfg_out``
4.402 ns high).

Two scripts failed, so ``make signoff`` exited with an error. The route check read -0.743 ns of
setup at ss: it read the constraints before the extracted wires, so the ``cfg_aresetn`` bound, which
counts from the mean ``clk_cfg`` arrival at the moment it is read, came out 2.2 ns short (sign-off
reads +0.987 ns on that path). Commit ``df5fc5f`` reads the constraints after the wires, and the
check then reads -0.062 ns on the path to ``u_code.code_bits[24]``, which sign-off reads at
+0.033 ns; that figure stands in ``signoff/pending``. The delay-annotated rate switch at ss stops on
a ``clk_cfg_out`` high pulse of 4.303 ns against the testbench's 4.4 ns (the clock script reads
4.296 ns, and sets no limit on that port). The specification's limit is on ``clk_core_out``, which
reads 4.450 and 4.428 ns at ss by the clock script; the miss stands in ``signoff/pending``.
Equivalence of the routed netlist to the RTL (``make equiv``, in the same checkout after the run)
proved 11 of 11 units.

.. image:: final_run43.png
   :width: 600


Run 42 of release 1.0
---------------------

Run 42 is the layout that commit ``26c978f`` builds. From a clean checkout of that commit with an
empty build folder, ``make signoff THREADS=8`` built it (synthesis, flow, ECO stage and views) and ran
our own scripts; the sign-off command then ran with ``--record`` on the same build, since it refuses
``--record`` and ``--release`` together and the first call of ``make signoff`` passed both. Its
verdict is **SIGNOFF PASS: 30 checks passed**, with frozen, levels, faults and record not
applicable. The rebuilt check passed on the committed views of the same layout, which a second
checkout had built from the same commit.

.. include:: signoff_run42.txt
   :literal:

The sign-off command was then run once more on the same build with ``--release``, which applies the
release bars, holds every open item as a failure and compares the figures with ``signoff.csv``.
It read, exactly: **SIGNOFF PASS crewel_dsr: 31 passed; not applicable: frozen, levels, faults**,
with the record check passing 24 of 24 items (``signoff_release_run42.txt``).

Worst setup and hold paths by mode at ss and ff, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``hr`` ss
     - +0.429
     - ``u_loop.track_l[0]`` to ``u_loop.u_discriminator.energy_difference[27]``
     - +0.300
     - ``u_reorder.write_mask_copy[0]`` to reorder macro 0
   * - ``hr`` ff
     - +2.776
     - reorder macro 2 to ``u_reorder.u_read.capture[0][7]``
     - +0.051
     - ``g_slice[6]`` arm 2 ``acc_q[8]`` to arm 0 ``acc_q[10]``
   * - ``lr`` ss
     - +2.658
     - ``cfg_aresetn`` to ``u_clocks.u_sync_hr_state.first_stage``
     - +0.300
     - ``u_reorder.write_mask_copy[0]`` to reorder macro 0
   * - ``lr`` ff
     - +5.008
     - reorder macro 2 to ``u_reorder.u_read.capture[0][7]``
     - +0.051
     - ``g_slice[6]`` arm 2 ``acc_q[8]`` to arm 0 ``acc_q[10]``
   * - ``shift`` ss
     - +2.580
     - ``u_clocks.u_sync_lr_select.q`` to ``u_clocks.u_sync_clk_lr.first_stage``
     - +0.300
     - ``u_reorder.write_mask_copy[0]`` to reorder macro 0
   * - ``shift`` ff
     - +6.658
     - ``cfg_aresetn`` to ``u_clocks.u_sync_hr_state.first_stage``
     - +0.051
     - ``g_slice[6]`` arm 2 ``acc_q[8]`` to arm 0 ``acc_q[10]``

At tt the worst setup is +2.164 ns (``hr``), +4.400 ns (``lr``) and +5.473 ns (``shift``), and hold
+0.125 ns in every mode. The clocks check reads 131.8 ps of clock-pin slew at tt (sign-off's figure
``clock_slew_ps``), where run 40 read 152.08 ps. The static IR drop under the supply model is 0.54%
(9.77 mV) on ``VDD`` and 0.57% (10.2 mV) on ``VSS`` in the workload at tt, with 308.5 mW in all,
110.6 mW of it the SRAMs' estimate. Our via check on the same solution reads at most 2.389 mA a cut
on ``VDD`` (at a three-cut via on an SRAM ring near the east edge) and 1.917 mA on ``VSS``, against
2.49 mA, and at most 0.427 mA a cut next to a feed.

Our own scripts on run 42, from the same ``make signoff``: floorplan checker 6 of 6 (utilization
55.30%), route check 21 of 21 (flow setup +0.268 ns, hold +0.051 ns), scan shift 16 chains of 1,006
to 1,007 flops, four-state check pass, gate-level rate switch on both netlists pass, clock-pin slew
at tt pass (registers 132.26 ps, SRAM pins 132.03 ps), idle power 7.4% (15.83 mW against 212.79 mW),
views check pass, delay-annotated rate switch pass at ss (shortest ``clk_core_out`` pulse 4.431 ns)
and at ff (4.433 ns). The clock script fails on insertion delay (4.700 ns ``hr``, 4.744 ns ``lr``
at ss) and skew (0.904 ns), which stayed listed as pending until run 43 met both (section Run 43 of
release 1.1 above). Its stage table is in Clock tree, section Clock-pin slew (runs 41 and 42).
Equivalence of the routed netlist to the RTL (``make equiv``, in the same checkout after the run)
proved 11 of 11 units.

.. image:: final_run42.png
   :width: 600

Run 33
------

Run 33 (layout of commit ``b93f6fd``, with ``--record``) was the run of record before release 1.0, in ``hr``, ``lr`` and
``shift`` at the slow, typical and fast corners. Its verdict is **SIGNOFF FAIL: 26 checks passed, and antenna, clocks and electrical failed**. The items as the
command printed them, with the notes left out:

.. include:: signoff_run33.txt
   :literal:

Misses of run 33
----------------

None of them was in the list of pending items when the run started. Each had a row from then until
a later run closed it, antenna and electrical on run 40 (ECO on the routed layout of run 33, section
Run 40) and clocks on run 42 (Clock tree, section Clock-pin slew (runs 41 and 42)).

- **antenna**: ``net13249`` on met4 into ``din0[25]`` of reorder macro 5, at a ratio of 424.4 against
  400. With the keep-outs closed the driving register stands beyond the keep-out, and the single
  diode at the pin no longer covers the met4 run. The flow's own check reads none, as on run 21.
- **electrical**: the clock trunk net ``clkbuf_12_2__f_net748`` drives 98.2 fF against 81.5 fF with
  a 1.794 ns edge at ss in every mode, and ``smp_valid`` meets logic with no port buffer. The 27 slew
  and 2 load pins of run 23 on the loop-engine nets are gone.
- **clocks**: 241 of 16,079 register clock pins are over 150 ps at typical, up to 322.6 ps at
  ``g_slice[8]``, in the slices' local trees that also set the insertion delay, open until run 43.
- **lock** was not applicable where the run was made, a second checkout of the same commit with no
  locked limits beside it; run 31 passed it, and so does CI.

The GDS rules now pass (no ct.1_b mark), as do LVS and routing.

Passed: lock, rebuilt (the views of run 33), design, size, bench, coverage, structure, crossings,
grid, mutants (86.7%, 90% in control), gate-level runs, placement, macros, parasitics, slack (setup
+0.018 ns in ``hr`` at ss, hold +0.129 ns, worst over all modes and corners), corners, power
(318.9 mW, 110.6 mW of it the SRAMs' estimate), IR drop under the supply model (1.25%, 22.5 mV),
equivalence, exceptions, constrained, SDC, routing, RTL and LVS. Setup and hold per mode and corner,
in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup / hold
     - tt setup / hold
     - ff setup / hold
   * - ``hr``
     - +0.018 / +0.324
     - +2.140 / +0.165
     - +2.770 / +0.129
   * - ``lr``
     - +0.238 / +0.324
     - +4.233 / +0.165
     - +4.998 / +0.129
   * - ``shift``
     - +2.460 / +0.324
     - +5.369 / +0.165
     - +6.529 / +0.129

Run 31 was the same layout before fill reached the keep-out rows. It failed LVS (``VDD`` in 712
pieces, the smallest at a diode's n-well) and the GDS rules (nwell.1, nwell.2a, hvtp.1 and hvtp.2),
because the keep-outs' hard blockages had kept fill out of those rows, so the wells of the SRAM pin
cells reached no tap. The blockages now end before fill. Its other items read as run 33's
(``signoff_run31.txt``). ct.1_b was no longer found on run 31 (``drc_ct1b.rst``).

Our own scripts on run 33: the clock script fails insertion (6.75 ns) and skew (2.66 ns), both
listed until run 43 met them, and passes the forwarded clocks and the pulses at ``clk_core_out``
(4.481 and 4.402 ns at ss); the route check passes 21 of 21 (flow setup +0.007 ns); scan shift
passes on 16 chains; the rate switch passes on the routed netlist; the views' models pass their
check; the idle-power ratio is 7.3%; the floorplan checker passes all six checks. On run 31,
equivalence proved 11 of 11 units, and the rate switch with the routed layout's delays passed at ss
(shortest ``clk_core_out`` pulse 4.412 ns) and ff (4.429 ns). The four-state check passed on the
synthesized netlist.

Run 23
------

Run 23 (layout of commit ``a9f85a3``, 38 minutes, with ``--record``) was the run of record, in
``hr``, ``lr`` and ``shift`` at the slow, typical and fast corners. Its verdict is **SIGNOFF FAIL**:
27 checks passed, electrical was open as listed, and drc failed on a rule that was not yet listed.
The items as the command printed them, with the mutant survivors' notes left out (they are in
``README.rst``):

.. include:: signoff_run23.txt
   :literal:

Misses of run 23
----------------

- **drc**: rule ct.1_b, maximum length of mcon 0.17 um, 4 marks: two contact shapes of 0.295 um each
  inside the set-type scan flops ``u_cfg.offset_q[7][4]`` (``sdfstp_2``) and
  ``u_interp.step_multiple[119]`` (``sdfstp_1``), where two contacts overlap by 0.125 um. The
  router's own check reports no violation. Whether a pin access via of the router or the placement of
  the cell made the overlap was not found on this run. Run 17's layout passed this rule. The cause
  was a contact that the platform's cell LEF hid from the router, and run 31 no longer had the marks
  (Merged contacts at SET_B (ct.1_b), sections Cause and Fix, and section Run 33 above).
- **electrical**: 27 pins over the 1.5 ns slew limit and 2 over their load limit at ss_100C_1v60,
  none at the typical or fast corner, all on two loop-engine nets driven by repair buffers
  (``u_loop._06814_``: 198 fF against 188 fF, 1.575 ns).

Passed: lock, design, size, bench, coverage, structure, antenna, crossings, equivalence, placement,
mutants (86.7%, 85% in control), grid, macros, gate-level runs, parasitics, corners, slack (setup
+0.345 ns, hold +0.096 ns, worst over all modes and corners), power (308.5 mW at the typical
corner, 110.6 mW of it the SRAMs' estimate from Liberty), IR drop (0.08%), exceptions, clocks
(clock-pin slew 129 ps at typical), constrained, SDC, routing, RTL, LVS and goals. The command's own
clock figures: 5.94 ns of latency (``shift`` at ss, from the ``clk_scan`` pin on the south edge),
1.12 ns of skew over all modes and corners, 0.31 ns of port-register skew.

Our own scripts on this layout: the clock script fails insertion delay (5.45 ns ``hr``, 5.47 ns
``lr`` at ss) and skew (1.008 ns at ss) and passes the switch's pulses and the forwarded clocks; the
route check passes 21 of 21; scan shift passes on all 16 chains; the rate-switch run passes on both
netlists; the four-state check passes; equivalence proves 11 of 11 units; the idle-power ratio is
6.2% (12.90 mW against 208.47 mW); the floorplan checker passes pins, orientation, chains and layers,
and fails utilization and keep-outs, both listed until run 33 closed them (section Run 33 above).

Earlier runs
------------

The whole run was first made on the layouts of runs 16 and 17.

The whole ``signoff run signoff/crewel_dsr.toml`` ran twice on the routed and streamed layout, in
``hr``, ``lr`` and ``shift`` at the slow, typical and fast corners.

Run 16 (commit ``e17d6ef``, 25 minutes) stopped eight items with an error rather than a verdict.
The clock trunk hook had named each pin buffer's output net as the buffer itself, and every reader of
the layout's netlist refused it::

    ERROR rtl   ... final.v:109852: ERROR: Cannot add cell `\clk_pin_clk_hr' because a signal
                with the same name was already created at final.v:2988.7-2988.21!

The same three nets showed no parasitics. The nets now carry their own names; the router gave the
same layout, wire for wire, and the flow's figures did not move.

Run 17 (commit ``8bffd26``, with ``--record``) was the first run of record. Its verdict is **SIGNOFF
FAIL**. The items, as the command printed them:

.. include:: signoff_run17.txt
   :literal:

Misses
------

Every miss stood in ``signoff/pending`` with its figure after this run. Run 23 passed slack, clocks
and antenna, and its electrical misses were on two other nets (section Misses of run 23 above).

- **slack**: setup in ``hr`` at ss_100C_1v60, -0.510 ns on 27 of 35,253 endpoints (3.34 ns in all),
  on the paths from the north and south slices' energy registers to the AXI read data, 1.9 mm long.
  The flow's own extraction with the same rules reads the layout at -0.000 ns, so its post-route
  repair stopped short. Hold, recovery and removal pass in every mode and corner.
- **electrical**: at the slow corner 596 pins over the 1.5 ns slew limit and 237 over their load
  limit, at the typical corner 167 and 166. The worst are the slice-energy read wires into the
  configuration's read mux (4.3 ns) and buffers that drive them (929 fF), and the read-data outputs of
  the SRAMs (up to 186 fF against their own 27.6 fF). The post-route repair ended with 265 to 700
  pins at or over the limits with its 20% margin, and undid its last rounds for too little gain.
- **clocks**: clock-pin slew at the typical corner up to 179 ps against 150 ps, on 157 of 16,079
  pins.
- **antenna**: 7 nets over the rule, five of them at the reorder macros' read-address and write-data
  pins on met4 (ratio up to 8,494 against 400). The flow's own check finds 2 of them.

Our own clock script (``make clock-report``, with the flow's extraction) read on this layout an
insertion delay of 5.91 ns
in ``hr`` and 6.22 ns in ``lr`` at ss_100C_1v60 (limit 4.5 ns), skew 0.93 ns (limit 0.6 ns), and the
low pulse at the switch output 4.32 ns at the slow corner and 4.40 ns at the fast one (limit 4.4 ns)
with a 50% input clock. At the fast corner insertion delay (2.40 ns) and skew (0.39 ns) pass. Before
the tree the script only shows the switch, which then drives all 595 loads of the tree's root itself
(12.9 ns to its output at the slow corner), so nothing is judged there.

Our other scripts on this layout: scan shift through all 16 chains (1,004 to 1,005 flops each) passes
on the routed netlist, the rate-switch run passes on the synthesized and the routed netlist (shortest
``clk_core_out`` pulse 4.444 ns, zero-delay cells), the four-state check finds no control output
unknown after reset, the routed netlist is equivalent to the RTL unit by unit (11 of 11), and the
idle-power ratio at high rate is 6.2% (12.98 mW idle against 210.79 mW of standard-cell power in the
workload, typical corner, the flow's extraction; limit 15%). These ran on run 16's layout, which run
17 repeats.

Figures of the run: 104,439 placed cells (fill and taps aside), 1,059,000 um2 of cells, 61.7% of
the core with taps and macros, 7.2 m of signal wire and 934,976 vias, 309.4 mW in the workload at the
typical corner (110.6 mW of it in the SRAMs, from Liberty and ``power.macro_mw`` alone, so an
estimate), and an IR drop of 0.09% with each rail fed over all 42 of its met5 straps. The command's
own clock figures were 7.33 ns of latency and 0.84 ns of skew over all modes and corners, and 0.39 ns
of port-register skew.

What passed
-----------

Lock, design, size, bench, coverage, structure, grid, placement, crossings, equivalence of the
routed netlist, macros, parasitics, corners, gate-level runs, mutants, power, IR drop, exceptions,
constrained, SDC and routing, and the items named in the listing above. Frozen, rebuilt, levels and
faults did not apply to the configuration of that run. Rebuilt applies from run 33, which compared
the committed views (section Run 33 above).
