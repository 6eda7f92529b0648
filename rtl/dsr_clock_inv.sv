// Clock inverter cell
module dsr_clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  sky130_fd_sc_hd__clkinv_4 u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
