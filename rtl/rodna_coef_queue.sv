module rodna_coef_queue (
  input  logic              clk,
  input  logic              rst_n,

  output logic              space,
  output logic              wr_ready,
  input  logic [3:0]        wr_en,
  input  logic [3:0]        wr_zero,
  input  logic [47:0]       wr_data,
  input  logic              push,
  input  logic              release_valid,
  input  logic [2:0]        release_count,

  input  logic              rd_en,
  input  logic [7:0]        rd_addr,
  output logic [191:0]      rd_data,

  output logic [3:0]        mem_men,
  output logic [3:0]        mem_wen,
  output logic [3:0]        mem_ren,
  output logic [3:0][7:0]   mem_addr,
  output logic [3:0][63:0]  mem_din,
  input  logic [3:0][63:0]  mem_dout
);

  logic [7:0] tail;
  logic [8:0] count;
  logic held_valid;
  logic [3:0] held_en;
  logic [3:0] held_zero;
  logic [7:0] held_addr;
  logic [47:0] held_data;
  logic direct;
  logic drain;
  logic hold;

  // ring accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 8'd1;
      end
      count <= count + {8'd0, push} - (release_valid ? {6'd0, release_count} : 9'd0);
      no_overflow: assert (!(push && count[8]));
      one_held: assert (!(held_valid && (wr_en != 4'd0)));
    end
  end

  assign space = !count[8];

  // array reads win, so a colliding row write waits one or more cycles in the hold register
  assign drain = held_valid && !rd_en;
  assign direct = (wr_en != 4'd0) && !held_valid && !rd_en;
  assign hold = (wr_en != 4'd0) && rd_en;
  assign wr_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hold) begin
      held_valid <= 1'b1;
    end else if (drain) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_en <= wr_en;
      held_zero <= wr_zero;
      held_addr <= tail;
      held_data <= wr_data;
    end
  end

  // macro ports, macro n holds corner row n
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      mem_ren[n] = rd_en;
      mem_wen[n] = (drain && held_en[n]) || (direct && wr_en[n]);
      mem_men[n] = mem_ren[n] || mem_wen[n];
      if (rd_en) begin
        mem_addr[n] = rd_addr;
      end else if (held_valid) begin
        mem_addr[n] = held_addr;
      end else begin
        mem_addr[n] = tail;
      end
      if (held_valid) begin
        mem_din[n] = {16'd0, held_zero[n] ? 48'd0 : held_data};
      end else begin
        mem_din[n] = {16'd0, wr_zero[n] ? 48'd0 : wr_data};
      end
    end
  end

  // read capture beside the macros
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      rd_data[48 * n +: 48] <= mem_dout[n][47:0];
    end
  end

endmodule
