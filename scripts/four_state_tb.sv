// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset from X
// ============================================================================

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_PERIOD     = 889;
  localparam int RESET_CYCLES   = 8;
  localparam int IDLE_CYCLES    = 64;
  localparam int ACCESS_TIMEOUT = 64;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        reg_clk       = 1'b0;
  logic        rst_n         = 1'b0;
  logic        reg_rst_n     = 1'b0;

  logic        smp_valid     = 1'bx;
  logic        smp_sos       = 1'bx;
  logic [35:0] smp_data      = 'x;
  logic        hist_valid    = 1'bx;
  logic        hist_first    = 1'bx;
  logic [63:0] hist_data     = 'x;
  logic        hist_ready;
  logic        dec_valid;
  logic        dec_sos;
  logic [1:0]  dec_bits;
  logic [7:0]  dec_rel;

  logic        s_axi_awvalid = 1'bx;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr  = 'x;
  logic [2:0]  s_axi_awprot  = 'x;
  logic        s_axi_wvalid  = 1'bx;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = 'x;
  logic [3:0]  s_axi_wstrb   = 'x;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'bx;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'bx;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr  = 'x;
  logic [2:0]  s_axi_arprot  = 'x;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'bx;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = 'x;
  logic [15:0] scan_out;

  int          errors        = 0;
  int          cycle         = 0;
  bit          checking      = 1'b0;

  allerion_rdc dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one process, so the rising edges of clk and
  // reg_clk fall in the same time step and no crossing races.
  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    reg_clk = (cycle % 2 == 0);
    cycle = cycle + 1;
    #(CLK_PERIOD - CLK_PERIOD / 2);
    clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  // Outputs are read at the falling edge, where a zero-delay model is settled.
  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      $display("ERROR cycle %0d: %s is unknown", cycle, name);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("hist_ready", hist_ready);
      expect_known("dec_valid", dec_valid);
      expect_known("dec_sos", dec_sos);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("scan_out", scan_out);
      if (dec_valid !== 1'b1 && (dec_bits !== 2'b00 || dec_rel !== 8'h00)) begin
        $display("ERROR cycle %0d: dec_bits %b dec_rel %b without dec_valid",
                 cycle, dec_bits, dec_rel);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;

    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_awprot  <= 3'b000;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < ACCESS_TIMEOUT);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_bready  <= 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < ACCESS_TIMEOUT);
    s_axi_bready <= 1'b0;
    if (waited >= ACCESS_TIMEOUT) begin
      $display("ERROR cycle %0d: write to %h did not complete", cycle, address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;

    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    s_axi_arprot  <= 3'b000;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < ACCESS_TIMEOUT);
    s_axi_arvalid <= 1'b0;
    s_axi_rready  <= 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < ACCESS_TIMEOUT);
    data = s_axi_rdata;
    s_axi_rready <= 1'b0;
    if (waited >= ACCESS_TIMEOUT) begin
      $display("ERROR cycle %0d: read of %h did not complete", cycle, address);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Every input that carries a valid or a handshake stays X while the resets
  // are asserted, so a reset that does not dominate them shows up as X.
  initial begin
    logic [31:0] data;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;

    #10;
    smp_valid     = 1'b0;
    smp_sos       = 1'b0;
    hist_valid    = 1'b0;
    hist_first    = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // One idle-register write and two reads, with the handshakes checked
    @(negedge reg_clk);
    axi_write(16'h0004, 32'h0000_0203);
    axi_read(16'h0004, data);
    if (data !== 32'h0000_0203) begin
      $display("ERROR cycle %0d: CONFIG reads %h", cycle, data);
      errors++;
    end
    axi_read(16'h0008, data);
    if ($isunknown(data)) begin
      $display("ERROR cycle %0d: STATUS reads %b", cycle, data);
      errors++;
    end
    repeat (8) @(posedge clk);

    if (errors == 0) begin
      $display("FOUR-STATE PASS after %0d cycles", cycle);
    end else begin
      $display("FOUR-STATE FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
