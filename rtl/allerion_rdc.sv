// ============================================================================
// allerion_rdc.sv
// Three-reader equalizer and joint detector, top level
// ============================================================================

module allerion_rdc #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        smp_valid,
  input  logic        smp_sos,
  input  logic [35:0] smp_data,

  input  logic        hist_valid,
  input  logic        hist_first,
  input  logic [63:0] hist_data,
  output logic        hist_ready,

  output logic        dec_valid,
  output logic        dec_sos,
  output logic [1:0]  dec_bits,
  output logic [7:0]  dec_rel,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in the flow, so scan_in has no load in the RTL.
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int OFFSET_BITS = 3 * TAPS * 10;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                   core_rst_n;
  logic                   reg_rst_sync_n;
  logic                   reg_reset_seen_n;
  logic                   clk_datapath;
  logic                   clk_adapt;
  logic                   clk_hist;

  logic                   cfg_enable;
  logic                   cfg_adapt_enable;
  logic [3:0]             cfg_zone;
  logic [1:0]             cfg_adapt_step;
  logic [1:0]             cfg_jitter_shift;
  logic [10:0]            cfg_delay0;
  logic [10:0]            cfg_delay1;
  logic [23:0]            cfg_gain;
  logic [255:0]           cfg_mean;
  logic [191:0]           cfg_pred;
  logic [1023:0]          cfg_profile;

  logic                   coef_req_toggle;
  logic                   coef_req_write;
  logic [10:0]            coef_req_address;
  logic [63:0]            coef_req_wdata;
  logic                   coef_ack_toggle;
  logic                   coef_ack_error;
  logic [63:0]            coef_ack_rdata;

  logic                   read_start;
  logic                   read_active;
  logic                   read_in_progress;
  logic                   read_active_last;
  logic                   status_sos_error;
  logic                   status_hist_late;
  logic                   status_hist_error;

  logic                   pair_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // Reader 2 leaves the sample port one edge later as trailing_pair.
  logic [35:0]            pair_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]            pair_tag;
  logic [11:0]            trailing_pair;
  logic [18:0]            trailing_tag;
  logic [11:0]            aligned_pair0;
  logic [11:0]            aligned_pair1;

  logic [47:0]            gained;
  logic [18:0]            gained_tag;
  logic [18:0]            equalizer_tag;
  logic                   pair_served;
  logic [3:0]             coef_phase;
  logic [191:0]           base0;
  logic [191:0]           base1;
  logic [OFFSET_BITS-1:0] offsets0;
  logic [OFFSET_BITS-1:0] offsets1;
  logic [5:0]             sample_signs;
  logic                   adapt_clock_enable;

  logic [7:0]             z0;
  logic [7:0]             z1;
  logic [18:0]            fir_tag;
  logic                   hist_clock_enable;
  logic [3:0]             hist_bits;

  logic                   fb_valid;
  logic                   fb_adapt;
  logic [1:0]             fb_err_neg;
  logic                   fb_bit_prev;
  logic                   fb_bit_next;

  // The second FIR carries the same tag and samples as the first, so only
  // the first one's copies are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]            fir1_tag;
  logic [5:0]             fir1_signs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  rdc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rdc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Every gate is held open during core reset so the synchronous resets
  // reach the gated flops.
  //
  // The datapath clock runs one edge past the fall of READ_ACTIVE. That edge
  // is harmless, because hist_ready is already low for the drain and the
  // edge moves only drain samples, which carry no sector tag and are flushed
  // by the warm-up of the next read.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_active_last <= 1'b0;
    end else begin
      read_active_last <= read_active;
    end
  end

  rdc_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (read_active | read_active_last | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  rdc_clock_gate u_gate_adapt (
    .clk         (clk),
    .enable      (adapt_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_adapt)
  );

  rdc_clock_gate u_gate_hist (
    .clk         (clk),
    .enable      (hist_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_hist)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  rdc_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_sync_n),
    .core_rst_n         (core_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_enable         (cfg_enable),
    .cfg_adapt_enable   (cfg_adapt_enable),
    .cfg_zone           (cfg_zone),
    .cfg_adapt_step     (cfg_adapt_step),
    .cfg_jitter_shift   (cfg_jitter_shift),
    .cfg_delay0         (cfg_delay0),
    .cfg_delay1         (cfg_delay1),
    .cfg_gain           (cfg_gain),
    .cfg_mean           (cfg_mean),
    .cfg_pred           (cfg_pred),
    .cfg_profile        (cfg_profile),
    .status_read_active (read_active),
    .status_hist_late   (status_hist_late),
    .status_sos_error   (status_sos_error),
    .status_hist_error  (status_hist_error),
    .coef_req_toggle    (coef_req_toggle),
    .coef_req_write     (coef_req_write),
    .coef_req_address   (coef_req_address),
    .coef_req_wdata     (coef_req_wdata),
    .coef_ack_toggle    (coef_ack_toggle),
    .coef_ack_error     (coef_ack_error),
    .coef_ack_rdata     (coef_ack_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sample port and alignment
  // ---------------------------------------------------------------------------

  rdc_sample_in u_sample_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_rst_sync_n   (reg_rst_sync_n),
    .smp_valid        (smp_valid),
    .smp_sos          (smp_sos),
    .smp_data         (smp_data),
    .cfg_enable       (cfg_enable),
    .cfg_adapt_enable (cfg_adapt_enable),
    .read_start       (read_start),
    .read_active      (read_active),
    .read_in_progress (read_in_progress),
    .reg_reset_seen_n (reg_reset_seen_n),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_tag         (pair_tag),
    .trailing_pair    (trailing_pair),
    .trailing_tag     (trailing_tag),
    .status_sos_error (status_sos_error)
  );

  rdc_align u_align0 (
    .clk        (clk_datapath),
    .rst_n      (core_rst_n),
    .read_start (read_start),
    .cfg_delay  (cfg_delay0),
    .in_valid   (pair_valid),
    .in_pair    (pair_data[11:0]),
    .out_pair   (aligned_pair0)
  );

  rdc_align u_align1 (
    .clk        (clk_datapath),
    .rst_n      (core_rst_n),
    .read_start (read_start),
    .cfg_delay  (cfg_delay1),
    .in_valid   (pair_valid),
    .in_pair    (pair_data[23:12]),
    .out_pair   (aligned_pair1)
  );

  // ---------------------------------------------------------------------------
  // Gain, phase and coefficients
  // ---------------------------------------------------------------------------

  rdc_gain u_gain (
    .clk        (clk_datapath),
    .rst_n      (core_rst_n),
    .read_start (read_start),
    .cfg_gain   (cfg_gain),
    .in_pair0   (aligned_pair0),
    .in_pair1   (aligned_pair1),
    .in_pair2   (trailing_pair),
    .in_tag     (trailing_tag),
    .gained     (gained),
    .out_tag    (gained_tag)
  );

  rdc_phase u_phase (
    .clk              (clk_datapath),
    .rst_n            (core_rst_n),
    .read_start       (read_start),
    .cfg_zone         (cfg_zone),
    .cfg_profile      (cfg_profile),
    .cfg_jitter_shift (cfg_jitter_shift),
    .in_tag           (trailing_tag),
    .fb_valid         (fb_valid),
    .fb_err_neg       (fb_err_neg),
    .fb_bit_prev      (fb_bit_prev),
    .fb_bit_next      (fb_bit_next),
    .coef_phase       (coef_phase)
  );

  rdc_coef u_coef (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_reset_seen_n (reg_reset_seen_n),
    .read_start       (read_start),
    .read_active      (read_active),
    .cfg_zone         (cfg_zone),
    .coef_phase       (coef_phase),
    .coef_req_toggle  (coef_req_toggle),
    .coef_req_write   (coef_req_write),
    .coef_req_address (coef_req_address),
    .coef_req_wdata   (coef_req_wdata),
    .base0            (base0),
    .base1            (base1),
    .coef_ack_toggle  (coef_ack_toggle),
    .coef_ack_error   (coef_ack_error),
    .coef_ack_rdata   (coef_ack_rdata)
  );

  // ---------------------------------------------------------------------------
  // Equalizer and adaptation
  // ---------------------------------------------------------------------------

  // The offsets hold through a late sector, whose error signs are taken
  // against means with wrong neighbor bits. The jitter estimate keeps
  // adapting, since it does not use the adaptation bit.
  assign equalizer_tag = {gained_tag[18] & pair_served, gained_tag[17:0]};

  rdc_fir #(
    .OUTPUT (0),
    .TAPS   (TAPS)
  ) u_fir0 (
    .clk     (clk_datapath),
    .rst_n   (core_rst_n),
    .gained  (gained),
    .in_tag  (equalizer_tag),
    .base    (base0),
    .offsets (offsets0),
    .z       (z0),
    .out_tag (fir_tag),
    .signs   (sample_signs)
  );

  rdc_fir #(
    .OUTPUT (1),
    .TAPS   (TAPS)
  ) u_fir1 (
    .clk     (clk_datapath),
    .rst_n   (core_rst_n),
    .gained  (gained),
    .in_tag  (equalizer_tag),
    .base    (base1),
    .offsets (offsets1),
    .z       (z1),
    .out_tag (fir1_tag),
    .signs   (fir1_signs)
  );

  rdc_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk                (clk_datapath),
    .clk_adapt          (clk_adapt),
    .rst_n              (core_rst_n),
    .read_start         (read_start),
    .cfg_adapt_step     (cfg_adapt_step),
    .sample_signs       (sample_signs),
    .fb_valid           (fb_valid),
    .fb_adapt           (fb_adapt),
    .fb_err_neg         (fb_err_neg),
    .offsets0           (offsets0),
    .offsets1           (offsets1),
    .adapt_clock_enable (adapt_clock_enable)
  );

  // ---------------------------------------------------------------------------
  // History and detector
  // ---------------------------------------------------------------------------

  rdc_history u_history (
    .clk_datapath      (clk_datapath),
    .clk_hist          (clk_hist),
    .rst_n             (core_rst_n),
    .read_start        (read_start),
    .read_in_progress  (read_in_progress),
    .hist_valid        (hist_valid),
    .hist_first        (hist_first),
    .hist_data         (hist_data),
    .pair_tag          (pair_tag),
    .hist_ready        (hist_ready),
    .hist_bits         (hist_bits),
    .pair_served       (pair_served),
    .hist_clock_enable (hist_clock_enable),
    .status_hist_late  (status_hist_late),
    .status_hist_error (status_hist_error)
  );

  rdc_detector u_detector (
    .clk         (clk_datapath),
    .rst_n       (core_rst_n),
    .read_start  (read_start),
    .cfg_mean    (cfg_mean),
    .cfg_pred    (cfg_pred),
    .z0          (z0),
    .z1          (z1),
    .in_tag      (fir_tag),
    .hist_bits   (hist_bits),
    .dec_valid   (dec_valid),
    .dec_sos     (dec_sos),
    .dec_bits    (dec_bits),
    .dec_rel     (dec_rel),
    .fb_valid    (fb_valid),
    .fb_adapt    (fb_adapt),
    .fb_err_neg  (fb_err_neg),
    .fb_bit_prev (fb_bit_prev),
    .fb_bit_next (fb_bit_next)
  );

endmodule
