VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crewel_dsr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3100000 2400000 ) ;
ROW ROW_0 unithd 40020 40800 N DO 6543 BY 1 STEP 460 0 ;
COMPONENTS 1 ;
    - u_code.g_ram\[0\].u_ram.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 70380 70720 ) N ;
END COMPONENTS
PINS 39 ;
    - clk_hr + NET clk_hr + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1000000 ) N ;
    - clk_lr + NET clk_lr + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1010000 ) N ;
    - rate_sel + NET rate_sel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1020000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1030000 ) N ;
    - smp_data\[0\] + NET smp_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1040000 ) N ;
    - smp_data\[63\] + NET smp_data\[63\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1050000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1060000 ) N ;
    - clk_smp_out + NET clk_smp_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1070000 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 1080000 ) N ;
    - sym_data\[0\] + NET sym_data\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 3099700 1000000 ) N ;
    - sym_data\[31\] + NET sym_data\[31\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 3099700 1010000 ) N ;
    - sym_last + NET sym_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 3099700 1020000 ) N ;
    - sym_ready + NET sym_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 3099700 1030000 ) N ;
    - clk_core_out + NET clk_core_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 3099700 1040000 ) N ;
    - cfg_awvalid + NET cfg_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1000000 300 ) N ;
    - cfg_awready + NET cfg_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1010000 300 ) N ;
    - cfg_awaddr\[0\] + NET cfg_awaddr\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1020000 300 ) N ;
    - cfg_wvalid + NET cfg_wvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1030000 300 ) N ;
    - cfg_wready + NET cfg_wready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1040000 300 ) N ;
    - cfg_wdata\[0\] + NET cfg_wdata\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1050000 300 ) N ;
    - cfg_wstrb\[0\] + NET cfg_wstrb\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1060000 300 ) N ;
    - cfg_bvalid + NET cfg_bvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1070000 300 ) N ;
    - cfg_bready + NET cfg_bready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1080000 300 ) N ;
    - cfg_bresp\[0\] + NET cfg_bresp\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1090000 300 ) N ;
    - cfg_arvalid + NET cfg_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1100000 300 ) N ;
    - cfg_arready + NET cfg_arready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1110000 300 ) N ;
    - cfg_araddr\[0\] + NET cfg_araddr\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1120000 300 ) N ;
    - cfg_rvalid + NET cfg_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1130000 300 ) N ;
    - cfg_rready + NET cfg_rready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1140000 300 ) N ;
    - cfg_rdata\[0\] + NET cfg_rdata\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1150000 300 ) N ;
    - cfg_rresp\[0\] + NET cfg_rresp\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1160000 300 ) N ;
    - cfg_irq + NET cfg_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1170000 300 ) N ;
    - cfg_aresetn + NET cfg_aresetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1180000 300 ) N ;
    - clk_cfg_out + NET clk_cfg_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1190000 300 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1200000 300 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1210000 300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1220000 300 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1230000 300 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 1240000 300 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
