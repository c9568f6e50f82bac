module rodna_tap
  import rodna_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic test_mode,
  output logic bist_start,
  output logic status_freeze,
  input  logic status_frozen,
  input  bist_status_t status_snap
);

  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_RESET = 4'hF;

  localparam logic [3:0] IR_CHAIN = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = TEST_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic chain_select;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_BYPASS;
      chain_select <= 1'b0;
    end else if (state == TEST_RESET) begin
      instruction <= IR_BYPASS;
      chain_select <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      chain_select <= ir_shift == IR_CHAIN;
    end
  end

  // constraints set case analysis on this buffer's output
  rodna_keep_buf u_test_mode_buf (
    .a (chain_select),
    .y (test_mode)
  );

  // level while Run-Test/Idle holds BIST_START, one rising edge per entry
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= (state == RUN_IDLE) && (instruction == IR_BIST_START);
    end
  end

  // Status from the core domain, whole, over a four-phase handshake. The core
  // copies its BIST status into status_snap in every cycle in which it does not
  // see status_freeze, and raises status_frozen the cycle after it stops. The
  // TAP raises status_freeze, takes status_snap into status_word once it sees
  // status_frozen, drops status_freeze in the same tck cycle and raises it
  // again once status_frozen has fallen. status_word thus takes all 16 bits as
  // the core held them in one cycle. Nothing in the handshake has a core reset,
  // so a core reset only changes the status that the next snapshot copies.
  // The fail bits read as zero until done.
  //
  // trst_n clears the frozen synchronizer with the request. A freeze that
  // trst_n cuts short can leave a frozen pulse on its way back, which a
  // synchronizer left running would pass after the release as the answer to
  // the next freeze, and the TAP would then load the copy while it moves. The
  // pulse ends at most four clk_core cycles and both crossing delays (about
  // 87 ns) after trst_n falls, within its minimum length of two tck cycles.
  logic status_frozen_tck;
  bist_status_t status_word;
  logic [15:0] status_tck;

  rodna_sync_clr u_status_frozen_sync (
    .clk   (tck),
    .clr_n (trst_n),
    .d     (status_frozen),
    .q     (status_frozen_tck)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_freeze <= 1'b0;
      status_word <= '0;
    end else if (status_freeze && status_frozen_tck) begin
      status_freeze <= 1'b0;
      status_word <= status_snap;
    end else if (!status_freeze && !status_frozen_tck) begin
      status_freeze <= 1'b1;
    end
  end

  assign status_tck = {status_word.done, status_word.done && status_word.fail, status_word.running,
                       status_word.done ? status_word.macro_fail : 13'd0};

  // data registers
  logic status_select;
  logic bypass_reg;
  logic [15:0] status_shift;

  assign status_select = instruction == IR_BIST_STATUS;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_reg <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_reg <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && status_select) begin
      status_shift <= status_tck;
    end else if (state == SHIFT_DR && status_select) begin
      status_shift <= {tdi, status_shift[15:1]};
    end
  end

  // tdo changes on the falling edge
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = status_select ? status_shift[0] : bypass_reg;
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
