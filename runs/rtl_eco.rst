RTL ECO of release 1.5 (run 48)
===============================

Run 48 is release 1.4's routed layout (run 47) with two changes of the RTL made as an ECO, and the
release's constraints. The frozen RTL in ``rtl/`` and the frozen constraints in ``constraints/``
still build the layout's base, so the flow reaches the skew ECO's result exactly as in release 1.4.
The release's RTL and constraints are the frozen ones with the patches of ``eco/`` applied to a
copy (``eco/rtl``, ``eco/files.f``, ``eco/constraints``), and sign-off, the testbench, the release's
synthesis and our checks of the final layout read the copies. ``flow/rtl_eco_start.tcl`` saves the
skew ECO's result without fill as the ECO's start, and ``flow/rtl_eco.tcl`` makes the change on it.

A block end held across a stop
------------------------------

A stop closes the slice clock gates after the edge on which a block's last chip enters the slices'
input registers, so ``dump_q`` keeps the block end through the stop. The first gated edge after the
start acted on it: the energy unit took the interrupted block's sums, with the ``DUMP_SHIFT`` in force
at that edge, and six cycles later wrote them to ``SLICE_ENERGY``. With ``SHIFTS`` written from 4 to
0 while stopped, slice 0 read 0x007E490A where the block at shift 4 gave 0x00008008. A stop that
leaves the block end on the chip bus, one cycle earlier, gave the same two cycles after the start.

The slices now drop both. The energy unit's first stage valid takes ``dump & ~start``, so a block end
acted on in the start cycle moves no energy, and ``clear_q`` takes ``chip_clear | start``, so a block
end on the bus meets a clear in the cycle after, before the bus's own clear arrives. Both gates sit in
front of register inputs. A first version (48a) ORed ``start`` into ``clear_q``'s loads instead,
which put the start wire in front of the arms' adders: the flow's timing of that layout read -4.50 ns
of setup at ss, from ``u_run.start`` through the new tree and the clear to
``g_slice[11].u_slice.u_energy.middle_i[27]``.

``block_end_at_start``, a new case of the testbench's ``resets`` run, stops the receiver at each of the
40 cycles after a block end, changes ``DUMP_SHIFT`` and starts again, and a second pass holds
``cfg_aresetn`` for 16 ``clk_cfg`` cycles at the same moments. On the frozen RTL it fails at offsets 7
and 8::

    ERROR: SLICE_ENERGY[0] after a stop 7 cycles after a block end and a start at DUMP_SHIFT 0: 1a9ac571, expected 001a9641 (block 2 at DUMP_SHIFT 4) or 0027a694

The older stop sweep (``stop_at_block_end``) had demanded that ``SLICE_ENERGY`` equal the block that
``BLOCK_COUNT`` counted, which the release drops where the stop holds its end. It now accepts the
counted block or the value from before its dump, as the specification does, and counts each: 14
reads of the counted block, 28 of the older value and 70 where the two agree.

An assertion across a power-on reset
------------------------------------

``read_latency`` compared ``$rose(rvalid)`` with ``$past(read_request, 3)``. While both resets are
low, ``clk_cfg`` has no edges, so after the release the history still held a read that the reset had
abandoned. The check now waits until the reset has been sampled high in each of the three cycles it
looks back over. The synchronized reset of the configuration rises only on a ``clk_cfg`` edge, so at
least one sample after any reset reads it low. ``loop_latency`` also looks back across such a reset,
but every sample in its window after the release has the run control in reset, where ``rx_en_q`` low
counts as loaded, so it cannot fail there. No other assertion samples history.

``abandoned_read`` pulls both resets low 0 to 3 ``clk_core`` cycles after the AR handshake of a
``CHIP_STEP`` read, at each rate, and checks that no response comes and that ``ID`` reads 0x4453520E
after the release. With the slices' change alone in place, the simulator reported::

    ERROR: rtl/dsr_axi_slave.sv:175: [ProcAssertFail] concurrent assertion failed

four times (offsets 2 and 3 at each rate), and with both changes the ``resets`` run passes with seeds
1, 2 and 3.

The layout change
-----------------

``flow/rtl_eco.tcl`` adds 51 cells in free sites, with every other cell locked and the keep-outs
closed by hard blockages until routing and antenna repair are done: in each slice an ``or2_2`` before
``clear_q``'s D, an ``and2b_2`` before ``u_energy.stage_valid[0]``'s D and a ``buf_2`` for ``start``,
and a tree from ``u_run.start`` to them (a ``buf_8`` root beside the register, a ``buf_8`` repeater
half way to the middle of the north and of the south slices and a ``buf_8`` at each middle, and a
``buf_4`` for each of four groups). The slices lie 0.5 to 1.8 mm from the register. With a single ``buf_4`` root the edge at the
group buffers came to 2.8 ns, and without the repeaters the north half's input edge read 1.61 ns,
over the 1.5 ns limit.

The router routed the touched nets again with no violation, and repaired the antenna violations on
them in three rounds, which placed three diodes. Sign-off's frozen check against the start passes on
ports, pins, pin order, outline and placement::

    figures: cells_added=51 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=549

The start's paths into the new gates keep most of a cycle. The flow's timing of the final layout at ss
in ``hr`` reads +2.44 ns into ``u_energy.stage_valid[0]`` (slice 4) and +0.61 ns into ``clear_q``
(slice 7, from ``chip_clear``), and the worst setup of the layout is unchanged:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Run 47
     - Run 48
   * - setup, sign-off, ``hr`` at ss
     - +0.441
     - +0.441
   * - setup, sign-off, ``lr`` at ss
     - +0.982
     - +0.619
   * - setup, sign-off, ``shift`` at ss
     - +0.816
     - +0.816
   * - hold, sign-off, every mode at ff
     - +0.047
     - +0.043
   * - setup and hold, flow, ss and ff
     - +0.369, +0.053
     - +0.368, +0.059
   * - skew on sign-off's extraction, ss and ff
     - 0.520, 0.224
     - 0.520, 0.229

Hold at ff reads +0.043 ns on ``u_reorder.u_read.fifo[3][14]`` to ``fifo[3][5]``, inside the read side
of the reorder buffer, which the ECO did not touch. Why it lost 4 ps against run 47 was not examined.
The worst ``lr`` setup at ss is now ``cfg_aresetn`` into ``u_clocks.cfg_phase``. That reset comes from
the AXI master, and timed against ``clk_cfg_out`` as well it reaches the register 0.354 ns later than
against the mean arrival, which its bound (mean arrival plus the budget plus one ``clk_hr`` period)
was set from. The bound holds with 0.619 ns to spare.

Forwarded clocks against the port budgets
-----------------------------------------

The port budgets count from the mean clock arrival at the port registers, and the forwarded clocks
stand off that mean at their pins (on run 47 at ss on sign-off's extraction ``clk_smp_out`` +0.259
ns, ``clk_core_out`` -0.122 ns and ``clk_cfg_out`` +0.354 ns), so counted from its own clock pin the
converter had 3.341 ns for its samples instead of 3.6. The release's constraints time each port of the
converter, the decoder and the AXI master a second time, with ``-add_delay`` against its forwarded
clock at the pin, and the tighter of the two checks holds. The timer takes the forwarded clock's
propagated latency to the pin at every corner, so no tolerance has to be kept on the offsets.

A first version counted fixed windows of the offsets into the mean-based budgets. The windows had to
cover ss, so at ff they overstated the offsets by up to 0.22 ns, and the flow's timing read -0.017 ns
of hold on ``cfg_rdata[7]`` and +0.028 ns on ``sym_ready`` into ``u_reorder.u_read.sym_valid``. Timed
against the pin, ``cfg_rdata[7]`` reads +0.244 ns of hold at ff.

Plain SDC views
---------------

Each mode's SDC view is now OpenROAD's ``write_sdc`` of the release's constraints, read on the final
layout (``scripts/views_sdc.tcl``), and ``scripts/views_sdc.py`` refuses any line that is not SDC.
The first version read the layout with all three corners' parasitics in one session. There OpenROAD
gave every corner the fast corner's early and the slow corner's late source latency of a generated
clock (shown on a five-cell design as well), so the mean ``clk_cfg`` arrival came out at 2.700 ns at
ss in ``hr`` against 3.695 ns in sign-off's one-corner session, and the ``cfg_aresetn`` bound at
19.589 ns against 20.584 ns. Timed with that view, the reset path into ``u_clocks.cfg_phase`` read
-0.374 ns at ss where the constraints read +0.441 ns. The views are now written from the slow corner
alone, where the bound binds, and ``make check-views-sdc`` times each against its mode's constraints
at ss on run 48 with every endpoint 0 ps apart:

.. code-block:: text

   REFERENCE hr clk_core ss_100C_1v60: latency 3.7404 ns, mean of 15631 registers 3.7404 ns, off by -0.0000 ns (nearest register 0.0000 ns)
   REFERENCE hr clk_cfg ss_100C_1v60: latency 3.6942 ns, mean of 530 registers 3.6951 ns, off by -0.0009 ns (nearest register 0.0009 ns)
   PASS  hr: the view times as the mode's constraints at ss_100C_1v60 within 1 ps

At ff the views keep the slow corner's reference pins and bound (20.584 ns against 18.206 ns in
sign-off's fast session), which was not compared endpoint by endpoint at ff.
