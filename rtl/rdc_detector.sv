// ============================================================================
// rdc_detector.sv
// Radix-4 noise-predictive Viterbi detector
// ============================================================================

module rdc_detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_start,
  input  logic [255:0] cfg_mean,
  input  logic [191:0] cfg_pred,
  input  logic [7:0]   z0,
  input  logic [7:0]   z1,
  input  logic [18:0]  in_tag,
  input  logic [3:0]   hist_bits,
  output logic         dec_valid,
  output logic         dec_sos,
  output logic [1:0]   dec_bits,
  output logic [7:0]   dec_rel,
  output logic         fb_valid,
  output logic         fb_adapt,
  output logic [1:0]   fb_err_neg,
  output logic         fb_bit_prev,
  output logic         fb_bit_next
);

  // --------------------------------------------------------------------------
  // Read configuration
  // --------------------------------------------------------------------------

  logic [255:0] mean;
  logic [191:0] pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean <= '0;
      pred <= '0;
    end else if (read_start) begin
      mean <= cfg_mean;
      pred <= cfg_pred;
    end
  end

  // --------------------------------------------------------------------------
  // Pair flags (E10 to E13)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic in_sector;
    logic start;
    logic last;
    logic adapt;
    logic decides;
    logic first;
  } flags_t;

  flags_t input_flags;
  flags_t flags_e10;
  flags_t flags_e11;
  flags_t flags_e12;
  flags_t flags_e13;
  logic   feedback_in_sector;
  logic   feedback_adapt;

  // Pair n of a sector is decided by step n + 8.
  assign input_flags.in_sector = in_tag[15];
  assign input_flags.start     = in_tag[15] && in_tag[16];
  assign input_flags.last      = in_tag[15] && in_tag[17];
  assign input_flags.adapt     = in_tag[15] && in_tag[18];
  assign input_flags.decides   = in_tag[15] && in_tag[14:3] != 12'd0;
  assign input_flags.first     = in_tag[15] && in_tag[14:0] == 15'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_e10 <= '0;
      flags_e11 <= '0;
      flags_e12 <= '0;
      flags_e13 <= '0;
    end else begin
      flags_e10 <= input_flags;
      flags_e11 <= flags_e10;
      flags_e12 <= flags_e11;
      flags_e13 <= flags_e12;
    end
  end

  // --------------------------------------------------------------------------
  // Branch metrics (E10 to E12)
  // --------------------------------------------------------------------------

  logic [31:0][8:0] branch_metric;
  logic [7:0]       below_mean0;
  logic [7:0]       below_mean1;

  rdc_detector_branch u_branch (
    .clk           (clk),
    .mean          (mean),
    .pred          (pred),
    .z0            (z0),
    .z1            (z1),
    .hist_bits     (hist_bits),
    .sector_start  (input_flags.start),
    .branch_metric (branch_metric),
    .below_mean0   (below_mean0),
    .below_mean1   (below_mean1)
  );

  // --------------------------------------------------------------------------
  // Add-compare-select (E13)
  // --------------------------------------------------------------------------

  logic [7:0][11:0]      path_metric;
  logic [7:0][17:0]      survivor;
  logic [7:0][3:0]       chosen;
  logic [7:0][3:0][3:0]  discard_gap;
  logic [7:0][15:0]      previous_path;

  rdc_detector_acs u_acs (
    .clk               (clk),
    .sector_start      (flags_e12.start),
    .next_sector_start (flags_e11.start),
    .branch_metric     (branch_metric),
    .path_metric       (path_metric),
    .survivor          (survivor),
    .chosen            (chosen),
    .discard_gap       (discard_gap),
    .previous_path     (previous_path)
  );

  // --------------------------------------------------------------------------
  // Best state (E14)
  // --------------------------------------------------------------------------

  function automatic logic less(input logic [11:0] a, input logic [11:0] b);
    less = 12'(a - b) >= 12'd2048;
  endfunction

  // A state is best when it is strictly below every lower state and not above
  // any higher one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] best_one_hot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] best_state;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      best_one_hot[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i && !less(path_metric[i], path_metric[j])) begin
          best_one_hot[i] = 1'b0;
        end
        if (j > i && less(path_metric[j], path_metric[i])) begin
          best_one_hot[i] = 1'b0;
        end
      end
    end
  end

  assign best_state[2] = |best_one_hot[7:4];
  assign best_state[1] = best_one_hot[7] || best_one_hot[6] || best_one_hot[3] || best_one_hot[2];
  assign best_state[0] = best_one_hot[7] || best_one_hot[5] || best_one_hot[3] || best_one_hot[1];

  // --------------------------------------------------------------------------
  // Error signs and tentative bits (E14, E15)
  // --------------------------------------------------------------------------

  logic [3:0][15:0] below_mean_delay;
  logic [2:0]       tentative_best;
  logic [7:0][3:0]  tentative_path;

  always_ff @(posedge clk) begin
    below_mean_delay[0] <= {below_mean1, below_mean0};
    below_mean_delay[1] <= below_mean_delay[0];
    below_mean_delay[2] <= below_mean_delay[1];
    below_mean_delay[3] <= below_mean_delay[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_in_sector <= 1'b0;
      feedback_adapt     <= 1'b0;
    end else begin
      feedback_in_sector <= flags_e13.in_sector;
      feedback_adapt     <= flags_e13.adapt;
    end
  end

  always_ff @(posedge clk) begin
    tentative_best <= best_state;
  end

  for (genvar state = 0; state < 8; state++) begin : g_tentative
    always_ff @(posedge clk) begin
      tentative_path[state] <= survivor[state][3:0];
    end
  end

  // Tentative bits t[3:0] are b[2n-2], b[2n-1], b[2n], b[2n+1].
  logic [3:0]  tentative;
  logic [15:0] below_mean;

  assign tentative  = tentative_path[tentative_best];
  assign below_mean = below_mean_delay[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_valid    <= 1'b0;
      fb_adapt    <= 1'b0;
      fb_err_neg  <= '0;
      fb_bit_prev <= 1'b0;
      fb_bit_next <= 1'b0;
    end else if (feedback_in_sector) begin
      fb_valid      <= 1'b1;
      fb_adapt      <= feedback_adapt;
      fb_err_neg[0] <= below_mean[{1'b0, tentative[1], tentative[2], tentative[3]}];
      fb_err_neg[1] <= below_mean[{1'b1, tentative[0], tentative[1], tentative[2]}];
      fb_bit_prev   <= tentative[2];
      fb_bit_next   <= tentative[0];
    end else begin
      fb_valid    <= 1'b0;
      fb_adapt    <= 1'b0;
      fb_err_neg  <= '0;
      fb_bit_prev <= 1'b0;
      fb_bit_next <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reliabilities and decisions (E22 to E25)
  // --------------------------------------------------------------------------

  rdc_detector_reliability u_reliability (
    .clk          (clk),
    .rst_n        (rst_n),
    .best_state    (best_state),
    .survivor      (survivor),
    .chosen        (chosen),
    .discard_gap   (discard_gap),
    .previous_path (previous_path),
    .step_start    (flags_e13.start),
    .step_decides  (flags_e13.decides),
    .step_first    (flags_e13.first),
    .step_last     (flags_e13.last),
    .dec_valid     (dec_valid),
    .dec_sos       (dec_sos),
    .dec_bits      (dec_bits),
    .dec_rel       (dec_rel)
  );

endmodule
