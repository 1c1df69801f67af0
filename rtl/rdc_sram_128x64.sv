// ============================================================================
// rdc_sram_128x64.sv
// 128x64 1R1W register file with registered read data
// ============================================================================

module rdc_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        read_done;

  fakeregfile_128x64 u_sram (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_read_data;
    end
  end

endmodule
