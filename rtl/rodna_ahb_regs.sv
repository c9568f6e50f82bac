module rodna_ahb_regs
  import rodna_pkg::*;
(
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  output logic cfg_ready,
  output logic cfg_enable,
  output logic [3:0][28:0] cfg_buffer_base,
  input  logic [31:0] status_mb_count,
  input  logic [15:0] status_error_count,
  input  logic [3:0] status_buffer_busy,
  input  logic status_busy,
  input  bist_status_t bist_status
);

  localparam logic [31:0] ID_VALUE = 32'h52444344;

  // in-reset flags, one per domain
  logic fab_in_reset;
  logic core_in_reset;

  always_ff @(posedge fab_clk) begin
    fab_in_reset <= !fab_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  // fabric-side synchronizers
  logic core_reset_fab;
  logic refresh_needed;
  logic refresh_fab;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_ack_fab;
  logic status_req;
  logic status_req_fab;
  logic status_ack;

  rodna_sync #(.RESET_VALUE (1'b1)) u_core_reset_sync (
    .clk (fab_clk),
    .rst_n (fab_rst_n),
    .d (core_in_reset),
    .q (core_reset_fab)
  );

  rodna_sync u_refresh_sync (
    .clk (fab_clk),
    .rst_n (fab_rst_n),
    .d (refresh_needed),
    .q (refresh_fab)
  );

  rodna_sync u_cfg_ack_sync (
    .clk (fab_clk),
    .rst_n (fab_rst_n),
    .d (cfg_ack),
    .q (cfg_ack_fab)
  );

  rodna_sync u_status_req_sync (
    .clk (fab_clk),
    .rst_n (fab_rst_n),
    .d (status_req),
    .q (status_req_fab)
  );

  // core-side synchronizers
  logic fab_reset_core;
  logic cfg_req_sync;
  logic cfg_req_core;
  logic status_ack_core;

  rodna_sync #(.RESET_VALUE (1'b1)) u_fab_reset_sync (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .d (fab_in_reset),
    .q (fab_reset_core)
  );

  rodna_sync u_cfg_req_sync (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .d (cfg_req),
    .q (cfg_req_sync)
  );

  rodna_sync u_status_ack_sync (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .d (status_ack),
    .q (status_ack_core)
  );

  // one more stage on the request, so a fabric reset is always seen no later
  // than the request toggle that the reset causes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_req_core <= 1'b0;
    end else begin
      cfg_req_core <= cfg_req_sync;
    end
  end

  // address phase
  logic accept;
  logic size_error;
  logic data_valid;
  logic data_write;
  logic data_mapped;
  logic [3:0] data_index;
  logic error_first;
  logic next_mapped;
  logic [3:0] next_index;

  assign accept = hsel && hready && htrans[1];
  assign size_error = hsize != 3'b010;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      data_valid <= 1'b0;
      error_first <= 1'b0;
    end else begin
      data_valid <= accept && !size_error;
      error_first <= accept && size_error;
    end
  end

  // the read mux below selects with the address of the coming data phase
  assign next_mapped = accept ? haddr[11:6] == 6'd0 : data_mapped;
  assign next_index = accept ? haddr[5:2] : data_index;

  always_ff @(posedge fab_clk) begin
    data_mapped <= next_mapped;
    data_index <= next_index;
    if (accept) begin
      data_write <= hwrite;
    end
  end

  // responses straight from registers, ERROR held for two cycles
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= !(accept && size_error);
      hresp <= (accept && size_error) || error_first;
    end
  end

  // configuration registers
  logic control_enable;
  logic [3:0][28:0] buffer_base;
  logic [4:0] write_hit;

  always_comb begin
    write_hit = '0;
    if (data_valid && data_write && data_mapped) begin
      write_hit[0] = data_index == 4'd1;
      for (int n = 0; n < 4; n++) begin
        write_hit[n + 1] = data_index == 4'd8 + 4'(n);
      end
    end
  end

  // next values, also read back by a read that follows a write at once
  logic next_enable;
  logic [3:0][28:0] next_base;

  always_comb begin
    next_enable = control_enable;
    next_base = buffer_base;
    if (write_hit[0]) begin
      next_enable = hwdata[0];
    end
    for (int n = 0; n < 4; n++) begin
      if (write_hit[n + 1]) begin
        next_base[n] = hwdata[31:3];
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      control_enable <= 1'b0;
      buffer_base <= '0;
    end else begin
      control_enable <= next_enable;
      buffer_base <= next_base;
    end
  end

  // configuration transfer, fabric side
  logic cfg_idle;
  logic cfg_send;
  logic [4:0] cfg_dirty;
  logic hold_enable;
  logic [3:0][28:0] hold_base;
  logic [4:0] hold_mask;

  assign cfg_idle = cfg_req == cfg_ack_fab;
  assign cfg_send = cfg_idle && !core_reset_fab && (refresh_fab || cfg_dirty != '0);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      cfg_req <= 1'b0;
      cfg_dirty <= '0;
    end else begin
      if (core_reset_fab) begin
        cfg_req <= cfg_ack_fab;
      end else if (cfg_send) begin
        cfg_req <= !cfg_req;
      end
      cfg_dirty <= (cfg_send ? 5'b0 : cfg_dirty) | write_hit;
    end
  end

  // a refresh sends every register
  always_ff @(posedge fab_clk) begin
    if (cfg_send) begin
      hold_enable <= control_enable;
      hold_base <= buffer_base;
      hold_mask <= refresh_fab ? 5'b11111 : cfg_dirty;
    end
  end

  // configuration transfer, core side
  logic cfg_event;

  assign cfg_event = cfg_req_core != cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      refresh_needed <= 1'b1;
      cfg_enable <= 1'b0;
    end else begin
      if (fab_reset_core) begin
        cfg_ack <= cfg_req_core;
      end else if (cfg_event) begin
        cfg_ack <= cfg_req_core;
        if (hold_mask[0]) begin
          cfg_enable <= hold_enable;
        end
        if (hold_mask == 5'b11111) begin
          refresh_needed <= 1'b0;
        end
      end
    end
  end

  // buffer bases are only used after a refresh, so they need no reset
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (cfg_event && !fab_reset_core && hold_mask[n + 1]) begin
        cfg_buffer_base[n] <= hold_base[n];
      end
    end
  end

  assign cfg_ready = !refresh_needed;

  // status transfer, core side
  logic status_idle;
  logic [31:0] snap_mb_count;
  logic [15:0] snap_error_count;
  logic [3:0] snap_buffer_busy;
  logic snap_busy;
  logic [15:0] snap_bist;

  assign status_idle = status_req == status_ack_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (status_idle) begin
      status_req <= !status_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && status_idle) begin
      snap_mb_count <= status_mb_count;
      snap_error_count <= status_error_count;
      snap_buffer_busy <= status_buffer_busy;
      snap_busy <= status_busy;
      snap_bist <= bist_status;
    end
  end

  // status transfer, fabric side
  logic status_event;
  logic status_valid;
  logic status_visible;
  logic [31:0] fab_mb_count;
  logic [15:0] fab_error_count;
  logic [3:0] fab_buffer_busy;
  logic fab_busy;
  logic [15:0] fab_bist;

  assign status_event = status_req_fab != status_ack;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else if (core_reset_fab) begin
      status_ack <= status_req_fab;
      status_valid <= 1'b0;
    end else if (status_event) begin
      status_ack <= status_req_fab;
      status_valid <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (status_event && !core_reset_fab) begin
      fab_mb_count <= snap_mb_count;
      fab_error_count <= snap_error_count;
      fab_buffer_busy <= snap_buffer_busy;
      fab_busy <= snap_busy;
      fab_bist <= snap_bist;
    end
  end

  // core status reads its reset values until the first transfer after a reset
  assign status_visible = status_valid && !core_reset_fab;

  // read data is registered at the end of the address phase. A write in its
  // data phase is forwarded, so a read right after it returns the new value.
  // Core status is the value held during the address phase.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (next_mapped ? next_index : 4'd15)
      4'd0: read_value = ID_VALUE;
      4'd1: read_value = {31'b0, next_enable};
      4'd2: begin
        read_value[0] = core_reset_fab;
        read_value[1] = refresh_fab;
        read_value[2] = status_visible && fab_busy;
        read_value[7:4] = status_visible ? fab_buffer_busy : 4'b0;
      end
      4'd3: read_value[15:0] = status_visible ? fab_bist : 16'b0;
      4'd4: read_value = status_visible ? fab_mb_count : 32'b0;
      4'd5: read_value[15:0] = status_visible ? fab_error_count : 16'b0;
      4'd8: read_value = {next_base[0], 3'b0};
      4'd9: read_value = {next_base[1], 3'b0};
      4'd10: read_value = {next_base[2], 3'b0};
      4'd11: read_value = {next_base[3], 3'b0};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    hrdata <= read_value;
  end

endmodule
