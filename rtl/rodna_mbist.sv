module rodna_mbist
  import rodna_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bist_start,
  output logic quiesce,
  input  logic core_quiet,
  output logic active,
  output bist_status_t status,
  input  logic tap_freeze,
  output logic tap_frozen,
  output bist_status_t tap_snap,

  output logic [3:0] group_select,
  output logic clear,
  output logic bist_enable,
  output logic mem_enable,
  output logic write_enable,
  output logic read_enable,
  output logic [7:0] address,
  output logic pattern_even,
  output logic pattern_odd,
  input  logic [12:0] macro_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    ENTRY_IDLE,
    ENTRY_ENABLE,
    MARCH,
    EXIT_ENABLE,
    EXIT_IDLE
  } bist_state_t;

  // local copy of the reset, because the core reset tree arrives late here
  logic local_rst_n;

  // keep stops synthesis from merging the local copies of the reset
  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // start request from the TAP, one run per rising edge
  logic start_sync;
  logic start_previous;
  logic start;

  rodna_sync #(.RESET_VALUE (1'b1)) u_start_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (bist_start),
    .q (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start = start_sync && !start_previous;

  // sequence
  bist_state_t state;
  logic [1:0] group;
  logic [2:0] element;
  logic [7:0] march_address;
  logic second_op;
  logic checkerboard;
  logic [2:0] wait_count;
  logic running;
  logic done;
  logic march_seen;
  logic march_begun;
  logic active_q;

  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
  logic descending;
  logic two_ops;
  logic last_address;
  logic last_op;

  assign descending = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign last_address = descending ? march_address == 8'd0 : march_address == 8'd255;
  assign last_op = element == 3'd5 && last_address && checkerboard;

  logic start_run;

  assign start_run = start && state == IDLE;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= IDLE;
      group <= '0;
      element <= '0;
      march_address <= '0;
      second_op <= 1'b0;
      checkerboard <= 1'b0;
      wait_count <= '0;
      quiesce <= 1'b0;
      active_q <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      march_seen <= 1'b0;
      march_begun <= 1'b0;
    end else begin
      // the macros see the march a cycle after the controller does
      march_seen <= state == MARCH && group == 2'd0 && !running;
      march_begun <= march_seen;
      if (march_begun) begin
        running <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start_run) begin
            state <= DRAIN;
            quiesce <= 1'b1;
            done <= 1'b0;
            wait_count <= '0;
          end
        end
        DRAIN: begin
          // a few cycles for the quiesce to reach the request logic before
          // the outstanding count is trusted
          if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
          end else if (core_quiet) begin
            state <= CLEAR;
            active_q <= 1'b1;
          end
        end
        CLEAR: begin
          state <= ENTRY_IDLE;
          group <= '0;
        end
        ENTRY_IDLE: begin
          state <= ENTRY_ENABLE;
          element <= '0;
          march_address <= '0;
          second_op <= 1'b0;
          checkerboard <= 1'b0;
        end
        ENTRY_ENABLE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              march_address <= descending ? march_address - 8'd1 : march_address + 8'd1;
            end else begin
              march_address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                element <= '0;
                checkerboard <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
              if (last_op) begin
                state <= EXIT_ENABLE;
              end
            end
          end
        end
        EXIT_ENABLE: begin
          state <= EXIT_IDLE;
          wait_count <= '0;
        end
        EXIT_IDLE: begin
          // covers the exit idle cycle, the last compare in the collars and
          // the fail registers on both sides
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd6) begin
            if (group == 2'd3) begin
              state <= IDLE;
              running <= 1'b0;
              done <= 1'b1;
            end else begin
              state <= ENTRY_IDLE;
              group <= group + 2'd1;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // constraints set case analysis on this buffer's output in the BIST mode
  rodna_keep_buf u_active_buf (
    .a (active_q),
    .y (active)
  );

  // operation of the current March step
  logic op_write;
  logic op_value;
  logic even_value;

  always_comb begin
    op_write = element == 3'd0 || second_op;
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: op_value = second_op;
      3'd2: op_value = !second_op;
      3'd3: op_value = second_op;
      3'd4: op_value = !second_op;
      default: op_value = 1'b0;
    endcase
    even_value = op_value ^ (checkerboard && march_address[0]);
  end

  // commands to the collars. The collars register select and clear on arrival,
  // so the other commands take a second register here to stay aligned.
  logic step_enable;
  logic step_mem;
  logic step_write;
  logic step_read;
  logic [7:0] step_address;
  logic step_even;
  logic step_odd;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      group_select <= '0;
      clear <= 1'b0;
      step_enable <= 1'b0;
      step_mem <= 1'b0;
      step_write <= 1'b0;
      step_read <= 1'b0;
      bist_enable <= 1'b0;
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      group_select <= '0;
      clear <= state == CLEAR;
      step_enable <= state == ENTRY_ENABLE || state == MARCH || state == EXIT_ENABLE;
      step_mem <= state == MARCH;
      step_write <= state == MARCH && op_write;
      step_read <= state == MARCH && !op_write;
      if (state == CLEAR) begin
        group_select <= 4'b1111;
      end else if (state != IDLE && state != DRAIN) begin
        group_select[group] <= 1'b1;
      end
      bist_enable <= step_enable;
      mem_enable <= step_mem;
      write_enable <= step_write;
      read_enable <= step_read;
    end
  end

  always_ff @(posedge clk) begin
    step_address <= march_address;
    step_even <= even_value;
    step_odd <= even_value ^ checkerboard;
    address <= step_address;
    pattern_even <= step_even;
    pattern_odd <= step_odd;
  end

  // status, with done one cycle behind the last fail update. The collars' fail
  // bits are registered before the OR.
  logic [12:0] fail_q;
  logic fail_any;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fail_q <= '0;
      fail_any <= 1'b0;
    end else begin
      fail_q <= macro_fail;
      fail_any <= fail_q != '0;
    end
  end

  assign status.done = done;
  assign status.fail = fail_any;
  assign status.running = running;
  assign status.macro_fail = fail_q;

  // the TAP's copy of the status (see rodna_tap for the handshake). The copy
  // follows the status in every cycle that does not see the TAP's freeze, and
  // tap_frozen rises the cycle after the copy has stopped. None of it has a
  // reset: a core reset changes only the status that the copy follows.
  logic tap_freeze_core;

  rodna_sync u_tap_freeze_sync (
    .clk (clk),
    .rst_n (1'b1),
    .d (tap_freeze),
    .q (tap_freeze_core)
  );

  always_ff @(posedge clk) begin
    tap_frozen <= tap_freeze_core;
    if (!tap_freeze_core) begin
      tap_snap <= status;
    end
  end

endmodule
