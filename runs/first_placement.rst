First placement
===============

Run 2 placed the 16-slice netlist of run 1 in a core of 2.66 x 2.05 mm, sized from 56% utilization
with 30 um keep-outs around the macros.

- Setup: WNS -1.603 ns, TNS -16.50 ns. The worst unit was the rotator, -1.60 ns on the adder that
  forms 3f from f (a ripple of full adders that synthesis had judged met with 0.012 ns to spare).
- Global routing: "15% of the die asks for more than detailed routing can fill, up to 446%". The east
  half was all reorder macros and the logic was packed into the west half and one narrow band.

Causes and fixes, taken into run 4:

- Synthesis times plain flops and no wires. Scan flops add about 0.4 ns of clock-to-output and setup,
  and placement adds the wires, so synthesis now aims at 83% of the period with high effort.
- The specification budgets the macros at 5.2 mm2 as placed, while 30 um keep-outs made them 3.9 mm2
  and shrank the core. Keep-outs of 75 um give 5.2 mm2 and a core of 2.97 x 2.28 mm, close to the
  plan's 3.02 x 2.32 mm.
