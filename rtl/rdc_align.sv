// ============================================================================
// rdc_align.sv
// Leading reader delay, flop line or 1R1W buffer
// ============================================================================

module rdc_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_start,
  input  logic [10:0] cfg_delay,
  input  logic        in_valid,
  input  logic [11:0] in_pair,
  output logic [11:0] out_pair
);

  localparam int LINE_PAIRS = 16;
  localparam int WORD_PAIRS = 5;

  logic        delay_odd;
  logic        delay_long;
  logic [15:0] line_select;
  logic [11:0] line [LINE_PAIRS];
  logic [11:0] line_tap [LINE_PAIRS + 1];
  logic [11:0] short_current;
  logic [5:0]  short_previous;

  logic [59:0] write_word;
  logic [2:0]  write_slot;
  logic        write_enable;
  logic [6:0]  write_address;

  logic [9:0]  lead_count;
  logic        stream_active;
  logic [2:0]  read_slot;
  logic [59:0] low_word;
  logic        read_enable;
  logic [6:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] buffer_pair [2 * WORD_PAIRS];
  logic [11:0] long_current;
  logic [5:0]  long_previous;

  logic [11:0] current;
  logic [5:0]  previous;

  // ---------------------------------------------------------------------------
  // Delay capture
  // ---------------------------------------------------------------------------

  // A delay of 2h or 2h + 1 samples needs pairs c - h and c - h - 1. Delays
  // from 32 samples (h = 16) go through the buffer, whose stream starts
  // h - 4 pairs into the read with one all-zero word ahead of word 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_odd <= 1'b0;
      delay_long <= 1'b0;
      line_select <= 16'd1;
      lead_count <= '0;
    end else if (read_start) begin
      delay_odd <= cfg_delay[0];
      delay_long <= (cfg_delay[10:5] != '0);
      line_select <= 16'd1 << cfg_delay[4:1];
      lead_count <= cfg_delay[10:1] - 10'd4;
    end else if (in_valid & delay_long & ~stream_active) begin
      lead_count <= lead_count - 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flop delay line (0 to 31 samples)
  // ---------------------------------------------------------------------------

  // Cleared at read start like the buffer stream, so every position before
  // the first sample of the read aligns to zero on both paths.
  always_ff @(posedge clk) begin
    if (!rst_n | read_start) begin
      for (int i = 0; i < LINE_PAIRS; i++) begin
        line[i] <= '0;
      end
    end else if (in_valid & ~delay_long) begin
      line[0] <= in_pair;
      for (int i = 1; i < LINE_PAIRS; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  assign line_tap[0] = in_pair;
  for (genvar i = 0; i < LINE_PAIRS; i++) begin : g_line_tap
    assign line_tap[i+1] = line[i];
  end

  always_comb begin
    short_current = '0;
    short_previous = '0;
    for (int i = 0; i < LINE_PAIRS; i++) begin
      short_current |= line_tap[i] & {12{line_select[i]}};
      short_previous |= line_tap[i+1][11:6] & {6{line_select[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write, five pairs a word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_slot <= '0;
    end else if (read_start) begin
      write_slot <= '0;
    end else if (in_valid & delay_long) begin
      for (int k = 0; k < WORD_PAIRS; k++) begin
        if (write_slot == 3'(k)) begin
          write_word[12*k +: 12] <= in_pair;
        end
      end
      write_slot <= (write_slot == 3'(WORD_PAIRS - 1)) ? '0 : write_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= in_valid & delay_long & (write_slot == 3'(WORD_PAIRS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (read_start) begin
      write_address <= '0;
    end else if (write_enable) begin
      write_address <= write_address + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer read stream
  // ---------------------------------------------------------------------------

  // The low word holds the pairs in use and the wrapper output the next
  // word. A new word is read as the stream enters the low word, at least
  // four pairs before the wrapper output is first needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      read_slot <= '0;
      low_word <= '0;
      read_enable <= 1'b0;
    end else if (read_start) begin
      stream_active <= 1'b0;
      read_slot <= '0;
      low_word <= '0;
      read_enable <= 1'b0;
    end else if (in_valid & delay_long & ~stream_active) begin
      stream_active <= (lead_count == 10'd1);
      read_enable <= (lead_count == 10'd1);
    end else if (in_valid & delay_long & (read_slot == 3'(WORD_PAIRS - 1))) begin
      read_slot <= '0;
      low_word <= read_data[59:0];
      read_enable <= 1'b1;
    end else if (in_valid & delay_long) begin
      read_slot <= read_slot + 3'd1;
      read_enable <= 1'b0;
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (read_start) begin
      read_address <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 7'd1;
    end
  end

  rdc_sram_128x64 u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({4'd0, write_word}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  for (genvar k = 0; k < WORD_PAIRS; k++) begin : g_buffer_pair
    assign buffer_pair[k] = low_word[12*k +: 12];
    assign buffer_pair[k + WORD_PAIRS] = read_data[12*k +: 12];
  end

  always_comb begin
    long_current = '0;
    long_previous = '0;
    for (int k = 0; k < WORD_PAIRS; k++) begin
      if (read_slot == 3'(k)) begin
        long_current = buffer_pair[k+1];
        long_previous = buffer_pair[k][11:6];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register (E1)
  // ---------------------------------------------------------------------------

  assign current  = delay_long ? long_current : short_current;
  assign previous = delay_long ? long_previous : short_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pair <= '0;
    end else if (in_valid) begin
      out_pair <= delay_odd ? {current[5:0], previous} : current;
    end
  end

endmodule
