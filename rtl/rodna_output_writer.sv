module rodna_output_writer
  import rodna_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic quiesce,

  input  logic write_job_valid,
  output logic write_job_ready,
  input  write_job_t write_job,

  input  logic out_valid,
  output logic out_ready,
  input  logic [2:0] out_mb_tag,
  input  logic [2:0] out_block,
  input  logic [1:0] out_row,
  input  logic [3:0][15:0] out_data,

  output logic mb_written,
  output logic mw_valid,
  input  logic mw_ready,
  output logic [31:3] mw_addr,
  output logic [63:0] mw_data,
  output logic [7:0] mw_strb,

  output logic [1:0] mem_men,
  output logic [1:0] mem_wen,
  output logic [1:0] mem_ren,
  output logic [1:0][7:0] mem_addr,
  output logic [1:0][63:0] mem_din,
  input  logic [1:0][63:0] mem_dout
);

  // bank 0 keeps blocks 0, 2 and 4 and bank 1 blocks 1, 3 and 5, one row a word
  // at {0, tag, pair, row}, because the byte masks are tied high and a word can
  // only be written whole. write jobs sit in bank 0 at {1, 0000, tag}.
  localparam int BEATS_PER_MB = 24;

  // local copy of the reset, because the core reset tree arrives late at the
  // far end of the die
  logic local_rst_n;

  // keep stops synthesis from merging the local copies of the reset
  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // per-tag state
  logic [7:0][4:0] beat_count;
  logic [7:0] staged;
  logic [7:0] jobs_pending;

  // rounding and clamping of one block row
  logic [3:0][7:0] pixel;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [8:0] incremented;
      incremented = {1'b0, out_data[j][8:1]} + 9'(out_data[j][0]);
      if (out_data[j][15]) begin
        pixel[j] = 8'd0;
      end else if (out_data[j][14:9] != 6'd0 || incremented[8]) begin
        pixel[j] = 8'd255;
      end else begin
        pixel[j] = incremented[7:0];
      end
    end
  end

  // a tag's staging is not free while a complete macroblock waits there
  assign out_ready = local_rst_n && !staged[out_mb_tag];

  // an accepted row is written to its bank in the same cycle
  logic beat_write;

  assign beat_write = out_valid && out_ready;

  // write job, stored in bank 0 when no row is offered there. A refused row
  // holds the job back too, so the job path does not wait for out_ready.
  logic job_write;

  assign write_job_ready = local_rst_n && !jobs_pending[7] && !(out_valid && !out_block[0]);
  assign job_write = write_job_valid && write_job_ready;

  // output sequence
  typedef enum logic [3:0] {
    IDLE,
    JOB_READ,
    JOB_CAPTURE,
    START,
    MULTIPLY,
    WORD_READ,
    WORD_CAPTURE,
    WORD_SEND,
    FINISH
  } writer_state_t;

  writer_state_t state;
  logic [2:0] tag;
  logic [3:0] word;
  logic [2:0] bit_index;
  logic chroma;

  logic [28:0] job_base;
  logic [6:0] job_width;
  logic [6:0] job_height;
  logic [6:0] job_x;
  logic [6:0] job_y;
  logic [1:0] job_structure;
  logic job_dct_type;

  logic [28:0] address;
  logic [13:0] address_low;
  logic [14:0] address_high;
  logic [16:0] row_shift;
  logic [6:0] width_shift;

  logic read_free;
  logic job_ready_to_send;

  assign read_free = !beat_write && !job_write;
  assign job_ready_to_send = jobs_pending[0] && staged[tag];

  // picture geometry
  logic field_picture;
  logic bottom_field;
  logic field_luma;
  logic [7:0] row_step;
  logic [10:0] luma_row;
  logic [10:0] chroma_row;

  assign field_picture = job_structure != STRUCT_FRAME;
  assign bottom_field = job_structure == STRUCT_BOTTOM;
  assign field_luma = job_dct_type && !field_picture;
  assign row_step = field_picture ? {job_width, 1'b0} : {1'b0, job_width};
  assign luma_row = field_picture ? {job_y, 3'b000, bottom_field} : {1'b0, job_y, 3'b000};
  assign chroma_row = {1'b0, job_height, 3'b000}
    + (field_picture ? {1'b0, job_y, 2'b00, bottom_field} : {2'b00, job_y, 2'b00});

  // staging word of output word n
  logic [1:0] read_pair;
  logic [1:0] read_row;

  always_comb begin
    if (chroma) begin
      read_pair = 2'd2;
      read_row = word[1:0];
    end else if (field_luma) begin
      read_pair = {1'b0, word[0]};
      read_row = word[2:1];
    end else begin
      read_pair = {1'b0, word[2]};
      read_row = word[1:0];
    end
  end

  // bank ports: rows first, then write jobs, then reads
  logic read_job;
  logic read_word;

  assign read_job = state == JOB_READ && read_free;
  assign read_word = state == WORD_READ && read_free;

  always_comb begin
    mem_men = '0;
    mem_wen = '0;
    mem_ren = '0;
    mem_addr[0] = {1'b0, tag, read_pair, read_row};
    mem_addr[1] = {1'b0, tag, read_pair, read_row};
    mem_din[0] = {32'b0, pixel};
    mem_din[1] = {32'b0, pixel};
    if (beat_write) begin
      mem_men[out_block[0]] = 1'b1;
      mem_wen[out_block[0]] = 1'b1;
      mem_addr[out_block[0]] = {1'b0, out_mb_tag, out_block[2:1], out_row};
    end
    if (job_write) begin
      mem_men[0] = 1'b1;
      mem_wen[0] = 1'b1;
      mem_addr[0] = {5'b10000, write_job.mb_tag};
      mem_din[0] = {4'b0, write_job.dct_type, write_job.structure, write_job.mb_y, write_job.mb_x,
        write_job.mb_height, write_job.mb_width, write_job.dest_base};
    end
    if (read_job) begin
      mem_men[0] = 1'b1;
      mem_ren[0] = 1'b1;
      mem_addr[0] = {5'b10000, tag};
    end
    if (read_word) begin
      mem_men = 2'b11;
      mem_ren = 2'b11;
    end
  end

  // address adder, shared by the multiply and the row steps. The low 14 bits
  // add in the cycle of the step and the high bits in the next one with the
  // registered carry. Every step is followed by a cycle without mw_valid, so
  // mw_addr is whole whenever it is offered.
  logic address_step;
  logic [28:0] adder_b;
  logic [13:0] low_a;
  logic [14:0] low_sum;
  logic high_pending;
  logic high_load;
  logic high_carry;
  logic [14:0] high_b;
  logic [14:0] high_a;

  always_comb begin
    low_a = address_low;
    adder_b = 29'(row_step);
    if (state == START) begin
      low_a = job_base[13:0];
      adder_b = 29'(job_x);
    end else if (state == MULTIPLY) begin
      adder_b = width_shift[0] ? 29'(row_shift) : 29'd0;
    end
  end

  assign low_sum = {1'b0, low_a} + {1'b0, adder_b[13:0]};
  assign high_a = high_load ? job_base[28:14] : address_high;

  logic transfer;

  assign transfer = mw_valid && mw_ready;
  assign address_step = state == START || state == MULTIPLY || (state == WORD_SEND && transfer);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= IDLE;
      tag <= '0;
      word <= '0;
      bit_index <= '0;
      chroma <= 1'b0;
      mw_valid <= 1'b0;
      mb_written <= 1'b0;
    end else if (quiesce) begin
      // BIST drops the staged macroblocks, and a write already offered stays
      // offered until it is taken
      mb_written <= 1'b0;
      if (!mw_valid || transfer) begin
        mw_valid <= 1'b0;
        state <= IDLE;
      end
    end else begin
      mb_written <= 1'b0;
      case (state)
        IDLE: begin
          if (job_ready_to_send) begin
            state <= JOB_READ;
          end
        end
        JOB_READ: begin
          if (read_job) begin
            state <= JOB_CAPTURE;
          end
        end
        JOB_CAPTURE: begin
          state <= START;
          word <= '0;
          chroma <= 1'b0;
        end
        START: begin
          state <= MULTIPLY;
          bit_index <= '0;
        end
        MULTIPLY: begin
          bit_index <= bit_index + 3'd1;
          if (bit_index == 3'd6) begin
            state <= WORD_READ;
          end
        end
        WORD_READ: begin
          if (read_word) begin
            state <= WORD_CAPTURE;
          end
        end
        WORD_CAPTURE: begin
          state <= WORD_SEND;
          mw_valid <= 1'b1;
        end
        WORD_SEND: begin
          if (transfer) begin
            mw_valid <= 1'b0;
            word <= word + 4'd1;
            if (word == 4'd11) begin
              state <= FINISH;
            end else if (word == 4'd7) begin
              state <= START;
              chroma <= 1'b1;
            end else begin
              state <= WORD_READ;
            end
          end
        end
        FINISH: begin
          state <= IDLE;
          mb_written <= 1'b1;
          tag <= tag + 3'd1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // job fields and address registers
  always_ff @(posedge clk) begin
    if (state == JOB_CAPTURE) begin
      job_base <= mem_dout[0][28:0];
      job_width <= mem_dout[0][35:29];
      job_height <= mem_dout[0][42:36];
      job_x <= mem_dout[0][49:43];
      job_y <= mem_dout[0][56:50];
      job_structure <= mem_dout[0][58:57];
      job_dct_type <= mem_dout[0][59];
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      row_shift <= 17'(chroma ? chroma_row : luma_row);
      width_shift <= job_width;
    end else if (state == MULTIPLY) begin
      row_shift <= {row_shift[15:0], 1'b0};
      width_shift <= {1'b0, width_shift[6:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= address_step;
    end
  end

  always_ff @(posedge clk) begin
    if (address_step) begin
      address_low <= low_sum[13:0];
      high_carry <= low_sum[14];
      high_b <= adder_b[28:14];
      high_load <= state == START;
    end
    if (high_pending) begin
      address_high <= high_a + high_b + 15'(high_carry);
    end
  end

  assign address = {address_high, address_low};

  always_ff @(posedge clk) begin
    if (state == WORD_CAPTURE) begin
      mw_data <= {mem_dout[1][31:0], mem_dout[0][31:0]};
    end
  end

  // the address register steps on each transfer, so it is the word address
  assign mw_addr = address;
  assign mw_strb = 8'hFF;

  // tag bookkeeping. staged is the registered compare of a tag's count with
  // a whole macroblock, and jobs_pending counts jobs as a thermometer code, so
  // the handshakes only meet short paths.
  logic [7:0] beat_hit;
  logic [7:0] tag_done;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      beat_hit[t] = out_valid && out_mb_tag == 3'(t) && !staged[t];
      tag_done[t] = state == FINISH && tag == 3'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || quiesce) begin
      beat_count <= '0;
      staged <= '0;
      jobs_pending <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (tag_done[t]) begin
          beat_count[t] <= '0;
          staged[t] <= 1'b0;
        end else if (beat_hit[t]) begin
          beat_count[t] <= beat_count[t] + 5'd1;
          staged[t] <= beat_count[t] == 5'(BEATS_PER_MB - 1);
        end
      end
      if (job_write && state != FINISH) begin
        jobs_pending <= {jobs_pending[6:0], 1'b1};
      end else if (!job_write && state == FINISH) begin
        jobs_pending <= {1'b0, jobs_pending[7:1]};
      end
    end
  end

endmodule
