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
     - Early sign-off run in every mode on the placed design (sdc check).
   * - 2
     - An OR gate and a scan mux in series with ``clk_core`` fall about 0.25 ns later than they rise
       at the slow corner, so the low phase at 112.5 MHz is about 4.0 ns, under the 4.4 ns limit.
     - serious
     - Three-input switch with latch-based gates and one combiner of clock inverters and a NAND3, no
       scan mux in series. The input duty cycle is specified.
     - Testbench run ``rate_switch`` on RTL and both netlists (passes, 4.444 ns); clock script at the
       slow and fast corners on the routed layout (run 23, switch kept at the clock pins): the low
       pulse is 4.457 ns slow and 4.447 ns fast from a 50% input clock (passes; it was 4.322 ns
       while placement carried the switch to the east edge).
   * - 3
     - At low rate and 150 Mcps the half-chip step is exactly one sample, and a small upward code-loop
       correction puts a fifth point into a cycle, which slips every slice by half a chip.
     - serious
     - The step is clamped at 0.99609375 sample, and the fifth point of a cycle is not interpolated.
       Its chips are counted in timing, code position and block length but add nothing to the sums.
       This replaced the clamp at 1.0 after the second review (case 1 below).
     - Testbench runs ``lr_rate`` and ``closed_loop`` (150 Mcps plus 25 ppm); model case ``fifth``;
       RTL assertion on the clamp.
   * - 4
     - ``rst_n`` clearing the clock switch forces a gate without the handshake or stops every clock,
       so no SLVERR can be given and the AXI master loses its clock.
     - serious
     - The switch and the ``clk_cfg`` toggle are reset only at power-on, when both resets are low,
       and follow ``rate_sel`` through either reset alone.
     - Testbench run ``resets`` (each reset alone in mid-traffic, with accesses during and right
       after it, and the pulse check).
   * - 5
     - ``clk_hr`` and ``clk_lr`` were left undefined in ``shift``, so the switch's synchronizers are
       unclocked there.
     - serious
     - Both are defined in the ``shift`` constraints at their periods, asynchronous to ``clk_scan``.
     - Early sign-off run in ``shift`` (constrained and sdc checks).
   * - 6
     - Energies from a fixed top 16 bits of the 28-bit sums read 0 for E and L at 256-chip blocks.
     - serious
     - The 16 bits are taken at a configured shift, the same for all six sums, with saturation.
     - Model and testbench case ``track256``.
   * - 7
     - The insertion-delay budget left out the 2.9 mm reach to the east macros and kept the scan mux
       in series, about 4.9 ns with derate against 4.5 ns.
     - serious
     - Budget re-derived to 4.14 ns with derate. No scan mux in series. Unit gates sit at their units
       on one balanced trunk.
     - Clock script before and after the clock tree. Before it the switch drives the whole root
       alone and nothing is judged; after it the insertion delay is 5.45 ns (``hr``, slow, run 23),
       over the limit (open). The same tree scripts gave 4.39 ns on the placement of run 22.
   * - 8
     - Asynchronously asserted resets cleared configuration flops at any time relative to
       ``clk_core`` while every path from them is timed as synchronous.
     - moderate
     - Each reset is asserted and released through its own synchronizer. Gate enables are registered
       in ``clk_core``. The fate of a symbol frame in flight is specified.
     - Testbench run ``resets``, and the gate-level runs from random start states.
   * - 9
     - Only two throughput figures were held by goals, so a low rate at 1.5 chips a cycle would pass.
     - moderate
     - A third goal holds ``bench_lr_chips_per_cycle`` at 2.0, measured with the loop gains at zero.
     - Testbench run ``lr_rate``.
   * - 10
     - A Costas discriminator normalized by an energy has a gain that goes as 1/A, so a 20 dB drop in
       signal makes the loop ten times faster.
     - moderate
     - It is normalized by the leading one of the larger of the prompt's I and Q, an amplitude.
     - Model and testbench case ``track256`` at two signal levels 20 dB apart.
   * - 11
     - The size ceiling of 180,000 cells would let a netlist of 270,000 cells pass.
     - moderate
     - No change. The ceiling allows for synthesis settings, and ``NUM_SLICES`` is set after the first
       synthesis to come nearest 90,000 cells.
     - Cell count in the run table at every synthesis.
   * - 12
     - Five fractional bits of chip timing could be read as the whole resolution.
     - minor
     - 24 further fraction bits below the 5 phase bits (29 in all).
     - Model case ``lr_doppler`` at a rate that is not a simple fraction.
   * - 13
     - A block that ends on the last on-time point of a cycle has its late point in the next cycle.
     - minor
     - Superseded by the chip assembly of the second review (case 6): a chip enters the slices only
       when its late point has arrived, so all three arms dump together.
     - Model case ``slow_chip`` with block ends on every slot; latency assertion.
   * - 14
     - A 96-chip window could underflow at the code wrap with a one-chip last word and a slice at
       offset 63.
     - minor
     - A 128-chip window refilled one word a read at its fill level, so a short last word is a short
       insert followed directly by word 0.
     - Model case ``code_wrap`` (length 1,025, a slice at offset 63); window assertion.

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
     - Testbench run ``closed_loop`` (case ``lr_doppler``) and model case ``fifth``.
   * - 2
     - The converter had no copy of ``clk_core``, so the sample port timed against the mean clock
       arrival signs off while in silicon the converter launches from the source clock.
     - serious
     - ``clk_core`` is also forwarded on the west edge (``clk_smp_out``), balanced with the sample
       registers, and the converter launches its samples from it.
     - Clock script: ``clk_smp_out`` against the mean arrival at the sample registers, -0.178 ns at
       the slow corner and -0.108 ns at the fast one, within 0.6 ns (run 23; passes).
   * - 3
     - Nothing set or moved the local code phase, so most code phases could not be acquired, and an
       enable kept the old window.
     - serious
     - ``CODE_PHASE`` gives the start chip. Every start and every ``CODE_RESTART`` empties the window,
       reloads it from that phase and restarts the block.
     - Testbench run ``deint`` (code phase and restart).
   * - 4
     - With both reset pins low the ``clk_cfg`` toggle and the switch are held, so the reset
       synchronizers see no clock and may come up released from a random power-up state.
     - serious
     - While both pins are low the reset synchronizers are cleared asynchronously. They release only
       through edges of their own clocks.
     - Testbench run ``resets`` (both together), run from random start states at gate level.
   * - 5
     - The deinterleaver could not find the start of a transmitted frame.
     - serious
     - ``SYM_SYNC`` with ``SYM_SKIP`` discards a given number of symbols and then starts a frame at
       position 0. No frame is written before the first such command.
     - Testbench run ``deint``.
   * - 6
     - Below 56 Mcps, or with gaps in ``smp_valid``, the late point of a block's last chip comes
       several cycles after its prompt point, so a late arm that dumps one cycle later misses it.
     - serious
     - The interpolator holds each chip's early and prompt points until its late point arrives, then
       enters the chip into all three arms together. The 20-cycle count starts at that entry.
     - Model case ``slow_chip`` (30 Mcps, block ends on every slot) and the latency assertion.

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
       250 ns.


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
     - Sign-off slack in ``hr``, ``lr`` and ``shift`` at ss, tt and ff (``signoff.rst``).
   * - 2
     - A copy of the configuration gate that the constraints do not know would clock its registers on
       ``clk_core`` in the timer, every cycle instead of every other one.
     - serious
     - ``clocks.sdc`` defines ``clk_cfg`` on the gate and on every copy by their names, which the clock
       tree step gives them.
     - Clock script (``clk_cfg_out`` against all its registers); sign-off's sdc and exceptions checks.
   * - 3
     - A copy without the test enable would keep its registers out of the scan shift.
     - serious
     - Each copy takes all input pins of its gate, ``SCE`` included.
     - Scan shift on the routed netlist (``make scan-shift``).
   * - 4
     - Copies of a gate have no partner in the synthesized netlist, so equivalence could be claimed
       for a netlist it did not prove.
     - moderate
     - The layout proof allows copies of clock gates (``cloned_gates: allow``); every other register
       is still paired one to one.
     - ``make equiv`` on the routed netlist.
   * - 5
     - With the keep-outs closed, the registers that drive the SRAM write ports cannot stand beside the
       pins, so those paths grow and the SRAM input wires cross the keep-out.
     - moderate
     - The diodes at the inputs stay, and repair buffers outside the keep-out.
     - Sign-off slack and antenna checks; floorplan checker.
   * - 6
     - Pins only at the strap ends leave the grid fed from two edges, so the centre of the die drops
       most, and a single-edge feed would miss the 3% target.
     - moderate
     - The supply model asks for feeds on both edges, and the plan says so.
     - Sign-off's IR check under the model, and the via current check at the feeds.
