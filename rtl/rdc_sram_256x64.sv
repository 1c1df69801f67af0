// ============================================================================
// rdc_sram_256x64.sv
// 256x64 SRAM with registered read data
// ============================================================================

module rdc_sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        read_done;

  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_done <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_read_data;
    end
  end

endmodule
