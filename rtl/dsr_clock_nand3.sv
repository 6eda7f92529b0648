// Three-input NAND on clock nets
module dsr_clock_nand3 (
  input  logic [2:0] clk_in,
  output logic       clk_out
);

  sky130_fd_sc_hd__nand3_4 u_cell (
    .A (clk_in[0]),
    .B (clk_in[1]),
    .C (clk_in[2]),
    .Y (clk_out)
  );

endmodule
