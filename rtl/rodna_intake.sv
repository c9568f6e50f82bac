module rodna_intake
  import rodna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_ready,
  input  logic                  cfg_enable,
  input  logic [3:0][28:0]      cfg_buffer_base,
  input  logic                  quiesce,

  input  logic                  ed_valid,
  output logic                  ed_ready,
  input  logic [1:0]            ed_kind,
  input  logic [47:0]           ed_data,
  input  logic                  ed_last,

  input  logic                  queue_space,
  input  logic                  queue_wr_ready,
  output logic [3:0]            queue_wr_en,
  output logic [3:0]            queue_wr_zero,
  output logic [47:0]           queue_wr_data,
  output logic                  queue_push,

  input  logic [4:0]            header_slot,
  input  logic                  header_space,
  input  logic [5:0]            header_occupied,
  output logic                  header_wr_en,
  output logic [7:0]            header_wr_addr,
  output logic [31:0]           header_wr_data,
  output logic                  header_commit,

  output logic [3:0][24:0]      picture_header,
  output logic [3:0][2:0][28:0] picture_base,
  output logic [3:0]            picture_blocked,
  input  logic                  picture_mb_written,
  input  logic [1:0]            picture_written_index,

  output logic [15:0]           error_count,
  output logic [3:0]            buffer_busy
);

  typedef enum logic [2:0] {
    NO_PICTURE,
    REJECTED,
    BETWEEN,
    CLOSED,
    VECTORS,
    BLOCKS,
    DISCARD,
    FINISH
  } state_t;

  // input buffer, two beats so that ed_ready comes from a register
  logic [1:0][50:0] entry;
  logic head;
  logic [1:0] count;
  logic take;
  logic pop;
  logic [1:0] count_next;
  logic [50:0] beat;
  logic [1:0] kind;
  logic [47:0] data;
  logic last;
  logic have_beat;

  logic [2:0] contexts_next;
  logic [6:0] slots_next;

  assign take = ed_valid && ed_ready;
  assign count_next = count + {1'b0, take} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= '0;
      ed_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        head <= !head;
      end
      ed_ready <= cfg_ready && cfg_enable && !quiesce && (count_next != 2'd2) && (contexts_next < 3'd4) &&
                  (slots_next < 7'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry[head ^ count[0]] <= {ed_kind, ed_last, ed_data};
    end
  end

  assign beat = entry[head];
  assign kind = beat[50:49];
  assign last = beat[48];
  assign data = beat[47:0];
  assign have_beat = count != 2'd0;

  // picture contexts
  logic [3:0] picture_valid;
  logic [3:0] closed;
  logic [3:0][5:0] pending;
  logic [3:0][3:0] depend;
  logic [1:0] newest;
  logic [1:0] oldest;
  logic [2:0] pictures;
  logic open_valid;
  logic [1:0] open_index;

  logic [1:0] pic_structure;
  logic [1:0] pic_coding;
  logic [6:0] pic_width;
  logic [6:0] pic_height;
  logic [6:0] pic_rows;

  assign pic_structure = picture_header[open_index][1:0];
  assign pic_coding = picture_header[open_index][3:2];
  assign pic_width = picture_header[open_index][17:11];
  assign pic_height = picture_header[open_index][24:18];
  assign pic_rows = (pic_structure == STRUCT_FRAME) ? pic_height : {1'b0, pic_height[6:1]};

  // incoming picture header
  logic [1:0] new_structure;
  logic [1:0] new_coding;
  logic new_second;
  logic [1:0] new_dest;
  logic [1:0] new_forward;
  logic [1:0] new_backward;
  logic [6:0] new_width;
  logic [6:0] new_height;
  logic new_valid;
  logic new_second_p;
  logic [3:0] new_depend;

  assign new_structure = data[1:0];
  assign new_coding = data[3:2];
  assign new_second = data[4];
  assign new_dest = data[6:5];
  assign new_forward = data[8:7];
  assign new_backward = data[10:9];
  assign new_width = data[17:11];
  assign new_height = data[24:18];
  assign new_valid = (new_structure != 2'd0) && (new_coding != 2'd0) && (new_width >= 7'd2) &&
                     (new_height != 7'd0) && !((new_structure != STRUCT_FRAME) && new_height[0]);
  assign new_second_p = (new_structure != STRUCT_FRAME) && new_second && (new_coding == CODING_P);

  // earlier pictures that still write a buffer this one reads
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0] q_dest;
      q_dest = picture_header[q][6:5];
      new_depend[q] = picture_valid[q] &&
                      (((new_coding != CODING_I) && (q_dest == new_forward)) ||
                       ((new_coding == CODING_B) && (q_dest == new_backward)) ||
                       (new_second_p && (q_dest == new_dest)));
    end
  end

  // incoming macroblock header
  logic [6:0] mb_x_in;
  logic [6:0] mb_y_in;
  logic intra_in;
  logic forward_in;
  logic backward_in;
  logic [1:0] motion_in;
  logic mb_valid;
  logic [2:0] per_direction;
  logic [2:0] vectors_in;
  logic zero_motion_in;
  logic last_mb_in;

  assign mb_x_in = data[6:0];
  assign mb_y_in = data[13:7];
  assign intra_in = data[14];
  assign forward_in = data[15];
  assign backward_in = data[16];
  assign motion_in = data[18:17];

  always_comb begin
    mb_valid = (mb_x_in < pic_width) && (mb_y_in < pic_rows);
    if (!intra_in) begin
      if (pic_coding == CODING_I) begin
        mb_valid = 1'b0;
      end
      if ((pic_coding == CODING_P) && backward_in) begin
        mb_valid = 1'b0;
      end
      if ((pic_coding == CODING_B) && !forward_in && !backward_in) begin
        mb_valid = 1'b0;
      end
      if ((motion_in == MOTION_DUAL_PRIME) && (forward_in || backward_in) &&
          ((pic_coding != CODING_P) || backward_in)) begin
        mb_valid = 1'b0;
      end
      if ((motion_in == 2'd0) && (forward_in || backward_in)) begin
        mb_valid = 1'b0;
      end
    end
  end

  always_comb begin
    if (pic_structure == STRUCT_FRAME) begin
      case (motion_in)
        MOTION_FIELD: per_direction = 3'd2;
        MOTION_DUAL_PRIME: per_direction = 3'd4;
        default: per_direction = 3'd1;
      endcase
    end else begin
      case (motion_in)
        MOTION_FIELD: per_direction = 3'd1;
        default: per_direction = 3'd2;
      endcase
    end
    if (intra_in) begin
      vectors_in = 3'd0;
    end else begin
      vectors_in = (forward_in ? per_direction : 3'd0) + (backward_in ? per_direction : 3'd0);
    end
  end

  assign zero_motion_in = !intra_in && !forward_in && !backward_in;
  assign last_mb_in = (mb_x_in == pic_width - 7'd1) && (mb_y_in == pic_rows - 7'd1);

  // open macroblock
  state_t state;
  logic [19:0] mb_fields;
  logic mb_zero_motion;
  logic mb_last;
  logic [2:0] vectors_expected;
  logic [2:0] vectors_seen;
  logic [5:0] blocks_left;
  logic [5:0] queued;
  logic [3:0] beat_index;
  logic [5:0] lowest_left;

  assign lowest_left = blocks_left & (~blocks_left + 6'd1);

  // step decisions
  logic next_pop;
  logic next_error;
  state_t next_state;
  logic open_mb;
  logic open_picture;
  logic close_picture;
  logic write_vector;
  logic coef_step;
  logic fill_open_block;
  logic fill_zero_block;
  logic do_commit;
  logic coef_end;
  logic [3:0] coef_rows;
  logic [3:0] coef_zero;
  logic [3:0] open_zero;
  logic header_beat;
  logic coef_writes;
  logic queue_free;

  assign header_beat = (kind == KIND_MB) || (kind == KIND_PICTURE);

  // one queue write in flight at a time, so the queue's hold register never overflows; the
  // space flags of the queue and the header store lag a push or commit by one cycle
  assign queue_free = queue_wr_ready && (queue_wr_en == 4'd0) && !queue_push;
  assign coef_writes = (coef_rows | coef_zero) != 4'd0;

  // rows of a block that ends after beat_index
  always_comb begin
    coef_rows = 4'd0;
    if (!beat_index[0] && (beat_index[3:1] < 3'd4)) begin
      coef_rows[beat_index[2:1]] = 1'b1;
    end
    coef_end = last || (beat_index == 4'd15);
    coef_zero[0] = 1'b0;
    coef_zero[1] = coef_end && (beat_index < 4'd2);
    coef_zero[2] = coef_end && (beat_index < 4'd4);
    coef_zero[3] = coef_end && (beat_index < 4'd6);
    open_zero[0] = 1'b0;
    open_zero[1] = beat_index <= 4'd2;
    open_zero[2] = beat_index <= 4'd4;
    open_zero[3] = beat_index <= 4'd6;
  end

  always_comb begin
    next_pop = 1'b0;
    next_error = 1'b0;
    next_state = state;
    open_mb = 1'b0;
    open_picture = 1'b0;
    close_picture = 1'b0;
    write_vector = 1'b0;
    coef_step = 1'b0;
    fill_open_block = 1'b0;
    fill_zero_block = 1'b0;
    do_commit = 1'b0;

    case (state)
      FINISH: begin
        if (beat_index != 4'd0) begin
          fill_open_block = queue_free;
        end else if (mb_fields[14] && (blocks_left != 6'd0)) begin
          fill_zero_block = queue_free && queue_space;
        end else if (queue_free) begin
          do_commit = 1'b1;
          next_state = mb_last ? CLOSED : BETWEEN;
          close_picture = mb_last;
        end
      end

      VECTORS, BLOCKS: begin
        if (have_beat) begin
          if (header_beat) begin
            next_error = 1'b1;
            next_state = FINISH;
          end else if ((state == VECTORS) && (kind == KIND_VECTOR)) begin
            next_pop = 1'b1;
            write_vector = 1'b1;
            if (vectors_seen + 3'd1 == vectors_expected) begin
              next_state = (blocks_left == 6'd0) ? FINISH : BLOCKS;
            end
          end else if ((state == BLOCKS) && (kind == KIND_COEF)) begin
            if ((queue_free || !coef_writes) && ((beat_index != 4'd0) || (queue_free && queue_space))) begin
              next_pop = 1'b1;
              coef_step = 1'b1;
              next_error = coef_end && (last != (beat_index == 4'd15));
              if (coef_end && (blocks_left == lowest_left)) begin
                next_state = FINISH;
              end
            end
          end else begin
            next_pop = 1'b1;
            next_error = 1'b1;
          end
        end
      end

      default: begin
        if (have_beat) begin
          if (kind == KIND_PICTURE) begin
            if (!new_valid) begin
              next_pop = 1'b1;
              next_error = 1'b1;
              close_picture = open_valid;
              next_state = REJECTED;
            end else if (pictures != 3'd4) begin
              next_pop = 1'b1;
              close_picture = open_valid;
              open_picture = 1'b1;
              next_state = BETWEEN;
            end
          end else if ((kind == KIND_MB) && ((state == BETWEEN) || (state == DISCARD))) begin
            if (!mb_valid) begin
              next_pop = 1'b1;
              next_error = 1'b1;
              next_state = DISCARD;
            end else if (header_space && !header_commit) begin
              next_pop = 1'b1;
              open_mb = 1'b1;
              if (vectors_in != 3'd0) begin
                next_state = VECTORS;
              end else if (intra_in || (data[25:20] != 6'd0)) begin
                next_state = BLOCKS;
              end else begin
                next_state = FINISH;
              end
            end
          end else begin
            next_pop = 1'b1;
            next_error = (state != REJECTED) && (state != DISCARD);
          end
        end
      end
    endcase
  end

  assign pop = next_pop;

  // macroblock bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NO_PICTURE;
      beat_index <= '0;
      blocks_left <= '0;
    end else begin
      state <= next_state;
      if (open_mb) begin
        beat_index <= '0;
        blocks_left <= intra_in ? 6'h3f : data[25:20];
      end else if (coef_step) begin
        if (coef_end) begin
          beat_index <= '0;
          blocks_left <= blocks_left & ~lowest_left;
        end else begin
          beat_index <= beat_index + 4'd1;
        end
      end else if (fill_open_block) begin
        beat_index <= '0;
        blocks_left <= mb_fields[14] ? (blocks_left & ~lowest_left) : 6'd0;
      end else if (fill_zero_block) begin
        blocks_left <= blocks_left & ~lowest_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_mb) begin
      mb_fields <= {data[19], intra_in ? 2'd0 : (zero_motion_in ? (pic_structure == STRUCT_FRAME ? MOTION_FRAME_OR_16X8 : MOTION_FIELD) : motion_in),
                    intra_in ? 1'b0 : backward_in, intra_in ? 1'b0 : (forward_in || zero_motion_in), intra_in, mb_y_in, mb_x_in};
      mb_zero_motion <= zero_motion_in;
      mb_last <= last_mb_in;
      vectors_expected <= vectors_in;
      vectors_seen <= '0;
      queued <= '0;
    end else begin
      if (write_vector) begin
        vectors_seen <= vectors_seen + 3'd1;
      end
      if ((coef_step && coef_end) || fill_open_block || fill_zero_block) begin
        queued <= queued | lowest_left;
      end
    end
  end

  // queue writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_en <= '0;
      queue_push <= 1'b0;
    end else begin
      queue_wr_en <= '0;
      queue_push <= 1'b0;
      if (coef_step) begin
        queue_wr_en <= coef_rows | coef_zero;
        queue_push <= coef_end;
      end else if (fill_open_block) begin
        queue_wr_en <= open_zero;
        queue_push <= 1'b1;
      end else if (fill_zero_block) begin
        queue_wr_en <= 4'hf;
        queue_push <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_wr_data <= data;
    if (coef_step) begin
      queue_wr_zero <= coef_zero;
    end else begin
      queue_wr_zero <= 4'hf;
    end
  end

  // header store writes: vectors as they come, word 0 at commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_wr_en <= 1'b0;
      header_commit <= 1'b0;
    end else begin
      header_wr_en <= write_vector || do_commit;
      header_commit <= do_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_vector) begin
      header_wr_addr <= {header_slot, 3'd1 + vectors_seen};
      header_wr_data <= data[31:0];
    end else begin
      header_wr_addr <= {header_slot, 3'd0};
      header_wr_data <= {mb_zero_motion, vectors_seen, open_index, queued, mb_fields};
    end
  end

  // picture contexts, opened in order and released in order
  logic release_now;

  assign pictures = {1'b0, newest - oldest} + ((picture_valid != 4'd0) && (newest == oldest) ? 3'd4 : 3'd0);

  // a picture header is not taken while four contexts are in use or claimed by buffered headers
  logic [1:0] buffered_headers;

  always_comb begin
    buffered_headers = {1'b0, take && (ed_kind == KIND_PICTURE)};
    if ((count == 2'd2) && (entry[!head][50:49] == KIND_PICTURE)) begin
      buffered_headers = buffered_headers + 2'd1;
    end
    if ((count != 2'd0) && !pop && (kind == KIND_PICTURE)) begin
      buffered_headers = buffered_headers + 2'd1;
    end
    contexts_next = pictures + {2'd0, open_picture} - {2'd0, release_now} + {1'b0, buffered_headers};
  end

  // nor any beat while every header slot is committed or claimed
  logic [1:0] buffered_macroblocks;
  logic slot_claimed;

  always_comb begin
    buffered_macroblocks = {1'b0, take && (ed_kind == KIND_MB)};
    if ((count == 2'd2) && (entry[!head][50:49] == KIND_MB)) begin
      buffered_macroblocks = buffered_macroblocks + 2'd1;
    end
    if ((count != 2'd0) && !pop && (kind == KIND_MB)) begin
      buffered_macroblocks = buffered_macroblocks + 2'd1;
    end
    slot_claimed = (state == VECTORS) || (state == BLOCKS) || (state == FINISH) || open_mb;
    slots_next = {1'b0, header_occupied} + {6'd0, header_commit} + {6'd0, slot_claimed} + {5'd0, buffered_macroblocks};
  end
  assign release_now = picture_valid[oldest] && closed[oldest] && (pending[oldest] == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_valid <= '0;
      closed <= '0;
      newest <= '0;
      oldest <= '0;
      open_valid <= 1'b0;
      open_index <= '0;
      depend <= '0;
      for (int p = 0; p < 4; p++) begin
        pending[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        pending[p] <= pending[p] + {5'd0, do_commit && (open_index == p[1:0])} -
                      {5'd0, picture_mb_written && (picture_written_index == p[1:0])};
        if (release_now) begin
          depend[p][oldest] <= 1'b0;
        end
      end
      if (release_now) begin
        picture_valid[oldest] <= 1'b0;
        oldest <= oldest + 2'd1;
      end
      if (close_picture) begin
        closed[open_index] <= 1'b1;
        open_valid <= 1'b0;
      end
      if (open_picture) begin
        picture_valid[newest] <= 1'b1;
        closed[newest] <= 1'b0;
        depend[newest] <= new_depend & ~(release_now ? (4'd1 << oldest) : 4'd0);
        newest <= newest + 2'd1;
        open_valid <= 1'b1;
        open_index <= newest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_picture) begin
      picture_header[newest] <= data[24:0];
      picture_base[newest][0] <= cfg_buffer_base[new_dest];
      picture_base[newest][1] <= cfg_buffer_base[new_forward];
      picture_base[newest][2] <= cfg_buffer_base[new_backward];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      picture_blocked[p] = depend[p] != 4'd0;
    end
  end

  always_comb begin
    buffer_busy = '0;
    for (int p = 0; p < 4; p++) begin
      if (picture_valid[p]) begin
        buffer_busy[picture_header[p][6:5]] = 1'b1;
        buffer_busy[picture_header[p][8:7]] = 1'b1;
        buffer_busy[picture_header[p][10:9]] = 1'b1;
      end
    end
  end

  // saturating error count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (next_error && (error_count != 16'hffff)) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
