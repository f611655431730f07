// Grid buffer stand-in

module grid_mem_stub (
  input  logic         clk,
  input  logic         gw_en,
  input  logic         gw_half,
  input  logic [9:0]   gw_row,
  input  logic [127:0] gw_data,
  input  logic         gr_en,
  input  logic         gr_half,
  input  logic [9:0]   gr_row,
  output logic [127:0] gr_data
);

  logic [127:0] rows [2][1024];
  logic [127:0] read_stage;

  // write one row, read with two cycles of latency
  always_ff @(posedge clk) begin
    if (gw_en) begin
      rows[gw_half][gw_row] <= gw_data;
    end
    if (gr_en) begin
      read_stage <= rows[gr_half][gr_row];
    end
    gr_data <= read_stage;
  end

endmodule
