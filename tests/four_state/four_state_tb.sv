// Four-state reset testbench

`timescale 1ns/100fs

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h5043_0002;
  localparam logic [9:0] ID_ADDR = 10'h000;
  localparam logic [9:0] STATUS_ADDR = 10'h001;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic [9:0]   cfg_addr = '0;
  wire          smp_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [8:0]   scan_out;

  // All inputs but the register request stay at 0 throughout.
  pucch_det dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .smp_data    ('0),
    .smp_tag     ('0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .cfg_req     (cfg_req),
    .cfg_we      (1'b0),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   ('0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // Check from the release of each reset pin on. Each signal reports its
  // first unknown value and then counts the rest.
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  int unknowns = 0;
  int faults = 0;
  int samples = 0;
  string seen [string];

  function automatic void expect_known(string name, logic [63:0] value, int width);
    string bits;
    if (!$isunknown(value)) begin
      return;
    end
    unknowns++;
    if (!seen.exists(name)) begin
      seen[name] = "";
      bits = $sformatf("%b", value);
      $display("four state: %s is %s at %.3f ns", name, bits.substr(64 - width, 63), $realtime);
    end
  endfunction

  always @(core_clk or cfg_clk) begin
    if (core_checked) begin
      expect_known("smp_ready", smp_ready, 1);
      expect_known("res_valid", res_valid, 1);
      if (res_valid !== 1'b0) begin
        expect_known("res_data while res_valid is not 0", res_data, 64);
      end
    end
    if (cfg_checked) begin
      expect_known("cfg_ack", cfg_ack, 1);
      if (cfg_ack !== 1'b0) begin
        expect_known("cfg_rdata while cfg_ack is not 0", cfg_rdata, 32);
      end
    end
    if (core_checked && cfg_checked) begin
      expect_known("scan_out", scan_out, 9);
    end
    if (core_checked || cfg_checked) begin
      samples++;
    end
  end

  // Read one register. Call it on a falling edge of cfg_clk, so that the
  // request is taken at the next rising edge.
  task automatic read_register(input logic [9:0] addr, output logic [31:0] data);
    cfg_addr = addr;
    cfg_req = 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        data = cfg_rdata;
        cfg_req = 1'b0;
        $display("four state: read 0x%03h gave 0x%08h after %0d cycles at %.3f ns", addr, data, cycle + 1, $realtime);
        return;
      end
    end
    cfg_req = 1'b0;
    data = 'x;
    faults++;
    $display("four state: read 0x%03h got no cfg_ack within 16 cycles", addr);
  endtask

  initial begin
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
    $display("four state: core_rst_n released at %.3f ns", $realtime);
  end

  initial begin
    logic [31:0] data;

    $display("four state: both resets low from an unknown start, inputs at 0");
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_checked = 1'b1;
    $display("four state: cfg_rst_n released at %.3f ns", $realtime);

    // register access in the first cycle after the reset
    read_register(ID_ADDR, data);
    if (data !== ID_VALUE) begin
      faults++;
      $display("four state: ID read 0x%08h, expected 0x%08h", data, ID_VALUE);
    end
    read_register(STATUS_ADDR, data);
    expect_known("STATUS", 64'(data), 32);

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge cfg_clk);
      if (cycle % 100 == 99) begin
        $display("four state: %0d cfg_clk cycles after reset, %0d unknown samples so far", cycle + 1, unknowns);
      end
    end

    $display("four state: at the end smp_ready %b, res_valid %b, cfg_ack %b, scan_out %b",
             smp_ready, res_valid, cfg_ack, scan_out);
    if (!core_checked || !cfg_checked || samples == 0) begin
      $error("four state: FAIL, the outputs were never checked");
    end else if (unknowns > 0 || faults > 0) begin
      $error("four state: FAIL, %0d unknown samples on %0d signals, %0d failed reads", unknowns, seen.num(), faults);
    end else begin
      $display("four state: PASS, %0d samples known from reset on", samples);
    end
    $finish;
  end

endmodule
