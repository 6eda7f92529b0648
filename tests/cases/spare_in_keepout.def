VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crewel_dsr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 700000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 1695 BY 1 STEP 460 0 ;
ROW ROW_249 unithd 10120 688160 FS DO 1695 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_code.g_ram\[0\].u_ram.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 100280 95200 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 286120 552160 ) FS ;
    - FILLER_1 sky130_fd_sc_hd__fill_4 + PLACED ( 290720 552160 ) FS ;
    - spare_cfg_0_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 299920 552160 ) FS ;
    - macro_out12 sky130_fd_sc_hd__buf_2 + PLACED ( 309120 552160 ) FS ;
    - u_cfg.ctrl_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 700120 310080 ) N ;
    - spare_cfg_0_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 677120 312800 ) FS ;
    - spare_cfg_0_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 690920 312800 ) FS ;
    - spare_cfg_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 677120 315520 ) N ;
    - spare_cfg_0_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 681720 315520 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_hr + NET clk_hr + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 300 350000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 25280 20200 ) ( 630580 616660 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
