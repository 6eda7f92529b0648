Interface
=========

Crewel-DSR has four interfaces: the sample port from the converter on the west edge, the symbol port
to the decoder on the east edge, the AXI4-Lite configuration port on the south edge, and the clock,
reset and test pins. This document gives what is seen at the ports and in the registers, and the
outcome wherever two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 6 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_hr``
     - in
     - 1
     -
     - west
     - 112.5 MHz input clock for high rate
   * - ``clk_lr``
     - in
     - 1
     -
     - west
     - 75 MHz input clock for low rate, asynchronous to ``clk_hr``
   * - ``rate_sel``
     - in
     - 1
     - async
     - west
     - 0 runs ``clk_core`` from ``clk_hr``, 1 from ``clk_lr``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``smp_data``
     - in
     - 64
     - ``clk_core``
     - west
     - four complex samples, sample n in bits 16n+15 to 16n, I in the upper byte, signed 8-bit
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - the cycle carries four samples (no back-pressure)
   * - ``clk_smp_out``
     - out
     - 1
     -
     - west
     - forwarded ``clk_core`` for the converter, which launches ``smp_data`` from it
   * - ``sym_data``
     - out
     - 32
     - ``clk_core``
     - east
     - four soft symbols, frame byte 4j in bits 7 to 0 of word j
   * - ``sym_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - word valid
   * - ``sym_last``
     - out
     - 1
     - ``clk_core``
     - east
     - last word of a frame
   * - ``sym_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the decoder takes the word
   * - ``clk_core_out``
     - out
     - 1
     -
     - east
     - forwarded ``clk_core`` for the decoder
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 
     -
     - ``clk_cfg``
     - south
     - AXI4-Lite slave, 14-bit byte address, 32-bit data, ``cfg_wstrb``, no ``prot`` signals
   * - ``cfg_irq``
     - out
     - 1
     - ``clk_cfg``
     - south
     - interrupt, high while any enabled bit of ``IRQ_STATUS`` is set
   * - ``cfg_aresetn``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - south
     - forwarded ``clk_cfg`` for the AXI master
   * - ``clk_scan``
     - in
     - 1
     -
     - south
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``clk_scan`` and test behaviour
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - south
     - shift enable, also opens every unit clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk_scan``
     - south
     - the sixteen scan chains

AXI responses are OKAY (0), SLVERR (2) and DECERR (3).

Clocks and reset timing
-----------------------

``clk_hr`` and ``clk_lr`` must each have high and low phases of at least 4.434 ns and 6.6 ns, so that
with the distortion of the switch and of the paths to the pins no pulse of ``clk_core``, ``clk_smp_out``,
``clk_core_out`` or ``clk_cfg_out`` is shorter than 4.4 ns. ``rate_sel`` must stay
stable for at least 250 ns after each change and through the release of a power-on reset. The switch
hands over between two synchronizers, and a change that is taken back before the hand-over ends can
let both gates open for a moment, which would cut a ``clk_core`` pulse short. ``clk_cfg`` runs at
half the rate of ``clk_core``, and its rising edges coincide with every other rising edge of
``clk_core``. Samples and symbols are timed against ``clk_core`` (use ``clk_smp_out`` and
``clk_core_out``), the AXI port against ``clk_cfg`` (use ``clk_cfg_out``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 cycles of ``clk_core`` at the rate in use, or of ``clk_lr`` while ``rate_sel`` changes
     - clears the data path, the code window, the loop state, the reorder buffer and the symbol port
       (``sym_valid`` low); keeps the configuration
   * - ``cfg_aresetn`` alone
     - 16 cycles of ``clk_cfg`` at the rate in use (427 ns at low rate)
     - the configuration registers take their reset values, so ``RX_ENABLE`` is 0 and the receiver
       stops. The core's registers keep their values, except ``STATUS.OVERFLOW``, which is cleared.
   * - both together (power-on)
     - 16 cycles of ``clk_lr`` after both input clocks run
     - as both of the above, and the clock switch and the ``clk_cfg`` toggle are reset

While the core is in reset, AXI accesses to registers marked *core* and to the code memory get SLVERR,
and the configuration registers stay accessible. While the configuration is in reset, the AXI channels
are not ready (``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low). After ``rst_n`` is released
with ``RX_ENABLE`` set, the receiver starts again as on an enable and waits for a new ``SYM_SYNC``.
During a configuration reset the frame being written is discarded, and frames that are already complete
are still delivered whole on the symbol port. The clock switch keeps following ``rate_sel`` through
either reset alone.

Register map
------------

Byte addresses, 32-bit registers. Writes honour ``cfg_wstrb`` by byte. *core* marks a register that is
sourced from the ``clk_core`` side, which gives SLVERR while the core is in reset. *stopped* marks a
register that can be written only while ``RX_ENABLE`` is 0, and a write while it is 1 gets SLVERR and
changes nothing. W1P bits act when written with 1 and read as 0. Unmapped addresses give DECERR. Bits
that the table does not list read 0 and ignore writes, address bits 1 and 0 are ignored, and a read
that gets SLVERR or DECERR returns 0. A write while the receiver runs takes effect by the second
accepted cycle after its response, and the two fields of ``SHIFTS`` may act on different blocks.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4453520E
     - 0x44535200 plus the number of slices (14)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RX_ENABLE``, [1] ``CODE_RESTART`` (W1P), [2] ``SYM_SYNC`` (W1P)
   * - 0x008
     - ``STATUS``
     - RO core
     - 0
     - [0] ``LOCK``, [1] ``OVERFLOW``, set when a frame is dropped and cleared by a start, a core
       reset, a configuration reset or a write of 1 to ``IRQ_STATUS`` bit 1, [2] ``CODE_READY``,
       [3] ``CLK_LR``, [4] ``SYNCED``, set by a ``SYM_SYNC`` taken while running and cleared by a
       start or a core reset
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] lock change, [1] overflow, [2] block dump of the tracking slice. A start clears ``LOCK``
       without a lock-change event.
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - the same bits, set by their events. Writing 1 to bit 1 also clears ``STATUS.OVERFLOW``. An
       event in the ``clk_cfg`` cycle of a write of 1 to its bit leaves the bit set.
   * - 0x020
     - ``CARRIER_FREQ``
     - RW
     - 0
     - carrier frequency, cycles per sample times 2^32, signed
   * - 0x024
     - ``CHIP_STEP``
     - RW
     - 0x30000000
     - half-chip step in samples, 3 integer and 29 fraction bits (reset value 1.5)
   * - 0x028
     - ``CODE_LENGTH``
     - RW stopped
     - 0x3FF
     - [14:0] code length in chips minus 1, at least 2 (3 chips)
   * - 0x02C
     - ``CODE_PHASE``
     - RW
     - 0
     - [14:0] code chip of the first chip after a start or ``CODE_RESTART``, below the length
   * - 0x030
     - ``BLOCK_LENGTH``
     - RW stopped
     - 0x3FF
     - [15:0] block length in chips minus 1, values below 255 act as 255
   * - 0x034
     - ``SHIFTS``
     - RW
     - 0
     - [3:0] ``DUMP_SHIFT`` (above 12 acts as 12), [11:8] ``SYM_SHIFT``
   * - 0x038
     - ``LOOP_GAINS``
     - RW
     - 0
     - [4:0] ``CODE_GP``, [12:8] ``CODE_GI``, [20:16] ``CARRIER_GP``, [28:24] ``CARRIER_GI``
   * - 0x03C
     - ``TRACK_SLICE``
     - RW
     - 0
     - [4:0] the slice whose dumps drive the loops, values above the last slice select the last
   * - 0x040
     - ``LOCK_THRESHOLD``
     - RW
     - 0
     - prompt energy for lock
   * - 0x044
     - ``SLICE_ENABLE``
     - RW
     - all ones, one bit a slice (0x3FFF with 14 slices)
     - one bit a slice, 0 stops its clock, and bits above the last slice read 0. A tracking slice that
       is stopped gives no loop update, soft symbol or tracking interrupt, while ``BLOCK_COUNT``
       counts on. A slice enabled again while running gives values that are free until its third
       dump.
   * - 0x048
     - ``DEINT_ROWS``
     - RW stopped
     - 4
     - [13:0] R, at least 1
   * - 0x04C
     - ``DEINT_COLS``
     - RW stopped
     - 1
     - [13:0] C, at least 1, with R times C a multiple of 4 and at most 8,192
   * - 0x050
     - ``SYM_SKIP``
     - RW
     - 0
     - [13:0] symbols discarded after ``SYM_SYNC``, taken at each ``SYM_SYNC``
   * - 0x060
     - ``BLOCK_COUNT``
     - RO core
     - 0
     - blocks dumped since the start
   * - 0x064
     - ``CHIP_COUNT``
     - RO core
     - 0
     - chips entered into the slices since the start, skipped chips included
   * - 0x068
     - ``CODE_CORR``
     - RO core
     - 0
     - code-loop correction of the step in force
   * - 0x06C
     - ``CARRIER_CORR``
     - RO core
     - 0
     - carrier-loop correction of the frequency in force
   * - 0x070 to 0x078
     - ``TRACK_EARLY``, ``TRACK_PROMPT``, ``TRACK_LATE``
     - RO core
     - 0
     - E, P and L energy of the tracking slice's last block, cleared by a start
   * - 0x07C
     - ``TRACK_IQ``
     - RO core
     - 0
     - [15:0] prompt I, [31:16] prompt Q of the tracking slice's last block, cleared by a start
   * - 0x080 + 4s
     - ``SLICE_OFFSET[s]``
     - RW
     - 4s mod 64
     - [5:0] code offset of slice s in chips. Unused words in 0x080 to 0x0FF read 0 and take writes
       with OKAY, changing nothing.
   * - 0x100 + 4s
     - ``SLICE_ENERGY[s]``
     - RO core
     - 0
     - prompt energy of slice s's last block, kept until the run's first block. Unused words in
       0x100 to 0x17F read 0 and take writes with OKAY, changing nothing.
   * - 0x1000 to 0x1FFF
     - ``CODE_MEM``
     - RW core stopped
     - none
     - word w holds code chips 32w to 32w+31, chip 32w+j in bit j; bit value 0 means +1

Read timing
-----------

Every read has the same latency, whatever its address and response. Counted in ``clk_cfg`` cycles
from the cycle of its AR handshake, a read of an idle port runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - AR handshake, the address goes into the AR buffer
   * - 1
     - the read leaves the buffer and its response (OKAY, SLVERR or DECERR) is decided
   * - 2
     - the loop engine registers the addressed word at the end of the cycle, for ``CODE_CORR`` to
       ``TRACK_IQ`` and ``SLICE_ENERGY``
   * - 3
     - the read data is taken into ``cfg_rdata`` at the end of the cycle, the loop engine's word as
       registered and every other register and the code memory word as they stand
   * - 4
     - ``cfg_rvalid`` is asserted and held, with ``cfg_rdata`` and ``cfg_rresp``, until ``cfg_rready``

A read that has to wait, behind a write or behind an earlier response that the master has not yet
taken, counts cycle 1 from the cycle in which it leaves the buffer. The AR buffer is free again from
cycle 2, so the master can hand over the next address while a read is under way.

A read returns the value that the register held at the end of cycle 3, or of cycle 2 for the words
of the loop engine. For example, if a block ends and ``SLICE_ENERGY[s]`` changes during cycle 3 of a
read of it, that read returns the energy of the block before, and the next read returns the new one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write and a read pending in the same ``clk_cfg`` cycle
     - The write is served first, so a read of the same address returns the new value. The port
       serves one transaction at a time.
   * - AW and W arriving in different cycles
     - The write waits for both, in either order. Reads are served meanwhile.
   * - Several writes, or several reads
     - Served in order, and their responses come in that order.
   * - Code memory access while ``RX_ENABLE`` is 1
     - SLVERR, nothing written, read data 0. The code unit reads the memory only while running, so
       the two macro ports never meet on one address.
   * - A *stopped* register written while running
     - SLVERR, no change.
   * - ``CTRL`` with ``RX_ENABLE`` and ``SYM_SYNC`` in one write
     - The receiver starts and the sync command is taken right after the start, so the count of
       ``SYM_SKIP`` begins with the first symbol of the run.
   * - A write to a read-only register
     - SLVERR, no change.
   * - ``CODE_RESTART`` or ``SYM_SYNC`` written while the core is in reset or stopped
     - The command is dropped.
   * - ``CODE_RESTART`` while running
     - The window is emptied and reloaded from ``CODE_PHASE``. The rotator and the interpolator run
       on. A chip is formed in the next cycle with ``smp_valid`` high after the cycle that holds its
       late point, and chips formed before the window is ready are dropped. The first chip formed
       after that is chip 0 at ``CODE_PHASE``, even when its late point came before the restart. The
       block and the sums restart with it, and ``CHIP_COUNT`` and ``BLOCK_COUNT`` keep counting.
   * - Frame complete while the other half is being read
     - The frame waits. A frame that starts while both halves are occupied is dropped whole,
       ``STATUS.OVERFLOW`` is set and stays set until it is cleared, and the overflow interrupt bit is
       set. Frames stay aligned.
   * - ``SYM_SYNC`` while frames are being written
     - The partial frame is discarded and the count of ``SYM_SKIP`` starts again.
   * - A symbol in the same cycle as a start or a ``SYM_SYNC``
     - It belongs to no frame and is discarded.
   * - Complete frames left from the previous run at a start
     - They are still delivered in order. The halves keep alternating across runs.
   * - ``sym_ready`` low
     - The word is held. No word is lost or repeated.
   * - ``rate_sel`` change during traffic
     - ``clk_core`` stops for a few cycles of each clock and resumes at the new rate (``rate_sel`` held
       at least 250 ns). No pulse is
       shorter than the shorter input phase. Data in flight is kept, and the samples are timed to the
       new clock from the first edge after the switch.
   * - ``rst_n`` during a symbol word
     - ``sym_valid`` falls with the reset. The frame is lost.
   * - ``cfg_aresetn`` during an AXI transfer
     - The transfer is abandoned without a response. The master must restart its AXI state too.
