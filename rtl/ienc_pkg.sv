// ============================================================================
// ienc_pkg.sv
// Shared types and constants of the encoder
// ============================================================================
package ienc_pkg;

  // picture limits
  localparam int MAX_WIDTH_MBS  = 240;
  localparam int MAX_HEIGHT_MBS = 135;
  localparam int MIN_WIDTH_MBS  = 4;

  // macroblock size limits in bits
  localparam int PCM_LIMIT_BITS  = 5248;
  localparam int SLICE_END_BITS  = 64;

  // macroblock coding kinds
  localparam logic [1:0] MB_I4X4 = 2'd0;
  localparam logic [1:0] MB_I8X8 = 2'd1;
  localparam logic [1:0] MB_IPCM = 2'd2;

  // settings that travel with a frame
  typedef struct packed {
    logic [7:0]  width_mbs;
    logic [7:0]  height_mbs;
    logic [23:0] frame_words;
    logic [7:0]  slice_rows;
    logic [5:0]  frame_qp;
    logic [5:0]  qp_min;
    logic [5:0]  qp_max;
    logic        rc_enable;
    logic        deblock;
    logic        idr_id;
  } frame_cfg_t;

  // macroblock command from the rate controller to stage 1
  typedef struct packed {
    logic [7:0]  mb_x;
    logic [7:0]  mb_y;
    logic [5:0]  qp;
    logic        fallback;
    logic        no_input;
    logic        frame_first;
    logic        frame_last;
    logic        slice_start;
  } mb_cmd_t;

  // macroblock record from stage 1 to stage 2
  typedef struct packed {
    frame_cfg_t  cfg;
    logic [7:0]  mb_x;
    logic [7:0]  mb_y;
    logic        frame_first;
    logic        frame_last;
    logic        slice_first;
    logic        slice_last;
    logic        left_available;
    logic        top_available;
    logic [1:0]  mb_kind;
    logic [15:0] prev_mode_flag;
    logic [47:0] rem_mode;
    logic [1:0]  chroma_mode;
    logic [5:0]  cbp;
    logic [6:0]  qp_delta;
    logic [39:0] top_total_coeff;
    logic [12:0] mb_bits;
  } mb_rec_t;

  // bit chunk from stage 2 to the packer
  localparam logic [1:0] CHUNK_BITS      = 2'd0;
  localparam logic [1:0] CHUNK_NAL_START = 2'd1;
  localparam logic [1:0] CHUNK_NAL_END   = 2'd2;
  localparam logic [1:0] CHUNK_FRAME_END = 2'd3;

endpackage
