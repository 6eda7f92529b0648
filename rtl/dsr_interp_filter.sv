// Complex 4-tap filter for one interpolation point, three register stages deep.
// Every 10 x 10 product is made of five radix-4 Booth rows, which the first stage reduces to a
// carry-save pair. The second stage adds the four pairs of a component in carry-save form and the
// third resolves the sum, so no stage holds more than four adder levels or one 19-bit carry. The
// saturation after the last register shares its clock with the slot select of the assembler.
module dsr_interp_filter (
  input  logic              clk,
  input  logic [3:0][19:0]  window,
  input  logic [3:0][9:0]   coef,
  output logic [19:0]       value
);

  // All sums wrap at 19 bits. The coefficient generator checks that no phase can reach that
  // range with full-scale samples, so the wrapped sum is exact.
  localparam int WIDTH = 19;
  localparam int ROUND_BIT = 7;

  typedef logic [WIDTH-1:0] row_t;

  function automatic logic [1:0][WIDTH-1:0] add3(input row_t a, input row_t b, input row_t c);
    logic [1:0][WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Booth rows and product reduction
  row_t                   booth_row [2][4][6];
  logic [1:0][WIDTH-1:0]  level_a   [2][4];
  logic [1:0][WIDTH-1:0]  level_b   [2][4];
  logic [1:0][WIDTH-1:0]  level_c   [2][4];
  logic [1:0][WIDTH-1:0]  level_d   [2][4];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int tap = 0; tap < 4; tap++) begin
        logic [9:0]  sample;
        logic [10:0] coef_bits;
        logic [4:0]  negative;

        sample = part == 0 ? window[tap][19:10] : window[tap][9:0];
        coef_bits = {coef[tap], 1'b0};
        for (int digit = 0; digit < 6; digit++) begin
          booth_row[part][tap][digit] = '0;
        end

        for (int digit = 0; digit < 5; digit++) begin
          logic [2:0]  group;
          logic        one;
          logic        two;
          logic [10:0] magnitude;
          row_t        extended;

          group = coef_bits[2*digit +: 3];
          one = group[1] ^ group[0];
          two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
          negative[digit] = group[2];
          magnitude = one ? {sample[9], sample} : (two ? {sample, 1'b0} : 11'd0);
          extended = {{(WIDTH - 11){magnitude[10]}}, magnitude} ^ {WIDTH{negative[digit]}};
          booth_row[part][tap][digit] = booth_row[part][tap][digit] | (extended << (2 * digit));
        end

        // The +1 of each negated row goes into a free low bit of the next row, and the last one
        // into the spare row, which also carries the rounding constant on tap 0.
        for (int digit = 0; digit < 4; digit++) begin
          booth_row[part][tap][digit + 1][2 * digit] = negative[digit];
        end
        booth_row[part][tap][5][8] = negative[4];
        booth_row[part][tap][5][ROUND_BIT] = tap == 0;

        level_a[part][tap] = add3(booth_row[part][tap][0], booth_row[part][tap][1], booth_row[part][tap][2]);
        level_b[part][tap] = add3(booth_row[part][tap][3], booth_row[part][tap][4], booth_row[part][tap][5]);
        level_c[part][tap] = add3(level_a[part][tap][0], level_a[part][tap][1], level_b[part][tap][0]);
        level_d[part][tap] = add3(level_c[part][tap][0], level_c[part][tap][1], level_b[part][tap][1]);
      end
    end
  end

  logic [1:0][WIDTH-1:0] product [2][4];

  always_ff @(posedge clk) begin
    product <= level_d;
  end

  // Sum of four products
  logic [1:0][WIDTH-1:0] sum_a [2][2];
  logic [1:0][WIDTH-1:0] sum_b [2][2];
  logic [1:0][WIDTH-1:0] sum_c [2];
  logic [1:0][WIDTH-1:0] sum_d [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      sum_a[part][0] = add3(product[part][0][0], product[part][0][1], product[part][1][0]);
      sum_a[part][1] = add3(product[part][1][1], product[part][2][0], product[part][2][1]);
      sum_b[part][0] = add3(sum_a[part][0][0], sum_a[part][0][1], sum_a[part][1][0]);
      sum_b[part][1] = add3(sum_a[part][1][1], product[part][3][0], product[part][3][1]);
      sum_c[part] = add3(sum_b[part][0][0], sum_b[part][0][1], sum_b[part][1][0]);
      sum_d[part] = add3(sum_c[part][0], sum_c[part][1], sum_b[part][1][1]);
    end
  end

  logic [1:0][WIDTH-1:0] total [2];

  always_ff @(posedge clk) begin
    total <= sum_d;
  end

  // Resolve, drop the 8 fraction bits, saturate
  row_t             resolved [2];
  logic [WIDTH-9:0] level    [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      resolved[part] = total[part][0] + total[part][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      level[part] <= resolved[part][WIDTH-1:8];
    end
  end

  logic [9:0] result [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (level[part][WIDTH-9] != level[part][WIDTH-10]) begin
        result[part] = level[part][WIDTH-9] ? 10'h200 : 10'h1FF;
      end else begin
        result[part] = level[part][9:0];
      end
    end
  end

  assign value = {result[0], result[1]};

endmodule
