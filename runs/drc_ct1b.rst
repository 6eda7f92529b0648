Merged contacts at SET_B (ct.1_b)
=================================

Run 23 failed the kit's rule ct.1_b (mcon at most 0.17 um long) on two contact shapes of 0.295 um,
each inside a set-type scan flop, while the router's own check read 0 violations. The layout was
built again from the same commit for this study, and the kit's deck, run on a 20 um window round
each flop of that GDS, put the markers at the same places::

    ct.1_b: edge: (1191.6,96.475;1191.895,96.475)       u_cfg.offset_q[7][4]          sdfstp_2, FS
    ct.1_b: edge: (558.64,1018.895;558.935,1018.895)    u_interp.step_multiple[119]   sdfstp_1, N

The same flow on 4 threads in place of 8 gave the same placement, instance for instance, and the same
two merged contacts, so the fault does not come and go between runs.

Cause
-----

The cell layouts are not at fault. Every layer of ``sdfstp_1``, ``sdfstp_2`` and ``sdfstp_4`` is the
same in the flow's cell GDS and in the kit's, and the kit's deck gives no marker on any of them alone,
from either copy (nor on ``dfstp_2``, ``sdfxtp_1``, ``sdfrtp_1``, ``a2111oi_0`` and
``clkdlybuf4s15_1``). The two copies differ only on poly, licon, npc or pin shapes of six other
cells, and on no mcon anywhere.

The fault is in the cell LEF that the flow's platform gives the router. ``SET_B`` of the sdfstp flops
has three ports: an li1 strip at x 6.64 to 7.065 um, a second li1 strip with its contact, and the met1
strap that joins them. The cell layout has a contact at (6.64, 1.445) to (6.81, 1.615) um under the
first strip, but the LEF lists it neither in the port nor in the obstructions. The router saw a bare
li1 pin, dropped its own ``L1M1_PR`` via 0.125 um to the right of the hidden contact, and the two cuts
overlapped. The router's cuts are exactly there, on two nets of the reset tree::

    net8039   NEW li1 ( 1191810 96390 ) L1M1_PR    cut 1191.725 to 1191.895, cell's 1191.600 to 1191.770
    net8026   NEW li1 ( 558850 1018810 ) L1M1_PR   cut  558.765 to  558.935, cell's  558.640 to  558.810

The kit's own LEF gives ``SET_B`` on met1 only, so it would not invite the via. Comparing the flow's
LEF with its GDS found 23 such unlisted contacts in 22 cells, 18 of them inside an li1 pin (``SET_B``
of the sdfstp and sdfsbp flops, ``RESET_B`` of the dfrtp, dfrbp, sdfrtp and sdfrbp flops, ``CLK`` of
``dlclkp_2``). In the reset flops a listed contact sits 0.19 um beside the hidden one, so a legal
router cut in that strip can only fall on the hidden contact itself. The set flops and ``dlclkp_2``
have no such neighbour, and of them this design uses only the sdfstp flops. On the rebuilt layout 2
of the 136 sdfstp flops had a router cut in that first strip, both at +0.125 um, and no other router
cut came within 0.19 um of a hidden contact.

Fix
---

``scripts/cell_lef.py`` writes a run-time copy of the platform's cell LEF into ``build/views``, with
each contact that the streamed cell GDS draws and the LEF lacks added to the cell's obstructions.
``flow/config.mk`` points ``SC_LEF`` at that copy, with ``override`` because the platform sets
``SC_LEF`` after the design's settings are read. The Makefile writes the copy before the floorplan
and counts it among the floorplan's inputs. The cell GDS, the placement and the router's settings are
not changed.

We first added the contacts to the pin ports whose li1 holds them. That also cleared ct.1_b on the
whole die, but the first global placement already parted from run 23's by its 40th iteration. Only
934 of 90,633 instances kept their place, the clock tree came out different, and the flow's own
setup slack fell from +0.429 to -0.213 ns (3 endpoints). As obstructions the contacts leave the placement
exactly as it was, through the clock tree and global routing. Only the router's access points
change (225,106 in place of 225,712), and with them the detailed routes and the post-route repair,
after which 961 instances differ in place or size. The flow's setup slack stays positive.

Results
-------

Each layout was built from the floorplan on 4 threads, on the same netlist, in 8 to 9 minutes and
4.7 GB at most. The windows hold every instance that touches a 20 um square round the flop, with the
top-level wires clipped to it, and markers on the clipped wires at the window's edge are not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt run 23
     - Contacts in the ports
     - Contacts as obstructions
   * - instances placed as in run 23
     - 90,633 of 90,633
     - 934
     - 89,672 (all through global routing)
   * - sdfstp flops with a router cut in the first SET_B strip
     - 2 of 136
     - 0 of 136
     - 0 of 136
   * - router cuts within 0.19 um of a contact the old LEF hides
     - 2
     - 0
     - 0
   * - ct.1_b markers in the two windows
     - 2 and 2
     - 0 and 0
     - 0 and 0
   * - router's violations after detailed routing
     - 0
     - 0
     - 0
   * - flow setup slack, ``hr`` (ns)
     - +0.429
     - -0.213
     - +0.346
   * - flow hold slack (ns)
     - +0.132
     - +0.134
     - +0.133
   * - sign-off drc on the whole GDS, markers
     - 4, rule ct.1_b (run 23, 2,281 s)
     - 0 of 236 rules (1,822 s)
     - 0 of 236 rules (1,734 s)

With the obstructions the router reaches ``SET_B`` of both flops on the met1 strap (``M1M2_PR`` at
(1191.63, 96.39) and (558.67, 1018.81) um) instead of through the li1 strip.

Open
----

Sign-off's drc on the layout with the obstructions reads::

    FAIL  drc          3 of 4 items passed, 1734 s
            fail pending/rule/ct.1_b: nothing fails under the pending row crewel_dsr:drc:rule/ct.1_b: remove the row

The deck passes with no marker, and the GDS holds to the database (wires and cells). The check
failed only on the pending row for ct.1_b, which had to go with the fix. The row left the list with
run 33, and the GDS rules of runs 31 and 33, which carry the fix, found no ct.1_b mark (Whole
sign-off run, sections Run 33 and Misses of run 33). The check took 29 minutes on 4 threads and at
most 9.1 GB for all its processes together.

Left unchecked: only drc was run on the new layouts. LVS, timing at sign-off's corners, antenna and
the other checks were not run on them, and the flow's figures above are its own extraction at the
slow corner in ``hr``. Runs 31 and 33, which carry the fix, went through the whole sign-off (Whole
sign-off run, section Run 33). The flow's copy of the cell GDS still differs from the kit's on poly
and licon of six cells, which by the sign-off command's notes breaks Magic's licon.8a if its full
rules are turned on.
