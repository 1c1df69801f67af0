// ============================================================================
// rdc_reg_bus_if.sv
// AXI4-Lite register port seen from the testbench
// ============================================================================

`timescale 1ns/1ps

interface rdc_reg_bus_if (
  input logic clk,
  input logic reg_clk
);

  // Bench state shared with the master
  int          cycle       = 0;
  int          reset_count = 0;

  // Write channels
  logic        awvalid     = 1'b0;
  logic        awready;
  logic [15:0] awaddr      = '0;
  logic [2:0]  awprot      = '0;
  logic        wvalid      = 1'b0;
  logic        wready;
  logic [31:0] wdata       = '0;
  logic [3:0]  wstrb       = '0;
  logic        bvalid;
  logic        bready      = 1'b0;
  logic [1:0]  bresp;

  // Read channels
  logic        arvalid     = 1'b0;
  logic        arready;
  logic [15:0] araddr      = '0;
  logic [2:0]  arprot      = '0;
  logic        rvalid;
  logic        rready      = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

endinterface
