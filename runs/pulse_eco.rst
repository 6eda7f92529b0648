Pulse ECO of release 1.7 (run 50)
=================================

Run 50 is release 1.6's routed layout (run 49) with one change of the RTL made as an ECO before
fill. The frozen RTL and constraints still build the layout's base, the ECOs of releases 1.1 to 1.6
follow it unchanged, and ``flow/pulse_eco_start.tcl`` saves the energy ECO's result without fill as
this ECO's start, which sign-off's frozen check compares the final layout with.
``flow/pulse_eco.tcl`` makes the change on it. The RTL change is ``eco/pulse_edges.patch`` on the
release's copies, and the new tests are ``eco/resets_frozen_pulses.patch`` on the testbench copy.

Pulses held by a closed gate
----------------------------

Each slice's ``dump_valid`` is a register behind the slice's own clock gate, high for one cycle a
block, and the loop engine's block and lock events are registers behind the loop engine's gate. A
gate that closes on the edge at which such a pulse rises leaves it high until the gate opens again,
which for a stopped slice can be never. Release 1.6 took both as levels:

- The loop engine took ``dump_valid`` of the tracking slice as a level. With ``SLICE_ENABLE``
  written so that the tracking slice's gate closed on the rise of its third dump, or with a stop on
  that edge and a start with the slice disabled, the loop engine accepted a block in every cycle
  once its start hold ended: a soft symbol, a tracking interrupt
  and a load of the tracking values and both loop filters each cycle. Its own assertion that blocks
  come at least three cycles apart fired as well.
- The run control's event stretcher, on the ungated clock, took the block and lock events as levels,
  so a stop on the edge at which one rose set its ``IRQ_STATUS`` bit again on every ``clk_cfg``
  edge, and a write of 1 could not clear it or lower ``cfg_irq`` until the next start.

The mend counts such a pulse where it rises. The loop engine keeps every slice's ``dump_valid`` of
the cycle before (``dump_last``, 14 registers on its own gated clock) and takes a dump only where
``dump_valid`` rises. A level left by a stopped slice counts at most once, also when ``TRACK_SLICE``
later turns to that slice, and after a start the 16-cycle hold covers the reload of ``dump_last``.
The run control holds the lock and block events for two cycles from their rising edges
(``lock_event_rose``, ``block_event_rose``), which ``clk_cfg`` samples exactly once as before.

Other crossings
---------------

We read every signal that leaves a gated unit for logic on another gate or on the ungated clock.
The rotator, the interpolator, the code unit, the loop engine and the reorder write side share the
registered ``RX_ENABLE`` as their enable, so they stop and start together, and each drops at the
start what it receives in the start cycle. A slice's gate is open only while ``RX_ENABLE`` is set,
so the chip bus never stands still under a running slice. The reorder buffer's ungated side takes the
write side's outputs only while ``rx_run`` is high, which is exactly when the write side's gate has an
edge, and the write side drops a symbol in the start cycle, so its overflow event, a register on
the ungated clock, is one cycle long. The other crossings (``lock``, ``code_ready``, ``synced``, the
counts and the energies) are levels. ``dump_valid`` and the two loop events were the only pulses
taken as levels.

The tests
---------

Three sweeps at the end of the ``resets`` run move the closing of a gate by one ``clk_core`` cycle a
try across the pulse, and each try starts the stream either just after a ``clk_cfg`` edge or one
``clk_core`` cycle later, so the block end meets both ``clk_cfg`` phases:

- stops around the fourth dump of tracking slice 9, at low and at high rate, 19 tries each. While
  stopped, a write of 7 to ``IRQ_STATUS`` must read back 0 with ``cfg_irq`` low. The receiver then
  starts with slice 9 stopped and loop gains set, and after three blocks ``IRQ_STATUS``, ``cfg_irq``,
  the tracking values, ``CODE_CORR``, ``CARRIER_CORR`` and the symbol port must show no loop update,
  while ``BLOCK_COUNT`` counts on;
- ``SLICE_ENABLE`` = 0x3FBF written while running around slice 6's third dump, 16 tries, with the
  same checks against a snapshot taken after the write.

Each sweep finds from the registers alone which try froze the pulse, and fails if none did::

    stops over the fourth dump at low rate: CHIP_COUNT 1023 to 1059, block end at 1024, 9 streams started on a clk_cfg edge and 10 between two; dump_valid frozen by stop 8, block event by stop 10, lock event by stop 12
    SLICE_ENABLE writes over the third dump: W handshakes in stream cycles 394 to 409, 8 streams started on a clk_cfg edge and 8 between two; gate closed on the rise of dump_valid by write 7

On release 1.6's RTL the run fails with 22 errors, among them::

    ERROR: IRQ_STATUS 100 after a write of 7 with the receiver stopped, after stop 10 around the fourth dump at low rate, expected 000
    ERROR: cfg_irq 1 after IRQ_STATUS was cleared with the receiver stopped, after stop 10 around the fourth dump at low rate, expected 0
    ERROR: IRQ_STATUS 001 after a write of 7 with the receiver stopped, after stop 12 around the fourth dump at low rate, expected 000
    ERROR: CODE_CORR ffffff62 and CARRIER_CORR ffffff44 with tracking slice stopped since the start after stop 8 around the fourth dump at low rate, expected 0 and 0: no loop update
    ERROR: 124 symbol words with tracking slice stopped since the start after stop 8 around the fourth dump at low rate, expected none
    ERROR: CODE_CORR 000026cc and CARRIER_CORR 000001e0 with tracking slice stopped after SLICE_ENABLE write 7 around the third dump, expected 0 and 0: no loop update

With the mend it passes with seeds 1, 2 and 3 (10,365, 10,363 and 10,359 checks, 0 errors), and
the other runs pass. With one half of the mend undone at a time it still fails: the loop engine
taking the level (8 errors), the lock stretcher (4) and the block stretcher (4). The ``resets``
run takes about 6 s instead of 3.5 s. In the ``SLICE_ENABLE`` sweep the tracking values cannot show
the fault, since the frozen level reloads the same block in every cycle; the corrections and the
symbol port show it.

Layout
------

For each slice the ECO puts an ``and2b_1`` at the loop engine's select pin that took ``dump_valid``,
taking ``dump_valid`` and the inverse of ``dump_last``, and adds the ``dump_last`` register, which
takes ``dump_valid`` through a ``buf_2`` beside the AND. For each
of the two events it adds an ``and2b_1`` (the event and the inverse of its first copy) and the
``*_event_rose`` register, and the stretch OR takes the rise and ``*_event_rose``. The new registers
are scan flops (``sdfrtp_2`` in the loop engine, ``sdfrtp_1`` in the run control) under the names
that the release's synthesis gives them, so the layout netlist proves equal to the synthesized one
register by register. 46 cells, in free sites, none moved, and the router's antenna repair placed
six diodes.

Each new register takes the clock, reset and scan enable of a host register of its own unit, and
joins the chain of one of the 40 registers nearest its host, the one on the shortest chain. Four
versions came first, on the flow's timing at ss in ``hr`` unless named:

- 50a took the nets of the register nearest to the select, so ten new registers sat on one loop
  engine clock leaf, whose sinks came 85 ps later, and the scan enable net there took five more
  loads. The route check read +0.240 ns from ``scan_en`` to ``u_loop.track_p[16]``'s scan enable,
  against +0.368 ns for the worst path on run 49.
- 50b gave each group of more than two a driver of its own beside the net's driver, on its input
  net (two ``clkbuf_16`` leaves, a ``clkbuf_16`` for the reset and two scan enable drivers). The
  loop engine's leaves then came 190 ps later than on run 49.
- 50c let no clock leaf or scan enable net take more than one new register and no reset net more
  than three, and placed each register at its host. The loop engine's hosts lie 25 to 349 um from
  the select. Its first clean ``make signoff`` failed in sign-off. Each AND and its output net had
  one name (``u_loop.eco_dump_rise_0``), which the sign-off command's netlist reader refuses, so its
  equiv, rtl, structure, crossings, gatesim, power, ir and frozen checks could not run, and the
  extraction left three of those nets without parasitics. The electrical check read 123 fF on
  ``dump_last[13]``'s Q against 115 fF, 1.59 ns of slew at its AND against 1.5 ns, and 119 fF on
  slice 13's ``dump_valid``, which now also ran to the far host. Our ``make equiv`` had passed on
  it. The run was stopped there.
- 50d named the new nets with an ``_out`` suffix (the same layout wire for wire). A second clean
  run of it was stopped for the fix below.

Run 50 is 50d with each ``dump_last`` an ``sdfrtp_2`` that takes ``dump_valid`` through a ``buf_2``
at the select, 46 cells in all. On the working build sign-off's frozen, equiv, gatesim, parasitics,
electrical (28 of 28), slack, power and ir checks passed before the clean run. On the flow's
extraction at ss in ``hr`` the worst setup is the rotator's +0.368 ns as on run 49, the paths through
the new cells keep +2.03 ns, hold at ff is +0.059 ns as before, and the new cells' worst hold is
+0.208 ns (``shift``). The two loop engine leaves near the select read 10 and 14 ps later than on
run 49. The 16 chains hold 1,009 to 1,014 flops (1,009 to 1,010 before), since only a few chains
pass near the loop engine, and all return the pattern.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of ``c9233ee`` exited 0 after
138 minutes, with **SIGNOFF PASS** (31 checks) and every one of our scripts passing or pending
(``signoff.rst``, run 50). Against run 49:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 49
     - Run 50
   * - Setup at ss, ``hr`` / ``lr`` / ``shift`` (ns)
     - +0.441 / +0.619 / +0.816
     - +0.442 / +0.617 / +0.816
   * - Hold at ff, every mode (ns)
     - +0.043
     - +0.043
   * - ``clock_skew_ns``, ``clock_latency_ns``
     - 0.4947, 5.1432
     - 0.4947, 5.1429
   * - Placed cells, cell area (um2)
     - 108,520, 1,092,421
     - 108,572, 1,093,145
   * - Frozen check: added, removed, resized, moved, rerouted
     - 100, 0, 0, 0, 536
     - 46, 0, 0, 0, 1,099
   * - Power (mW), IR drop
     - 305.6, 0.57%
     - 305.7, 0.57%

The mutant draw is release 1.6's with the same survivors, and none of its mutants falls in the new
logic, so the halves of the mend undone by hand above are what shows that the tests reach it. Not
checked: a ``TRACK_SLICE`` write while running to a slice stopped with ``dump_valid`` high, which
the mend covers by keeping every slice's value but no test drives.
