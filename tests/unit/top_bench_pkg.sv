package top_bench_pkg;

  import dlbp_pkg::*;

  typedef struct {
    int          zc;
    int          ncb;
    int          qm;
    int          layers;
    int          e0;
    int          split;
    int          c;
    int          cell_id;
    logic [31:0] d0;
    int          step;
  } context_t;

  function automatic logic [255:0] make_entry(context_t cfg);
    logic [255:0] entry;
    entry = '0;
    entry[ZC_LSB +: ZC_W]         = ZC_W'(cfg.zc);
    entry[NCB_LSB +: NCB_W]       = NCB_W'(cfg.ncb);
    entry[QM_LSB +: QM_W]         = QM_W'(cfg.qm);
    entry[LAYERS_LSB +: LAYERS_W] = LAYERS_W'(cfg.layers);
    entry[E0_LSB +: E0_W]         = E0_W'(cfg.e0);
    entry[SPLIT_LSB +: SPLIT_W]   = SPLIT_W'(cfg.split);
    entry[NCBLK_LSB +: NCBLK_W]   = NCBLK_W'(cfg.c);
    entry[CINIT_LSB +: CINIT_W]   = 31'h1234;
    entry[CELL_LSB +: CELL_W]     = CELL_W'(cfg.cell_id);
    entry[D0_LSB +: D0_W]         = cfg.d0;
    entry[STEP_LSB +: STEP_W]     = STEP_W'(cfg.step);
    // dynamic fields must be cleared by the write command
    entry[R_LSB +: R_W]           = 8'hA5;
    entry[X1_LSB +: X1_W]         = 31'h55;
    entry[DONE_BIT]               = 1'b1;
    return entry;
  endfunction

  function automatic int codeblock_e(context_t cfg, int r);
    return (r < cfg.split) ? cfg.e0 : cfg.e0 + cfg.layers * cfg.qm;
  endfunction

  function automatic int codeblock_beats(context_t cfg);
    return (66 * cfg.zc + 255) / 256;
  endfunction

  function automatic context_t random_context(int ctx, logic short_blocks);
    context_t cfg;
    int       qms [4] = '{2, 4, 6, 8};
    int       unit;
    cfg.zc     = short_blocks ? 8 : 8 * $urandom_range(1, 4);
    cfg.ncb    = 66 * cfg.zc;
    cfg.qm     = qms[$urandom_range(0, 3)];
    cfg.layers = $urandom_range(1, 4);
    unit       = cfg.qm * cfg.layers;
    cfg.e0     = unit * $urandom_range(200 / unit + 1, (short_blocks ? 700 : 2400) / unit);
    cfg.c      = $urandom_range(2, 5);
    cfg.split  = $urandom_range(0, cfg.c);
    cfg.cell_id   = ctx % 16;
    cfg.d0     = (ctx % 2 == 0) ? 32'd0 : 32'h4000_0000;
    cfg.step   = 3;
    return cfg;
  endfunction

  // codeblocks of whole beats and at least the input size, for throughput
  function automatic context_t whole_beat_context(int ctx);
    context_t cfg;
    int       qms [3] = '{2, 4, 8};
    int       layers [3] = '{1, 2, 4};
    cfg.zc     = 32;
    cfg.ncb    = 66 * cfg.zc;
    cfg.qm     = qms[$urandom_range(0, 2)];
    cfg.layers = layers[$urandom_range(0, 2)];
    cfg.e0     = 256 * $urandom_range(9, 32);
    cfg.c      = $urandom_range(2, 6);
    cfg.split  = cfg.c;
    cfg.cell_id = ctx % 16;
    cfg.d0     = 32'h4000_0000;
    cfg.step   = 3;
    return cfg;
  endfunction

endpackage
