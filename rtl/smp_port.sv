// Sample port

module smp_port
  import pucch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
  input  logic             scan_en,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [255:0]     smp_data,
  input  logic [15:0]      smp_tag,
  input  logic [1:0]       half_armed,
  input  logic [1:0]       half_filling,
  input  logic [1:0][1:0]  half_slot,
  output logic             re_valid,
  output logic [255:0]     re_beat0,
  output logic [255:0]     re_beat1,
  output re_side_t         re_side,
  output logic             ev_partial
);

  // declare the handshake
  logic valid_pin;
  logic accepted;

  // Capture the pin alone, so that only a buffer sits ahead of the flop.
  always_ff @(posedge clk) begin
    valid_pin <= smp_valid;
  end

  // Follow the synchronizer's first stage, so that ready falls at the edge at
  // which the reset takes hold and no beat is taken into a port in reset.
  always_ff @(posedge clk) begin
    smp_ready <= rst_next_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= smp_ready;
    end
  end

  // capture the beat at the edge
  logic         edge_clk;
  logic [255:0] edge_data;
  logic [15:0]  edge_tag;

  // smp_valid enables this gate within its own cycle, so that the first beat after a gap
  // is kept.
  clk_gate u_edge_gate (
    .clk      (clk),
    .en       (smp_valid),
    .test_en  (scan_en),
    .gclk     (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_data <= smp_data;
    edge_tag <= smp_tag;
  end

  // compare the tag with the open RB-symbol
  logic       beat;
  logic       open;
  logic       odd;
  logic [3:0] index;
  logic [15:0] tag;
  logic       complete;
  logic       changed;
  logic       start;

  assign beat = valid_pin & accepted;
  assign complete = (index == 4'd11) & ~odd;
  assign changed = edge_tag != tag;
  assign start = ~open | changed | complete;

  // choose the half at beat 0
  logic [1:0] slot_match;
  logic [1:0] fill_match;
  logic [1:0] arm_match;
  logic       route_keep;
  logic       route_half;

  for (genvar h = 0; h < 2; h++) begin : g_match
    assign slot_match[h] = half_slot[h] == edge_tag[15:14];
    assign fill_match[h] = half_filling[h] & slot_match[h];
    assign arm_match[h] = half_armed[h] & slot_match[h];
  end

  assign route_keep = |fill_match | |arm_match;
  assign route_half = ~fill_match[0] & (fill_match[1] | (~arm_match[0] & arm_match[1]));

  // Of the RB-symbol state only open needs a reset, because the first beat after it
  // rewrites the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      re_valid <= 1'b0;
      ev_partial <= 1'b0;
    end else begin
      open <= open | beat;
      re_valid <= beat & ~start & odd;
      ev_partial <= beat & open & changed & ~complete;
    end
  end

  // shift the beats and step the RB-symbol state
  logic beat_clk;
  logic keep;
  logic half;

  clk_gate u_beat_gate (
    .clk      (clk),
    .en       (valid_pin),
    .test_en  (scan_en),
    .gclk     (beat_clk)
  );

  // Beat 1 always follows its beat 0 directly, so the pair is simply the last two beats and
  // the 512 beat flops need no load enable.
  always_ff @(posedge beat_clk) begin
    re_beat0 <= re_beat1;
    re_beat1 <= edge_data;
  end

  always_ff @(posedge beat_clk) begin
    if (beat) begin
      if (start) begin
        tag <= edge_tag;
        keep <= route_keep;
        half <= route_half;
        index <= 4'd0;
        odd <= 1'b1;
      end else if (odd) begin
        odd <= 1'b0;
      end else begin
        index <= index + 4'd1;
        odd <= 1'b1;
      end
    end
  end

  // assemble the sideband
  assign re_side.keep = keep;
  assign re_side.half = half;
  assign re_side.slot = tag[15:14];
  assign re_side.last = tag[13];
  assign re_side.symbol = tag[12:9];
  assign re_side.rb = tag[8:0];
  assign re_side.index = index;

endmodule
