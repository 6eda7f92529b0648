// Code and carrier discriminators of the loop engine, in four register stages.
// The code error is (L - E) * 2^14 shifted right by the leading one of E + L, the
// carrier error is sgn(vPI) * vPQ * 2^14 shifted right by the leading one of
// max(|vPI|, |vPQ|). Each stage loads on its own enable and holds until the next
// block, so a later stage reads an earlier stage's register where it needs it.

module dsr_loop_discriminator (
    input  logic                clk,
    input  logic [3:0]          stage_load,
    input  logic [31:0]         energy_e,
    input  logic [31:0]         energy_l,
    input  logic signed [15:0]  prompt_i,
    input  logic signed [15:0]  prompt_q,
    output logic signed [15:0]  code_error,
    output logic signed [15:0]  carrier_error
);

    // Sums and magnitudes
    logic [32:0]        energy_sum;
    logic signed [32:0] energy_difference;
    logic [15:0]        magnitude;
    logic signed [16:0] carrier_product;
    logic [15:0]        magnitude_i;
    logic [15:0]        magnitude_q;

    // |v| of a 16-bit value fits 16 unsigned bits, including |-32768|.
    assign magnitude_i = prompt_i[15] ? 16'(-prompt_i) : 16'(prompt_i);
    assign magnitude_q = prompt_q[15] ? 16'(-prompt_q) : 16'(prompt_q);

    always_ff @(posedge clk) begin
        if (stage_load[0]) begin
            energy_sum <= 33'(energy_e) + 33'(energy_l);
            energy_difference <= signed'(33'(energy_l)) - signed'(33'(energy_e));
            // The leading one of |a| | |b| is the leading one of max(|a|, |b|).
            magnitude <= magnitude_i | magnitude_q;
            carrier_product <= prompt_i[15] ? -17'(prompt_q) : 17'(prompt_q);
        end
    end

    // Leading ones
    logic [5:0] code_position;
    logic [3:0] carrier_position;
    logic [5:0] code_shift;
    logic [3:0] carrier_shift;

    dsr_leading_one #(
        .WIDTH          (33),
        .POSITION_WIDTH (6)
    ) u_code_leading_one (
        .value    (energy_sum),
        .position (code_position)
    );

    dsr_leading_one #(
        .WIDTH          (16),
        .POSITION_WIDTH (4)
    ) u_carrier_leading_one (
        .value    (magnitude),
        .position (carrier_position)
    );

    always_ff @(posedge clk) begin
        if (stage_load[1]) begin
            code_shift <= code_position;
            carrier_shift <= carrier_position;
        end
    end

    // Coarse shift by whole bytes
    // |L - E| <= E + L < 2^(n+1) and |vPQ| <= max(|vPI|, |vPQ|) < 2^(n+1), so both
    // errors fit 16 bits and need no saturation. A fine shift of up to 7 reads 23 bits.
    logic signed [46:0] code_window;
    logic signed [30:0] carrier_window;
    logic signed [22:0] code_coarse;
    logic signed [22:0] carrier_coarse;

    assign code_window = {energy_difference, 14'd0};
    assign carrier_window = {carrier_product, 14'd0};

    always_ff @(posedge clk) begin
        if (stage_load[2]) begin
            code_coarse <= 23'(code_window >>> {code_shift[5:3], 3'd0});
            carrier_coarse <= 23'(carrier_window >>> {carrier_shift[3], 3'd0});
        end
    end

    // Fine shift
    always_ff @(posedge clk) begin
        if (stage_load[3]) begin
            code_error <= 16'(code_coarse >>> code_shift[2:0]);
            carrier_error <= 16'(carrier_coarse >>> carrier_shift[2:0]);
        end
    end

endmodule
