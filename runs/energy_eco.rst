Energy ECO of release 1.6 (run 49)
==================================

Run 49 is release 1.5's routed layout (run 48) with one change of the RTL made as an ECO before
fill. The frozen RTL and constraints still build the layout's base, the ECOs of releases 1.1 to 1.5
follow it unchanged, and ``flow/energy_eco_start.tcl`` saves the RTL ECO's result without fill as
this ECO's start, which sign-off's frozen check compares the final layout with.
``flow/energy_eco.tcl`` makes the change on it. The RTL change is ``eco/slice_start_empty.patch``
on the release's copies, and the new test is ``eco/resets_cfg_reset_phases.patch`` on the
testbench copy.

A block dumped with the reset DUMP_SHIFT
----------------------------------------

A configuration reset sets ``RX_ENABLE``, ``DUMP_SHIFT`` and every other field to its reset value on
one ``clk_cfg`` edge. The run control registers ``RX_ENABLE`` before it reaches the unit gates, so
the gates close one ``clk_core`` edge later, and in that edge the units run with the reset values.
When a block's last chip stands on the chip bus at the reset's edge, each slice acts on the block
end in the next one: the energy unit sets its first stage valid and takes ``DUMP_SHIFT`` 0 into its
shift register, and the gate closes. The block stays there through the reset. The next start then
lets the sequence run on, and the prompt energy of the interrupted block, shifted by 0, was written
to ``SLICE_ENERGY``. Release 1.5's start dropped a block end held in the slice's input registers or
on the bus, but not one that had already entered the energy unit, and a plain stop can leave one
there too, at its own shift.

The reset's timing rules out a mend at the reset itself. On run 48 at ss in ``hr`` (the flow's
extraction), the synchronized configuration reset leaves its synchronizer at the north-west of the
die and reaches the configuration registers at the south centre through a chain of about 20
buffers, 10.9 ns after the ``clk_cfg`` edge, against about 12.4 ns for the next ``clk_core`` edge
at those registers. The registers then change through their reset-to-output arcs, which the timer
does not time, so which values the units take in the edge after the reset is not under control. A
version that cleared the run control's enables with the synchronized reset was written and
simulated, not laid out: to close the gates in time, the clear would also have had to pass
``rx_en_q``'s fan-out, 4.6 ns from the register to the gates on that layout, inside the same cycle.

A start is timed. Every energy unit now reads its stage valids as empty in the start cycle
(``stage_live``): no energy, prompt value or ``dump_valid`` loads there, and the sequence starts
empty. Together with release 1.5's gates on the input registers and the bus, no block that a stop
or a configuration reset leaves in a slice reaches ``SLICE_ENERGY``, the loop engine or the other
energies after the start, whatever configuration the slice saw when it took it.

Other state
-----------

We read every gated unit for state that the edge after a configuration reset can load and that a
start does not clear. The rotator, the interpolator and chip assembler, the code unit, the loop
engine and the reorder write side all clear or reload what they hold at a start before it is used,
and the geometry, frequency and shift copies that take the reset values in that edge are loaded
again from the new configuration before the run's first sample or block. The slices' arms restart
with ``clear_q``. The energy unit was the only place where a block crossed a start.

Three findings of that reading are outside this change and are left open (README, What is closed
and what is open; the last two stand in ``signoff/pending``). They were seen in a simulation of one slice, its energy unit and the loop engine with
modelled clock gates, written for the reading and not part of the project's testbench:

- A slice that is not enabled at a start sees no start, so a block frozen in its energy unit
  finishes when the slice is enabled while running. The specification leaves the values of such a
  slice free until its third dump.
- A stop in the cycle in which a slice's ``dump_valid`` is high leaves it high. If that slice is then
  stopped through ``SLICE_ENABLE`` while it is the tracking slice, the loop engine, which takes the
  level, accepts it in every cycle once its start hold of 16 cycles ends, against the rule that a
  stopped tracking slice gives no loop update.
- The loop engine's block and lock events are one-cycle pulses in its gated domain. A stop in such
  a cycle leaves the event high, and the ungated event stretcher sets the interrupt bit again on
  every ``clk_cfg`` edge, so it cannot be cleared until the next start.

The test
--------

The ``resets`` run's sweep ``block_end_at_start`` (release 1.5) stops the receiver at each of 40
cycles after a block end, by a write of ``CTRL`` and then by ``cfg_aresetn``. It already moved every
other try's stream by one ``clk_core`` edge, so the block end met both ``clk_cfg`` phases, but it
accepted, after ``cfg_aresetn``, the block at ``DUMP_SHIFT`` 0. That allowance is gone, so every
``SLICE_ENERGY`` must hold the value before the block or the block at its own ``DUMP_SHIFT`` 4, and
the sweep now checks that consecutive tries move the stop by one cycle, alternate the phase of the
stream's start and span the block end and its dump::

    cfg_aresetn over a block end: CHIP_COUNT 499 to 577, block end at 512, 20 streams started on a clk_cfg edge and 20 between two

On release 1.5's RTL the run fails at offset 9 in all 14 slices, the first of them::

    ERROR: SLICE_ENERGY[0] after cfg_aresetn 9 cycles after a block end and a start at DUMP_SHIFT 2: 1a9ac571, block 2 at DUMP_SHIFT 0, expected 001a9641 (block 2 at DUMP_SHIFT 4) or 0027a694
    resets: 8294 checks, 638416 monitor samples, 14 errors, 893.2 us simulated

and on release 1.6's RTL it passes with seeds 1, 2 and 3 (8294, 8292 and 8288 checks, 0 errors).
The same bench without the new patch passes on release 1.5's RTL. The sweep runs at high rate
only, with ``cfg_aresetn`` falling 1 ns after a ``clk_cfg`` edge.

Layout
------

In each slice the ECO puts an AND of each of the five stage valids with ``start`` in front of all
of its loads (the next stage, the energy and prompt enables, ``dump_valid``). Stages 2 to 4 drive
32 to 64 enables each and take ``and2b_4``. ``start`` comes from release 1.5's start tree. Each
register keeps its scan successor: a buffer that carries only the scan connection stays on the
register, and a scan input behind buffers that also drive logic takes a ``buf_1`` of its own from
it (26 of the 70 registers). The ECO adds 100 cells in free sites and moves none.

Three versions came first, each on the flow's timing at ss in ``hr``:

- 49a took ``start`` from each slice's own buffer of release 1.5, which then drove seven pins over
  about 150 um. It read +0.073 ns from ``u_run.start`` through ``g_slice[3].u_slice.eco_live_3`` to
  ``prompt_i[6]``'s enable, with start arriving at the AND 8.6 ns into the cycle.
- 49b gave each slice a ``buf_4`` of its own fed from its group buffer, which loaded that buffer
  more and gained only the AND's drive (+0.239 ns).
- 49c fed four ``buf_8`` from the inputs of the four group buffers, each placed at its group's stage
  valids, so that start reaches the ANDs about 0.8 ns earlier (+0.949 ns through the new cells). It
  moved every load of a stage valid behind its AND, the buffers that carry 28 of the scan links
  among them, and ``make scan-shift`` found 10 of the 16 chains open in a rehearsal of CI on a clean
  clone. The first clean ``make signoff`` of it was stopped during sign-off's DRC.

Run 49 is 49c with the scan links kept. The worst path through the new cells reads +0.984 ns
(``g_slice[8]``, stage 4), the clear paths of release 1.5 keep their slack (+0.607 ns at worst,
slice 7), the worst setup in ``hr`` at ss is the rotator's +0.368 ns as on run 48, and hold in
``shift`` at ff is +0.059 ns, all on the flow's extraction. The 16 chains of 1,009 to 1,010 flops return the pattern.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of ``816a20c`` exited 0 after
129 minutes, with **SIGNOFF PASS** (31 checks) and every one of our scripts passing or pending
(``signoff.rst``, run 49). Against run 48:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 48
     - Run 49
   * - Setup at ss, ``hr`` / ``lr`` / ``shift`` (ns)
     - +0.441 / +0.619 / +0.816
     - +0.441 / +0.619 / +0.816
   * - Hold at ff, every mode (ns)
     - +0.043
     - +0.043
   * - ``clock_skew_ns``, ``clock_latency_ns``
     - 0.4947, 5.1430
     - 0.4947, 5.1432
   * - Placed cells, cell area (um2)
     - 108,418, 1,091,593
     - 108,520, 1,092,421
   * - Frozen check: added, removed, resized, moved, rerouted
     - 51, 0, 0, 0, 549
     - 100, 0, 0, 0, 536
   * - Power (mW), IR drop
     - 305.6, 0.57%
     - 305.6, 0.57%

Not checked: the new sweep at low rate, or with ``cfg_aresetn`` falling at other times in the
``clk_cfg`` cycle than 1 ns after its edge.
