// ============================================================================
// rdc_fir.sv
// One equalizer output, three readers by TAPS taps
// ============================================================================

module rdc_fir #(
  parameter int OUTPUT = 0,
  parameter int TAPS   = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [47:0]            gained,
  input  logic [18:0]            in_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  // Taps above TAPS - 1 are not used when TAPS is below 8.
  input  logic [191:0]           base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3*TAPS*10-1:0]   offsets,
  output logic [7:0]             z,
  output logic [18:0]            out_tag,
  output logic [5:0]             signs
);

  localparam int LINE       = TAPS - OUTPUT;
  localparam int TAG_STAGES = 7;

  logic        [47:0] station;
  logic signed [7:0]  sample_line [3][LINE];
  logic signed [7:0]  window      [3][TAPS];
  logic signed [10:0] base_scaled [3][TAPS];
  logic signed [10:0] offset      [3][TAPS];
  logic signed [10:0] coefficient [3][TAPS];
  logic signed [18:0] product     [3][TAPS];
  logic signed [20:0] group_sum   [3][2];
  logic signed [20:0] partial     [3][2];
  logic signed [21:0] reader_sum  [3];
  logic signed [23:0] total;
  logic signed [16:0] shifted;
  logic        [18:0] tag_line    [TAG_STAGES];

  // ---------------------------------------------------------------------------
  // Input station and sample line
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    station <= gained;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      sample_line[r][0] <= station[16*r+8 +: 8];
      sample_line[r][1] <= station[16*r +: 8];
      for (int i = 2; i < LINE; i++) begin
        sample_line[r][i] <= sample_line[r][i-2];
      end
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_sign
    assign signs[2*r]   = station[16*r+7];
    assign signs[2*r+1] = station[16*r+15];
  end

  // While pair c is multiplied the station already holds pair c + 2, so tap 0
  // of output 1 takes its sample from the station and not from the line.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (j < OUTPUT) begin
          window[r][j] = station[16*r +: 8];
        end else begin
          window[r][j] = sample_line[r][j-OUTPUT];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient register
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 3; r++) begin : g_reader
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      assign base_scaled[r][j] = {base[64*r+8*j+7], base[64*r+8*j +: 8], 2'b00};
      assign offset[r][j]      = {offsets[10*(TAPS*r+j)+9], offsets[10*(TAPS*r+j) +: 10]};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < TAPS; j++) begin
        coefficient[r][j] <= base_scaled[r][j] + offset[r][j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < TAPS; j++) begin
        product[r][j] <= coefficient[r][j] * window[r][j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree
  // ---------------------------------------------------------------------------

  // Taps 0 to 3 form the first group of a reader and the rest the second.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      group_sum[r][0] = '0;
      group_sum[r][1] = '0;
      for (int j = 0; j < TAPS; j++) begin
        group_sum[r][j/4] = group_sum[r][j/4] + 21'(product[r][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      partial[r][0] <= group_sum[r][0];
      partial[r][1] <= group_sum[r][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      reader_sum[r] <= 22'(partial[r][0]) + 22'(partial[r][1]);
    end
  end

  assign total   = 24'(reader_sum[0]) + 24'(reader_sum[1]) + 24'(reader_sum[2]);
  assign shifted = 17'(total >>> 7);

  // ---------------------------------------------------------------------------
  // Scale, saturate and output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (shifted[16:7] == {10{shifted[16]}}) begin
      z <= shifted[7:0];
    end else if (shifted[16]) begin
      z <= 8'h80;
    end else begin
      z <= 8'h7f;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_line[i] <= '0;
      end
    end else begin
      tag_line[0] <= in_tag;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_line[i] <= tag_line[i-1];
      end
    end
  end

  assign out_tag = tag_line[TAG_STAGES-1];

endmodule
