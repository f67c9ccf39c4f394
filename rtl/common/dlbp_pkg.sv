package dlbp_pkg;

  // context entry, low half (context table macro u_ctx0)
  localparam int ZC_LSB      = 0;
  localparam int ZC_W        = 9;
  localparam int NCB_LSB     = 9;
  localparam int NCB_W       = 15;
  localparam int K0_LSB      = 24;
  localparam int K0_W        = 15;
  localparam int FILLER_LSB  = 39;
  localparam int FILLER_W    = 15;
  localparam int QM_LSB      = 54;
  localparam int QM_W        = 4;
  localparam int LAYERS_LSB  = 58;
  localparam int LAYERS_W    = 3;
  localparam int E0_LSB      = 61;
  localparam int E0_W        = 16;
  localparam int SPLIT_LSB   = 77;
  localparam int SPLIT_W     = 8;
  localparam int NCBLK_LSB   = 85;
  localparam int NCBLK_W     = 8;
  localparam int CINIT_LSB   = 93;
  localparam int CINIT_W     = 31;
  localparam int CELL_LSB    = 124;
  localparam int CELL_W      = 4;

  // context entry, high half (u_ctx1), the only half that a lane writes back
  localparam int D0_LSB      = 128;
  localparam int D0_W        = 32;
  localparam int STEP_LSB    = 160;
  localparam int STEP_W      = 24;
  localparam int R_LSB       = 184;
  localparam int R_W         = 8;
  localparam int X1_LSB      = 192;
  localparam int X1_W        = 31;
  localparam int X2_LSB      = 223;
  localparam int X2_W        = 31;
  localparam int DONE_BIT    = 254;
  localparam int ERROR_BIT   = 255;

  localparam int ENTRY_W     = 256;
  localparam int HALF_W      = 128;

  // sizes
  // trial synthesis gave 30,177 lane cells with 4 cache entries, 32,254 with 8
  // and 37,378 with 16, so the lanes are hardened with the smallest accepted size
  localparam int CACHE_ENTRIES = 4;
  localparam int CONTEXTS    = 256;
  localparam int CTX_W       = 8;
  localparam int LANES       = 4;
  localparam int LANE_WORD   = 64;
  localparam int BEAT_W      = 256;
  localparam int TIME_W      = 32;
  localparam int CELLS       = 16;
  localparam int STAGE_WORDS = 128;
  localparam int DESC_SLOTS  = 8;
  localparam int E_MAX       = 32768;
  localparam int SCRAMBLE_NC = 1600;

endpackage
