// Registered copy of the core reset for one region of the die
module dsr_reset_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic unit_reset_n
);

  // The copy asserts with the synchronized reset and releases one edge after it, so the
  // recovery paths of a region start at a register inside it. Every copy releases on the
  // same edge.
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Scan capture takes the reset from the pin, as the synchronizer's bypass does.
  assign unit_reset_n = test_mode ? rst_n : released;

endmodule
