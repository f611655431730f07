// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic       core_clk;
  logic       cfg_clk;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;

  pucch_det dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .smp_valid   (1'b0),
    .smp_ready   (),
    .smp_data    ('0),
    .smp_tag     ('0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain lengths, inversions and flop probes of this netlist
  `include "chains.svh"

  // Shift a walking one, then an alternating pattern, then random bits,
  // each long enough to fill the longest chain.
  localparam int WALK_END = LONGEST + 16;
  localparam int ALTERNATE_END = WALK_END + LONGEST;
  localparam int TOTAL = ALTERNATE_END + LONGEST;
  localparam int SNAPSHOT_EVERY = 101;

  bit pattern [CHAINS][TOTAL];
  int walk_at [CHAINS];

  initial begin
    bit [31:0] random;
    for (int chain = 0; chain < CHAINS; chain++) begin
      walk_at[chain] = 2 + chain;
      random = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
      for (int cycle = 0; cycle < TOTAL; cycle++) begin
        if (cycle < WALK_END) begin
          pattern[chain][cycle] = cycle == walk_at[chain];
        end else if (cycle < ALTERNATE_END) begin
          pattern[chain][cycle] = 1'((cycle + chain) % 2);
        end else begin
          random ^= random << 13;
          random ^= random >> 17;
          random ^= random << 5;
          pattern[chain][cycle] = random[0];
        end
      end
    end
  end

  // both clocks in phase, falling edge first
  initial begin
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  int first_bad_shift [CHAINS];
  logic first_bad_value [CHAINS];
  int first_bad_flop [CHAINS];
  int measured_length [CHAINS];
  logic pulse_value [CHAINS];
  logic [1:0] recent [CHAINS];

  // Compare every flop with the bit it must hold after edge number last_edge.
  task automatic check_flops(int last_edge);
    sample_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < LENGTH[chain] && flop < first_bad_flop[chain]; flop++) begin
        if (state[chain][flop] !== (pattern[chain][last_edge - flop] ^ FLOP_INVERT[chain][flop])) begin
          first_bad_flop[chain] = flop;
        end
      end
    end
  endtask

  initial begin
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad_shift[chain] = -1;
      first_bad_flop[chain] = LENGTH[chain];
      measured_length[chain] = -1;
      recent[chain] = 'x;
    end
    scan_in = '0;
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts at %.0f ns", CHAINS, LONGEST, TOTAL, PERIOD_NS);

    // Drive bit number cycle before rising edge number cycle, and read
    // the outputs of the edge before.
    for (int cycle = 0; cycle <= TOTAL; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle - LENGTH[chain] >= 0) begin
            expected = pattern[chain][cycle - LENGTH[chain]] ^ OUT_INVERT[chain];
            if (scan_out[chain] !== expected && first_bad_shift[chain] < 0) begin
              first_bad_shift[chain] = cycle;
              first_bad_value[chain] = scan_out[chain];
            end
          end

          // Time the walking one as a lone pulse of either polarity, so that
          // a chain that lost or gained an inversion still shows its length.
          if (cycle <= WALK_END && measured_length[chain] < 0 && !$isunknown({recent[chain], scan_out[chain]})
              && recent[chain][0] != recent[chain][1] && scan_out[chain] == recent[chain][1]) begin
            measured_length[chain] = cycle - 1 - walk_at[chain];
            pulse_value[chain] = recent[chain][0];
          end
          recent[chain] = {recent[chain][0], scan_out[chain]};
        end
      end
      if (cycle >= ALTERNATE_END && (cycle - ALTERNATE_END) % SNAPSHOT_EVERY == 0 || cycle == TOTAL) begin
        check_flops(cycle - 1);
      end
      if (cycle < TOTAL) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      case (cycle)
        0: $display("scan shift: walking one");
        WALK_END: $display("scan shift: alternating pattern");
        ALTERNATE_END: $display("scan shift: random pattern, flops compared every %0d shifts", SNAPSHOT_EVERY);
        default: if (cycle % 2000 == 0) $display("scan shift: %0d shifts done", cycle);
      endcase
    end

    // verdict per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad_shift[chain] < 0 && first_bad_flop[chain] == LENGTH[chain] && measured_length[chain] == LENGTH[chain]) begin
        $display("scan shift: chain %0d passes, %0d flops, %0s at the output", chain, LENGTH[chain],
                 OUT_INVERT[chain] ? "inverted" : "not inverted");
        continue;
      end
      failed++;
      if (measured_length[chain] < 0) begin
        $display("scan shift: chain %0d FAILS, %0d flops in the report, the walking one never came out",
                 chain, LENGTH[chain]);
      end else begin
        $display("scan shift: chain %0d FAILS, the walking one came out after %0d shifts as a %b, expected after %0d as a %b",
                 chain, measured_length[chain], pulse_value[chain], LENGTH[chain], !OUT_INVERT[chain]);
      end
      if (first_bad_shift[chain] >= 0) begin
        $display("scan shift: chain %0d scan_out was %b after shift %0d, expected %b", chain,
                 first_bad_value[chain], first_bad_shift[chain],
                 pattern[chain][first_bad_shift[chain] - LENGTH[chain]] ^ OUT_INVERT[chain]);
      end
      if (first_bad_flop[chain] < LENGTH[chain]) begin
        $display("scan shift: chain %0d breaks at flop %0d", chain, first_bad_flop[chain]);
      end
    end
    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
