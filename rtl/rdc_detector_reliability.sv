// ============================================================================
// rdc_detector_reliability.sv
// Decisions, reliabilities and sector-end drain
// ============================================================================

module rdc_detector_reliability (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       best_state,
  input  logic [7:0][11:0] path_metric,
  input  logic [7:0][17:0] survivor,
  input  logic             step_decides,
  input  logic             step_first,
  input  logic             step_last,
  output logic             dec_valid,
  output logic             dec_sos,
  output logic [1:0]       dec_bits,
  output logic [7:0]       dec_rel
);

  // --------------------------------------------------------------------------
  // Drain register
  // --------------------------------------------------------------------------

  // The last step of a sector is frozen here, so the next sector can start in
  // the following cycle while its last eight pairs are still delivered.
  logic [3:0]       drain_count;
  logic             draining;
  logic [2:0]       drain_best;
  logic [7:0][11:0] drain_metric;
  logic [7:0][15:0] drain_path;

  assign draining = drain_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (step_last) begin
      drain_count <= 4'd8;
    end else if (draining) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_last) begin
      drain_best   <= best_state;
      drain_metric <= path_metric;
    end
  end

  for (genvar state = 0; state < 8; state++) begin : g_drain
    always_ff @(posedge clk) begin
      if (step_last) begin
        drain_path[state] <= survivor[state][15:0];
      end else if (draining) begin
        drain_path[state] <= {drain_path[state][13:0], 2'b00};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Best state capture (E22)
  // --------------------------------------------------------------------------

  // Bit 0 of each pair is the earlier bit, survivor index 17 or its drained
  // equivalent.
  logic             select_valid;
  logic             select_first;
  logic [2:0]       select_best;
  logic [7:0][11:0] select_metric;
  logic [7:0][1:0]  select_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
    end else begin
      select_valid <= draining || step_decides;
      select_first <= !draining && step_first;
    end
  end

  always_ff @(posedge clk) begin
    if (draining) begin
      select_best   <= drain_best;
      select_metric <= drain_metric;
    end else begin
      select_best   <= best_state;
      select_metric <= path_metric;
    end
  end

  for (genvar state = 0; state < 8; state++) begin : g_select
    always_ff @(posedge clk) begin
      if (draining) begin
        select_bits[state] <= {drain_path[state][14], drain_path[state][15]};
      end else begin
        select_bits[state] <= {survivor[state][16], survivor[state][17]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metric margins (E23)
  // --------------------------------------------------------------------------

  logic            margin_valid;
  logic            margin_first;
  logic [1:0]      margin_bits;
  logic [7:0][3:0] margin;
  logic [7:0][1:0] disagree;
  logic [1:0]      best_bits;
  logic [11:0]     best_metric;

  assign best_bits   = select_bits[select_best];
  assign best_metric = select_metric[select_best];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin_valid <= 1'b0;
      margin_first <= 1'b0;
    end else begin
      margin_valid <= select_valid;
      margin_first <= select_first;
    end
  end

  always_ff @(posedge clk) begin
    margin_bits <= best_bits;
  end

  for (genvar state = 0; state < 8; state++) begin : g_margin
    logic [11:0] difference;
    logic [8:0]  scaled;

    assign difference = select_metric[state] - best_metric;
    assign scaled     = 9'(difference >> 3);

    always_ff @(posedge clk) begin
      if (scaled > 9'd15) begin
        margin[state] <= 4'd15;
      end else begin
        margin[state] <= scaled[3:0];
      end
      disagree[state] <= select_bits[state] ^ best_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Reliability (E24)
  // --------------------------------------------------------------------------

  logic       reliable_valid;
  logic       reliable_first;
  logic [1:0] reliable_bits;
  logic [7:0] reliability;

  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    smaller = (b < a) ? b : a;
  endfunction

  // States that agree with the best survivor enter the minimum as 15.
  for (genvar k = 0; k < 2; k++) begin : g_bit
    logic [7:0][3:0] candidate;
    logic [3:0][3:0] first_level;
    logic [1:0][3:0] second_level;

    for (genvar state = 0; state < 8; state++) begin : g_candidate
      assign candidate[state] = disagree[state][k] ? margin[state] : 4'd15;
    end

    for (genvar i = 0; i < 4; i++) begin : g_first
      assign first_level[i] = smaller(candidate[2*i], candidate[2*i+1]);
    end

    for (genvar i = 0; i < 2; i++) begin : g_second
      assign second_level[i] = smaller(first_level[2*i], first_level[2*i+1]);
    end

    always_ff @(posedge clk) begin
      reliability[4*k +: 4] <= smaller(second_level[0], second_level[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reliable_valid <= 1'b0;
      reliable_first <= 1'b0;
    end else begin
      reliable_valid <= margin_valid;
      reliable_first <= margin_first;
    end
  end

  always_ff @(posedge clk) begin
    reliable_bits <= margin_bits;
  end

  // --------------------------------------------------------------------------
  // Output register (E25)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_sos   <= 1'b0;
      dec_bits  <= '0;
      dec_rel   <= '0;
    end else begin
      dec_valid <= reliable_valid;
      dec_sos   <= reliable_first;
      dec_bits  <= reliable_valid ? reliable_bits : 2'b00;
      dec_rel   <= reliable_valid ? reliability : 8'h00;
    end
  end

endmodule
