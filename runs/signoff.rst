Whole sign-off run
==================

The whole ``signoff run signoff/crewel_dsr.toml`` ran twice on the routed and streamed layout, in
``hr``, ``lr`` and ``shift`` at the slow, typical and fast corners.

Run 16 (commit ``e17d6ef``, 25 minutes) stopped eight items with an error rather than a verdict.
The clock trunk hook had named each pin buffer's output net as the buffer itself, and every reader of
the layout's netlist refused it::

    ERROR rtl   ... final.v:109852: ERROR: Cannot add cell `\clk_pin_clk_hr' because a signal
                with the same name was already created at final.v:2988.7-2988.21!

The same three nets showed no parasitics. The nets now carry their own names; the router gave the
same layout, wire for wire, and the flow's figures did not move.

Run 17 (commit ``8bffd26``, with ``--record``) is the run of record. Its verdict is **SIGNOFF
FAIL**. The items, as the command printed them:

.. include:: signoff_run17.txt
   :literal:

Misses
------

Every miss stands in ``signoff/pending`` with its figure.

- **slack**: setup in ``hr`` at ss_100C_1v60, -0.510 ns on 27 of 35,253 endpoints (3.34 ns in all),
  on the paths from the north and south slices' energy registers to the AXI read data, 1.9 mm long.
  The flow's own extraction with the same rules reads the layout at -0.000 ns, so its post-route
  repair stopped short. Hold, recovery and removal pass in every mode and corner.
- **electrical**: at the slow corner 596 pins over the 1.5 ns slew limit and 237 over their load
  limit, at the typical corner 167 and 166. The worst are the slice-energy read wires into the
  configuration's read mux (4.3 ns) and buffers that drive them (929 fF), and the read-data outputs of
  the SRAMs (up to 186 fF against their own 27.6 fF). The post-route repair ended with 265 to 700
  pins at or over the limits with its 20% margin, and undid its last rounds for too little gain.
- **clocks**: clock-pin slew at the typical corner up to 179 ps against 150 ps, on 157 of 16,079
  pins.
- **antenna**: 7 nets over the rule, five of them at the reorder macros' read-address and write-data
  pins on met4 (ratio up to 8,494 against 400). The flow's own check finds 2 of them.

Our own clock script (``make clock-report``, with the flow's extraction) read on this layout an
insertion delay of 5.91 ns
in ``hr`` and 6.22 ns in ``lr`` at ss_100C_1v60 (limit 4.5 ns), skew 0.93 ns (limit 0.6 ns), and the
low pulse at the switch output 4.32 ns at the slow corner and 4.40 ns at the fast one (limit 4.4 ns)
with a 50% input clock. At the fast corner insertion delay (2.40 ns) and skew (0.39 ns) pass. Before
the tree the script only shows the switch, which then drives all 595 loads of the tree's root itself
(12.9 ns to its output at the slow corner), so nothing is judged there.

Our other scripts on this layout: scan shift through all 16 chains (1,004 to 1,005 flops each) passes
on the routed netlist, the rate-switch run passes on the synthesized and the routed netlist (shortest
``clk_core_out`` pulse 4.444 ns, zero-delay cells), the four-state check finds no control output
unknown after reset, the routed netlist is equivalent to the RTL unit by unit (11 of 11), and the
idle-power ratio at high rate is 6.2% (12.98 mW idle against 210.79 mW of standard-cell power in the
workload, typical corner, the flow's extraction; limit 15%). These ran on run 16's layout, which run
17 repeats.

Figures of the run: 104,439 placed cells (fill and taps aside), 1,059,000 um2 of cells, 61.7% of
the core with taps and macros, 7.2 m of signal wire and 934,976 vias, 309.4 mW in the workload at the
typical corner (110.6 mW of it in the SRAMs, from Liberty and ``power.macro_mw`` alone, so an
estimate), and an IR drop of 0.09% with each rail fed over all 42 of its met5 straps. The command's
own clock figures were 7.33 ns of latency and 0.84 ns of skew over all modes and corners, and 0.39 ns
of port-register skew.

What passed
-----------

Lock, design, size, bench, coverage, structure, grid, placement, crossings, equivalence of the
routed netlist, macros, parasitics, corners, gate-level runs, mutants, power, IR drop, exceptions,
constrained, SDC and routing, and the items named in the listing above. Frozen, rebuilt, levels and
faults do not apply to this configuration.
