module rodna_dcd
  import rodna_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic         ed_valid,
  output logic         ed_ready,
  input  logic [1:0]   ed_kind,
  input  logic [47:0]  ed_data,
  input  logic         ed_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         test_clk,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         mr_req_valid,
  input  logic         mr_req_ready,
  output logic [31:3]  mr_req_addr,
  output logic [3:0]   mr_req_len,
  input  logic         mr_rsp_valid,
  output logic         mr_rsp_ready,
  input  logic [63:0]  mr_rsp_data,

  output logic         mw_valid,
  input  logic         mw_ready,
  output logic [31:3]  mw_addr,
  output logic [63:0]  mw_data,
  output logic [7:0]   mw_strb,

  input  logic [136:0] de_in,
  output logic [136:0] de_out
);

  // clocks and resets
  logic test_mode;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;

  rodna_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (test_clk),
    .select_test (test_mode),
    .clk_out (core_clk)
  );

  rodna_clock_mux u_fab_clock_mux (
    .clk_func (clk_fab),
    .clk_test (test_clk),
    .select_test (test_mode),
    .clk_out (fab_clk)
  );

  rodna_reset_sync u_core_reset_sync (
    .clk (core_clk),
    .rst_in_n (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // one reset register per unit
  // The synchronous core reset reaches about 10,000 flops. A register beside
  // each unit keeps every tree short, and all copies release in the same
  // cycle. keep stops synthesis from merging the equal registers.
  logic intake_rst_n;
  logic queue_rst_n;
  logic header_rst_n;
  logic sequencer_rst_n;
  logic fetch_rst_n;
  logic cache_rst_n;
  logic array_rst_n;

  (* keep *)
  always_ff @(posedge core_clk) intake_rst_n <= core_rst_n;
  (* keep *)
  always_ff @(posedge core_clk) queue_rst_n <= core_rst_n;
  (* keep *)
  always_ff @(posedge core_clk) header_rst_n <= core_rst_n;
  (* keep *)
  always_ff @(posedge core_clk) sequencer_rst_n <= core_rst_n;
  (* keep *)
  always_ff @(posedge core_clk) fetch_rst_n <= core_rst_n;
  (* keep *)
  always_ff @(posedge core_clk) cache_rst_n <= core_rst_n;
  (* keep *)
  always_ff @(posedge core_clk) array_rst_n <= core_rst_n;

  // scan ports are stitched by the flow
  assign scan_out = '0;

  // configuration and status between the AHB registers and the core
  logic cfg_ready;
  logic cfg_enable;
  logic [3:0][28:0] cfg_buffer_base;
  logic [31:0] status_mb_count;
  logic [15:0] status_error_count;
  logic [3:0] status_buffer_busy;
  logic status_busy;

  // BIST control and status
  logic bist_quiesce;
  logic core_quiet;
  logic bist_active;
  bist_status_t bist_status;

  // window cache read port of the array
  logic cache_rd_en;
  logic cache_rd_half;
  logic cache_rd_chroma;
  logic [7:0] cache_rd_addr;
  logic [1:0][63:0] cache_rd_luma;
  logic [63:0] cache_rd_chroma_data;

  // coefficient queue read port of the array
  logic queue_rd_en;
  logic [7:0] queue_rd_addr;
  logic [191:0] queue_rd_data;

  // blocks, slot releases and macroblocks
  logic job_valid;
  logic job_ready;
  block_job_t job;
  logic slot_free_valid;
  logic slot_free_half;
  logic [3:0] slot_free_slot;
  logic write_job_valid;
  logic write_job_ready;
  write_job_t write_job;
  logic mb_written;

  // array results, one block row a beat
  logic out_valid;
  logic out_ready;
  logic [2:0] out_mb_tag;
  logic [2:0] out_block;
  logic [1:0] out_row;
  logic [3:0][15:0] out_data;

  // memory functional ports, in macro order
  logic [12:0] mem_men;
  logic [12:0] mem_wen;
  logic [12:0] mem_ren;
  logic [12:0][7:0] mem_addr;
  logic [12:0][63:0] mem_din;
  logic [12:0][63:0] mem_dout;

  // front end: intake, queue, header store, sequencer, window fetch and cache
  logic queue_space;
  logic queue_wr_ready;
  logic [3:0] queue_wr_en;
  logic [3:0] queue_wr_zero;
  logic [47:0] queue_wr_data;
  logic queue_push;
  logic queue_release;
  logic [2:0] queue_release_count;

  logic [4:0] header_alloc_slot;
  logic header_space;
  logic [5:0] header_occupied;
  logic header_wr_en;
  logic [7:0] header_wr_addr;
  logic [31:0] header_wr_data;
  logic header_commit;
  logic header_release;
  logic fetch_header_wr_en;
  logic fetch_header_wr_grant;
  logic [7:0] fetch_header_wr_addr;
  logic [31:0] fetch_header_wr_data;
  logic fetch_header_rd_en;
  logic fetch_header_rd_grant;
  logic [7:0] fetch_header_rd_addr;
  logic sequencer_header_rd_en;
  logic sequencer_header_rd_grant;
  logic [7:0] sequencer_header_rd_addr;
  logic [31:0] header_rd_data;

  logic [3:0][24:0] picture_header;
  logic [3:0][2:0][28:0] picture_base;
  logic [3:0] picture_blocked;
  logic picture_mb_written;
  logic [1:0] picture_written_index;

  logic fetch_valid;
  logic fetch_ready;
  logic [4:0] fetch_header_slot;
  logic [31:0] fetch_word;
  logic [1:0][3:0] fetch_cache_slot;
  logic fill_done_valid;
  logic fill_done_half;
  logic [3:0] fill_done_slot;
  logic fill_push_valid;
  logic fill_push_ready;
  logic [16:0] fill_push;
  logic outstanding_reads;

  rodna_intake u_intake (
    .clk (core_clk),
    .rst_n (intake_rst_n),
    .cfg_ready (cfg_ready),
    .cfg_enable (cfg_enable),
    .cfg_buffer_base (cfg_buffer_base),
    .quiesce (bist_quiesce),
    .ed_valid (ed_valid),
    .ed_ready (ed_ready),
    .ed_kind (ed_kind),
    .ed_data (ed_data),
    .ed_last (ed_last),
    .queue_space (queue_space),
    .queue_wr_ready (queue_wr_ready),
    .queue_wr_en (queue_wr_en),
    .queue_wr_zero (queue_wr_zero),
    .queue_wr_data (queue_wr_data),
    .queue_push (queue_push),
    .header_slot (header_alloc_slot),
    .header_space (header_space),
    .header_occupied (header_occupied),
    .header_wr_en (header_wr_en),
    .header_wr_addr (header_wr_addr),
    .header_wr_data (header_wr_data),
    .header_commit (header_commit),
    .picture_header (picture_header),
    .picture_base (picture_base),
    .picture_blocked (picture_blocked),
    .picture_mb_written (picture_mb_written),
    .picture_written_index (picture_written_index),
    .error_count (status_error_count),
    .buffer_busy (status_buffer_busy)
  );

  rodna_coef_queue u_coef_queue (
    .clk (core_clk),
    .rst_n (queue_rst_n),
    .space (queue_space),
    .wr_ready (queue_wr_ready),
    .wr_en (queue_wr_en),
    .wr_zero (queue_wr_zero),
    .wr_data (queue_wr_data),
    .push (queue_push),
    .release_valid (queue_release),
    .release_count (queue_release_count),
    .rd_en (queue_rd_en),
    .rd_addr (queue_rd_addr),
    .rd_data (queue_rd_data),
    .mem_men (mem_men[9:6]),
    .mem_wen (mem_wen[9:6]),
    .mem_ren (mem_ren[9:6]),
    .mem_addr (mem_addr[9:6]),
    .mem_din (mem_din[9:6]),
    .mem_dout (mem_dout[9:6])
  );

  rodna_header_store u_header_store (
    .clk (core_clk),
    .rst_n (header_rst_n),
    .alloc_slot (header_alloc_slot),
    .space (header_space),
    .occupied (header_occupied),
    .wr_en (header_wr_en),
    .wr_addr (header_wr_addr),
    .wr_data (header_wr_data),
    .commit (header_commit),
    .release_slot (header_release),
    .fetch_wr_en (fetch_header_wr_en),
    .fetch_wr_grant (fetch_header_wr_grant),
    .fetch_wr_addr (fetch_header_wr_addr),
    .fetch_wr_data (fetch_header_wr_data),
    .fetch_rd_en (fetch_header_rd_en),
    .fetch_rd_grant (fetch_header_rd_grant),
    .fetch_rd_addr (fetch_header_rd_addr),
    .seq_rd_en (sequencer_header_rd_en),
    .seq_rd_grant (sequencer_header_rd_grant),
    .seq_rd_addr (sequencer_header_rd_addr),
    .rd_data (header_rd_data),
    .mem_men (mem_men[10]),
    .mem_wen (mem_wen[10]),
    .mem_ren (mem_ren[10]),
    .mem_addr (mem_addr[10]),
    .mem_din (mem_din[10]),
    .mem_dout (mem_dout[10])
  );

  rodna_sequencer u_sequencer (
    .clk (core_clk),
    .rst_n (sequencer_rst_n),
    .header_commit (header_commit),
    .header_rd_en (sequencer_header_rd_en),
    .header_rd_grant (sequencer_header_rd_grant),
    .header_rd_addr (sequencer_header_rd_addr),
    .header_rd_data (header_rd_data),
    .header_release (header_release),
    .picture_header (picture_header),
    .picture_base (picture_base),
    .picture_blocked (picture_blocked),
    .picture_mb_written (picture_mb_written),
    .picture_written_index (picture_written_index),
    .queue_release (queue_release),
    .queue_release_count (queue_release_count),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_header_slot (fetch_header_slot),
    .fetch_word (fetch_word),
    .fetch_cache_slot (fetch_cache_slot),
    .fill_done_valid (fill_done_valid),
    .fill_done_half (fill_done_half),
    .fill_done_slot (fill_done_slot),
    .slot_free_valid (slot_free_valid),
    .slot_free_half (slot_free_half),
    .slot_free_slot (slot_free_slot),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job (job),
    .write_job_valid (write_job_valid),
    .write_job_ready (write_job_ready),
    .write_job (write_job),
    .mb_written (mb_written),
    .mb_count (status_mb_count),
    .busy (status_busy)
  );

  rodna_window_fetch u_window_fetch (
    .clk (core_clk),
    .rst_n (fetch_rst_n),
    .quiesce (bist_quiesce),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_header_slot (fetch_header_slot),
    .fetch_word (fetch_word),
    .fetch_cache_slot (fetch_cache_slot),
    .picture_header (picture_header),
    .picture_base (picture_base),
    .header_rd_en (fetch_header_rd_en),
    .header_rd_grant (fetch_header_rd_grant),
    .header_rd_addr (fetch_header_rd_addr),
    .header_rd_data (header_rd_data),
    .header_wr_en (fetch_header_wr_en),
    .header_wr_grant (fetch_header_wr_grant),
    .header_wr_addr (fetch_header_wr_addr),
    .header_wr_data (fetch_header_wr_data),
    .fill_push_valid (fill_push_valid),
    .fill_push_ready (fill_push_ready),
    .fill_push (fill_push),
    .mr_req_valid (mr_req_valid),
    .mr_req_ready (mr_req_ready),
    .mr_req_addr (mr_req_addr),
    .mr_req_len (mr_req_len)
  );

  rodna_window_cache u_window_cache (
    .clk (core_clk),
    .rst_n (cache_rst_n),
    .fill_push_valid (fill_push_valid),
    .fill_push_ready (fill_push_ready),
    .fill_push (fill_push),
    .mr_rsp_valid (mr_rsp_valid),
    .mr_rsp_ready (mr_rsp_ready),
    .mr_rsp_data (mr_rsp_data),
    .fill_done_valid (fill_done_valid),
    .fill_done_half (fill_done_half),
    .fill_done_slot (fill_done_slot),
    .outstanding (outstanding_reads),
    .rd_en (cache_rd_en),
    .rd_half (cache_rd_half),
    .rd_chroma (cache_rd_chroma),
    .rd_addr (cache_rd_addr),
    .rd_luma (cache_rd_luma),
    .rd_chroma_data (cache_rd_chroma_data),
    .mem_men (mem_men[5:0]),
    .mem_wen (mem_wen[5:0]),
    .mem_ren (mem_ren[5:0]),
    .mem_addr (mem_addr[5:0]),
    .mem_din (mem_din[5:0]),
    .mem_dout (mem_dout[5:0])
  );

  // prediction array
  rodna_pred_array u_pred_array (
    .clk (core_clk),
    .rst_n (array_rst_n),
    .scan_en (scan_en),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job (job),
    .slot_free_valid (slot_free_valid),
    .slot_free_half (slot_free_half),
    .slot_free_slot (slot_free_slot),
    .cache_rd_en (cache_rd_en),
    .cache_rd_half (cache_rd_half),
    .cache_rd_chroma (cache_rd_chroma),
    .cache_rd_addr (cache_rd_addr),
    .cache_rd_luma (cache_rd_luma),
    .cache_rd_chroma_data (cache_rd_chroma_data),
    .queue_rd_en (queue_rd_en),
    .queue_rd_addr (queue_rd_addr),
    .queue_rd_data (queue_rd_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_mb_tag (out_mb_tag),
    .out_block (out_block),
    .out_row (out_row),
    .out_data (out_data)
  );

  // output writer
  rodna_output_writer u_output_writer (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .quiesce (bist_quiesce),
    .write_job_valid (write_job_valid),
    .write_job_ready (write_job_ready),
    .write_job (write_job),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_mb_tag (out_mb_tag),
    .out_block (out_block),
    .out_row (out_row),
    .out_data (out_data),
    .mb_written (mb_written),
    .mw_valid (mw_valid),
    .mw_ready (mw_ready),
    .mw_addr (mw_addr),
    .mw_data (mw_data),
    .mw_strb (mw_strb),
    .mem_men (mem_men[12:11]),
    .mem_wen (mem_wen[12:11]),
    .mem_ren (mem_ren[12:11]),
    .mem_addr (mem_addr[12:11]),
    .mem_din (mem_din[12:11]),
    .mem_dout (mem_dout[12:11])
  );

  assign core_quiet = !outstanding_reads;

  // AHB-Lite registers and their crossing to the core
  rodna_ahb_regs u_ahb_regs (
    .fab_clk (fab_clk),
    .fab_rst_n (rst_fab_n),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .hsel (ahb_hsel),
    .haddr (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata (ahb_hrdata),
    .hresp (ahb_hresp),
    .cfg_ready (cfg_ready),
    .cfg_enable (cfg_enable),
    .cfg_buffer_base (cfg_buffer_base),
    .status_mb_count (status_mb_count),
    .status_error_count (status_error_count),
    .status_buffer_busy (status_buffer_busy),
    .status_busy (status_busy),
    .bist_status (bist_status)
  );

  // display pass-through
  rodna_passthru u_passthru (
    .clk (fab_clk),
    .data_in (de_in),
    .data_out (de_out)
  );

  // test access port
  logic bist_start_tck;
  logic tap_status_freeze;
  logic tap_status_frozen;
  bist_status_t tap_status_snap;

  rodna_tap u_tap (
    .tck (tck),
    .trst_n (trst_n),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo),
    .test_mode (test_mode),
    .bist_start (bist_start_tck),
    .status_freeze (tap_status_freeze),
    .status_frozen (tap_status_frozen),
    .status_snap (tap_status_snap)
  );

  // memory BIST, collars and the 13 macros
  // (macro order: wc_y0_f, wc_y1_f, wc_c_f, wc_y0_b, wc_y1_b, wc_c_b, cq_0, cq_1, cq_2, cq_3, hv, os_0, os_1)
  logic [3:0] bist_group_select;
  logic bist_clear;
  logic bist_enable;
  logic bist_mem_enable;
  logic bist_write_enable;
  logic bist_read_enable;
  logic [7:0] bist_address;
  logic bist_pattern_even;
  logic bist_pattern_odd;
  logic [12:0] bist_macro_fail;
  logic [12:0] collar_clk;
  logic [12:0] collar_en;
  logic [12:0] collar_men;
  logic [12:0] collar_wen;
  logic [12:0] collar_ren;
  logic [12:0][7:0] collar_addr;
  logic [12:0][63:0] collar_din;

  rodna_mbist u_mbist (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .bist_start (bist_start_tck),
    .quiesce (bist_quiesce),
    .core_quiet (core_quiet),
    .active (bist_active),
    .status (bist_status),
    .tap_freeze (tap_status_freeze),
    .tap_frozen (tap_status_frozen),
    .tap_snap (tap_status_snap),
    .group_select (bist_group_select),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .macro_fail (bist_macro_fail)
  );

  rodna_bist_collar #(.WIDTH (64)) wc_y0_f_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[0]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[0]),
    .bist_en (collar_en[0]),
    .bist_men (collar_men[0]),
    .bist_wen (collar_wen[0]),
    .bist_ren (collar_ren[0]),
    .bist_addr (collar_addr[0]),
    .bist_din (collar_din[0]),
    .dout (mem_dout[0]),
    .fail (bist_macro_fail[0])
  );

  rodna_sram_256x64 wc_y0_f (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[0]),
    .wen (mem_wen[0]),
    .ren (mem_ren[0]),
    .addr (mem_addr[0]),
    .din (mem_din[0]),
    .dout (mem_dout[0]),
    .bist_clk (collar_clk[0]),
    .bist_en (collar_en[0]),
    .bist_men (collar_men[0]),
    .bist_wen (collar_wen[0]),
    .bist_ren (collar_ren[0]),
    .bist_addr (collar_addr[0]),
    .bist_din (collar_din[0])
  );

  rodna_bist_collar #(.WIDTH (64)) wc_y1_f_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[0]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[1]),
    .bist_en (collar_en[1]),
    .bist_men (collar_men[1]),
    .bist_wen (collar_wen[1]),
    .bist_ren (collar_ren[1]),
    .bist_addr (collar_addr[1]),
    .bist_din (collar_din[1]),
    .dout (mem_dout[1]),
    .fail (bist_macro_fail[1])
  );

  rodna_sram_256x64 wc_y1_f (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[1]),
    .wen (mem_wen[1]),
    .ren (mem_ren[1]),
    .addr (mem_addr[1]),
    .din (mem_din[1]),
    .dout (mem_dout[1]),
    .bist_clk (collar_clk[1]),
    .bist_en (collar_en[1]),
    .bist_men (collar_men[1]),
    .bist_wen (collar_wen[1]),
    .bist_ren (collar_ren[1]),
    .bist_addr (collar_addr[1]),
    .bist_din (collar_din[1])
  );

  rodna_bist_collar #(.WIDTH (64)) wc_c_f_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[0]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[2]),
    .bist_en (collar_en[2]),
    .bist_men (collar_men[2]),
    .bist_wen (collar_wen[2]),
    .bist_ren (collar_ren[2]),
    .bist_addr (collar_addr[2]),
    .bist_din (collar_din[2]),
    .dout (mem_dout[2]),
    .fail (bist_macro_fail[2])
  );

  rodna_sram_256x64 wc_c_f (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[2]),
    .wen (mem_wen[2]),
    .ren (mem_ren[2]),
    .addr (mem_addr[2]),
    .din (mem_din[2]),
    .dout (mem_dout[2]),
    .bist_clk (collar_clk[2]),
    .bist_en (collar_en[2]),
    .bist_men (collar_men[2]),
    .bist_wen (collar_wen[2]),
    .bist_ren (collar_ren[2]),
    .bist_addr (collar_addr[2]),
    .bist_din (collar_din[2])
  );

  rodna_bist_collar #(.WIDTH (64)) wc_y0_b_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[1]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[3]),
    .bist_en (collar_en[3]),
    .bist_men (collar_men[3]),
    .bist_wen (collar_wen[3]),
    .bist_ren (collar_ren[3]),
    .bist_addr (collar_addr[3]),
    .bist_din (collar_din[3]),
    .dout (mem_dout[3]),
    .fail (bist_macro_fail[3])
  );

  rodna_sram_256x64 wc_y0_b (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[3]),
    .wen (mem_wen[3]),
    .ren (mem_ren[3]),
    .addr (mem_addr[3]),
    .din (mem_din[3]),
    .dout (mem_dout[3]),
    .bist_clk (collar_clk[3]),
    .bist_en (collar_en[3]),
    .bist_men (collar_men[3]),
    .bist_wen (collar_wen[3]),
    .bist_ren (collar_ren[3]),
    .bist_addr (collar_addr[3]),
    .bist_din (collar_din[3])
  );

  rodna_bist_collar #(.WIDTH (64)) wc_y1_b_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[1]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[4]),
    .bist_en (collar_en[4]),
    .bist_men (collar_men[4]),
    .bist_wen (collar_wen[4]),
    .bist_ren (collar_ren[4]),
    .bist_addr (collar_addr[4]),
    .bist_din (collar_din[4]),
    .dout (mem_dout[4]),
    .fail (bist_macro_fail[4])
  );

  rodna_sram_256x64 wc_y1_b (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[4]),
    .wen (mem_wen[4]),
    .ren (mem_ren[4]),
    .addr (mem_addr[4]),
    .din (mem_din[4]),
    .dout (mem_dout[4]),
    .bist_clk (collar_clk[4]),
    .bist_en (collar_en[4]),
    .bist_men (collar_men[4]),
    .bist_wen (collar_wen[4]),
    .bist_ren (collar_ren[4]),
    .bist_addr (collar_addr[4]),
    .bist_din (collar_din[4])
  );

  rodna_bist_collar #(.WIDTH (64)) wc_c_b_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[1]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[5]),
    .bist_en (collar_en[5]),
    .bist_men (collar_men[5]),
    .bist_wen (collar_wen[5]),
    .bist_ren (collar_ren[5]),
    .bist_addr (collar_addr[5]),
    .bist_din (collar_din[5]),
    .dout (mem_dout[5]),
    .fail (bist_macro_fail[5])
  );

  rodna_sram_256x64 wc_c_b (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[5]),
    .wen (mem_wen[5]),
    .ren (mem_ren[5]),
    .addr (mem_addr[5]),
    .din (mem_din[5]),
    .dout (mem_dout[5]),
    .bist_clk (collar_clk[5]),
    .bist_en (collar_en[5]),
    .bist_men (collar_men[5]),
    .bist_wen (collar_wen[5]),
    .bist_ren (collar_ren[5]),
    .bist_addr (collar_addr[5]),
    .bist_din (collar_din[5])
  );

  rodna_bist_collar #(.WIDTH (48)) cq_0_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[2]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[6]),
    .bist_en (collar_en[6]),
    .bist_men (collar_men[6]),
    .bist_wen (collar_wen[6]),
    .bist_ren (collar_ren[6]),
    .bist_addr (collar_addr[6]),
    .bist_din (collar_din[6][47:0]),
    .dout (mem_dout[6][47:0]),
    .fail (bist_macro_fail[6])
  );

  rodna_sram_256x48 cq_0 (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[6]),
    .wen (mem_wen[6]),
    .ren (mem_ren[6]),
    .addr (mem_addr[6]),
    .din (mem_din[6][47:0]),
    .dout (mem_dout[6][47:0]),
    .bist_clk (collar_clk[6]),
    .bist_en (collar_en[6]),
    .bist_men (collar_men[6]),
    .bist_wen (collar_wen[6]),
    .bist_ren (collar_ren[6]),
    .bist_addr (collar_addr[6]),
    .bist_din (collar_din[6][47:0])
  );

  assign mem_dout[6][63:48] = '0;
  assign collar_din[6][63:48] = '0;

  rodna_bist_collar #(.WIDTH (48)) cq_1_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[2]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[7]),
    .bist_en (collar_en[7]),
    .bist_men (collar_men[7]),
    .bist_wen (collar_wen[7]),
    .bist_ren (collar_ren[7]),
    .bist_addr (collar_addr[7]),
    .bist_din (collar_din[7][47:0]),
    .dout (mem_dout[7][47:0]),
    .fail (bist_macro_fail[7])
  );

  rodna_sram_256x48 cq_1 (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[7]),
    .wen (mem_wen[7]),
    .ren (mem_ren[7]),
    .addr (mem_addr[7]),
    .din (mem_din[7][47:0]),
    .dout (mem_dout[7][47:0]),
    .bist_clk (collar_clk[7]),
    .bist_en (collar_en[7]),
    .bist_men (collar_men[7]),
    .bist_wen (collar_wen[7]),
    .bist_ren (collar_ren[7]),
    .bist_addr (collar_addr[7]),
    .bist_din (collar_din[7][47:0])
  );

  assign mem_dout[7][63:48] = '0;
  assign collar_din[7][63:48] = '0;

  rodna_bist_collar #(.WIDTH (48)) cq_2_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[2]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[8]),
    .bist_en (collar_en[8]),
    .bist_men (collar_men[8]),
    .bist_wen (collar_wen[8]),
    .bist_ren (collar_ren[8]),
    .bist_addr (collar_addr[8]),
    .bist_din (collar_din[8][47:0]),
    .dout (mem_dout[8][47:0]),
    .fail (bist_macro_fail[8])
  );

  rodna_sram_256x48 cq_2 (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[8]),
    .wen (mem_wen[8]),
    .ren (mem_ren[8]),
    .addr (mem_addr[8]),
    .din (mem_din[8][47:0]),
    .dout (mem_dout[8][47:0]),
    .bist_clk (collar_clk[8]),
    .bist_en (collar_en[8]),
    .bist_men (collar_men[8]),
    .bist_wen (collar_wen[8]),
    .bist_ren (collar_ren[8]),
    .bist_addr (collar_addr[8]),
    .bist_din (collar_din[8][47:0])
  );

  assign mem_dout[8][63:48] = '0;
  assign collar_din[8][63:48] = '0;

  rodna_bist_collar #(.WIDTH (48)) cq_3_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[2]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[9]),
    .bist_en (collar_en[9]),
    .bist_men (collar_men[9]),
    .bist_wen (collar_wen[9]),
    .bist_ren (collar_ren[9]),
    .bist_addr (collar_addr[9]),
    .bist_din (collar_din[9][47:0]),
    .dout (mem_dout[9][47:0]),
    .fail (bist_macro_fail[9])
  );

  rodna_sram_256x48 cq_3 (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[9]),
    .wen (mem_wen[9]),
    .ren (mem_ren[9]),
    .addr (mem_addr[9]),
    .din (mem_din[9][47:0]),
    .dout (mem_dout[9][47:0]),
    .bist_clk (collar_clk[9]),
    .bist_en (collar_en[9]),
    .bist_men (collar_men[9]),
    .bist_wen (collar_wen[9]),
    .bist_ren (collar_ren[9]),
    .bist_addr (collar_addr[9]),
    .bist_din (collar_din[9][47:0])
  );

  assign mem_dout[9][63:48] = '0;
  assign collar_din[9][63:48] = '0;

  rodna_bist_collar #(.WIDTH (32)) hv_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[3]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[10]),
    .bist_en (collar_en[10]),
    .bist_men (collar_men[10]),
    .bist_wen (collar_wen[10]),
    .bist_ren (collar_ren[10]),
    .bist_addr (collar_addr[10]),
    .bist_din (collar_din[10][31:0]),
    .dout (mem_dout[10][31:0]),
    .fail (bist_macro_fail[10])
  );

  rodna_sram_256x32 hv (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[10]),
    .wen (mem_wen[10]),
    .ren (mem_ren[10]),
    .addr (mem_addr[10]),
    .din (mem_din[10][31:0]),
    .dout (mem_dout[10][31:0]),
    .bist_clk (collar_clk[10]),
    .bist_en (collar_en[10]),
    .bist_men (collar_men[10]),
    .bist_wen (collar_wen[10]),
    .bist_ren (collar_ren[10]),
    .bist_addr (collar_addr[10]),
    .bist_din (collar_din[10][31:0])
  );

  assign mem_dout[10][63:32] = '0;
  assign collar_din[10][63:32] = '0;

  rodna_bist_collar #(.WIDTH (64)) os_0_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[3]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[11]),
    .bist_en (collar_en[11]),
    .bist_men (collar_men[11]),
    .bist_wen (collar_wen[11]),
    .bist_ren (collar_ren[11]),
    .bist_addr (collar_addr[11]),
    .bist_din (collar_din[11]),
    .dout (mem_dout[11]),
    .fail (bist_macro_fail[11])
  );

  rodna_sram_256x64 os_0 (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[11]),
    .wen (mem_wen[11]),
    .ren (mem_ren[11]),
    .addr (mem_addr[11]),
    .din (mem_din[11]),
    .dout (mem_dout[11]),
    .bist_clk (collar_clk[11]),
    .bist_en (collar_en[11]),
    .bist_men (collar_men[11]),
    .bist_wen (collar_wen[11]),
    .bist_ren (collar_ren[11]),
    .bist_addr (collar_addr[11]),
    .bist_din (collar_din[11])
  );

  rodna_bist_collar #(.WIDTH (64)) os_1_collar (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .select (bist_group_select[3]),
    .clear (bist_clear),
    .bist_enable (bist_enable),
    .mem_enable (bist_mem_enable),
    .write_enable (bist_write_enable),
    .read_enable (bist_read_enable),
    .address (bist_address),
    .pattern_even (bist_pattern_even),
    .pattern_odd (bist_pattern_odd),
    .bist_clk (collar_clk[12]),
    .bist_en (collar_en[12]),
    .bist_men (collar_men[12]),
    .bist_wen (collar_wen[12]),
    .bist_ren (collar_ren[12]),
    .bist_addr (collar_addr[12]),
    .bist_din (collar_din[12]),
    .dout (mem_dout[12]),
    .fail (bist_macro_fail[12])
  );

  rodna_sram_256x64 os_1 (
    .clk (core_clk),
    .func_block (bist_active),
    .men (mem_men[12]),
    .wen (mem_wen[12]),
    .ren (mem_ren[12]),
    .addr (mem_addr[12]),
    .din (mem_din[12]),
    .dout (mem_dout[12]),
    .bist_clk (collar_clk[12]),
    .bist_en (collar_en[12]),
    .bist_men (collar_men[12]),
    .bist_wen (collar_wen[12]),
    .bist_ren (collar_ren[12]),
    .bist_addr (collar_addr[12]),
    .bist_din (collar_din[12])
  );

endmodule
