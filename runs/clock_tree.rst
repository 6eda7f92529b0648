Clock tree
==========

The clock of every register and macro comes from the switch output through one of 20 unit gates
or straight from the switch (the reorder read side, the clock unit and the core side of the
configuration). The specification allows 4.5 ns of insertion delay from ``clk_hr`` or ``clk_lr`` to
any clock pin and 0.6 ns of skew over them.

Stock tree (run 7)
------------------

The tree builder alone, on the placed design of run 6, built 21 levels from the ``clk_hr`` pin and
gave 4.24 to 4.56 ns of latency with 326 ps of skew. The switch stood at the south centre, where
placement had put the clock unit, so the pin clock first crossed 2 mm of the die (0.9 ns).

Own trunk to four taps (run 8)
------------------------------

A hook put the switch at the clock pins, each unit gate at the middle of its registers, and an
H-shaped trunk of ``clkbuf_16`` from the switch to four taps along the spine, with equal wire from
the centre to every tap. The tree builder was then given only the tap nets and the gated nets. Each
of those came out balanced by itself (skew 6 to 170 ps), but not against each other::

    [WARNING CTS-0928] By the timer the registers of clk_core lie 2607.0 ps apart ...
    network latency u_reorder.g_ram[2].u_ram.u_sram/clk0      1.201
    network latency u_reorder.g_ram[0].u_ram.u_sram/clk0      4.594

The tree builder balances a listed net alone, and a gated net against nothing. We kept the placement
part of the hook (switch at the pins, gates at their registers) and let the tree builder build the
whole tree from the switch output, where it balances gated branches against the rest.

Placed trunk, tree from the switch (runs 9 to 13)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Latency at the tree step (ns)
     - Skew (ps)
     - Note
   * - 9, placement of run 6
     - 3.81 to 4.33
     - 523
     - switch at the pins
   * - 11, loop and configuration regions widened
     - 3.82 to 4.21
     - 383
     -
   * - 12, configuration region under the slice field
     - 3.85 to 5.46
     - 1,606
     - not taken
   * - 13, placement of run 11, gate clones allowed
     - 3.74 to 4.59
     - 848
     - not taken

These are the tree builder's estimates at the slow corner. On the routed layout of run 11, with the
flow's extraction, the latest rotator register was clocked 4.83 ns after the ``clk_hr`` edge, over
the 4.5 ns limit: 0.86 ns to the switch output, 1.65 ns of trunk to the rotator's gate, 0.44 ns in
the gate and 1.87 ns in its local tree of six levels. The largest unit, the interpolator with 2,751
registers over 1.2 mm, sets the depth that every other branch is padded to.

From run 16 the upper levels of the tree route on met3 to met5 and the forwarded-clock buffers
were meant to stand at their pins. The clock script's figures on the final layout of run 17 are in
``signoff.rst``.

Switch kept at its pins (run 22)
--------------------------------

Run 17 read 5.91 ns of insertion in ``hr`` at the slow corner. Reading the tree showed three causes.
Placement repair had removed the forwarded-clock buffers ``u_clocks.u_buf_*``, so the hook's walk
back from ``clk_core_out`` did not stop there and carried the switch's gate, inverter and nand3 to
the east edge: the pin clock crossed the die to the switch and came back, about 2.1 ns before the
switch output, and the low pulse lost 0.14 ns on the way. The tree builder balanced the switch's
few synchronizer registers against the 16,000 core registers with a chain of 13 levels, and put
four levels in front of the switch's gate. The ``clk_cfg_out`` driver, a ``buf_1``, was legalized
330 um from its pin, which lies under a reorder macro's halo.

The hook now stops its walk at the clock unit's own cells and gives the port buffer the removed
buffer's size (``clkbuf_8``) at the nearest point clear of the halos. The switch's gates hang on the
pins directly, and only the synchronizers sit behind a ``clkbuf_4`` pin buffer whose net the tree
builder skips. After the tree, ``flow/post_cts.tcl`` splits each leaf whose registers see more than
190 ps at the slow corner (a slice leaf spread over 250 to 350 um reached 220 ps there, and 153 ps
at typical), raises size-1 and size-2 leaf drivers to size 4, and holds every clock cell in place,
since the post-route repair's legalizing had moved a slice branch buffer by 100 um. The split and
the raise to size 4 left that step with run 34, from which our own scripts place every leaf (section
Designed distribution (runs 34 to 40)), and from run 42 the ECO stage splits leaves by their slew
(section Clock-pin slew (runs 41 and 42)).

These were judged at the tree step with the clock script on the placement estimate, then routed on
the RTL of ``da639e8`` in a tree of its own (run 22). Two builder options made the tree deeper and
were not taken: ``-max_slew 0.14`` (5.01 ns) and ``-sink_clustering_max_diameter 100`` (5.07 ns).

.. list-table::
   :header-rows: 1

   * - Clock script, slow corner
     - Run 17
     - Run 22
     - Limit
   * - Insertion delay, ``hr`` / ``lr``
     - 5.91 / 6.22 ns
     - 4.39 / 4.42 ns
     - 4.5 ns
   * - Skew, slow / fast
     - 0.93 / 0.39 ns
     - 0.43 / 0.20 ns
     - 0.6 ns
   * - Low pulse at the switch output, slow / fast
     - 4.322 / 4.397 ns
     - 4.449 / 4.454 ns
     - 4.4 ns
   * - ``clk_smp_out`` / ``clk_core_out`` / ``clk_cfg_out``
     - +0.817 / passed / +1.139 ns
     - -0.119 / +0.268 / +0.354 ns
     - 0.6 ns
   * - Clock-pin slew at typical (sign-off)
     - 179 ps
     - 130 ps
     - 150 ps

The margins are thin: 0.08 ns of insertion in ``lr`` and 0.05 ns of low pulse. The tree builder
roots its tree at the die centre, away from the switch, and builds a second tree under each unit
gate; the interpolator has six levels (2.0 ns) behind its gate. Copies of the gates at their
register clusters might save about 0.5 ns and were not tried on run 22. Runs 24 to 27 tried them
(section Designed tree (runs 24 to 30), attempt 2). In ``shift`` the ``clk_scan`` pin lies 1.5 mm
from the switch and sign-off reads 5.35 ns of ``clk_core`` latency; the 4.5 ns limit applies to
``hr`` and ``lr``.

Designed tree (runs 24 to 30)
-----------------------------

Run 23 read 5.45 ns of insertion and 1.008 ns of skew at the slow corner. The clock script now
reports the tree by segment: pin and switch, trunk to each unit gate or gate copy, the gate, and its
local tree. On run 24 (run 23's tree scripts on the placement with closed keep-outs) it read::

    segment                       switch   trunk    gate   local  latest
    g_slice[7].u_gate.u_cell       0.640   2.561   0.670   1.254   5.125
    u_clocks.u_gate_cfg.u_cell     0.709   2.076   0.465   2.237   5.487   (run 23 placement)
    ungated                        0.640   4.090   0.000   0.000   4.729

Three causes stood out. The configuration gate clocks the u_cfg registers at the south centre and
the four code macros in the west corners, so its local tree spanned 1.4 x 2.2 mm. Each slice gate
drives 685 registers through four levels. And the tree builder pads every other branch to the
latest, with size-1 and size-2 cells that routing then slowed further.

Attempts, each judged on the tree step's estimate and then routed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1, tree builder options (placement of run 23, estimates)
     - ``-no_timing``; buffer spacing 300 or 700 um; the builder's own gate copies; clock cells only;
       inverters only; ``-may_skew 0``; ``-useful_skew 0``; ``repair_clock_tree``
     - spacing 300 um 7.27 ns, ``-no_timing`` 5.81, copies and 700 um 5.17 (against 5.69);
       ``-may_skew``, ``-useful_skew`` and ``repair_clock_tree`` changed nothing; clock cells only
       5.08 and inverters only 5.46 ns routed (run 28)
   * - 2, gate copies (runs 24 to 27)
     - a copy of the gate beside each macro clock pin; copies at register clusters of at most 180;
       every gate and copy ``sdlclkp_4`` and kept from resizing; the configuration copies drive
       ``clk_cfg`` in the constraints
     - with the flow's former extraction rules: 4.35 ns and 0.598 ns (run 27b); placement's power
       recovery had left gate copies at size 1 (0.76 ns a gate) until they were held
   * - 3, delay cells on early leaves after the tree
     - a buffer before each leaf driver whose registers were more than 0.3 ns ahead of the latest,
       repeated on new estimates
     - not taken: legalizing moved some pads hundreds of microns, their leaves became the latest, and
       the rounds ran away (5.0 to 8.5 ns)
   * - 4, forwarded-clock drivers
     - the port drivers of ``clk_core_out`` and ``clk_smp_out`` chosen by the pulse they give
     - +0.01 ns on the low phase of ``clk_core_out`` (4.370 from 4.359 at the tree step)

The figures of attempt 2 were read with the flow's own extraction, which until run 28 used the
platform's stock rules in place of the kit's (``correlation.rst``). With the kit's rules the same
tree reads about 0.8 ns later. Run 29 with the kit's rules read:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells of size 1 or 2
     - Insertion (ns)
     - Skew (ns)
     - ``clk_core_out`` low (ns)
     - Setup, flow (ns)
   * - 29
     - raised at the leaves
     - 6.736
     - 2.645
     - 4.401
     - -0.04
   * - 29b
     - raised everywhere
     - 5.155
     - 1.102
     - 4.369
     - -0.95

Run 33, the layout of record before release 1.0, has run 29's tree, which the kit's rules in the
flow read with setup met (+0.007 ns, sign-off +0.018 ns), where run 29b's tree missed setup by
0.95 ns on the slice energies' read path. By the clock script it reads 6.75 ns (``hr``) and 6.77 ns
(``lr``) of insertion and 2.66 ns of skew at ss, and 2.63 ns and 1.05 ns at ff; the pulses at
``clk_core_out`` are 4.481 ns high and 4.402 ns low at ss. Both clock figures stayed open until
run 43 met them (section Four-stage trunk with an east branch (run 43)). The slices' gate copies are
reached 2.8 to 3.2 ns after the switch, take 0.8 to 1.0 ns (a size-4 gate driving a long first net),
and their local trees up to 2.1 ns; raising every weak tree cell (run 29b) halved the gate and local
times but moved the skew onto the read path. A tree with timing-driven balance and every weak cell
raised (run 33b, otherwise run 33) read 6.23 ns and 2.35 ns, with the flow's setup at -2.29 ns, and
was not taken. The next step was to design the slices' local trees, whose 171 registers each span
more than the tree builder's estimate allows, and to balance the macro pins, which arrive 2.6 ns
early. Runs 34 to 40 took that step (section Designed distribution (runs 34 to 40)).

Designed distribution (runs 34 to 40)
-------------------------------------

From run 34 on the tree builder builds nothing. ``flow/clock_trunk.tcl`` draws six stages of
``clkinv_16`` from the switch to 32 taps after the first global placement and holds them, and
``flow/clock_tree.tcl`` places the gate copies, leaves, SRAM pin paths and forwarded-clock drivers at
the tree step (structure and budgets in the plan, section Clock distribution). Each run below changed
what the one before it showed to be the cause of its miss. Figures are the clock script's at ss in
``hr`` (ff in its own column), at the tree step with the flow's kit-rule estimates and after routing
with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree step: insertion / skew (ns)
     - Routed: insertion / skew, ff skew (ns)
     - Finding
   * - 34
     - first design: clusters of 120 within 240 um on the nearest tap with room, taps trimmed by
       estimate, trunk nets twice as wide and spaced on met4 and met5, all upper clock nets on met4
       and met5
     - 4.06 / 1.00
     - 4.98 / 1.23, 0.56
     - taps 1.07 ns apart after routing; wide trunk nets 0.15 to 0.2 ns a stage slower than
       estimated; 960 tracks of global-route overflow on met3 from the leaves' via stacks
   * - 35
     - registers marked with their tap, clusters within 160 um, SRAM pins weighed as 60 registers,
       spacing-only rule, upper clock nets on met3 to met5, trunk trimmed stage by stage by estimate
     - 3.93 / 0.91
     - 4.95 / 1.34, 0.46
     - the estimate-based trunk trim put size-4 tap drivers in front of gates, whose slow edges made
       those gates 0.85 ns
   * - 36
     - no trunk trim at the tree step
     - 4.07 / 0.92
     - 4.31 / 1.04, 0.41
     - taps 0.70 ns apart (the east half's stage nets are up to three times longer); setup +0.09 ns
   * - 37
     - four leaves under every gate copy
     - -
     - -
     - 983 leaves; legalizing failed 326 sites short in the slice regions; not taken
   * - 38
     - trim on the routed wires (``flow/clock_trim.tcl``) before the repair after routing, SRAM
       pin paths only trimmed at the tree step
     - -
     - 4.32 / 0.590, 0.284
     - skew met, but setup -0.85 ns: the interpolator's enable to its 47 gate copies became a chain
       of twelve buffers
   * - 39
     - one enable buffer per tap and unit
     - -
     - setup -0.34 ns
     - the trim moved a code window path's launch clock 0.4 ns later than its capture clock
   * - 40
     - the trim keeps the worst setup slack at or above zero, two rounds; the ECO stage and the
       power grid of the same commit; eight threads
     - -
     - 4.63 / 0.83, 0.38
     - the trim stopped once the worst setup slack reached zero (+0.302 to +0.016 ns), with the
       clock pins from 3.84 to 4.65 ns; the east band's taps 22 and 23 arrive 0.7 ns after tap 5
       and set the latest pins (trunk 2.91 ns to tap 22)

Runs 35 to 39 were made in a second checkout on four threads, so their placements differ from a run
at the flow's eight threads; run 40 is the first with every change at eight threads. The trim's
setup guard was tried on run 36's routed database first: 3.741 to 4.348 ns after one round and the
rerouting (0.607 ns), worst setup -0.02 ns before the repair.

.. image:: trunk_run40.png
   :width: 600

Run 40 was the layout of the commit that recorded it, and it missed both figures at ss, with
insertion 4.63 ns in ``hr`` and 4.67 ns in ``lr`` against 4.5 and skew 0.83 ns against 0.6 (at ff
1.89 and 0.38 ns, which pass). The pulses at ``clk_core_out`` are 4.426 and 4.449 ns at ss and 4.435
and 4.448 ns at ff. The causes left on run 40 were the length of the east band's trunk branch (stage
nets up to 1.5 mm against 0.3 mm in the west) and the setup guard, which trades skew for the code
window's paths. The next step was to be a trunk whose stages are drawn for equal length, with the
east band on a branch of its own from stage 2, rather than halving the sinks by weight. Run 43 gave
the east band a branch of its own from stage 1 instead and met both figures, and it keeps the setup
guard (section Four-stage trunk with an east branch (run 43)).

The trunk of run 40 (``make trunk-picture``): stage 1 in red from the switch at the west pins, the
stages 2 to 5 in orange, yellow, green and cyan, the tap nets in violet, the trunk cells in white.

Clock-pin slew (runs 41 and 42)
-------------------------------

Sign-off read run 40's clock pins at up to 152.08 ps at typical against 150 ps, 29 of 16,111 pins
behind one leaf. We took that for the trim after routing, which lets a leaf shrink while its pins
stay under 0.22 ns at ss, and run 41 (commit ``b404f7a``) lowered that limit to 0.20 ns. The trim
then made 21 paths smaller instead of 34, and the slew did not move: sign-off read 152.24 ps on the
same 29 pins. The leaf of ``u_run.start`` had never been trimmed. It is a ``clkbuf_16`` driving 29
registers over 180 x 62 um, 0.139 pF of which 0.070 pF is wire, and its edge reads 0.152 ns at
typical at the driver itself. Our own check of every register and SRAM clock pin at typical
(``make clock-slew``, with the views' typical parasitics) also showed SRAM clock pins up to
260.56 ps, which sign-off's count leaves out. Their leaves stood in the east band between the
reorder groups, 560 to 940 um from the pins, because the tree step's legalizing could not place
them in the closed keep-outs, and each drove 0.10 to 0.17 pF of wire. From run 43 the SRAM clock
leaves stand at their pins in the keep-outs (Runs, and section Four-stage trunk with an east branch
(run 43) below).

The kit's clock buffers give 0.42 to 0.51 of their slow-corner transition at typical. With the
routed wire the register pins of run 41 read 0.57 to 0.64 of the flow's slow figure, and the SRAM
pins up to 0.73. No register pin under 0.22 ns at ss read more than 131 ps at typical, so run 42
puts the trim's limit back at 0.22 ns (``CLOCK_TRIM_SLEW``) and cures the rest in the ECO stage:
each register leaf with a pin over 0.22 ns at ss is split in two across the longer side of its
registers, and each SRAM clock pin over 0.193 ns (0.22 x 0.64 / 0.73) gets a ``clkbuf_8`` at the
pin, in the keep-out, unless its clock would then arrive after the latest register. Run 42 split
14 leaves and buffered 15 of 16 SRAM pins; ``u_code.g_ram[2]`` ``clk0`` was left, and reads
132 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst register pin at tt (ps)
     - Register pins over 140 / 150 ps
     - Worst SRAM pin at tt (ps)
     - SRAM pins over 140 / 150 ps
     - Insertion hr / lr, skew at ss (ns)
   * - 40
     - 152.08
     - 119 / 29
     - 258.74
     - 12 / 6
     - 4.63 / 4.67, 0.83
   * - 41
     - 152.33
     - 119 / 29
     - 260.56
     - 12 / 6
     - 4.637 / 4.680, 0.844
   * - 42
     - 132.26
     - 0 / 0
     - 132.03
     - 0 / 0
     - 4.700 / 4.744, 0.904

Run 40's figures are from our check on sign-off's typical parasitics of run 40, runs 41 and 42 on
the views' own. Run 41's whole sign-off (``signoff_run41.txt``, layout in ``final_run41.png``) read
SIGNOFF OPEN with 28 checks passed: clocks on the slew above, and rebuilt on the views of run 33,
which were still committed; slack +0.435 ns in ``hr`` at ss and +0.050 ns of hold at ff.

Run 42's ECO rule was settled in three trials on the routed database that commit ``26c978f`` builds, which
differ in the ECO stage alone. Buffering every SRAM clock pin over 0.22 ns (11 pins) left one pin
at 156 ps at typical, since SRAM pins keep more of their slow-corner edge; the limit of 0.193 ns
then buffered 16 pins and cleared every pin, but the buffers delayed their pins by 0.23 to 0.30 ns
and ``u_code.g_ram[2]`` ``clk0`` became the latest pin, at 4.744 ns in ``hr`` (skew 0.948 ns). With
a pin skipped where its buffer would pass the latest register, run 42 reads 4.700 ns and 0.904 ns,
and the skipped pin 132 ps. The slew fix costs 0.06 ns of insertion and skew at ss: each SRAM pin buffer adds
0.23 to 0.30 ns to its pin (no SRAM pin is the latest), and a split leaf adds load to its gate
copy, so on run 42 the configuration registers behind ``clk_gated_cfg_11`` set the latest pin
(4.700 ns against 4.637 ns on run 41). At ff the figures do not move (1.885 ns, 0.375 ns).

Run 42 is the layout of release 1.0. Its stage table at ss in ``hr`` (``make clock-report``, the
flow's extraction):

.. code-block:: text

   stage              worst ns  aim ns  result  cell                               sink
   pin and switch        0.756    0.70  over    u_clocks.u_combine.u_cell          (every sink)
   trunk stage 1         0.507       -  -       clk_trunk_1_0                      g_slice[0].u_slice.clear_q$_DFF_PN0_/CLK
   trunk stage 2         0.513       -  -       clk_trunk_2_1                      g_slice[11].u_slice.data_q[10]$_DFF_P_/CLK
   trunk stage 3         0.530       -  -       clk_trunk_3_1                      g_slice[0].u_slice.clear_q$_DFF_PN0_/CLK
   trunk stage 4         0.455       -  -       clk_trunk_4_2                      g_slice[0].u_slice.data_q[111]$_DFF_P_/CLK
   trunk stage 5         0.505       -  -       clk_trunk_5_15                     g_slice[5].u_slice.data_q[20]$_DFF_P_/CLK
   trunk stage 6         0.632       -  -       clk_trunk_6_30                     g_slice[5].u_slice.data_q[20]$_DFF_P_/CLK
   trunk total           2.906    2.42  over    clk_tap_22                         u_reorder.u_read.credit[0]$_DFF_PN0_/CLK
   gate                  0.838    0.57  over    clk_gated_cfg_11_gate              u_cfg.carrier_freq[13]$_DFFE_PN0P_/CLK
   leaf                  0.753    0.47  over    clk_leaf_clk_core_macro10          u_reorder.g_ram[3].u_ram.u_sram/clk0
   total                 4.700    4.16  over    -                                  u_cfg.offset_q[0][2]$_DFFE_PN0P_/CLK
   the stage budgets are aims and do not fail the check
   registers (16103): min 3.824, mean 4.269, max 4.700

In ``lr`` the same stages read 4.744 ns in all, the switch taking 0.800 ns. At ff the insertion delay
is 1.885 ns (``hr``) and 1.905 ns (``lr``) and the skew 0.375 ns. The earliest pins are the SRAMs'
``clk1`` on tap 31 (3.80 ns), the latest the configuration registers behind ``clk_gated_cfg_11``
(4.700 ns); over the registers alone the spread is 3.824 to 4.700 ns. The worst gate stage is
0.838 ns against run 40's 0.741 ns, at the gate copy whose two leaves were split, and the worst leaf
stage 0.753 ns is an SRAM pin path with its pin buffer. The trunk is run 40's:

.. image:: trunk_run42.png
   :width: 600

Four-stage trunk with an east branch (run 43)
---------------------------------------------

Run 42's stage table put the insertion delay in the trunk: six ``clkinv_16`` stages of 0.39 to
0.63 ns, 2.9 ns to the latest tap, and the east band hung off stage 4 and 5 nets that crossed about
1.5 mm of the die. Halving the sinks by weight gives each stage cell two children of equal weight,
but where the sinks are sparse (the band between the reorder groups) the two children's centres lie
far apart, so the east band's nets were the longest of their stages. The new trunk splits the sinks
at the first stage into three branches, the two west halves and the east band with the reorder
macros' far pins, and gives the light east branch a repeater in place of a split. The trials below
were made on the RTL of release 1.0 and the placement settings of run 42, each from the floorplan
at eight threads, and judged at the tree step with the clock script (placement estimates with the
kit's extraction rules) and after routing with the flow's extraction, at ss in ``hr``.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 16 18

   * - Trial
     - Change
     - Tree step: insertion / skew (ns)
     - Routed, trimmed: insertion / skew (ns)
     - Finding
   * - 43a
     - three branches from stage 1, six stages of binary splits (16 + 16 + 4 taps), the east
       branch's first cell as far out as the west halves' cells
     - 4.19 / 1.09
     - 4.51 / 0.89
     - first tree step failed legalizing (two trunk cells in the code window's strip, 81 sites
       short); stage 1 drove 2 mm to three loads (0.59 ns)
   * - 43b
     - east branch's first cell level with the west halves on stage 1's run, SRAM pin first cells
       half way to the pin, code strip at density 0.60
     - 4.34 / 1.24
     - -
     - stage 1 0.43 ns; tap 9 at the south end of the spine drove a cluster at the west pins
       1.9 mm away (0.59 ns)
   * - 43c
     - four stages: stage 1 to three branches, then fanout 4 (16 + 16 + 4 taps)
     - 4.28 / 1.29
     - -
     - the same far cluster on tap 9 (0.72 ns)
   * - 43c'
     - 43c with a register moved over 400 um from its marked tap hung on the nearest tap
     - 3.96 / 0.94
     - 4.09 / 0.92
     - the east taps' ungated reorder registers 0.5 ns early (3.17 ns); the trim could not take it
       up with sizes 16, 8 and 4
   * - 43b'
     - 43b (six stages) with the same tap rule, for comparison
     - 3.98 / 0.86
     - 4.20 / 0.80
     - trunk total 2.09 ns at the tree step, as 43c' (2.08)
   * - 43d
     - 43c' with clock delay buffers for the first cells of ungated clusters and SRAM pin paths
     - 4.36 / 1.09
     - -
     - a delay buffer as an SRAM path's first cell drove 950 um to the pin (1.27 ns)
   * - 43e
     - delay buffers only as ungated first cells and as SRAM pin leaves
     - 3.94 / 0.68
     - 4.17 / 0.68
     - 51 pins under 3.573 ns: two east clusters, one interpolator and one rotator copy

Run 43 is 43e on the RTL with the timing fixes (``runs/rtl_timing_fixes.rst``), with two more
changes that its first builds showed to be needed. The room kept beside each SRAM clock leaf for
size 16 was left open in the keep-out, the repair after routing put 29 buffers there, and the ECO
stage's closure of the keep-outs moved them up to 940 um off their wires (378 opens and shorts at
its extraction), so the keep-outs are now closed again once the tree step has sized the leaves.
After routing, the clock script read 4.142 ns and 0.645 ns of skew at ss: the latest pins sat
behind a delay buffer that the trim had slowed before the ECO stage split its leaf, and the
earliest behind a gate copy with one leaf. The ECO stage now ends with a clock balance, which gives
a first cell at either end of the spread another cell of its kind no wider than itself where that
narrows the spread, keeps every edge and keeps setup at ss and hold at ff. On run 43 it changed
two cells::

    [INFO FLW-1030] clock balance: clk_gated_rotator_22_gate from sky130_fd_sc_hd__sdlclkp_4 to sky130_fd_sc_hd__sdlclkp_1, spread 0.645 to 0.621 ns
    [INFO FLW-1030] clock balance: clk_core_36_cell from sky130_fd_sc_hd__clkdlybuf4s50_1 to sky130_fd_sc_hd__clkdlybuf4s25_1, spread 0.621 to 0.578 ns

Run 43's stage table at ss in ``hr`` (``make clock-report``, the flow's extraction)::

    stage              worst ns  aim ns  result  cell                               sink
    pin and switch        0.738    0.70  over    u_clocks.u_combine.u_cell          (every sink)
    trunk stage 1         0.507       -  -       clk_trunk_1_0                      g_slice[0].u_reset.released$_DFF_PP0_/CLK
    trunk stage 2         0.690       -  -       clk_trunk_2_1                      g_slice[0].u_reset.released$_DFF_PP0_/CLK
    trunk stage 3         0.662       -  -       clk_trunk_3_5                      g_slice[0].u_slice.clear_q$_DFF_PN0_/CLK
    trunk stage 4         0.522       -  -       clk_trunk_4_4                      u_interp.filter_coef[147]$_DFFE_PP_/CLK
    trunk total           2.274    2.42  PASS    clk_tap_23                         g_slice[1].u_slice.data_q[113]$_DFF_P_/CLK
    gate                  1.066    0.57  over    clk_core_43_cell                   u_reorder.u_read.fifo[0][0]$_DFFE_PP_/CLK
    leaf                  0.969    0.47  over    clk_leaf_clk_core_macro5           u_reorder.g_ram[5].u_ram.u_sram/clk1
    total                 4.098    4.16  PASS    -                                  u_rotator.g_lane[1].s3_q_sin[1]$_DFF_P_/CLK
    registers (16161): min 3.521, mean 3.855, max 4.098

The gate and leaf stages over their aims are clock delay buffers, put there to add delay. The trunk
nets of each stage after routing (flow extraction, ss):

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets
     - Fanout
     - Wire (um)
     - Load (pF)
     - Delay (ns)
   * - 1
     - 1
     - 3
     - 1,671
     - 0.50
     - 0.51
   * - 2
     - 3
     - 4 (east: 1)
     - 1,593 to 1,712
     - 0.38 to 0.57
     - 0.55 to 0.67
   * - 3
     - 9
     - 4
     - 543 to 1,040
     - 0.21 to 0.35
     - 0.44 to 0.65
   * - 4 (taps)
     - 36
     - 5 to 15
     - 278 to 1,052
     - 0.07 to 0.32
     - 0.22 to 0.55

Stage 2's nets are within 7% of each other in length. Stages 3 and 4 are not: the quarters of the
sinks differ in shape, and the trim after routing has made the early ones' inverters smaller.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion hr / lr at ss (ns)
     - Skew at ss / ff (ns)
     - Worst trunk total (ns)
     - Registers at ss (ns)
   * - 42
     - 4.700 / 4.744
     - 0.904 / 0.375
     - 2.906
     - 3.824 to 4.700
   * - 43
     - 4.098 / 4.143
     - 0.577 / 0.221
     - 2.274
     - 3.521 to 4.098

Run 43 meets the specification's 4.5 ns and 0.6 ns at both corners and the aim of 4.2 ns of
insertion. It misses the aim of 0.45 ns of skew at ss. The trim after routing still keeps its setup
guard, because 15 endpoints in ``hr`` remain under +0.45 ns with ideal clocks
(``runs/timing_census.rst``), and gated clusters can only be lifted by smaller leaves, which the
edge limit of 0.22 ns at ss stops.

.. image:: trunk_run43.png
   :width: 600

The trunk of run 43 (``make trunk-picture``): stage 1 in red from the switch at the west pins to
the three branches, stage 2 in orange, stage 3 in yellow, the tap nets in violet.

After release 1.1 one trial (44a) aimed at the ``clk_cfg_out`` pulse: the configuration gate copy
for the port stood half way to the port, as the SRAM pin paths' first cells do, and the port's pin
driver was chosen by pulse width like ``clk_core_out``'s. The clock script read the high pulse at ss
at 4.385 ns (4.296 ns on run 43), still under the testbench's 4.4 ns, and the new placement moved the
skew to 0.637 ns at ss, over the limit. The change was not taken. Its report shows why: the copy's
long wire then hung on its tap net, whose other eight gate copies came 0.15 ns later, and the trial
had also run the whole flow again. Run 45 mended the pulse by an ECO behind the copy instead (ECO
on the frozen layout, section Forwarded clocks).

Sign-off's latency and skew figures
-----------------------------------

Sign-off's report of run 45 (the layout of ``1ffacb7``, release 1.2) gives ``clock_latency_ns`` as
5.137 and ``clock_skew_ns`` as 0.599, while the clock script on the same layout reads 4.098 ns
(``hr``) and 4.143 ns (``lr``) of insertion delay and 0.577 ns of skew at ss (0.221 ns at ff). The
two count different pins, arrivals, modes and parasitics. We read sign-off's timing sessions of run 45
(the arrival that each lists for every clock sink, its figures and the items of its clock check).
Then we timed the final DEF with the layout tool's timer in ``hr`` at ss and ff and in ``shift`` at
ss, once with sign-off's SPEF of the corner and once with the flow's. On sign-off's SPEF our session
gives sign-off's listed arrival at every register within 3 ps in ``hr`` (9 ps in ``shift``), and on
the flow's SPEF the clock script's arrival at every pin of ``hr`` at ss within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 15 27 19 23 16

   * - Figure
     - Pins
     - Arrival at each pin
     - Modes, corners, parasitics
     - Taken as
   * - Clock script, insertion delay
     - 16,185: the register clock pins of ``clk_core`` (15,631) and ``clk_cfg`` (530) and the 24 SRAM
       clock pins
     - late arrival of the rising edge (derate 1.05)
     - ``hr`` and ``lr`` at ss and ff, a figure for each, all on the flow's SPEF of the slow rules
     - the latest pin
   * - Clock script, skew
     - the same 16,185 pins, both clocks together
     - as above
     - as above
     - latest less earliest pin
   * - ``clock_latency_ns``
     - the 15,631 register clock pins of ``clk_core`` (``clk_cfg`` has a mean of its own), no SRAM pin
     - mean of the early and the late arrival of the rising edge
     - ``hr``, ``lr`` and ``shift`` at ss, tt and ff, on sign-off's extraction (max rules at ss, min
       at ff)
     - mean over the pins, the largest such mean (``clk_core`` in ``shift`` at ss)
   * - ``clock_skew_ns``
     - the register clock pins of one clock, no SRAM pin
     - as for ``clock_latency_ns``
     - as for ``clock_latency_ns``
     - latest less earliest pin of one clock, the largest (``clk_core`` at ss)

Sign-off's clock check counts 16,193 clock pins (``tree/hr``), but its sessions list arrivals only
for the registers, so the 24 SRAM clock pins count in neither figure. The four synchronizer registers
each of ``clk_hr`` and ``clk_lr`` are listed as sinks of their own clocks and set no figure. Because
the derates are symmetric (0.95 and 1.05, SRAM cells 0.90 and 1.10), the mean of early and late
amounts to the arrival without derate. The help of the sign-off command gives only the names of the
two figures. That each is the largest over modes and corners is our inference from the report,
where ``clock_latency_ns`` equals the largest per-clock mean and ``clock_skew_ns`` equals the spread
of ``clk_core`` at ss in ``lr`` to the last digit:

.. code-block:: text

   clock_latency_ns                               5.137491457936153
   clock_arrival_clk_core_shift_ss_100C_1v60_ns   5.137491457936153
   clock_arrival_clk_core_hr_ss_100C_1v60_ns      3.734734863604376
   clock_arrival_clk_core_lr_ss_100C_1v60_ns      3.78229344718828
   clock_skew_ns                                  0.5992590000000004
   port_skew/shift/ss_100C_1v60/clk_core: 0.27371 ns (at most 1.2), u_reorder.u_read.read_slot[1]$_DFFE_PP0P_/CLK at 4.864, mean 5.137; 0 of 133 port registers over

   sinks listed by the lr session at ss
   sink  clk_core  u_rotator.g_lane[1].s3_q_sin[1]$_DFF_P_/CLK  4.024561
   sink  clk_core  u_rotator.rot_data[68]$_DFF_P_/CLK           3.425302

The mean of early and late shows at the switch output. The setup report of ``hr`` at ss has its
late arrival on a launch path and its early one on a capture path one period (8.889 ns) later, and
0.7282 and 0.6588 ns give the 0.6935 ns that the session lists for the switch:

.. code-block:: text

        1   41.4223    0.2373    0.2003    0.7282 ^ u_clocks.u_combine.u_cell/Y (sky130_fd_sc_hd__nand3_4)
        1   41.4223    0.2000    0.1812    9.5478 ^ u_clocks.u_combine.u_cell/Y (sky130_fd_sc_hd__nand3_4)
   origin  clk_core  u_clocks.u_combine.u_cell/Y  0.693505

The clock script's ``hr`` session at ss on the same layout read::

   CLOCK sinks 16185
   CLOCK latest 4.098264 u_rotator.g_lane[1].s3_q_sin[1]$_DFF_P_/CLK
   CLOCK earliest 3.520993 u_rotator.rot_data[68]$_DFF_P_/CLK

From the clock script's count to sign-off's, one change at a time, with our session's figures
(sign-off's own in parentheses where it lists them):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Count
     - Insertion, ``hr`` at ss (ns)
     - Latest pin
     - Skew at ss (ns)
     - Skew at ff (ns)
   * - Clock script: late arrival, 16,185 pins, the flow's SPEF
     - 4.098
     - ``u_rotator.g_lane[1].s3_q_sin[1]``
     - 0.577
     - 0.221
   * - Sign-off's SPEF of the corner
     - 4.234
     - ``u_reorder.g_ram[7]`` ``clk1``
     - 0.683
     - 0.256
   * - Registers only
     - 4.181
     - ``u_rotator.g_lane[1].s3_q_sin[1]``
     - 0.630
     - 0.256
   * - Mean of early and late arrival
     - 3.976 (3.977)
     - ``u_rotator.g_lane[1].s3_q_sin[1]``
     - 0.599 (0.599)
     - 0.244 (0.244)
   * - Mean over the ``clk_core`` registers in place of the latest pin
     - 3.733 (3.735)
     - -
     - -
     - -
   * - ``shift`` in place of ``hr``
     - 5.145 (5.137)
     - -
     - -
     - -

The latency figure is thus a mean clock arrival in the scan mode, the one that the port budgets of
``shift`` count from, and not an insertion delay. Of the 1.04 ns between it and the clock script's
4.098 ns, 1.40 ns is the mode. In ``shift`` ``clk_core`` starts at the ``clk_scan`` pin, and sign-off
lists the switch output at 2.096 ns there against 0.694 ns in ``hr``, while the tree below the switch
is the same in every mode. The clock script does not time ``shift``, since the 4.5 ns limit applies
to ``hr`` and ``lr``. The mean in place of the latest pin takes 0.24 ns off, the missing derate
0.21 ns and leaving out the SRAM pins 0.05 ns, while sign-off's extraction adds 0.14 ns at the
latest pin. Sign-off's nearest figures for ``hr`` and ``lr`` are its mean arrivals at ss, 3.735 and
3.782 ns, which are still means and not the latest pin.

At ss the skew figures differ by only 0.022 ns because their differences partly cancel. Sign-off's
extraction makes the clock paths later by different amounts. The SRAM clock pin
``u_reorder.g_ram[7]`` ``clk1`` on the east branch arrives 0.18 ns later on sign-off's SPEF (its first cell
``clk_core_macro1_cell`` takes 0.738 ns against 0.682 ns), the latest register 0.08 ns later and the
earliest 0.03 ns later, which widens the clock script's count to 0.683 ns. Sign-off then leaves out
the SRAM pins (0.630 ns) and the derate, which makes a late spread 5% wider than the spread without
derate (0.599 ns). At ff the clock script's session reads the flow's SPEF of the slow rules with the
fast cell views. On sign-off's extraction with the min rules, the latest and earliest pins become
``u_reorder.u_read.fifo[2][3]`` and ``u_code.code_bits[10]``, both of ``clk_core``, and the spread
is 0.035 ns wider. Counting ``clk_core`` and ``clk_cfg`` together or apart changes nothing on this
layout, since the extremes at ss and ff on sign-off's SPEF are all ``clk_core`` pins. Both tools
time the rising edge at every pin, and the typical corner, which sign-off also times, is below ss
in both figures (2.738 ns and 0.346 ns).

Sign-off only reports the two figures and judges no limit on them. By the clock script's own count
on sign-off's parasitics, however, ``hr`` at ss reads 0.683 ns of skew, over the specification's
0.6 ns, with the register pins alone at 0.630 ns, and 4.234 ns of insertion, within 4.5 ns. The
skew of release 1.2 therefore meets the limit on the flow's extraction (0.577 ns), and on sign-off's
count (0.599 ns) with less than 1 ps to spare, because that count leaves out the SRAM pins and the
derate. Not checked: the clock script itself on sign-off's SPEF files, ``lr`` and the typical
corner in our session, and a net-by-net comparison of the two extractions on the clock nets.
