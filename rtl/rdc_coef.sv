// ============================================================================
// rdc_coef.sv
// Base coefficient memory, two copies
// ============================================================================

module rdc_coef (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_reset_seen_n,
  input  logic          read_start,
  input  logic          read_active,
  input  logic [3:0]    cfg_zone,
  input  logic [3:0]    coef_phase,
  input  logic          coef_req_toggle,
  input  logic          coef_req_write,
  input  logic [10:0]   coef_req_address,
  input  logic [63:0]   coef_req_wdata,
  output logic [191:0]  base0,
  output logic [191:0]  base1,
  output logic          coef_ack_toggle,
  output logic          coef_ack_error,
  output logic [63:0]   coef_ack_rdata
);

  // --------------------------------------------------------------------------
  // Zone of the read
  // --------------------------------------------------------------------------

  logic [3:0] zone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone <= '0;
    end else if (read_start) begin
      zone <= cfg_zone;
    end
  end

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  // The detector stays at 0 while either domain is in reset, as the register
  // side's request toggle does, so no false edge is seen when a reset ends.
  //
  // The request is registered, toggle and fields together, before it is
  // compared. A register reset can clear the toggle and fields one edge
  // before reg_reset_seen_n follows. The extra edge lets reg_reset_seen_n
  // stop the detector before that change is taken as a request, and a real
  // request still uses the fields as they were before the reset.
  logic        handshake_run;
  logic        request_toggle;
  logic        request_write;
  logic [10:0] request_address;
  logic [63:0] request_data;
  logic        request_seen;
  logic        request_new;
  logic        request_refused;
  logic        request_taken;

  assign handshake_run   = rst_n & reg_reset_seen_n;
  assign request_new     = request_toggle ^ request_seen;
  assign request_refused = request_new & (read_active | (request_address[9:8] == 2'd3));
  assign request_taken   = request_new & ~request_refused;

  always_ff @(posedge clk) begin
    request_write   <= coef_req_write;
    request_address <= coef_req_address;
    request_data    <= coef_req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!handshake_run) begin
      request_toggle <= 1'b0;
      request_seen   <= 1'b0;
    end else begin
      request_toggle <= coef_req_toggle;
      request_seen   <= request_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------

  logic       access_valid;
  logic       access_done;
  logic       access_write;
  logic       access_copy;
  logic [1:0] access_reader;
  logic [7:0] access_row;

  always_ff @(posedge clk) begin
    if (!handshake_run) begin
      access_valid <= 1'b0;
      access_done  <= 1'b0;
    end else begin
      access_valid <= request_taken;
      access_done  <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write  <= 1'b0;
      access_row    <= '0;
    end else if (request_taken) begin
      access_write  <= request_write;
      access_row    <= request_address[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  // The register side learns of a core reset only through core_ready, which
  // can fall as late as the third core edge of the reset. The acknowledge is
  // held for two edges and cleared on the third, so the register side never
  // sees the clear before the reset and cannot take it as an acknowledge.
  logic [1:0] core_reset_history;
  logic       ack_clear;

  always_ff @(posedge clk) begin
    core_reset_history <= {core_reset_history[0], rst_n};
  end

  assign ack_clear = !reg_reset_seen_n | (!rst_n & !core_reset_history[1]);

  always_ff @(posedge clk) begin
    if (ack_clear) begin
      coef_ack_toggle <= 1'b0;
      coef_ack_error  <= 1'b0;
    end else if (!handshake_run) begin
      coef_ack_toggle <= coef_ack_toggle;
      coef_ack_error  <= coef_ack_error;
    end else if (request_refused) begin
      coef_ack_toggle <= ~coef_ack_toggle;
      coef_ack_error  <= 1'b1;
    end else if (access_done) begin
      coef_ack_toggle <= ~coef_ack_toggle;
      coef_ack_error  <= 1'b0;
    end
  end

  // The copy and reader fields select the read data, so they are cleared
  // with the acknowledge. A word acknowledged just before a core reset can
  // then still be taken by the register side.
  always_ff @(posedge clk) begin
    if (ack_clear) begin
      access_copy   <= 1'b0;
      access_reader <= '0;
    end else if (handshake_run & request_taken) begin
      access_copy   <= request_address[10];
      access_reader <= request_address[9:8];
    end
  end

  // The wrapper outputs hold the fetched word until the next macro read,
  // and none can follow before the register side has taken the data.
  always_comb begin
    case ({access_copy, access_reader})
      3'b000:  coef_ack_rdata = base0[63:0];
      3'b001:  coef_ack_rdata = base0[127:64];
      3'b010:  coef_ack_rdata = base0[191:128];
      3'b100:  coef_ack_rdata = base1[63:0];
      3'b101:  coef_ack_rdata = base1[127:64];
      3'b110:  coef_ack_rdata = base1[191:128];
      default: coef_ack_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------

  // A granted access takes the macros for its one cycle, which ends on a
  // reg_clk edge, so the request fields are still those of the request.
  logic [5:0] chip_enable;
  logic       write_enable;
  logic [7:0] address;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int reader = 0; reader < 3; reader++) begin
        if (access_valid) begin
          chip_enable[3*copy+reader] = (access_copy == copy[0]) && (access_reader == reader[1:0]);
        end else begin
          chip_enable[3*copy+reader] = read_active;
        end
      end
    end
  end

  assign write_enable = access_valid & access_write;
  assign address      = access_valid ? access_row : {zone, coef_phase};

  // --------------------------------------------------------------------------
  // Copy 0
  // --------------------------------------------------------------------------

  rdc_sram_256x64 u_copy0_reader0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (request_data),
    .read_data    (base0[63:0])
  );

  rdc_sram_256x64 u_copy0_reader1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (request_data),
    .read_data    (base0[127:64])
  );

  rdc_sram_256x64 u_copy0_reader2 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (request_data),
    .read_data    (base0[191:128])
  );

  // --------------------------------------------------------------------------
  // Copy 1
  // --------------------------------------------------------------------------

  rdc_sram_256x64 u_copy1_reader0 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (request_data),
    .read_data    (base1[63:0])
  );

  rdc_sram_256x64 u_copy1_reader1 (
    .clk          (clk),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (request_data),
    .read_data    (base1[127:64])
  );

  rdc_sram_256x64 u_copy1_reader2 (
    .clk          (clk),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (request_data),
    .read_data    (base1[191:128])
  );

endmodule
