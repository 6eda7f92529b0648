// Clock buffer cell for a forwarded clock
module dsr_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  sky130_fd_sc_hd__clkbuf_8 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
