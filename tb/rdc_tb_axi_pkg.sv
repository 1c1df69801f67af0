// ============================================================================
// rdc_tb_axi_pkg.sv
// AXI4-Lite master and register map for the testbench
// ============================================================================

`timescale 1ns/1ps

package rdc_tb_axi_pkg;

  import rdc_tb_case_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] CONFIG        = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] ID            = 16'h000C;
  localparam logic [15:0] DELAY0        = 16'h0010;
  localparam logic [15:0] DELAY1        = 16'h0014;
  localparam logic [15:0] GAIN          = 16'h0018;
  localparam logic [15:0] MEAN0         = 16'h0100;
  localparam logic [15:0] PRED0         = 16'h0120;
  localparam logic [15:0] PROFILE0      = 16'h0200;
  localparam logic [15:0] COEF_ADDR     = 16'h1000;
  localparam logic [15:0] COEF_WDATA_LO = 16'h1004;
  localparam logic [15:0] COEF_WDATA_HI = 16'h1008;
  localparam logic [15:0] COEF_RDATA_LO = 16'h1010;
  localparam logic [15:0] COEF_RDATA_HI = 16'h1014;

  localparam logic [31:0] ID_VALUE      = 32'h5244_4303;
  localparam logic [31:0] GAIN_RESET    = 32'h0040_4040;

  localparam int CORE_READY  = 0;
  localparam int READ_ACTIVE = 1;
  localparam int HIST_LATE   = 2;
  localparam int SOS_ERROR   = 3;
  localparam int HIST_ERROR  = 4;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_LOST   = -1;

  localparam realtime DRIVE_DELAY     = 0.01;
  localparam int      AXI_TIMEOUT     = 64;
  localparam int      MAX_ERROR_LINES = 40;

  // Responses and ready cycles of one transfer
  typedef struct {
    int          write_response;
    int          read_response;
    logic [31:0] read_data;
    int          address_at;
    int          data_at;
    int          response_at;
    int          read_address_at;
    int          read_data_at;
  } axi_result_t;

  // --------------------------------------------------------------------------
  // Test data
  // --------------------------------------------------------------------------

  function automatic logic [31:0] pattern32(int seed);
    return 32'h9E37_79B9 * (seed + 1) ^ 32'(seed) << 16;
  endfunction

  function automatic logic [63:0] pattern64(int seed);
    return {pattern32(seed + 40000) ^ 32'h5A5A_0F0F, pattern32(seed)};
  endfunction

  function automatic logic [15:0] coef_address(int copy, int reader, int row);
    return {3'b000, copy[0], 2'b00, reader[1:0], row[7:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  // Methods of a class are called, not inlined, which keeps the generated
  // C++ of the bench small although it makes hundreds of accesses.
  class rdc_axi_master;

    virtual rdc_reg_bus_if bus;
    int                    errors;
    bit                    busy;
    realtime               mid_time;
    logic [63:0]           coef_model [logic [15:0]];

    function new(virtual rdc_reg_bus_if port);
      bus      = port;
      errors   = 0;
      busy     = 0;
      mid_time = -1.0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_ERROR_LINES) $display("ERROR cycle %0d: %s", bus.cycle, message);
      if (errors == MAX_ERROR_LINES) $display("ERROR further errors are counted but not shown");
    endfunction

    task tick();
      @(negedge bus.clk);
      #(DRIVE_DELAY);
    endtask

    // Falling edge of clk in the first half of a reg_clk cycle
    task reg_tick();
      do tick(); while (bus.reg_clk !== 1'b1);
      mid_time = $realtime;
    endtask

    task idle();
      bus.awvalid = 1'b0;
      bus.wvalid  = 1'b0;
      bus.bready  = 1'b0;
      bus.arvalid = 1'b0;
      bus.rready  = 1'b0;
    endtask

    function string response_name(int response);
      case (response)
        RESP_OKAY:   return "OKAY";
        RESP_SLVERR: return "SLVERR";
        RESP_LOST:   return "no response";
        default:     return $sformatf("response %0d", response);
      endcase
    endfunction

    // Index fields count reg_clk cycles from the one in which the valids were
    // first presented, so a ready seen one cycle later has index 1.
    task transfer(
      input  bit          write_on,
      input  logic [15:0] write_address,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strobe,
      input  int          data_delay,
      input  bit          read_on,
      input  logic [15:0] read_address,
      output axi_result_t result
    );
      int          resets;
      int          step;
      bit          aw_done;
      bit          w_done;
      bit          b_done;
      bit          ar_done;
      bit          r_done;
      bit          aw_seen;
      bit          w_seen;
      bit          b_seen;
      bit          ar_seen;
      bit          r_seen;
      logic [1:0]  b_code;
      logic [1:0]  r_code;
      logic [31:0] r_word;

      result = '{write_response: RESP_LOST, read_response: RESP_LOST, read_data: '0, address_at: -1, data_at: -1,
                 response_at: -1, read_address_at: -1, read_data_at: -1};
      if (busy) begin
        fail("AXI master used by two processes at once");
        return;
      end
      busy = 1;
      if ($realtime != mid_time) reg_tick();
      resets = bus.reset_count;
      if (bus.bvalid === 1'b1 || bus.rvalid === 1'b1) fail("AXI response raised without an access");

      aw_done = !write_on;
      w_done  = !write_on;
      b_done  = !write_on;
      ar_done = !read_on;
      r_done  = !read_on;
      if (write_on) begin
        bus.awvalid = 1'b1;
        bus.awaddr  = write_address;
        bus.awprot  = 3'b000;
        bus.bready  = 1'b1;
        if (data_delay == 0) begin
          bus.wvalid = 1'b1;
          bus.wdata  = write_data;
          bus.wstrb  = write_strobe;
        end
      end
      if (read_on) begin
        bus.arvalid = 1'b1;
        bus.araddr  = read_address;
        bus.arprot  = 3'b000;
        bus.rready  = 1'b1;
      end

      step = 0;
      while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
        #(DRIVE_DELAY);
        aw_seen = bus.awvalid && bus.awready === 1'b1;
        w_seen  = bus.wvalid && bus.wready === 1'b1;
        b_seen  = bus.bready && bus.bvalid === 1'b1;
        ar_seen = bus.arvalid && bus.arready === 1'b1;
        r_seen  = bus.rready && bus.rvalid === 1'b1;
        b_code  = bus.bresp;
        r_code  = bus.rresp;
        r_word  = bus.rdata;
        if (bus.awvalid && bus.wvalid && bus.awready !== bus.wready)
          fail($sformatf("awready and wready differ on the write to %h", write_address));
        if (bus.awvalid && !bus.wvalid && bus.awready === 1'b1)
          fail($sformatf("awready raised before the write data of %h", write_address));

        reg_tick();
        if (bus.reset_count != resets) begin
          idle();
          busy = 0;
          return;
        end

        if (aw_seen) begin
          bus.awvalid       = 1'b0;
          aw_done           = 1;
          result.address_at = step;
        end
        if (w_seen) begin
          bus.wvalid     = 1'b0;
          w_done         = 1;
          result.data_at = step;
        end
        if (b_seen) begin
          if (!aw_done || !w_done) fail($sformatf("write response of %h before the write was accepted", write_address));
          bus.bready            = 1'b0;
          b_done                = 1;
          result.write_response = int'(b_code);
          result.response_at    = step;
        end
        if (ar_seen) begin
          bus.arvalid            = 1'b0;
          ar_done                = 1;
          result.read_address_at = step;
        end
        if (r_seen) begin
          if (!ar_done) fail($sformatf("read data of %h before the address was accepted", read_address));
          bus.rready           = 1'b0;
          r_done               = 1;
          result.read_response = int'(r_code);
          result.read_data     = r_word;
          result.read_data_at  = step;
        end

        step++;
        if (write_on && !w_done && !bus.wvalid && step >= data_delay) begin
          bus.wvalid = 1'b1;
          bus.wdata  = write_data;
          bus.wstrb  = write_strobe;
        end
        if (step > AXI_TIMEOUT) begin
          if (write_on && !b_done) fail($sformatf("AXI write to %h timed out", write_address));
          if (read_on && !r_done) fail($sformatf("AXI read of %h timed out", read_address));
          idle();
          busy = 0;
          return;
        end
      end
      busy = 0;
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task reg_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output int response);
      axi_result_t result;

      transfer(1, address, data, strobe, 0, 0, 16'h0000, result);
      response = result.write_response;
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] data, output int response);
      reg_write_strobe(address, data, 4'hF, response);
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data, output int response);
      axi_result_t result;

      transfer(0, 16'h0000, 32'h0, 4'h0, 0, 1, address, result);
      data     = result.read_data;
      response = result.read_response;
    endtask

    task write_ok(input logic [15:0] address, input logic [31:0] data, input string what);
      int response;

      reg_write(address, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("%s: write of %h to %h gave %s, expected OKAY", what, data, address, response_name(response)));
    endtask

    task write_refused(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input string what);
      int response;

      reg_write_strobe(address, data, strobe, response);
      if (response != RESP_SLVERR)
        fail($sformatf("%s: write of %h to %h gave %s, expected SLVERR", what, data, address, response_name(response)));
    endtask

    task read_ok(input logic [15:0] address, output logic [31:0] data, input string what);
      int response;

      reg_read(address, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("%s: read of %h gave %s, expected OKAY", what, address, response_name(response)));
    endtask

    task read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      int          response;

      reg_read(address, data, response);
      if (response != RESP_OKAY || data !== expected)
        fail($sformatf("%s: read of %h gave %s %h, expected OKAY %h", what, address, response_name(response), data,
                       expected));
    endtask

    task read_refused(input logic [15:0] address, input string what);
      logic [31:0] data;
      int          response;

      reg_read(address, data, response);
      if (response != RESP_SLVERR || data !== 32'h0)
        fail($sformatf("%s: read of %h gave %s %h, expected SLVERR 0", what, address, response_name(response), data));
    endtask

    // Status bit polled until it reads as wanted
    task wait_status(input int field, input bit value, input int max_reads, input string what);
      logic [31:0] data;

      repeat (max_reads) begin
        read_ok(STATUS, data, what);
        if (data[field] === value) return;
      end
      fail($sformatf("%s: STATUS bit %0d did not become %0d (STATUS %h)", what, field, value, data));
    endtask

    task check_flags(input bit late, input bit sos_error, input bit hist_error, input string what);
      logic [31:0] data;

      read_ok(STATUS, data, what);
      if (data[HIST_LATE] !== late || data[SOS_ERROR] !== sos_error || data[HIST_ERROR] !== hist_error)
        fail($sformatf("%s: STATUS %h has HIST_LATE %b SOS_ERROR %b HIST_ERROR %b, expected %b %b %b", what, data,
                       data[HIST_LATE], data[SOS_ERROR], data[HIST_ERROR], late, sos_error, hist_error));
    endtask

    // ------------------------------------------------------------------------
    // Coefficient words
    // ------------------------------------------------------------------------

    task coef_write(input logic [15:0] address, input logic [63:0] data, output int response);
      write_ok(COEF_ADDR, {16'h0, address}, "COEF_ADDR");
      write_ok(COEF_WDATA_LO, data[31:0], "COEF_WDATA_LO");
      reg_write(COEF_WDATA_HI, data[63:32], response);
    endtask

    task coef_read(input logic [15:0] address, output logic [63:0] data, output int response);
      logic [31:0] high;

      write_ok(COEF_ADDR, {16'h0, address}, "COEF_ADDR");
      reg_read(COEF_RDATA_LO, data[31:0], response);
      read_ok(COEF_RDATA_HI, high, "COEF_RDATA_HI");
      data[63:32] = high;
    endtask

    task coef_write_ok(input logic [15:0] address, input logic [63:0] data, input string what);
      int response;

      coef_write(address, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("%s: coefficient write of word %h gave %s", what, address, response_name(response)));
      else
        coef_model[address] = data;
    endtask

    task coef_expect(input logic [15:0] address, input logic [63:0] expected, input string what);
      logic [63:0] data;
      int          response;

      coef_read(address, data, response);
      if (response != RESP_OKAY || data !== expected)
        fail($sformatf("%s: coefficient word %h read %s %h, expected OKAY %h", what, address, response_name(response),
                       data, expected));
    endtask

    // Register writes of a case, with the coefficient words it loads
    task configure(rdc_case c);
      logic [31:0] address_field;
      logic [31:0] low;
      int          response;

      address_field = '0;
      low           = '0;
      foreach (c.writes[i]) begin
        reg_write(c.writes[i].address, c.writes[i].data, response);
        if (response != RESP_OKAY)
          fail($sformatf("%s config line %0d: write of %h to %h gave %s", c.name, i, c.writes[i].data,
                         c.writes[i].address, response_name(response)));
        case (c.writes[i].address)
          COEF_ADDR:     address_field = c.writes[i].data;
          COEF_WDATA_LO: low = c.writes[i].data;
          COEF_WDATA_HI: coef_model[address_field[15:0]] = {c.writes[i].data, low};
          default: ;
        endcase
      end
    endtask

  endclass

endpackage
