// Position of the highest set bit (floor of log2); 0 for a zero input.

module dsr_leading_one #(
    parameter int WIDTH = 33,
    parameter int POSITION_WIDTH = 6
) (
    input  logic [WIDTH-1:0]          value,
    output logic [POSITION_WIDTH-1:0] position
);

    always_comb begin
        position = '0;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            if (value[bit_index]) begin
                position = POSITION_WIDTH'(bit_index);
            end
        end
    end

endmodule
