// Table SRAM wrapper

module sram_table (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  logic write_enable;
  logic read_enable;
  logic macro_wclk;
  logic macro_rclk;

  // disable both ports in shift
  assign write_enable = wen && !scan_en;
  assign read_enable = ren && !scan_en;

  // Clock each port only in the cycles that use it. The read data holds
  // between reads.
  clk_gate u_write_gate (
    .clk      (wclk),
    .en       (write_enable),
    .test_en  (scan_en),
    .gclk     (macro_wclk)
  );

  clk_gate u_read_gate (
    .clk      (rclk),
    .en       (read_enable),
    .test_en  (scan_en),
    .gclk     (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk       (macro_wclk),
    .wen_in     (write_enable),
    .waddr_in   (waddr),
    .wdata_in   (wdata),
    .wmask_in   (wmask),
    .rclk       (macro_rclk),
    .ren_in     (read_enable),
    .raddr_in   (raddr),
    .rdata_out  (rdata)
  );

endmodule
