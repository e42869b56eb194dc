// ----------------------------------------------------------------------
// pdc_sram_256x64.sv
// Wrapper of the fakeram_256x64 macro
// ----------------------------------------------------------------------

module pdc_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable is held low in scan shift and in reset. After a shift the
  // enable and write flops hold scan data until the first edge that
  // samples the reset, and the macro samples them at that same edge.
  logic chip_enable;

  assign chip_enable = enable & ~scan_en & ~reset;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
