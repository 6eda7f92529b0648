Power grid under the chip's supply
==================================

The chip feeds the block only at the west and east ends of the met5 straps, from a ring round it
(Crewel-DSR specification, Power grid and supply). Up to run 23 the grid step made every strap a
block pin, whole, so sign-off's IR check fed each strap along its length and read 0.08% (1.49 mV).
From run 31 ``flow/power_pins.tcl`` leaves one met5 box at each strap end, and the check read 1.25%
(22.5 mV). Fed from the west ends alone, run 23's layout dropped 3.13%, so both edges must be fed.

Vias at the SRAM rings and pins on the die edge
-----------------------------------------------

Two items were open on run 33. In the ir check's currents (run 31, on the same grid), 13 VDD and
12 VSS via4 cuts read more than the technology LEF's 2.49 mA a cut, every one where a strap crosses
an SRAM ring. The supply pins stood 10.12 um inside the die, where the straps ended at the core.

The ring's vertical met4 bars are 1.74 um wide, so a 1.6 um strap crossing one leaves room for a
single cut. The solver draws each macro's current from one node on each bar, at the macro's
mid-height, and the cut on the strap nearest that node takes most of it. On the east bar of
``u_reorder.g_ram[3]`` the node at y 2008.91 um draws 11.2 mA, and the cut on the strap 1.2 um
above it carried 5.19 mA::

    note  VDD all vias: 13 of 1425 over 2.49 mA a cut; worst 5.194 mA a cut at (2898.81, 2010.08)
    note  VSS all vias: 12 of 1416 over 2.49 mA a cut; worst 4.105 mA a cut at (2902.21, 296.48)

We widened the met5 straps to 4.8 um, which fits three cuts at every ring crossing, and drew them
through the core margin to the die edge with ``-extend_to_boundary``. The pin boxes follow the
straps, 4.8 x 4.8 um on the die edge, and ``flow/power_pins.tcl`` now stops with FLW-0951 if a
strap ends short of the die edge (seen on the old grid, "VDD strap at y 50.88 um stops short of the
die edge"). ``scripts/via_current.py`` now judges every via4, not only those next to the feeds.
It also had to find the vias where a stripe ends part-way across a wide strap, which sit off the
strap's centre line.

Strap position and timing
-------------------------

The grid is made before placement, and every change to it moved the placement and the flow's timing
with it. We tried six grids, each a whole flow from the floorplan:

.. list-table::
   :header-rows: 1

   * - Trial
     - met5 straps
     - Flow's worst setup / hold (ns)
   * - 1
     - 4.8 um, offset 13.6 um, centres 0.68 um off the midway point
     - -1.027 / +0.110 at the final report
   * - 2
     - 1.6 um to the die edge
     - -0.39 / -0.27 after routing, stopped in the repair
   * - 3
     - 4.8 um, offset 12.92 um
     - -5.59 after routing, stopped
   * - 4
     - 4.8 um, offset 16.32 um
     - -2.449 / +0.117 at the final report
   * - 5
     - 4.8 um, offset 9.52 um
     - -4.93 at global routing, stopped
   * - 6
     - 4.8 um, offset 26.52 um
     - +0.108 / +0.120 at the final report

A strap centred near a met5 track blocks three tracks, and one centred midway between two tracks
blocks two, as the 1.6 um straps did. On trial 2's placement, with only the grid replaced, global
routing read setup -0.167 ns (TNS -0.85 ns) with the 1.6 um straps, -0.410 ns (-4.68 ns) with trial
1's straps and -0.193 ns (-0.99 ns) with straps midway between tracks. The midway straps therefore
cost little by themselves, and the spread in the table comes from the placement. Trials 3 to 6 all
have midway straps, and we kept trial 6, the first whose global routing read no worse than run 33's
(+0.105 ns against -0.165 ns). Its grid step gives no "No via inserted" warning (PDN-0110), where
run 33's gave five. Fewer, wider straps (6.4 um every 108.8 um) were also tried on trial 2's
placement, but the grid step cut three of them short at the macros, so they were dropped.

Results
-------

Trial 6 was built in this work tree's build folder and was not the layout of record. Its grid went
into the flow with run 40, and runs 42 and 43, the layouts of releases 1.0 and 1.1, carry it (Whole
sign-off run). The flow's figures come from its route check, and the others from
``signoff run --only ir,drc,lvs`` and ``scripts/via_current.py`` on its ir output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33 (run 31 for sign-off)
     - Trial 6
   * - met5 straps
     - 1.6 um, to the core edge
     - 4.8 um, to the die edge
   * - Supply pins
     - 1.6 x 1.6 um, 10.12 um inside the die
     - 4.8 x 4.8 um, on the die edge
   * - Flow's setup / hold at ss (ns)
     - +0.007 / +0.232
     - +0.108 / +0.416
   * - Flow's setup / hold at ff (ns)
     - +2.679 / +0.077
     - +2.669 / +0.120
   * - Router violations
     - 0
     - 0
   * - Power at tt (mW)
     - 318.9
     - 313.5
   * - IR drop, VDD / VSS
     - 1.250% / 1.252% (22.5 mV)
     - 0.584% / 0.587% (10.5 / 10.6 mV)
   * - Worst feed via, VDD / VSS (mA a cut)
     - 1.37 / 1.34, one cut
     - 0.32 / 0.27, three cuts
   * - Vias over 2.49 mA a cut, VDD / VSS
     - 13 of 1425 / 12 of 1416
     - 0 of 1430 / 0 of 1372
   * - Worst via, VDD / VSS (mA a cut)
     - 5.19 / 4.11, one cut
     - 1.86 / 1.91, three cuts
   * - Sign-off drc / lvs
     - pass / pass (run 33)
     - pass, 0 markers of 236 rules / pass, 11 of 11

With three cuts the via next to a macro's node carries 5.6 to 5.7 mA in all, against 5.2 mA through
one cut before, because the lower via resistance draws more of the current to it. At that current
two cuts would carry about 2.8 mA each, so three is the fewest that pass. The wider straps also
halve the IR drop, since most of the drop lies along the straps.

The three sign-off checks took 675 s (ir), 1005 s (lvs) and 1768 s (drc) at ``-j 4``. After the
comments in ``flow/pdn.tcl`` and ``flow/power_pins.tcl`` were last edited, the flow was run again
from the floorplan, and its final DEF and netlist are identical to those that were checked.

Checks and what was not run
---------------------------

The via script's bad-input case still fails as it should, and a hand-made grid with a 4 mA via away
from the feed fails the new judgement of every via. Only the ir, drc and lvs checks of sign-off and
the flow's own route check were run on trial 6. Sign-off's timing, antenna, routing and equivalence
checks were not, and the views (abstract and timing models) were not rebuilt, so the committed
abstract still had the old pins. Run 42 rebuilt the views from its own layout on this grid, and its
whole sign-off passed, the rebuilt check among them (Whole sign-off run, section Run 42 of release
1.0). The grid's vias to the SRAM rings carry the solver's single-node macro current, so a real
macro, which spreads its current over the ring, puts less through them.
