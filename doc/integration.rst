Integration
===========

``crewel_dsr`` is a hard block for sky130hd, 2,990.00 um wide and 2,306.56 um high, with its twelve
SRAM macros inside. The converter's samples come in on the west edge, the soft symbols leave on the
east edge towards the decoder, and the AXI4-Lite port, the scan pins and the test pins sit on the
south edge. The north edge has no pins. The block runs in three modes: ``hr`` (high rate, 112.5 MHz),
``lr`` (low rate, 75 MHz) and ``shift`` (scan shift, 25 MHz). Each of them has its own constraints,
and the chip must be timed in all three.

This note tells chip integration how to place the block, clock it, reset it and time its ports. The
ports and registers themselves are in the interface document, and the reasons behind the clocks and
resets are in the specification (sections Clocks and Resets). Figures come from run 48, the layout
of release 1.5 (release 1.4's layout with the two RTL changes of that release made as an ECO), unless
the text names another run. Release 1.6's layout, run 49, changes cells inside the slices only, and
its clock script, sign-off slack and views read the same clock, pulse and port figures to the
picosecond, except the earliest ``clk_scan`` latency of the ``shift`` model at ss (3.582 ns).
Release 1.7's layout, run 50, adds cells in the loop engine and the run control only, and its
clock script, sign-off slack and views read the same figures within 2 ps (``clk_cfg_out`` +0.352 ns
against its registers at ss, the latest ``clk_hr`` latency of the ``hr`` model at ff 1.440 ns). The pins have stood where the pin map shows them
since run 23.

Outline and pins
----------------

The block routes on met1 to met5. met5 is the kit's top metal, so the chip routes no wire over the
block and reaches it only at its pins. The signal pins are on met3 on the west and east edges
(0.80 x 0.30 um) and on met2 on the south edge (0.14 x 0.49 um), each at the die boundary.

.. include:: pin_map.rst

The sample pins are split round the clock and control pins in the middle of the west group, and the
AXI pins are centred on the south edge between the west and east macros. Scan chain k runs in the
k-th strip from the west, so ``scan_in[k]`` and ``scan_out[k]`` stand next to each other, chains 0 to
7 west of the AXI pins and chains 8 to 15 east of them.

Clocks
------

Two pin clocks feed the clock switch at the west edge, and a third, ``clk_scan``, enters on the south
edge. The switch output is ``clk_core``, and ``clk_cfg`` is ``clk_core`` gated on every other cycle,
so it runs at half the rate with its rising edges on every other rising edge of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``hr``
     - ``lr``
     - ``shift``
   * - ``clk_hr``
     - pin, west
     - 8.889 ns
     - 8.889 ns
     - 8.889 ns, switch only
   * - ``clk_lr``
     - pin, west
     - 13.333 ns
     - 13.333 ns
     - 13.333 ns, switch only
   * - ``clk_scan``
     - pin, south
     - 40 ns, gate held closed
     - 40 ns, gate held closed
     - 40 ns
   * - ``clk_core``
     - switch output
     - 8.889 ns (``clk_hr``)
     - 13.333 ns (``clk_lr``)
     - 40 ns (``clk_scan``)
   * - ``clk_cfg``
     - ``clk_core`` gated
     - 17.778 ns
     - 26.667 ns
     - 40 ns, follows ``clk_core``

``clk_hr`` and ``clk_lr`` are asynchronous to each other and must both run whenever the block is
powered, because the switch's synchronizers run on them in every mode. Their high and low phases must
each be at least 4.434 ns (``clk_hr``) and 6.6 ns (``clk_lr``), which leaves every pulse at the
forwarded pins at 4.4 ns or more (Pulse widths). The constraints take 0.3 ns of setup
and 0.05 ns of hold uncertainty on every clock, and derate cells and wires by 5% (10% on the SRAM
macros).

Clock latencies
~~~~~~~~~~~~~~~

The chip times its paths to and from the block against the clock tree path arcs of the timing models,
which give the latency from each clock pin to the earliest and latest register or SRAM clock pin
behind it. The figures below are read from the committed models at an input transition of 0.079 ns
(``make latencies``). They carry no derate. The earliest figure of ``clk_hr`` and ``clk_lr`` in every
mode is the clock switch's own synchronizers beside the pins, and the pin clock that a mode does not
select reaches only those. Behind the switch the registers of ``clk_core`` see from 3.65 to 4.17 ns in
``hr`` at ss with the 5% late derate (clock script on sign-off's extraction, run 48), and 1.30 to
1.53 ns at ff.

.. include:: clock_latencies.rst

The insertion delay meets the specification's 4.5 ns at ss on sign-off's extraction (4.17 ns in
``hr``, 4.22 ns in ``lr``, with the derate, counting the SRAM clock pins), and the skew over the clock
pins is 0.52 ns against 0.6 ns (0.22 ns at ff, 0.32 ns at tt). On the flow's extraction the same
count reads 4.11 and 4.15 ns and 0.51 ns. Sign-off's own skew figure, which leaves out the SRAM pins
and the derate, reads 0.495 ns. Release 1.3 met the skew limit only on the flow's extraction (0.58 ns;
0.68 ns on sign-off's), and release
1.0 read 4.70 ns and 0.90 ns. The core now leaves reset on the third ``clk_core`` edge after the
reset synchronizer sees ``rst_n`` high, one edge later than in release 1.0, because each region of
the die registers its own copy of the synchronized reset.

Forwarded clocks
~~~~~~~~~~~~~~~~

The block forwards its own clocks, and each interface outside is clocked from the forwarded clock on
its own edge, not from the pin clocks. The insertion delay from ``clk_hr`` to the registers is 4.17 ns
at the slow corner (1.53 ns at the fast one), so a neighbour clocked straight from ``clk_hr`` would be
off from the port budgets below by about that much.

.. list-table::
   :header-rows: 1

   * - Forwarded clock
     - Edge
     - Follows
     - Launches
     - Captures
     - Offset at ss / ff
   * - ``clk_smp_out``
     - west
     - ``clk_core``
     - ``smp_data``, ``smp_valid`` (converter)
     -
     - +0.259 / +0.090 ns
   * - ``clk_core_out``
     - east
     - ``clk_core``
     - ``sym_ready`` (decoder)
     - ``sym_data``, ``sym_valid``, ``sym_last`` (decoder)
     - -0.122 / -0.061 ns
   * - ``clk_cfg_out``
     - south
     - ``clk_cfg``
     - every ``cfg_*`` input (AXI master)
     - every ``cfg_*`` output, ``cfg_irq`` included (AXI master)
     - +0.354 / +0.130 ns

The offset is the rising edge at the pin less the mean clock arrival at the block's own port
registers, from the clock script (``make clock-report``) on run 48 in ``hr`` on sign-off's extraction,
with the same figures in ``lr`` (on the flow's extraction +0.271, -0.142 and +0.339 ns at ss). The
stages on the pin paths are sized by the pulse widths they give at the pin, and the delay that they
add shows in the offsets. The constraints time every port of these neighbours against its forwarded
clock at the pin as well as against the mean arrival, so each neighbour keeps its whole budget from
its own edge at every corner, and the offset comes out of the block's share (Port budgets). The
clock script holds every offset within 0.6 ns as a check of the tree.

In ``shift`` all three forwarded clocks carry the shift clock, since the switch then passes
``clk_scan``.

Pulse widths
~~~~~~~~~~~~

The specification asks that no pulse of ``clk_core`` is shorter than 4.4 ns, and takes every pulse
on ``clk_core_out`` in the testbench's rate-switch run as its acceptance. The clock script and the
testbench hold every pulse of all three forwarded clocks to 4.4 ns. The switch itself meets the
limit. From a 50% input clock, the clock script reads these widths at the switch output and at the
pins on sign-off's extraction, and the rate-switch run with the routed layout's delays reads those at
the pins (run 48).

.. list-table::
   :header-rows: 1

   * - Where
     - Measured by
     - ss high / low
     - ff high / low
   * - switch output, ``hr``
     - clock script, static timing
     - 4.447 / 4.441 ns
     - 4.439 / 4.449 ns
   * - ``clk_smp_out`` pin, ``hr``
     - clock script, static timing
     - 4.468 / 4.411 ns
     - 4.430 / 4.452 ns
   * - ``clk_core_out`` pin, ``hr``
     - clock script, static timing
     - 4.441 / 4.436 ns
     - 4.436 / 4.447 ns
   * - ``clk_cfg_out`` pin, ``hr``
     - clock script, static timing
     - 4.496 / 13.275 ns
     - 4.472 / 13.303 ns
   * - ``clk_smp_out`` pin, ``hr``
     - rate-switch run with delays (``make gatesim-sdf``)
     - 4.458 / 4.431 ns
     - 4.428 / 4.461 ns
   * - ``clk_core_out`` pin, ``hr``
     - rate-switch run with delays (``make gatesim-sdf``)
     - 4.439 / 4.450 ns
     - 4.434 / 4.455 ns
   * - ``clk_cfg_out`` pin, ``hr``
     - rate-switch run with delays (``make gatesim-sdf``)
     - 4.495 / 13.283 ns
     - 4.469 / 13.309 ns

The rate-switch run without delays reads 4.444 ns on the RTL and on both netlists. With the routed
netlist's delays, written by the timer as SDF from the layout's extraction, the stages between the
switch and the pins shift one edge against the other by a few tens of picoseconds. On run 43 the high
pulse of ``clk_cfg_out`` came to 4.303 ns at ss, since its gate copy and its pin buffer each drove a
long run with a slow rising edge, and the low pulse of ``clk_smp_out`` to 4.383 ns. The ECO of run 45
put a wide buffer beside the gate copy and an inverter pair on the run to the pin, a small buffer on
``clk_smp_out``'s run and two inverter pairs of delay on ``clk_core_out``'s path, each sized by the
pulses it gives at the pin (ECO on the frozen layout, section Forwarded clocks). The shortest pulse
at any pin is now 4.411 ns at ss (the low pulse of ``clk_smp_out`` by the clock script on sign-off's
extraction; 4.396 ns on release 1.3, which the skew ECO of run 47 raised with a weaker first cell on
that pin's path). The loss of 33.5 ps from the 50% input phase sets the interface rule of 4.434 ns
on the phases of ``clk_hr``, and with input phases that keep it the AXI master, the converter and the
decoder may count on 4.4 ns in every phase.

Port budgets
------------

The surrounding logic must meet the budgets below. An input budget of ``[min, max]`` says that the
signal must arrive at the pin at most *max* ns after the clock's edge and must not change before
*min* ns after it. An output budget of ``[min, max]`` leaves *max* ns before the next edge for the
outside's wire and setup, and the outside's hold, less its wire, must fit within *min* ns after the
edge.

The converter, the decoder and the AXI master count their budgets from the edge of their forwarded
clock at its pin (``clk_smp_out``, ``clk_core_out`` and ``clk_cfg_out``), and the specification's
limits count the same budgets from the mean arrival at the port registers. The two edges are a few
hundred picoseconds apart (Clock latencies), so the constraints time each of these ports against both
and the tighter check holds. The forwarded clock's edge is taken with its latency to the pin at each
corner, so each neighbour gets its whole budget from its own pin, whatever the offset. For example,
on run 48 at ss ``clk_smp_out`` stands 0.259 ns after the mean, so a sample may arrive up to 3.859 ns
after the mean edge, and the block's own share of the period shrinks by that much. The scan pins,
which the tester drives, count from the mean alone. Sign-off holds the constraints to these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``hr`` (ns)
     - ``lr`` (ns)
     - ``shift`` (ns)
   * - ``smp_data``, ``smp_valid``
     - in
     - ``clk_core``
     - 0.0, 3.6
     - 0.0, 5.4
     - 0.0, 16.0
   * - ``sym_ready``
     - in
     - ``clk_core``
     - 0.0, 4.4
     - 0.0, 6.6
     - 0.0, 16.0
   * - ``sym_data``, ``sym_valid``, ``sym_last``
     - out
     - ``clk_core``
     - 0.0, 4.4
     - 0.0, 6.6
     - 0.0, 16.0
   * - ``cfg_*`` inputs, ``cfg_aresetn`` included
     - in
     - ``clk_cfg``
     - 0.0, 8.0
     - 0.0, 12.0
     - 0.0, 16.0
   * - ``cfg_*`` outputs, ``cfg_irq`` included
     - out
     - ``clk_cfg``
     - 0.0, 8.0
     - 0.0, 12.0
     - 0.0, 16.0
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - ``clk_core``
     - 0.0, 3.556
     - 0.0, 5.333
     - 0.0, 16.0
   * - ``scan_out``
     - out
     - ``clk_core``
     - 0.0, 3.556
     - 0.0, 5.333
     - 0.0, 16.0

The scan pins take 40% of the ``clk_core`` period in every mode. In ``hr`` and ``lr`` they only matter
for the timer, because ``scan_en`` and ``test_mode`` are held low there. Every input is driven in the
constraints by a ``sky130_fd_sc_hd__buf_4``, and every output drives 10 fF, or 20 fF on the symbol
port. A neighbour that drives harder or loads less is timed on the safe side, while a weaker driver or
a longer wire than these must come out of its own budget.

Three inputs have no clock: ``rate_sel``, ``rst_n`` and ``cfg_aresetn``. The block bounds their paths
to the synchronizers with a maximum delay of one ``clk_hr`` period (8.889 ns), ``cfg_aresetn`` on top
of its AXI budget and ``rst_n`` at 40 ns in ``shift``, and checks no hold on them. The chip may drive
them from any clock or none, within the rules on their timing below.

Resets and power-on
-------------------

``rst_n`` resets the ``clk_core`` side and ``cfg_aresetn`` the configuration. Each is synchronized
inside on its own clock, and both low together reset the clock switch and the ``clk_cfg`` divider.
The outcome of each reset is in the interface document (section Clocks and reset timing).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At high rate
     - At low rate
   * - ``rst_n`` alone
     - 16 ``clk_core`` cycles at the rate in use, or 16 ``clk_lr`` cycles while ``rate_sel`` changes
     - 142 ns
     - 213 ns
   * - ``cfg_aresetn`` alone
     - 16 ``clk_cfg`` cycles at the rate in use
     - 284 ns
     - 427 ns
   * - both together (power-on)
     - 16 ``clk_lr`` cycles after both input clocks run
     - 213 ns
     - 213 ns

At power-on the chip should:

#. hold ``test_mode`` and ``scan_en`` low, and both resets low;
#. start ``clk_hr`` and ``clk_lr`` and set ``rate_sel`` to the rate wanted (0 for high rate);
#. keep both resets low for at least 16 ``clk_lr`` cycles (213 ns) with both clocks running, and
   ``rate_sel`` stable;
#. release ``rst_n`` and ``cfg_aresetn``, keeping ``rate_sel`` stable through the release.

While both resets are low the switch holds every gate closed, so ``clk_core``, ``clk_cfg`` and all
three forwarded clocks stand still. After the release the selected gate opens through its
synchronizer and the clocks start within a few input clock cycles. The AXI master must therefore
wait for ``clk_cfg_out`` to run before its first access, and the testbench waits four ``clk_cfg``
edges and then reads ``ID`` (0x4453520E, 14 slices).

Software then writes the configuration while ``RX_ENABLE`` is 0, since ``CODE_LENGTH``,
``BLOCK_LENGTH``, ``DEINT_ROWS``, ``DEINT_COLS`` and the code memory take writes only while the
receiver is stopped. It starts the receiver with ``CTRL.RX_ENABLE``, and writes ``CTRL.SYM_SYNC``
when the frame position is known.

Rate switch
-----------

``rate_sel`` is a pin. The chip drives it from whatever control software has, such as a register of
its own. The switch hands ``clk_core`` from one pin clock to the other in about 80 ns. The old gate
closes on a low phase of its clock, and the new gate then opens on a low phase of its own. ``clk_core``,
``clk_cfg`` and the forwarded clocks stop for a few cycles and resume at the new period. Data in
flight is kept, and the converter, the decoder and the AXI master all pause with their forwarded
clocks.

A switch as software performs it:

#. Change ``rate_sel`` and leave it alone for at least 250 ns. A change taken back within the
   hand-over can open both gates at once and cut a ``clk_core`` pulse short.
#. Read ``STATUS`` until ``CLK_LR`` (bit 3) shows the new source. It comes from the ``clk_lr`` gate
   through a synchronizer on ``clk_core``, and the testbench reads the new value 420 ns after the
   change.
#. If the same signal is to be received at the new sample rate, write ``CHIP_STEP`` and
   ``CARRIER_FREQ`` again, because both count in samples. For example, 150 Mcps is a half-chip step
   of 1.5 samples at high rate (0x30000000, the reset value) and 1.0 sample at low rate
   (0x20000000), and a carrier offset of 1 MHz is written as 9,544,372 at high rate and 14,316,558
   at low rate.

Both registers may be written while the receiver runs. A clean restart after the switch is also
possible, with ``RX_ENABLE`` cleared before and set after, which clears the loops and the frame and
needs a new ``SYM_SYNC``.

The testbench's ``rate_switch`` run makes 20 switches each way with traffic running and measures
every pulse on the three forwarded clocks. Its results with and without delays are under
Pulse widths above.

Test mode and scan
------------------

``test_mode`` is static. When it is high, the switch passes ``clk_scan`` as ``clk_core`` and closes
the gates of the two pin clocks, the internal resets follow ``rst_n`` directly, and every SRAM macro
is deselected. ``scan_en`` high then shifts every chain and opens every unit clock gate. The tester
holds ``rst_n`` and ``cfg_aresetn`` high through a shift, and ``clk_hr`` and ``clk_lr`` may keep
running, since they only clock the switch's synchronizers.

Every flop of ``clk_core`` and ``clk_cfg`` is scanned, except the synchronizers. The 16 chains run
from ``scan_in[k]`` to ``scan_out[k]`` without inversion, with these lengths on run 46 (``make
scan-shift`` on the routed netlist):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
   * - 0, 3, 6, 9 and 12
     - 1,009
   * - the other eleven
     - 1,010
   * - all 16
     - 16,155

Shift takes 1,010 ``clk_scan`` cycles to load or unload every chain, 40.4 us at 25 MHz. The scan
budgets count from the mean ``clk_core`` arrival, which in ``shift`` lies well behind the
``clk_scan`` pin (the ``shift`` model gives 3.58 to 4.20 ns at ss on run 48). Only shift is
constrained and signed off. Capture, with ``test_mode`` high and ``scan_en`` low, is not a mode of
the constraints, and no test patterns have been generated.

Power
-----

The block has one supply domain. Its nets are ``VDD`` and ``VSS``, which connect the cells' ``VPWR``
and ``VPB`` and the SRAMs' ``vccd1`` to ``VDD``, and the cells' ``VGND`` and ``VNB`` and the SRAMs'
``vssd1`` to ``VSS``. The supply is 1.8 V, and the corners are ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Role
   * - met1
     - along the rows
     - 0.48 um
     - every row
     - cell rails
   * - met4
     - vertical
     - 1.6 um
     - 54.28 um
     - stripes, joined to the rails
   * - met5
     - horizontal
     - 4.8 um
     - 54.4 um
     - straps from the west to the east die edge, joined to the stripes and, with three via4 cuts
       at each crossing, to each SRAM's met4 ring

The block pins ``VDD`` and ``VSS`` are a 4.8 x 4.8 um box on met5 at each end of every strap, 84
for each net, on the west and east die edges.

Supply model
~~~~~~~~~~~~

The chip feeds the block from a ring round it, over a short met5 stub from the ring's west and east
sides to each pin on the die edge. met5 is the kit's top metal, so nothing of the chip passes over
the block, and each pin box is taken as an ideal source, the ring's own drop being the chip's. Both
edges must be fed. Under this model sign-off's IR check read a static drop of 0.54% (9.75 mV) on
``VDD`` and 0.57% (10.3 mV) on ``VSS`` in the sustained workload at the typical corner on run 46,
with 4 mW added to every SRAM, against 3% of 1.8 V (54 mV) on each rail. That leaves about 43 mV on
each rail for the chip's ring and grid up to the feed points. With 1.6 um straps run 31 read 1.25%
(22.5 mV), and fed from the west edge alone, run 23's layout dropped 3.13%.

In the same solution no via4 of the grid carries more than 2.375 mA a cut (``VDD``, 1.908 mA on
``VSS``), against the technology LEF's 2.49 mA. The highest figures are on the three-cut vias where
straps cross the SRAM rings, because the solver takes each macro's current at one node of each ring
bar. The via4 next to each feed carries at most 0.425 mA a cut.

The workload takes 305.5 mW at the typical corner (sign-off's power check on run 46), 110.6 mW of it
in the SRAMs and 42.8 mW in the clock network. Idle at high rate (converter running, receiver
stopped) takes 7.1% of the workload's standard-cell power (14.83 mW against 209.12 mW, ``make
idle-power`` on run 46). The clock trunk runs to its taps in idle too, which is most of the idle
figure (9.10 mW of clock power), where run 31's tree read 6.2%.

SRAM macros
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Place
   * - ``u_code.g_ram[0..3].u_ram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - two in the north-west corner, two in the south-west corner
   * - ``u_reorder.g_ram[0..7].u_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - a 2 x 2 group in the north-east corner and one in the south-east corner

The macros are the kit's. Their Liberty exists for the typical corner only (TT_1p8V_25C), and the
block uses it at every corner with a 10% derate instead of 5%. Every figure that rests on it is
therefore an estimate: the timing of paths into and out of the macros at ss and ff, the SRAMs'
110.6 mW, and the IR drop, which adds 4 mW for each macro. The Liberty also asks for 0.04 ns of slew
on the address and mask pins, which no cell of the kit can drive, so those pins are held to the
constraints' 1.5 ns. The macros' layouts are merged into the GDS as the kit gives them, and neither
the GDS rules nor LVS look inside them.

Views
-----

``make views`` builds the block's views from the routed database into ``build/views``, and two of
them are also committed under ``views/`` as the release copies, each with a first line naming the
command that wrote it.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - How it is built
   * - GDS
     - the whole layout with the kit's SRAM layouts merged in, and the pin shapes on the drawing
       datatype as well as the pin datatype
     - the streamed layout of the flow (``build/final/crewel_dsr.gds``)
   * - LEF abstract (``views/crewel_dsr.lef``)
     - size, every signal pin on its edge and layer, the power pins as the layout has them, and the
       obstructions by layer
     - the layout tool's abstract writer on the routed database
   * - Liberty (``views/crewel_dsr_<mode>_<corner>.lib``)
     - one model for each mode (``hr``, ``lr``, ``shift``) and corner (ss_100C_1v60, tt_025C_1v80,
       ff_n40C_1v95): port-to-register and register-to-port arcs and the clock pins, from the
       extracted layout
     - one timer session for each mode and corner, with that corner's cell Liberty, the SRAMs'
       typical Liberty and that corner's parasitics, from the mode's constraints without their
       driving cells
   * - Verilog
     - the routed netlist, with and without power pins
     - written from the routed database
   * - SPEF
     - the parasitics at each corner
     - extraction with the kit's rules of that corner (minimum for ff, nominal for tt, maximum for
       ss)
   * - SDC
     - the constraints of each mode as one plain SDC file: clocks at the pins, generated and
       forwarded clocks, port delays as numbers against their clock and reference pin, case
       analysis, uncertainty, derates, loads and driving cells, and the exceptions with their bounds
     - OpenROAD's ``write_sdc`` of the mode's constraints as read on the final layout with the slow
       corner's parasitics (``scripts/views_sdc.tcl``), refused if any line is not SDC

``make check-views`` times a sample of each Liberty model's arcs again, on the routed netlist with
that corner's parasitics and the same constraints, for every port group (AXI, samples, symbols, scan,
resets and the clock pins), and fails where a model differs from the timer by more than 0.5% of the
timer's figure or 5 ps, whichever is larger. On run 48 every model passed, the largest difference
being 9.34 ps (``sym_valid`` in the ``shift`` model at ss), inside the tolerance at that arc's size. Sign-off's rebuilt check
holds the committed LEF and Liberty to the ones just built, with Liberty figures within 1% or 0.5 ps.

The SDC views need nothing from the sign-off installation or the flow. Each port delay that the
constraints count from the mean clock arrival names the register whose clock arrival is nearest that
mean as its reference pin, and the ``cfg_aresetn`` bound is a number. Both are taken at the slow
corner, where they bind. At ff the view keeps them, so its ``cfg_aresetn`` bound is looser than the
one that sign-off's fast session derives (20.584 ns against 18.206 ns in ``hr`` on run 48). The reasons for the exceptions are
comments in ``eco/constraints``, and the views carry none. ``make check-views-sdc`` times each view
against its mode's constraints at ss on the final layout and fails where the worst setup or hold
slack, the number of endpoints or any endpoint's slack differs by more than 1 ps.

The parasitics of the views are extracted by OpenROAD from the final DEF with the kit's rules and via
resistances. The layout tool's own extraction of the same layout read 4.6% more capacitance over all
nets, and an ``hr`` model at ss written from it differed by up to 0.25 ns.

Model caveats
~~~~~~~~~~~~~

- ``rst_n``, ``cfg_aresetn`` and ``rate_sel`` have setup (recovery) arcs against each pin clock whose
  registers they reach, and no hold arcs. The constraints' bounds on them (``set_max_delay
  -ignore_clock_latency``) are not in the models, so the top must set its own.
- ``scan_en`` and ``test_mode`` have no arcs. They are constants in each mode, and the top must hold
  them the same way.
- The AXI port is captured on ``clk_cfg``, which takes every other edge of ``clk_core``, but its arcs
  count from the pin clock. The top therefore times it against every edge of the pin clock, one
  period where the block's constraints give two, unless it adds its own multicycle path.
- In ``hr`` and ``lr`` the forwarded clocks have arcs from both pin clocks, since both reach the
  clock switch. Only those from the selected clock are timed by the mode's constraints.
- The writer leaves out exceptions that name ``-through`` or ``-to`` points, which here are the
  bounds between the pin clocks and into the ``STATUS.CLK_LR`` synchronizer. The models may be
  tighter than the block's constraints there.


Spare cells
-----------

The block carries 1,856 spare cells in 129 clusters for later changes in metal only, with 258 tie
cells, placed on release 1.2's routed layout without moving any of its cells. Each cluster serves one
unit, and every register of every unit has a spare flop within 150 um in x plus y. Their plan and
places are in the spare cells document, the run that added them in ``runs/spares.rst``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Where
   * - ``dfrtp_2``
     - 217
     - 5,702
     - every cluster (1 in a datapath cluster, 3 in a control cluster)
   * - ``dfxtp_2``
     - 85
     - 1,808
     - datapath clusters
   * - ``dfstp_2``
     - 44
     - 1,156
     - control clusters
   * - ``inv_2``
     - 258
     - 968
     - every cluster (2)
   * - ``nand2_2``, ``nor2_2``
     - 173 each
     - 2,165
     - every cluster (1 in datapath, 2 in control)
   * - ``nand3_2``, ``a22oi_2``
     - 44 each
     - 991
     - control clusters
   * - ``a21oi_2``, ``o21ai_2``
     - 129 each
     - 2,260
     - every cluster
   * - ``xor2_2``, ``xnor2_2``
     - 129 each
     - 4,197
     - every cluster
   * - ``mux2_2``
     - 173
     - 1,948
     - every cluster (1 in datapath, 2 in control)
   * - ``buf_4``
     - 129
     - 968
     - every cluster
   * - ``conb_1`` (tie)
     - 258
     - 968
     - every cluster (2)

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Spare and tie cells
     - Worst and mean distance from a register to a spare flop (um)
   * - Slices 0 to 13
     - 61 (4 or 5 each)
     - 854
     - 114.7 to 133.9, mean 51.8 to 69.8
   * - Interpolator
     - 14
     - 196
     - 133.1, mean 70.0
   * - Rotator
     - 10
     - 140
     - 133.5, mean 66.7
   * - Loop engine
     - 15
     - 315
     - 133.7, mean 72.2
   * - Code window
     - 7
     - 147
     - 123.3, mean 55.7
   * - Configuration registers
     - 7
     - 147
     - 121.4, mean 53.1
   * - Reorder buffer
     - 13
     - 273
     - 134.4, mean 62.3
   * - Run control
     - 1
     - 21
     - 125.6, mean 71.4
   * - Clock unit
     - 1
     - 21
     - 122.6, mean 75.8

The spares take 23,131 um2 and 9.9 nW of leakage at the typical corner (the Liberty's cell leakage),
and no dynamic power, since none of their inputs ever switches. ``nand3_2``, ``a22oi_2`` and
``dfstp_2`` are in the control clusters only, so from a slice's registers the nearest of them is 370
to 1,210 um away (``make spare-distance`` lists every type for every unit).

Every input of a spare is tied low through a ``conb_1`` of its cluster and every output is open. The
flops' clock pins are tied low too, so they load no clock net and never toggle, and their reset (or
set) is held, so each flop output is a constant. The spares are on no scan chain, and the timer lists
the flops' clock pins as unclocked. Every spare is named ``spare_UNIT_CLUSTER_TYPE_N`` (for example
``spare_cfg_3_dfrtp_1``), every tie cell ``spare_UNIT_CLUSTER_tie_N``, and their nets
``spare_UNIT_CLUSTER_low_N``.

A change in metal only uses them as follows. Synthesize the changed RTL and find the gates and flops
that the fix adds. Pick spares of those types in the clusters nearest the nets they join. In an ECO
script on the routed database, disconnect each chosen spare's pins from its tie net, connect them to
the fix's nets (a flop's ``CLK`` to the leaf net of the registers beside it, ``RESET_B`` to the unit's
reset copy), destroy the wires of every net whose pins changed, and route those nets again
incrementally. No cell may be added, removed, moved or resized, and fill must stay as it is, so the
script runs no placement and no fill step. Only met1 to met5 and their cuts (mcon, via to via4) may
change. The proof is the sign-off command's frozen check against this release's final DEF with
``base_layers`` kept (the same cells in the same places, fill too) besides ports, pins, pin order and
outline, while ``logic`` is no longer kept, since the function changes, and the equivalence check
runs against the resynthesized netlist. A fix that needs a cell type or a count that a cluster does
not have must take the next cluster, or new base layers.

Open items
----------

These items are open on run 50, the layout of release 1.7. Sign-off passes on it, and each item
stands in the list of pending items.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure
     - Found by
   * - Skew at ss on the flow's extraction, the project's aim
     - 0.513 ns against the aim of 0.45 ns (on sign-off's extraction 0.520 ns, within the
       specification's 0.6 ns and the aim of 0.55 ns set there)
     - ``make clock-report``
   * - Setup at placement with ideal clocks, the project's aim
     - 15 endpoints under +0.45 ns in ``hr``, worst +0.359 ns
     - ``make timing-census``
   * - Sign-off's mean clock arrivals against release 1.2's
     - 0.2 to 1.1 ps later with the spares on run 46 (``clock_latency_ns`` 5.1386 against
       5.1375 ns); 5.1422 ns on run 47, 5.1430 ns on run 48, 5.1432 ns on run 49 and 5.1429 ns on
       run 50, where the skew ECO delays about 300 registers on purpose
     - sign-off, runs 46 to 50
   * - Scan chain lengths on the final layout
     - 1,009 to 1,014 flops on run 50 (a spread of 5; the floorplan checker's 1 holds on the placed
       layout), a scan load three cycles longer than balanced
     - ``make scan-shift``

The forwarded pulses and the flow's setup figure of release 1.1's list are closed, and so are release
1.3's skew on sign-off's extraction (0.683 ns on run 45, 0.520 ns now) and its cell in the keep-out
of ``u_code.g_ram[1]`` (``eco_antenna46208``, moved out by the skew ECO). ``hr`` setup at ss now
keeps +0.441 ns at sign-off. Release 1.5 closes the SDC views that still sourced the sign-off
installation, and the port budgets that counted from the mean arrival alone. Release 1.7 closes a
stopped tracking slice that drove the loop engine in every cycle, and an ``IRQ_STATUS`` bit that a
write of 1 could not clear while stopped.
