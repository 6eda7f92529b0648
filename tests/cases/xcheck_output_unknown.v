// A stand-in for crewel_dsr whose cfg_irq comes from a flop without reset, so it stays unknown.
// The AXI handshakes and the forwarded clocks work, so nothing else fails.
module crewel_dsr (clk_hr, clk_lr, rst_n, cfg_aresetn, cfg_awvalid, cfg_wvalid, cfg_bready,
    cfg_arvalid, cfg_rready, sym_valid, sym_last, cfg_awready, cfg_wready, cfg_bvalid,
    cfg_arready, cfg_rvalid, cfg_irq, clk_core_out, clk_smp_out, clk_cfg_out, scan_out);
  input clk_hr;
  input clk_lr;
  input rst_n;
  input cfg_aresetn;
  input cfg_awvalid;
  input cfg_wvalid;
  input cfg_bready;
  input cfg_arvalid;
  input cfg_rready;
  output sym_valid;
  output sym_last;
  output cfg_awready;
  output cfg_wready;
  output cfg_bvalid;
  output cfg_arready;
  output cfg_rvalid;
  output cfg_irq;
  output clk_core_out;
  output clk_smp_out;
  output clk_cfg_out;
  output [15:0] scan_out;
  wire low;
  wire high;
  wire write_request;
  wire irq_state;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__clkbuf_4 core_out (.A(clk_hr), .X(clk_core_out));
  sky130_fd_sc_hd__clkbuf_4 smp_out (.A(clk_hr), .X(clk_smp_out));
  sky130_fd_sc_hd__clkbuf_4 cfg_out (.A(clk_hr), .X(clk_cfg_out));
  sky130_fd_sc_hd__buf_2 awready (.A(high), .X(cfg_awready));
  sky130_fd_sc_hd__buf_2 wready (.A(high), .X(cfg_wready));
  sky130_fd_sc_hd__buf_2 arready (.A(high), .X(cfg_arready));
  sky130_fd_sc_hd__and2_1 write_both (.A(cfg_awvalid), .B(cfg_wvalid), .X(write_request));
  sky130_fd_sc_hd__dfrtp_1 bvalid (.CLK(clk_hr), .D(write_request), .RESET_B(cfg_aresetn), .Q(cfg_bvalid));
  sky130_fd_sc_hd__dfrtp_1 rvalid (.CLK(clk_hr), .D(cfg_arvalid), .RESET_B(cfg_aresetn), .Q(cfg_rvalid));
  sky130_fd_sc_hd__dfxtp_1 irq (.CLK(clk_hr), .D(irq_state), .Q(irq_state));
  sky130_fd_sc_hd__buf_2 irq_out (.A(irq_state), .X(cfg_irq));
  sky130_fd_sc_hd__buf_2 valid_out (.A(low), .X(sym_valid));
  sky130_fd_sc_hd__buf_2 last_out (.A(low), .X(sym_last));
  assign scan_out = {16{low}};

endmodule
