// FFT and channel-equalizer partition of the eight-tuner demodulator.
module pincer_fft (
  // CLOCK AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         axi_phase,

  // SAMPLES IN
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [191:0] smp_data,
  input  logic         smp_first,
  input  logic [2:0]   smp_chan,

  // CELLS OUT
  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [63:0]  cell_data,
  output logic [25:0]  cell_carrier,
  output logic [2:0]   cell_chan,
  output logic         cell_last,

  // OFFSET REPORT
  output logic         ofs_valid,
  output logic [2:0]   ofs_chan,
  output logic [7:0]   ofs_bins,
  output logic [1:0]   ofs_phase,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TEST
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // CLOCKS AND RESETS
  logic clk_cfg;
  logic core_rst_n;
  logic cfg_rst_n;

  // PHASE PORT REGISTER
  // axi_phase is taken by an ordinary clk_core register, clocked with the other
  // port registers, and the divider's flop at the tree root loads this
  // register's inverse. Since axi_phase toggles every cycle, the inverse of the
  // previous cycle's phase is this cycle's phase, and clk_cfg rises at the same
  // clk_core edge as when the divider's flop took axi_phase itself; a change of
  // phase is followed one cycle later. Sampled at the tree root, the port was
  // clocked 290 ps ahead of the other port registers, over the 50 ps that port
  // registers may differ from their mean (sign-off clocks check, port skew).
  logic phase_n_q;

  always_ff @(posedge clk_core) begin
    phase_n_q <= !axi_phase;
  end

  clock_divider u_clock_divider (
    .clk_core  (clk_core),
    .phase     (phase_n_q),
    .test_mode (test_mode),
    .clk_cfg   (clk_cfg)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // Chains are stitched after placement from scan_in, and the stitch replaces this driver.
  assign scan_out = '0;

  // CLOCK GATES
  logic en_loader;
  logic en_xchg;
  logic en_engine;
  logic en_pilot;
  logic en_eq;
  logic clk_loader;
  logic clk_xchg;
  logic clk_engine;
  logic clk_pilot;
  logic clk_eq;

  clock_gate u_gate_loader (.clk(clk_core), .en(en_loader), .test_en(scan_en), .gclk(clk_loader));
  clock_gate u_gate_xchg   (.clk(clk_core), .en(en_xchg),   .test_en(scan_en), .gclk(clk_xchg));
  clock_gate u_gate_engine (.clk(clk_core), .en(en_engine), .test_en(scan_en), .gclk(clk_engine));
  clock_gate u_gate_pilot  (.clk(clk_core), .en(en_pilot),  .test_en(scan_en), .gclk(clk_pilot));
  clock_gate u_gate_eq     (.clk(clk_core), .en(en_eq),     .test_en(scan_en), .gclk(clk_eq));

  // REGISTERS
  logic         core_req;
  logic         core_write;
  logic [15:0]  core_addr;
  logic [31:0]  core_wdata;
  logic [127:0] core_tw_word;
  logic         core_ack;
  logic         core_err;
  logic [31:0]  core_rdata;
  logic         ctrl_run;
  logic [23:0]  chan_cfg;

  axi_regs u_axi_regs (
    .clk           (clk_cfg),
    .rst_n         (cfg_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_tw_word  (core_tw_word),
    .core_ack      (core_ack),
    .core_err      (core_err),
    .core_rdata    (core_rdata),
    .core_in_reset (!core_rst_n),
    .ctrl_run      (ctrl_run),
    .chan_cfg      (chan_cfg)
  );

  // SEQUENCER
  logic         ld_allow;
  logic         ld_first;
  logic         ld_start;
  logic [2:0]   ld_chan;
  logic [1:0]   ld_size;
  logic         ld_done;
  logic [10:0]  ld_fold_or;
  logic         ld_orphan;
  logic         ld_short;
  logic         ld_unconf;
  logic [1:0]   port_sel;
  logic         tf_req;
  logic         tf_write;
  logic [87:0]  tf_word;
  logic         tf_rows;
  logic         tf_half;
  logic         fill_col;
  logic         fill_row;
  logic [1:0]   fill_idx;
  logic         cache_rd_en;
  logic         cache_rd_row;
  logic [2:0]   cache_rd_idx;
  logic         cache_wr_en;
  logic [2:0]   cache_wr_idx;
  logic         tw_wr_en;
  logic [7:0]   tw_wr_addr;
  logic [127:0] tw_wr_data;
  logic         issue_valid;
  logic [12:0]  issue_exp;
  logic         issue_radix2;
  logic [2:0]   issue_shift;
  logic         in_valid;
  logic         out_valid;
  logic [191:0] out_data;
  logic [10:0]  out_fold;
  logic         post_start;
  logic [2:0]   post_chan;
  logic [1:0]   post_size;
  logic [1:0]   post_phase;
  logic [4:0]   post_exp;
  logic [3:0]   post_bits;
  logic [1:0]   post_busy;
  logic         post_done;
  logic [191:0] ctx_stat;
  logic [159:0] ctx_exp;

  sequencer u_sequencer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .core_req     (core_req),
    .core_write   (core_write),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_tw_word (core_tw_word),
    .core_ack     (core_ack),
    .core_err     (core_err),
    .core_rdata   (core_rdata),
    .ctrl_run     (ctrl_run),
    .en_loader    (en_loader),
    .en_xchg      (en_xchg),
    .en_engine    (en_engine),
    .en_pilot     (en_pilot),
    .en_eq        (en_eq),
    .ld_allow     (ld_allow),
    .ld_first     (ld_first),
    .ld_start     (ld_start),
    .ld_chan      (ld_chan),
    .ld_size      (ld_size),
    .ld_done      (ld_done),
    .ld_fold_or   (ld_fold_or),
    .ld_orphan    (ld_orphan),
    .ld_short     (ld_short),
    .ld_unconf    (ld_unconf),
    .port_sel     (port_sel),
    .tf_req       (tf_req),
    .tf_write     (tf_write),
    .tf_word      (tf_word),
    .tf_rows      (tf_rows),
    .tf_half      (tf_half),
    .fill_col     (fill_col),
    .fill_row     (fill_row),
    .fill_idx     (fill_idx),
    .cache_rd_en  (cache_rd_en),
    .cache_rd_row (cache_rd_row),
    .cache_rd_idx (cache_rd_idx),
    .cache_wr_en  (cache_wr_en),
    .cache_wr_idx (cache_wr_idx),
    .tw_wr_en     (tw_wr_en),
    .tw_wr_addr   (tw_wr_addr),
    .tw_wr_data   (tw_wr_data),
    .issue_valid  (issue_valid),
    .issue_exp    (issue_exp),
    .issue_radix2 (issue_radix2),
    .issue_shift  (issue_shift),
    .in_valid     (in_valid),
    .out_valid    (out_valid),
    .out_fold     (out_fold),
    .post_start   (post_start),
    .post_chan    (post_chan),
    .post_size    (post_size),
    .post_phase   (post_phase),
    .post_exp     (post_exp),
    .post_bits    (post_bits),
    .post_busy    (post_busy),
    .post_done    (post_done),
    .ctx_stat     (ctx_stat),
    .ctx_exp      (ctx_exp)
  );

  // LOADER
  logic         xc_req;
  logic         xc_write;
  logic [87:0]  xc_word;
  logic [7:0]   xc_en;
  logic         xc_flush;
  logic         xc_take;
  logic         xc_ready;
  logic         xc_fill_plain;
  logic [191:0] xc_plain;
  logic         xc_fill_fold;
  logic [767:0] xc_fold;
  logic [767:0] steer_data;
  logic [767:0] write_data;

  loader u_loader (
    .clk           (clk_loader),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_first     (smp_first),
    .smp_chan      (smp_chan),
    .chan_cfg      (chan_cfg),
    .allow         (ld_allow),
    .acc_first     (ld_first),
    .acc_start     (ld_start),
    .acc_chan      (ld_chan),
    .acc_size      (ld_size),
    .done          (ld_done),
    .fold_or       (ld_fold_or),
    .err_orphan    (ld_orphan),
    .err_short     (ld_short),
    .err_unconf    (ld_unconf),
    .xc_req        (xc_req),
    .xc_write      (xc_write),
    .xc_word       (xc_word),
    .xc_en         (xc_en),
    .xc_flush      (xc_flush),
    .xc_take       (xc_take),
    .xc_ready      (xc_ready),
    .xc_fill_plain (xc_fill_plain),
    .xc_plain      (xc_plain),
    .xc_fill_fold  (xc_fill_fold),
    .xc_fold       (xc_fold),
    .xc_rd_data    (steer_data[383:0]),
    .xc_wr_data    (write_data)
  );

  // EXCHANGE AND CACHE
  logic         rd_req;
  logic [87:0]  rd_word;
  logic [7:0]   rd_en;
  logic         rd_valid;
  logic         cache_fill;
  logic         cache_rows;
  logic         cache_half;
  logic [191:0] cache_data;

  exchange u_exchange (
    .clk           (clk_xchg),
    .rst_n         (core_rst_n),
    .port_sel      (port_sel),
    .ld_req        (xc_req),
    .ld_write      (xc_write),
    .ld_word       (xc_word),
    .ld_en         (xc_en),
    .ld_flush      (xc_flush),
    .ld_take       (xc_take),
    .ld_ready      (xc_ready),
    .ld_fill_plain (xc_fill_plain),
    .ld_plain_data (xc_plain),
    .ld_fill_fold  (xc_fill_fold),
    .ld_fold_data  (xc_fold),
    .tf_req        (tf_req),
    .tf_write      (tf_write),
    .tf_word       (tf_word),
    .tf_rows       (tf_rows),
    .tf_half       (tf_half),
    .fill_col      (fill_col),
    .fill_row      (fill_row),
    .fill_idx      (fill_idx),
    .eng_data      (out_data),
    .rd_req        (rd_req),
    .rd_word       (rd_word),
    .rd_en         (rd_en),
    .rd_valid      (rd_valid),
    .rd_data       (steer_data),
    .cache_fill    (cache_fill),
    .cache_rows    (cache_rows),
    .cache_half    (cache_half),
    .wr_data       (write_data)
  );

  fft_cache u_cache (
    .clk       (clk_xchg),
    .rst_n     (core_rst_n),
    .fill_req  (cache_fill),
    .fill_rows (cache_rows),
    .fill_half (cache_half),
    .fill_data (steer_data),
    .rd_en     (cache_rd_en),
    .rd_row    (cache_rd_row),
    .rd_idx    (cache_rd_idx),
    .rd_data   (cache_data),
    .wr_en     (cache_wr_en),
    .wr_idx    (cache_wr_idx),
    .wr_data   (out_data)
  );

  // BUTTERFLY ENGINE
  butterfly u_butterfly (
    .clk          (clk_engine),
    .rst_n        (core_rst_n),
    .tw_wr_en     (tw_wr_en),
    .tw_wr_addr   (tw_wr_addr),
    .tw_wr_data   (tw_wr_data),
    .issue_valid  (issue_valid),
    .issue_exp    (issue_exp),
    .issue_radix2 (issue_radix2),
    .issue_shift  (issue_shift),
    .in_valid     (in_valid),
    .in_data      (cache_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_fold     (out_fold)
  );

  // PILOTS, GRID AND EQUALIZER
  pilot_extract u_pilot_extract (
    .clk_pilot    (clk_pilot),
    .clk_eq       (clk_eq),
    .rst_n        (core_rst_n),
    .post_start   (post_start),
    .post_chan    (post_chan),
    .post_size    (post_size),
    .post_phase   (post_phase),
    .post_exp     (post_exp),
    .post_bits    (post_bits),
    .post_busy    (post_busy),
    .post_done    (post_done),
    .ctx_stat     (ctx_stat),
    .ctx_exp      (ctx_exp),
    .rd_req       (rd_req),
    .rd_word      (rd_word),
    .rd_en        (rd_en),
    .rd_valid     (rd_valid),
    .rd_data      (steer_data),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_data    (cell_data),
    .cell_carrier (cell_carrier),
    .cell_chan    (cell_chan),
    .cell_last    (cell_last),
    .ofs_valid    (ofs_valid),
    .ofs_chan     (ofs_chan),
    .ofs_bins     (ofs_bins),
    .ofs_phase    (ofs_phase)
  );

endmodule
