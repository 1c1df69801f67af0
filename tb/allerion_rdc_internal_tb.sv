// ============================================================================
// allerion_rdc_internal_tb.sv
// Datapath clock gate and delay buffer timing checks
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Probe counts
// ============================================================================

package rdc_internal_pkg;

  int datapath_gates = 0;
  int datapath_edges = 0;
  int buffers        = 0;
  int checked_loads [2];
  int changed_loads [2];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

// ============================================================================
// Testbench
// ============================================================================

module allerion_rdc_internal_tb;

  import rdc_tb_axi_pkg::CTRL;
  import rdc_tb_axi_pkg::STATUS;
  import rdc_tb_axi_pkg::CORE_READY;
  import rdc_tb_axi_pkg::READ_ACTIVE;

  // Core cycles from the end of a core reset, and from a STATUS read that
  // shows the core idle, to the first edge that must find the gate closed
  localparam int RESET_SETTLE_CYCLES  = 4;
  localparam int STATUS_SETTLE_CYCLES = 2;
  localparam int DISABLE_SETTLE_CYCLES = 4;

  allerion_rdc_tb bench ();

  function automatic void fail(string message);
    bench.fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Idle windows seen at the ports
  // --------------------------------------------------------------------------

  bit          enable_written  = 1'b0;
  int          disable_cycle   = 0;
  bit          idle            = 1'b0;
  int          idle_from       = 0;
  bit          status_pending  = 1'b0;
  bit          status_after_disable = 1'b0;
  bit          rst_n_before    = 1'b1;
  int          status_windows  = 0;
  int          reset_windows   = 0;

  always @(posedge bench.reg_clk) begin
    if (!bench.reg_rst_n) begin
      enable_written = 1'b0;
      disable_cycle  = bench.cycle;
      status_pending = 1'b0;
    end else begin
      if (bench.reg_bus.awvalid && bench.reg_bus.awready && bench.reg_bus.awaddr == CTRL) begin
        enable_written = bench.reg_bus.wdata[0];
        if (enable_written) begin
          idle = 1'b0;
        end else begin
          disable_cycle = bench.cycle;
        end
      end
      if (bench.reg_bus.arvalid && bench.reg_bus.arready) begin
        status_pending       = (bench.reg_bus.araddr == STATUS);
        status_after_disable = !enable_written && bench.cycle >= disable_cycle + DISABLE_SETTLE_CYCLES;
      end
      if (bench.reg_bus.rvalid && bench.reg_bus.rready && status_pending) begin
        status_pending = 1'b0;
        if (status_after_disable && !enable_written && !idle && bench.reg_bus.rdata[READ_ACTIVE] == 1'b0
            && bench.reg_bus.rdata[CORE_READY] == 1'b1) begin
          idle      = 1'b1;
          idle_from = bench.cycle + STATUS_SETTLE_CYCLES;
          status_windows++;
        end
      end
    end
  end

  // A core reset always leaves the core idle until ENABLE is written again.
  always @(posedge bench.clk) begin
    if (!bench.rst_n) begin
      idle = 1'b0;
    end else if (!rst_n_before) begin
      idle      = 1'b1;
      idle_from = bench.cycle + RESET_SETTLE_CYCLES;
      reset_windows++;
    end
    rst_n_before = bench.rst_n;
  end

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  int datapath_seen  = 0;
  bit must_pulse     = 1'b0;
  bit must_hold      = 1'b0;
  int reset_edges    = 0;
  int idle_edges     = 0;
  int stopped_edges  = 0;

  // The expectation uses the values before the edge. A core reset asserts
  // shortly after a falling edge and opens the gate for the next rising
  // edge, so a sample at the falling edge would be one cycle late.
  always @(posedge bench.clk) begin
    must_pulse = !bench.rst_n || bench.scan_en;
    must_hold  = idle && bench.cycle >= idle_from && bench.rst_n && !bench.scan_en;
  end

  always @(negedge bench.clk) begin
    bit pulsed;

    if (bench.cycle == 1 && rdc_internal_pkg::datapath_gates != 1)
      fail($sformatf("%0d datapath clock gates found in dut, expected 1", rdc_internal_pkg::datapath_gates));

    pulsed        = (rdc_internal_pkg::datapath_edges != datapath_seen);
    datapath_seen = rdc_internal_pkg::datapath_edges;
    if (must_pulse) begin
      reset_edges++;
      if (!pulsed) fail("datapath clock stopped in core reset");
    end
    if (must_hold) begin
      idle_edges++;
      if (pulsed) fail("datapath clock pulsed with the core idle outside a read");
    end
    if (!pulsed) begin
      stopped_edges++;
      if (bench.dec_valid) fail("dec_valid high with the datapath clock stopped");
    end
  end

  // --------------------------------------------------------------------------
  // Checks that saw nothing
  // --------------------------------------------------------------------------

  // The bench has printed its verdict by now, so a failure here adds its own
  // BENCH FAIL as the last line, and a pass prints nothing.
  final begin
    string missing;

    missing = "";
    if (status_windows == 0) missing = {missing, " no idle STATUS after a read,"};
    if (reset_windows == 0) missing = {missing, " no core reset,"};
    if (idle_edges == 0) missing = {missing, " no idle edge,"};
    if (rdc_internal_pkg::buffers != 0) begin
      if (rdc_internal_pkg::changed_loads[0] == 0) missing = {missing, " no new word from the reader 0 buffer,"};
      if (rdc_internal_pkg::changed_loads[1] == 0) missing = {missing, " no new word from the reader 1 buffer,"};
    end else begin
      $display("NOTE buffer load check not run: this build has no rdc_sram_128x64 wrapper");
    end
    if (missing != "" || $test$plusargs("internal_counts")) begin
      $display("NOTE datapath clock: %0d idle edges after %0d STATUS and %0d reset windows, %0d edges in reset, %0d stopped",
               idle_edges, status_windows, reset_windows, reset_edges, stopped_edges);
      $display("NOTE buffer loads checked in %0d wrappers: reader 0 %0d (%0d new words), reader 1 %0d (%0d new words)",
               rdc_internal_pkg::buffers, rdc_internal_pkg::checked_loads[0], rdc_internal_pkg::changed_loads[0],
               rdc_internal_pkg::checked_loads[1], rdc_internal_pkg::changed_loads[1]);
    end
    if (missing != "") begin
      $display("ERROR internal checks saw%s", missing.substr(0, missing.len() - 2));
      $display("BENCH FAIL");
    end
  end

endmodule

// ============================================================================
// Gated clock edges
// ============================================================================

module rdc_gate_probe (
  input logic gated_clk
);

  bit datapath = 1'b0;

  initial begin
    datapath = rdc_internal_pkg::contains($sformatf("%m"), "u_gate_datapath");
    if (datapath) rdc_internal_pkg::datapath_gates++;
  end

  always @(posedge gated_clk) begin
    if (datapath) rdc_internal_pkg::datapath_edges++;
  end

endmodule

// ============================================================================
// Read word of one delay buffer against its writes
// ============================================================================

module rdc_buffer_check (
  input logic        clk,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic [63:0] read_data
);

  int          reader = 0;
  logic [63:0] shadow [128];
  bit          written [128];

  bit          load_pending  = 1'b0;
  bit          pending_known = 1'b0;
  logic [63:0] pending_word;
  int          pending_address;
  bit          expect_valid  = 1'b0;
  logic [63:0] expect_word;
  int          expect_address;

  initial begin
    reader = rdc_internal_pkg::contains($sformatf("%m"), "u_align1") ? 1 : 0;
    rdc_internal_pkg::buffers++;
  end

  // A read requested on edge A is made by the macro on A + 1 and loaded by
  // the wrapper on A + 2. Every value is taken before the edge.
  always @(posedge clk) begin
    if (expect_valid) begin
      if (read_data !== expect_word)
        allerion_rdc_internal_tb.fail($sformatf(
          "reader %0d buffer output %h two edges after the read of word %0d, expected %h",
          reader, read_data, expect_address, expect_word));
      rdc_internal_pkg::checked_loads[reader]++;
      expect_valid = 1'b0;
    end

    if (load_pending) begin
      if (pending_known && pending_word !== read_data) rdc_internal_pkg::changed_loads[reader]++;
      expect_valid   = pending_known;
      expect_word    = pending_word;
      expect_address = pending_address;
      load_pending   = 1'b0;
    end

    if (read_enable) begin
      load_pending    = 1'b1;
      pending_address = read_address;
      pending_known   = written[read_address];
      pending_word    = shadow[read_address];
    end

    if (write_enable) begin
      shadow[write_address]  = write_data;
      written[write_address] = 1'b1;
    end
  end

endmodule

// ============================================================================
// Probes in the design
// ============================================================================

// The mutants check simulates a flattened netlist in which only macro and
// clock gate instances keep their names, so the probes are bound by module.
// The wrapper module is absent there and its check then has no instance.
bind ICGx1_ASAP7_75t_R rdc_gate_probe u_internal_probe (
  .gated_clk (GCLK)
);

bind rdc_sram_128x64 rdc_buffer_check u_internal_check (
  .clk           (clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .read_data     (read_data)
);
