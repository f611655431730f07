// Allocation table stand-in

module table_mem_stub (
  input  logic        clk,
  input  logic        tw_en,
  input  logic        tw_half,
  input  logic [6:0]  tw_addr,
  input  logic [63:0] tw_data,
  input  logic        tr_en,
  input  logic        tr_half,
  input  logic [6:0]  tr_addr,
  output logic [63:0] tr_data
);

  logic [63:0] entries [2][128];
  logic [63:0] read_stage;

  // write one entry, read with two cycles of latency
  always_ff @(posedge clk) begin
    if (tw_en) begin
      entries[tw_half][tw_addr] <= tw_data;
    end
    if (tr_en) begin
      read_stage <= entries[tr_half][tr_addr];
    end
    tr_data <= read_stage;
  end

endmodule
