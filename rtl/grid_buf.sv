// Grid buffer

module grid_buf (
  input  logic         clk,
  input  logic         scan_en,

  // write port from the grid writer
  input  logic         gw_en,
  input  logic         gw_half,
  input  logic [9:0]   gw_row,
  input  logic [127:0] gw_data,

  // read port from the sequencer
  input  logic         gr_en,
  input  logic         gr_half,
  input  logic [9:0]   gr_row,
  output logic [127:0] gr_data
);

  // open the unit clock a cycle after a read
  logic unit_en;
  logic unit_clk;

  always_ff @(posedge clk) begin
    unit_en <= gr_en;
  end

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_en),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // one channel per SRAM pair, pair p holding SRAM p of each half
  logic [3:0]        read_next;
  logic [3:0][127:0] read_data;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic              write_hit;
    logic              write_en;
    logic              write_clk;
    logic              write_half;
    logic [7:0]        write_addr;
    logic [127:0]      write_data;
    logic              read_pending;
    logic              read_half;
    logic              read_clk;
    logic [127:0]      read_word;
    logic [1:0][127:0] sram_rdata;

    // note the requests for this pair
    assign write_hit = gw_en && gw_row[1:0] == 2'(p);

    always_ff @(posedge clk) begin
      write_en <= write_hit;
      read_pending <= gr_en && gr_row[1:0] == 2'(p);
      if (gr_en && gr_row[1:0] == 2'(p)) begin
        read_half <= gr_half;
      end
    end

    // This gate takes gw_en within its cycle, as the sample edge gates take
    // smp_valid. gw_en and gw_row come straight from grid writer flops.
    clk_gate u_write_gate (
      .clk      (clk),
      .en       (write_hit),
      .test_en  (scan_en),
      .gclk     (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_half <= gw_half;
      write_addr <= gw_row[9:2];
      write_data <= gw_data;
    end

    // SRAM p of each half
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       read_hit;
      logic       write_here;
      logic       sram_ce;
      logic [7:0] sram_addr;

      assign read_hit = gr_en && gr_half == 1'(h) && gr_row[1:0] == 2'(p);
      assign write_here = write_en && write_half == 1'(h);
      assign sram_ce = read_hit || write_here;
      assign sram_addr = read_hit ? gr_row[9:2] : write_addr;

      sram_grid u_sram (
        .clk      (clk),
        .ce       (sram_ce),
        .we       (write_here),
        .addr     (sram_addr),
        .wdata    (write_data),
        .rdata    (sram_rdata[h]),
        .scan_en  (scan_en)
      );
    end

    // register the read word in the channel
    clk_gate u_read_gate (
      .clk      (unit_clk),
      .en       (read_pending),
      .test_en  (scan_en),
      .gclk     (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= sram_rdata[read_half];
    end

    assign read_next[p] = read_pending;
    assign read_data[p] = read_word;
  end

  // select the pair that was read
  logic [3:0] read_sel;

  always_ff @(posedge unit_clk) begin
    if (|read_next) begin
      read_sel <= read_next;
    end
  end

  always_comb begin
    gr_data = '0;
    for (int p = 0; p < 4; p++) begin
      gr_data = gr_data | (read_data[p] & {128{read_sel[p]}});
    end
  end

endmodule
