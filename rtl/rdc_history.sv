// ============================================================================
// rdc_history.sv
// Neighbor-track history, two slots of five macros
// ============================================================================

module rdc_history (
  input  logic        clk_datapath,
  input  logic        clk_hist,
  input  logic        rst_n,
  input  logic        read_start,
  input  logic        read_in_progress,
  input  logic        hist_valid,
  input  logic        hist_first,
  input  logic [63:0] hist_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] pair_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hist_ready,
  output logic [3:0]  hist_bits,
  output logic        pair_served,
  output logic        hist_clock_enable,
  output logic        status_hist_late,
  output logic        status_hist_error
);

  localparam int SLOTS        = 2;
  localparam int MACROS       = 5;
  localparam int LOAD_STAGE   = 6;
  localparam int SELECT_STAGE = 7;

  // Last fill word, row 127 of macro 4
  localparam logic [10:0] FILL_LAST  = 11'd1151;
  localparam logic [9:0]  LOWER_BASE = 10'd576;

  typedef struct packed {
    logic       fill_active;
    logic       fill_slot;
    logic       next_fill_slot;
    logic [1:0] fill_started;
    logic [1:0] fill_done;
  } slot_state_t;

  logic        ready_state;
  logic        ready_after_idle;
  logic        ready_after_first;
  logic        ready_after_other;
  slot_state_t slot_state;
  slot_state_t slot_next;
  logic [10:0] fill_word;
  logic [10:0] fill_word_next;
  logic        fill_last;
  logic        fill_before_last;
  logic        fill_last_next;
  logic        sector_slot;
  logic        serve_slot;
  logic        serve_history;

  logic        accept;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word_data;
  logic        took_first;
  logic        took_other;
  logic [17:0] event_tag;
  logic        sector_begin;
  logic        sector_end;

  logic        serve_slot_next;
  logic        ready_idle;
  logic        ready_first;
  logic        ready_other;

  logic        write_request;
  logic        write_slot;
  logic [2:0]  write_macro;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic [10:0] write_word;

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
  // Slot state step
  // ---------------------------------------------------------------------------

  // One word and one slot release, the word first. A release aborts a fill
  // still going into the slot, and skips the fill of its sector if that fill
  // never started, so fill f keeps serving sector f.
  function automatic slot_state_t slot_step(
    input slot_state_t state,
    input logic        word,
    input logic        first,
    input logic        last,
    input logic        release_slot,
    input logic        serve
  );
    slot_state_t next;
    next = state;

    if (word & first & ~state.fill_active) begin
      next.fill_active = 1'b1;
      next.fill_slot = state.next_fill_slot;
      next.next_fill_slot = ~state.next_fill_slot;
      next.fill_started[state.next_fill_slot] = 1'b1;
    end

    if (word & ~first & state.fill_active & last) begin
      next.fill_active = 1'b0;
      next.fill_done[state.fill_slot] = 1'b1;
    end

    if (release_slot) begin
      if (~next.fill_started[serve]) begin
        next.next_fill_slot = ~next.next_fill_slot;
      end
      if (next.fill_active & (next.fill_slot == serve)) begin
        next.fill_active = 1'b0;
      end
      next.fill_started[serve] = 1'b0;
      next.fill_done[serve] = 1'b0;
    end

    return next;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic ready_for(input slot_state_t state);
    return state.fill_active | ~state.fill_started[state.next_fill_slot];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  // hist_* arrive late in the cycle, so a word is only registered here and
  // applied to the slot state one edge later.
  assign accept = hist_valid & hist_ready;

  always_ff @(posedge clk_hist) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= accept;
      word_first <= hist_first;
      word_data <= hist_data;
    end
  end

  // Word decode for hist_ready only
  always_ff @(posedge clk_hist) begin
    if (!rst_n) begin
      took_first <= 1'b0;
      took_other <= 1'b0;
    end else begin
      took_first <= accept & hist_first;
      took_other <= accept & ~hist_first;
    end
  end

  // Sector events wait one edge as well, so a word and a release of the
  // same edge keep their order.
  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      event_tag <= '0;
    end else begin
      event_tag <= pair_tag[17:0];
    end
  end

  assign sector_begin = event_tag[16];
  assign sector_end   = event_tag[17];

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  assign slot_next = slot_step(slot_state, word_valid, word_first, fill_last, sector_end, serve_slot);

  always_comb begin
    fill_word_next = fill_word;
    if (word_valid & word_first) begin
      fill_word_next = 11'd1;
    end else if (word_valid & slot_state.fill_active) begin
      fill_word_next = fill_word + 11'd1;
    end
  end

  // Fill count flags
  always_comb begin
    fill_last_next = fill_last;
    if (word_valid & word_first) begin
      fill_last_next = 1'b0;
    end else if (word_valid & slot_state.fill_active) begin
      fill_last_next = fill_before_last;
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      slot_state <= '0;
      fill_word <= '0;
      fill_last <= 1'b0;
      fill_before_last <= 1'b0;
    end else if (read_start) begin
      slot_state <= '0;
      fill_word <= '0;
      fill_last <= 1'b0;
      fill_before_last <= 1'b0;
    end else begin
      slot_state <= slot_next;
      fill_word <= fill_word_next;
      fill_last <= fill_last_next;
      fill_before_last <= (fill_word_next == FILL_LAST - 11'd1);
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
      serve_history <= slot_state.fill_done[sector_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Ready, one word ahead
  // ---------------------------------------------------------------------------

  // The state after the next edge is not known before the word of that edge
  // is applied. Ready is therefore registered for the three cases of the
  // word on the port, with the release the tag will bring, and the word
  // register picks one after the edge. No port input reaches this logic.
  assign serve_slot_next = sector_begin ? sector_slot : serve_slot;

  assign ready_idle  = ready_for(slot_step(slot_next, 1'b0, 1'b0, 1'b0, pair_tag[17], serve_slot_next));
  assign ready_first = ready_for(slot_step(slot_next, 1'b1, 1'b1, 1'b0, pair_tag[17], serve_slot_next));
  assign ready_other = ready_for(slot_step(slot_next, 1'b1, 1'b0, fill_last_next, pair_tag[17], serve_slot_next));

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      ready_after_idle <= 1'b0;
      ready_after_first <= 1'b0;
      ready_after_other <= 1'b0;
    end else if (read_start) begin
      ready_after_idle <= 1'b1;
      ready_after_first <= 1'b1;
      ready_after_other <= 1'b1;
    end else begin
      ready_after_idle <= ready_idle;
      ready_after_first <= ready_first;
      ready_after_other <= ready_other;
    end
  end

  assign ready_state = took_first ? ready_after_first : (took_other ? ready_after_other : ready_after_idle);

  // The candidates are left from the previous read while the datapath clock
  // is off, so the port is masked in the read_start cycle until they are set
  // again. The port closes for the drain, since no word belongs to a read
  // that has ended. The synchronized reset asserts at once, so rst_n also
  // masks the port and no word is taken on the edge that enters reset.
  assign hist_ready        = ready_state & read_in_progress & ~read_start & rst_n;
  assign hist_clock_enable = hist_ready | word_valid | write_request;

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
      if (sector_begin & ~slot_state.fill_done[sector_slot]) begin
        status_hist_late <= 1'b1;
      end
      if (word_valid & (word_first == slot_state.fill_active)) begin
        status_hist_error <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill write register
  // ---------------------------------------------------------------------------

  // The address and data load on every fill clock without an enable, which
  // keeps word_valid lightly loaded. They are used only with write_request.

  assign write_word = word_first ? '0 : fill_word;

  always_ff @(posedge clk_hist) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= word_valid & (word_first | slot_state.fill_active);
    end
  end

  always_ff @(posedge clk_hist) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      write_macro <= '0;
      write_row <= '0;
      write_data <= '0;
    end else begin
      write_slot <= slot_state.fill_active ? slot_state.fill_slot : slot_state.next_fill_slot;
      write_macro <= write_word[10:8];
      write_row <= write_word[7:0];
      write_data <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline, stage 1 (E2)
  // ---------------------------------------------------------------------------

  assign emit_next = event_tag[15] & (sector_begin ? slot_state.fill_done[sector_slot] : serve_history);

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      stage_emit[1] <= 1'b0;
      stage_bit[1] <= '0;
      stage_word <= '0;
      stage_slot <= 1'b0;
    end else begin
      stage_emit[1] <= emit_next;
      stage_bit[1] <= event_tag[4:0];
      stage_word <= event_tag[14:5];
      stage_slot <= sector_begin ? sector_slot : serve_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro read request (E3)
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

  // Pairs of a late sector are not served, so their tags lose the adaptation
  // bit in the equalizer's first stage, where this flag lines up with them.
  assign pair_served = stage_emit[1];

  // ---------------------------------------------------------------------------
  // Bit select pipeline (E3 to E8)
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

  // The read of a word lands in the wrapper at E5 and stays there until the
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
