// ============================================================================
// rdc_detector_reliability.sv
// Soft-output reliabilities, decisions and sector-end drain
// ============================================================================

module rdc_detector_reliability (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           best_state,
  input  logic [7:0][17:0]     survivor,
  input  logic [7:0][3:0]      chosen,
  input  logic [7:0][3:0][3:0] discard_gap,
  input  logic [7:0][15:0]     previous_path,
  input  logic                 step_start,
  input  logic                 step_decides,
  input  logic                 step_first,
  input  logic                 step_last,
  output logic                 dec_valid,
  output logic                 dec_sos,
  output logic [1:0]           dec_bits,
  output logic [7:0]           dec_rel
);

  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    smaller = (b < a) ? b : a;
  endfunction

  // --------------------------------------------------------------------------
  // Reliability update (E22)
  // --------------------------------------------------------------------------

  // Entry j holds survivor bit j + 2. Bits 1 and 0 are always 15 and are not
  // stored. The update runs one cycle behind the survivors, on the choices,
  // gaps and predecessor survivors that the ACS registered with them.
  logic [7:0][15:0][3:0] reliability;

  for (genvar state = 0; state < 8; state++) begin : g_update
    localparam int FIRST = 4 * (state % 2);

    // A sector starts with every reliability at 15, so the chosen path does
    // not pass its own on in the first step.
    logic [3:0] keep;

    assign keep = chosen[state] & {4{!step_start}};

    for (genvar j = 0; j < 16; j++) begin : g_bit
      logic            kept_bit;
      logic [3:0][3:0] term;
      logic [1:0][3:0] pair_min;

      assign kept_bit = |(chosen[state] & {previous_path[FIRST+3][j], previous_path[FIRST+2][j],
                                           previous_path[FIRST+1][j], previous_path[FIRST][j]});

      // Chosen path passes on its own, the others their gap where they differ
      for (genvar q = 0; q < 4; q++) begin : g_term
        logic [3:0] inherited;
        logic       differs;

        if (j >= 2) begin : g_stored
          assign inherited = reliability[FIRST+q][j-2];
        end else begin : g_new
          assign inherited = 4'd15;
        end

        assign differs = previous_path[FIRST+q][j] ^ kept_bit;
        assign term[q] = keep[q] ? inherited : (discard_gap[state][q] | {4{!differs}});
      end

      assign pair_min[0] = smaller(term[0], term[1]);
      assign pair_min[1] = smaller(term[2], term[3]);

      // No reset, to keep the reset gate out of the recursion
      always_ff @(posedge clk) begin
        reliability[state][j] <= smaller(pair_min[0], pair_min[1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain registers
  // --------------------------------------------------------------------------

  // The best survivor of the last step is frozen at the following edge and
  // its reliabilities one edge later, before the first step of the next
  // sector replaces them. Both shift by one pair per drain cycle.
  logic [3:0]       drain_count;
  logic             draining;
  logic             drain_load;
  logic [15:0]      drain_path;
  logic [13:0][3:0] drain_reliability;

  assign draining = drain_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_load  <= 1'b0;
    end else begin
      drain_load <= step_last;
      if (step_last) begin
        drain_count <= 4'd8;
      end else if (draining) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_last) begin
      drain_path <= survivor[best_state][15:0];
    end else if (draining) begin
      drain_path <= {drain_path[13:0], 2'b00};
    end
  end

  // --------------------------------------------------------------------------
  // Best survivor bits (E22)
  // --------------------------------------------------------------------------

  // Bit 0 of each pair is the earlier bit, survivor index 17 or its drained
  // equivalent.
  logic       select_valid;
  logic       select_first;
  logic       select_drain;
  logic [2:0] select_best;
  logic [1:0] select_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_drain <= 1'b0;
    end else begin
      select_valid <= draining || step_decides;
      select_first <= !draining && step_first;
      select_drain <= draining;
    end
  end

  always_ff @(posedge clk) begin
    select_best <= best_state;
    if (draining) begin
      select_bits <= {drain_path[14], drain_path[15]};
    end else begin
      select_bits <= {survivor[best_state][16], survivor[best_state][17]};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_reliability <= reliability[select_best][13:0];
    end else if (select_drain) begin
      drain_reliability <= {drain_reliability[11:0], 8'hff};
    end
  end

  // --------------------------------------------------------------------------
  // Best reliabilities (E23)
  // --------------------------------------------------------------------------

  logic       pick_valid;
  logic       pick_first;
  logic [1:0] pick_bits;
  logic [7:0] pick_rel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
    end else begin
      pick_valid <= select_valid;
      pick_first <= select_first;
    end
  end

  always_ff @(posedge clk) begin
    pick_bits <= select_bits;
    if (select_drain) begin
      pick_rel <= {drain_reliability[12], drain_reliability[13]};
    end else begin
      pick_rel <= {reliability[select_best][14], reliability[select_best][15]};
    end
  end

  // --------------------------------------------------------------------------
  // Station (E24)
  // --------------------------------------------------------------------------

  logic       station_valid;
  logic       station_first;
  logic [1:0] station_bits;
  logic [7:0] station_rel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_first <= 1'b0;
    end else begin
      station_valid <= pick_valid;
      station_first <= pick_first;
    end
  end

  always_ff @(posedge clk) begin
    station_bits <= pick_bits;
    station_rel  <= pick_rel;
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
      dec_valid <= station_valid;
      dec_sos   <= station_first;
      dec_bits  <= station_valid ? station_bits : 2'b00;
      dec_rel   <= station_valid ? station_rel : 8'h00;
    end
  end

endmodule
