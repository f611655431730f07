// Result port

module res_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,
  input  logic        scan_en,

  // words from the decision
  input  logic        rw_valid,
  input  logic [63:0] rw_data,
  input  logic        rw_marker,
  output logic        rw_credit,

  // result pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // end-of-slot words taken
  output logic [1:0]  release_half,
  output logic [15:0] slot_gray
);

  localparam int DEPTH = 16;
  localparam int HALF_BIT = 18;

  // stored word, marker above the data
  typedef logic [64:0] word_t;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  word_t      fifo_word [DEPTH];
  logic       fifo_filled;
  word_t      fifo_head;

  logic       stage_valid;
  word_t      stage_word;
  logic       out_valid;
  word_t      out_word;

  // unit clock gate
  logic unit_busy;
  logic unit_enable;
  logic unit_clk;

  assign unit_busy = rw_valid
                   | fifo_filled
                   | stage_valid
                   | out_valid
                   | (|release_half);

  // Keep the unit clock running in reset, so that the gated registers see
  // the synchronous reset from its second cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b1;
    end else begin
      unit_enable <= unit_busy;
    end
  end

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_enable),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // write side
  // The decision gives no notice ahead of a word, so the write pointer and
  // the FIFO entries are gated by rw_valid within its cycle. rw_valid comes
  // from a register of the decision next to this unit.
  logic write_clk;

  clk_gate u_write_gate (
    .clk      (clk),
    .en       (rw_valid | ~rst_n),
    .test_en  (scan_en),
    .gclk     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  entry_clk;
    word_t stored;

    clk_gate u_entry_gate (
      .clk      (clk),
      .en       (rw_valid && write_pointer[3:0] == 4'(i)),
      .test_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {rw_marker, rw_data};
    end

    assign fifo_word[i] = stored;
  end

  // read side
  assign fifo_filled = write_pointer != read_pointer;
  assign fifo_head = fifo_word[read_pointer[3:0]];

  // Every next value is prepared for both levels of res_ready, which then
  // picks one with a 2:1 select in the same cycle.
  logic  stage_free_held;
  logic  pop_held;
  word_t out_word_held;
  word_t stage_word_held;

  assign stage_free_held = !stage_valid || !out_valid;
  assign pop_held = stage_free_held && fifo_filled;
  assign out_word_held = out_valid ? out_word : stage_word;
  assign stage_word_held = pop_held ? fifo_head : stage_word;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
      rw_credit <= 1'b0;
    end else begin
      read_pointer <= res_ready ? read_pointer + 5'(fifo_filled) : read_pointer + 5'(pop_held);
      stage_valid <= res_ready ? fifo_filled : pop_held || (stage_valid && out_valid);
      // Drop the word at the edge at which the reset takes hold, so that no
      // word is offered by a port in reset.
      out_valid <= rst_next_n && (res_ready ? stage_valid : out_valid || stage_valid);
      rw_credit <= res_ready ? fifo_filled : pop_held;
    end
  end

  // stage register, loaded only when the FIFO holds a word
  logic stage_clk;

  clk_gate u_stage_gate (
    .clk      (unit_clk),
    .en       (fifo_filled),
    .test_en  (scan_en),
    .gclk     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= res_ready ? fifo_head : stage_word_held;
  end

  // output register, loaded only from a valid stage
  logic out_clk;

  clk_gate u_out_gate (
    .clk      (unit_clk),
    .en       (stage_valid),
    .test_en  (scan_en),
    .gclk     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= res_ready ? stage_word : out_word_held;
  end

  assign res_valid = out_valid;
  assign res_data = out_word[63:0];

  // release a half when its end-of-slot word is taken
  logic out_marker;

  assign out_marker = out_word[64];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      release_half <= '0;
    end else begin
      release_half[0] <= res_ready && out_valid && out_marker && !out_word[HALF_BIT];
      release_half[1] <= res_ready && out_valid && out_marker && out_word[HALF_BIT];
    end
  end

  // count end-of-slot words in Gray code
  logic [15:0] slot_count;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_gray <= '0;
    end else begin
      if (|release_half) begin
        slot_count <= slot_count + 16'd1;
      end
      slot_gray <= slot_count ^ (slot_count >> 1);
    end
  end

endmodule
