// ============================================================================
// rdc_detector_acs.sv
// Radix-4 add-compare-select and survivor registers
// ============================================================================

module rdc_detector_acs (
  input  logic                  clk,
  input  logic                  sector_start,
  input  logic                  next_sector_start,
  input  logic [31:0][8:0]      branch_metric,
  output logic [7:0][11:0]      path_metric,
  output logic [7:0][17:0]      survivor,
  output logic [7:0][3:0]       chosen,
  output logic [7:0][3:0][3:0]  discard_gap,
  output logic [7:0][15:0]      previous_path
);

  localparam int SHIFT = 2;

  // --------------------------------------------------------------------------
  // Sector start
  // --------------------------------------------------------------------------

  // The recursion runs on its own copy of the path metrics, which is cleared
  // as it is loaded when the next pair starts a sector. This keeps the clear
  // and its fanout out of the one-cycle loop, while path_metric still holds
  // the last step of the previous sector for the best state and the drain.
  logic [7:0][11:0] loop_metric;
  logic [7:0][17:0] start_survivor;

  for (genvar state = 0; state < 8; state++) begin : g_start
    assign start_survivor[state] = sector_start ? '0 : survivor[state];
  end

  // --------------------------------------------------------------------------
  // Add, compare, select
  // --------------------------------------------------------------------------

  // Gap b - a, quantized, for a difference that is below 2048.
  function automatic logic [3:0] scale(input logic [10:SHIFT] difference);
    if (difference[10:SHIFT+4] != '0) begin
      scale = 4'd15;
    end else begin
      scale = difference[SHIFT+3:SHIFT];
    end
  endfunction

  // Gap a - b, quantized, from the difference b - a of a pair in which b is
  // less. The negation is not formed, to keep the carry chain of a second
  // adder off the compare: (-d) >> SHIFT is ~d >> SHIFT, plus one when the
  // bits shifted out are zero.
  function automatic logic [3:0] scale_negated(input logic [10:0] difference);
    logic [10:SHIFT] inverse;
    logic            carry;

    inverse = ~difference[10:SHIFT];
    carry   = difference[SHIFT-1:0] == '0;
    if (inverse[10:SHIFT+4] != '0 || (carry && inverse[SHIFT+3:SHIFT] == 4'd15)) begin
      scale_negated = 4'd15;
    end else begin
      scale_negated = inverse[SHIFT+3:SHIFT] + {3'b000, carry};
    end
  endfunction

  // The predecessors of state s' are {s'[0], q}. Sums are compared modulo
  // 4096 and a tie goes to the lower q.
  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam logic [2:0] STATE_BITS = 3'(state);

    logic [3:0][11:0]     candidate;
    logic [3:0][15:0]     candidate_path;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][3:0]      ahead;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][3:0][3:0] gap;
    logic [3:0]           choose;
    logic [11:0]          next_metric;
    logic [15:0]          kept_path;
    logic [3:0][3:0]      next_gap;

    for (genvar q = 0; q < 4; q++) begin : g_candidate
      assign candidate[q]      = loop_metric[4*(state%2)+q] + {3'b000, branch_metric[4*state+q]};
      assign candidate_path[q] = start_survivor[4*(state%2)+q][15:0];
    end

    // Pairwise differences, each shared by the compare and both gaps
    for (genvar a = 0; a < 4; a++) begin : g_row
      for (genvar b = 0; b < 4; b++) begin : g_column
        if (b > a) begin : g_pair
          logic [11:0] difference;

          assign difference = candidate[b] - candidate[a];
          assign ahead[a][b] = difference[11];
          assign gap[a][b]   = scale(difference[10:SHIFT]);
          assign gap[b][a]   = scale_negated(difference[10:0]);
        end else begin : g_same
          assign ahead[a][b] = 1'b0;
        end
        if (b == a) begin : g_diagonal
          assign gap[a][b] = 4'd15;
        end
      end
    end

    assign choose[0] = !ahead[0][1] && !ahead[0][2] && !ahead[0][3];
    assign choose[1] = ahead[0][1] && !ahead[1][2] && !ahead[1][3];
    assign choose[2] = ahead[0][2] && ahead[1][2] && !ahead[2][3];
    assign choose[3] = ahead[0][3] && ahead[1][3] && ahead[2][3];

    // Gap of candidate q to the chosen one, gap[chosen][q]
    always_comb begin
      next_metric = '0;
      kept_path   = '0;
      next_gap    = '0;
      for (int q = 0; q < 4; q++) begin
        next_metric = next_metric | ({12{choose[q]}} & candidate[q]);
        kept_path   = kept_path | ({16{choose[q]}} & candidate_path[q]);
        for (int other = 0; other < 4; other++) begin
          next_gap[other] = next_gap[other] | ({4{choose[q]}} & gap[q][other]);
        end
      end
    end

    // Path metrics and survivors carry no reset, to keep the reset gate out
    // of the one-cycle recursion. Every sector starts from zero, and nothing
    // is delivered from them before that.
    always_ff @(posedge clk) begin
      if (next_sector_start) begin
        loop_metric[state] <= '0;
      end else begin
        loop_metric[state] <= next_metric;
      end
      path_metric[state] <= next_metric;
      survivor[state]    <= {kept_path, STATE_BITS[1], STATE_BITS[2]};
      chosen[state]      <= choose;
      discard_gap[state] <= next_gap;
    end
  end

  // --------------------------------------------------------------------------
  // Predecessor survivors
  // --------------------------------------------------------------------------

  for (genvar state = 0; state < 8; state++) begin : g_previous
    always_ff @(posedge clk) begin
      previous_path[state] <= start_survivor[state][15:0];
    end
  end

endmodule
