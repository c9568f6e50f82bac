module rodna_pred_array
  import rodna_pkg::*;
  import rodna_tables_pkg::*;
  import rodna_array_schedule_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              job_valid,
  output logic              job_ready,
  input  block_job_t        job,

  output logic              slot_free_valid,
  output logic              slot_free_half,
  output logic [3:0]        slot_free_slot,

  output logic              cache_rd_en,
  output logic              cache_rd_half,
  output logic              cache_rd_chroma,
  output logic [7:0]        cache_rd_addr,
  input  logic [1:0][63:0]  cache_rd_luma,
  input  logic [63:0]       cache_rd_chroma_data,

  output logic              queue_rd_en,
  output logic [7:0]        queue_rd_addr,
  input  logic [191:0]      queue_rd_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [2:0]        out_mb_tag,
  output logic [2:0]        out_block,
  output logic [1:0]        out_row,
  output logic [3:0][15:0]  out_data
);

  // schedule geometry
  localparam int PERIOD = period_waves(LANES);
  localparam int REGION = (32 + LANES - 1) / LANES;
  localparam int BETWEEN = (PERIOD - 4 * REGION) / 2;
  localparam int RECORDS = 8;

  typedef struct packed {
    logic valid;
    logic s;
    logic k;
    logic [1:0] m;
  } vertical_t;

  typedef struct packed {
    logic busy;
    logic vertical;
    logic bus;
    logic [1:0] pass;
    logic [4:0] unit;
  } lane_job_t;

  typedef struct packed {
    logic active;
    logic [4:0] index;
    logic [2:0] first;
  } wave_t;

  typedef struct packed {
    logic valid;
    logic [1:0] vbase;
    block_job_t job;
  } record_t;

  function automatic int wave_units(input int m);
    int left;
    left = 32 - m * LANES;
    return left < LANES ? left : LANES;
  endfunction

  function automatic int region_first(input int s, input int k);
    return s * (2 * REGION + BETWEEN) + k * REGION;
  endfunction

  function automatic vertical_t vertical_wave(input int wave);
    vertical_t vertical;
    vertical = '0;
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 2; k++) begin
        for (int m = 0; m < REGION; m++) begin
          if (wave == region_first(s, k) + m) begin
            vertical.valid = 1'b1;
            vertical.s = 1'(s);
            vertical.k = 1'(k);
            vertical.m = 2'(m);
          end
        end
      end
    end
    return vertical;
  endfunction

  function automatic lane_job_t lane_job(input int wave, input int lane);
    lane_job_t work;
    vertical_t vertical;
    assign_t slot;
    source_t source;
    work = '0;
    vertical = vertical_wave(wave);
    slot = lane_work(LANES, wave, lane);
    source = wave_source(LANES, wave, int'(slot.bus));
    if (vertical.valid && lane < wave_units(int'(vertical.m))) begin
      work.busy = 1'b1;
      work.vertical = 1'b1;
      work.unit = 5'(int'(vertical.m) * LANES + lane);
    end else if (slot.valid) begin
      work.busy = 1'b1;
      work.bus = slot.bus;
      work.pass = source.pass;
      work.unit = {1'b0, slot.unit};
    end
    return work;
  endfunction

  // lane operand code: 0-7 broadcast sample, 8-11 bus 0, 12-15 bus 1
  function automatic logic [3:0] operand_code(input lane_job_t work);
    logic [1:0] index;
    if (work.vertical) begin
      return {1'b0, work.unit[2:0]};
    end
    if (work.pass == PASS_H0 || work.pass == PASS_H1) begin
      index = work.unit[3:2];
    end else begin
      index = work.unit[2:1];
    end
    return {1'b1, work.bus, index};
  endfunction

  // lane coefficient code: 0-3 vertical, 4-7 bus 0, 8-11 bus 1
  function automatic logic [3:0] coef_code(input lane_job_t work, input logic second);
    logic [1:0] index;
    if (work.vertical) begin
      return {2'b00, work.unit[4:3]};
    end
    if (work.pass == PASS_H0 || work.pass == PASS_H1) begin
      index = work.unit[1:0];
    end else begin
      index = {work.unit[0], second};
    end
    return 4'd4 + {1'b0, work.bus, 2'b00} + {2'b00, index};
  endfunction

  function automatic logic [31:0][7:0] source_table(input int bus);
    logic [31:0][7:0] entries;
    entries = '0;
    for (int wave = 0; wave < PERIOD; wave++) begin
      entries[wave] = wave_source(LANES, wave, bus);
    end
    return entries;
  endfunction

  function automatic logic [31:0][4:0] vertical_table();
    logic [31:0][4:0] entries;
    entries = '0;
    for (int wave = 0; wave < PERIOD; wave++) begin
      entries[wave] = vertical_wave(wave);
    end
    return entries;
  endfunction

  function automatic logic [31:0][9:0] job_table(input int lane);
    logic [31:0][9:0] entries;
    entries = '0;
    for (int wave = 0; wave < PERIOD; wave++) begin
      entries[wave] = lane_job(wave, lane);
    end
    return entries;
  endfunction

  localparam logic [31:0][7:0] SOURCES_0 = source_table(0);
  localparam logic [31:0][7:0] SOURCES_1 = source_table(1);
  localparam logic [31:0][4:0] VERTICALS = vertical_table();

  function automatic source_t source_at(input logic [4:0] wave, input int bus);
    return bus == 0 ? SOURCES_0[wave] : SOURCES_1[wave];
  endfunction

  function automatic vertical_t vertical_at(input logic [4:0] wave);
    return VERTICALS[wave];
  endfunction

  function automatic logic [15:0] operand_mask(input int lane);
    logic [15:0] mask;
    lane_job_t work;
    mask = '0;
    for (int wave = 0; wave < PERIOD; wave++) begin
      work = lane_job(wave, lane);
      if (work.busy) begin
        mask[operand_code(work)] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [11:0] coef_mask(input int lane);
    logic [11:0] mask;
    lane_job_t work;
    mask = '0;
    for (int wave = 0; wave < PERIOD; wave++) begin
      work = lane_job(wave, lane);
      if (work.busy) begin
        mask[coef_code(work, 1'b0)] = 1'b1;
        mask[coef_code(work, 1'b1)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // lanes that can write an entry of a buffer-fed pass
  function automatic logic can_write(input int lane, input logic [1:0] pass, input int entry);
    lane_job_t work;
    logic hit;
    hit = 1'b0;
    for (int wave = 0; wave < PERIOD; wave++) begin
      work = lane_job(wave, lane);
      if (work.busy && !work.vertical && work.pass == pass) begin
        if ((pass == PASS_H0 || pass == PASS_H1) && int'(work.unit) == entry) begin
          hit = 1'b1;
        end
        if (pass == PASS_IR && (entry == 2 * int'(work.unit) || entry == 2 * int'(work.unit) + 1)) begin
          hit = 1'b1;
        end
        if (pass == PASS_IC && (entry == 8 * int'(work.unit[0]) + int'(work.unit[3:1]) || entry == 8 * int'(work.unit[0]) + 4 + int'(work.unit[3:1]))) begin
          hit = 1'b1;
        end
      end
    end
    return hit;
  endfunction

  function automatic logic [15:0] preload_mask(input int lane);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) begin
      mask[j] = can_write(lane, PASS_H1, j);
    end
    return mask;
  endfunction

  // phase tables from phase 0 to 8, the others by Ti(16 - p)(k, n) = (-1)^k Ti(p)(k, 7 - n)
  function automatic logic [8:0][3:0][7:0][11:0] half_table();
    logic [8:0][3:0][7:0][11:0] entries;
    for (int p = 0; p < 9; p++) begin
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 8; n++) begin
          entries[p][k][n] = phase_coef(4'(p), 2'(k), 3'(n));
        end
      end
    end
    return entries;
  endfunction

  localparam logic [8:0][3:0][7:0][11:0] HALF_TABLE = half_table();

  function automatic logic [11:0] folded_coef(input logic [3:0] phase, input logic [1:0] k, input logic [2:0] n);
    logic mirror;
    logic [3:0] base;
    logic [11:0] value;
    mirror = phase > 4'd8;
    base = mirror ? 4'd0 - phase : phase;
    value = HALF_TABLE[base][k][mirror ? ~n : n];
    return mirror && k[0] ? 12'd0 - value : value;
  endfunction

  // phase within the wave, free running
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // wave issue
  // the next wave is chosen in phase 1, its cache addresses leave from phase 3,
  // its buffer reads from phase 5 and its operands enter the lanes in phase 0
  logic [4:0] issued_index;
  logic [2:0] issued_first;
  logic [4:0] candidate_index;
  logic [2:0] candidate_first;
  logic freeze;
  logic [1:0] vertical_count;
  wave_t upcoming;
  wave_t next_wave;
  logic address_active;
  wave_t lane_wave;
  wave_t done_wave;
  record_t records [RECORDS];
  block_job_t record_job [RECORDS];
  logic [1:0] record_vbase [RECORDS];
  logic [RECORDS-1:0] record_valid;

  // the two blocks of the current period keep their region references for the vertical passes,
  // the others only what the later passes need
  record_t vertical_records [2];
  block_job_t vertical_job [2];
  logic [1:0] vertical_valid;

  assign candidate_index = issued_index == 5'(PERIOD - 1) ? 5'd0 : issued_index + 5'd1;
  assign candidate_first = issued_index == 5'(PERIOD - 1) ? issued_first + 3'd2 : issued_first;

  // candidate wave lookups
  // these are registered every cycle but read only in phase 1, well after issued_index changes
  logic candidate_columns;
  logic [2:0] candidate_columns_block;
  logic starts_block;
  logic start_second;
  logic upcoming_rows;
  logic [2:0] upcoming_rows_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_columns <= 1'b0;
      candidate_columns_block <= '0;
      starts_block <= 1'b0;
      start_second <= 1'b0;
      upcoming_rows <= 1'b0;
      upcoming_rows_block <= '0;
    end else begin
      candidate_columns <= 1'b0;
      upcoming_rows <= 1'b0;
      for (int bus = 0; bus < 2; bus++) begin
        source_t source;
        source = source_at(candidate_index, bus);
        if (source.valid && source.pass == PASS_IC) begin
          candidate_columns <= 1'b1;
          candidate_columns_block <= candidate_first + 3'(source.block);
        end
        if (source.valid && source.pass == PASS_IR) begin
          upcoming_rows <= 1'b1;
          upcoming_rows_block <= candidate_first + 3'(source.block);
        end
      end
      starts_block <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (int'(candidate_index) == region_first(s, 0)) begin
          starts_block <= 1'b1;
          start_second <= 1'(s);
        end
      end
    end
  end

  // the output rows of an older block must leave before a new block's columns start
  logic [15:0] s_written;
  logic [2:0] s_owner;
  logic s_holds;

  assign s_holds = |s_written;
  assign freeze = candidate_columns && s_holds && s_owner != candidate_columns_block;

  always_comb begin
    upcoming.active = !freeze;
    upcoming.index = candidate_index;
    upcoming.first = candidate_first;
  end

  // job intake at the start wave of each block, written into the records one cycle later
  logic intake_take;
  logic intake_valid;
  logic [2:0] intake_record;
  logic intake_second;
  logic [1:0] intake_vbase;
  block_job_t intake_job;

  assign job_ready = phase == 3'd1 && !freeze && starts_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_index <= 5'(PERIOD - 1);
      issued_first <= 3'd6;
      next_wave <= '0;
      vertical_count <= '0;
    end else if (phase == 3'd1) begin
      next_wave <= upcoming;
      if (!freeze) begin
        issued_index <= candidate_index;
        issued_first <= candidate_first;
      end
      if (!freeze && starts_block) begin
        vertical_count <= vertical_count == 2'd0 ? 2'd2 : vertical_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_take <= 1'b0;
      intake_valid <= 1'b0;
      intake_record <= '0;
      intake_second <= 1'b0;
      intake_vbase <= '0;
      record_valid <= '0;
      vertical_valid <= '0;
    end else begin
      intake_take <= job_ready;
      intake_valid <= job_valid;
      intake_record <= candidate_first + 3'(start_second);
      intake_second <= start_second;
      intake_vbase <= vertical_count;
      if (intake_take) begin
        record_valid[intake_record] <= intake_valid;
        vertical_valid[intake_second] <= intake_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    intake_job <= job;
    if (intake_take) begin
      record_vbase[intake_record] <= intake_vbase;
      record_job[intake_record] <= intake_job;
      vertical_job[intake_second] <= intake_job;
    end
  end

  always_comb begin
    for (int n = 0; n < RECORDS; n++) begin
      records[n].valid = record_valid[n];
      records[n].vbase = record_vbase[n];
      records[n].job = record_job[n];
    end
    for (int n = 0; n < 2; n++) begin
      vertical_records[n].valid = vertical_valid[n];
      vertical_records[n].vbase = '0;
      vertical_records[n].job = vertical_job[n];
    end
  end

  // the same wave, at later pipeline steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_active <= 1'b0;
      lane_wave <= '0;
      done_wave <= '0;
    end else begin
      if (phase == 3'd2) begin
        address_active <= next_wave.active;
      end
      if (phase == 3'd6) begin
        lane_wave <= next_wave;
        done_wave <= lane_wave;
      end
    end
  end

  // table lookups of a wave step are taken from the step before, when that step loads
  vertical_t next_vertical;
  vertical_t read_vertical;
  logic [1:0][1:0] bus_pass;
  logic [1:0][2:0] bus_buffer;
  // rows 2 and 3 read their own unreset copies
  logic [1:0][1:0] bus_pass_upper;
  logic [1:0][2:0] bus_buffer_upper;
  logic [1:0][3:0] bus_px;
  logic [1:0] bus_present;
  logic [3:0] bus_py;
  logic [1:0][27:0] lane_h0_preload;
  logic [1:0] lane_wide;

  assign next_vertical = vertical_at(next_wave.index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_vertical <= '0;
      bus_pass <= '0;
      bus_buffer <= '0;
      bus_present <= '0;
      lane_wide <= '0;
    end else begin
      if (phase == 3'd2) begin
        read_vertical <= next_vertical;
      end
      if (phase == 3'd5) begin
        for (int bus = 0; bus < 2; bus++) begin
          source_t source;
          record_t record;
          logic k;
          source = source_at(next_wave.index, bus);
          record = records[next_wave.first + 3'(source.block)];
          k = source.pass == PASS_H1;
          bus_pass[bus] <= source.pass;
          bus_buffer[bus] <= 3'b001 << ((int'(record.vbase) + int'(k)) % 3);
          bus_present[bus] <= 2'(k) < record.job.predictions;
        end
      end
      if (phase == 3'd6) begin
        for (int bus = 0; bus < 2; bus++) begin
          source_t source;
          record_t record;
          source = source_at(next_wave.index, bus);
          record = records[next_wave.first + 3'(source.block)];
          lane_wide[bus] <= record.job.predictions == 2'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      bus_py <= next_vertical.k ? vertical_records[next_vertical.s].job.pred_1.phase_y : vertical_records[next_vertical.s].job.pred_0.phase_y;
      for (int bus = 0; bus < 2; bus++) begin
        source_t source;
        record_t record;
        source = source_at(next_wave.index, bus);
        record = records[next_wave.first + 3'(source.block)];
        bus_px[bus] <= source.pass == PASS_H1 ? record.job.pred_1.phase_x : record.job.pred_0.phase_x;
        bus_pass_upper[bus] <= source.pass;
        bus_buffer_upper[bus] <= 3'b001 << ((int'(record.vbase) + int'(source.pass == PASS_H1)) % 3);
      end
    end
    if (phase == 3'd6) begin
      for (int bus = 0; bus < 2; bus++) begin
        source_t source;
        record_t record;
        source = source_at(next_wave.index, bus);
        record = records[next_wave.first + 3'(source.block)];
        case (record.job.predictions)
          2'd1: lane_h0_preload[bus] <= 28'd1024;
          2'd2: lane_h0_preload[bus] <= 28'd2048;
          default: lane_h0_preload[bus] <= 28'd0;
        endcase
      end
    end
  end

  // cache reads: row r of the next wave leaves in phase r + 4
  record_t read_record;
  pred_ref_t read_pred;
  logic read_exists;
  logic [2:0] read_row;
  logic [3:0] read_luma_row;
  logic [1:0] align_chroma;
  logic [1:0] align_low_bank;
  logic [1:0][1:0] align_col_offset;
  logic [63:0] broadcast_next;
  logic last_read;
  logic slot_free_pending;
  logic slot_free_pending_half;
  logic [3:0] slot_free_pending_slot;

  always_comb begin
    read_record = vertical_records[read_vertical.s];
    read_pred = read_vertical.k ? read_record.job.pred_1 : read_record.job.pred_0;
    read_exists = address_active && read_vertical.valid && read_record.valid && 2'(read_vertical.k) < read_record.job.predictions;
    read_row = phase + 3'd5;
    read_luma_row = read_pred.row_base + {1'b0, read_row};
    last_read = read_exists && read_row == 3'd7 && int'(read_vertical.m) == REGION - 1 && read_pred.last_use;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_rd_en <= 1'b0;
      slot_free_pending <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      cache_rd_en <= read_exists;
      slot_free_pending <= last_read;
      slot_free_valid <= slot_free_pending;
    end
  end

  always_ff @(posedge clk) begin
    cache_rd_half <= read_vertical.k;
    cache_rd_chroma <= read_record.job.block[2];
    if (read_record.job.block[2]) begin
      cache_rd_addr <= {read_pred.slot, read_record.job.block[0], read_row};
    end else begin
      cache_rd_addr <= {read_pred.slot, read_luma_row};
    end
    align_chroma[0] <= read_record.job.block[2];
    align_low_bank[0] <= read_pred.low_bank;
    align_col_offset[0] <= read_pred.col_offset;
    align_chroma[1] <= align_chroma[0];
    align_low_bank[1] <= align_low_bank[0];
    align_col_offset[1] <= align_col_offset[0];
    slot_free_pending_half <= read_vertical.k;
    slot_free_pending_slot <= read_pred.slot;
    slot_free_half <= slot_free_pending_half;
    slot_free_slot <= slot_free_pending_slot;
  end

  // broadcast register: 2:1 luma alignment or the chroma word
  // each half has its own one-hot source pick {chroma, Y1 high, Y0 high, Y1 low, Y0 low}
  // only the upper pick is reset, which keeps synthesis from merging the two
  logic [4:0] pick_lower;
  logic [4:0] pick_upper;
  logic [7:0][7:0] broadcast;

  function automatic logic [4:0] word_pick(input logic chroma, input logic low_bank, input logic [1:0] col_offset, input logic upper);
    logic [2:0] start;
    logic high_word;
    logic high_bytes;
    start = {1'b0, col_offset} + {2'b00, upper};
    high_word = start >= 3'd2;
    high_bytes = start[0];
    if (chroma) begin
      return 5'b10000;
    end
    return 5'b00001 << {high_bytes, high_word ^ low_bank};
  endfunction

  always_ff @(posedge clk) begin
    pick_lower <= word_pick(align_chroma[1], align_low_bank[1], align_col_offset[1], 1'b0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_upper <= '0;
    end else begin
      pick_upper <= word_pick(align_chroma[1], align_low_bank[1], align_col_offset[1], 1'b1);
    end
  end

  always_comb begin
    logic [3:0][31:0] luma_words;
    luma_words[0] = cache_rd_luma[0][31:0];
    luma_words[1] = cache_rd_luma[1][31:0];
    luma_words[2] = cache_rd_luma[0][63:32];
    luma_words[3] = cache_rd_luma[1][63:32];
    broadcast_next[31:0] = pick_lower[4] ? cache_rd_chroma_data[31:0] : '0;
    broadcast_next[63:32] = pick_upper[4] ? cache_rd_chroma_data[63:32] : '0;
    for (int w = 0; w < 4; w++) begin
      if (pick_lower[w]) begin
        broadcast_next[31:0] = broadcast_next[31:0] | luma_words[w];
      end
      if (pick_upper[w]) begin
        broadcast_next[63:32] = broadcast_next[63:32] | luma_words[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    broadcast <= broadcast_next;
  end

  // buffers
  // vertical results lie within -2885 and 5993, so 14 bits hold them
  logic [2:0][31:0][13:0] vbuf;
  logic [15:0][27:0] pbuf;
  logic [15:0][15:0] ybuf;
  logic [15:0][15:0] zbuf;
  logic [15:0][15:0] sbuf;
  logic [191:0] residual;
  logic [LANES-1:0][27:0] result;

  // queue read for the inverse rows of the next wave, residual loaded in phase 4
  record_t rows_record;
  logic residual_coded;
  logic residual_load;

  assign rows_record = upcoming_rows ? records[upcoming_rows_block] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_rd_en <= 1'b0;
      residual_load <= 1'b0;
    end else if (phase == 3'd1) begin
      queue_rd_en <= !freeze && upcoming_rows && rows_record.valid && rows_record.job.coded;
      residual_load <= !freeze && upcoming_rows;
    end else begin
      queue_rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      queue_rd_addr <= rows_record.job.queue_addr;
      residual_coded <= rows_record.valid && rows_record.job.coded;
    end
  end

  logic residual_clk;

  rodna_clock_gate u_residual_gate (
    .clk (clk),
    .enable (phase == 3'd4 && residual_load),
    .test_enable (scan_en),
    .clk_gated (residual_clk)
  );

  // the zero of an uncoded block is applied at the row fetch, from two copies of the flag
  logic residual_coded_copy;
  logic [1:0] residual_kept;

  always_ff @(posedge clk) begin
    residual_coded_copy <= residual_coded;
  end

  always_ff @(posedge residual_clk) begin
    residual <= queue_rd_data;
    residual_kept <= {residual_coded_copy, residual_coded};
  end

  // bus registers: value t of the wave is loaded in phase t - 2
  // column groups and coefficient tables each run a separate step counter to keep the
  // select nets small, and synthesis does not merge separate counters
  logic [2:0][3:0][7:0] column_pick;
  logic [1:0][1:0][2:0] bus_t;
  logic [1:0][3:0][3:0] zbuf_pick;
  logic [2:0] coef_step;
  logic [3:0][11:0] vertical_coef;
  logic [1:0][3:0][15:0] bus_operand;
  logic [1:0][3:0][11:0] bus_coef;
  logic [1:0][3:0][15:0] bus_operand_next;
  logic [1:0][3:0][11:0] bus_coef_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int x = 0; x < 3; x++) begin
        for (int n = 0; n < 4; n++) begin
          column_pick[x][n] <= 8'b0000_0100;
        end
      end
      bus_t <= {4{3'd2}};
      for (int bus = 0; bus < 2; bus++) begin
        for (int n = 0; n < 4; n++) begin
          zbuf_pick[bus][n] <= 4'b0100;
        end
      end
      coef_step <= 3'd2;
    end else begin
      for (int x = 0; x < 3; x++) begin
        for (int n = 0; n < 4; n++) begin
          column_pick[x][n] <= {column_pick[x][n][6:0], column_pick[x][n][7]};
        end
      end
      for (int bus = 0; bus < 2; bus++) begin
        bus_t[bus][0] <= bus_t[bus][0] + 3'd1;
        bus_t[bus][1] <= bus_t[bus][1] + 3'd1;
        for (int n = 0; n < 4; n++) begin
          zbuf_pick[bus][n] <= {zbuf_pick[bus][n][2:0], zbuf_pick[bus][n][3]};
        end
      end
      coef_step <= coef_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      vertical_coef[u] <= folded_coef(bus_py, 2'(u), coef_step);
    end
  end

  // inverse-row operands are fetched a cycle ahead and summed with the residual in the next
  // one step counter copy, one-hot, for each row
  logic [3:0][3:0] fetch_pick;
  logic [3:0][15:0] rows_y;
  logic [3:0][11:0] rows_q;
  logic [3:0][15:0] rows_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        fetch_pick[n] <= 4'b1000;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        fetch_pick[n] <= {fetch_pick[n][2:0], fetch_pick[n][3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [15:0] y;
      logic [11:0] q;
      y = '0;
      q = '0;
      for (int t = 0; t < 4; t++) begin
        if (fetch_pick[n][t]) begin
          y = y | ybuf[4 * n + t];
          q = q | residual[48 * n + 12 * t +: 12];
        end
      end
      rows_y[n] <= y;
      rows_q[n] <= residual_kept[n / 2] ? q : '0;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      rows_sum[n] = rows_y[n] + 16'(signed'({rows_q[n], 2'b00}));
    end
  end

  // one column of every vertical buffer, shared by both buses
  logic [2:0][3:0][13:0] vbuf_column;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int n = 0; n < 4; n++) begin
        vbuf_column[x][n] = '0;
        for (int t = 0; t < 8; t++) begin
          if (column_pick[x][n][t]) begin
            vbuf_column[x][n] = vbuf_column[x][n] | vbuf[x][8 * n + t];
          end
        end
      end
    end
  end

  always_comb begin
    for (int bus = 0; bus < 2; bus++) begin
      for (int n = 0; n < 4; n++) begin
        logic [13:0] picked;
        picked = '0;
        for (int x = 0; x < 3; x++) begin
          if (n < 2 ? bus_buffer[bus][x] : bus_buffer_upper[bus][x]) begin
            picked = picked | vbuf_column[x][n];
          end
        end
        case (n < 2 ? bus_pass[bus] : bus_pass_upper[bus])
          PASS_H0, PASS_H1: begin
            bus_operand_next[bus][n] = bus_present[bus] ? 16'(signed'(picked)) : '0;
            bus_coef_next[bus][n] = folded_coef(bus_px[bus], 2'(n), bus_t[bus][n / 2]);
          end
          PASS_IR: begin
            // the residual joins here: 4q + ((sum + 2^(10 + w)) >> (11 + w)) is the
            // specified Y, because q << (13 + w) is a multiple of 2^(11 + w)
            bus_operand_next[bus][n] = rows_sum[n];
            bus_coef_next[bus][n] = idct_coef(bus_t[bus][n / 2][1:0], 2'(n));
          end
          default: begin
            bus_operand_next[bus][n] = '0;
            for (int t = 0; t < 4; t++) begin
              if (zbuf_pick[bus][n][t]) begin
                bus_operand_next[bus][n] = bus_operand_next[bus][n] | zbuf[4 * t + n];
              end
            end
            bus_coef_next[bus][n] = idct_coef(bus_t[bus][n / 2][1:0], 2'(n));
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_operand <= bus_operand_next;
    bus_coef <= bus_coef_next;
  end

  // lanes
  // every lane keeps its own step counter and its own copy of the wave's work,
  // looked up from next_wave when the lane wave loads
  logic [15:0][LANES-1:0] p_hit;
  logic [15:0][LANES-1:0] y_hit;
  logic [15:0][LANES-1:0] z_hit;
  logic [15:0][LANES-1:0] s_hit;
  logic [LANES-1:0][15:0] wide_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [15:0] OPERANDS = operand_mask(lane);
    localparam logic [11:0] COEFFICIENTS = coef_mask(lane);
    localparam logic [31:0][9:0] JOBS = job_table(lane);
    localparam logic [15:0] PRELOADS = preload_mask(lane);

    logic [2:0] step;
    logic [2:0] lane_t;
    lane_job_t work;
    lane_job_t done;
    logic done_wide;
    logic pair;
    logic [3:0] operand_select;
    logic [3:0] coef_select;
    logic first;
    logic [27:0] preload;
    logic [27:0] partial;
    logic full_step;
    logic half_step;
    logic enable;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step <= '0;
        work <= '0;
        done <= '0;
        done_wide <= 1'b0;
      end else begin
        step <= step + 3'd1;
        if (step == 3'd6) begin
          work <= JOBS[next_wave.index] & {next_wave.active, 9'h1ff};
          done <= work;
          done_wide <= lane_wide[work.bus];
        end
      end
    end

    assign lane_t = step + 3'd1;

    always_comb begin
      pair = !work.vertical && (work.pass == PASS_IR || work.pass == PASS_IC);
      operand_select = operand_code(work);
      coef_select = coef_code(work, lane_t[2]);
      first = lane_t == 3'd0 || (pair && lane_t == 3'd4);
      preload = '0;
      if (work.vertical) begin
        preload = 28'd64;
      end else begin
        case (work.pass)
          PASS_H0: preload = lane_h0_preload[work.bus];
          PASS_H1: preload = partial;
          PASS_IR: preload = 28'd2048;
          default: preload = 28'd0;
        endcase
      end
      enable = work.busy || done.busy;
    end

    // partial sum of the first prediction, from the entries this lane can own
    always_comb begin
      partial = '0;
      for (int j = 0; j < 16; j++) begin
        if (PRELOADS[j] && work.unit[3:0] == 4'(j)) begin
          partial = partial | pbuf[j];
        end
      end
    end

    // buffer writes straight from the accumulator: full units in phase 1, first halves of pairs in phase 5

    assign full_step = step == 3'd1 && done.busy && !done.vertical;
    assign half_step = step == 3'd5 && work.busy && !work.vertical;

    for (genvar j = 0; j < 16; j++) begin : g_write
      localparam logic P_OWNER = can_write(lane, PASS_H0, j);
      localparam logic Y_OWNER = can_write(lane, PASS_H1, j);
      localparam logic Z_OWNER = can_write(lane, PASS_IR, j);
      localparam logic S_OWNER = can_write(lane, PASS_IC, j);

      if (P_OWNER) begin : g_p
        assign p_hit[j][lane] = full_step && done.pass == PASS_H0 && done.unit[3:0] == 4'(j);
      end else begin : g_no_p
        assign p_hit[j][lane] = 1'b0;
      end

      if (Y_OWNER) begin : g_y
        assign y_hit[j][lane] = full_step && done.pass == PASS_H1 && done.unit[3:0] == 4'(j);
      end else begin : g_no_y
        assign y_hit[j][lane] = 1'b0;
      end

      if (Z_OWNER) begin : g_z
        assign z_hit[j][lane] = (full_step && done.pass == PASS_IR && {done.unit[2:0], 1'b1} == 4'(j)) || (half_step && work.pass == PASS_IR && {work.unit[2:0], 1'b0} == 4'(j));
      end else begin : g_no_z
        assign z_hit[j][lane] = 1'b0;
      end

      if (S_OWNER) begin : g_s
        assign s_hit[j][lane] = (full_step && done.pass == PASS_IC && {done.unit[0], 1'b1, done.unit[2:1]} == 4'(j)) || (half_step && work.pass == PASS_IC && {work.unit[0], 1'b0, work.unit[2:1]} == 4'(j));
      end else begin : g_no_s
        assign s_hit[j][lane] = 1'b0;
      end
    end

    assign wide_result[lane] = done_wide ? result[lane][27:12] : result[lane][26:11];

    rodna_lane #(
      .OPERANDS (OPERANDS),
      .COEFFICIENTS (COEFFICIENTS)
    ) u_lane (
      .clk (clk),
      .scan_en (scan_en),
      .enable (enable),
      .samples (broadcast),
      .bus_operand (bus_operand),
      .vertical_coef (vertical_coef),
      .bus_coef (bus_coef),
      .operand_select (operand_select),
      .coef_select (coef_select),
      .first (first),
      .preload (preload),
      .accumulator (result[lane])
    );
  end

  // vertical results, written in phase 1 of the next wave
  // the group enables are decoded in phase 0 and registered
  vertical_t done_vertical;
  record_t done_vertical_record;
  logic [1:0] done_vbuf;
  logic [2:0][REGION-1:0] vbuf_write;

  always_comb begin
    done_vertical = vertical_at(done_wave.index);
    done_vertical_record = records[done_wave.first + 3'(done_vertical.s)];
    done_vbuf = 2'((int'(done_vertical_record.vbase) + int'(done_vertical.k)) % 3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vbuf_write <= '0;
    end else begin
      for (int x = 0; x < 3; x++) begin
        for (int m = 0; m < REGION; m++) begin
          vbuf_write[x][m] <= phase == 3'd0 && done_wave.active && done_vertical.valid && int'(done_vertical.m) == m && int'(done_vbuf) == x;
        end
      end
    end
  end

  for (genvar x = 0; x < 3; x++) begin : g_vbuf
    for (genvar m = 0; m < REGION; m++) begin : g_group
      logic group_clk;

      rodna_clock_gate u_gate (
        .clk (clk),
        .enable (vbuf_write[x][m]),
        .test_enable (scan_en),
        .clk_gated (group_clk)
      );

      for (genvar lane = 0; lane < wave_units(m); lane++) begin : g_entry
        logic [13:0] entry;

        always_ff @(posedge group_clk) begin
          entry <= result[lane][20:7];
        end

        assign vbuf[x][m * LANES + lane] = entry;
      end
    end
  end

  // buffer-fed results
  for (genvar j = 0; j < 16; j++) begin : g_entry
    logic p_write;
    logic y_write;
    logic z_write;
    logic s_write;
    logic [27:0] p_data;
    logic [15:0] y_data;
    logic [15:0] z_data;
    logic [15:0] s_data;
    logic [27:0] p_entry;
    logic [15:0] y_entry;
    logic [15:0] z_entry;
    logic [15:0] s_entry;
    logic p_clk;
    logic y_clk;
    logic z_clk;
    logic s_clk;

    always_comb begin
      p_write = |p_hit[j];
      y_write = |y_hit[j];
      z_write = |z_hit[j];
      s_write = |s_hit[j];
      p_data = '0;
      y_data = '0;
      z_data = '0;
      s_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (p_hit[j][lane]) begin
          p_data = p_data | result[lane];
        end
        if (y_hit[j][lane]) begin
          y_data = y_data | wide_result[lane];
        end
        if (z_hit[j][lane]) begin
          z_data = z_data | result[lane][27:12];
        end
        if (s_hit[j][lane]) begin
          s_data = s_data | result[lane][27:12];
        end
      end
    end

    rodna_clock_gate u_p_gate (
      .clk (clk),
      .enable (p_write),
      .test_enable (scan_en),
      .clk_gated (p_clk)
    );

    rodna_clock_gate u_y_gate (
      .clk (clk),
      .enable (y_write),
      .test_enable (scan_en),
      .clk_gated (y_clk)
    );

    rodna_clock_gate u_z_gate (
      .clk (clk),
      .enable (z_write),
      .test_enable (scan_en),
      .clk_gated (z_clk)
    );

    rodna_clock_gate u_s_gate (
      .clk (clk),
      .enable (s_write),
      .test_enable (scan_en),
      .clk_gated (s_clk)
    );

    always_ff @(posedge p_clk) begin
      p_entry <= p_data;
    end

    assign pbuf[j] = p_entry;

    always_ff @(posedge y_clk) begin
      y_entry <= y_data;
    end

    assign ybuf[j] = y_entry;

    always_ff @(posedge z_clk) begin
      z_entry <= z_data;
    end

    assign zbuf[j] = z_entry;

    always_ff @(posedge s_clk) begin
      s_entry <= s_data;
    end

    assign sbuf[j] = s_entry;
  end

  // output rows
  // the owner of the column writes of phases 5 and 1 is looked up a cycle ahead
  logic s_mark_valid;
  logic [2:0] s_mark_block;
  logic [2:0] s_mark_tag;
  logic [2:0] s_mark_kind;
  logic [3:0] row_ready;
  logic [1:0] row_pick;
  logic [2:0] s_mb_tag;
  logic [2:0] s_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_mark_valid <= 1'b0;
      s_mark_block <= '0;
    end else begin
      s_mark_valid <= 1'b0;
      for (int bus = 0; bus < 2; bus++) begin
        source_t source;
        wave_t wave;
        wave = phase == 3'd4 ? lane_wave : done_wave;
        source = source_at(wave.index, bus);
        if (source.valid && source.pass == PASS_IC && wave.active && (phase == 3'd4 || phase == 3'd0)) begin
          s_mark_valid <= records[wave.first + 3'(source.block)].valid;
          s_mark_block <= wave.first + 3'(source.block);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bus = 0; bus < 2; bus++) begin
      source_t source;
      wave_t wave;
      wave = phase == 3'd4 ? lane_wave : done_wave;
      source = source_at(wave.index, bus);
      if (source.valid && source.pass == PASS_IC) begin
        s_mark_tag <= records[wave.first + 3'(source.block)].job.mb_tag;
        s_mark_kind <= records[wave.first + 3'(source.block)].job.block;
      end
    end
  end

  logic [15:0] s_write_all;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      s_write_all[j] = |s_hit[j];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_ready[i] = &s_written[4 * i +: 4];
    end
    row_pick = row_ready[0] ? 2'd0 : row_ready[1] ? 2'd1 : row_ready[2] ? 2'd2 : 2'd3;
  end

  assign out_valid = |row_ready;
  assign out_row = row_pick;
  assign out_mb_tag = s_mb_tag;
  assign out_block = s_block;

  // the data row select is a one-hot register kept in step with s_written, one copy for
  // each half of the row
  // every bit of the two copies resets to a different value, so synthesis keeps both
  // (the high copy is wrong for the first cycle after reset, while out_valid is low)
  logic [15:0] s_written_next;
  logic [3:0] row_ready_next;
  logic [3:0] data_pick_next;
  logic [3:0] data_pick_low;
  logic [3:0] data_pick_high;

  always_comb begin
    s_written_next = s_written;
    for (int j = 0; j < 16; j++) begin
      if (s_write_all[j] && s_mark_valid) begin
        s_written_next[j] = 1'b1;
      end else if (out_valid && out_ready && j / 4 == int'(row_pick)) begin
        s_written_next[j] = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      row_ready_next[i] = &s_written_next[4 * i +: 4];
    end
    data_pick_next = row_ready_next[0] ? 4'b0001 : row_ready_next[1] ? 4'b0010 : row_ready_next[2] ? 4'b0100 : 4'b1000;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      out_data[n] = '0;
      for (int i = 0; i < 4; i++) begin
        if (n < 2 ? data_pick_low[i] : data_pick_high[i]) begin
          out_data[n] = out_data[n] | sbuf[4 * i + n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_written <= '0;
      s_owner <= '0;
      data_pick_low <= 4'b1000;
      data_pick_high <= 4'b0111;
    end else begin
      if (|s_write_all && s_mark_valid) begin
        s_owner <= s_mark_block;
      end
      s_written <= s_written_next;
      data_pick_low <= data_pick_next;
      data_pick_high <= data_pick_next;
    end
  end

  always_ff @(posedge clk) begin
    if (|s_write_all && s_mark_valid) begin
      s_mb_tag <= s_mark_tag;
      s_block <= s_mark_kind;
    end
  end

endmodule
