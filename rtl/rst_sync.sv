// Reset synchronizer

module rst_sync (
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

  assign rst_n = stage2_n;
  assign rst_next_n = stage1_n;

endmodule
