module rodna_window_cache (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fill_push_valid,
  output logic              fill_push_ready,
  input  logic [16:0]       fill_push,

  input  logic              mr_rsp_valid,
  output logic              mr_rsp_ready,
  input  logic [63:0]       mr_rsp_data,

  output logic              fill_done_valid,
  output logic              fill_done_half,
  output logic [3:0]        fill_done_slot,
  output logic              outstanding,

  input  logic              rd_en,
  input  logic              rd_half,
  input  logic              rd_chroma,
  input  logic [7:0]        rd_addr,
  output logic [1:0][63:0]  rd_luma,
  output logic [63:0]       rd_chroma_data,

  output logic [5:0]        mem_men,
  output logic [5:0]        mem_wen,
  output logic [5:0]        mem_ren,
  output logic [5:0][7:0]   mem_addr,
  output logic [5:0][63:0]  mem_din,
  input  logic [5:0][63:0]  mem_dout
);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_RAW = 2'd1;
  localparam logic [1:0] MODE_FIRST = 2'd2;

  // fill descriptors, one per request, in request order
  logic [15:0][16:0] descriptor;
  logic [3:0] descriptor_write;
  logic [3:0] descriptor_read;
  logic [4:0] descriptor_count;
  logic descriptor_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read <= '0;
      descriptor_count <= '0;
      fill_push_ready <= 1'b0;
    end else begin
      if (fill_push_valid) begin
        descriptor_write <= descriptor_write + 4'd1;
      end
      if (descriptor_pop) begin
        descriptor_read <= descriptor_read + 4'd1;
      end
      descriptor_count <= descriptor_count + {4'd0, fill_push_valid} - {4'd0, descriptor_pop};
      no_overflow: assert (!(fill_push_valid && descriptor_count[4]));
      fill_push_ready <= (descriptor_count + {4'd0, fill_push_valid} - {4'd0, descriptor_pop}) != 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_push_valid) begin
      descriptor[descriptor_write] <= fill_push;
    end
  end

  assign outstanding = descriptor_count != 5'd0;

  // answer words wait here until their bank is free of array reads
  logic [1:0][63:0] answer;
  logic answer_head;
  logic [1:0] answer_count;
  logic answer_take;
  logic answer_pop;
  logic [1:0] answer_count_next;

  assign answer_take = mr_rsp_valid && mr_rsp_ready;
  assign answer_count_next = answer_count + {1'b0, answer_take} - {1'b0, answer_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_head <= 1'b0;
      answer_count <= '0;
      mr_rsp_ready <= 1'b0;
    end else begin
      answer_count <= answer_count_next;
      if (answer_pop) begin
        answer_head <= !answer_head;
      end
      mr_rsp_ready <= answer_count_next != 2'd2;
      described: assert ((answer_count == 2'd0) || (descriptor_count != 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (answer_take) begin
      answer[answer_head ^ answer_count[0]] <= mr_rsp_data;
    end
  end

  // head word and its descriptor
  logic [63:0] head_word;
  logic [16:0] head;
  logic head_valid;
  logic head_half;
  logic head_chroma;
  logic [3:0] head_slot;
  logic [3:0] head_row;
  logic head_low_bank;
  logic head_two_words;
  logic head_last;
  logic second_word;
  logic [1:0] low_mode;
  logic [1:0] high_mode;

  assign head_word = answer[answer_head];
  // head descriptor kept in a register, with a bypass for a push into an empty queue
  logic [3:0] read_next;

  assign read_next = descriptor_read + {3'd0, descriptor_pop};

  always_ff @(posedge clk) begin
    if (fill_push_valid && (descriptor_write == read_next)) begin
      head <= fill_push;
    end else begin
      head <= descriptor[read_next];
    end
  end
  assign head_valid = answer_count != 2'd0;
  assign head_half = head[0];
  assign head_chroma = head[1];
  assign head_slot = head[5:2];
  assign head_row = head[9:6];
  assign head_low_bank = head[14];
  assign head_two_words = head[15];
  assign head_last = head[16];

  always_comb begin
    if (head_two_words) begin
      low_mode = second_word ? MODE_NONE : MODE_RAW;
      high_mode = second_word ? MODE_RAW : MODE_NONE;
    end else begin
      low_mode = head[11:10];
      high_mode = head[13:12];
    end
  end

  // edge replication
  function automatic logic [63:0] luma_word(input logic [63:0] w, input logic [1:0] mode);
    case (mode)
      MODE_FIRST: return {8{w[7:0]}};
      2'd3: return {8{w[63:56]}};
      default: return w;
    endcase
  endfunction

  function automatic logic [63:0] chroma_half(input logic [63:0] w, input logic [1:0] mode);
    case (mode)
      MODE_FIRST: return {{4{w[39:32]}}, {4{w[7:0]}}};
      2'd3: return {{4{w[63:56]}}, {4{w[31:24]}}};
      default: return w;
    endcase
  endfunction

  logic [63:0] low_luma;
  logic [63:0] high_luma;
  logic [63:0] low_chroma;
  logic [63:0] high_chroma;
  logic [63:0] low_held;
  logic chroma_step;

  assign low_luma = luma_word(head_word, low_mode);
  assign high_luma = luma_word(head_word, high_mode);
  assign low_chroma = chroma_half(head_word, low_mode);
  assign high_chroma = chroma_half(head_word, high_mode);

  // write stage
  logic blocked;
  logic luma_write;
  logic chroma_write;
  logic word_done;
  logic [1:0] luma_we;
  logic [63:0] y0_din;
  logic [63:0] y1_din;
  logic [63:0] c_din;
  logic [7:0] fill_addr;
  logic [31:0] low_cb;

  assign blocked = rd_en && (rd_half == head_half) && (rd_chroma == head_chroma);
  assign low_cb = (low_mode != MODE_NONE) ? low_chroma[31:0] : low_held[31:0];

  always_comb begin
    luma_we[0] = ((low_mode != MODE_NONE) && !head_low_bank) || ((high_mode != MODE_NONE) && head_low_bank);
    luma_we[1] = ((low_mode != MODE_NONE) && head_low_bank) || ((high_mode != MODE_NONE) && !head_low_bank);
    y0_din = head_low_bank ? high_luma : low_luma;
    y1_din = head_low_bank ? low_luma : high_luma;
    c_din = chroma_step ? {high_chroma[63:32], low_held[63:32]} : {high_chroma[31:0], low_cb};
    fill_addr = head_chroma ? {head_slot, chroma_step, head_row[2:0]} : {head_slot, head_row};
    luma_write = head_valid && !head_chroma && !blocked;
    chroma_write = head_valid && head_chroma && (high_mode != MODE_NONE) && !blocked;
    if (!head_valid) begin
      word_done = 1'b0;
    end else if (!head_chroma) begin
      word_done = !blocked;
    end else if (high_mode == MODE_NONE) begin
      word_done = 1'b1;
    end else begin
      word_done = !blocked && chroma_step;
    end
  end

  assign answer_pop = word_done;
  assign descriptor_pop = word_done && (!head_two_words || second_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      chroma_step <= 1'b0;
      fill_done_valid <= 1'b0;
    end else begin
      if (word_done) begin
        second_word <= head_two_words && !second_word;
      end
      if (chroma_write) begin
        chroma_step <= !chroma_step;
      end
      fill_done_valid <= descriptor_pop && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_chroma && (low_mode != MODE_NONE) && !chroma_step) begin
      low_held <= low_chroma;
    end
    if (descriptor_pop) begin
      fill_done_half <= head_half;
      fill_done_slot <= head_slot;
    end
  end

  // macro ports, reads win
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic read_luma;
      logic read_chroma;
      logic here;
      read_luma = rd_en && (rd_half == h[0]) && !rd_chroma;
      read_chroma = rd_en && (rd_half == h[0]) && rd_chroma;
      here = head_half == h[0];
      mem_wen[3 * h] = luma_write && here && luma_we[0];
      mem_wen[3 * h + 1] = luma_write && here && luma_we[1];
      mem_wen[3 * h + 2] = chroma_write && here;
      mem_ren[3 * h] = read_luma;
      mem_ren[3 * h + 1] = read_luma;
      mem_ren[3 * h + 2] = read_chroma;
      mem_addr[3 * h] = read_luma ? rd_addr : fill_addr;
      mem_addr[3 * h + 1] = read_luma ? rd_addr : fill_addr;
      mem_addr[3 * h + 2] = read_chroma ? rd_addr : fill_addr;
      mem_din[3 * h] = y0_din;
      mem_din[3 * h + 1] = y1_din;
      mem_din[3 * h + 2] = c_din;
    end
    mem_men = mem_wen | mem_ren;
  end

  // read capture beside each macro, half chosen a cycle later
  logic [5:0][63:0] captured;
  logic [1:0] half_delay;

  always_ff @(posedge clk) begin
    captured <= mem_dout;
    half_delay <= {half_delay[0], rd_half};
  end

  assign rd_luma[0] = half_delay[1] ? captured[3] : captured[0];
  assign rd_luma[1] = half_delay[1] ? captured[4] : captured[1];
  assign rd_chroma_data = half_delay[1] ? captured[5] : captured[2];

endmodule
