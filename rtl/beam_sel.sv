// Beam selection

module beam_sel
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_phase,
  input  logic [255:0]      in_data,
  input  re_side_t          in_side,
  input  logic [1:0][15:0]  half_beams,
  output logic              out_valid,
  output logic [127:0]      out_data,
  output re_side_t          out_side
);

  // mark the word after the odd beams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & in_phase;
    end
  end

  // The word register loads in the cycle that in_valid arrives, so its gate takes the
  // DFT's valid flop directly.
  logic word_clk;

  clk_gate u_word_gate (
    .clk      (clk),
    .en       (in_valid),
    .test_en  (scan_en),
    .gclk     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_side <= in_side;
  end

  // Beam b arrives in lane b[3:1] of the cycle whose phase is b[0].
  logic [15:0] beams;
  logic [31:0] kept [4];

  assign beams = half_beams[in_side.half];

  for (genvar k = 0; k < 4; k++) begin : g_kept
    logic [3:0] beam;

    assign beam = beams[4*k +: 4];

    always_ff @(posedge word_clk) begin
      if (in_phase == beam[0]) begin
        kept[k] <= in_data[32*beam[3:1] +: 32];
      end
    end

    assign out_data[32*k +: 32] = kept[k];
  end

endmodule
