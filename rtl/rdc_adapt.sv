// ============================================================================
// rdc_adapt.sv
// Sign-sign LMS update of the equalizer offsets
// ============================================================================

module rdc_adapt #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 clk_adapt,
  input  logic                 rst_n,
  input  logic                 read_start,
  input  logic [1:0]           cfg_adapt_step,
  input  logic [5:0]           sample_signs,
  input  logic                 fb_valid,
  input  logic                 fb_adapt,
  input  logic [1:0]           fb_err_neg,
  output logic [3*TAPS*10-1:0] offsets0,
  output logic [3*TAPS*10-1:0] offsets1,
  output logic                 adapt_clock_enable
);

  localparam int SIGN_DELAY    = 10;
  localparam int FRACTION_BITS = 4;
  localparam int OFFSET_WIDTH  = 10 + FRACTION_BITS;

  logic [1:0]                     step;
  logic [1:0]                     step_next;
  logic signed [4:0]              step_size;
  logic signed [4:0]              step_active;
  logic [5:0]                     sign_pair   [SIGN_DELAY];
  logic                           sign_line   [3][TAPS];
  logic                           update_due;
  logic signed [4:0]              increment   [2][3][TAPS];
  logic signed [OFFSET_WIDTH-1:0] offset      [2][3][TAPS];
  logic signed [OFFSET_WIDTH-1:0] offset_next [2][3][TAPS];

  // ---------------------------------------------------------------------------
  // Configuration capture
  // ---------------------------------------------------------------------------

  assign step_next = read_start ? cfg_adapt_step : step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  // The increment is formed a cycle ahead of the update, so it takes the step
  // that the update would see.
  assign step_size = 5'sd1 <<< step_next;

  // ---------------------------------------------------------------------------
  // Sample signs
  // ---------------------------------------------------------------------------

  // The signs leave the FIR station at E3 and meet the error signs of their
  // pair at E15. At that edge the last delay stage holds pair c + 2 and the
  // line the positions before it, as the FIR window did at E5.
  always_ff @(posedge clk) begin
    sign_pair[0] <= sample_signs;
    for (int i = 1; i < SIGN_DELAY; i++) begin
      sign_pair[i] <= sign_pair[i-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      sign_line[r][0] <= sign_pair[SIGN_DELAY-1][2*r+1];
      sign_line[r][1] <= sign_pair[SIGN_DELAY-1][2*r];
      for (int i = 2; i < TAPS; i++) begin
        sign_line[r][i] <= sign_line[r][i-2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Increment per tap
  // ---------------------------------------------------------------------------

  // The datapath clock stops only once the pipeline is empty, so update_due
  // is low whenever clk_adapt could run without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_due <= 1'b0;
    end else begin
      update_due <= fb_valid & fb_adapt;
    end
  end

  assign adapt_clock_enable = update_due;

  // The increment is zero unless an update is due, so the offsets need no
  // load enable and E17 holds only the saturating add.
  assign step_active = (rst_n & fb_valid & fb_adapt) ? step_size : 5'sd0;

  for (genvar o = 0; o < 2; o++) begin : g_output
    for (genvar r = 0; r < 3; r++) begin : g_reader
      for (genvar j = 0; j < TAPS; j++) begin : g_tap
        logic sample_neg;

        if (j < o) begin : g_station
          assign sample_neg = sign_pair[SIGN_DELAY-1][2*r];
        end else begin : g_line
          assign sample_neg = sign_line[r][j-o];
        end

        always_ff @(posedge clk) begin
          if (sample_neg == fb_err_neg[o]) begin
            increment[o][r][j] <= -step_active;
          end else begin
            increment[o][r][j] <= step_active;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset update
  // ---------------------------------------------------------------------------

  // Each offset holds FRACTION_BITS below the 10-bit F that the FIR adds, and
  // the increment counts in those fractions. Whole-LSB steps made the loop,
  // with its 13-pair delay, overshoot and lose lock at ADAPT_STEP 2 and 3.
  for (genvar o = 0; o < 2; o++) begin : g_update_output
    for (genvar r = 0; r < 3; r++) begin : g_update_reader
      for (genvar j = 0; j < TAPS; j++) begin : g_update_tap
        logic signed [OFFSET_WIDTH:0] sum;
        logic                         overflow;

        assign sum = (OFFSET_WIDTH+1)'(offset[o][r][j]) + (OFFSET_WIDTH+1)'(increment[o][r][j]);

        assign overflow = sum[OFFSET_WIDTH] ^ sum[OFFSET_WIDTH-1];

        assign offset_next[o][r][j] = overflow ? {sum[OFFSET_WIDTH], {(OFFSET_WIDTH-1){~sum[OFFSET_WIDTH]}}} :
                                      sum[OFFSET_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk_adapt) begin
    if (!rst_n) begin
      for (int o = 0; o < 2; o++) begin
        for (int r = 0; r < 3; r++) begin
          for (int j = 0; j < TAPS; j++) begin
            offset[o][r][j] <= '0;
          end
        end
      end
    end else begin
      for (int o = 0; o < 2; o++) begin
        for (int r = 0; r < 3; r++) begin
          for (int j = 0; j < TAPS; j++) begin
            offset[o][r][j] <= offset_next[o][r][j];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset buses
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 3; r++) begin : g_reader
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      assign offsets0[10*(TAPS*r+j) +: 10] = offset[0][r][j][OFFSET_WIDTH-1 -: 10];
      assign offsets1[10*(TAPS*r+j) +: 10] = offset[1][r][j][OFFSET_WIDTH-1 -: 10];
    end
  end

endmodule
