// Second-order loop filter with power-of-two gains and a saturating integrator.
// The integral gain scales the error in the first stage, the integrator takes it in
// the second while the proportional term is formed, and the third stage adds the
// two and keeps the upper 32 bits. A gain field of 0 turns its term off.

module dsr_loop_filter (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                clear,
    input  logic [2:0]          stage_load,
    input  logic signed [15:0]  error,
    input  logic [4:0]          gain_p,
    input  logic [4:0]          gain_i,
    output logic signed [31:0]  correction
);

    localparam logic signed [47:0] MAXIMUM = {1'b0, {47{1'b1}}};
    localparam logic signed [47:0] MINIMUM = {1'b1, 47'd0};

    function automatic logic signed [47:0] scale(input logic signed [15:0] value, input logic [4:0] gain);
        if (gain == 5'd0) begin
            return '0;
        end
        return 48'(value) <<< (gain - 5'd1);
    endfunction

    function automatic logic signed [47:0] add_saturated(input logic signed [47:0] a, input logic signed [47:0] b);
        logic signed [48:0] total;
        total = 49'(a) + 49'(b);
        if (total[48] != total[47]) begin
            return total[48] ? MINIMUM : MAXIMUM;
        end
        return total[47:0];
    endfunction

    // Integral gain
    logic signed [47:0] increment;

    always_ff @(posedge clk) begin
        if (stage_load[0]) begin
            increment <= scale(error, gain_i);
        end
    end

    // Integrator and proportional term
    logic signed [47:0] integrator;
    logic signed [47:0] proportional;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator <= '0;
        end else if (clear) begin
            integrator <= '0;
        end else if (stage_load[1]) begin
            integrator <= add_saturated(integrator, increment);
        end
    end

    always_ff @(posedge clk) begin
        if (stage_load[1]) begin
            proportional <= scale(error, gain_p);
        end
    end

    // Output
    // The low 16 bits of the sum only carry into the correction.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [47:0] output_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign output_sum = add_saturated(integrator, proportional);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= '0;
        end else if (clear) begin
            correction <= '0;
        end else if (stage_load[2]) begin
            correction <= output_sum[47:16];
        end
    end

endmodule
