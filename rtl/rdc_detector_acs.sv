// ============================================================================
// rdc_detector_acs.sv
// Radix-4 add-compare-select and survivor registers
// ============================================================================

module rdc_detector_acs (
  input  logic             clk,
  input  logic             sector_start,
  input  logic             next_sector_start,
  input  logic [31:0][8:0] branch_metric,
  output logic [7:0][11:0] path_metric,
  output logic [7:0][17:0] survivor
);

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

  function automatic logic less(input logic [11:0] a, input logic [11:0] b);
    less = 12'(a - b) >= 12'd2048;
  endfunction

  // The predecessors of state s' are {s'[0], q}. Sums are compared modulo
  // 4096 and a tie goes to the lower q.
  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam logic [2:0] STATE_BITS = 3'(state);

    logic [3:0][11:0] candidate;
    logic [3:0][15:0] candidate_path;
    logic [3:0]       choose;
    logic [11:0]      next_metric;
    logic [15:0]      kept_path;

    for (genvar q = 0; q < 4; q++) begin : g_candidate
      assign candidate[q]      = loop_metric[4*(state%2)+q] + {3'b000, branch_metric[4*state+q]};
      assign candidate_path[q] = start_survivor[4*(state%2)+q][15:0];
    end

    assign choose[0] = !less(candidate[1], candidate[0]) && !less(candidate[2], candidate[0]) && !less(candidate[3], candidate[0]);
    assign choose[1] = less(candidate[1], candidate[0]) && !less(candidate[2], candidate[1]) && !less(candidate[3], candidate[1]);
    assign choose[2] = less(candidate[2], candidate[0]) && less(candidate[2], candidate[1]) && !less(candidate[3], candidate[2]);
    assign choose[3] = less(candidate[3], candidate[0]) && less(candidate[3], candidate[1]) && less(candidate[3], candidate[2]);

    always_comb begin
      next_metric = '0;
      kept_path   = '0;
      for (int q = 0; q < 4; q++) begin
        next_metric = next_metric | ({12{choose[q]}} & candidate[q]);
        kept_path   = kept_path | ({16{choose[q]}} & candidate_path[q]);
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
    end
  end

endmodule
