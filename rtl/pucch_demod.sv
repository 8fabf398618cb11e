// =============================================================================
// pucch_demod.sv : PUCCH format 2 demodulator, top level
// =============================================================================

module pucch_demod #(
  parameter int COMB_LANES = 1
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic [127:0] re_tdata,
  input  logic         re_tvalid,
  input  logic         re_tlast,
  output logic         re_tready,
  input  logic [63:0]  desc_tdata,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  output logic [63:0]  llr_tdata,
  output logic         llr_tvalid,
  output logic         llr_tlast,
  input  logic         llr_tready,
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // One copy of the clk_core reset for each unit
  localparam int ResetDescQueue = 0;
  localparam int ResetUserCtrl  = 1;
  localparam int ResetIngest    = 2;
  localparam int ResetReBuffer  = 3;
  localparam int ResetSmoother  = 4;
  localparam int ResetCovAccum  = 5;
  localparam int ResetCovStore  = 6;
  localparam int ResetSolver    = 7;
  localparam int ResetCombiner  = 8;
  localparam int ResetLlrOut    = 9;
  localparam int ResetReportOut = 10;
  localparam int ResetCfgShadow = 11;
  localparam int ResetCopies    = 12;

  logic                   clk;
  logic                   config_clk;
  logic                   core_reset_early;
  logic [ResetCopies-1:0] core_reset;
  logic                   config_reset_early;
  logic                   config_reset;

  clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_clk_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (config_clk)
  );

  reset_pipe #(
    .COPIES (ResetCopies)
  ) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_core_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  reset_pipe u_cfg_reset (
    .clk         (config_clk),
    .reset_n     (rst_cfg_n),
    .reset_early (config_reset_early),
    .reset       (config_reset)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // Descriptors and users
  logic                  desc_valid;
  logic                  desc_ready;
  logic [63:0]           desc_data;
  logic                  start_valid;
  logic                  start_ready;
  logic [1:0]            start_seq;
  logic                  start_slot;
  logic                  start_reject;
  logic                  start_two_sym;
  logic [3:0]            start_nprb_m1;
  logic [3:0]            start_first_sym;
  logic [5:0]            start_slot_num;
  logic [15:0]           start_scr_id;
  logic [8:0]            start_prb;
  logic                  start_irc;
  logic [3:0][7:0]       ctx_tag;
  logic [3:0][3:0]       ctx_cell;
  logic [3:0]            ctx_two_sym;
  logic [3:0][3:0]       ctx_nprb_m1;
  logic [3:0]            ctx_reject;
  logic                  ctx_start_valid;
  logic [1:0]            ctx_start_seq;
  logic                  ctx_release;
  logic [1:0]            ctx_release_seq;
  logic                  core_idle;

  // RE buffer
  logic                  re_wr_valid;
  logic                  re_wr_ready;
  logic [1:0]            re_wr_bank;
  logic [7:0]            re_wr_row;
  logic [127:0]          re_wr_data;
  logic [1:0][15:0]      prb_free;
  logic                  claim_valid;
  logic                  claim_slot;
  logic [3:0]            claim_prb;
  logic [1:0]            rr_valid;
  logic                  rr_slot;
  logic [1:0][7:0]       rr_row;
  logic [1:0][127:0]     rr_data;
  logic                  rel_valid;
  logic                  rel_slot;
  logic [3:0]            rel_prb;

  // Estimates
  logic                  est_valid;
  logic                  est_ready;
  logic [1:0]            est_seq;
  logic                  est_slot;
  logic [3:0]            est_prb;
  logic                  est_sym;
  logic                  est_last_prb;
  logic                  est_two_sym;
  logic                  est_irc;
  logic [3:0][3:0][31:0] est_h;
  logic [30:0]           est_nf;
  logic [2:0]            est_bin;
  logic                  len_flag_valid;
  logic [1:0]            len_flag_seq;

  // Residuals
  logic                  res_valid;
  logic                  res_ready;
  logic [1:0]            res_seq;
  logic                  res_slot;
  logic [3:0]            res_prb;
  logic                  res_sym;
  logic                  res_last_prb;
  logic                  res_two_sym;
  logic                  res_irc;
  logic [3:0][3:0][33:0] res_r;
  logic [3:0][31:0]      res_hbar;
  logic [30:0]           res_nf;
  logic [2:0]            res_bin;

  // Covariance store
  logic                  cw_valid;
  logic [5:0]            cw_row;
  logic [7:0]            cw_bank_mask;
  logic [511:0]          cw_data;
  logic                  ar_valid;
  logic [5:0]            ar_row;
  logic                  ar_ready;
  logic                  sr_valid;
  logic [5:0]            sr_row;
  logic [511:0]          rd_data;
  logic                  sr_data_valid;
  logic                  ar_data_valid;

  // PRB ready
  logic                  pr_valid;
  logic                  pr_ready;
  logic [1:0]            pr_seq;
  logic                  pr_slot;
  logic [3:0]            pr_prb;
  logic                  pr_two_sym;
  logic                  pr_last;

  // Weights
  logic                  w_valid;
  logic [1:0]            w_seq;
  logic                  w_slot;
  logic [3:0]            w_prb;
  logic                  w_two_sym;
  logic                  w_last;
  logic                  w_clamped;
  logic [1:0][3:0][31:0] w_weight;
  logic [1:0][5:0]       w_shift;
  logic [1:0][15:0]      w_sinr;
  logic                  w_credit;

  // LLRs and metrics
  logic                  lw_valid;
  logic [1:0]            lw_seq;
  logic                  lw_sym;
  logic [3:0]            lw_prb;
  logic                  lw_half;
  logic [63:0]           lw_data;
  logic                  done_valid;
  logic [1:0]            done_seq;
  logic                  met_valid;
  logic [1:0]            met_seq;
  logic [16:0]           met_sinr;
  logic [19:0]           met_energy;
  logic                  met_clamped;
  logic                  out_done_valid;
  logic [1:0]            out_done_seq;

  // Configuration
  logic                  reg_enable;
  logic [17:0]           reg_pivot_floor;
  logic [31:0][15:0]     reg_res_gain;
  logic [15:0][15:0]     reg_llr_scale;
  logic                  taps_request;
  logic [4:0]            taps_row;
  logic [45:0]           taps_data;
  logic                  taps_acknowledge;
  logic                  core_reset_status;
  logic                  core_idle_status;
  logic                  cfg_enable;
  logic [17:0]           cfg_pivot_floor;
  logic [31:0][15:0]     cfg_res_gain;
  logic [15:0][15:0]     cfg_llr_scale;
  logic                  taps_wr_valid;
  logic [4:0]            taps_wr_row;
  logic [45:0]           taps_wr_data;

  // ---------------------------------------------------------------------------
  // Descriptors and users
  // ---------------------------------------------------------------------------

  desc_queue u_desc_queue (
    .clk         (clk),
    .reset       (core_reset[ResetDescQueue]),
    .reset_early (core_reset_early),
    .scan_en     (scan_en),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data)
  );

  user_ctrl u_user_ctrl (
    .clk             (clk),
    .reset           (core_reset[ResetUserCtrl]),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .cfg_enable      (cfg_enable),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_seq       (start_seq),
    .start_slot      (start_slot),
    .start_reject    (start_reject),
    .start_two_sym   (start_two_sym),
    .start_nprb_m1   (start_nprb_m1),
    .start_first_sym (start_first_sym),
    .start_slot_num  (start_slot_num),
    .start_scr_id    (start_scr_id),
    .start_prb       (start_prb),
    .start_irc       (start_irc),
    .ctx_valid       (),
    .ctx_tag         (ctx_tag),
    .ctx_cell        (ctx_cell),
    .ctx_irc         (),
    .ctx_two_sym     (ctx_two_sym),
    .ctx_nprb_m1     (ctx_nprb_m1),
    .ctx_reject      (ctx_reject),
    .ctx_start_valid (ctx_start_valid),
    .ctx_start_seq   (ctx_start_seq),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq),
    .core_idle       (core_idle)
  );

  // ---------------------------------------------------------------------------
  // Ingest and RE buffer
  // ---------------------------------------------------------------------------

  ingest u_ingest (
    .clk             (clk),
    .reset           (core_reset[ResetIngest]),
    .reset_early     (core_reset_early),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_seq       (start_seq),
    .start_slot      (start_slot),
    .start_reject    (start_reject),
    .start_two_sym   (start_two_sym),
    .start_nprb_m1   (start_nprb_m1),
    .start_first_sym (start_first_sym),
    .start_slot_num  (start_slot_num),
    .start_scr_id    (start_scr_id),
    .start_prb       (start_prb),
    .start_irc       (start_irc),
    .re_tdata        (re_tdata),
    .re_tvalid       (re_tvalid),
    .re_tlast        (re_tlast),
    .re_tready       (re_tready),
    .re_wr_valid     (re_wr_valid),
    .re_wr_ready     (re_wr_ready),
    .re_wr_bank      (re_wr_bank),
    .re_wr_row       (re_wr_row),
    .re_wr_data      (re_wr_data),
    .prb_free        (prb_free),
    .claim_valid     (claim_valid),
    .claim_slot      (claim_slot),
    .claim_prb       (claim_prb),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_seq         (est_seq),
    .est_slot        (est_slot),
    .est_prb         (est_prb),
    .est_sym         (est_sym),
    .est_last_prb    (est_last_prb),
    .est_two_sym     (est_two_sym),
    .est_irc         (est_irc),
    .est_h           (est_h),
    .est_nf          (est_nf),
    .est_bin         (est_bin),
    .len_flag_valid  (len_flag_valid),
    .len_flag_seq    (len_flag_seq)
  );

  re_buffer u_re_buffer (
    .clk         (clk),
    .reset       (core_reset[ResetReBuffer]),
    .scan_en     (scan_en),
    .re_wr_valid (re_wr_valid),
    .re_wr_ready (re_wr_ready),
    .re_wr_bank  (re_wr_bank),
    .re_wr_row   (re_wr_row),
    .re_wr_data  (re_wr_data),
    .rr_valid    (rr_valid),
    .rr_slot     (rr_slot),
    .rr_row      (rr_row),
    .rr_data     (rr_data),
    .rel_valid   (rel_valid),
    .rel_slot    (rel_slot),
    .rel_prb     (rel_prb),
    .claim_valid (claim_valid),
    .claim_slot  (claim_slot),
    .claim_prb   (claim_prb),
    .prb_free    (prb_free)
  );

  // ---------------------------------------------------------------------------
  // Smoother and covariance
  // ---------------------------------------------------------------------------

  smoother u_smoother (
    .clk           (clk),
    .reset         (core_reset[ResetSmoother]),
    .scan_en       (scan_en),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_seq       (est_seq),
    .est_slot      (est_slot),
    .est_prb       (est_prb),
    .est_sym       (est_sym),
    .est_last_prb  (est_last_prb),
    .est_two_sym   (est_two_sym),
    .est_irc       (est_irc),
    .est_h         (est_h),
    .est_nf        (est_nf),
    .est_bin       (est_bin),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_seq       (res_seq),
    .res_slot      (res_slot),
    .res_prb       (res_prb),
    .res_sym       (res_sym),
    .res_last_prb  (res_last_prb),
    .res_two_sym   (res_two_sym),
    .res_irc       (res_irc),
    .res_r         (res_r),
    .res_hbar      (res_hbar),
    .res_nf        (res_nf),
    .res_bin       (res_bin),
    .taps_wr_valid (taps_wr_valid),
    .taps_wr_row   (taps_wr_row),
    .taps_wr_data  (taps_wr_data)
  );

  cov_accum u_cov_accum (
    .clk           (clk),
    .reset         (core_reset[ResetCovAccum]),
    .cfg_res_gain  (cfg_res_gain),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_seq       (res_seq),
    .res_slot      (res_slot),
    .res_prb       (res_prb),
    .res_sym       (res_sym),
    .res_last_prb  (res_last_prb),
    .res_two_sym   (res_two_sym),
    .res_irc       (res_irc),
    .res_r         (res_r),
    .res_hbar      (res_hbar),
    .res_nf        (res_nf),
    .res_bin       (res_bin),
    .cw_valid      (cw_valid),
    .cw_row        (cw_row),
    .cw_bank_mask  (cw_bank_mask),
    .cw_data       (cw_data),
    .ar_valid      (ar_valid),
    .ar_row        (ar_row),
    .ar_ready      (ar_ready),
    .rd_data       (rd_data),
    .ar_data_valid (ar_data_valid),
    .pr_valid      (pr_valid),
    .pr_ready      (pr_ready),
    .pr_seq        (pr_seq),
    .pr_slot       (pr_slot),
    .pr_prb        (pr_prb),
    .pr_two_sym    (pr_two_sym),
    .pr_last       (pr_last)
  );

  cov_store u_cov_store (
    .clk           (clk),
    .reset         (core_reset[ResetCovStore]),
    .scan_en       (scan_en),
    .cw_valid      (cw_valid),
    .cw_row        (cw_row),
    .cw_bank_mask  (cw_bank_mask),
    .cw_data       (cw_data),
    .sr_valid      (sr_valid),
    .sr_row        (sr_row),
    .ar_valid      (ar_valid),
    .ar_row        (ar_row),
    .ar_ready      (ar_ready),
    .rd_data       (rd_data),
    .sr_data_valid (sr_data_valid),
    .ar_data_valid (ar_data_valid)
  );

  // ---------------------------------------------------------------------------
  // Solver and combiner
  // ---------------------------------------------------------------------------

  solver u_solver (
    .clk             (clk),
    .reset           (core_reset[ResetSolver]),
    .scan_en         (scan_en),
    .cfg_pivot_floor (cfg_pivot_floor),
    .pr_valid        (pr_valid),
    .pr_ready        (pr_ready),
    .pr_seq          (pr_seq),
    .pr_slot         (pr_slot),
    .pr_prb          (pr_prb),
    .pr_two_sym      (pr_two_sym),
    .pr_last         (pr_last),
    .sr_valid        (sr_valid),
    .sr_row          (sr_row),
    .rd_data         (rd_data),
    .sr_data_valid   (sr_data_valid),
    .w_valid         (w_valid),
    .w_seq           (w_seq),
    .w_slot          (w_slot),
    .w_prb           (w_prb),
    .w_two_sym       (w_two_sym),
    .w_last          (w_last),
    .w_clamped       (w_clamped),
    .w_weight        (w_weight),
    .w_shift         (w_shift),
    .w_sinr          (w_sinr),
    .w_credit        (w_credit)
  );

  combiner #(
    .COMB_LANES (COMB_LANES)
  ) u_combiner (
    .clk           (clk),
    .reset         (core_reset[ResetCombiner]),
    .scan_en       (scan_en),
    .w_valid       (w_valid),
    .w_seq         (w_seq),
    .w_slot        (w_slot),
    .w_prb         (w_prb),
    .w_two_sym     (w_two_sym),
    .w_last        (w_last),
    .w_clamped     (w_clamped),
    .w_weight      (w_weight),
    .w_shift       (w_shift),
    .w_sinr        (w_sinr),
    .w_credit      (w_credit),
    .ctx_cell      (ctx_cell),
    .cfg_llr_scale (cfg_llr_scale),
    .rr_valid      (rr_valid),
    .rr_slot       (rr_slot),
    .rr_row        (rr_row),
    .rr_data       (rr_data),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .rel_prb       (rel_prb),
    .lw_valid      (lw_valid),
    .lw_seq        (lw_seq),
    .lw_sym        (lw_sym),
    .lw_prb        (lw_prb),
    .lw_half       (lw_half),
    .lw_data       (lw_data),
    .done_valid    (done_valid),
    .done_seq      (done_seq),
    .met_valid     (met_valid),
    .met_seq       (met_seq),
    .met_sinr      (met_sinr),
    .met_energy    (met_energy),
    .met_clamped   (met_clamped)
  );

  // ---------------------------------------------------------------------------
  // Output streams
  // ---------------------------------------------------------------------------

  llr_out u_llr_out (
    .clk             (clk),
    .reset           (core_reset[ResetLlrOut]),
    .reset_early     (core_reset_early),
    .scan_en         (scan_en),
    .lw_valid        (lw_valid),
    .lw_seq          (lw_seq),
    .lw_sym          (lw_sym),
    .lw_prb          (lw_prb),
    .lw_half         (lw_half),
    .lw_data         (lw_data),
    .done_valid      (done_valid),
    .done_seq        (done_seq),
    .ctx_start_valid (ctx_start_valid),
    .ctx_start_seq   (ctx_start_seq),
    .ctx_reject      (ctx_reject),
    .ctx_two_sym     (ctx_two_sym),
    .ctx_nprb_m1     (ctx_nprb_m1),
    .llr_tdata       (llr_tdata),
    .llr_tvalid      (llr_tvalid),
    .llr_tlast       (llr_tlast),
    .llr_tready      (llr_tready),
    .out_done_valid  (out_done_valid),
    .out_done_seq    (out_done_seq)
  );

  report_out u_report_out (
    .clk             (clk),
    .reset           (core_reset[ResetReportOut]),
    .reset_early     (core_reset_early),
    .ctx_start_valid (ctx_start_valid),
    .ctx_start_seq   (ctx_start_seq),
    .ctx_tag         (ctx_tag),
    .ctx_cell        (ctx_cell),
    .ctx_reject      (ctx_reject),
    .met_valid       (met_valid),
    .met_seq         (met_seq),
    .met_sinr        (met_sinr),
    .met_energy      (met_energy),
    .met_clamped     (met_clamped),
    .len_flag_valid  (len_flag_valid),
    .len_flag_seq    (len_flag_seq),
    .out_done_valid  (out_done_valid),
    .out_done_seq    (out_done_seq),
    .rpt_tdata       (rpt_tdata),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  cfg_regs u_cfg_regs (
    .clk               (config_clk),
    .reset_early       (config_reset_early),
    .reset             (config_reset),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_bresp         (cfg_bresp),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .reg_enable        (reg_enable),
    .reg_pivot_floor   (reg_pivot_floor),
    .reg_res_gain      (reg_res_gain),
    .reg_llr_scale     (reg_llr_scale),
    .taps_request      (taps_request),
    .taps_row          (taps_row),
    .taps_data         (taps_data),
    .taps_acknowledge  (taps_acknowledge),
    .core_reset_status (core_reset_status),
    .core_idle_status  (core_idle_status)
  );

  cfg_shadow u_cfg_shadow (
    .clk               (clk),
    .reset             (core_reset[ResetCfgShadow]),
    .core_idle         (core_idle),
    .reg_enable        (reg_enable),
    .reg_pivot_floor   (reg_pivot_floor),
    .reg_res_gain      (reg_res_gain),
    .reg_llr_scale     (reg_llr_scale),
    .taps_request      (taps_request),
    .taps_row          (taps_row),
    .taps_data         (taps_data),
    .taps_acknowledge  (taps_acknowledge),
    .core_reset_status (core_reset_status),
    .core_idle_status  (core_idle_status),
    .cfg_enable        (cfg_enable),
    .cfg_pivot_floor   (cfg_pivot_floor),
    .cfg_res_gain      (cfg_res_gain),
    .cfg_llr_scale     (cfg_llr_scale),
    .taps_wr_valid     (taps_wr_valid),
    .taps_wr_row       (taps_wr_row),
    .taps_wr_data      (taps_wr_data)
  );

endmodule
