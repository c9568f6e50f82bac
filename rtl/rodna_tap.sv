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
  input  bist_status_t bist_status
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

  // Status from the core domain. done and running cross through their own
  // synchronizers. The fail bits are settled a core cycle before done rises
  // and hold until the next core reset, so they are taken only once done has
  // arrived here, which keeps the captured word coherent.
  logic done_tck;
  logic running_tck;
  logic [15:0] status_tck;

  rodna_sync u_done_sync (
    .clk (tck),
    .rst_n (1'b1),
    .d (bist_status.done),
    .q (done_tck)
  );

  rodna_sync u_running_sync (
    .clk (tck),
    .rst_n (1'b1),
    .d (bist_status.running),
    .q (running_tck)
  );

  assign status_tck = {done_tck, done_tck && bist_status.fail, running_tck,
                       done_tck ? bist_status.macro_fail : 13'd0};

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
