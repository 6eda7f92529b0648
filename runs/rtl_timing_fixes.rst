RTL timing fixes
================

The clock tree of run 42 could only be balanced if no setup path needed the skew it had. The setup
census at placement of run 42 (ss_100C_1v60, ideal clocks, ``hr``) found 47 endpoints under
+0.45 ns, one of them under zero, in four classes. We fixed each class in the RTL and placed the
result again with the flow and settings of run 42.

How the endpoints were counted
------------------------------

A short count script of the same bounds as ``make timing-census`` timed each placed database in
``hr`` and ``lr`` with the slow Liberty, the placement estimates of the flow and ideal clocks, listed
the 200 worst endpoints of each path group and counted those under +0.45 ns by register. It was not
kept, since ``make timing-census`` makes the same count by class. It reproduced the census of run 42
on run 42's ``3_place.odb``. We also synthesized and placed the release RTL (``1d58b3d``) in our
own build at four threads, and it gave the same placement and the same 47 endpoints, so the figures
below compare like with like.

::

    u_interp.u_assembler.block_total[23]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    7.908    7.910   -0.002 (VIOLATED)
    g_slice[8].u_slice.use_q[1]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)    8.933    8.523    0.410 (MET)

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Class
     - Change
     - Commits
   * - Block counter
     - ``code_ready`` came from the restart register in the run control, on the far side of the
       die, through the code unit into the assembler's entry gate and on to ``block_total``. The
       code unit now also gives the next value of ``code_ready``, and the assembler registers it
       as ``window_ready``. The copy is stale only in a start cycle after a stop, and every use in
       the assembler is masked by ``start``. The assertion ``window_ready_copy`` checks this on
       every clock of the bench.
     - ``1d30087``
   * - Slice arm sums
     - A negated chip went through its own increment before the accumulator add. It now enters as
       its ones' complement with the +1 as a carry into the same add. After a dump on slot 0 the
       accumulator takes slot 1 the same way, with its carry held in one register per arm until
       the next add.
     - ``68c94b8``, ``f3bcbc5``
   * - Timing accumulator
     - The point decisions waited for the carry into bit 31 of each position add. They are now
       compares of ``timing`` with the complement of the step multiples, beside the adds.
     - ``8d7c919``, ``997dea5``
   * - Core reset recovery
     - Each region takes its reset from its own register on the ungated ``clk_core``
       (``dsr_reset_copy``): every slice, the run control (which also gives the configuration its
       view of the core reset), the rotator, the interpolator, the code unit, the loop engine and
       the reorder buffer, 20 copies in all. A copy is cleared with the synchronized reset and
       releases one edge after it, so all regions release on the same edge. ``test_mode`` still
       hands the reset to the pin.
     - ``ec5ab12``
   * - Code window insert
     - This class appeared in our placement of ``ec5ab12`` (28 endpoints, worst +0.205 ns, against
       +0.762 ns in run 42): the mask of a word's last chip was decoded in front of the 128-bit
       insert shift. The word is now masked as it is captured from the macros, a path with
       1.6 ns to spare.
     - ``2193cbd``

The first forms of the arm and accumulator changes (``68c94b8``, ``8d7c919``) grew the cell area
by 8,238 um2. The core is sized from the cell area at 56% utilization, and that would have widened
the die to 6,913,245 um2, past the specification's 6,900,000 um2. With the core height at
2,287.52 um, the die stays within the limit while the synthesized cell area is at most about
862,930 um2 (core width 2,967.46 um). Both changes were therefore reworked in the next commit.

Results
-------

Endpoints under +0.45 ns in ``hr`` at placement with ideal clocks. The release row is run 42 (and
our placement of ``1d58b3d``, which is identical); the other two are our placements of the named
commits. The worst slack of a class that has no endpoint under the margin comes from the timer
directly.

.. list-table::
   :header-rows: 1

   * - Class
     - Release (run 42)
     - ``ec5ab12``
     - ``2193cbd``
   * - Block counter
     - 17, worst -0.002 ns
     - 0
     - 0 (worst +1.350 ns)
   * - Timing accumulator
     - 17, worst +0.268 ns
     - 14, worst +0.261 ns
     - 2, worst +0.442 ns
   * - Slice arm sums
     - 9 (slice 13), worst +0.255 ns
     - 3, worst +0.369 ns
     - 6 (slices 4 and 12), worst +0.303 ns
   * - Core reset recovery
     - 4, worst +0.410 ns
     - 0
     - 0 (worst +0.697 ns, at slice 8's copy)
   * - Code unit (window insert, fill levels)
     - 0 (window worst +0.762 ns)
     - 32, worst +0.205 ns
     - 1 (``u_code.count``), window worst +0.700 ns
   * - Slice energy products and dump chain
     - 0
     - 8, worst +0.313 ns
     - 6, worst +0.383 ns
   * - Other interpolator registers (step, pending point)
     - 0
     - 2, worst +0.438 ns
     - 5, worst +0.381 ns
   * - Rotator, loop engine, reorder, scan output
     - 0
     - 10, worst +0.364 ns
     - 1, worst +0.448 ns
   * - **All**
     - **47, worst -0.002 ns**
     - **69, worst +0.205 ns**
     - **21, worst +0.303 ns**

A second synthesis and placement of ``2193cbd`` from its committed files gave the same 21
endpoints. ``lr`` has no endpoint under the margin in any of the three (worst +0.811, +2.433 and +1.612 ns).
The synthesized design of ``2193cbd`` has 91,681 cells and 862,360 um2 (release 90,579 cells and
862,183 um2), and the floorplan gives a core of 2,967.46 x 2,287.52 um and a die of 6,899,436 um2.

The aim of no endpoint under +0.45 ns is not met. The fixed classes are gone, but the placement
moves with every netlist change, and paths that had margin in run 42 now stand between +0.30 and
+0.45 ns. The timing accumulator is a one-cycle recurrence: the next ``timing`` is selected by
decisions on the current one, so the compare and the select stay in one cycle, and registering a
carry would change the decisions. Its count fell to 2 in the last placement, but we read that as
placement more than as the change, since the earlier placement still had 14. A two-candidate form
(a step gives either floor(4/s) or floor(4/s)+1 points a cycle) would shorten it, but needs an exact
path for the cycle after a step change and was not tried.

After the clock tree
--------------------

We also built the clock tree on our placement of ``2193cbd`` with the flow of run 42 and counted
with the clocks propagated (the same count script on ``4_cts.odb``). The census of run 42 gave 9
endpoints after the tree with ideal clocks; our count on run 42's ``4_cts.odb`` with propagated clocks
reads 13. The clocks differ between the two counts, and we did not trace the endpoints one by one.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 42
     - ``2193cbd``
   * - Slice energy products
     - 1, worst +0.426 ns
     - 22, worst +0.270 ns
   * - Slice arm sums and dump chain
     - 9, worst +0.291 ns
     - 8, worst +0.353 ns
   * - Rotator, loop engine, reorder, interpolator
     - 3, worst +0.382 ns
     - 5, worst +0.348 ns
   * - **All**
     - **13, worst +0.291 ns**
     - **35, worst +0.270 ns**

None of the fixed classes is back after the tree, but the energy products (the byte products of the
scaled dump values, two 8-bit multiplies and an add in one cycle) now set the count. They were not
changed, and a fix that adds registers would widen the die.

A trial that is not taken
-------------------------

With the assembler driving zero in every slot that is not in use, the slices can add the bus
without a use gate, and the synthesized area fell by 11,775 um2 to 850,584 um2. The core is sized
from that area, so the die shrank to 2,985.40 x 2,303.84 um, the macros and pins moved, and the
placement read 184 endpoints under +0.45 ns, two under zero (``u_code.count`` at -0.089 ns and a
recovery check into ``u_clocks.cfg_phase`` at -0.044 ns). A smaller netlist cannot be judged apart
from the floorplan it brings, so the change was dropped.

Checks on ``2193cbd``
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench, all ten runs of the bench list in the simulator, and the eleven coverage runs
     - pass; every run gives the same counts of checks and monitor samples as the release RTL
       in the same coverage build (for example ``resets`` 1,910 checks and 93,279 samples)
   * - Sign-off design, bench and mutant checks (with ``d23da5a``, which adds the reset copy to
       the design's file list)
     - design 14 of 14, bench 15 of 15, mutants 86.7% (26 of 30) and 90% in control (18 of 20);
       lock not applicable (no lock file to compare); chips per cycle 1.3333 and 2.0, symbol words
       per cycle 1.0, shortest pulse 4.444 ns
   * - Coverage over the eleven runs with ``large_frame``
     - 99.7% of lines, 97.6% of branches (target 90%); the release RTL reads 99.7% and 97.9% in
       the same build
   * - Four-state check on the RTL and on the synthesized netlist
     - pass for each, no control output unknown after reset
   * - Equivalence to the RTL of the synthesized and of the placed netlist
     - 11 of 11 proved for each, the reset copies kept (20 registers in the placed netlist)

None of the changes touches the pipeline from a block end to ``corr_load``, so the loop update
latency stays at 19 cycles, and its assertion (at most 20) holds in every run. The bench
does not reach the test-mode side of the reset copies, the same case as the synchronizer's own
bypass, which the coverage figures exclude. We added no exclusion for the copies, so the figures
count it as a miss, and it is the only branch missed that the release RTL does not miss.

The core leaves reset three ``clk_core`` edges after ``rst_n`` rises instead of two, since the
copies release one edge after the synchronizer. It still enters reset two edges after ``rst_n``
falls. ``rst_n`` is asynchronous to ``clk_core`` and no port contract or bench check counts those
edges. The integration notes then described release 1.0. Since run 43, the layout of the fixed RTL,
they say that the core leaves reset one edge later than in release 1.0 (Integration, section
Clocks).

Not run
-------

- Routing and sign-off of the fixed RTL, and the clock script's trim after routing.
- Gate-level runs and scan shift.
- The energy products and the dump chain were not changed, and they are the largest class left
  at placement and after the tree.
- The interpolator's clock-gate enable as one register copy per region of taps was not done. The
  gate copies are made in layout by the clock script, one per cluster and all on the enable net
  of the one gate in the RTL, so enable copies in the RTL would also need that script to connect
  each cluster's gate to its own copy. No gate enable is under +0.45 ns with ideal clocks, and
  about 570 um2 of cell area is left before the die passes the specification's limit.

Run 43 then routed the fixed RTL with the trim after routing and ran the whole sign-off, the
gate-level runs and scan shift (Whole sign-off run, section Run 43 of release 1.1). The energy
products were still not changed, and they are the largest class left there (Setup census with ideal
clocks (run 42), section After the RTL fixes (run 43)).
