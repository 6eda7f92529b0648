RTL freeze
==========

The RTL is frozen at commit ``da639e8``. No later commit changed ``rtl/`` until the changes listed
under Changes after freeze, the first of which went into run 34 and the others into run 43. The
freeze was called for by the sign-off run of run 17, whose worst setup path carried a slice energy
into the configuration unit's read mux; the loop engine now answers those reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Synthesized cells
     - 90,448 (14 slices), 16,084 of them registers
     - ``build/synth/units.rpt``
   * - Synthesized standard-cell area
     - 860,883 um2
     - ``build/synth/units.rpt``
   * - Macros
     - 12, 3,089,401 um2, 5,247,217 um2 with their 75 um keep-outs
     - ``build/flow_work/floorplan.mk``
   * - Core
     - 2,969.76 x 2,284.80 um (6.785 mm2), aspect 1.30
     - ``scripts/floorplan_numbers.py``
   * - Die
     - 2,990.00 x 2,306.56 um (6.897 mm2)
     - ``scripts/floorplan_numbers.py``

The core follows from 56% starting utilization and the 1.3:1 aspect: the synthesized cell area
over 56%, plus the sum of the macros with their keep-outs, rounded up to whole sites and rows
(``scripts/floorplan_numbers.py``, which reports 55.97%). Measured over the union of the keep-outs in
the core, which overlap across the macro channels, the floorplan checker read 40.3% at freeze, and
that row was open in ``signoff/pending``. Run 33 closed it. The checker now holds utilization to the
specification's definition, which counts each macro with its own keep-out (Crewel-DSR
specification, section Floorplan), and shows the 40.3% over the union as a figure only. On run 33 it
passed all six checks (Whole sign-off run, section Run 33).

From here on an RTL change needs a reason from a report, a review or a failing test, named in its
commit message.

Changes after freeze
--------------------

Each change below keeps the cycle behaviour at every port, so the bit-true model, its cases and the
testbench are unchanged. The timing changes follow the setup census at placement of run 42 (slow
corner, ideal clocks, ``hr``), which counted 47 endpoints under +0.45 ns. Their record is RTL
timing fixes, in the run records.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Change
     - Reason
     - Commits
   * - The loop engine's read word registered on ``clk_cfg`` at the spine
     - the 1.9 mm energy read path, 0.95 ns short in run 29b with the tree's skew removed
     - ``ea7330f``
   * - Block counter: the next ``code_ready`` registered in the chip assembler (``window_ready``)
     - 17 endpoints from the run control's restart register to ``block_total``, one at -0.002 ns
     - ``1d30087``
   * - Slice arms: negated chips added as ones' complement with the +1 as a carry, slot 1's carry
       held apart after a dump on slot 0
     - 9 endpoints in slice 13's arm sums, worst +0.255 ns
     - ``68c94b8``, ``f3bcbc5``
   * - Interpolator: point decisions compare timing with the complement of the step multiples
     - 17 endpoints in the timing accumulator, worst +0.268 ns
     - ``8d7c919``, ``997dea5``
   * - Core reset: a registered copy for each region (``dsr_reset_copy``)
     - 4 recovery endpoints from the reset synchronizer across the die, worst +0.410 ns
     - ``ec5ab12``
   * - Code window: the word mask applied at capture
     - 28 endpoints of the window insert, worst +0.205 ns, in our placement of ``ec5ab12``
     - ``2193cbd``

The core reset copies release the core one ``clk_core`` edge later than before after ``rst_n``
rises. ``rst_n`` is asynchronous and no port contract counts those edges.
