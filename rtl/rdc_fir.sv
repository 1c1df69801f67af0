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

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LINE          = TAPS - OUTPUT;
  localparam int TAG_STAGES    = 7;
  localparam int PRODUCTS      = 3 * TAPS;
  localparam int WIDTH         = 24;
  localparam int PRODUCT_BITS  = 19;
  localparam int READER_BITS   = 22;
  localparam int PRODUCT_ROWS  = 8;
  localparam int READER_ROWS   = 2 * TAPS;
  localparam int TOTAL_ROWS    = 7;
  localparam int TREES         = PRODUCTS + 4;
  localparam int MAX_ROWS      = 16;

  // Every product is carried as a sum of non-negative rows plus the constant
  // -255 * 1024 + 128, so that carry-save rows need no sign extension. The
  // constants of all products are added once, as a row of the final tree.
  localparam int          PRODUCT_BIAS = -255 * 1024 + 128;
  localparam logic [23:0] TOTAL_BIAS   = 24'(PRODUCTS * PRODUCT_BIAS);

  function automatic int rows_after(int count, int levels);
    int rows;
    rows = count;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels_for(int count);
    int rows;
    int levels;
    rows   = count;
    levels = 0;
    while (rows > 2) begin
      rows   = 2 * (rows / 3) + rows % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  logic        [47:0]             station;
  logic signed [7:0]              sample_line   [3][LINE];
  logic signed [7:0]              window        [3][TAPS];
  logic signed [10:0]             base_scaled   [3][TAPS];
  logic signed [10:0]             offset        [3][TAPS];
  logic signed [10:0]             coefficient   [3][TAPS];
  logic        [WIDTH-1:0]        tree_input    [TREES][MAX_ROWS];
  logic        [WIDTH-1:0]        tree_sum      [TREES];
  logic        [WIDTH-1:0]        tree_carry    [TREES];
  logic        [PRODUCT_BITS-1:0] product_sum   [PRODUCTS];
  logic        [PRODUCT_BITS-1:0] product_carry [PRODUCTS];
  logic        [READER_BITS-1:0]  reader_sum    [3];
  logic        [READER_BITS-1:0]  reader_carry  [3];
  logic        [WIDTH-1:0]        total_sum;
  logic        [WIDTH-1:0]        total_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  // The bits below the scale only carry into it.
  logic        [WIDTH-1:0]        total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [18:0]             tag_line      [TAG_STAGES];

  // ---------------------------------------------------------------------------
  // Input station and sample line
  // ---------------------------------------------------------------------------

  // Both instances build the same line from the same samples, so synthesis
  // keeps one copy. The multiply stage is kept short to leave room for the
  // wire from that copy to the far instance.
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
  // Tree inputs
  // ---------------------------------------------------------------------------

  // Partial products of sample bit i carry the coefficient with its top bit
  // inverted, which adds 1024 to each row. Sample bit 7 has negative weight,
  // so its row is complemented and the missing 1 goes into the bias.
  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      for (int k = 0; k < MAX_ROWS; k++) begin
        tree_input[t][k] = '0;
      end
    end

    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < TAPS; j++) begin
        for (int i = 0; i < 7; i++) begin
          if (window[r][j][i]) begin
            tree_input[TAPS*r+j][i] = WIDTH'({~coefficient[r][j][10], coefficient[r][j][9:0]}) << i;
          end else begin
            tree_input[TAPS*r+j][i] = WIDTH'(11'h400) << i;
          end
        end
        if (window[r][j][7]) begin
          tree_input[TAPS*r+j][7] = WIDTH'({coefficient[r][j][10], ~coefficient[r][j][9:0]}) << 7;
        end else begin
          tree_input[TAPS*r+j][7] = WIDTH'(11'h3ff) << 7;
        end
      end
    end

    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < TAPS; j++) begin
        tree_input[PRODUCTS+r][2*j]   = WIDTH'(product_sum[TAPS*r+j]);
        tree_input[PRODUCTS+r][2*j+1] = WIDTH'(product_carry[TAPS*r+j]);
      end
    end

    for (int r = 0; r < 3; r++) begin
      tree_input[PRODUCTS+3][2*r]   = WIDTH'(reader_sum[r]);
      tree_input[PRODUCTS+3][2*r+1] = WIDTH'(reader_carry[r]);
    end
    tree_input[PRODUCTS+3][6] = TOTAL_BIAS;
  end

  // ---------------------------------------------------------------------------
  // Carry-save trees
  // ---------------------------------------------------------------------------

  // Trees 0 to PRODUCTS - 1 reduce one product each, the next three one
  // reader each, and the last one the three readers and the bias.
  for (genvar t = 0; t < TREES; t++) begin : g_tree
    localparam int COUNT  = (t < PRODUCTS)     ? PRODUCT_ROWS :
                            (t < PRODUCTS + 3) ? READER_ROWS  :
                                                 TOTAL_ROWS;
    localparam int LEVELS = levels_for(COUNT);

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(COUNT, level);

      logic [WIDTH-1:0] rows [ROWS];

      if (level == 0) begin : g_load
        for (genvar k = 0; k < ROWS; k++) begin : g_row
          assign rows[k] = tree_input[t][k];
        end
      end else begin : g_reduce
        localparam int ABOVE  = rows_after(COUNT, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          logic [WIDTH-2:0] majority;

          assign a        = g_level[level-1].rows[3*g];
          assign b        = g_level[level-1].rows[3*g+1];
          assign c        = g_level[level-1].rows[3*g+2];
          assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) |
                            (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                            (b[WIDTH-2:0] & c[WIDTH-2:0]);

          assign rows[2*g]   = a ^ b ^ c;
          assign rows[2*g+1] = {majority, 1'b0};
        end

        for (genvar k = 0; k < ABOVE % 3; k++) begin : g_pass
          assign rows[2*GROUPS+k] = g_level[level-1].rows[3*GROUPS+k];
        end
      end
    end

    assign tree_sum[t]   = g_level[LEVELS].rows[0];
    assign tree_carry[t] = g_level[LEVELS].rows[1];
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // The rows of one product add up to less than 2**19 and those of one reader
  // to less than 2**22, so the carry-save pairs lose nothing when cut there.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      product_sum[p]   <= tree_sum[p][PRODUCT_BITS-1:0];
      product_carry[p] <= tree_carry[p][PRODUCT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      reader_sum[r]   <= tree_sum[PRODUCTS+r][READER_BITS-1:0];
      reader_carry[r] <= tree_carry[PRODUCTS+r][READER_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    total_sum   <= tree_sum[PRODUCTS+3];
    total_carry <= tree_carry[PRODUCTS+3];
  end

  // ---------------------------------------------------------------------------
  // Final add, scale, saturate
  // ---------------------------------------------------------------------------

  assign total = total_sum + total_carry;

  always_ff @(posedge clk) begin
    if (total[23:14] == {10{total[23]}}) begin
      z <= total[14:7];
    end else if (total[23]) begin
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
