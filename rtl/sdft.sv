// Spatial DFT

module sdft
  import pucch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_beat0,
  input  logic [255:0] in_beat1,
  input  re_side_t     in_side,
  output logic         out_valid,
  output logic         out_phase,
  output logic [255:0] out_data,
  output re_side_t     out_side
);

  // look up W16^m = (C - jS) / 2^14
  function automatic logic signed [15:0] cosine(input int lane);
    case (lane)
      1: cosine = 16'sd15137;
      2: cosine = 16'sd11585;
      3: cosine = 16'sd6270;
      5: cosine = -16'sd6270;
      6: cosine = -16'sd11585;
      7: cosine = -16'sd15137;
      default: cosine = 16'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] sine(input int lane);
    case (lane)
      1: sine = 16'sd6270;
      2: sine = 16'sd11585;
      3: sine = 16'sd15137;
      5: sine = 16'sd15137;
      6: sine = 16'sd11585;
      7: sine = 16'sd6270;
      default: sine = 16'sd0;
    endcase
  endfunction

  // The callers add half an LSB before the shift, so a tie only needs the result's LSB
  // cleared. This keeps round half to even to one adder. After a halving the bias bit
  // itself is 0 exactly on a tie.
  function automatic logic signed [17:0] halve18(input logic signed [18:0] biased);
    halve18 = {biased[18:2], biased[1] & biased[0]};
  endfunction

  function automatic logic signed [18:0] halve19(input logic signed [19:0] biased);
    halve19 = {biased[19:2], biased[1] & biased[0]};
  endfunction

  function automatic logic signed [17:0] scale18(input logic signed [31:0] biased);
    scale18 = {biased[31:15], biased[14] & (biased[13:0] != 14'd0)};
  endfunction

  function automatic logic signed [18:0] scale19(input logic signed [32:0] biased);
    scale19 = {biased[32:15], biased[14] & (biased[13:0] != 14'd0)};
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic int bit_reverse3(input int lane);
    bit_reverse3 = ((lane & 1) << 2) | (lane & 2) | ((lane >> 2) & 1);
  endfunction

  // declare the valid and phase bits
  logic stage1_valid;
  logic stage1_phase;
  logic rot16_valid;
  logic rot16_phase;
  logic rot16_first;
  logic stage2_valid;
  logic stage2_phase;
  logic stage3_valid;
  logic stage3_phase;
  logic stage3_first;
  logic rot8_valid;
  logic rot8_phase;
  logic rot8_first;
  logic unit_en;

  // Stage 1 feeds the W16 rotator for two cycles, the sum vector first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_phase <= 1'b0;
      rot16_valid <= 1'b0;
      rot16_phase <= 1'b0;
      rot16_first <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_phase <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_phase <= 1'b0;
      stage3_first <= 1'b0;
      rot8_valid <= 1'b0;
      rot8_phase <= 1'b0;
      rot8_first <= 1'b0;
      out_valid <= 1'b0;
      out_phase <= 1'b0;
      unit_en <= 1'b0;
    end else begin
      stage1_valid <= in_valid | (stage1_valid & ~stage1_phase);
      stage1_phase <= stage1_valid & ~stage1_phase;
      rot16_valid <= stage1_valid;
      rot16_phase <= stage1_phase;
      rot16_first <= stage1_valid & ~stage1_phase;
      stage2_valid <= rot16_valid;
      stage2_phase <= rot16_phase;
      stage3_valid <= stage2_valid;
      stage3_phase <= stage2_phase;
      stage3_first <= stage2_valid & ~stage2_phase;
      rot8_valid <= stage3_valid;
      rot8_phase <= stage3_phase;
      rot8_first <= stage3_first;
      out_valid <= rot8_valid;
      out_phase <= rot8_phase;
      unit_en <= in_valid | stage1_valid | rot16_valid | stage2_valid | stage3_valid;
    end
  end

  // gate each register group
  logic stage1_clk;
  logic unit_clk;
  logic rot16_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic rot8_clk;
  logic stage4_clk;
  logic side2_clk;
  logic side3_clk;
  logic side4_clk;

  // Stage 1 loads in the cycle that in_valid arrives, so its gate hangs on the free clock
  // and takes the sample port's valid flop directly.
  clk_gate u_stage1_gate (
    .clk      (clk),
    .en       (in_valid),
    .test_en  (scan_en),
    .gclk     (stage1_clk)
  );

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_en),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  clk_gate u_rot16_gate (
    .clk      (unit_clk),
    .en       (stage1_valid),
    .test_en  (scan_en),
    .gclk     (rot16_clk)
  );

  clk_gate u_stage2_gate (
    .clk      (unit_clk),
    .en       (rot16_valid),
    .test_en  (scan_en),
    .gclk     (stage2_clk)
  );

  clk_gate u_stage3_gate (
    .clk      (unit_clk),
    .en       (stage2_valid),
    .test_en  (scan_en),
    .gclk     (stage3_clk)
  );

  clk_gate u_rot8_gate (
    .clk      (unit_clk),
    .en       (stage3_valid),
    .test_en  (scan_en),
    .gclk     (rot8_clk)
  );

  clk_gate u_stage4_gate (
    .clk      (unit_clk),
    .en       (rot8_valid),
    .test_en  (scan_en),
    .gclk     (stage4_clk)
  );

  clk_gate u_side2_gate (
    .clk      (unit_clk),
    .en       (rot16_first),
    .test_en  (scan_en),
    .gclk     (side2_clk)
  );

  clk_gate u_side3_gate (
    .clk      (unit_clk),
    .en       (stage3_first),
    .test_en  (scan_en),
    .gclk     (side3_clk)
  );

  clk_gate u_side4_gate (
    .clk      (unit_clk),
    .en       (rot8_first),
    .test_en  (scan_en),
    .gclk     (side4_clk)
  );

  // copy the sideband every second stage
  re_side_t side1;
  re_side_t side2;
  re_side_t side3;

  always_ff @(posedge stage1_clk) begin
    side1 <= in_side;
  end

  always_ff @(posedge side2_clk) begin
    side2 <= side1;
  end

  always_ff @(posedge side3_clk) begin
    side3 <= side2;
  end

  always_ff @(posedge side4_clk) begin
    out_side <= side3;
  end

  // add and subtract the two beats
  logic signed [16:0] sum_re [8];
  logic signed [16:0] sum_im [8];
  logic signed [16:0] difference_re [8];
  logic signed [16:0] difference_im [8];

  for (genvar m = 0; m < 8; m++) begin : g_stage1
    logic signed [15:0] low_re;
    logic signed [15:0] low_im;
    logic signed [15:0] high_re;
    logic signed [15:0] high_im;

    assign low_re = in_beat0[32*m +: 16];
    assign low_im = in_beat0[32*m+16 +: 16];
    assign high_re = in_beat1[32*m +: 16];
    assign high_im = in_beat1[32*m+16 +: 16];

    always_ff @(posedge stage1_clk) begin
      sum_re[m] <= low_re + high_re;
      sum_im[m] <= low_im + high_im;
      difference_re[m] <= low_re - high_re;
      difference_im[m] <= low_im - high_im;
    end
  end

  // rotate the difference vector, bypass the sum vector
  logic signed [17:0] rot16_re [8];
  logic signed [17:0] rot16_im [8];

  for (genvar m = 0; m < 8; m++) begin : g_rot16
    logic signed [17:0] turned_re;
    logic signed [17:0] turned_im;

    if (m == 0) begin : g_one
      assign turned_re = 18'(difference_re[m]);
      assign turned_im = 18'(difference_im[m]);
    end else if (m == 4) begin : g_minus_j
      assign turned_re = 18'(difference_im[m]);
      assign turned_im = -18'(difference_re[m]);
    end else begin : g_multiply
      localparam logic signed [15:0] C = cosine(m);
      localparam logic signed [15:0] S = sine(m);
      logic signed [31:0] product_re;
      logic signed [31:0] product_im;

      assign product_re = difference_re[m] * C + difference_im[m] * S + 32'sd8192;
      assign product_im = difference_im[m] * C - difference_re[m] * S + 32'sd8192;
      assign turned_re = scale18(product_re);
      assign turned_im = scale18(product_im);
    end

    always_ff @(posedge rot16_clk) begin
      if (stage1_phase) begin
        rot16_re[m] <= turned_re;
        rot16_im[m] <= turned_im;
      end else begin
        rot16_re[m] <= 18'(sum_re[m]);
        rot16_im[m] <= 18'(sum_im[m]);
      end
    end
  end

  // combine lanes 4 apart and halve
  logic signed [17:0] stage2_re [8];
  logic signed [17:0] stage2_im [8];

  for (genvar m = 0; m < 4; m++) begin : g_stage2
    logic signed [18:0] upper_re;
    logic signed [18:0] upper_im;
    logic signed [18:0] lower_re;
    logic signed [18:0] lower_im;

    assign upper_re = rot16_re[m] + rot16_re[m+4] + 19'sd1;
    assign upper_im = rot16_im[m] + rot16_im[m+4] + 19'sd1;
    assign lower_re = rot16_re[m] - rot16_re[m+4] + 19'sd1;
    assign lower_im = rot16_im[m] - rot16_im[m+4] + 19'sd1;

    always_ff @(posedge stage2_clk) begin
      stage2_re[m] <= halve18(upper_re);
      stage2_im[m] <= halve18(upper_im);
      stage2_re[m+4] <= halve18(lower_re);
      stage2_im[m+4] <= halve18(lower_im);
    end
  end

  // combine lanes 2 apart, with -j on lanes 6 and 7
  logic signed [18:0] stage3_re [8];
  logic signed [18:0] stage3_im [8];

  for (genvar m = 0; m < 2; m++) begin : g_stage3
    always_ff @(posedge stage3_clk) begin
      stage3_re[m] <= stage2_re[m] + stage2_re[m+2];
      stage3_im[m] <= stage2_im[m] + stage2_im[m+2];
      stage3_re[m+2] <= stage2_re[m] - stage2_re[m+2];
      stage3_im[m+2] <= stage2_im[m] - stage2_im[m+2];
      stage3_re[m+4] <= stage2_re[m+4] + stage2_im[m+6];
      stage3_im[m+4] <= stage2_im[m+4] - stage2_re[m+6];
      stage3_re[m+6] <= stage2_re[m+4] - stage2_im[m+6];
      stage3_im[m+6] <= stage2_im[m+4] + stage2_re[m+6];
    end
  end

  // rotate lanes 5 and 7 by W8
  logic signed [18:0] rot8_re [8];
  logic signed [18:0] rot8_im [8];

  for (genvar m = 0; m < 8; m++) begin : g_rot8
    logic signed [18:0] turned_re;
    logic signed [18:0] turned_im;

    if (m == 5 || m == 7) begin : g_multiply
      localparam logic signed [15:0] C = cosine(m == 5 ? 2 : 6);
      localparam logic signed [15:0] S = sine(m == 5 ? 2 : 6);
      logic signed [32:0] product_re;
      logic signed [32:0] product_im;

      // The magnitude bound of stage 3 keeps each sum of products within 33 bits.
      assign product_re = stage3_re[m] * C + stage3_im[m] * S + 33'sd8192;
      assign product_im = stage3_im[m] * C - stage3_re[m] * S + 33'sd8192;
      assign turned_re = scale19(product_re);
      assign turned_im = scale19(product_im);
    end else begin : g_pass
      assign turned_re = stage3_re[m];
      assign turned_im = stage3_im[m];
    end

    always_ff @(posedge rot8_clk) begin
      rot8_re[m] <= turned_re;
      rot8_im[m] <= turned_im;
    end
  end

  // combine neighbour lanes, with -j on lane 3, then halve and saturate
  logic signed [15:0] beam_re [8];
  logic signed [15:0] beam_im [8];

  for (genvar m = 0; m < 8; m += 2) begin : g_stage4
    logic signed [18:0] right_re;
    logic signed [18:0] right_im;
    logic signed [19:0] upper_re;
    logic signed [19:0] upper_im;
    logic signed [19:0] lower_re;
    logic signed [19:0] lower_im;

    if (m == 2) begin : g_minus_j
      assign right_re = rot8_im[m+1];
      assign right_im = -rot8_re[m+1];
    end else begin : g_pass
      assign right_re = rot8_re[m+1];
      assign right_im = rot8_im[m+1];
    end

    assign upper_re = rot8_re[m] + right_re + 20'sd1;
    assign upper_im = rot8_im[m] + right_im + 20'sd1;
    assign lower_re = rot8_re[m] - right_re + 20'sd1;
    assign lower_im = rot8_im[m] - right_im + 20'sd1;

    // store bit-reversed lanes in beam order
    always_ff @(posedge stage4_clk) begin
      beam_re[bit_reverse3(m)] <= saturate16(halve19(upper_re));
      beam_im[bit_reverse3(m)] <= saturate16(halve19(upper_im));
      beam_re[bit_reverse3(m+1)] <= saturate16(halve19(lower_re));
      beam_im[bit_reverse3(m+1)] <= saturate16(halve19(lower_im));
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_out
    assign out_data[32*j +: 16] = beam_re[j];
    assign out_data[32*j+16 +: 16] = beam_im[j];
  end

endmodule
