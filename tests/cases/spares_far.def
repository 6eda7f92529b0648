VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crewel_dsr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 700000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 1695 BY 1 STEP 460 0 ;
ROW ROW_249 unithd 10120 688160 FS DO 1695 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - spare_cfg_0_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 100640 ) FS ;
    - spare_cfg_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 112240 100640 ) FS ;
    - spare_cfg_0_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 114080 100640 ) FS ;
    - spare_cfg_0_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 116840 100640 ) FS ;
    - u_cfg.ctrl_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 92920 103360 ) N ;
    - u_cfg.ctrl_q\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 102120 106080 ) FS ;
    - u_cfg._0412_ sky130_fd_sc_hd__nand2_1 + PLACED ( 286120 144160 ) FS ;
    - u_cfg.irq_q$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 286120 146880 ) N ;
END COMPONENTS
END DESIGN
