// Grid SRAM wrapper

module sram_grid (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         scan_en
);

  logic enable;
  logic macro_clk;

  // disable the macro in shift
  assign enable = ce && !scan_en;

  // Clock the macro only in the cycles that read or write it. The macro
  // holds its read data between reads, so nothing changes at its outputs.
  clk_gate u_clock_gate (
    .clk      (clk),
    .en       (enable),
    .test_en  (scan_en),
    .gclk     (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk      (macro_clk),
    .ce_in    (enable),
    .we_in    (we),
    .addr_in  (addr),
    .wd_in    (wdata),
    .rd_out   (rdata)
  );

endmodule
