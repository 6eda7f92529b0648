ECO on the routed layout of run 33
==================================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between routing and the finish stage. It reads
``5_3_fillcell.odb``, the route stage's last database, which keeps the layout before the ECO, and
writes ``5_4_eco.odb``, which then takes the name ``5_route.odb`` that the finish stage reads. Each
round measures every macro input, puts a buffer in front of those whose run on the pin's layer
breaks the antenna rule on the pin's own gate area, and routes the touched nets again. The first
round also buffers ports that meet logic and repairs slew and load. The stage fails if an edit
can't be made, if a touched net stays open, if the router or the flow's antenna check leaves a
violation, or if a macro input is still over the limit after four rounds. It prints one line per
item, such as::

    [INFO FLW-1011] antenna net13249 into u_reorder.g_ram\[5\].u_ram.u_sram/din0[25] on met4: ratio 500.5 before, 32.4 after on eco_macro_in32465 (round 1)
    [INFO FLW-1013] port smp_valid: met remap15944/A (sky130_fd_sc_hd__nand2_1) before, eco_port_in56597 (sky130_fd_sc_hd__buf_4) after

We took run 33's routed database through it. Sign-off of run 33 had failed the antenna check on
``net13249`` and the electrical check on ``smp_valid``, besides a clock trunk net and the clock-pin
slew, which were left alone here for the new clock tree. Run 40's sign-off read no electrical
violation (section Run 40 below), and run 42 closed the clock-pin slew (Clock tree, section
Clock-pin slew (runs 41 and 42)).

Antenna on net13249
-------------------

``net13249`` runs 1.1 mm from the buffer ``max_length13248``, north-west of reorder macro 5, to four
pins of that macro (``din0[1]``, ``din0[9]``, ``din0[17]``, ``din0[25]``), each with its diode. It
carries only 14 um of met4, in four pin stubs and a 4.9 um hop beside the macro's west edge.
Sign-off's report on this build of run 33 reads::

    Pin:   u_reorder.g_ram\[5\].u_ram.u_sram/din0[25] (sky130_sram_2kbyte_1rw1r_32x512_8)
      Layer: via3
        Partial area ratio:    3.33
        Required ratio:   68.60 (Gate area)
      Layer: met4
        Partial area ratio:  424.40
        Required ratio:  400.00 (Side area) (VIOLATED)

Both checks read the same gate area (0.06 um2 per pin, from the run-time LEF of
``scripts/sram_views.py``), and both judge the partial side-area ratio on met4. The cumulative
ratios play no part. The checks differ in what they give each pin:

.. list-table:: net13249 on met4, run 33
   :header-rows: 1

   * - Pin
     - Flow's check
     - Sign-off
   * - ``din0[1]``, ``din0[9]``, ``din0[17]``
     - 121.53 against 4008.32
     - 103.60 against 4008.32
   * - ``din0[25]``
     - 121.53 against 4008.32
     - 424.40 against 400.00

The flow's check shares the net's met4 among all four gates and credits the diodes. Sign-off does so
for three pins, but charges ``din0[25]`` with the met4 of the whole net against that pin's gate
alone, with no diode (400 is the rule without one). At via3 it still credits the four diodes
(68.60). The pin differs from the other three in one place: the router dropped its via3 onto the
pin, 0.12 um inside the macro outline. We checked this with the same checker on a DEF that holds
only this net and its cells. With that via moved 0.6 um south, out of the macro, ``din0[25]`` read
110.2 against 4008.32 like the others. With the met4 hop by the driver put on met3, it read 292.4
against 400, so the far met4 counts too. Other pins have their via3 in the same place and get the
credit, so we don't know what exactly sets it off. The diode in front of the pin does not help,
and neither would a wider margin in the flow's own check.

The ECO therefore judges every macro input without the diode and without the other pins: the
pin's wire on its own layer that reaches it through that layer and those below, over its own gate
area, against 400. It sums shapes where they overlap, so it reads 500.5 where sign-off reads
424.4. A pin over the limit gets a ``buf_2`` placed 6 um in front of it, in the keep-out, and
keeps only its stub. The long run then ends on a cell gate, which both checks read alike, and the
diodes stay on the long net. The keep-out rows of this build were closed by their hard blockages,
so the first placement of these buffers put them up to 1.4 mm away and 136 pins stayed over the
limit. The ECO therefore runs the fill stage's hook, which takes the blockages away, before it
places them. They now stand within 6.2 um of their places.

The router also moves neighbouring nets. In a first version with a single round, it took the met5
jumper off ``net12089`` into reorder macro 4's ``wmask0[0]``, and sign-off read::

    fail nets: 1 nets break an antenna rule: net12089 on met4 at u_reorder.g_ram[4].u_ram.u_sram/wmask0[0] (ratio 2938.80, at most 400.00)

So each round measures all macro inputs again. On run 33 the rounds found 261, 11, 2 and 0 pins of
584 over the limit, 274 buffers on 168 nets. Before the ECO the buffered pins read 404.5 to 25,529
(median 1,207), and after it 24.0 to 261.9 (median 54.7).

smp_valid
---------

The flow buffers ports in global placement. On run 33's ``3_2_place_iop.odb``, ``buffer_ports``
gives ``smp_valid`` a ``buf_1`` like every other input, and the timed repair inside
``global_placement -timing_driven`` then takes it out, so that ``3_3_place_gp.odb`` already has
the port straight on the rotator's ``and2``. Setup repair after detailed placement later rebuilt
that gate into ``remap15944``. Case analysis, ``dont_touch`` and the constraints play no part.

The cause lies in placement, so ``flow/macro_buffers.tcl``, the hook that runs right after global
placement (``PRE_RESIZE_TCL``), now gives every input port that meets logic a ``buf_4`` of its own
and keeps it from later repairs, as it does for the SRAM output buffers. Clock ports and ports
under case analysis are left out. The ECO buffers such ports too, which cured run 33.

Slew and load
-------------

The ECO's ``repair_design`` keeps a tenth of each slew limit in hand, as the route stage's repair
does with its 1.35 ns. It added three buffers on run 33, on ``net32276`` to ``net32278`` and on
``cfg_aresetn``. With the flow's 20% margins it had added 101 buffers and resized 70 cells on nets
that meet both limits. The clock trunk net ``clkbuf_12_2__f_net748`` was left to the new clock tree.

Results
-------

Sign-off ran on ``build/flow/results/sky130hd/crewel_dsr/base/6_final.def`` after the ECO, with
``--only antenna,electrical,slack`` and then ``--only drc``. The run-33 lines are from the whole
sign-off run of record.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 33
     - After the ECO
   * - antenna
     - ``net13249 on met4 at u_reorder.g_ram[5].u_ram.u_sram/din0[25] (ratio 424.40, at most 400.00)``
     - 0 net violations. The check fails only on its pending row (``nothing fails under the
       pending row crewel_dsr:antenna:nets: remove the row``)
   * - electrical, port buffers
     - ``1 ports meet logic with no buffer or pad between: smp_valid``
     - passes, 22 of 28 items (21 of 28 on run 33)
   * - electrical, clock trunk
     - ``clkbuf_12_2__f_net748/X 98.16 fF (at most 81.49)``, 1.794 ns in every mode at ss
     - the same six lines, pending until run 40
   * - slack
     - 69 of 69, setup +0.018 ns, hold +0.129 ns
     - 69 of 69, ``setup_slack_ns=0.018646 hold_slack_ns=0.12865``
   * - ``smp_valid`` to ``u_rotator.in_valid``, hr
     - not recorded
     - setup +0.617 ns at ss (budget 3.6 ns), hold +0.783 ns at ff
   * - drc
     - 3 of 3
     - 3 of 3, in the kit's rules on the streamed GDS (SRAM interiors and density not checked)

.. list-table:: The layout, before and after the ECO
   :header-rows: 1

   * - Figure
     - Run 33
     - After the ECO
   * - cells other than fill
     - 154,554
     - 154,837 (274 macro pin buffers, 1 port buffer, 3 repair buffers, 5 antenna cells)
   * - fill cells
     - 170,729
     - 342,523
   * - hard placement blockages
     - 30,423
     - 0
   * - nets routed again with the same pins
     -
     - 169
   * - flow's setup, hr at ss / lr at ss
     - +0.008 / +0.212 ns
     - +0.007 / +0.211 ns
   * - flow's hold, hr and lr at ff
     - +0.076 ns
     - +0.094 ns

The ECO took 2.5 minutes on 4 threads and 4.5 GB at most, ``make final`` 3.1 to 3.5 minutes with
the finish stage and the GDS, sign-off's antenna check 3 minutes, antenna, electrical and slack
together 8.5 minutes, and drc 33 minutes.

The build
---------

The sums in this build show that its route stage ran with an earlier ``flow/config.mk``, without
``PRE_FILLCELL_TCL``, and with ``tools/route_eco.tcl`` from before the 1.35 ns limit. Its keep-out
rows had no fill, and ``make final THREADS=8`` would have laid the block out again from the
floorplan. We ran ``make final THREADS=8 -o build/flow/results/sky130hd/crewel_dsr/base/5_route.odb``,
which reran only the ECO, the finish stage, the GDS and the picture. The ECO's fill runs that hook,
so the keep-out rows are filled now. A second ``make final`` after the last change to
``flow/eco.tcl`` gave the same DEF, byte for byte.

Not checked
-----------

LVS, the whole sign-off, the clock checks, equivalence, the gate-level runs and scan were not run
on this layout. The views in ``views/`` then held run 33, so sign-off's rebuilt check would fail
until they were made again. Run 42 made them from its own layout, and its rebuilt check passed
(Whole sign-off run, section Run 42 of release 1.0). The change to ``flow/macro_buffers.tcl`` ran
only in a replay of the resize and detailed-placement steps from run 33's ``3_3_place_gp.odb`` on
4 threads, which kept ``smp_valid`` on its buffer (``port_in11980``). No whole flow had run with it
then. Run 40 was the first, and its sign-off electrical check read no violation (section Run 40
below). The ECO's limit rests on what sign-off did with one pin, so a layout that breaks the rule
some other way would pass the ECO and fail sign-off. The pending row for the antenna net had to go
before sign-off could pass, and it left the list with run 40, whose antenna check read no
violation.

Run 40
------

On run 40's routed database the ECO stage found 287 of 584 macro inputs over the ratio in its first
round and 7 in its second, and buffered each; the route stage had left one net that the diodes could
not mend (``net2110``, 1.5 mm from a repair buffer to one register in the code window's strip),
which the stage split halfway with a buffer. Two faults of the stage showed on this layout and were
fixed: the route stage now removes the keep-outs' hard blockages before fill, so the ECO closes
them again before legalizing (a repair buffer had gone into a keep-out), and a pin whose buffer's
stub grows again in a later round is reported, not stopped on. Sign-off's antenna and electrical
checks then read no violation (``signoff_run40.txt``).
