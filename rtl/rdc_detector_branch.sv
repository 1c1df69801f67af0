// ============================================================================
// rdc_detector_branch.sv
// Noise-predictive branch metrics of the detector
// ============================================================================

module rdc_detector_branch (
  input  logic             clk,
  input  logic [255:0]     mean,
  input  logic [191:0]     pred,
  input  logic [7:0]       z0,
  input  logic [7:0]       z1,
  input  logic [3:0]       hist_bits,
  input  logic             sector_start,
  output logic [31:0][8:0] branch_metric,
  output logic [7:0]       below_mean0,
  output logic [7:0]       below_mean1
);

  // --------------------------------------------------------------------------
  // Bit metric table
  // --------------------------------------------------------------------------

  // Any residual outside -64..63 squares to at least 256 and clamps to 255.
  // Inside that range the table is indexed by the sign and the ones'
  // complement magnitude. The XOR in front of the table also keeps synthesis
  // from turning the table into a ROM that absorbs the residual register and
  // pulls the lookup into the stage before.
  function automatic logic [1023:0] metric_table();
    for (int index = 0; index < 128; index++) begin
      int magnitude;
      int square;
      magnitude = (index >= 64) ? (index - 64) + 1 : index;
      square    = (magnitude * magnitude) >> 4;
      metric_table[8*index +: 8] = (square > 255) ? 8'd255 : 8'(square);
    end
  endfunction

  localparam logic [1023:0] METRIC_TABLE = metric_table();

  function automatic logic [7:0] bit_metric(input logic [8:0] residual);
    logic [6:0] index;
    index = {residual[6], residual[5:0] ^ {6{residual[6]}}};
    if (residual[8:6] == 3'b000 || residual[8:6] == 3'b111) begin
      bit_metric = METRIC_TABLE[8*index +: 8];
    end else begin
      bit_metric = 8'd255;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Errors against the mean levels (E10)
  // --------------------------------------------------------------------------

  // Entry k of each group is the own-track part {b[i], b[i-1], b[i-2]} of the
  // pattern, with the neighbor bits of that sample already applied.
  logic [7:0][7:0] error0;
  logic [7:0][7:0] error1;
  logic [7:0][7:0] previous_error;
  logic [7:0][8:0] prediction0;
  logic [7:0][8:0] prediction1;

  for (genvar k = 0; k < 8; k++) begin : g_pattern
    logic [4:0] pattern0;
    logic [4:0] pattern1;
    logic [7:0] level0;
    logic [7:0] level1;
    logic [8:0] difference0;
    logic [8:0] difference1;

    assign pattern0    = {3'(k), hist_bits[0], hist_bits[2]};
    assign pattern1    = {3'(k), hist_bits[1], hist_bits[3]};
    assign level0      = mean[8*pattern0 +: 8];
    assign level1      = mean[8*pattern1 +: 8];
    assign difference0 = {z0[7], z0} - {level0[7], level0};
    assign difference1 = {z1[7], z1} - {level1[7], level1};

    always_ff @(posedge clk) begin
      error0[k]      <= saturate(difference0);
      error1[k]      <= saturate(difference1);
      below_mean0[k] <= difference0[8];
      below_mean1[k] <= difference1[8];
      prediction0[k] <= booth_digits(pred[6*pattern0 +: 6]);
      prediction1[k] <= booth_digits(pred[6*pattern1 +: 6]);
    end

    // The first bit of a sector predicts from a zero error.
    always_ff @(posedge clk) begin
      if (sector_start) begin
        previous_error[k] <= '0;
      end else begin
        previous_error[k] <= error1[k];
      end
    end
  end

  function automatic logic [7:0] saturate(input logic [8:0] value);
    if (value[8] != value[7]) begin
      saturate = {value[8], {7{~value[8]}}};
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // Radix-4 digits of PRED, each {flip, two, one}. flip is set for a digit
  // that is zero or positive, because the product is subtracted.
  function automatic logic [8:0] booth_digits(input logic [5:0] value);
    logic [6:0] extended;
    extended = {value, 1'b0};
    for (int i = 0; i < 3; i++) begin
      logic [2:0] group;
      group = extended[2*i +: 3];
      booth_digits[3*i]     = group[1] ^ group[0];
      booth_digits[3*i + 1] = (group[2] ^ group[1]) && !(group[1] ^ group[0]);
      booth_digits[3*i + 2] = !group[2];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Prediction residuals (E11)
  // --------------------------------------------------------------------------

  // Index j is {b[i], b[i-1], b[i-2], b[i-3]} for each bit i of the pair. The
  // residual is computed as (32e + 31 - PRED * e_prev) >>> 5, which equals
  // e - ((PRED * e_prev) >>> 5) and lets the three Booth terms and the error
  // share one carry-save tree.
  function automatic logic [8:0] residual(input logic [7:0] error,
                                          input logic [8:0] digits,
                                          input logic [7:0] previous);
    logic [13:0] sum;
    sum = {error[7], error, 5'b11111};
    for (int i = 0; i < 3; i++) begin
      logic [8:0]  multiple;
      logic [13:0] term;
      if (digits[3*i]) begin
        multiple = {previous[7], previous};
      end else if (digits[3*i + 1]) begin
        multiple = {previous, 1'b0};
      end else begin
        multiple = '0;
      end
      term = {{5{multiple[8]}}, multiple} ^ {14{digits[3*i + 2]}};
      sum  = sum + (term << (2 * i)) + (14'(digits[3*i + 2]) << (2 * i));
    end
    residual = sum[13:5];
  endfunction

  logic [15:0][8:0] residual0;
  logic [15:0][8:0] residual1;

  for (genvar j = 0; j < 16; j++) begin : g_residual
    always_ff @(posedge clk) begin
      residual0[j] <= residual(error0[j/2], prediction0[j/2], previous_error[j%8]);
      residual1[j] <= residual(error1[j/2], prediction1[j/2], error0[j%8]);
    end
  end

  // --------------------------------------------------------------------------
  // Branch metrics (E12)
  // --------------------------------------------------------------------------

  // Branch {s', q} holds {b[2n+1], b[2n], b[2n-1], b[2n-2], b[2n-3]}.
  logic [15:0][7:0] metric0;
  logic [15:0][7:0] metric1;

  for (genvar j = 0; j < 16; j++) begin : g_metric
    assign metric0[j] = bit_metric(residual0[j]);
    assign metric1[j] = bit_metric(residual1[j]);
  end

  for (genvar branch = 0; branch < 32; branch++) begin : g_branch
    always_ff @(posedge clk) begin
      branch_metric[branch] <= {1'b0, metric0[branch%16]} + {1'b0, metric1[branch/2]};
    end
  end

endmodule
