module rodna_sequencer
  import rodna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  header_commit,
  output logic                  header_rd_en,
  input  logic                  header_rd_grant,
  output logic [7:0]            header_rd_addr,
  input  logic [31:0]           header_rd_data,
  output logic                  header_release,

  input  logic [3:0][24:0]      picture_header,
  input  logic [3:0][2:0][28:0] picture_base,
  input  logic [3:0]            picture_blocked,
  output logic                  picture_mb_written,
  output logic [1:0]            picture_written_index,

  output logic                  queue_release,
  output logic [2:0]            queue_release_count,

  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [4:0]            fetch_header_slot,
  output logic [31:0]           fetch_word,
  output logic [1:0][3:0]       fetch_cache_slot,

  input  logic                  fill_done_valid,
  input  logic                  fill_done_half,
  input  logic [3:0]            fill_done_slot,
  input  logic                  slot_free_valid,
  input  logic                  slot_free_half,
  input  logic [3:0]            slot_free_slot,

  output logic                  job_valid,
  input  logic                  job_ready,
  output block_job_t            job,
  output logic                  write_job_valid,
  input  logic                  write_job_ready,
  output write_job_t            write_job,
  input  logic                  mb_written,

  output logic [31:0]           mb_count,
  output logic                  busy
);

  // header store reads, the job stage first
  logic load_rd_req;
  logic [7:0] load_rd_addr;
  logic job_rd_req;
  logic [7:0] job_rd_addr;
  logic load_granted;
  logic job_granted;
  logic [1:0] load_return;
  logic [1:0] job_return;

  assign header_rd_en = load_rd_req || job_rd_req;
  assign header_rd_addr = job_rd_req ? job_rd_addr : load_rd_addr;
  assign job_granted = job_rd_req && header_rd_grant;
  assign load_granted = !job_rd_req && load_rd_req && header_rd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_return <= '0;
      job_return <= '0;
    end else begin
      load_return <= {load_return[0], load_granted};
      job_return <= {job_return[0], job_granted};
    end
  end

  // macroblock counts between the stages
  logic [5:0] waiting;
  logic [2:0] ahead;
  logic [3:0] in_flight;
  logic [5:0] pending;
  logic load_done;
  logic job_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      ahead <= '0;
      in_flight <= '0;
      pending <= '0;
    end else begin
      waiting <= waiting + {5'd0, header_commit} - {5'd0, load_done};
      ahead <= ahead + {2'd0, load_done} - {2'd0, job_done};
      in_flight <= in_flight + {3'd0, job_done} - {3'd0, mb_written};
      pending <= pending + {5'd0, header_commit} - {5'd0, mb_written};
    end
  end

  assign busy = pending != 6'd0;

  // cache slots, allocated and freed in order in each half
  logic [1:0][4:0] free_slots;
  logic [1:0][3:0] alloc_slot;
  logic [1:0] allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        free_slots[k] <= 5'd16;
        alloc_slot[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        free_slots[k] <= free_slots[k] - {4'd0, allocate[k]} + {4'd0, slot_free_valid && (slot_free_half == k[0])};
        if (allocate[k]) begin
          alloc_slot[k] <= alloc_slot[k] + 4'd1;
        end
      end
    end
  end

  // load stage: header word 0, picture hazard, slots, then the window fetch
  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_CHECK,
    LOAD_FETCH
  } load_state_t;

  load_state_t load_state;
  logic [4:0] load_slot;
  logic [31:0] load_word;
  logic load_intra;
  logic load_two;
  logic load_clear;

  assign load_intra = load_word[14];
  assign load_two = !load_word[14] && ((load_word[15] && load_word[16]) || (load_word[18:17] == MOTION_DUAL_PRIME));
  assign load_clear = !picture_blocked[load_word[27:26]] &&
                      (load_intra || ((free_slots[0] != 5'd0) && (!load_two || (free_slots[1] != 5'd0))));

  assign load_rd_req = load_state == LOAD_READ;
  assign load_rd_addr = {load_slot, 3'd0};
  assign fetch_valid = load_state == LOAD_FETCH;
  assign fetch_header_slot = load_slot;
  assign fetch_word = load_word;
  assign load_done = ((load_state == LOAD_CHECK) && load_clear && load_intra) ||
                     ((load_state == LOAD_FETCH) && fetch_ready);
  assign allocate[0] = (load_state == LOAD_CHECK) && load_clear && !load_intra;
  assign allocate[1] = (load_state == LOAD_CHECK) && load_clear && load_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_slot <= '0;
    end else begin
      if (load_done) begin
        load_slot <= load_slot + 5'd1;
      end
      case (load_state)
        LOAD_IDLE: begin
          if ((waiting != 6'd0) && (ahead != 3'd7)) begin
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          if (load_granted) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (load_return[1]) begin
            load_state <= LOAD_CHECK;
          end
        end
        LOAD_CHECK: begin
          if (load_clear) begin
            load_state <= load_intra ? LOAD_IDLE : LOAD_FETCH;
          end
        end
        default: begin
          if (fetch_ready) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_return[1]) begin
      load_word <= header_rd_data;
    end
    if (allocate[0]) begin
      fetch_cache_slot[0] <= alloc_slot[0];
    end
    if (allocate[1]) begin
      fetch_cache_slot[1] <= alloc_slot[1];
    end
  end

  // filled slots
  logic [1:0][15:0] filled;
  logic [1:0][3:0] job_slot;
  logic [1:0] consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int s = 0; s < 16; s++) begin
          if (fill_done_valid && (fill_done_half == k[0]) && (fill_done_slot == s[3:0])) begin
            filled[k][s] <= 1'b1;
          end else if (consume[k] && (job_slot[k] == s[3:0])) begin
            filled[k][s] <= 1'b0;
          end
        end
      end
    end
  end

  // job stage: header word 0, fills, summary words 5 and 6, write job, six block jobs
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_WAIT,
    JOB_FILL,
    JOB_WRITE,
    JOB_BLOCKS
  } job_state_t;

  job_state_t job_state;
  logic [4:0] job_header;
  logic [1:0] job_word;
  logic [27:0] mb_word;
  logic [28:0] summary_0;
  logic [28:0] summary_1;
  logic job_intra;
  logic job_two;
  logic [5:0] job_mask;
  logic [1:0] job_picture;
  logic [2:0] job_tag;
  logic [7:0] queue_next;
  logic [7:0] queue_addr;
  logic [2:0] block;
  logic [2:0] block_count;
  logic filled_ok;

  assign job_intra = mb_word[14];
  assign job_two = !mb_word[14] && ((mb_word[15] && mb_word[16]) || (mb_word[18:17] == MOTION_DUAL_PRIME));
  assign job_mask = mb_word[25:20];
  assign job_picture = mb_word[27:26];
  assign block_count = {2'd0, job_mask[0]} + {2'd0, job_mask[1]} + {2'd0, job_mask[2]} +
                       {2'd0, job_mask[3]} + {2'd0, job_mask[4]} + {2'd0, job_mask[5]};
  assign filled_ok = filled[0][job_slot[0]] && (!job_two || filled[1][job_slot[1]]);
  assign consume[0] = (job_state == JOB_FILL) && filled_ok;
  assign consume[1] = (job_state == JOB_FILL) && filled_ok && job_two;

  assign job_rd_req = job_state == JOB_READ;
  always_comb begin
    case (job_word)
      2'd2: job_rd_addr = {job_header, 3'd5};
      2'd3: job_rd_addr = {job_header, 3'd6};
      default: job_rd_addr = {job_header, 3'd0};
    endcase
  end
  assign job_done = (job_state == JOB_BLOCKS) && job_ready && (block == 3'd5);
  assign header_release = job_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      job_header <= '0;
      job_word <= '0;
      job_tag <= '0;
      queue_next <= '0;
      job_slot <= '0;
      block <= '0;
      job_valid <= 1'b0;
      write_job_valid <= 1'b0;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          if ((ahead != 3'd0) && !in_flight[3]) begin
            job_state <= JOB_READ;
            job_word <= 2'd0;
          end
        end
        JOB_READ: begin
          if (job_granted) begin
            job_state <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          if (job_return[1]) begin
            if ((job_word == 2'd0) && !header_rd_data[14]) begin
              job_state <= JOB_FILL;
            end else if ((job_word == 2'd2) && job_two) begin
              job_state <= JOB_READ;
              job_word <= 2'd3;
            end else begin
              job_state <= JOB_WRITE;
              write_job_valid <= 1'b1;
            end
          end
        end
        JOB_FILL: begin
          if (filled_ok) begin
            job_state <= JOB_READ;
            job_word <= 2'd2;
          end
        end
        JOB_WRITE: begin
          if (write_job_ready) begin
            write_job_valid <= 1'b0;
            job_valid <= 1'b1;
            job_state <= JOB_BLOCKS;
            block <= 3'd0;
          end
        end
        default: begin
          if (job_ready) begin
            if (block == 3'd5) begin
              job_valid <= 1'b0;
              job_state <= JOB_IDLE;
              job_header <= job_header + 5'd1;
              job_tag <= job_tag + 3'd1;
              queue_next <= queue_next + {5'd0, block_count};
              if (!job_intra) begin
                job_slot[0] <= job_slot[0] + 4'd1;
              end
              if (job_two) begin
                job_slot[1] <= job_slot[1] + 4'd1;
              end
            end else begin
              block <= block + 3'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((job_state == JOB_WAIT) && job_return[1]) begin
      case (job_word)
        2'd0: mb_word <= header_rd_data[27:0];
        2'd2: summary_0 <= header_rd_data[28:0];
        default: summary_1 <= header_rd_data[28:0];
      endcase
    end
  end

  // queue entry of the block on the job output
  always_ff @(posedge clk) begin
    if (job_state == JOB_WRITE) begin
      queue_addr <= queue_next;
    end else if ((job_state == JOB_BLOCKS) && job_ready) begin
      queue_addr <= queue_addr + {7'd0, job_mask[block]};
    end
  end

  // block jobs
  function automatic pred_ref_t prediction(input logic [28:0] summary, input logic [3:0] slot, input logic [2:0] n);
    pred_ref_t p;
    logic [9:0] region;
    region = (summary[28] && n[1]) ? summary[19:10] : summary[9:0];
    p.slot = slot;
    p.last_use = n == 3'd5;
    if (n[2]) begin
      p.row_base = '0;
      p.col_offset = '0;
      p.low_bank = 1'b0;
      p.phase_x = summary[23:20];
      p.phase_y = summary[27:24];
    end else begin
      p.row_base = summary[28] ? {n[1], 3'd0} : {1'b0, n[1], 2'd0};
      p.col_offset = {1'b0, region[8]} + {1'b0, n[0]};
      p.low_bank = region[9];
      p.phase_x = region[3:0];
      p.phase_y = region[7:4];
    end
    return p;
  endfunction

  always_comb begin
    job.mb_tag = job_tag;
    job.block = block;
    job.coded = job_mask[block];
    job.queue_addr = queue_addr;
    job.predictions = job_intra ? 2'd0 : (job_two ? 2'd2 : 2'd1);
    job.pred_0 = job_intra ? '0 : prediction(summary_0, job_slot[0], block);
    job.pred_1 = job_two ? prediction(summary_1, job_slot[1], block) : '0;
  end

  // write job
  always_comb begin
    write_job.mb_tag = job_tag;
    write_job.dest_base = picture_base[job_picture][0];
    write_job.mb_width = picture_header[job_picture][17:11];
    write_job.mb_height = picture_header[job_picture][24:18];
    write_job.mb_x = mb_word[6:0];
    write_job.mb_y = mb_word[13:7];
    write_job.structure = picture_header[job_picture][1:0];
    write_job.dct_type = mb_word[19];
  end

  // the array frees slots in the order they were filled
  logic [1:0][3:0] free_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_expected <= '0;
    end else if (slot_free_valid) begin
      free_expected[slot_free_half] <= free_expected[slot_free_half] + 4'd1;
      slot_order: assert (slot_free_slot == free_expected[slot_free_half]);
    end
  end

  // written macroblocks release their queue entries and count against their picture
  logic [7:0][4:0] issued;
  logic [2:0] written_tag;

  always_ff @(posedge clk) begin
    if (job_done) begin
      issued[job_tag] <= {job_picture, block_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_tag <= '0;
      mb_count <= '0;
      queue_release <= 1'b0;
      picture_mb_written <= 1'b0;
    end else begin
      queue_release <= mb_written;
      picture_mb_written <= mb_written;
      if (mb_written) begin
        written_tag <= written_tag + 3'd1;
        mb_count <= mb_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mb_written) begin
      queue_release_count <= issued[written_tag][2:0];
      picture_written_index <= issued[written_tag][4:3];
    end
  end

endmodule
