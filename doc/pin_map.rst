This pin map is generated from the layout by the command below, and is not edited by hand.

::

    python3 scripts/pin_map.py build/flow/results/sky130hd/crewel_dsr/base/6_final.def -o doc/pin_map.rst

The die of ``crewel_dsr`` is 2,990.00 x 2,306.56 um. Positions are pin centres in um from the
south-west corner of the die, y along the west and east edges and x along the south edge. West and
east pins are listed north to south, south pins west to east. A bus row gives its bits in the order in
which they stand along the edge, with the first and last position.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 30

   * - Pin
     - Dir
     - Layer
     - Pins
     - Position (y, um)
   * - ``smp_data[63:32]``
     - in
     - met3
     - 32
     - 1395.02 to 1176.74
   * - ``clk_smp_out``
     - out
     - met3
     - 1
     - 1169.94
   * - ``clk_hr``
     - in
     - met3
     - 1
     - 1162.46
   * - ``rst_n``
     - in
     - met3
     - 1
     - 1155.66
   * - ``rate_sel``
     - in
     - met3
     - 1
     - 1148.86
   * - ``clk_lr``
     - in
     - met3
     - 1
     - 1141.38
   * - ``smp_valid``
     - in
     - met3
     - 1
     - 1134.58
   * - ``smp_data[31:0]``
     - in
     - met3
     - 32
     - 1127.78 to 908.82

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 30

   * - Pin
     - Dir
     - Layer
     - Pins
     - Position (y, um)
   * - ``sym_data[31:0]``
     - out
     - met3
     - 32
     - 1237.94 to 1085.62
   * - ``sym_valid``
     - out
     - met3
     - 1
     - 1080.86
   * - ``sym_last``
     - out
     - met3
     - 1
     - 1076.10
   * - ``sym_ready``
     - in
     - met3
     - 1
     - 1071.34
   * - ``clk_core_out``
     - out
     - met3
     - 1
     - 1065.90

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 30

   * - Pin
     - Dir
     - Layer
     - Pins
     - Position (x, um)
   * - ``scan_in[0:7]``
     - in
     - met2
     - 8
     - 68.31 to 881.13
   * - ``scan_out[0:7]``
     - out
     - met2
     - 8
     - 126.27 to 939.09
   * - ``cfg_awaddr[0:13]``
     - in
     - met2
     - 14
     - 1021.43 to 1077.09
   * - ``cfg_awready``
     - out
     - met2
     - 1
     - 1081.23
   * - ``cfg_awvalid``
     - in
     - met2
     - 1
     - 1085.83
   * - ``cfg_wdata[0:31]``
     - in
     - met2
     - 32
     - 1089.97 to 1222.45
   * - ``cfg_wready``
     - out
     - met2
     - 1
     - 1226.59
   * - ``cfg_wstrb[0:3]``
     - in
     - met2
     - 4
     - 1230.73 to 1243.61
   * - ``cfg_wvalid``
     - in
     - met2
     - 1
     - 1248.21
   * - ``cfg_bready``
     - in
     - met2
     - 1
     - 1252.35
   * - ``cfg_bresp[0:1]``
     - out
     - met2
     - 2
     - 1256.49 to 1260.63
   * - ``cfg_bvalid``
     - out
     - met2
     - 1
     - 1265.23
   * - ``cfg_araddr[0:13]``
     - in
     - met2
     - 14
     - 1269.37 to 1325.03
   * - ``cfg_aresetn``
     - in
     - met2
     - 1
     - 1329.17
   * - ``cfg_arready``
     - out
     - met2
     - 1
     - 1333.31
   * - ``cfg_arvalid``
     - in
     - met2
     - 1
     - 1337.91
   * - ``cfg_rdata[0:31]``
     - out
     - met2
     - 32
     - 1342.05 to 1474.53
   * - ``cfg_rready``
     - in
     - met2
     - 1
     - 1478.67
   * - ``cfg_rresp[0:1]``
     - out
     - met2
     - 2
     - 1483.27 to 1487.41
   * - ``cfg_rvalid``
     - out
     - met2
     - 1
     - 1491.55
   * - ``cfg_irq``
     - out
     - met2
     - 1
     - 1495.69
   * - ``clk_cfg_out``
     - out
     - met2
     - 1
     - 1500.29
   * - ``clk_scan``
     - in
     - met2
     - 1
     - 1504.43
   * - ``test_mode``
     - in
     - met2
     - 1
     - 1508.57
   * - ``scan_en``
     - in
     - met2
     - 1
     - 1513.17
   * - ``scan_in[8:15]``
     - in
     - met2
     - 8
     - 1622.19 to 2810.37
   * - ``scan_out[8:15]``
     - out
     - met2
     - 8
     - 1706.83 to 2895.01

Supply pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 16 8 20 30

   * - Pin
     - Use
     - Layer
     - Die edges
     - Shapes
     - Shape (um)
     - Centres (um)
   * - ``VDD``
     - power
     - met5
     - none
     - 42
     - 2969.76 x 1.60
     - y 51.68 to 2282.08
   * - ``VSS``
     - ground
     - met5
     - none
     - 42
     - 2969.76 x 1.60
     - y 24.48 to 2254.88
