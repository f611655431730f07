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

  fakeregfile_128x64 u_macro (
    .wclk       (wclk),
    .wen_in     (wen && !scan_en),
    .waddr_in   (waddr),
    .wdata_in   (wdata),
    .wmask_in   (wmask),
    .rclk       (rclk),
    .ren_in     (ren && !scan_en),
    .raddr_in   (raddr),
    .rdata_out  (rdata)
  );

endmodule
