Runs
====

Every run that decided something, in order. Setup and hold are at ss_100C_1v60 in ``hr``, scan
flops in, 5% derates and 0.3 ns of setup uncertainty: with placement parasitics up to run 6, and
from run 7 as the stage's own timing reads them (placement estimates, or the flow's extraction after
routing, named in the stage column). Overflow is the global-route estimate at placement (gcell edges
short of tracks, horizontal and vertical) up to run 6, and from run 9 the global router's total
overflow in gcell tracks. DRC is the router's count after detailed routing. Area is standard-cell
area without taps. Sign-off figures of the routed layouts are in ``routing.rst`` and ``signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Area (um2)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Record
   * - 1
     - synthesis, 16 slices
     - 96,345
     - 925,692
     -
     -
     -
     -
     - ``first_synthesis.rst``
   * - 2
     - placement, 16 slices, 30 um keep-outs
     - 96,656
     - 1,004,329
     - -1.603
     - -16.50
     - +0.041
     - 15% of the die over
     - ``first_placement.rst``
   * - 3
     - synthesis, 14 slices, aim 0.83
     - 90,795
     - 861,396
     -
     -
     -
     -
     - ``placement_margin.rst``
   * - 4
     - placement, 75 um keep-outs, test_mode free
     - 98,496
     - 1,006,595
     - -0.974
     - -93.14
     - +0.042
     - placer 9.7%
     - ``placement_margin.rst``
   * - 5
     - placement, test_mode held
     - 97,041
     - 1,001,957
     - -4.704
     - -16.07
     - +0.048
     - 2,495 / 4,953
     - ``reorder_registers.rst``
   * - 6
     - placement, write registers at each macro
     - 97,313
     - 1,008,390
     - -1.525
     - -26.63
     - +0.044
     - 2,605 / 4,638
     - ``reorder_registers.rst``
   * - 7
     - clock tree, stock, on run 6
     - 97,313
     - 1,008,390
     - +0.169 after repair
     -
     - +0.150
     - skew 326 ps
     - ``clock_tree.rst``
   * - 8
     - clock tree, own trunk to four taps
     -
     -
     - -0.040 after repair
     -
     -
     - skew 2.6 ns
     - ``clock_tree.rst``
   * - 9
     - global route, switch at the clock pins
     -
     -
     - +0.320 after the tree
     -
     - +0.150
     - 11,322, not routed
     - ``routing.rst``
   * - 10
     - global route, loop and configuration regions widened
     - 96,975
     - 1,007,528
     -
     -
     -
     - 2,937
     - ``routing.rst``
   * - 11
     - routed, setup repair at placement (flow's stock extraction)
     - 97,179
     - 1,011,727
     - -1.27
     - -5.72
     - +0.132
     - 2,318; DRC 0
     - ``routing.rst``
   * - 12
     - global route, configuration under the slice field
     - 99,263
     - 1,017,730
     -
     -
     -
     - 6,245
     - ``routing.rst``
   * - 13
     - clock tree with gate clones, on run 11
     -
     -
     -
     -
     -
     - skew 848 ps
     - ``clock_tree.rst``
   * - 14
     - routed, RTL with late selects (stock extraction)
     - 99,125 placed
     - 1,015,859 placed
     - -0.044
     - -0.14
     - +0.065
     - DRC 0
     - ``routing.rst``
   * - 15
     - routed, soft keep-outs, slow extraction rules
     -
     -
     - +0.110
     - 0
     -
     - DRC 0
     - ``routing.rst``
   * - 16
     - routed and streamed, SRAM input nets on met1 to met4; whole sign-off (eight items stopped)
     - 100,399 placed
     - 1,023,128 placed
     - -0.000 (flow), -0.510 (sign-off)
     - 0 (flow)
     - +0.033 (flow, fast)
     - DRC 0
     - ``signoff.rst``
   * - 17
     - run 16 with the pin-buffer nets renamed; whole sign-off of record
     - 100,399 placed
     - 1,023,128 placed
     - -0.000 (flow), -0.510 (sign-off)
     - 0 (flow), -3.34 (sign-off)
     - +0.137 (sign-off)
     - DRC 0
     - ``signoff.rst``
   * - 18
     - routed, loop engine answers the slice-energy reads, the kit's via resistances
     - 98,950 placed
     - 1,021,415 placed
     - +0.428 (placed), -0.154 (flow), -0.219 (sign-off)
     - -0.35 (flow), -0.52 (sign-off)
     - -0.022 (sign-off, lr fast)
     - DRC 0
     - ``closure.rst``
   * - 19
     - run 18 with both modes in post-route repair, 0.25 ns setup margin after tree and global route
     - 98,967 placed
     - 1,029,649 placed
     - +0.321 (placed), +0.033 (flow), -0.278 (sign-off)
     - 0 (flow), -1.29 (sign-off)
     - +0.098 (sign-off)
     - DRC 0
     - ``closure.rst``
   * - 20
     - routed, rows in the macro keep-outs, SRAM output buffers, length buffering at placement
     -
     -
     - -0.13 (flow), +0.018 (sign-off)
     - 0 (sign-off)
     - +0.073 (sign-off)
     - DRC 0
     - ``closure.rst``
   * - 21
     - run 20 with antenna diodes at every SRAM input
     - 100,769 placed
     - 1,027,485 placed
     - +0.120 (placed), +0.37 (flow), +0.238 (sign-off)
     - 0
     - +0.091 (sign-off)
     - DRC 0
     - ``closure.rst``
   * - 22
     - RTL of ``da639e8`` with the new clock scripts, in a tree of its own
     -
     -
     - -0.04 (flow)
     - -0.13 (flow)
     - met (flow)
     - DRC 0
     - ``clock_tree.rst``
   * - 23
     - run 21 with the new clock scripts; whole sign-off of record
     - 100,769 placed
     - 1,027,485 placed
     - +0.120 (placed), +0.429 (flow), +0.345 (sign-off)
     - 0
     - +0.096 (sign-off)
     - DRC 0
     - ``closure.rst``, ``signoff.rst``
   * - 24
     - run 23's scripts with the keep-outs closed to logic
     - 100,098 placed
     - 1,019,971 placed
     - +0.012 (placed), -0.24 (flow)
     - -0.25 (flow)
     - +0.063 (placed)
     - DRC 0
     - ``clock_tree.rst``
   * - 25 to 28
     - unit gates copied at their register clusters and macro pins, tree builder options
     -
     -
     - -0.66 to +0.02 (flow, stock rules)
     -
     -
     - DRC 0
     - ``clock_tree.rst``
   * - 29
     - the kit's extraction rules in every step, cell LEF with the hidden contacts
     -
     -
     - -0.04 (flow)
     -
     -
     - DRC 0
     - ``clock_tree.rst``, ``correlation.rst``, ``drc_ct1b.rst``
   * - 31
     - run 29 with the supply pins at the strap ends; whole sign-off failed LVS (wells without fill)
     - 101,527 placed
     - 1,033,845 placed
     - +0.352 (placed), +0.01 (flow)
     - 0
     - +0.060 (placed), +0.077 (flow)
     - DRC 0
     - ``signoff.rst``, ``power_grid.rst``
   * - 33
     - run 31 with fill in the keep-out rows; whole sign-off of record
     - 101,527 placed
     - 1,033,845 placed
     - +0.352 (placed), +0.007 (flow), +0.018 (sign-off)
     - 0
     - +0.129 (sign-off)
     - DRC 0
     - ``signoff.rst``
   * - 34
     - designed clock distribution, first version (RTL with the registered energy read word)
     - -
     - -
     - +0.007 (flow)
     - 0
     - +0.077 (flow)
     - DRC 0, 960 tracks over in global routing
     - ``clock_tree.rst``
   * - 35 to 39
     - clock distribution trials in a second checkout on four threads (tap marking, enable buffers,
       trim after routing)
     - -
     - -
     - +0.09 (36), -0.85 (38), -0.34 (39) (flow)
     - -
     - -
     - DRC 0; run 37 failed legalizing
     - ``clock_tree.rst``
   * - 40
     - trim with its setup guard, ECO stage, power grid to the die edge; eight threads
     - -
     - -
     - +0.164 (flow)
     - 0
     - +0.053 (flow)
     - DRC 0
     - ``clock_tree.rst``, ``eco.rst``, ``power_grid.rst``
   * - 41
     - run 40 with the trim's slew limit at 0.20 ns; whole sign-off open on clock-pin slew
     - 105,057 (sign-off)
     - 1,069,681 (sign-off)
     - +0.281 (flow), +0.435 (sign-off)
     - 0
     - +0.050 (sign-off)
     - DRC 0
     - ``clock_tree.rst``
   * - 42
     - leaf splits and SRAM pin buffers in the ECO stage, trim limit 0.22 ns; release 1.0,
       SIGNOFF PASS
     - 105,221 (sign-off)
     - 1,070,991 (sign-off)
     - +0.268 (flow), +0.429 (sign-off)
     - 0
     - +0.051 (sign-off)
     - DRC 0
     - ``signoff.rst``, ``clock_tree.rst``
   * - 43
     - RTL timing fixes, four-stage trunk with three branches, SRAM clock leaves at their pins, delay
       buffers, clock balance in the ECO stage; release 1.1, SIGNOFF PASS
     - 106,227 (sign-off)
     - 1,067,918 (sign-off)
     - -0.062 (flow), +0.033 (sign-off)
     - -0.062 (flow), 0 (sign-off)
     - +0.042 (sign-off)
     - DRC 0
     - ``signoff.rst``, ``clock_tree.rst``
   * - 44b to 44d
     - trials of the ECO on the frozen layout: forwarded clock stages placed by the legalizer, then
       in free sites and sized by their pulses
     - -
     - -
     - -
     - -
     - -
     - -
     - ``frozen_eco.rst``
   * - 45a to 45f
     - trials of the ECO on the frozen layout: four ways for ``clk_cfg_out`` (45a taken), two for
       ``clk_smp_out`` without a resize on a tap net (45e taken)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``frozen_eco.rst``
   * - 45
     - ECO on run 43's routed layout, no start cell moved: eight clock stages on the forwarded pins'
       paths, three cells resized; release 1.2
     - 106,235 (sign-off)
     - 1,068,006 (sign-off)
     - +0.373 (flow), +0.289 (sign-off)
     - 0 (flow), 0 (sign-off)
     - +0.043 (sign-off)
     - DRC 0
     - ``frozen_eco.rst``, ``signoff.rst``
   * - 46a to 46e
     - trials of the spare cell plan on run 45's start: the units' scan flops (no free run), reset
       flops in every cluster (slice 7 out of reach), a plain datapath flop first (2.03%), smaller
       datapath clusters (1.99%, taken), spares kept off the clock wires on li1 and met1 (20 clock
       nets moved instead of 64, sign-off's mean clock arrival 0.14 ps lower, not taken)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``spares.rst``
   * - 46
     - spare cells on run 45's routed layout, no start cell moved: 129 clusters, 1,856 spares
       (dfrtp 217, dfxtp 85, dfstp 44, inv 258, nand2 173, nor2 173, nand3 44, a21oi 129, o21ai 129,
       a22oi 44, xor2 129, xnor2 129, mux2 173, buf 129) and 258 tie cells, by unit: slices 854,
       interpolator 196, rotator 140, loop 315, code window 147, configuration 147, reorder 273, run
       control 21, clock unit 21; frozen check: cells_added 2,114, removed 0, resized 0, moved 0,
       nets_rerouted 1,354; release 1.3
     - 108,351 (sign-off)
     - 1,091,141 (sign-off)
     - +0.373 (flow), +0.289 (sign-off)
     - 0 (flow), 0 (sign-off)
     - +0.043 (sign-off)
     - DRC 0
     - ``spares.rst``, ``signoff.rst``
   * - 47a, 47b
     - skew ECO on run 46's layout before fill: 47a with eight ``clkbuf_1`` delay cells (skew at ss
       0.573 ns on OpenROAD's extraction: five landed 40 to 50 um from their gates and took 0.43 ns),
       47b with ``clkbuf_4`` for those five (0.520 ns; sign-off ``--only``: setup +0.441 ns, hold
       +0.047 ns, but a router diode in a keep-out and resized cells refused under ``except``)
     - -
     - -
     - +0.441 (sign-off, 47b)
     - -
     - +0.047 (sign-off, 47b)
     - DRC 0
     - ``clock_tree.rst``
   * - 47
     - skew ECO on run 46's layout before fill: 5 clock buffers resized in place, 8 delay cells
       after the earliest gates, ``eco_antenna46208`` moved out of a keep-out, keep-outs closed and
       other cells locked until routing ends; skew 0.520 ns at ss and 0.224 ns at ff on sign-off's
       extraction (0.684 and 0.256 on run 46), 0.514 ns at ss on the flow's; frozen check:
       cells_added 8, removed 0, resized 5, moved 1, nets_rerouted 470; release 1.4
     - 108,364 (sign-off)
     - 1,091,200 (sign-off)
     - +0.369 (flow), +0.441 (sign-off)
     - 0 (flow), 0 (sign-off)
     - +0.047 (sign-off)
     - DRC 0
     - ``clock_tree.rst``, ``signoff.rst``
   * - 48a
     - RTL ECO on run 47's layout before fill, first version: ``start`` ORed into ``clear_q``'s loads
       in every slice behind a single ``buf_4`` root and four group buffers; the flow's timing read
       -4.500 ns of setup at ss from ``u_run.start`` through the arms' clear into
       ``g_slice[11].u_slice.u_energy.middle_i[27]``, and the root's edge 2.78 ns; dropped for gates
       in front of register inputs
     - -
     - -
     - -4.500 (flow)
     - -
     - -
     - DRC 0
     - ``rtl_eco.rst``
   * - 48
     - RTL ECO on run 47's layout before fill: in each slice an OR into ``clear_q``'s D and an AND-NOT
       into the energy unit's first stage valid, a buffer tree for ``start``, 51 cells in free sites
       and 3 antenna diodes; the release's constraints time the neighbours' ports against their
       forwarded clocks; frozen check: cells_added 51, removed 0, resized 0, moved 0,
       nets_rerouted 549; release 1.5
     - 108,418 (sign-off)
     - 1,091,593 (sign-off)
     - +0.368 (flow), +0.441 (sign-off)
     - 0 (flow), 0 (sign-off)
     - +0.043 (sign-off)
     - DRC 0
     - ``rtl_eco.rst``, ``signoff.rst``
   * - 49a
     - Energy ECO on run 48's layout before fill, first version: in each slice an AND of each of the
       five stage valids with ``start``, fed from the slice's own start buffer; the flow's timing read
       +0.073 ns at ss from ``u_run.start`` to ``g_slice[3]``'s ``prompt_i[6]`` enable
     - -
     - -
     - +0.073 (flow)
     - -
     - -
     - DRC 0
     - ``energy_eco.rst``
   * - 49b
     - 49a with a ``buf_4`` for each slice's energy unit from its group buffer
     - -
     - -
     - +0.239 (flow)
     - -
     - -
     - DRC 0
     - ``energy_eco.rst``
   * - 49c
     - 49a with four ``buf_8`` start buffers fed beside the start tree's group buffers; every load
       of a stage valid behind its AND, the scan links among them, so ``make scan-shift`` found 10
       of the 16 chains open; its clean ``make signoff`` was stopped
     - -
     - -
     - +0.368 (flow)
     - -
     - +0.059 (flow)
     - DRC 0
     - ``energy_eco.rst``
   * - 49
     - 49c with each stage valid's scan successor kept (26 scan inputs take a ``buf_1`` of their own
       from the register); 100 cells in free sites; frozen check: cells_added 100, removed 0,
       resized 0, moved 0, nets_rerouted 536; whole ``make signoff`` from a clean checkout exits 0;
       release 1.6
     - 108,520 (sign-off)
     - 1,092,421 (sign-off)
     - +0.368 (flow), +0.441 (sign-off)
     - 0 (flow), 0 (sign-off)
     - +0.043 (sign-off)
     - DRC 0
     - ``energy_eco.rst``, ``signoff.rst``
   * - 50a
     - Pulse ECO on run 49's layout before fill, first version: in the loop engine a ``dump_last``
       register and an AND-NOT at the select for each slice, in the run control a rise AND and an
       ``*_event_rose`` register for the lock and block events, 32 cells; each register on the
       clock, reset and scan enable of the nearest loop engine register, so ten sat on one leaf
       (85 ps later at ss) and the flow's setup read +0.240 ns on ``scan_en``
     - -
     - -
     - +0.240 (flow)
     - -
     - +0.059 (flow)
     - DRC 0
     - ``pulse_eco.rst``
   * - 50b
     - 50a with a driver of its own for each group of more than two registers on one net, on the
       input net of that net's driver; the loop engine's leaves came 190 ps later
     - -
     - -
     - +0.307 (flow)
     - -
     - +0.059 (flow)
     - DRC 0
     - ``pulse_eco.rst``
   * - 50c
     - 50a with each register beside a host of its own unit, no clock leaf or scan enable net taking
       more than one; its first clean ``make signoff`` failed: a cell and a net of one name stopped
       eight sign-off checks, and the electrical check read 123 fF on ``dump_last[13]``'s Q (at most
       115 fF); stopped
     - -
     - -
     - +0.370 (flow)
     - -
     - +0.059 (flow)
     - DRC 0
     - ``pulse_eco.rst``
   * - 50d
     - 50c with the new nets named apart from their cells; its clean ``make signoff`` was stopped
       for run 50
     - -
     - -
     - +0.370 (flow)
     - -
     - +0.059 (flow)
     - DRC 0
     - ``pulse_eco.rst``
   * - 50
     - 50d with each ``dump_last`` an ``sdfrtp_2`` fed through a ``buf_2`` at the select; 46 cells
       in free sites; frozen check: cells_added 46, removed 0, resized 0, moved 0, nets_rerouted
       1,099; whole ``make signoff`` from a clean checkout exits 0; release 1.7
     - 108,572 (sign-off)
     - 1,093,145 (sign-off)
     - +0.368 (flow), +0.442 (sign-off)
     - 0 (flow), 0 (sign-off)
     - +0.043 (sign-off)
     - DRC 0
     - ``pulse_eco.rst``, ``signoff.rst``
