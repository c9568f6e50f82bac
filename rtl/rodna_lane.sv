module rodna_lane #(
  parameter logic [15:0] OPERANDS = '1,
  parameter logic [11:0] COEFFICIENTS = '1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [7:0][7:0]        samples,
  input  logic [1:0][3:0][15:0]  bus_operand,
  input  logic [3:0][11:0]       vertical_coef,
  input  logic [1:0][3:0][11:0]  bus_coef,
  input  logic [3:0]             operand_select,
  input  logic [3:0]             coef_select,
  input  logic                   first,
  input  logic [27:0]            preload,
  output logic [27:0]            accumulator
);

  logic lane_clk;

  rodna_clock_gate u_lane_gate (
    .clk (clk),
    .enable (enable),
    .test_enable (scan_en),
    .clk_gated (lane_clk)
  );

  // operand and coefficient select, pruned to the inputs that the schedule uses
  logic [15:0][15:0] operand_candidate;
  logic [11:0][11:0] coef_candidate;
  logic [15:0] operand_next;
  logic [11:0] coef_next;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      operand_candidate[n] = {8'd0, samples[n]};
    end
    for (int n = 0; n < 4; n++) begin
      operand_candidate[8 + n] = bus_operand[0][n];
      operand_candidate[12 + n] = bus_operand[1][n];
      coef_candidate[n] = vertical_coef[n];
      coef_candidate[4 + n] = bus_coef[0][n];
      coef_candidate[8 + n] = bus_coef[1][n];
    end
  end

  always_comb begin
    operand_next = '0;
    for (int n = 0; n < 16; n++) begin
      if (OPERANDS[n] && operand_select == 4'(n)) begin
        operand_next = operand_next | operand_candidate[n];
      end
    end
  end

  always_comb begin
    coef_next = '0;
    for (int n = 0; n < 12; n++) begin
      if (COEFFICIENTS[n] && coef_select == 4'(n)) begin
        coef_next = coef_next | coef_candidate[n];
      end
    end
  end

  // operand, product, accumulate
  logic signed [15:0] operand;
  logic signed [27:0] product;
  logic operand_first;
  logic product_first;

  // radix-4 Booth recoding of the selected coefficient, ahead of its register
  logic [5:0] digit_one;
  logic [5:0] digit_two;
  logic [5:0] digit_negate;
  logic [5:0] one;
  logic [5:0] two;
  logic [5:0] negate;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      logic [2:0] digit;
      digit = {coef_next[2 * g + 1], coef_next[2 * g], g == 0 ? 1'b0 : coef_next[2 * g - 1]};
      digit_one[g] = digit[1] ^ digit[0];
      digit_two[g] = digit == 3'b011 || digit == 3'b100;
      digit_negate[g] = digit[2] && digit != 3'b111;
    end
  end

  always_ff @(posedge lane_clk) begin
    operand <= operand_next;
    one <= digit_one;
    two <= digit_two;
    negate <= digit_negate;
    operand_first <= first;
  end

  // six partial products and the negation bits
  logic [6:0][27:0] addend;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      logic [16:0] magnitude;
      magnitude = '0;
      if (one[g]) begin
        magnitude = {operand[15], operand};
      end
      if (two[g]) begin
        magnitude = {operand, 1'b0};
      end
      addend[g] = 28'(signed'(negate[g] ? ~magnitude : magnitude)) << (2 * g);
    end
    addend[6] = {17'd0, negate[5], 1'b0, negate[4], 1'b0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};
  end

  // Synthesis chains the seven addends through six carry-propagate adders,
  // which missed the clock at the slow corner. Four levels of carry-save
  // adders leave one carry-propagate adder.
  function automatic logic [1:0][27:0] compress(input logic [27:0] a, input logic [27:0] b,
                                                input logic [27:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0][27:0] level_one_a;
  logic [1:0][27:0] level_one_b;
  logic [1:0][27:0] level_two;
  logic [1:0][27:0] level_three;
  logic [1:0][27:0] level_four;
  logic [27:0] product_next;

  always_comb begin
    level_one_a = compress(addend[0], addend[1], addend[2]);
    level_one_b = compress(addend[3], addend[4], addend[5]);
    level_two = compress(level_one_a[0], level_one_a[1], level_one_b[0]);
    level_three = compress(level_two[0], level_two[1], level_one_b[1]);
    level_four = compress(level_three[0], level_three[1], addend[6]);
    product_next = level_four[0] + level_four[1];
  end

  always_ff @(posedge lane_clk) begin
    product <= product_next;
    product_first <= operand_first;
  end

  // the preload is presented a cycle ahead of its use, so the adder starts from a register
  logic [27:0] preload_held;

  always_ff @(posedge lane_clk) begin
    preload_held <= preload;
  end

  always_ff @(posedge lane_clk) begin
    if (product_first) begin
      accumulator <= preload_held + product;
    end else begin
      accumulator <= accumulator + product;
    end
  end

endmodule
