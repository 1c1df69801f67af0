// ============================================================================
// rdc_phase.sv
// Phase index from curvature profile and jitter
// ============================================================================

module rdc_phase (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          read_start,
  input  logic [3:0]    cfg_zone,
  input  logic [1023:0] cfg_profile,
  input  logic [1:0]    cfg_jitter_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]   in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          fb_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    fb_err_neg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          fb_bit_prev,
  input  logic          fb_bit_next,
  output logic [3:0]    coef_phase
);

  // --------------------------------------------------------------------------
  // Read configuration
  // --------------------------------------------------------------------------

  logic [63:0] profile;
  logic [1:0]  jitter_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile      <= '0;
      jitter_shift <= '0;
    end else if (read_start) begin
      profile      <= cfg_profile[64*cfg_zone +: 64];
      jitter_shift <= cfg_jitter_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Feedback station (E16)
  // --------------------------------------------------------------------------

  logic signed [4:0] step_size;
  logic signed [4:0] timing_step;
  logic signed [4:0] station_step;

  assign step_size = 5'sd1 <<< jitter_shift;

  // The timing error is +1 when b[2c-1] is set and err_0 is not negative, or
  // the reverse, and 0 when the two tentative bits agree.
  always_comb begin
    timing_step = '0;
    if (fb_valid && (fb_bit_prev != fb_bit_next)) begin
      if (fb_bit_prev ^ fb_err_neg[0]) begin
        timing_step = step_size;
      end else begin
        timing_step = -step_size;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_step <= '0;
    end else begin
      station_step <= timing_step;
    end
  end

  // --------------------------------------------------------------------------
  // Jitter estimate (E17)
  // --------------------------------------------------------------------------

  logic signed [9:0]  jitter;
  logic signed [10:0] jitter_sum;
  logic signed [9:0]  jitter_next;

  assign jitter_sum = 11'(jitter) + 11'(station_step);

  always_comb begin
    if (jitter_sum[10] == jitter_sum[9]) begin
      jitter_next = jitter_sum[9:0];
    end else if (jitter_sum[10]) begin
      jitter_next = -10'sd512;
    end else begin
      jitter_next = 10'sd511;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jitter <= '0;
    end else if (read_start) begin
      jitter <= '0;
    end else begin
      jitter <= jitter_next;
    end
  end

  // --------------------------------------------------------------------------
  // Phase index (E2)
  // --------------------------------------------------------------------------

  logic [3:0] segment;
  logic [3:0] curvature;

  assign segment   = in_tag[15] ? in_tag[13:10] : 4'd0;
  assign curvature = profile[4*segment +: 4];

  // Bits 9:6 of the estimate are (J >>> 6) mod 16.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_phase <= '0;
    end else begin
      coef_phase <= curvature + jitter[9:6];
    end
  end

endmodule
