// ============================================================================
// rdc_sample_in.sv
// Sample port register, read control and sector framing
// ============================================================================

module rdc_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_sync_n,
  input  logic        smp_valid,
  input  logic        smp_sos,
  input  logic [35:0] smp_data,
  input  logic        cfg_enable,
  input  logic        cfg_adapt_enable,
  output logic        read_start,
  output logic        read_active,
  output logic        read_in_progress,
  output logic        reg_reset_seen_n,
  output logic        pair_valid,
  output logic [35:0] pair_data,
  output logic [18:0] pair_tag,
  output logic [11:0] trailing_pair,
  output logic [18:0] trailing_tag,
  output logic        status_sos_error
);

  localparam int WARMUP_PAIRS  = 602;
  localparam int SECTOR_PAIRS  = 18432;
  localparam int DRAIN_CYCLES  = 40;

  localparam logic [9:0]  WARMUP_LAST   = 10'(WARMUP_PAIRS - 1);
  localparam logic [14:0] POSITION_LAST = 15'(SECTOR_PAIRS - 1);
  localparam logic [5:0]  DRAIN_LAST    = 6'(DRAIN_CYCLES - 1);

  logic        enable_seen_low;
  logic        stopping;
  logic        draining;
  logic [5:0]  drain_count;
  logic [9:0]  warmup_count;
  logic        warmup_done;
  logic        sector_open;
  logic [14:0] sector_position;
  logic        sector_adapt;

  logic        start;
  logic        stop_request;
  logic        ending;
  logic        read_end;
  logic        capture;
  logic        sos_seen;
  logic        sos_accept;
  logic        sos_ignored;
  logic        position_last;
  logic        sector_open_next;
  logic [18:0] tag_next;

  // ---------------------------------------------------------------------------
  // Register domain reset seen by the core
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_reset_seen_n <= 1'b0;
    end else begin
      reg_reset_seen_n <= reg_rst_sync_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Read start and end
  // ---------------------------------------------------------------------------

  assign start        = ~read_active & cfg_enable & enable_seen_low & reg_reset_seen_n;
  assign stop_request = ~cfg_enable | ~reg_reset_seen_n;
  assign ending       = stopping | stop_request;
  assign read_end     = read_active & ~draining & ending & ~sector_open_next;

  // ENABLE must be seen low after the previous read has started, so a core
  // reset never starts a read on a level left high. A low level counts at
  // any point of the read, drain included, because a read ends only after
  // one, and software may set ENABLE again before the read has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen_low <= 1'b0;
    end else if (start) begin
      enable_seen_low <= 1'b0;
    end else if (~cfg_enable) begin
      enable_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
    end else begin
      read_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopping <= 1'b0;
    end else if (~read_active) begin
      stopping <= 1'b0;
    end else if (stop_request) begin
      stopping <= 1'b1;
    end
  end

  // The read stays active for DRAIN_CYCLES after its last sector pair, so
  // the gated datapath clock runs until that pair's decision has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      draining <= 1'b0;
      drain_count <= '0;
    end else if (draining) begin
      if (drain_count == '0) begin
        read_active <= 1'b0;
        draining <= 1'b0;
      end else begin
        drain_count <= drain_count - 6'd1;
      end
    end else if (read_end) begin
      draining <= 1'b1;
      drain_count <= DRAIN_LAST;
    end
  end

  assign read_in_progress = read_active & ~draining;

  // ---------------------------------------------------------------------------
  // Warm-up count
  // ---------------------------------------------------------------------------

  assign capture = smp_valid & read_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup_count <= '0;
      warmup_done <= 1'b0;
    end else if (start) begin
      warmup_count <= '0;
      warmup_done <= 1'b0;
    end else if (capture & ~warmup_done) begin
      warmup_count <= warmup_count + 10'd1;
      warmup_done <= (warmup_count == WARMUP_LAST);
    end
  end

  // ---------------------------------------------------------------------------
  // Sector acceptance
  // ---------------------------------------------------------------------------

  assign sos_seen      = capture & smp_sos;
  assign sos_accept    = sos_seen & warmup_done & ~sector_open & ~ending & ~draining;
  assign sos_ignored   = sos_seen & ~draining & (sector_open | ~warmup_done);
  assign position_last = (sector_position == POSITION_LAST);

  always_comb begin
    sector_open_next = sector_open;
    if (sos_accept) begin
      sector_open_next = 1'b1;
    end else if (capture & sector_open & position_last) begin
      sector_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_open <= 1'b0;
      sector_position <= '0;
      sector_adapt <= 1'b0;
    end else if (start) begin
      sector_open <= 1'b0;
      sector_position <= '0;
      sector_adapt <= 1'b0;
    end else if (sos_accept) begin
      sector_open <= 1'b1;
      sector_position <= 15'd1;
      sector_adapt <= cfg_adapt_enable;
    end else if (capture & sector_open) begin
      sector_open <= ~position_last;
      sector_position <= position_last ? '0 : sector_position + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sos_error <= 1'b0;
    end else if (start) begin
      status_sos_error <= 1'b0;
    end else if (sos_ignored) begin
      status_sos_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag of the captured pair
  // ---------------------------------------------------------------------------

  always_comb begin
    tag_next = '0;
    if (sos_accept) begin
      tag_next = {cfg_adapt_enable, 1'b0, 1'b1, 1'b1, 15'd0};
    end else if (capture & sector_open) begin
      tag_next = {sector_adapt, position_last, 1'b0, 1'b1, sector_position};
    end
  end

  // ---------------------------------------------------------------------------
  // Port register (E0)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_tag <= '0;
    end else begin
      pair_valid <= capture;
      pair_tag <= tag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_data <= '0;
    end else if (capture) begin
      pair_data <= smp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Trailing reader (E1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailing_pair <= '0;
      trailing_tag <= '0;
    end else begin
      trailing_pair <= pair_data[35:24];
      trailing_tag <= pair_tag;
    end
  end

endmodule
