// One complex arm of a slice: the I and Q accumulators of early, prompt or late.
// Up to two signed interpolants are added in one 28-bit add per cycle. In a block-end
// cycle the sum through the dump slot goes to the energy unit, and the accumulators
// restart with the chips after it. A clear restarts them with the chips of the current
// cycle and dumps nothing.

module dsr_slice_arm (
    input  logic                clk,
    input  logic [9:0]          slot0_i,
    input  logic [9:0]          slot0_q,
    input  logic [9:0]          slot1_i,
    input  logic [9:0]          slot1_q,
    input  logic                use0,
    input  logic                use1,
    input  logic                negate0,
    input  logic                negate1,
    input  logic                clear,
    input  logic                dump_slot0,
    input  logic                dump,
    output logic signed [27:0]  sum_i,
    output logic signed [27:0]  sum_q
);

    // Signed terms
    logic signed [10:0] term0_i;
    logic signed [10:0] term0_q;
    logic signed [10:0] term1_i;
    logic signed [10:0] term1_q;

    always_comb begin
        term0_i = '0;
        term0_q = '0;
        term1_i = '0;
        term1_q = '0;
        if (use0) begin
            term0_i = negate0 ? -11'(signed'(slot0_i)) : 11'(signed'(slot0_i));
            term0_q = negate0 ? -11'(signed'(slot0_q)) : 11'(signed'(slot0_q));
        end
        if (use1) begin
            term1_i = negate1 ? -11'(signed'(slot1_i)) : 11'(signed'(slot1_i));
            term1_q = negate1 ? -11'(signed'(slot1_q)) : 11'(signed'(slot1_q));
        end
    end

    // Accumulate
    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic signed [27:0] base_i;
    logic signed [27:0] base_q;
    logic signed [10:0] late_i;
    logic signed [10:0] late_q;

    // A block that ends on slot 0 leaves slot 1 out of the sum, because slot 1 starts
    // the next block.
    assign base_i = clear ? '0 : acc_i;
    assign base_q = clear ? '0 : acc_q;
    assign late_i = dump_slot0 ? '0 : term1_i;
    assign late_q = dump_slot0 ? '0 : term1_q;
    assign sum_i = base_i + 28'(term0_i) + 28'(late_i);
    assign sum_q = base_q + 28'(term0_q) + 28'(late_q);

    always_ff @(posedge clk) begin
        if (dump_slot0) begin
            acc_i <= 28'(term1_i);
            acc_q <= 28'(term1_q);
        end else if (dump) begin
            acc_i <= '0;
            acc_q <= '0;
        end else begin
            acc_i <= sum_i;
            acc_q <= sum_q;
        end
    end

endmodule
