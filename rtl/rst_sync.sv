// Reset synchronizer

module rst_sync #(
  parameter bit EARLY = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n,
  output logic rst_next_n
);

  logic stage1_n;
  logic stage2_n;

  // sample the pin, then settle
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // With EARLY set, one more stage gives the domain its reset a cycle after
  // the synchronized level, so that ports can follow that level and close at
  // the edge at which the reset takes hold. The first stage then feeds
  // nothing but the second.
  if (EARLY) begin : g_early
    logic stage3_n;

    always_ff @(posedge clk) begin
      stage3_n <= stage2_n;
    end

    assign rst_n = stage3_n;
    assign rst_next_n = stage2_n;
  end else begin : g_plain
    assign rst_n = stage2_n;
    assign rst_next_n = 1'b1;
  end

endmodule
