Setup census with ideal clocks (run 42)
=======================================

The clock tree of run 42 still trades skew for setup. The trim after routing stops where the worst
setup slack reaches zero, and a balanced tree would leave some paths short. Before the tree was
drawn again without that guard, we wanted those paths fixed in the RTL, and this census lists them.
It times the placed database and the clock tree step's database of run 42 with ideal clocks, so that
no path gets help from skew, and sorts every setup and recovery endpoint under +1.0 ns into a class
by the names of its start and end points. The aim for the RTL changes is that every endpoint in
``hr`` and ``lr`` reaches +0.45 ns at placement. The four classes that missed the aim on run 42 were
then fixed in the RTL (RTL timing fixes), and run 43 drew a new trunk on it but kept the guard,
since 15 endpoints in other classes were under the aim there (section After the RTL fixes (run 43)).

What was run
------------

The census ran with the scripts of commit ``dc77a81`` on the build of run 42, the layout of commit
``26c978f``::

   make timing-census CENSUS_BUILD=<build folder of run 42>

.. list-table::
   :header-rows: 1

   * - Database
     - Stage
     - sha256
   * - ``3_place.odb``
     - placement
     - ``145194192aa21a9950ec255279a2c52c77b6f491436af75db6ad355d2df04f81``
   * - ``4_cts.odb``
     - clock tree step, after its repair
     - ``be7ec73170c1242272382f503aada6c4ab53fd88b570dca838252fe64bcfcc44``

Each mode was timed in a session of its own (``hr.sdc``, then ``lr.sdc``) with the slow corner's
cell library (``sky130_fd_sc_hd__ss_100C_1v60``) and the SRAM views of the same build, which are
byte for byte what ``scripts/sram_views.py`` writes today. ``clock_tree_built`` stays unset, and
the session stops if any clock comes out propagated. ``scan_en`` and ``test_mode`` are held low as
in the functional modes, where the flow leaves them free. Wires are placement estimates with the
flow's own settings (``tools/parasitics.tcl``, with the platform's layer values, the kit's
slow-corner extraction rules and its via resistances) on both databases. The four sessions took 6.6 s
together on two threads, in under 0.4 GB.

Every endpoint with slack under +1.0 ns is listed with one path, its start point and its cells.
The script checks that the worst listed endpoint is the design's worst slack. As a one-off check
we also counted, in a separate session that is not committed, every register data pin,
asynchronous pin and output with a slack under +1.0 ns. That gave 978, 8, 878 and 0 pins for the
four sessions, the same counts as the census, and in ``hr`` at placement the same pins.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
   * - block counter
     - ``u_interp.u_assembler`` ``block_total``, ``chip_total`` and ``remaining``
   * - interpolator timing accumulator
     - ``u_interp`` ``timing``, ``point_odd``, ``pending_count`` and ``pending_position``
   * - slice arm sums
     - ``g_arm[*].u_arm.acc_i`` and ``acc_q`` of every slice
   * - slice dump chain
     - ``u_energy`` ``head``, ``middle`` and ``tail`` of every slice
   * - slice energy products
     - ``u_energy`` ``high_sum``, ``cross_sum``, ``low_sum`` and ``energy_e``, ``energy_p``,
       ``energy_l`` of every slice
   * - core reset recovery
     - recovery checks whose path starts at ``u_clocks.u_sync_rst_core``
   * - clock-gate enables
     - the ``GATE`` pin of a unit clock gate or of a copy that the tree step made
   * - code window
     - every register of ``u_code``
   * - other
     - the rest, listed by start and end name

An endpoint in no unit of the top level, or one that fits two classes, stops the script.

Results
-------

The census fails its aim on run 42. The script reads::

   FAIL  hr place: 1 endpoint under 0 ns, worst -0.0018 ns at u_interp.u_assembler.block_total[23]$_DFF_PN0_/D (block counter)
   FAIL  hr place: 47 endpoints under the aim of +0.45 ns (block counter 17, interpolator timing accumulator 17, slice arm sums 9, core reset recovery 4)
   timing census: FAIL

Endpoints under +1.0 ns, +0.45 ns and 0 in ``hr`` at placement (``3_place.odb``). The worst slack
is -0.0018 ns, the -0.002 ns that the README's targets table gave for run 42 until release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - < +1.0
     - < +0.45
     - < 0
     - Worst (ns)
     - Cells
   * - block counter
     - 27
     - 17
     - 1
     - -0.0018
     - 24
   * - interpolator timing accumulator
     - 38
     - 17
     - 0
     - +0.2681
     - 35
   * - slice arm sums
     - 316
     - 9
     - 0
     - +0.2553
     - 26
   * - slice dump chain
     - 196
     - 0
     - 0
     - +0.5524
     - 26
   * - slice energy products
     - 206
     - 0
     - 0
     - +0.5801
     - 16
   * - core reset recovery
     - 18
     - 4
     - 0
     - +0.4103
     - 24
   * - clock-gate enables
     - 0
     - 0
     - 0
     - 
     - 
   * - code window
     - 28
     - 0
     - 0
     - +0.6648
     - 20
   * - other
     - 149
     - 0
     - 0
     - +0.5967
     - 14
   * - all
     - 978
     - 47
     - 1
     - -0.0018
     - 

The same in ``hr`` after the clock tree step (``4_cts.odb``), shown but not judged:

.. list-table::
   :header-rows: 1

   * - Class
     - < +1.0
     - < +0.45
     - < 0
     - Worst (ns)
     - Cells
   * - block counter
     - 1
     - 0
     - 0
     - +0.7570
     - 18
   * - interpolator timing accumulator
     - 24
     - 3
     - 0
     - +0.1988
     - 26
   * - slice arm sums
     - 316
     - 0
     - 0
     - +0.5605
     - 25
   * - slice dump chain
     - 189
     - 3
     - 0
     - +0.2352
     - 21
   * - slice energy products
     - 231
     - 3
     - 0
     - +0.3651
     - 16
   * - core reset recovery, clock-gate enables, code window
     - 0
     - 0
     - 0
     - 
     - 
   * - other
     - 117
     - 0
     - 0
     - +0.5419
     - 12
   * - all
     - 878
     - 9
     - 0
     - +0.1988
     - 

In ``lr`` at placement only eight endpoints are under +1.0 ns, all in "other" at +0.8115 to
+0.8122 ns, which are the bounded paths from ``rst_n`` to the resets of the rate switch's
synchronizers. After the tree step ``lr`` has no endpoint under +1.0 ns (worst +2.8196 ns). The
whole output, with the other endpoints by name and the worst path of each class, is what
``make timing-census`` prints.

Worst path of each class
------------------------

Cells are those between start and end point, repair buffers and inverters included. The path lines
give the arrival in ns at ss with ideal clocks.

**Block counter**, ``hr`` placement, -0.0018 ns, 24 cells (3 of them buffers), from
``u_run.code_restart`` to ``u_interp.u_assembler.block_total[23]``::

   0.8866 v u_run.code_restart$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
   1.2784 v rebuffer18688/X (sky130_fd_sc_hd__buf_6)
   1.8092 ^ rebuffer16937/Y (sky130_fd_sc_hd__inv_8)
   2.3547 ^ u_code._2261_/Y (sky130_fd_sc_hd__nor2_2)
   ...
   5.3525 v remap16340/Y (sky130_fd_sc_hd__nand2_1)
   5.5179 ^ u_interp._17211_/Y (sky130_fd_sc_hd__clkinv_1)
   ...
   7.9100 v u_interp.u_assembler.block_total[23]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)

The assembler's entry gate (``enter``) needs ``code_ready``, which the code unit forms from
``ready_q`` and the restart pulse of run control, and the gate then feeds the carry-in of the 32-bit
increment ``block_total + |block_end`` (and the ``chip_total`` sum, whose worst is +0.6395 ns).
``remaining`` in the same block forms its alternatives ahead so that the gate only selects at the
register, but the two totals do not. On this path the pulse spends 1.05 ns in two repeaters
between run control and the code unit.

**Interpolator timing accumulator**, ``hr`` placement, +0.2681 ns, 35 cells (2 buffers), from
``u_interp.timing[0]`` to ``u_interp.timing[8]``. After the tree step the worst is +0.1988 ns,
26 cells, from ``u_interp.step_multiple[97]`` (multiple 4, bit 1) to ``u_interp.timing[6]``::

   0.7323 ^ u_interp.timing[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   1.2545 ^ rebuffer18741/Y (sky130_fd_sc_hd__inv_12)
   ...
   5.8281 v remap16825/X (sky130_fd_sc_hd__and2_4)
   6.0851 v u_interp._16359_/Y (sky130_fd_sc_hd__inv_16)
   ...
   7.6461 v u_interp.timing[8]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)

The next ``timing`` is one of ``timing + j * step`` for j from 0 to 5, chosen by ``count_is``, which
depends on bit 31 of each of those sums (``found``). One clock therefore holds a 33-bit add, the
decode of its top bits and a six-way select of 32 bits, and ``point_odd``, ``pending_count`` and
``pending_position`` hang off the same sums.

**Slice arm sums**, ``hr`` placement, +0.2553 ns, 26 cells (no buffers), from
``g_slice[13].u_slice.data_q[32]`` to ``g_slice[13].u_slice.g_arm[1].u_arm.acc_i[24]``::

   0.6567 v g_slice[13].u_slice.data_q[32]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   1.4560 ^ g_slice[13].u_slice._3635_/Y (sky130_fd_sc_hd__nor3_1)
   ...
   3.9840 ^ g_slice[13].u_slice._4915_/SUM (sky130_fd_sc_hd__fa_1)
   ...
   7.8627 v g_slice[13].u_slice.g_arm[1].u_arm.acc_i[24]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)

Each arm adds two code-signed 10-bit chips to its 28-bit accumulator in the cycle after ``data_q``
and ``code_q`` are registered. Each term is negated by its code bit, the late term is masked by
``dump_slot0``, and the three operands go through one add (``base_i + term0_i + late_i``). Slice 13
stands apart. The next worst slice at placement is slice 4 at +0.586 ns, and slice 13's path begins
with a ``nor3_1`` that takes 0.80 ns, which is that slice's sizing rather than its RTL. After the
tree step's repair slice 13 reads +0.812 ns and the class has no endpoint under the aim.

**Slice dump chain**, ``hr`` after the tree step, +0.2352 ns, 21 cells (1 buffer), from
``g_slice[11].u_slice.data_q[1]`` to ``g_slice[11].u_slice.u_energy.head_q[21]``::

   0.7291 v g_slice[11].u_slice.data_q[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   1.2134 ^ g_slice[11].u_slice._4779_/Y (sky130_fd_sc_hd__nor3_1)
   ...
   4.2912 ^ g_slice[11].u_slice._4815_/SUM (sky130_fd_sc_hd__fa_2)
   ...
   7.1331 v g_slice[11].u_slice._5563_/X (sky130_fd_sc_hd__a22o_1)
   7.8775 v hold23423/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
   7.8776 v g_slice[11].u_slice.u_energy.head_q[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)

``head`` and ``middle`` load the early and late arm sums (``sum_i``, ``sum_q``) through a two-way
select on ``dump``, and ``tail`` loads the prompt sum in every cycle. Their paths are thus the arm
adders and at most a mux, ending in the energy unit rather than beside the arm. At placement the
class is at +0.5524 ns or more. After the tree step each of its three endpoints under the aim
(``head_q[21]`` of slice 11, ``middle_q[14]`` of slice 0, ``head_i[20]`` of slice 6) ends in a hold
buffer that the step's hold repair put before the D pin (0.744, 0.543 and 0.407 ns). Without that
delay they would read about +0.979, +0.968 and +0.851 ns. We did not look at the hold paths
themselves. The short moves from ``middle`` to ``head`` and from ``tail`` to ``middle``, through one
mux each, share those D pins and are the likely reason.

**Slice energy products**, ``hr`` after the tree step, +0.3651 ns, 16 cells (no buffers), from
``g_slice[11].u_slice.u_energy.value_q[1]`` to ``g_slice[11].u_slice.u_energy.low_sum[16]``::

   1.0311 ^ g_slice[11].u_slice.u_energy.value_q[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
   3.1164 ^ g_slice[11].u_slice._3883_/Y (sky130_fd_sc_hd__o221ai_1)
   4.2404 v g_slice[11].u_slice._3884_/SUM (sky130_fd_sc_hd__fa_1)
   5.4349 ^ g_slice[11].u_slice._3885_/SUM (sky130_fd_sc_hd__fa_1)
   ...
   7.7340 v g_slice[11].u_slice.u_energy.low_sum[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)

``low_sum``, ``cross_sum`` and ``high_sum`` each take two squares or products of the bytes of
``value_i`` and ``value_q`` and their sum in one cycle, and this path runs through two full adders
of 1.12 and 1.19 ns. At placement the class is at +0.5801 ns or more (slice 7). After the tree step
slices 11 (+0.3651 ns) and 5 (+0.4056 and +0.4242 ns) drop under the aim. What changed in those two
slices between the databases was not looked into.

**Core reset recovery**, ``hr`` placement, +0.4103 ns, 24 cells (22 buffers), from
``u_clocks.u_sync_rst_core.q`` to ``g_slice[8].u_slice.use_q[1]`` ``RESET_B``::

   0.6192 ^ u_clocks.u_sync_rst_core.q$_DFF_PP0_/Q (sky130_fd_sc_hd__dfrtp_1)
   0.9541 v _2744_/Y (sky130_fd_sc_hd__mux2i_1)
   ...
   8.5211 ^ load_slew19228/X (sky130_fd_sc_hd__buf_4)
   8.5227 ^ g_slice[8].u_slice.use_q[1]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)

``rst_core_n`` leaves the one synchronizer of the clock unit, passes the ``test_mode`` bypass mux
and reaches every asynchronously reset register of the core through a single buffer tree. The four
endpoints under the aim are the input registers of slice 8 (``use_q``, ``clear_q``, ``dump_q``),
7.9 ns down that tree. No endpoint of this class is under +1.0 ns after the tree step.

**Code window**, ``hr`` placement, +0.6648 ns, 20 cells (5 buffers), from ``u_cfg.offset_q[5][5]``
on ``clk_cfg`` to ``u_code.code_bits[10]``. The slice offsets select two bits of the 128-bit window
for each slice (``window[offset +: 2]``), and the offset registers sit in the configuration. No
endpoint is under the aim.

**Other**, ``hr`` placement, +0.5967 ns, 14 cells, from ``u_rotator.g_lane[1].s4_i_sin_low[1]`` to
``u_rotator.g_lane[1].s5_q_low[12]``, and after the tree step +0.5419 ns in the same unit. Nothing in
"other" is under the aim in either mode or stage. Clock-gate enables have no endpoint under +1.0 ns
anywhere.

After the RTL fixes (run 43)
----------------------------

The same ``make timing-census`` on run 43's placement and tree databases (the RTL with the fixes of
``runs/rtl_timing_fixes.rst`` and the four-stage trunk, eight threads) still fails its aim, with 15
endpoints in ``hr`` under +0.45 ns at placement against 47 on run 42, none under 0 (worst +0.3585 ns).
The four classes of run 42 have no endpoint under the aim, and ``lr`` has none under +1.0 ns.

.. list-table::
   :header-rows: 1

   * - Class, ``hr`` at placement
     - Run 42, under +0.45 ns (worst)
     - Run 43, under +0.45 ns (worst)
   * - block counter
     - 17 (-0.0018)
     - 0 (+0.6606)
   * - interpolator timing accumulator
     - 17 (+0.2681)
     - 0 (+0.4591)
   * - slice arm sums
     - 9 (+0.2553)
     - 0 (+0.5011)
   * - core reset recovery
     - 4 (+0.4103)
     - 0 (none under +1.0)
   * - slice energy products
     - 0 (+0.5801)
     - 9 (+0.3899)
   * - code window
     - 0 (+0.6648)
     - 3 (+0.3585)
   * - other
     - 0 (+0.5967)
     - 3 (+0.4089)
   * - all
     - 47
     - 15

After the tree step run 43 reads 1,315 endpoints under +1.0 ns in ``hr`` (worst +0.3746 ns), with
the energy products (5) and the code window (2) under the aim. The energy products' square-and-sum
path of two full adders, the code window's start path from ``u_run.start`` and the interpolator's
step multiples are the next classes to fix in the RTL. They were not changed for release 1.1, and
the trim after routing keeps its setup guard.

What was not done
-----------------

Only ``hr`` and ``lr`` at the slow corner were counted, on placement estimates. ``shift``, the routed
database with extracted parasitics and hold were not. The census does not compare each path with
its slack under the propagated tree, so it says which paths need skew to reach the aim, not how
much skew each of them gets on run 42. The tree step's database is shown but not judged
against the aim. The causes above come from reading the RTL beside the worst path of each class,
not from trial changes.
