Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it, and a second set of
cases was later worked through the plan and the requirements on paper. Each row gives the failing case,
its severity, the fix that went into the specification, and the test or run that covers it. Where a
run is still to be made, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The AXI budgets were written for ``axi_*`` ports while the plan named them ``cfg_*``, so the
       budget entries matched nothing and the real AXI ports went unchecked.
     - serious
     - Port budgets use ``cfg_*``. The forwarded clocks are ``clk_core_out``, ``clk_cfg_out`` and
       ``clk_smp_out``, outside the data prefixes.
     - Early sign-off run in every mode on the placed design (sdc check). No record gives the early
       run's result. Run 42: the whole sign-off's sdc check passes on the routed layout (31 of 31
       items).
   * - 2
     - An OR gate and a scan mux in series with ``clk_core`` fall about 0.25 ns later than they rise
       at the slow corner, so the low phase at 112.5 MHz is about 4.0 ns, under the 4.4 ns limit.
     - serious
     - Three-input switch with latch-based gates and one combiner of clock inverters and a NAND3, no
       scan mux in series. The input duty cycle is specified.
     - Testbench run ``rate_switch`` and the clock script. Run 42: ``rate_switch`` passes on the RTL and
       both netlists (shortest ``clk_core_out`` pulse 4.444 ns), and with the routed layout's delays at
       ss (4.431 ns) and ff (4.433 ns). The clock script reads 4.441 ns high and 4.448 ns low at the
       switch at ss, and 4.426 and 4.449 ns at ``clk_core_out`` (4.435 and 4.448 ns at ff), all passing.
   * - 3
     - At low rate and 150 Mcps the half-chip step is exactly one sample, and a small upward code-loop
       correction puts a fifth point into a cycle, which slips every slice by half a chip.
     - serious
     - The step is clamped at 0.99609375 sample, and the fifth point of a cycle is not interpolated.
       Its chips are counted in timing, code position and block length but add nothing to the sums.
       This replaced the clamp at 1.0 after the second review (case 1 below).
     - Testbench runs ``lr_rate`` and ``closed_loop`` (150 Mcps plus 25 ppm); model case ``fifth``; RTL
       assertion on the clamp. Run 42: sign-off's bench check passes (15 of 15 items), and the README
       gives all eleven testbench runs as passing. ``lr_rate`` reads 2.0 chips a cycle. No record names
       model case ``fifth``.
   * - 4
     - ``rst_n`` clearing the clock switch forces a gate without the handshake or stops every clock,
       so no SLVERR can be given and the AXI master loses its clock.
     - serious
     - The switch and the ``clk_cfg`` toggle are reset only at power-on, when both resets are low,
       and follow ``rate_sel`` through either reset alone.
     - Testbench run ``resets`` (each reset alone in mid-traffic, with accesses during and right after
       it, and the pulse check). Run 42: sign-off's bench check passes (15 of 15 items), and the README
       gives all eleven testbench runs as passing. No run record names ``resets`` alone.
   * - 5
     - ``clk_hr`` and ``clk_lr`` were left undefined in ``shift``, so the switch's synchronizers are
       unclocked there.
     - serious
     - Both are defined in the ``shift`` constraints at their periods, asynchronous to ``clk_scan``.
     - Early sign-off run in ``shift`` (constrained and sdc checks). No record gives the early run's
       result. Run 42: sign-off's constrained (26 of 26) and sdc (31 of 31) checks pass, and in
       ``shift`` at ss the worst setup path is timed on ``clk_lr`` (``u_clocks.u_sync_lr_select.q`` to
       ``u_clocks.u_sync_clk_lr.first_stage``, +2.580 ns).
   * - 6
     - Energies from a fixed top 16 bits of the 28-bit sums read 0 for E and L at 256-chip blocks.
     - serious
     - The 16 bits are taken at a configured shift, the same for all six sums, with saturation.
     - Model and testbench case ``track256``. Run 42: sign-off's bench check passes (15 of 15 items),
       and the README gives all eleven testbench runs as passing. No record names ``track256``.
   * - 7
     - The insertion-delay budget left out the 2.9 mm reach to the east macros and kept the scan mux
       in series, about 4.9 ns with derate against 4.5 ns.
     - serious
     - Budget re-derived to 4.14 ns with derate. No scan mux in series. Unit gates sit at their units
       on one balanced trunk.
     - Clock script after routing. Run 42: 4.700 ns (``hr``) and 4.744 ns (``lr``) of insertion at ss
       against 4.5 ns, a fail listed as pending (open); 1.885 and 1.905 ns at ff.
   * - 8
     - Asynchronously asserted resets cleared configuration flops at any time relative to
       ``clk_core`` while every path from them is timed as synchronous.
     - moderate
     - Each reset is asserted and released through its own synchronizer. Gate enables are registered
       in ``clk_core``. The fate of a symbol frame in flight is specified.
     - Testbench run ``resets``, and the gate-level runs from random start states. Run 42: sign-off's
       bench check passes (15 of 15 items), and the README gives all eleven testbench runs as passing.
       Sign-off's gate-level runs pass (20 of 20 items), and the four-state check finds no control
       output unknown after reset on the synthesized netlist. No record names a run from random start
       states.
   * - 9
     - Only two throughput figures were held by goals, so a low rate at 1.5 chips a cycle would pass.
     - moderate
     - A third goal holds ``bench_lr_chips_per_cycle`` at 2.0, measured with the loop gains at zero.
     - Testbench run ``lr_rate``. Run 42: 2.0 chips a cycle against at least 2.0, and sign-off's goals
       check passes (4 of 4 items).
   * - 10
     - A Costas discriminator normalized by an energy has a gain that goes as 1/A, so a 20 dB drop in
       signal makes the loop ten times faster.
     - moderate
     - It is normalized by the leading one of the larger of the prompt's I and Q, an amplitude.
     - Model and testbench case ``track256`` at two signal levels 20 dB apart. Run 42: sign-off's bench
       check passes (15 of 15 items), and the README gives all eleven testbench runs as passing. No
       record names ``track256``.
   * - 11
     - The size ceiling of 180,000 cells would let a netlist of 270,000 cells pass.
     - moderate
     - No change. The ceiling allows for synthesis settings, and ``NUM_SLICES`` is set after the first
       synthesis to come nearest 90,000 cells.
     - Cell count in the run table at every synthesis. Run 42: 90,579 cells synthesized with 14 slices,
       and sign-off's size check passes (2 of 2 items).
   * - 12
     - Five fractional bits of chip timing could be read as the whole resolution.
     - minor
     - 24 further fraction bits below the 5 phase bits (29 in all).
     - Model case ``lr_doppler`` at a rate that is not a simple fraction. No run record names it.
   * - 13
     - A block that ends on the last on-time point of a cycle has its late point in the next cycle.
     - minor
     - Superseded by the chip assembly of the second review (case 6): a chip enters the slices only
       when its late point has arrived, so all three arms dump together.
     - Model case ``slow_chip`` with block ends on every slot; latency assertion. The README gives the
       loop latency as 19 cycles, asserted in every testbench run. No record names ``slow_chip``.
   * - 14
     - A 96-chip window could underflow at the code wrap with a one-chip last word and a slice at
       offset 63.
     - minor
     - A 128-chip window refilled one word a read at its fill level, so a short last word is a short
       insert followed directly by word 0.
     - Model case ``code_wrap`` (length 1,025, a slice at offset 63); window assertion. Run 42:
       sign-off's bench check passes (15 of 15 items), and the README gives all eleven testbench runs as
       passing. No record names ``code_wrap``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - With the step clamped at exactly 1.0, at low rate and 150 Mcps the code loop can only slow
       down, so it neither pulls in a late start nor holds 150 Mcps plus 25 ppm.
     - serious
     - The clamp is 0.99609375 sample, so the loop can move both ways. A cycle then holds up to five
       points, and the fifth is dropped from the sums but counted.
     - Testbench run ``closed_loop`` (case ``lr_doppler``) and model case ``fifth``. Run 42: sign-off's
       bench check passes (15 of 15 items), and the README gives all eleven testbench runs as passing.
       No record names either case.
   * - 2
     - The converter had no copy of ``clk_core``, so the sample port timed against the mean clock
       arrival signs off while in silicon the converter launches from the source clock.
     - serious
     - ``clk_core`` is also forwarded on the west edge (``clk_smp_out``), balanced with the sample
       registers, and the converter launches its samples from it.
     - Clock script, ``clk_smp_out`` against the mean arrival at the sample registers. Run 42: -0.175 ns
       against its 65 registers at ss, within 0.6 ns (passes). No record gives the ff figure. Since
       release 1.5 the constraints also time the sample ports against ``clk_smp_out`` at its pin, and
       sign-off's slack passes at every corner on run 48, where the pin stands +0.259 ns after the mean
       at ss and +0.090 ns at ff.
   * - 3
     - Nothing set or moved the local code phase, so most code phases could not be acquired, and an
       enable kept the old window.
     - serious
     - ``CODE_PHASE`` gives the start chip. Every start and every ``CODE_RESTART`` empties the window,
       reloads it from that phase and restarts the block.
     - Testbench run ``deint`` (code phase and restart). Run 42: sign-off's bench check passes (15 of 15
       items), and the README gives all eleven testbench runs as passing. No run record names ``deint``.
   * - 4
     - With both reset pins low the ``clk_cfg`` toggle and the switch are held, so the reset
       synchronizers see no clock and may come up released from a random power-up state.
     - serious
     - While both pins are low the reset synchronizers are cleared asynchronously. They release only
       through edges of their own clocks.
     - Testbench run ``resets`` (both together), run from random start states at gate level. Run 42:
       sign-off's bench check passes (15 of 15 items), and the README gives all eleven testbench runs as
       passing. Sign-off's gate-level runs pass (20 of 20 items). No record names a run from random
       start states.
   * - 5
     - The deinterleaver could not find the start of a transmitted frame.
     - serious
     - ``SYM_SYNC`` with ``SYM_SKIP`` discards a given number of symbols and then starts a frame at
       position 0. No frame is written before the first such command.
     - Testbench run ``deint``. Run 42: sign-off's bench check passes (15 of 15 items), and the README
       gives all eleven testbench runs as passing. No run record names ``deint``.
   * - 6
     - Below 56 Mcps, or with gaps in ``smp_valid``, the late point of a block's last chip comes
       several cycles after its prompt point, so a late arm that dumps one cycle later misses it.
     - serious
     - The interpolator holds each chip's early and prompt points until its late point arrives, then
       enters the chip into all three arms together. The 20-cycle count starts at that entry.
     - Model case ``slow_chip`` (30 Mcps, block ends on every slot) and the latency assertion. The
       README gives the loop latency as 19 cycles, asserted in every testbench run. No record names
       ``slow_chip``.

Found in the unit tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - ``rate_sel`` changed and changed back within about 80 ns, before the hand-over between the two
       synchronizers ends, lets both gates see the other side off and open together. In 3,000 random
       double changes of 37 to 77 ns, 491 cut a ``clk_core`` pulse to under 0.1 ns.
     - serious
     - The specification requires ``rate_sel`` to stay stable for 250 ns after each change. No glitch
       was seen in 6,000 trials with changes held 78 ns or longer. A four-phase hand-over would remove
       the requirement at the cost of a slower switch, and is not built.
     - Unit testbench of the clock unit; testbench run ``rate_switch`` holds ``rate_sel`` for at least
       250 ns. No run record gives the unit testbench's result. Run 42: ``rate_switch`` passes on the
       RTL and both netlists, and with the routed layout's delays at ss and ff.


Clock tree, keep-outs and supply pins after RTL freeze
------------------------------------------------------

The clock tree step now copies unit gates, the keep-outs are closed to logic and the supply pins
stand only at the strap ends. These cases were worked from the specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - Each copy of a unit gate latches the enable at its own clock arrival. A copy whose clock comes
       much later than the enable register's could pass a cycle that the enable had closed.
     - serious
     - The copies are ``sdlclkp`` cells like the gate, so the clock-gating setup and hold of the enable
       are timed at every copy in every mode.
     - Sign-off slack in ``hr``, ``lr`` and ``shift`` at ss, tt and ff (``signoff.rst``). Run 42: passes
       (69 of 69 items), setup +0.429 ns (``hr`` at ss) and hold +0.051 ns (ff) at worst.
   * - 2
     - A copy of the configuration gate that the constraints do not know would clock its registers on
       ``clk_core`` in the timer, every cycle instead of every other one.
     - serious
     - ``clocks.sdc`` defines ``clk_cfg`` on the gate and on every copy by their names, which the clock
       tree step gives them.
     - Clock script (``clk_cfg_out`` against all its registers); sign-off's sdc and exceptions checks.
       Run 42: ``clk_cfg_out`` +0.246 ns against its 106 registers at ss and +0.087 ns at ff (passes);
       sdc (31 of 31) and exceptions (3 of 3) pass.
   * - 3
     - A copy without the test enable would keep its registers out of the scan shift.
     - serious
     - Each copy takes all input pins of its gate, ``SCE`` included.
     - Scan shift on the routed netlist (``make scan-shift``). Run 42: all 16 chains of 1,006 to 1,007
       flops return the pattern.
   * - 4
     - Copies of a gate have no partner in the synthesized netlist, so equivalence could be claimed
       for a netlist it did not prove.
     - moderate
     - The layout proof allows copies of clock gates (``cloned_gates: allow``); every other register
       is still paired one to one.
     - ``make equiv`` on the routed netlist. Run 42: 11 of 11 units proved, with the gate copies paired
       as copies.
   * - 5
     - With the keep-outs closed, the registers that drive the SRAM write ports cannot stand beside the
       pins, so those paths grow and the SRAM input wires cross the keep-out.
     - moderate
     - The diodes at the inputs stay, and repair buffers outside the keep-out.
     - Sign-off slack and antenna checks; floorplan checker. Run 42: slack (69 of 69) and antenna (1 of
       1) pass, and the floorplan checker passes 6 of 6.
   * - 6
     - Pins only at the strap ends leave the grid fed from two edges, so the centre of the die drops
       most, and a single-edge feed would miss the 3% target.
     - moderate
     - The supply model asks for feeds on both edges, and the plan says so.
     - Sign-off's IR check under the model, and the via current check at the feeds. Run 42: 0.54%
       (``VDD``) and 0.57% (``VSS``) under the supply model at tt (passes); at most 2.389 mA a via4 cut
       on ``VDD`` and 1.917 mA on ``VSS`` against 2.49 mA, and 0.427 mA next to a feed.

Second clock distribution
-------------------------

Cases 15 to 22 were found in an earlier review of the clock distribution.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 15
     - The trunk budget of 1.8 ns counted one 1 mm wire for each stage. In a symmetric tree to about
       31 taps every stage drives both branches and two ``clkinv_16`` inputs of 38 fF, 95 to 390 fF in
       all, so six ``clkinv_16`` stages take 1.98 to 2.21 ns at ss. The total of 3.85 ns also left out
       the 5% derate (4.01 ns with it), and with the gate of case 16 it came to 4.20 to 4.56 ns before
       routing.
     - serious
     - The tap driver is the sixth trunk inverter, and the trunk is budgeted from its branch loads.
       Every stage budget carries the derate. The total is 4.16 ns, which leaves 0.34 ns, and it is
       judged with the kit's extraction rules.
     - Clock script by stage at the tree step (``make clock-report-tree``) and after routing
       (``make clock-report``), at ss with the derate in ``hr`` and ``lr``, each stage against its
       budget. Run 42 after routing, ``hr``: trunk 2.906 ns against 2.42, gate 0.838 against 0.57, leaf
       0.753 against 0.47, 4.700 ns in all against 4.16 (the stage budgets are aims and do not fail the
       check); ``lr`` 4.744 ns in all. No record gives the table at the tree step.
   * - 16
     - The gate and the leaf could not meet both the 150 ps clock-pin edge at tt and their budgets. A
       leaf of 30 registers (89 fF) gives 271 ps with ``clkbuf_4`` and 163 ps with ``clkbuf_8``. Eight
       size-16 leaves and their wire load a gate copy with 103 fF, which takes 0.67 ns at ss against
       0.50 ns.
     - serious
     - Leaves are ``clkbuf_16`` with 20 to 30 registers and at most about 90 fF. A gate copy serves at
       most about 120 registers through four leaves (about 55 fF, 0.54 ns).
     - Sign-off's clock check (clock-pin slew at tt in every mode), and the gate and leaf stages of the
       clock script at ss. Run 42: sign-off clocks pass, 131.8 ps at tt (24 of 24 items); our check
       reads 132.26 ps on registers and 132.03 ps on SRAM pins. At ss the worst gate stage is 0.838 ns
       and the worst leaf stage 0.753 ns, over their aims.
   * - 17
     - One tap for each group of macros cannot arrive with the registers. All 24 SRAM clock pins are
       in use (both ports of the twelve macros), the two pins of one macro lie about 1 mm apart, and
       the pins of a 2 x 2 group span 1.43 x 0.85 mm. A group tap net of 0.56 pF makes its driver
       take 0.87 ns, 0.3 ns late, while a lightly loaded gate and leaf arrive at a 6.9 fF pin 0.43 ns
       early.
     - serious
     - Every SRAM clock pin has its own tap and a pin path of stated load, with a dummy load where it
       would arrive early, and each is budgeted at ss and ff.
     - The clock script's list of all 24 SRAM clock pins against the registers' arrival at ss and ff.
       Run 42: all 24 pins are on the tree. The recorded excerpt lists 12 of them at ss in ``hr``, from
       0.472 ns before to 0.219 ns after the registers' mean arrival. No record gives the ff list.
   * - 18
     - A forwarded-clock driver hung at the tap level would put ``clk_core`` (112.5 MHz in ``hr``) on
       ``clk_cfg_out``, although the AXI ports are timed on ``clk_cfg``.
     - moderate
     - ``clk_cfg_out`` is driven by its own copy of the configuration gate at the south tap.
     - The clock script's forwarded-clock check, and the rate-switch run with the layout's delays
       (``make gatesim-sdf``), which must see ``clk_cfg_out`` at half the ``clk_core`` rate. Run 42:
       ``clk_cfg_out`` +0.246 ns against its 106 registers at ss and +0.087 ns at ff (passes), with
       pulses of 4.402 ns high and 13.361 ns low at ss, together about two ``clk_core`` periods.
       ``make gatesim-sdf`` passes at ss and ff.
   * - 19
     - The ``clk_core_out`` pulse was budgeted at the switch only. A forwarded chain of lightly loaded
       buffers that adds about 0.95 ns to match the port registers shortens the low phase by 38 to
       69 ps at ss, where a 50% input clock leaves 44 ps.
     - moderate
     - The forwarded drivers copy a register path (the same gate cell and leaf buffer). The rule for
       the input duty cycle is derived again from the distortion measured at the three forwarded pins
       at ss and ff (4.434 ns since release 1.5, from ``clk_smp_out``'s low pulse).
     - ``make gatesim-sdf`` (shortest ``clk_core_out`` pulse at ss and ff) and the clock script's pulse
       widths at ``clk_core_out``. Run 42: shortest pulse 4.431 ns at ss and 4.433 ns at ff with the
       layout's delays; the clock script reads 4.426 ns high and 4.449 ns low at ss, 4.435 and 4.448 ns
       at ff (passes).
   * - 20
     - The sample port seemed to have no forwarded clock, so the converter could only launch on
       ``clk_hr``.
     - none
     - Not a fault of the design. ``clk_smp_out`` (west) is in the design and in its specification,
       but the port table of the plan left it out. The plan now names it with the other forwarded
       clocks.
     - The clock script's forwarded-clock check on ``clk_smp_out``. Run 42: -0.175 ns against its 65
       registers at ss (passes).
   * - 21
     - The idle estimate counted the trunk wire only (about 5 pF, 2 mW). With the inverter inputs and
       the tap nets it is about 10 pF, or about 4 mW with the gates closed.
     - minor
     - Figure corrected. It still fits, at about 9% of full load against the 15% limit.
     - ``make idle-power`` on the final layout. Run 42: 7.4% (15.83 mW against 212.79 mW of standard
       cells in the workload), under 15% (passes).
   * - 22
     - The plan both held the trunk cells at size 16 and trimmed the taps by the size of the trunk
       cells.
     - minor
     - The trunk cells are size 16 and held. Taps are matched by wire length, and the skew that
       remains is trimmed once by the size of the tap drivers, from the extracted arrivals.
     - The clock script's skew at ss and ff after routing. Run 42: 0.904 ns at ss against 0.6 ns, a fail
       listed as pending (open); 0.375 ns at ff.

Cases 23 to 28 came from a review of the plan and the requirements alone. Their figures were worked
with OpenSTA on small netlists of the stages, from the kit's Liberty (ss_100C_1v60 with the 5% late
derate, tt_025C_1v80 and ff_n40C_1v95) and the plan's wire figures for met4 and met5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 23
     - The SRAM pin paths give every code macro pin a copy of the code unit's gate. Port 0 of these
       macros is the AXI port on ``clk_cfg``, and the code memory is written only while the receiver
       is stopped, when the stop has closed the code unit's gate. Built as written, port 0 would run
       on ``clk_core`` and get no edge at all during an AXI access, so the code could not be loaded.
     - serious
     - Port 0 of each code macro is clocked through its own copy of the configuration gate, so it
       carries ``clk_cfg`` and runs while the receiver is stopped. Its arrival is matched to the
       ``clk_cfg`` registers.
     - ``make equiv`` on the routed netlist (a copy of a clock gate must pair with its own gate), and
       the clock script's list of the 24 SRAM clock pins at ss and ff. Run 42: 11 of 11 units proved,
       with the gate copies paired as copies. The code macros' ``clk0`` pins read 4.286 to 4.488 ns at
       ss in ``hr``, 0.018 to 0.219 ns after the registers' mean. No record gives the ff list.
   * - 24
     - A gated SRAM pin path cannot be sized to arrive with the registers. The kit has ``sdlclkp`` in
       sizes 1, 2 and 4 only, so the copy that drives the pin wire is always ``sdlclkp_4`` and only
       the leaf is left to choose. From a tap driver with 150 fF, the register clock pins rise 0.95 ns
       after the tap driver's input at ss. A code pin 1 mm away rises 0.55 ns (met4) to 0.81 ns
       (met5) later than that, one 1.5 mm away 0.97 to 1.35 ns later, and its high phase shrinks to
       3.9 to 3.7 ns from a 50% clock at the tap. A pin within 0.1 to 0.2 mm of its tap driver
       arrives 0.10 to 0.27 ns early with any sizes, and the plan has no dummy load for it.
     - serious
     - The pin wire is driven by a clock buffer of size 4, 8 or 16 in the gate's place beside the tap
       driver, and the gate copy stands beside the pin, where it drives only the pin and its diode.
       Worked the same way, this arrives within 0.22 ns of the registers at ss from 0.3 to 1.5 mm and
       keeps the high phase at 4.35 ns or more. A pin nearer than 0.3 mm to its tap driver gets a
       longer wire or a stated dummy load.
     - The clock script's list of all 24 SRAM clock pins against the registers' arrival at ss and ff, at
       the tree step and after routing. No listed run reports the high phase at the SRAM pins. Run 42
       after routing: as case 17. No record gives the list at the tree step.
   * - 25
     - The plan lets the nets of one trunk stage differ in load by up to a factor of two and holds
       every trunk cell at size 16, but a ``clkinv_16`` stage moves with its load, by about 1.2 ps
       per fF at ss. Sparse regions, such as the band between the two reorder groups, give long nets
       at every level. A branch that is heavy at every stage (341, 257, 214 and 167 fF, then a 150 fF
       tap net) reaches its registers 0.67 to 0.70 ns after a branch with half those loads at ss
       (0.38 to 0.40 ns at tt, 0.28 ns at ff), which is over the 0.6 ns skew limit. The trim cannot
       recover it, because a full leaf is already size 16 and only a light leaf can be slowed. A
       stage at the table's upper load of 390 fF also takes 0.45 to 0.53 ns at ss with the derate,
       over its 0.45 ns budget.
     - serious
     - The nets of each trunk stage and the tap nets are matched in load to within 20 fF, by wire or
       a dummy load on the lighter branches, which keeps the trunk's share of the skew near 0.15 ns at
       ss. The stage budgets are set from the matched loads, and the clock script reports the spread
       of load and delay in each stage.
     - The clock script by stage at the tree step and after routing (ss, ``hr`` and ``lr``), and its
       skew at ss and ff after routing. Run 42 after routing: trunk 2.906 ns against the 2.42 ns aim in
       ``hr`` at ss (0.455 to 0.632 ns a stage), skew 0.904 ns at ss, a fail listed as pending (open),
       and 0.375 ns at ff. No record gives the spread of load in each stage or the table at the tree
       step.
   * - 26
     - The idle figure counts the switching of the trunk and tap nets only. With the distribution at
       112.5 MHz and tt, the trunk and tap nets with their 63 inverters take 4.2 to 4.8 mW (0.5 mW of
       it internal), the closed gate copies (128 to 192, four to six a tap) add 0.7 to 1.1 mW, and the
       16 ungated reorder pin paths (0.5 to 1 mm) add 1.3 to 2.0 mW. That is 6.2 to 7.9 mW, 14 to 18%
       of the 44 mW that the plan's 4 mW at 9% implies, before the configuration registers, the clock
       unit and the reorder read side are counted. Eight of those pin paths serve the write ports,
       which the plan leaves ungated although the reorder write side has a unit gate.
     - moderate
     - The estimate includes the internal power of the trunk inverters and of the closed copies, and
       every ungated pin path. The reorder write ports are clocked through copies of the write side's
       gate. If the idle-power script still finds more than 15%, the trunk branches that serve only
       stopped units get a gate of their own.
     - ``make idle-power`` on the final layout. Run 42: 7.4% (15.83 mW against 212.79 mW), under 15%
       (passes).
   * - 27
     - No load is stated for the forwarded clock ports, and ``clk_cfg_out`` is driven straight from a
       copy of the configuration gate, which is no larger than size 4. With 300 um of wire at ss, that
       ``sdlclkp_4`` gives a rising edge of 0.78 ns into 100 fF and 1.65 ns into 300 fF, which is over
       the Liberty limit of 1.5 ns, and shortens the high pulse by 0.24 and 0.58 ns. On
       ``clk_core_out`` the ``clkbuf_16`` pin buffer moves the rising edge 0.35 ns later and shortens
       the high phase by 0.09 ns between 5 and 300 fF, where a 50% input leaves 44 ps. The pulse check
       and the balance to the port registers therefore rest on a load that the specification does
       not give.
     - moderate
     - The specification gives the load of each forwarded clock port, the constraints set it, and the
       integration notes ask the chip to keep each port's load within it. ``clk_cfg_out`` gets a pin
       buffer like the other two, and the pulse widths and balance of all three are judged at that
       load at ss and ff.
     - The clock script's forwarded clocks and pulse widths at ``clk_core_out``, and
       ``make gatesim-sdf`` at ss and ff with ``clk_cfg_out`` at half the ``clk_core`` rate. Run 42:
       all three forwarded clocks within 0.6 ns of their registers at ss (``clk_cfg_out`` +0.246 ns,
       ``clk_core_out`` -0.086 ns, ``clk_smp_out`` -0.175 ns), ``clk_cfg_out`` +0.087 ns at ff.
       ``clk_core_out`` pulses pass at ss and ff. At ss the script also reads ``clk_cfg_out`` at
       4.402 ns high and ``clk_smp_out`` at 4.447 ns high and 4.430 ns low, with no limit set.
       ``make gatesim-sdf`` passes at ss and ff.
       After release 1.1 the clock script and the testbench judge both pulses of all three ports
       against 4.4 ns. Run 43: the script fails on the high pulse of ``clk_cfg_out`` in ``hr``
       (4.296 ns at ss, 4.397 ns at ff) and the low pulse of ``clk_smp_out`` (4.374 ns at ss).
       With the layout's delays the rate-switch run stops at ss on the same two pulses (4.303 and
       4.383 ns) and passes at ff. Run 45, the ECO on run 43's layout: the script reads 4.472 /
       4.408 ns at ``clk_smp_out``, 4.439 / 4.438 ns at ``clk_core_out`` and 4.497 ns high at
       ``clk_cfg_out`` at ss (4.428 ns the shortest at ff), and the rate-switch run with delays
       passes at ss and ff (shortest 4.419 ns at ss, 4.431 ns at ff).
   * - 28
     - ``clk_smp_out`` copies an ungated register path (``clkbuf_4`` in the gate's place), but the
       sample registers stand behind the rotator's gate. At 55 fF the copy rises 0.07 ns before the
       sample registers at ss and together with them at ff, and ``clkbuf_4`` is already the slowest
       size the trim may choose.
     - minor
     - The cell in the gate's place for ``clk_smp_out`` is a copy of the rotator's gate with its
       enable tied high, so it matches the sample registers at every corner.
     - The clock script's forwarded-clock check on ``clk_smp_out`` at ss and ff. Run 42: -0.175 ns
       against its 65 registers at ss (passes). No record gives the ff figure.

Review of the four-stage trunk
------------------------------

The clock distribution of release 1.1 (four ``clkinv_16`` stages, three branches from the first,
SRAM clock leaves at their pins and clock delay buffers for early clusters) was worked through the
requirements and the plan alone, with the kit's Liberty tables, by a reviewer who had no part in it.
The review recomputed every stage at ss with the 5% late derate and at ff, and found the stage sums,
polarity (four inversions to every sink), the worst tap (0.47 to 0.50 ns), stage 2 (0.69 ns),
clock-pin edges at tt (108 to 113 ps behind ``clkbuf_16`` leaves, at most 72 ps at SRAM pins), the
delay buffers at ff, the forwarded clocks and the keep-out rule for the leaves in order. Its faults
follow, with run 43's results.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 29
     - From the Liberty tables the NAND3 of the switch delays the falling edge 89 ps more than the
       rising one at ss, so with a 50% input the low phase at ``clk_core_out`` would be 4.28 to
       4.40 ns at ss, under 4.4 ns, whatever pin buffer is chosen.
     - serious
     - None in the design. The timer with the layout's wires does not show the distortion: the
       NAND3 drives a 41 fF input 60 um away, not the review's 53 fF with a 200 ps edge. Kept
       under watch by the pulse checks.
     - The clock script's pulses and ``make gatesim-sdf``. Run 43: 4.445 and 4.444 ns at the
       switch, 4.450 ns high and 4.428 ns low at ``clk_core_out`` at ss, 4.428 and 4.454 ns at ff.
       With the layout's delays the rate-switch run passes at ff (``clk_core_out`` 4.430 and
       4.459 ns) and stops at ss on the high pulse of ``clk_cfg_out`` (4.303 ns) and the low pulse
       of ``clk_smp_out`` (4.383 ns). Run 45: the run passes at ss (``clk_core_out`` 4.437 and
       4.452 ns, shortest pulse 4.419 ns on ``clk_smp_out``) and at ff (4.434 and 4.455 ns).
   * - 30
     - The gate stage's load is 68 to 85 fF, not 55 fF, so the gate takes 0.60 to 0.69 ns against
       its 0.57 ns budget, and a clock delay buffer in the gate's place shows as a gate-stage
       violation in the per-stage report.
     - moderate
     - The plan's figures for ``clkbuf_4`` and the gate (0.54 and 0.60 ns) are corrected. The stage
       budgets stay aims: the delay buffers are there to add delay, and the total is judged.
     - The clock script's stage table. Run 43: gate stage 1.066 ns worst (a delay buffer), total
       4.098 ns at ss against 4.16 ns.
   * - 31
     - The east branch's gated clusters cannot take a delay buffer and stay about 0.6 ns early, which
       alone exceeds the skew limit, and the trim's edge rule leaves it 0.39 ns early.
     - moderate
     - The trim after routing lifts the east branch's inverters, the tree step gives its ungated
       clusters delay buffers, and the ECO stage's clock balance resizes first cells at the ends of
       the spread.
     - The clock script after routing. Run 43: skew 0.577 ns at ss and 0.221 ns at ff over all
       16,185 clock pins; the earliest pin is in the rotator, not the east branch.
   * - 32
     - The idle power estimate leaves out the gate copies' clock pins, the trunk inverters and the
       ungated SRAM clock paths, which brings the idle ratio to 12.7 to 17% by hand.
     - moderate
     - None in the design until the measurement shows a miss.
     - ``make idle-power`` on the routed layout. Run 43: 7.1% (14.77 mW against 209.00 mW), 9.05 mW
       of it clock.
   * - 33
     - An SRAM path's first cell half way to its pin can fall in a keep-out, where the legalizer moves
       it back to the keep-out's edge, and a gate copy then drives about 1 mm.
     - moderate
     - Seen in trial 43d, where a delay buffer put there drove 950 um (1.27 ns). The first cell stays
       a clock buffer or gate copy, and the tree step sizes the path to the median arrival.
     - The clock script's SRAM pin list. Run 43: every SRAM pin within the spread above, no SRAM
       pin over its slew limit at the ECO stage (0 pin buffers).
   * - 34
     - The stage table's loads do not fit its own cells: four ``clkinv_16`` inputs and 0.57 mm of wire
       are at least 0.256 pF, not 0.19 pF, and stage 1's wire is given as 2 mm and as 1.68 mm.
     - moderate
     - The table gives run 43's routed figures with the cell sizes after the trim (stage 3 nets
       driving trimmed tap drivers are the light ones).
     - ``runs/clock_tree.rst``, run 43's stage table.
   * - 35
     - A gate copy cannot take size 8 or 16, which the SRAM pin text offered.
     - minor
     - Corrected: a gate copy stays ``sdlclkp_4`` at the tree step. The ECO stage's balance may take
       it to size 2 or 1 where that narrows the spread.
     - The clock script's SRAM pin list.
   * - 36
     - The trim's leaf edge limit of 0.22 ns at ss gives 138 to 140 ps at tt, over the 120 ps aim.
     - minor
     - The aim is stated as 140 ps against the 150 ps limit.
     - Sign-off clocks and ``make clock-slew``. Run 43: 132.1 ps (sign-off), registers 132.03 ps and
       SRAM pins 99.78 ps (our check).
   * - 37
     - Skew is aimed at 0.6 ns at ff, the limit itself.
     - minor
     - Kept: the limit is the specification's, and ff has room (0.221 ns on run 43).
     - The clock script at ff.
   * - 38
     - The input duty cycle section points to a rule "below" that stands above it.
     - minor
     - Corrected to point to the clock switch section.
     - None needed.
