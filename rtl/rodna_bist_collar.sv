module rodna_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic select,
  input  logic clear,
  input  logic bist_enable,
  input  logic mem_enable,
  input  logic write_enable,
  input  logic read_enable,
  input  logic [7:0] address,
  input  logic pattern_even,
  input  logic pattern_odd,

  output logic bist_clk,
  output logic bist_en,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [7:0] bist_addr,
  output logic [WIDTH-1:0] bist_din,
  input  logic [WIDTH-1:0] dout,

  output logic fail
);

  // select, clear and the reset are registered on the free clock, since they
  // come from across the die. The controller sends the other commands a cycle
  // later to match.
  logic local_rst_n;
  logic select_q;
  logic clear_q;

  // keep stops synthesis from merging the local copies of the reset
  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      select_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      select_q <= select;
      clear_q <= clear;
    end
  end

  // the collar and the macro's BIST clock run only while the group is selected,
  // and during reset so that the synchronous reset takes effect
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = select_q || !local_rst_n;

  rodna_clock_gate u_clock_gate (
    .clk (clk),
    .enable (gate_enable),
    .test_enable (scan_en),
    .clk_gated (gated_clk)
  );

  // the macro has a gate of its own, so that its BIST clock can be taken from
  // the tree ahead of the collar's registers
  rodna_clock_gate u_macro_clock_gate (
    .clk (clk),
    .enable (gate_enable),
    .test_enable (scan_en),
    .clk_gated (bist_clk)
  );

  // command
  logic pattern_even_q;
  logic pattern_odd_q;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en <= bist_enable;
      bist_men <= mem_enable;
      bist_wen <= write_enable;
      bist_ren <= read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    bist_addr <= address;
    pattern_even_q <= pattern_even;
    pattern_odd_q <= pattern_odd;
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_din
    assign bist_din[i] = i % 2 == 1 ? pattern_odd_q : pattern_even_q;
  end

  // read data is registered beside the macro and compared a cycle later
  logic read_pending;
  logic check_valid;
  logic expect_even_read;
  logic expect_odd_read;
  logic expect_even;
  logic expect_odd;
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] expected;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      read_pending <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_pending <= bist_en && bist_men && bist_ren && !bist_wen;
      check_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_even_read <= pattern_even_q;
    expect_odd_read <= pattern_odd_q;
    expect_even <= expect_even_read;
    expect_odd <= expect_odd_read;
    read_data <= dout;
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_expected
    assign expected[i] = i % 2 == 1 ? expect_odd : expect_even;
  end

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      fail <= 1'b0;
    end else if (clear_q) begin
      fail <= 1'b0;
    end else if (check_valid && read_data != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
