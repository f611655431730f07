// Allocation tables

module alloc_tab (
  // write port on cfg_clk
  input  logic        wclk,
  input  logic        tw_en,
  input  logic        tw_half,
  input  logic [6:0]  tw_addr,
  input  logic        tw_word,
  input  logic [31:0] tw_data,

  // read port on core_clk
  input  logic        rclk,
  input  logic        tr_en,
  input  logic        tr_half,
  input  logic [6:0]  tr_addr,
  output logic [63:0] tr_data,

  input  logic        scan_en
);

  // place the word in the entry
  logic [63:0] write_mask;
  logic [63:0] write_data;

  assign write_mask = tw_word ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  assign write_data = {tw_data, tw_data};

  // one table per half
  logic [1:0][63:0] table_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_table
    logic write_en;
    logic read_en;

    assign write_en = tw_en && tw_half == 1'(h);
    assign read_en = tr_en && tr_half == 1'(h);

    sram_table u_sram (
      .wclk     (wclk),
      .wen      (write_en),
      .waddr    (tw_addr),
      .wmask    (write_mask),
      .wdata    (write_data),
      .rclk     (rclk),
      .ren      (read_en),
      .raddr    (tr_addr),
      .rdata    (table_rdata[h]),
      .scan_en  (scan_en)
    );
  end

  // note the read in flight
  logic read_next;
  logic read_half;

  always_ff @(posedge rclk) begin
    read_next <= tr_en;
    if (tr_en) begin
      read_half <= tr_half;
    end
  end

  // register the entry
  logic read_clk;

  clk_gate u_read_gate (
    .clk      (rclk),
    .en       (read_next),
    .test_en  (scan_en),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tr_data <= table_rdata[read_half];
  end

endmodule
