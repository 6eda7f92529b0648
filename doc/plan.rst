Crewel-DSR specification
========================

Crewel-DSR despreads a direct-sequence signal for a spacecraft relay transponder. It takes four complex
8-bit samples per clock from a converter, removes the carrier, interpolates the samples to half-chip
points, correlates them against a stored code in a bank of early, prompt and late slices, closes a code
loop and a carrier loop once per block, and hands the soft symbols to a decoder in deinterleaved order.
It is one flat block, ``crewel_dsr``, in sky130hd, with twelve SRAM macros. The ports and registers are
in the interface document, and the design review table records the cases that shaped this plan.

Design size
-----------

The number of slices is the parameter ``NUM_SLICES`` (6 to 20). It is set once, from the first full
synthesis, to come nearest 90,000 cells, and the testbench never overrides it. That synthesis gave
96,345 cells with 16 slices at 3,761 cells a slice, so ``NUM_SLICES`` is 14, which gives about
88,800 cells (15 would give about 92,600).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Estimate (cells)
   * - clocks and resets
     - ``dsr_clocks``
     - 1,000
   * - configuration, AXI4-Lite
     - ``dsr_cfg``, ``dsr_run_control``
     - 5,000
   * - carrier rotator
     - ``dsr_rotator``
     - 9,000
   * - interpolator bank and chip assembly
     - ``dsr_interp``
     - 18,000
   * - code unit
     - ``dsr_code``
     - 3,000
   * - correlator slices
     - ``dsr_slice`` (14)
     - 42,000
   * - loop engine
     - ``dsr_loop``
     - 5,000
   * - reorder buffer
     - ``dsr_reorder``
     - 3,000

The measured counts by unit are kept in the run records.

Data path
---------

Everything in this section runs on ``clk_core``. A cycle carries four samples, so the sample rate is
450 MS/s at high rate and 300 MS/s at low rate. We count time in accepted cycles, the cycles in which
``smp_valid`` is high after the code window is ready. How many cycles the window takes to become
ready after a start or ``CODE_RESTART`` is free, and ``STATUS.CODE_READY`` shows it. Sample i of the
run is sample i mod 4 of accepted cycle i div 4, and in open loop a gap in ``smp_valid`` changes no
result, only when it appears (closed loop: see Loop update latency).

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample
     - signed 8-bit I and Q
   * - NCO phase
     - 32-bit unsigned, in cycles times 2^32
   * - carrier frequency
     - 32-bit signed, cycles per sample times 2^32
   * - rotated sample, interpolant
     - signed 10-bit I and Q
   * - half-chip step, chip timing
     - unsigned, 3 integer and 29 fraction bits of a sample; the top 5 fraction bits are the filter phase
   * - arm accumulator
     - signed 28-bit, wraps
   * - dump value
     - signed 16-bit, sat16(sum >>> ``DUMP_SHIFT``)
   * - energy
     - unsigned 32-bit, I squared plus Q squared of the dump values
   * - discriminator
     - signed 16-bit
   * - loop integrator and output
     - signed 48-bit, saturating
   * - correction
     - signed 32-bit, loop output >>> 16
   * - soft symbol
     - signed 8-bit, sat8(prompt I >>> ``SYM_SHIFT``)

Here sat\ :sub:`n` clamps to the range of an n-bit signed number and >>> is an arithmetic shift to the
right, which rounds towards minus infinity.

Carrier rotator
~~~~~~~~~~~~~~~

The rotator keeps a 32-bit phase accumulator that starts at 0. With f the configured
``CARRIER_FREQ`` plus the carrier loop's correction, the four samples of a cycle take the phases p,
p+f, p+2f and p+3f, and p advances by 4f. The multiples 2f, 3f and 4f are registered whenever f
changes. The top 10 bits a of each phase address a quarter-wave table of 256 entries,
S[k] = round(255 sin(2 pi (k + 0.5) / 1024)), which gives sine and cosine of 2 pi (a + 0.5) / 1024 as
signed 9-bit values:

.. list-table::
   :header-rows: 1

   * - a[9:8]
     - sin
     - cos
   * - 0
     - S[k]
     - S[255-k]
   * - 1
     - S[255-k]
     - -S[k]
   * - 2
     - -S[k]
     - -S[255-k]
   * - 3
     - -S[255-k]
     - S[k]

with k = a[7:0]. Each sample is multiplied by exp(-j theta), I' = I cos + Q sin and Q' = Q cos - I sin,
with four 8 x 9 multiplies, and rounded to sat10((v + 64) >>> 7). The input register and the whole
unit sit behind one clock gate, so in idle the converter's toggling reaches no flop.

Interpolator bank
~~~~~~~~~~~~~~~~~

The chip-timing accumulator t holds the position of the next half-chip point in samples, relative to
sample 0 of the current accepted cycle. The half-chip step in force is

    s = clamp(``CHIP_STEP`` + code correction, 0.99609375, 8 - 2^-29)

and in each accepted cycle the points lie at t, t+s, t+2s and so on while they are below 4.0. With k
points found, t becomes t + ks - 4. A cycle holds up to five points, because the clamp lets s fall just
below one sample, and none above five. The multiples s to 5s are registered whenever s changes, so that
the accumulator, its point count and its sample select close in one cycle. With the step fixed, point
m lies exactly at m s. An RTL assertion holds the clamp.

Point m is a half-chip point when m is even and an on-time point when m is odd. Chip k takes point 2k
as its early value, point 2k+1 as its prompt value and point 2k+2 as its late value. A point at
position x = n + mu uses the rotated samples n-1 to n+2 and the coefficient set of its phase
p = floor(32 mu):

    value = sat10((h[p][0] s[n-1] + h[p][1] s[n] + h[p][2] s[n+1] + h[p][3] s[n+2] + 128) >>> 8)

for I and Q alike, where samples before the start read 0. The coefficients are the cubic Lagrange
weights for taps at -1, 0, 1 and 2, evaluated at u = p / 32 and rounded to round(256 h). They are
generated by ``scripts/gen_interp_coef.py``. Because the taps reach two samples into the next cycle,
the interpolator works one accepted cycle behind its input. The filters use 32 multiplies of
10 x 10 bits for up to four points a cycle.

The fifth point of a cycle, which occurs only when s is below one sample, is not interpolated. Every
chip that uses it as early, prompt or late value is a skipped chip. It counts in the chip count, the
code position and the block length, but adds nothing to any sum. At low rate and 150 Mcps plus 25 ppm
a five-point cycle comes about once in 10,000 cycles and skips one or two chips.

Chip assembly
~~~~~~~~~~~~~

A chip enters the slices in the cycle that holds its late point, so its three values always enter
together, whatever the chip rate and whatever the gaps in ``smp_valid``. The chips that enter in one
cycle are its slots 0, 1 and 2 in order. Slot 2 exists only in five-point cycles and is always a
skipped chip, so at most two chips a cycle are summed. The block counter also lives here. Blocks are
``BLOCK_LENGTH`` + 1 chips (256 to 65,536), skipped chips included, and the bus flags the slot that
ends a block. The chip bus carries two slots of three complex interpolants, the chip count (0 to 3),
the use flags, the block-end flags and a clear, and it is registered at the interpolator.

Code unit
~~~~~~~~~

The code unit holds up to 32,768 code chips, one bit each, in four 1024 x 8 macros. Word w of the
code memory holds chips 32w to 32w+31, with byte b in macro b. A code bit of 0 means +1 and 1 means
-1. A window register of 128 chips slides by the number of chips that enter each cycle and is refilled
from the macros' read port ahead of need, one 32-chip word a read, inserted at the window's fill
level. The code wraps after ``CODE_LENGTH`` + 1 chips. A last word shorter than 32 chips is a shorter
insert, and word 0 follows it directly, so the window holds the code across the wrap without a gap.
The window reads a word every cycle while it holds at most 96 chips, and a read takes 4 cycles to
arrive, so it never falls below 83 chips at 3 chips a cycle against the 65 that offset 63 needs. The
code must be at least 3 chips long. Slice s correlates chip k of the run
with code chip (``CODE_PHASE`` + k + ``SLICE_OFFSET[s]``) mod length, and takes its two code bits of
a cycle from the window at its own offset of 0 to 63 chips. Every start and every ``CODE_RESTART``
empties the window and reloads it from ``CODE_PHASE``. Software moves the code phase for acquisition
by writing ``CODE_PHASE`` and then ``CODE_RESTART``.

Correlator slices
~~~~~~~~~~~~~~~~~

Each slice registers its own copy of the chip bus and its code bits, and holds three complex arms.
The early arm sums c(k) times the early value of chip k, the prompt arm the prompt value and the late
arm the late value, in 28-bit I and Q accumulators that take up to two terms a cycle and close in one
cycle. When the last chip of a block enters, the six sums are dumped with that chip, and the
accumulators restart with the next chip, also when the block ends in slot 0. The slice then forms
v = sat16(sum >>> ``DUMP_SHIFT``) for all six sums and the energies E, P and L, each I squared plus Q
squared. One shifter and one complex squarer serve the three arms in turn. ``DUMP_SHIFT`` is set with the block length. For example, a 256-chip block of a signal at
interpolant amplitude 100 sums to about 25,600, so a shift of 0 keeps the dump values in range, while a
65,536-chip block needs a shift near 8. Each slice has its own clock gate, enabled by
``SLICE_ENABLE``. A stop can leave a block's end in a slice's input registers, on the chip bus or part
way through the energy unit, and a configuration reset can leave one that the slice dumped with the
reset ``DUMP_SHIFT`` (see Resets). A start drops every such block in the slices that it starts, so until
the run's first block every energy is that of a block at the ``DUMP_SHIFT`` with which it was dumped.

Loop engine
~~~~~~~~~~~

The loop engine takes the dumps of the tracking slice, chosen by ``TRACK_SLICE``, once per block. A
dump counts in the cycle in which the slice's ``dump_valid`` rises (see Unit clock gates), so a
tracking slice that is stopped gives no loop update, soft symbol or tracking interrupt.

- Code discriminator: with S = E + L and n = floor(log2 S), e = ((L - E) 2^14) >>> n, so that
  (L - E) / (L + E) is approximated within a factor of two by a shift and no divider. S = 0 gives 0.
- Carrier discriminator (Costas): with A = max(\|vPI\|, \|vPQ\|), n = floor(log2 A) and the
  decision d = +1 for vPI at or above 0 and -1 below, e = (d vPQ 2^14) >>> n, saturated to 16 bits.
  The dump is floored, so vPI = 0 stands for a sum at or above 0 and below 2^k, where k is
  ``DUMP_SHIFT``, and its sign is +1.
  A is an amplitude, so the loop gain does not change with the signal level. A = 0 gives 0.
- Loop filters: for each loop, prop = e 2^(GP-1), integ = sat48(integ + e 2^(GI-1)),
  out = sat48(integ + prop). A GP of 0 turns the proportional term off, and a GI of 0 stops the
  integrator, which keeps its value in out. The correction is out >>> 16.
  The code correction is added to ``CHIP_STEP`` and the carrier correction to ``CARRIER_FREQ``. When
  E exceeds L the local points are late, e is negative and the step shrinks, which moves the points
  earlier.
- Soft symbol: sat8(vPI >>> ``SYM_SHIFT``), one per block, to the reorder buffer.
- Lock: ``LOCK`` is set after four consecutive blocks with P at or above ``LOCK_THRESHOLD``, and
  cleared after four consecutive blocks below it.

The integrators and the lock state clear at every start.

The loop engine also answers the configuration unit's reads of the words that it holds or gathers:
``CODE_CORR``, ``CARRIER_CORR``, the four tracking values and every ``SLICE_ENERGY``. The
configuration unit passes bits 8 to 2 of the word address read and takes back one 32-bit word. The
loop engine already receives every slice's energies for the tracking select; before this, the
configuration unit took all 14 of them and the six loop words itself, 640 wires into its region at
the south centre, and the routed layout of run 17 showed a slice energy wire of 3.8 mm over a 0.8 mm
span and the slow corner's worst setup path on it.

The selection alone still left the read path from the north and south slices' energy registers to the AXI read
data about 1.9 mm long, timed in one ``clk_core`` period because it starts on ``clk_core`` and ends on
``clk_cfg``. Run 29b, with a balanced clock tree, missed setup on it by 0.95 ns at the slow corner in
high rate, and run 33 met it by only 0.018 ns with 2.66 ns of clock skew behind it. The loop engine
therefore registers the selected word on ``clk_cfg`` in its region on the spine. The half of the wire
from the slices to that register keeps one ``clk_core`` period, and the half on to the read data has
a whole ``clk_cfg`` period. The configuration unit captures its read data two ``clk_cfg`` edges after
it registers the address, so the new register takes the edge between and the read latency stays as
it was (interface document, Read timing).

Loop update latency
~~~~~~~~~~~~~~~~~~~

A block's update must reach the rotator and the interpolator within 20 cycles of the block's last
chip entering a slice. The chain is planned as follows, and an RTL assertion at the top level holds
the limit in every run of the testbench.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - dump, shift and energies in the slice
     - 6
   * - carry east to the loop engine
     - 2
   * - discriminators
     - 4
   * - loop filters
     - 3
   * - carry west
     - 2
   * - load with the multiples of the step and the frequency
     - 2
   * - total
     - 19

The count starts in the cycle in which the block's last chip stands in the slice's input registers.
The first plan gave the energies 3 cycles with six squarers a slice. We share one complex squarer
between the three arms, which moves them through it in turn and costs two more cycles, because six
squarers made each slice nearly twice its planned size.

Because chips enter with all three values, the late arm never dumps later than the others, and the
extra cycle that the first plan allowed for it is gone.

Both corrections load in the same clock cycle, but the interpolator then works on samples six
cycles older than the rotator's input register. Counted in accepted cycles from the cycle that holds
a block's last late point, the code correction is therefore in force from cycle 26 on and the carrier
correction from cycle 32 on, with ``smp_valid`` high in every cycle between. The bit-true model
applies the two corrections at these cycles. A gap in ``smp_valid`` inside that window moves the
cycles, because the loop counts clock cycles, so a closed loop stays exact across gaps only where they
fall outside it. The testbench runs closed-loop cases both ways: with a pause of at least 32 cycles
after the accepted cycle that follows the one holding each block's last late point, which leaves both
corrections in force from the next accepted cycle, and without one.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer holds 16,384 soft symbols in eight 512 x 32 macros, as two halves of 8,192 bytes
(half 0 in macros 0 to 3, half 1 in macros 4 to 7). The deinterleaver is a block interleaver of R rows
and C columns (``DEINT_ROWS``, ``DEINT_COLS``), with R x C a multiple of 4 and at most 8,192. Symbols
arrive in row order, and symbol i of a frame goes to byte p = (i mod C) R + (i div C), the column-order
position, which counters compute without a multiplier. Byte p of half h lies in macro 4h + p div 2048,
word (p div 4) mod 512, byte lane p mod 4, and is written alone with the write mask.

After a start no symbol is written until software issues ``SYM_SYNC``. The next ``SYM_SKIP``
symbols are then discarded, and the symbol after them is symbol 0 of a frame. Frames follow back to
back. A complete frame is handed to the read side, which streams its words in address order under
valid and ready, one word a cycle while ``sym_ready`` is high, with ``sym_last`` on the last. Halves
alternate, and a frame needs a free half when its first symbol arrives. If one half is being read and
the other holds a complete frame, the new frame is dropped whole and the sticky ``OVERFLOW`` flag is
set, so that frames stay aligned. An RTL assertion holds that the write side never writes the half
being read. The read side runs on the ungated ``clk_core`` and keeps the hand-over state, so stopping
the receiver discards only the frame being written.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Port 0 (read/write)
     - Port 1 (read)
   * - ``u_code.g_ram[0..3].u_ram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - AXI access on ``clk_cfg``
     - window refill on ``clk_core``
   * - ``u_reorder.g_ram[0..7].u_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - symbol writes on ``clk_core``
     - symbol port reads on ``clk_core``

Every macro stands behind a wrapper. Read data arrives after the falling edge, so a read has half a
cycle into a register placed at the macro's output pins. The kit gives these macros a typical view
only, so their timing carries a 10% derate, and every figure that rests on it is an estimate. The code
memory is read and written over AXI only while the receiver is stopped, so the two ports never meet on
one address. The reorder buffer's write and read sides always use different halves. In test mode every
macro is deselected.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``hr``
     - ``lr``
     - ``shift``
   * - ``clk_hr``
     - pin
     - 8.889 ns
     - 8.889 ns
     - 8.889 ns, switch only
   * - ``clk_lr``
     - pin
     - 13.333 ns
     - 13.333 ns
     - 13.333 ns, switch only
   * - ``clk_core``
     - clock switch output
     - from ``clk_hr``
     - from ``clk_lr``
     - from ``clk_scan``
   * - ``clk_cfg``
     - clock gate on ``clk_core``, enabled on alternate cycles
     - 17.778 ns
     - 26.667 ns
     - from ``clk_scan``
   * - ``clk_scan``
     - pin
     - 40 ns, scan gate only
     - 40 ns, scan gate only
     - 40 ns

The modes are ``hr`` (high rate), ``lr`` (low rate) and ``shift`` (scan shift), each with its own
constraints. In ``shift`` the switch's own registers still run on ``clk_hr`` and ``clk_lr``, so both
are defined there, asynchronous to ``clk_scan``. ``clk_scan`` is defined in every mode too, since its
gate stands in the switch, but in ``hr`` and ``lr`` that gate is held closed and the clock reaches
no register.

Clock switch
~~~~~~~~~~~~

The switch has three latch-based clock gates (``sky130_fd_sc_hd__sdlclkp``), one each for ``clk_hr``,
``clk_lr`` and ``clk_scan``, and one combiner, ``clk_core`` = NAND3 of the three inverted gate outputs,
built from clock inverters and a NAND3. No scan mux stands in series on the clock path, and the rise
and fall delays of the inverter and NAND stages nearly cancel. ``rate_sel`` is asynchronous. The gate
for ``clk_hr`` opens when a two-flop synchronizer on ``clk_hr`` sees ``rate_sel`` at 0 and the
``clk_lr`` gate's enable, itself synchronized into ``clk_hr``, at 0, and likewise for ``clk_lr``. The
old gate therefore closes on a low phase of its own clock before the new one opens on a low phase of
its own, so a switch never shortens a pulse. The hand-over takes about 80 ns, and ``rate_sel`` must
stay stable for at least 250 ns after each change, because a change taken back within the hand-over
can find both sides seeing the other one off. ``test_mode`` is static. It opens the scan gate and closes
the other two directly.

The input clocks must have high and low phases of at least 4.434 ns (``clk_hr``) and 6.6 ns
(``clk_lr``), so that with the distortion of the switch and of the paths to the pins no pulse of
``clk_core`` or of a forwarded clock is shorter than 4.4 ns (see Input duty cycle). The clock script
reports both pulse widths at the switch output and at the three forwarded pins from static timing at
the slow and fast corners. The acceptance check is the testbench's rate-switch run on RTL and netlists, which measures
every pulse on ``clk_core_out``.

Configuration clock
~~~~~~~~~~~~~~~~~~~

A toggle flop on ``clk_core`` enables the ``clk_cfg`` gate on alternate cycles, so ``clk_cfg`` pulses
are half a ``clk_core`` period wide and start on every other ``clk_core`` edge. The two clocks are
synchronous, and all paths between them are timed both ways with no exception. A pulse that crosses
from ``clk_core`` to ``clk_cfg`` is held for exactly two ``clk_core`` cycles, so that one ``clk_cfg``
edge samples it. Commands from ``clk_cfg`` to ``clk_core`` are toggles, which the core side turns into
one-cycle pulses.

Forwarded clocks
~~~~~~~~~~~~~~~~

``clk_core`` is forwarded on ``clk_core_out`` (east, for the decoder) and on ``clk_smp_out`` (west, for
the converter), and ``clk_cfg`` on ``clk_cfg_out`` (south, for the AXI master). Port delays count from
the mean clock arrival at the port registers, so each forwarded clock is balanced to the mean arrival
at its port's registers, and the converter and the decoder launch their data from the forwarded clock.

Unit clock gates
~~~~~~~~~~~~~~~~

Unit clock gates (``dsr_clock_gate``, built on ``sky130_fd_sc_hd__sdlclkp``) gate the rotator with its
input register, the interpolator, the code unit, each slice, the loop engine and the reorder write side.
Their enables come from the configuration and are registered in ``clk_core``. In the layout every unit
gate is copied at each cluster of its registers (see Clock distribution), and each copy takes the
unit's clock, enable and test enable. In idle, with the converter running and the receiver stopped,
only the trunk, the configuration registers, the clock unit and the reorder read side toggle, which
keeps idle power under 15% of full load.

A gate that closes on the edge at which a one-cycle pulse of its unit rises leaves the pulse high
until the gate opens again. Logic on another gate or on the ungated clock therefore counts such a
pulse where it rises. The loop engine keeps every slice's ``dump_valid`` of the cycle before and takes
a dump only where it rises, and the run control holds the loop engine's lock and block events for
two cycles from their rising edges, so that a write of 1 to ``IRQ_STATUS`` clears their bits while
the receiver is stopped. The reorder buffer's ungated side takes the write side's outputs only in
cycles in which the write side's gate is open.

Clock distribution
~~~~~~~~~~~~~~~~~~

Every path from the switch output to a register or macro clock pin has the same four stages: the
switch at the west pins, a trunk of four ``clkinv_16`` stages, a first cell (a unit gate copy, or a
clock buffer for ungated registers and SRAM pins) and a leaf. The tree builder builds none of it.
The trunk is placed by ``flow/clock_trunk.tcl`` after the first global placement and held, so the
second global placement works round it, and ``flow/clock_tree.tcl`` places the rest at the tree
step. The tree builder then only propagates the clocks.

Budgets are at ss_100C_1v60 with the 5% late derate on every cell and wire after the switch. The
loads and wires are those of run 43 after routing (flow extraction with the kit's rules), and the
per-layer figures of the run records are met4 0.23 ohm and 0.18 fF per um, met5 0.023 ohm and
0.24 fF per um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load and wire
     - Budget (ns)
   * - pin and switch
     - pin wire, ``sdlclkp_4`` source gate, ``clkinv_4``, ``nand3_4``
     - the first trunk inverter (41 fF) 60 um away
     - 0.70
   * - trunk stage 1
     - ``clkinv_16`` beside the switch, held
     - the three branch inverters and 1.67 mm of wire, 0.50 pF
     - 0.55
   * - trunk stage 2
     - ``clkinv_16`` at the centre of each west half, and the east branch's repeater, held
     - four inverters at the centres of the half's quarters, 1.59 to 1.71 mm of wire and 0.38 to 0.57 pF (the east repeater drives one inverter)
     - 0.70
   * - trunk stage 3
     - ``clkinv_16`` at the centre of each quarter, held
     - four tap drivers at the centres of its quarters (sizes 16 to 4 after the trim), 0.54 to 1.04 mm and 0.21 to 0.35 pF
     - 0.60
   * - trunk stage 4, tap driver
     - ``clkinv_16``, held
     - the first cells of its tap (5 to 15 pins of 2 to 8 fF) and the tap net, 0.28 to 1.05 mm and 0.07 to 0.32 pF
     - 0.57
   * - trunk total
     -
     -
     - 2.42
   * - gate
     - ``sdlclkp_4`` copy, or ``clkbuf_4`` or a clock delay buffer for ungated registers
     - up to four ``clkbuf_16`` inputs (32 fF) and up to 240 um of wire, about 55 fF
     - 0.57
   * - leaf
     - ``clkbuf_16`` (trimmed to 8 or 4 where lightly loaded)
     - up to 30 registers within 120 um, at most about 90 fF
     - 0.47
   * - total
     -
     -
     - 4.16

The limit is 4.5 ns, and the 0.34 ns left is the margin for routing and the next placement change, so
every figure is judged with the kit's extraction rules. The clock script reports each sink's path by
these stages and the worst of each stage against its budget. The trunk stages carry more load than
a binary tree's would, but there are four of them and not six: on run 42's six stages each took 0.39
to 0.63 ns, and 2.9 ns in all to the latest tap.

Trunk and tap grid
^^^^^^^^^^^^^^^^^^

The tap grid follows the registers, not the die: half of the die is SRAM. After the first global
placement the register clock pins, and the SRAM clock pins counted as 60 registers each, are split
into three branches. The east branch takes every sink east of the reorder macros' west edge (the
band between the reorder groups and the reorder macros' far pins, about 530 sinks), and the west part
is halved by weight along its longer side. Each west half is then quartered twice by weight, halving
along the longer side of each group, which gives 16 taps of about 500 registers for each half. Every
trunk cell stands at the centre of the sinks it serves: stage 1 beside the switch, stage 2 at the
centres of the two west halves, and so on to the 32 west tap drivers. The east branch is light but
far, so its stage 2 inverter stands on the first stage's run, level with the west halves' inverters,
where it adds little wire to stage 1, its stage 3 inverter is a repeater at the centre of the east
sinks, and its four tap drivers stand at the centres of their quarters. Every register is marked with
its tap. At the tree step a register that the second global placement moved more than 400 um from its
tap, or that placement repair made, hangs on the nearest tap instead: marks alone hung a cluster at
the west pins on a tap at the south end of the spine, 1.9 mm away, and made that tap 0.3 ns late.

The trunk and tap nets are held from repair, get a non-default rule of double spacing on met4 and
met5, and are routed ahead of the signal nets, on met4 and met5 only. Their cells are held and their
sites kept from other cells, and none stands in the code window's strip, which its own cells fill.
The other upper levels of the tree (first cell to leaves, and the SRAM pin paths up to the leaf) run
on met3 to met5.

The nets of one stage still differ in length, and the trunk is balanced by size after routing: from
stage 2 down, each inverter takes the smallest of the sizes 16, 8 and 4 that keeps the latest clock
pin below it no later than the latest clock pin of the block, with its own edge under 0.6 ns at ss
(see Trim).

Gate copies and leaves
^^^^^^^^^^^^^^^^^^^^^^

At the tree step each unit's registers of one tap are halved until every cluster holds at most
120 registers within 160 um, and a cluster of fewer than 30 registers joins the nearest cluster of
its unit within 160 um, if the two then span no more than 240 um. Each cluster gets its own copy of
the unit gate at its centre, on its registers' tap. Each copy drives ``clkbuf_16`` leaves of at
most 30 registers, four for a full cluster. A leaf of 30 registers and 250 um of wire (89 fF) gives
a 109 ps edge at the typical corner with ``clkbuf_16`` and 163 ps with ``clkbuf_8``, against the
150 ps limit, so the leaves are size 16 unless the trim finds a lighter one fast enough. Ungated
registers get a ``clkbuf_4`` in the gate's place, whose delay at 55 fF and a 0.34 ns input edge
(0.54 ns at ss) is close to the gate's (0.60 ns). Where that leaves a cluster early, as in the east branch, whose taps have few loads,
the tree step makes the buffer a clock delay buffer, ``clkdlybuf4s25_2`` or ``clkdlybuf4s50_2``,
whichever brings its registers nearest the median register arrival. The clock cells join the
placement region of their registers, since the legalizer moves a cell that is not in a region's group
out of it; only the code window's strip, under 30 um wide, has no room for them. No clock cell is smaller than size 4, and every one is held and kept from
resizing. The configuration gate's copies all define ``clk_cfg``.

SRAM clock pins
^^^^^^^^^^^^^^^

The 24 SRAM clock pins (both ports of all twelve macros, up to 1 mm apart on one macro) each have a
path of their own from the nearest tap. Its first cell is a copy of the gate that clocks the pin in
the netlist (the configuration gate for port 0 of the code macros, which is written over AXI, and the
code unit's gate for their port 1) or, for the reorder macros, which are ungated, a clock buffer. It
stands half way from the tap to the pin, so that the tap driver takes part of the long wire, and
drives a leaf clock buffer held on the free site nearest the pin, in the macro's keep-out, with the
pin (about 7 fF) and its diode as the load. The keep-out's hard blockage gives up the leaf's sites.
At the tree step a first buffer takes size 4, 8 or 16 (a gate copy stays ``sdlclkp_4``, the largest
gate of the kit), and the leaf size 16, 8 or 4 or a clock delay buffer (``clkdlybuf4s25_2`` or ``clkdlybuf4s50_2``), whichever brings the pin nearest the
median register arrival; the leaf is trimmed again after routing, and the clock script lists every
pin against the registers' arrival at ss and ff. A delay buffer never drives the long wire: as a
first cell it took 1.27 ns in a trial.

Forwarded clocks
^^^^^^^^^^^^^^^^

``clk_core_out`` (east) and ``clk_smp_out`` (west) are driven by a copy of a register path from the
tap nearest their pins: a ``clkbuf_4`` in the gate's place beside the tap driver and a clock buffer at
the pin, which is chosen by the pulse widths it gives there. ``clk_cfg_out`` (south) has its own copy
of the configuration gate, so it carries ``clk_cfg`` and not ``clk_core``, and a clock buffer at the
pin drives the port.

Trim
^^^^

The placement estimates at the tree step read the trunk's stages 0.1 to 0.2 ns light and the gates'
loads unevenly, so the tree is trimmed once on the routed wires, with the kit's extraction rules, at
ss in ``hr``, before the flow's repair after routing (``flow/clock_trim.tcl``). From stage 2 down to
the tap drivers, and then for each cluster's leaves and each SRAM pin's leaf, a cell takes the
smallest size that keeps the latest clock pin below it no later than the latest clock pin of the
block. Only smaller sizes are taken, so every cell stays on its site, and the nets of the cells that
changed are routed again. Leaves smaller than 16 stand only where their edges stay under 0.22 ns at
the slow corner, about 0.14 ns at the typical one. The first buffer of an ungated cluster may also
slow down within its footprint (``clkbuf_4`` to size 2 or 1, ``clkdlybuf4s25_2`` to
``clkdlybuf4s50_1``), with its own edge under 0.6 ns.

Skew is held to 0.6 ns over every register and macro clock pin of ``clk_core`` and ``clk_cfg`` in
each functional mode, and aimed at 0.45 ns at ss and 0.6 ns at ff. Clock-pin edges are aimed at
140 ps at the typical corner, against the limit of 150 ps. The trunk and tap nets (about 10 pF) toggle in idle and add about
4 mW, about 9% of full load in idle with the gates closed.

Input duty cycle
^^^^^^^^^^^^^^^^

The low and high phases of ``clk_smp_out``, ``clk_core_out`` and ``clk_cfg_out`` must each be at
least 4.4 ns at the pin, since the converter, the decoder and the AXI master run on them. The trunk's
inverters pass both edges alike, so the distortion comes from the switch, the gate or clock buffer
and the cells on to each pin. The clock script measures the shortest pulse at each pin at ss and ff on
sign-off's extraction of the layout of record, and the input rule in the section on the clock switch
is set from the worst of them. From a 50% ``clk_hr`` (4.4445 ns) the low pulse of ``clk_smp_out``
reads 4.411 ns at ss, a loss of 33.5 ps, so an input phase of 4.434 ns leaves 4.4 ns at that pin.

Resets
------

Each domain's reset is asserted and released through its own two-flop synchronizer, so every reset
edge is synchronous to its domain and the clocks keep running through it. ``rst_n`` resets the
``clk_core`` domain and clears the data path, not the configuration. ``cfg_aresetn`` resets the
``clk_cfg`` domain alone, so the configuration returns to its defaults and the receiver stops. The run
control registers ``RX_ENABLE`` for the unit gates, so they close one ``clk_core`` edge after the
configuration changes, and the units may run that edge with the reset values. A start drops what they
formed in it, as it drops what a stop leaves. The
switch and the ``clk_cfg`` toggle are reset only at power-on, when both resets are low together, and
follow ``rate_sel`` through either reset alone. At power-on the switch is closed and ``clk_cfg`` has no
edges, so while both pins are low both reset synchronizers are also cleared asynchronously. They are
released only through edges of their own clocks, after the switch has opened.

The synchronized ``rst_n`` is registered once more in each region of the die (each slice, the run
control, rotator, interpolator, code unit, loop engine and reorder buffer, 20 copies), so that no
reset net crosses the die within one cycle: on run 42 four recovery checks of slice 8 stood at
+0.41 ns with ideal clocks. The core therefore leaves reset on the third ``clk_core`` edge after the
synchronizer sees ``rst_n`` high, one edge later than before, and the configuration takes the run
control's copy. In ``test_mode`` every copy passes the pin's reset straight through.

No port accepts a transfer while the logic behind it is in reset. ``sym_valid`` is low during a core
reset, AXI accesses that reach the core side get SLVERR, and the AXI channels are not ready during a
configuration reset. The minimum lengths (16 cycles of the slowest clock that the reset must clear) and
the outcome of each reset are in the interface document. Data-path registers have no reset where
nothing depends on their value, to keep the reset tree small.

A start (``RX_ENABLE`` from 0 to 1, or the release of ``rst_n`` with ``RX_ENABLE`` set) clears the
rotator phase, the interpolator history and timing, the chip assembly, the counters, the code window,
the accumulators, the loop integrators, the lock state, the tracking values, the ``OVERFLOW`` and
``SYNCED`` flags and the reorder write side. Every ``SLICE_ENERGY`` keeps its value until the run's
first block. The rotator accepts samples only once the code window is ready. A stop closes the unit gates and freezes their state until
the next start.

Scan and test mode
------------------

In ``shift``, ``scan_en`` opens every unit gate through its test enable, the macros are deselected and
the internal resets follow ``rst_n`` directly. Every flop of ``clk_core`` and ``clk_cfg`` is scanned,
except the synchronizers. There are 16 chains, balanced and stitched by placement, and no chain ends
on a synchronizer's first stage. The scan ports stand in the RTL with ``scan_out`` tied low, and the
chains are added in layout.

Floorplan
---------

The outline is a rectangle 1.3 wide to 1 high. Utilization is taken as the synthesized standard-cell
area over the core area less the macros as placed, and starts at 56%. A macro as placed is its box
grown by its own 75 um keep-out, so where two keep-outs overlap across a 60 um channel each macro
still counts its own. The macros are 4 x 0.203 mm2 (1024 x 8) and 8 x 0.285 mm2 (512 x 32), 3.09 mm2
in all, and 5.25 mm2 as placed with the keep-outs as drawn, where the specification gives about
5.2 mm2. The core therefore comes from the measured cell area: core area = 5.25 mm2 + cell area /
0.56. At RTL freeze that gave 860,883 um2 of cells over a core of 6.785 mm2, and the floorplan
checker holds the placed layout to 56 +/- 2% by this definition.

Beside it, the checker reports the density over the placeable area, the core less the union of the
keep-outs (2.14 mm2). This is a figure, not a target: 40.3% for the synthesized cells, and higher
once taps, buffers and the clock tree are placed.

Only the taps, the buffers at the SRAM outputs, the antenna diodes at their inputs and the clock
leaves at their clock pins stand in a keep-out. The rows reach into the keep-outs to carry them. Once they are legalized they are held, and
every site that they leave free gets a hard placement blockage, so that the legalizer moves logic out
of the keep-outs and never back in. The checker verifies both.

Data flows from west to east. The clock unit, the rotator and the interpolator sit at mid-height
behind the west pins. Two code macros sit in the north-west corner and two in the south-west corner,
and the code window logic lies between them. The interpolant bus is registered at the interpolator and
runs east along a horizontal spine through the middle, with the slices in two rows north and south of
it, each slice in its own placement region and registering its own copy of the bus, so that the
fan-out costs one cycle. Four reorder macros form a 2 x 2 group in the north-east corner and four in
the south-east corner, and the loop engine and the reorder control lie in the band between them, next
to the east pins. The configuration logic lies at the south centre, where the south pins gather. Every
macro edge with pins faces a channel of at least 60 um or the core edge, and macros are placed with
their read ports towards the logic that captures them.

Power grid and supply
~~~~~~~~~~~~~~~~~~~~~

The power grid uses met1 rails, met4 stripes and met5 straps, with the macros joined from met5 over
their own met4 rings. Signal routing uses met1 to met5. The met5 straps run east to west, 4.8 um
wide, one of each net every 54.4 um, 42 of each in all, and they run through the core margin to the
west and east edges of the die. Each strap is centred midway between two met5 routing tracks (a
multiple of 3.4 um from the die origin), so it blocks two tracks, where a strap centred near a
track would block three.

The width is set by the vias to the SRAM rings. Each ring has vertical met4 bars 1.74 um wide,
which leave room for one column of via4 cuts. The cuts are 0.8 um on a 1.6 um pitch with 0.31 um of
met5 round them, so n cuts need a strap 1.6n - 0.18 um wide, and a 4.8 um strap takes three. The
IR solver draws each macro's current from a single node on each bar of its ring, at the macro's
mid-height, so the via on the strap nearest that node carries most of it. With one cut that via
read up to 5.2 mA (run 31). Three cuts draw a little more to it, up to 5.7 mA, which is 1.9 mA a
cut, and two would carry about 2.8 mA each (trial 6 in the run record Power grid under the chip's
supply). A real macro spreads its current over the whole ring, so these figures err on the high
side.

Because met5 is the top metal of the kit, nothing of the chip passes over the block, and the chip
can reach the grid only at the block's edges. We assume a supply ring round the block at chip level,
with its west and east sides on met4, and a short met5 stub from the ring to the end of every strap
at the die edge, joined by vias to the ring side of its own net. The block's VDD and VSS pins are
therefore a 4.8 x 4.8 um box on met5 at both ends of each strap, on the die edge, 84 for each net,
and nothing else. Each pin counts as an ideal source at the supply, because the drop in the ring
and in the chip's grid belongs to the chip. The met4 stripes end on the north and south edges and a
ring could feed them too, but we leave that out, so our drop figures err on the high side. Both
edges must be fed, because the straps carry the current across the die.

Static IR drop is at most 3% (54 mV at 1.8 V) on each rail, fed this way, at the power of the
sustained workload at the typical corner, with 4 mW added to every SRAM as if all twelve were
active at once. The macros' Liberty views charge the same clock-pin energy on every edge, whether
the port is selected or not, so they say nothing of the array current of a read or a write, and
the 4 mW is our allowance for it. Every via4 of the grid, in the solver's currents for that
workload, carries at most the technology LEF's average current limit, 2.49 mA a cut.

Verification
------------

The bit-true Python model (``model/dsr_model.py``) computes every result of the data path from the
formats above, and ``model/gen_cases.py`` writes its cases to ``tests/cases``. The self-checking
top-level testbench is written from this specification and the interface document, and has at most
12 runs that together take under 40 seconds on RTL. They are the sustained workload at high rate
(which gives the activity for power and prints ``FIGURE chips_per_cycle`` and
``FIGURE symbol_words_per_cycle``), low rate at 150 Mcps (``FIGURE lr_chips_per_cycle``), closed-loop
tracking at 150 Mcps plus 25 ppm and with 256-chip blocks at two signal levels, the exact cases at
the code wrap, at 30 Mcps and below one sample a half chip, idle, twenty rate switches each way with a
pulse check on ``clk_core_out``, each reset alone and together at its minimum length, AXI accesses and
collisions, and deinterleaver geometries with back-pressure, overflow and frame sync. The chip figures
are measured with the loop gains at zero, where the configured rate is exact, from two reads of
``CHIP_COUNT``. A symbol word rate is counted from the first word of a frame to its last with
``sym_ready`` high.

The design is signed off by the sign-off command in all three modes, at the slow and fast corners, on
one layout. The project's own scripts measure utilization, insertion delay, skew, the idle-power ratio
and the scan shift through every chain.
