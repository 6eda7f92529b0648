Spare cells
===========

A fix to the logic after tape-out should need new metal masks only, not new base layers. For that the
routed layout carries spare cells: gates and flops in the base layers with every input tied to a
constant and every output open, grouped in clusters over each unit. A later change cuts a spare's tie,
wires its pins to the nets of the fix in metal and vias, and leaves every transistor where it was.
The spares are added to release 1.2's routed layout by a step of their own, so that no cell of that
layout moves and its closure holds.

Mix
---

The mix follows the changes that this RTL is most likely to need: a register bit with its enable and
reset, an address or field decode term, a mux or an inversion on a data or control bit, an equality
bit and a counter bit. The slices, the rotator and the interpolator are wide datapaths whose fixes are
mostly a gated or inverted bit, so their clusters are smaller than those of the control units (the
configuration registers, run control, loop engine, code window, reorder buffer and clock unit).

.. list-table::
   :header-rows: 1

   * - Cell
     - Datapath cluster
     - Control cluster
     - Use
   * - ``dfrtp_2``
     - 1
     - 3
     - register bit with reset (a plain bit with ``RESET_B`` tied high, an enabled bit with a spare mux)
   * - ``dfxtp_2``
     - 1
     -
     - datapath register bit without reset
   * - ``dfstp_2``
     -
     - 1
     - register bit that resets to one (configuration defaults)
   * - ``inv_2``
     - 2
     - 2
     - inversion of a data or control bit, polarity of an enable
   * - ``nand2_2``, ``nor2_2``
     - 1 each
     - 2 each
     - gating, decode terms, counter carry
   * - ``nand3_2``
     -
     - 1
     - three-input decode term
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - 1 each
     - enable and set-reset terms, hold muxes
   * - ``a22oi_2``
     -
     - 1
     - two-way select of a field bit
   * - ``xor2_2``, ``xnor2_2``
     - 1 each
     - 1 each
     - equality bit, counter bit, parity
   * - ``mux2_2``
     - 1
     - 2
     - data select, register enable
   * - ``buf_4``
     - 1
     - 1
     - repeater for a long ECO wire or a new load
   * - ``conb_1`` (tie)
     - 2
     - 2
     - ties of the cluster's inputs

The flops are the plain kinds that synthesis maps every register to before the scan swap. The spares
stay off the scan chains, so the scan mux of ``sdfrtp`` would be dead area, and its 26 sites do not
fit where we need it. Taps stand every 30 sites in every row, so a flop needs a free run of 17 to 21
sites, and the north slice field has only 7 to 36 runs of 21 sites in each slice's region (13 to 17%
free) against 0 to 26 runs of 25 sites.

Drive strength is chosen for an ECO wire of about 150 um at ss. Taking 0.2 fF/um on met2 and met3
and two gate loads, that is 40 fF. Into 40 fF at ss (input edge 0.3 ns), every chosen cell gives an
output edge of 0.84 ns or less (``a22oi_2``, ``xnor2_2`` and ``a21oi_2`` are the slowest), against the
1.5 ns limit of the constraints. The ``_1`` versions of the NOR, AOI, OAI and XOR types give 1.17 to
1.43 ns, too near the limit for a wire whose length we do not know yet.

Count and split
---------------

Every register of a unit must have a spare flop within 150 um, counted in x plus y, since an ECO wire
is routed that way. The clusters of each unit are chosen until that holds with a plan radius of
135 um, and until the unit holds a least share of spare cells, 1.0% of its own cells for a datapath
unit and 5% for a control unit. Coverage sets the count in the slices and the reorder buffer (whose
registers stand at all four SRAM groups), the share sets it in the configuration registers, loop
engine and code window.

The clusters of each unit in the step's plan, counted on release 1.2's layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clusters
     - Spare cells with ties
   * - Slices (14)
     - 3,849 to 3,948 each
     - 689 each
     - 4 or 5 each, 61 in all
     - 854
   * - Interpolator
     - 16,098
     - 2,753
     - 14
     - 196
   * - Rotator
     - 7,036
     - 1,297
     - 10
     - 140
   * - Loop engine
     - 5,471
     - 979
     - 15
     - 315
   * - Code window
     - 2,406
     - 267
     - 7
     - 147
   * - Configuration registers
     - 1,826
     - 496
     - 7
     - 147
   * - Reorder buffer
     - 1,528
     - 683
     - 13
     - 273
   * - Run control
     - 58
     - 33
     - 1
     - 21
   * - Clock unit
     - 28
     - 15
     - 1
     - 21

That is 129 clusters, 1,856 spare cells and 258 tie cells, 1.99% of the 106,247 placed cells and
23,131 um2 of cell area (1.5% of the placeable area outside the macro keep-outs).

Places
------

``scripts/spare_plan.py`` reads the start layout's DEF and places each cluster in free sites only. It
takes the slices first, since their regions have the fewest free runs, and for each unit picks the
free run that takes a flop and brings the most uncovered registers within reach. The cluster's
smallest flop goes into that run, and its other cells into the nearest free sites within 100 um.
Gates are kept out of runs long enough for a flop while other room is near, so that later clusters
still find flop sites. No spare is placed in a macro keep-out, and none within 8 um of a cell of the
clock trunk, a unit gate or its tap copies, the forwarded clock cells or an SRAM clock leaf. A tie
cell keeps one free site on either side, as every ``conb_1`` of the layout does (npc.2). The plan
script stops with an error if any register is left beyond 150 um.

``make spare-distance`` measures the result on the final layout: for each unit, the worst and mean
distance from its registers to the nearest spare flop and to the nearest spare gate of each type. It
fails on a register beyond 150 um (``tests/cases/spares_far.def`` is its bad case), and the floorplan
checker's final run fails on a spare in a keep-out (``tests/cases/spare_in_keepout.def``).

Hook-up
-------

Each cluster has two ``conb_1`` tie cells, one beside its first flop and one beside its farthest
cell, and every input of every spare is tied low through the nearer of them. Outputs are left open.
A flop's ``CLK`` is tied low with the rest, so it adds no load to the clock tree and never toggles,
and ``RESET_B`` (``SET_B``) tied low holds it in reset, so its output is a known constant in every
simulation. The spares have no scan pins and are on no chain. Every spare is named
``spare_UNIT_CLUSTER_TYPE_N`` and every tie cell ``spare_UNIT_CLUSTER_tie_N``, and the tie nets
``spare_UNIT_CLUSTER_low_N``.

To the timer a spare flop is a register that no clock reaches. OpenSTA reports its ``CLK`` pin as
unclocked whether or not a case analysis or a disabled arc holds it (tried on the final layout), and a
constant register changes no path, so the constraints set neither and say why in the clocks file.
Sign-off's constraint, structure and equivalence checks take the spares as they are, with no entry.
The route check of the flow leaves out a spare flop's ``CLK`` only where a ``conb_1`` drives its net
from ``LO``, and on a copy of the layout with one spare clock pin moved to a net of its own it failed
with that pin (``runs/spares.rst``).
