module rodna_window_fetch
  import rodna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  quiesce,

  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  input  logic [4:0]            fetch_header_slot,
  input  logic [31:0]           fetch_word,
  input  logic [1:0][3:0]       fetch_cache_slot,
  input  logic [3:0][24:0]      picture_header,
  input  logic [3:0][2:0][28:0] picture_base,

  output logic                  header_rd_en,
  input  logic                  header_rd_grant,
  output logic [7:0]            header_rd_addr,
  input  logic [31:0]           header_rd_data,
  output logic                  header_wr_en,
  input  logic                  header_wr_grant,
  output logic [7:0]            header_wr_addr,
  output logic [31:0]           header_wr_data,

  output logic                  fill_push_valid,
  input  logic                  fill_push_ready,
  output logic [16:0]           fill_push,

  output logic                  mr_req_valid,
  input  logic                  mr_req_ready,
  output logic [31:3]           mr_req_addr,
  output logic [3:0]            mr_req_len
);

  localparam logic [1:0] MODE_RAW = 2'd1;
  localparam logic [1:0] MODE_FIRST = 2'd2;
  localparam logic [1:0] MODE_LAST = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    READ,
    WAIT,
    CONVERT,
    GEOMETRY,
    CLAMP,
    MULTIPLY,
    ADDRESS,
    SUMMARY,
    ROWS
  } state_t;

  state_t state;

  // macroblock and picture
  logic [4:0] header_slot;
  logic [1:0][3:0] cache_slot;
  logic [1:0] picture;
  logic [6:0] mb_x;
  logic [6:0] mb_y;
  logic forward;
  logic backward;
  logic [1:0] motion;
  logic dct_type;
  logic [2:0] vectors_seen;
  logic zero_motion;
  logic [1:0] structure;
  logic [1:0] coding;
  logic second_field;
  logic [6:0] width;
  logic [6:0] height;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && fetch_valid) begin
      header_slot <= fetch_header_slot;
      cache_slot <= fetch_cache_slot;
      picture <= fetch_word[27:26];
      mb_x <= fetch_word[6:0];
      mb_y <= fetch_word[13:7];
      forward <= fetch_word[15];
      backward <= fetch_word[16];
      motion <= fetch_word[18:17];
      dct_type <= fetch_word[19];
      vectors_seen <= fetch_word[30:28];
      zero_motion <= fetch_word[31];
      structure <= picture_header[fetch_word[27:26]][1:0];
      coding <= picture_header[fetch_word[27:26]][3:2];
      second_field <= picture_header[fetch_word[27:26]][4];
      width <= picture_header[fetch_word[27:26]][17:11];
      height <= picture_header[fetch_word[27:26]][24:18];
    end
  end

  logic frame_picture;
  logic parity;
  logic both_directions;
  logic two_halves;
  logic two_regions;
  logic [2:0] per_direction;

  assign frame_picture = structure == STRUCT_FRAME;
  assign parity = structure == STRUCT_BOTTOM;
  assign both_directions = forward && backward;
  assign two_halves = both_directions || (motion == MOTION_DUAL_PRIME);
  assign two_regions = frame_picture ? dct_type : (motion == MOTION_FRAME_OR_16X8);

  always_comb begin
    if (frame_picture) begin
      case (motion)
        MOTION_FIELD: per_direction = 3'd2;
        MOTION_DUAL_PRIME: per_direction = 3'd4;
        default: per_direction = 3'd1;
      endcase
    end else begin
      per_direction = (motion == MOTION_FIELD) ? 3'd1 : 3'd2;
    end
  end

  // region walk: each half gives luma region 0, luma region 1 if two, then chroma
  logic half;
  logic [1:0] region;
  logic chroma;
  logic region_parity;
  logic field_organized;
  logic backward_half;
  logic [2:0] vector_index;
  logic [2:0] direction_offset;
  logic need_read;

  assign chroma = region == 2'd2;
  assign region_parity = region[0];
  assign field_organized = frame_picture && two_regions && !chroma;
  assign backward_half = both_directions ? half : backward;

  always_comb begin
    if (frame_picture) begin
      case (motion)
        MOTION_FIELD: direction_offset = {2'd0, field_organized && region_parity};
        MOTION_DUAL_PRIME: direction_offset = {1'b0, half, field_organized && region_parity};
        default: direction_offset = 3'd0;
      endcase
    end else begin
      case (motion)
        MOTION_FRAME_OR_16X8: direction_offset = {2'd0, !chroma && region_parity};
        MOTION_DUAL_PRIME: direction_offset = {2'd0, half};
        default: direction_offset = 3'd0;
      endcase
    end
    vector_index = direction_offset + ((backward_half && forward) ? per_direction : 3'd0);
  end

  assign need_read = !zero_motion && (vector_index < vectors_seen);

  // vector word
  logic [1:0] read_return;
  logic [26:0] vector_word;

  assign header_rd_en = state == READ;
  assign header_rd_addr = {header_slot, vector_index + 3'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= '0;
    end else begin
      read_return <= {read_return[0], header_rd_en && header_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      vector_word <= '0;
    end else if ((state == WAIT) && read_return[1]) begin
      vector_word <= header_rd_data[26:0];
    end
  end

  // vector of the region in its own plane
  logic signed [12:0] horizontal;
  logic signed [12:0] vertical;
  logic select_in;
  logic signed [14:0] luma_x;
  logic signed [14:0] luma_y;
  logic signed [12:0] half_line;
  logic field_plane_next;
  logic field_next;
  logic signed [14:0] chroma_x;
  logic signed [14:0] chroma_y;

  assign horizontal = vector_word[12:0];
  assign vertical = vector_word[25:13];
  assign select_in = zero_motion ? parity : vector_word[26];
  assign half_line = vertical >>> 1;

  logic signed [14:0] horizontal_wide;
  logic signed [14:0] vertical_wide;
  logic signed [14:0] half_line_wide;

  assign horizontal_wide = {{2{horizontal[12]}}, horizontal};
  assign vertical_wide = {{2{vertical[12]}}, vertical};
  assign half_line_wide = {{2{half_line[12]}}, half_line};

  always_comb begin
    luma_x = horizontal_wide;
    luma_y = vertical_wide;
    field_next = select_in;
    field_plane_next = 1'b1;
    if (frame_picture) begin
      if (field_organized) begin
        if (motion == MOTION_FRAME_OR_16X8) begin
          field_next = region_parity ^ half_line[0];
          if (half_line[0]) begin
            luma_y = region_parity ? half_line_wide + 15'sd1 : half_line_wide - 15'sd1;
          end else begin
            luma_y = half_line_wide;
          end
        end
      end else begin
        field_plane_next = 1'b0;
        field_next = 1'b0;
        if (motion != MOTION_FRAME_OR_16X8) begin
          luma_y = {vertical_wide[13:0], 1'b0} + (select_in ? 15'sd2 : 15'sd0);
        end
      end
    end
    chroma_x = (luma_x + (luma_x[14] ? 15'sd1 : 15'sd0)) >>> 1;
    chroma_y = (luma_y + (luma_y[14] ? 15'sd1 : 15'sd0)) >>> 1;
  end

  logic signed [14:0] vector_x;
  logic signed [14:0] vector_y;
  logic field_plane;
  logic field;
  logic [1:0] buffer;

  always_ff @(posedge clk) begin
    if (state == CONVERT) begin
      vector_x <= chroma ? chroma_x : luma_x;
      vector_y <= chroma ? chroma_y : luma_y;
      field_plane <= field_plane_next;
      field <= field_next;
      if (backward_half) begin
        buffer <= 2'd2;
      end else if (!frame_picture && second_field && (coding == CODING_P) && (field_next != parity)) begin
        buffer <= 2'd0;
      end else begin
        buffer <= 2'd1;
      end
    end
  end

  // region origin in words and rows
  logic signed [9:0] word;
  logic signed [13:0] top;
  logic [10:0] last_row;
  logic [3:0] row_count;
  logic [3:0] row_base;
  logic [28:0] summary;
  logic signed [13:0] block_top;
  logic [10:0] plane_rows;

  logic signed [9:0] shifted_x;
  logic signed [13:0] shifted_y;
  logic signed [13:0] last_row_signed;

  assign shifted_x = chroma ? vector_x[13:4] : vector_x[14:5];
  assign shifted_y = {vector_y[14], vector_y[14:4], 2'd0};
  assign last_row_signed = {3'd0, last_row};

  always_comb begin
    if (chroma) begin
      block_top = {5'd0, mb_y, 2'd0};
      plane_rows = field_plane ? {3'd0, height, 1'b0} : {2'd0, height, 2'd0};
    end else begin
      if (frame_picture) begin
        block_top = two_regions ? {5'd0, mb_y, 2'd0} : {4'd0, mb_y, 3'd0};
      end else begin
        block_top = {4'd0, mb_y, 3'd0} + ((two_regions && region_parity) ? 14'sd4 : 14'sd0);
      end
      plane_rows = field_plane ? {2'd0, height, 2'd0} : {1'b0, height, 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (state == GEOMETRY) begin
      word <= $signed({3'd0, mb_x}) + shifted_x;
      top <= block_top + shifted_y;
      last_row <= plane_rows - 11'd1;
      row_count <= (chroma || two_regions) ? 4'd8 : 4'd12;
      row_base <= (two_regions && !chroma && region_parity) ? 4'd8 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      if (region == 2'd0) begin
        summary <= {two_regions, 28'd0};
      end
    end else if (state == GEOMETRY) begin
      if (chroma) begin
        summary[27:20] <= {vector_y[3:0], vector_x[3:0]};
      end else if (region_parity) begin
        summary[19:10] <= {mb_x[0] ^ vector_x[5], vector_x[4], vector_y[3:0], vector_x[3:0]};
      end else begin
        summary[9:0] <= {mb_x[0] ^ vector_x[5], vector_x[4], vector_y[3:0], vector_x[3:0]};
      end
    end
  end

  // edge clamps
  logic [6:0] word_clamped;
  logic two_words;
  logic [1:0] low_mode;
  logic [1:0] high_mode;
  logic [10:0] first_row;
  logic signed [9:0] last_word;

  assign last_word = $signed({3'd0, width}) - 10'sd1;

  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      if (word < 0) begin
        word_clamped <= '0;
        low_mode <= MODE_FIRST;
      end else if (word > last_word) begin
        word_clamped <= width - 7'd1;
        low_mode <= MODE_LAST;
      end else begin
        word_clamped <= word[6:0];
        low_mode <= MODE_RAW;
      end
      if (word < -10'sd1) begin
        high_mode <= MODE_FIRST;
      end else if (word >= last_word) begin
        high_mode <= MODE_LAST;
      end else begin
        high_mode <= MODE_RAW;
      end
      two_words <= (word >= 0) && (word < last_word);
      if (top < 0) begin
        first_row <= '0;
      end else if (top > last_row_signed) begin
        first_row <= last_row;
      end else begin
        first_row <= top[10:0];
      end
    end
  end

  // one adder builds the first row address (base, word, row index times width one bit a
  // cycle) and then steps it from row to row
  logic [11:0] row_index;
  logic [18:0] multiplicand;
  logic [6:0] multiplier;
  logic [2:0] step;
  logic [28:0] address;
  logic [18:0] addend;
  logic [7:0] stride;
  logic [3:0] row;
  logic signed [13:0] plane_row;
  logic issue;
  logic last_request;
  logic signed [13:0] next_row;
  logic step_row;

  assign row_index = (field_plane ? {first_row, field} : {1'b0, first_row}) +
                     (chroma ? {2'd0, height, 3'd0} : 12'd0);
  assign next_row = plane_row + 14'sd1;
  assign issue = (state == ROWS) && !mr_req_valid && fill_push_ready && !quiesce;
  assign last_request = row == row_count - 4'd1;
  assign step_row = issue && (next_row > 0) && (next_row <= last_row_signed);

  always_comb begin
    if (state == ROWS) begin
      addend = {11'd0, stride};
    end else if (step == 3'd0) begin
      addend = {12'd0, word_clamped};
    end else begin
      addend = multiplier[0] ? multiplicand : 19'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      step <= '0;
    end else if (state == MULTIPLY) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      address <= picture_base[picture][buffer];
    end else if ((state == MULTIPLY) || step_row) begin
      address <= address + {10'd0, addend};
    end
    if (state == MULTIPLY) begin
      if (step == 3'd0) begin
        multiplicand <= {7'd0, row_index};
        multiplier <= width;
      end else begin
        multiplicand <= {multiplicand[17:0], 1'b0};
        multiplier <= {1'b0, multiplier[6:1]};
      end
    end
  end

  // rows
  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      stride <= field_plane ? {width, 1'b0} : {1'b0, width};
      row <= '0;
      plane_row <= top;
    end else if (issue) begin
      row <= row + 4'd1;
      plane_row <= next_row;
    end
  end

  // requests and their fill descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_req_valid <= 1'b0;
    end else if (issue) begin
      mr_req_valid <= 1'b1;
    end else if (mr_req_ready) begin
      mr_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mr_req_addr <= address;
      mr_req_len <= {3'd0, two_words};
    end
  end

  assign fill_push_valid = issue;
  assign fill_push = {chroma && last_request, two_words, word[0], high_mode, low_mode,
                      row_base + row, cache_slot[half], chroma, half};

  // summary of each half for the job stage, written before its last rows go out
  assign header_wr_en = state == SUMMARY;
  assign header_wr_addr = {header_slot, half ? 3'd6 : 3'd5};
  assign header_wr_data = {3'd0, summary};

  // region sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      region <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (fetch_valid) begin
            state <= SELECT;
            half <= 1'b0;
            region <= '0;
          end
        end
        SELECT: state <= need_read ? READ : CONVERT;
        READ: begin
          if (header_rd_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (read_return[1]) begin
            state <= CONVERT;
          end
        end
        CONVERT: state <= GEOMETRY;
        GEOMETRY: state <= CLAMP;
        CLAMP: state <= MULTIPLY;
        MULTIPLY: begin
          if (step == 3'd7) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: state <= chroma ? SUMMARY : ROWS;
        SUMMARY: begin
          if (header_wr_grant) begin
            state <= ROWS;
          end
        end
        default: begin
          if (issue && last_request) begin
            if (region == 2'd0) begin
              region <= two_regions ? 2'd1 : 2'd2;
              state <= SELECT;
            end else if (region == 2'd1) begin
              region <= 2'd2;
              state <= SELECT;
            end else if (!half && two_halves) begin
              half <= 1'b1;
              region <= 2'd0;
              state <= SELECT;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign fetch_ready = state == IDLE;

  logic unused_bits;

  assign unused_bits = ^{fetch_word[25:20], fetch_word[14], header_rd_data[31:27]};

endmodule
