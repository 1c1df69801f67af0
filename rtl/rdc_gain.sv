// ============================================================================
// rdc_gain.sv
// Per-reader gain on the aligned samples
// ============================================================================

module rdc_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_start,
  input  logic [23:0] cfg_gain,
  input  logic [11:0] in_pair0,
  input  logic [11:0] in_pair1,
  input  logic [11:0] in_pair2,
  input  logic [18:0] in_tag,
  output logic [47:0] gained,
  output logic [18:0] out_tag
);

  logic [23:0] gain;
  logic [35:0] raw;
  logic [47:0] scaled;

  // ---------------------------------------------------------------------------
  // Configuration capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (read_start) begin
      gain <= cfg_gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Scale and saturate
  // ---------------------------------------------------------------------------

  assign raw = {in_pair2, in_pair1, in_pair0};

  for (genvar reader = 0; reader < 3; reader++) begin : g_reader
    for (genvar k = 0; k < 2; k++) begin : g_sample
      logic signed [5:0]  sample;
      logic signed [8:0]  factor;
      logic signed [14:0] product;
      logic signed [10:0] shifted;
      logic signed [7:0]  value;

      assign sample  = raw[12*reader+6*k +: 6];
      assign factor  = {1'b0, gain[8*reader +: 8]};
      assign product = sample * factor;
      assign shifted = 11'(product >>> 4);

      assign value = (shifted > 11'sd127)  ? 8'sd127 :
                     (shifted < -11'sd128) ? -8'sd128 :
                     shifted[7:0];

      assign scaled[16*reader+8*k +: 8] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    gained <= scaled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else begin
      out_tag <= in_tag;
    end
  end

endmodule
