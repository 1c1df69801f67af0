// ============================================================================
// rdc_history.sv
// Neighbor-track history, two slots of five macros
// ============================================================================

module rdc_history (
  input  logic        clk_datapath,
  input  logic        clk_hist,
  input  logic        rst_n,
  input  logic        read_start,
  input  logic        read_active,
  input  logic        hist_valid,
  input  logic        hist_first,
  input  logic [63:0] hist_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] pair_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hist_ready,
  output logic [3:0]  hist_bits,
  output logic        hist_clock_enable,
  output logic        status_hist_late,
  output logic        status_hist_error
);

  localparam int SLOTS        = 2;
  localparam int MACROS       = 5;
  localparam int LOAD_STAGE   = 7;
  localparam int SELECT_STAGE = 8;

  // Last fill word, row 127 of macro 4
  localparam logic [10:0] FILL_LAST  = 11'd1151;
  localparam logic [9:0]  LOWER_BASE = 10'd576;

  logic        ready_state;
  logic        fill_active;
  logic        fill_slot;
  logic        next_fill_slot;
  logic [10:0] fill_word;
  logic [1:0]  fill_started;
  logic [1:0]  fill_done;
  logic        sector_slot;
  logic        serve_slot;
  logic        serve_history;

  logic        accept;
  logic        fill_begin;
  logic        fill_restart;
  logic        fill_continue;
  logic        word_dropped;
  logic        fill_complete;
  logic        accept_slot;
  logic [10:0] accept_word;
  logic        sector_begin;
  logic        sector_end;

  logic        fill_active_next;
  logic        fill_slot_next;
  logic        next_fill_slot_next;
  logic [1:0]  fill_started_next;
  logic [1:0]  fill_done_next;

  logic        write_request;
  logic        write_slot;
  logic [2:0]  write_macro;
  logic [7:0]  write_row;
  logic [63:0] write_data;

  logic        stage_emit     [1:SELECT_STAGE];
  logic [4:0]  stage_bit      [1:SELECT_STAGE];
  logic [9:0]  stage_word;
  logic        stage_slot;
  logic        emit_next;

  logic        read_request;
  logic        read_slot;
  logic [2:0]  upper_macro;
  logic [7:0]  upper_row;
  logic [2:0]  lower_macro;
  logic [7:0]  lower_row;
  logic [10:0] lower_word;

  logic        macro_enable  [SLOTS][MACROS];
  logic        macro_write   [SLOTS][MACROS];
  logic [7:0]  macro_address [SLOTS][MACROS];
  logic [63:0] macro_data    [SLOTS][MACROS];
  logic [63:0] upper_selected;
  logic [63:0] lower_selected;
  logic [63:0] upper_current;
  logic [63:0] lower_current;

  // ---------------------------------------------------------------------------
  // Ready and clock enable
  // ---------------------------------------------------------------------------

  // ready_state is left from the previous read while the datapath clock is
  // off, so the port is masked in the read_start cycle until it is cleared.
  // The synchronized reset asserts at once, so rst_n also masks the port and
  // no word is taken on the edge that enters reset.
  assign hist_ready        = ready_state & read_active & ~read_start & rst_n;
  assign hist_clock_enable = hist_ready | write_request;

  // ---------------------------------------------------------------------------
  // Accepted words
  // ---------------------------------------------------------------------------

  assign accept        = hist_valid & hist_ready;
  assign fill_begin    = accept & hist_first & ~fill_active;
  assign fill_restart  = accept & hist_first & fill_active;
  assign fill_continue = accept & ~hist_first & fill_active;
  assign word_dropped  = accept & ~hist_first & ~fill_active;
  assign fill_complete = fill_continue & (fill_word == FILL_LAST);
  assign accept_slot   = fill_active ? fill_slot : next_fill_slot;
  assign accept_word   = hist_first ? '0 : fill_word;

  // ---------------------------------------------------------------------------
  // Sector events (E0 tag)
  // ---------------------------------------------------------------------------

  assign sector_begin = pair_tag[16];
  assign sector_end   = pair_tag[17];

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // Words are applied before the slot release of the same edge. A release
  // aborts a fill still going into the slot, and skips the fill of its
  // sector if that fill never started, so fill f keeps serving sector f.
  always_comb begin
    fill_active_next = fill_active;
    fill_slot_next = fill_slot;
    next_fill_slot_next = next_fill_slot;
    fill_started_next = fill_started;
    fill_done_next = fill_done;

    if (fill_begin) begin
      fill_active_next = 1'b1;
      fill_slot_next = next_fill_slot;
      next_fill_slot_next = ~next_fill_slot;
      fill_started_next[next_fill_slot] = 1'b1;
    end

    if (fill_complete) begin
      fill_active_next = 1'b0;
      fill_done_next[fill_slot] = 1'b1;
    end

    if (sector_end) begin
      if (~fill_started_next[serve_slot]) begin
        next_fill_slot_next = ~next_fill_slot_next;
      end
      if (fill_active_next & (fill_slot_next == serve_slot)) begin
        fill_active_next = 1'b0;
      end
      fill_started_next[serve_slot] = 1'b0;
      fill_done_next[serve_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_slot <= 1'b0;
      next_fill_slot <= 1'b0;
      fill_started <= '0;
      fill_done <= '0;
      ready_state <= 1'b0;
    end else if (read_start) begin
      fill_active <= 1'b0;
      fill_slot <= 1'b0;
      next_fill_slot <= 1'b0;
      fill_started <= '0;
      fill_done <= '0;
      ready_state <= 1'b1;
    end else begin
      fill_active <= fill_active_next;
      fill_slot <= fill_slot_next;
      next_fill_slot <= next_fill_slot_next;
      fill_started <= fill_started_next;
      fill_done <= fill_done_next;
      ready_state <= fill_active_next | ~fill_started_next[next_fill_slot_next];
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      fill_word <= '0;
    end else if (read_start) begin
      fill_word <= '0;
    end else if (fill_begin | fill_restart) begin
      fill_word <= 11'd1;
    end else if (fill_continue) begin
      fill_word <= fill_word + 11'd1;
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      sector_slot <= 1'b0;
      serve_slot <= 1'b0;
      serve_history <= 1'b0;
    end else if (read_start) begin
      sector_slot <= 1'b0;
      serve_slot <= 1'b0;
      serve_history <= 1'b0;
    end else if (sector_begin) begin
      sector_slot <= ~sector_slot;
      serve_slot <= sector_slot;
      serve_history <= fill_done[sector_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      status_hist_late <= 1'b0;
      status_hist_error <= 1'b0;
    end else if (read_start) begin
      status_hist_late <= 1'b0;
      status_hist_error <= 1'b0;
    end else begin
      if (sector_begin & ~fill_done[sector_slot]) begin
        status_hist_late <= 1'b1;
      end
      if (fill_restart | word_dropped) begin
        status_hist_error <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_hist) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= fill_begin | fill_restart | fill_continue;
    end
  end

  always_ff @(posedge clk_hist) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      write_macro <= '0;
      write_row <= '0;
      write_data <= '0;
    end else if (accept) begin
      write_slot <= accept_slot;
      write_macro <= accept_word[10:8];
      write_row <= accept_word[7:0];
      write_data <= hist_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline, stage 1 (E1)
  // ---------------------------------------------------------------------------

  assign emit_next = pair_tag[15] & (sector_begin ? fill_done[sector_slot] : serve_history);

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      stage_emit[1] <= 1'b0;
      stage_bit[1] <= '0;
      stage_word <= '0;
      stage_slot <= 1'b0;
    end else begin
      stage_emit[1] <= emit_next;
      stage_bit[1] <= pair_tag[4:0];
      stage_word <= pair_tag[14:5];
      stage_slot <= sector_begin ? sector_slot : serve_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro read request (E2)
  // ---------------------------------------------------------------------------

  // Upper track word w is slot word w and lower track word w is slot word
  // 576 + w, which never falls in the same macro as w.
  assign lower_word = 11'(stage_word) + 11'(LOWER_BASE);

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= stage_emit[1] & (stage_bit[1] == '0);
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      upper_macro <= '0;
      upper_row <= '0;
      lower_macro <= '0;
      lower_row <= '0;
    end else if (stage_emit[1] & (stage_bit[1] == '0)) begin
      read_slot <= stage_slot;
      upper_macro <= {1'b0, stage_word[9:8]};
      upper_row <= stage_word[7:0];
      lower_macro <= lower_word[10:8];
      lower_row <= lower_word[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // History macros
  // ---------------------------------------------------------------------------

  // A slot is either filled or read, so a write and a read never meet on
  // one macro and the write takes the address without arbitration.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int m = 0; m < MACROS; m++) begin
        logic write_hit;
        logic upper_hit;
        logic lower_hit;

        write_hit = write_request & (write_slot == 1'(s)) & (write_macro == 3'(m));
        upper_hit = read_request & (read_slot == 1'(s)) & (upper_macro == 3'(m));
        lower_hit = read_request & (read_slot == 1'(s)) & (lower_macro == 3'(m));

        macro_enable[s][m] = write_hit | upper_hit | lower_hit;
        macro_write[s][m] = write_hit;
        if (write_hit) begin
          macro_address[s][m] = write_row;
        end else if (upper_hit) begin
          macro_address[s][m] = upper_row;
        end else begin
          macro_address[s][m] = lower_row;
        end
      end
    end
  end

  rdc_sram_256x64 u_slot0_macro0 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (write_data),
    .read_data    (macro_data[0][0])
  );

  rdc_sram_256x64 u_slot0_macro1 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (write_data),
    .read_data    (macro_data[0][1])
  );

  rdc_sram_256x64 u_slot0_macro2 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[0][2]),
    .write_enable (macro_write[0][2]),
    .address      (macro_address[0][2]),
    .write_data   (write_data),
    .read_data    (macro_data[0][2])
  );

  rdc_sram_256x64 u_slot0_macro3 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[0][3]),
    .write_enable (macro_write[0][3]),
    .address      (macro_address[0][3]),
    .write_data   (write_data),
    .read_data    (macro_data[0][3])
  );

  rdc_sram_256x64 u_slot0_macro4 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[0][4]),
    .write_enable (macro_write[0][4]),
    .address      (macro_address[0][4]),
    .write_data   (write_data),
    .read_data    (macro_data[0][4])
  );

  rdc_sram_256x64 u_slot1_macro0 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (write_data),
    .read_data    (macro_data[1][0])
  );

  rdc_sram_256x64 u_slot1_macro1 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (write_data),
    .read_data    (macro_data[1][1])
  );

  rdc_sram_256x64 u_slot1_macro2 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[1][2]),
    .write_enable (macro_write[1][2]),
    .address      (macro_address[1][2]),
    .write_data   (write_data),
    .read_data    (macro_data[1][2])
  );

  rdc_sram_256x64 u_slot1_macro3 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[1][3]),
    .write_enable (macro_write[1][3]),
    .address      (macro_address[1][3]),
    .write_data   (write_data),
    .read_data    (macro_data[1][3])
  );

  rdc_sram_256x64 u_slot1_macro4 (
    .clk          (clk_datapath),
    .chip_enable  (macro_enable[1][4]),
    .write_enable (macro_write[1][4]),
    .address      (macro_address[1][4]),
    .write_data   (write_data),
    .read_data    (macro_data[1][4])
  );

  // ---------------------------------------------------------------------------
  // Bit select pipeline (E2 to E8)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      for (int i = 2; i <= SELECT_STAGE; i++) begin
        stage_emit[i] <= 1'b0;
        stage_bit[i] <= '0;
      end
    end else begin
      for (int i = 2; i <= SELECT_STAGE; i++) begin
        stage_emit[i] <= stage_emit[i-1];
        stage_bit[i] <= stage_bit[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Current words (E8)
  // ---------------------------------------------------------------------------

  // The read of a word lands in the wrapper at E4 and stays there until the
  // same macro is read again, at least 32 cycles later, so the load at E8
  // takes it straight from the wrapper.
  always_comb begin
    upper_selected = '0;
    lower_selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (upper_macro == 3'(m)) begin
        upper_selected = macro_data[read_slot][m];
      end
      if (lower_macro == 3'(m)) begin
        lower_selected = macro_data[read_slot][m];
      end
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      upper_current <= '0;
      lower_current <= '0;
    end else if (stage_emit[LOAD_STAGE] & (stage_bit[LOAD_STAGE] == '0)) begin
      upper_current <= upper_selected;
      lower_current <= lower_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbor bits (E9)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      hist_bits <= '0;
    end else if (stage_emit[SELECT_STAGE]) begin
      hist_bits <= {lower_current[2*stage_bit[SELECT_STAGE] + 1],
                    lower_current[2*stage_bit[SELECT_STAGE]],
                    upper_current[2*stage_bit[SELECT_STAGE] + 1],
                    upper_current[2*stage_bit[SELECT_STAGE]]};
    end else begin
      hist_bits <= '0;
    end
  end

endmodule
