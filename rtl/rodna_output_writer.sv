module rodna_output_writer
  import rodna_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  // per-tag state
  logic [7:0][4:0] beat_count;
  logic [3:0] jobs_pending;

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
  assign out_ready = beat_count[out_mb_tag] != 5'(BEATS_PER_MB);

  // an accepted row is written to its bank in the same cycle
  logic beat_write;

  assign beat_write = out_valid && out_ready;

  // write job, stored in bank 0 when no row is written there
  logic job_write;

  assign write_job_ready = jobs_pending != 4'd8 && !(beat_write && !out_block[0]);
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
  logic [16:0] row_shift;
  logic [6:0] width_shift;

  logic read_free;
  logic job_ready_to_send;

  assign read_free = !beat_write && !job_write;
  assign job_ready_to_send = jobs_pending != 4'd0 && beat_count[tag] == 5'(BEATS_PER_MB);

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

  // address adder, shared by the multiply and the row steps
  logic [28:0] adder_a;
  logic [28:0] adder_b;
  logic [28:0] adder_sum;

  always_comb begin
    adder_a = address;
    adder_b = 29'(row_step);
    if (state == START) begin
      adder_a = job_base;
      adder_b = 29'(job_x);
    end else if (state == MULTIPLY) begin
      adder_b = width_shift[0] ? 29'(row_shift) : 29'd0;
    end
  end

  assign adder_sum = adder_a + adder_b;

  logic transfer;

  assign transfer = mw_valid && mw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tag <= '0;
      word <= '0;
      bit_index <= '0;
      chroma <= 1'b0;
      mw_valid <= 1'b0;
      mb_written <= 1'b0;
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
      address <= adder_sum;
      row_shift <= 17'(chroma ? chroma_row : luma_row);
      width_shift <= job_width;
    end else if (state == MULTIPLY) begin
      address <= adder_sum;
      row_shift <= {row_shift[15:0], 1'b0};
      width_shift <= {1'b0, width_shift[6:1]};
    end else if (state == WORD_SEND && transfer) begin
      address <= adder_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WORD_CAPTURE) begin
      mw_data <= {mem_dout[1][31:0], mem_dout[0][31:0]};
    end
  end

  // the address register steps on each transfer, so it is the word address
  assign mw_addr = address;
  assign mw_strb = 8'hFF;

  // tag bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      jobs_pending <= '0;
    end else begin
      if (beat_write) begin
        beat_count[out_mb_tag] <= beat_count[out_mb_tag] + 5'd1;
      end
      if (state == FINISH) begin
        beat_count[tag] <= '0;
      end
      if (job_write && state != FINISH) begin
        jobs_pending <= jobs_pending + 4'd1;
      end else if (!job_write && state == FINISH) begin
        jobs_pending <= jobs_pending - 4'd1;
      end
    end
  end

endmodule
