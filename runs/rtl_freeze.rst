RTL freeze
==========

The RTL is frozen at commit ``da639e8``, the last commit that changed ``rtl/``. It was called for by
the sign-off run of run 17, whose worst setup path carried a slice energy into the configuration
unit's read mux; the loop engine now answers those reads.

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
the core, which overlap across the macro channels, the floorplan checker reads 40.3%; that row stays
open in ``signoff/pending``.

From here on an RTL change needs a reason from a report, a review or a failing test, named in its
commit message.
