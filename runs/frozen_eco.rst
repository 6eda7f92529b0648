ECO on the frozen layout (run 45)
=================================

Run 45 is release 1.1's routed layout (run 43) mended by an ECO that moves no cell of it. The flow
builds run 43 exactly as before at eight threads, and then saves its routed database without fill as
the ECO's start (``flow/eco_start.tcl``, ``5_5_eco_start.odb`` and ``.def``). The ECO step
(``flow/eco_frozen.tcl``, ``make frozen-eco``) works from that start, and its result goes through
the finish stage as before. Sign-off's frozen check compares the final layout with the start and
keeps ports, pins, pin order, outline, logic and placement, with nothing under ``except``.

The start
---------

Removing fill takes 344,720 cells and keeps 154,127. Before the ECO was written, sign-off's frozen
check compared run 43's final DEF with such a start and read no change on any of the six items. In
the ECO's own session the start reads run 43's figures. The forwarded pulses below are the clock
script's of run 43 to the picosecond, and the worst setup at ss in ``hr`` is -0.056 ns on
``u_cfg.offset_q[12][3]`` to ``u_code.code_bits[24]`` (run 43's ECO stage read -0.062 ns on the
same path with fill in place; we did not look into those 6 ps).

Forwarded clocks
----------------

Run 43's pins at ss, from the clock script, with the limit of 4.4 ns on every pulse:

.. list-table::
   :header-rows: 1

   * - Pin
     - High / low at ss
     - High / low at ff
     - Offset at ss / ff
   * - ``clk_smp_out``
     - 4.510 / 4.374 ns
     - 4.451 / 4.433 ns
     - +0.037 / +0.020 ns
   * - ``clk_core_out``
     - 4.450 / 4.428 ns
     - 4.428 / 4.454 ns
     - -0.493 / -0.194 ns
   * - ``clk_cfg_out``
     - 4.296 / 13.456 ns
     - 4.397 / 13.371 ns
     - +0.096 / +0.035 ns

``clk_cfg_out`` loses its pulse after the tap. Its tap (``clk_tap_8``) gives 4.456 ns of high
pulse at ss. The gate copy ``clk_gated_cfg_port5_gate`` stands beside the tap at (1230, 161) and
drove 328 um to the pin buffer ``output604``, rising in 0.380 ns and falling in 0.205 ns, and left
4.373 ns. The pin buffer stands at (1394, 332), outside the keep-out of south reorder macro 6, and
drove 436 um to the pin at (1499, 0) with 0.259 against 0.183 ns, which left 4.283 ns. The pin lies
inside that keep-out, so no cell can stand beside it.

Trial 44a after release 1.1 moved the gate copy half way to the pin. That put the copy's long wire
on ``clk_tap_8`` itself, which also feeds eight other configuration gate copies. The tap's edge came
59 ps later and its gate copies' outputs 0.15 ns later, and the latest clock pin moved from 4.098 ns
(``u_rotator.g_lane[1].s3_q_sin[1]``) to 4.225 ns (``u_cfg.chip_step[20]`` on that tap). The trial
also changed the tree step's script and so reran the whole flow, which moved the east taps by up to
0.5 ns, and the skew read 0.637 ns. The ECO therefore leaves every cell on a tap net as it stands and
works only behind the port's first cell.

Trials on the start
~~~~~~~~~~~~~~~~~~~

Each trial ran the ECO step on the start in a folder of its own and read the pulses in the step's
session on the routed and extracted wires (the step's figures equal the clock script's on the same
layout). The first three placed their stages by the legalizer and sized nothing:

- 44b: an inverter pair on each of ``clk_cfg_out``'s runs, a 0.5 ns delay buffer for
  ``clk_core_out`` and a smaller pin-path buffer for ``clk_smp_out``. The legalizer moved the
  stages meant for the gate copy and the pin 170 and 330 um away, next to the pin buffer.
  ``clk_cfg_out`` read 4.355 ns at ss, and the delay buffer put ``clk_core_out`` 0.81 ns late.
- 44c: buffers in place of the pairs, and four small inverters for ``clk_core_out``.
  ``clk_cfg_out`` stayed at 4.299 ns and ``clk_core_out`` read 4.557 / 4.331 ns.
- 44d: the step placed each stage in the nearest free site itself and sized it by its pulses at
  both corners. One inverter pair after the pin buffer alone gave 4.338 ns at best.

Four ways for ``clk_cfg_out`` were then tried with the sizing, all with two inverter pairs for
``clk_core_out``. High pulse at ss and ff after routing, and offset at ss:

.. list-table::
   :header-rows: 1

   * - Trial
     - First run (gate copy to pin buffer)
     - Second run (pin buffer to pin)
     - ``clk_cfg_out`` high
     - Offset
   * - 45a (taken)
     - ``clkbuf_16`` beside the gate copy
     - inverter pair, ``clkinv_8`` at the pin buffer, ``clkinv_2`` at the pin
     - 4.500 / 4.470 ns
     - +0.360 ns
   * - 45b
     - inverter pair
     - inverter pair
     - 4.525 / 4.476 ns
     - +0.426 ns
   * - 45c
     - inverter pair
     - ``clkbuf_16`` at the pin
     - 4.429 / 4.449 ns
     - +0.433 ns
   * - 45d
     - ``clkbuf_16`` beside the gate copy
     - ``clkbuf_16`` at the pin
     - 4.461 / 4.460 ns
     - +0.398 ns

45a gives nearly the widest high pulse with the least delay, and the low phase keeps 13.27 ns. The
small inverter at the pin end of a long run slows the edge that becomes the pin's falling edge,
which widens the high pulse where a buffer narrows it.

For ``clk_smp_out`` the sizing first took the pin-path cell at the tap (``clk_core_port17_cell``)
from ``clkbuf_4`` to ``clkbuf_2`` and the pin buffer to ``clkbuf_1`` (low pulse 4.421 ns). That
resize rerouted ``clk_tap_4``, whose eight gate copies then came 5 ps later, and the insertion delay
read 4.105 ns and the skew 0.585 ns, both worse than release 1.1's. Trial 45e left the tap's cell
alone and put a ``clkbuf_2`` behind it (low pulse 4.408 ns, insertion and skew unchanged). Trial 45f
put an inverter pair there instead (4.429 ns) and read 4.099 ns and 0.578 ns. 45e was taken.

The ECO's cells
~~~~~~~~~~~~~~~

From the step's log on run 45 (``FLW-1207``, ``FLW-1209``, ``FLW-1210``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Why
   * - ``clk_cfg_out_stage_1``
     - added, ``clkbuf_16`` at (1236.0, 165.9)
     - drives the 328 um run to the pin buffer, so the gate copy sees a short load
   * - ``clk_cfg_out_stage_2``
     - added, ``clkinv_8`` at (1387.4, 318.2)
     - first inverter of the pair on the 436 um run to the pin
   * - ``clk_cfg_out_stage_3``
     - added, ``clkinv_2`` at (1389.2, 21.8)
     - second inverter, drives the last 110 um to the pin through the keep-out
   * - ``clk_core_out_delay_1`` to ``_4``
     - added, three ``clkinv_1`` and a ``clkinv_4`` beside ``clk_core_port18_cell``
     - 0.38 ns of delay at ss, with both pulses kept
   * - ``clk_smp_out_stage_1``
     - added, ``clkbuf_2`` at (108.1, 1079.8)
     - drives the 181 um run to the pin buffer with a slower rising edge
   * - ``u_clocks.u_buf_smp_out.u_cell``
     - ``clkbuf_4`` to ``clkbuf_1``
     - the pin buffer of ``clk_smp_out``, sized by its pulses
   * - ``rebuffer18768``
     - ``buf_6`` to ``buf_12``
     - setup of ``u_code.code_bits[24]`` (0.25 pF at 0.79 ns of edge)
   * - ``u_code._3447_``
     - ``a21oi_1`` to ``a21oi_4``
     - setup of ``u_code.code_bits[24]`` (0.76 ns of edge into 22 fF)

No cell is added or resized on a tap net or in a keep-out. Each added cell stands in the free site
nearest to its aim, outside every keep-out, and a resized cell grows to the right into free sites.

Setup
-----

In the step's session, after the forwarded stages, one endpoint was under the aim of +0.15 ns at ss,
the code window's ``u_code.code_bits[24]`` from the slice offsets in ``u_cfg``, at -0.056 ns. Two
cells on its path could grow where they stand (table above), and the endpoint rose to +0.493 ns. The
worst setup at ss in ``hr`` is then +0.378 ns in the flow, on ``u_rotator.freq_high[1]`` to
``u_rotator.f_high[13]``, a path that the ECO did not touch, and +0.916 ns in ``lr``. No path in
either mode was under the aim after that, so no buffer was needed. Hold at ff stays at +0.059 ns in
the flow.

Results
-------

The figures of run 45 from sign-off and the project's scripts are in the Whole sign-off run record,
section Run 45. The step itself reports at its end::

    [INFO FLW-1213] frozen ECO end: slow setup 0.378 hold 0.434, fast setup 2.443 hold 0.059, lr_slow setup 0.916 hold 0.434, lr_fast setup 4.676 hold 0.059
    [INFO FLW-1205] end: clk_smp_out high 4.472 low 4.408 rising at 3.892 ns at ss, high 4.429 low 4.454 rising at 1.549 ns at ff
    [INFO FLW-1205] end: clk_core_out high 4.439 low 4.438 rising at 3.450 ns at ss, high 4.435 low 4.448 rising at 1.366 ns at ff
    [INFO FLW-1205] end: clk_cfg_out high 4.497 low 13.274 rising at 3.972 ns at ss, high 4.468 low 13.307 rising at 1.593 ns at ff
