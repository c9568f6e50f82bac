package rodna_pkg;

  // array size, 11 to 16
  localparam int LANES = 11;

  // entropy decoder beat kinds
  localparam logic [1:0] KIND_COEF = 2'd0;
  localparam logic [1:0] KIND_MB = 2'd1;
  localparam logic [1:0] KIND_VECTOR = 2'd2;
  localparam logic [1:0] KIND_PICTURE = 2'd3;

  // picture structure and coding type, as MPEG-2 codes them
  localparam logic [1:0] STRUCT_TOP = 2'd1;
  localparam logic [1:0] STRUCT_BOTTOM = 2'd2;
  localparam logic [1:0] STRUCT_FRAME = 2'd3;
  localparam logic [1:0] CODING_I = 2'd1;
  localparam logic [1:0] CODING_P = 2'd2;
  localparam logic [1:0] CODING_B = 2'd3;

  // motion types; frame pictures: field, frame, dual prime; field pictures: field, 16x8, dual prime
  localparam logic [1:0] MOTION_FIELD = 2'd1;
  localparam logic [1:0] MOTION_FRAME_OR_16X8 = 2'd2;
  localparam logic [1:0] MOTION_DUAL_PRIME = 2'd3;

  // cache geometry
  localparam int SLOTS = 16;
  localparam int MB_TAGS = 8;

  // one prediction of one block, as the array reads it from one cache half
  typedef struct packed {
    logic [3:0] slot;
    logic [3:0] row_base;
    logic [1:0] col_offset;
    logic low_bank;
    logic last_use;
    logic [3:0] phase_x;
    logic [3:0] phase_y;
  } pred_ref_t;

  // one block, from the sequencer to the array
  typedef struct packed {
    logic [2:0] mb_tag;
    logic [2:0] block;
    logic coded;
    logic [7:0] queue_addr;
    logic [1:0] predictions;
    pred_ref_t pred_1;
    pred_ref_t pred_0;
  } block_job_t;

  // one macroblock, from the sequencer to the output writer
  typedef struct packed {
    logic [2:0] mb_tag;
    logic [28:0] dest_base;
    logic [6:0] mb_width;
    logic [6:0] mb_height;
    logic [6:0] mb_x;
    logic [6:0] mb_y;
    logic [1:0] structure;
    logic dct_type;
  } write_job_t;

  // BIST status word, as the TAP and AHB-Lite read it
  typedef struct packed {
    logic done;
    logic fail;
    logic running;
    logic [12:0] macro_fail;
  } bist_status_t;

endpackage
