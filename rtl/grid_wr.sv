// Grid writer

module grid_wr
  import pucch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // arm handshake
  input  logic [1:0]                       arm_req,
  input  arm_fields_t [1:0]                arm_fields,
  output logic [1:0]                       own,

  // resource elements from the beam selector
  input  logic                             in_valid,
  input  logic [127:0]                     in_data,
  input  re_side_t                         in_side,

  // half state and armed fields
  output logic [1:0]                       half_armed,
  output logic [1:0]                       half_filling,
  output logic [1:0][1:0]                  half_slot,
  output logic [1:0][15:0]                 half_beams,
  output logic [1:0][15:0]                 half_noise,
  output logic [1:0][7:0]                  half_count,

  // grid write port
  output logic                             gw_en,
  output logic                             gw_half,
  output logic [9:0]                       gw_row,
  output logic [127:0]                     gw_data,

  // tag directories
  output logic [1:0][RBSYM_MAX-1:0][12:0]  dir_tag,
  output logic [1:0][6:0]                  dir_fill,

  // closed halves and releases
  output logic                             close_valid,
  output logic                             close_half,
  output logic                             close_missed,
  input  logic [1:0]                       release_half,

  // drop counter and error events
  output logic [15:0]                      drop_gray,
  output logic                             ev_drop,
  output logic                             ev_repeat,
  output logic                             ev_overflow,
  output logic                             ev_no_last,
  output logic                             ev_missed
);

  localparam int LAST_INDEX = RES_PER_RB - 1;

  // half state
  logic [1:0]       armed;
  logic [1:0]       filling;
  logic [1:0]       closed;
  logic [1:0]       release_pending;
  logic [1:0]       taking;
  logic [1:0][6:0]  fill;
  arm_fields_t [1:0] fields;

  // current RB-symbol
  logic writing;
  logic write_half;
  logic [1:0] commit;

  // pending second close
  logic pending_valid;
  logic pending_half;
  logic pending_missed;

  // free-running captures
  logic       word_valid;
  logic [1:0] release_seen;

  // unit clock gate
  logic unit_busy;
  logic unit_enable;
  logic unit_clk;

  assign unit_busy = in_valid
                   | word_valid
                   | writing
                   | pending_valid
                   | (|release_half)
                   | (|release_pending)
                   | (|(arm_req & ~own));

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

  // capture unannounced inputs
  // A half is taken on the free clock, so that the armed fields are loaded
  // in the cycle after the synchronized request is first seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      release_seen <= '0;
      taking <= '0;
    end else begin
      word_valid <= in_valid;
      release_seen <= release_half;
      taking <= arm_req & ~own & ~taking;
    end
  end

  // match the incoming tag in both directories
  logic [12:0] in_tag;
  logic [1:0]  in_repeat;

  assign in_tag = {in_side.symbol, in_side.rb};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      in_repeat[h] = 1'b0;
      for (int i = 0; i < RBSYM_MAX; i++) begin
        if (i < fill[h] && dir_tag[h][i] == in_tag) begin
          in_repeat[h] = 1'b1;
        end
      end
    end
  end

  // input register
  // The beam selector gives no notice ahead of a word, so this group is
  // gated by in_valid within its cycle. in_valid comes from a register of
  // the beam selector next to this one.
  logic         input_clk;
  logic [127:0] word_data;
  re_side_t     word_side;
  logic [1:0]   word_repeat;

  clk_gate u_input_gate (
    .clk      (clk),
    .en       (in_valid),
    .test_en  (scan_en),
    .gclk     (input_clk)
  );

  always_ff @(posedge input_clk) begin
    word_data <= in_data;
    word_side <= in_side;
    word_repeat <= in_repeat;
  end

  // Words are at least two cycles apart, so word_data still holds a word in
  // the cycle after its write was decided and drives the grid directly.
  assign gw_data = word_data;

  // decode the word
  logic start_word;
  logic end_word;
  logic target;
  logic slot_match;
  logic to_filling;
  logic to_armed;
  logic repeat_close;
  logic overflow_close;
  logic start_write;
  logic commit_word;
  logic drop_word;
  logic last_close;
  logic [1:0] slot_ahead [2];
  logic [1:0] no_last;
  logic [1:0] missed;
  logic [1:0] close;

  assign start_word = word_valid && word_side.index == 4'd0;
  assign end_word = word_valid && word_side.index == 4'(LAST_INDEX);
  assign target = word_side.half;
  assign slot_match = fields[target].slot == word_side.slot;
  assign to_filling = start_word && word_side.keep && filling[target] && slot_match;
  assign to_armed = start_word && word_side.keep && armed[target] && slot_match;
  assign repeat_close = to_filling && word_repeat[target];
  assign overflow_close = to_filling && !word_repeat[target] && fill[target] == 7'(RBSYM_MAX);
  assign start_write = to_armed || (to_filling && !repeat_close && !overflow_close);
  assign commit_word = |commit;
  assign drop_word = end_word && !commit_word;
  assign last_close = commit_word && word_side.last;

  // apply the closing rules of each half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      slot_ahead[h] = word_side.slot - fields[h].slot;
      no_last[h] = start_word && filling[h] && fields[h].slot != word_side.slot;
      missed[h] = start_word && armed[h] && (slot_ahead[h] == 2'd1 || slot_ahead[h] == 2'd2);
      close[h] = no_last[h]
               || missed[h]
               || ((repeat_close || overflow_close) && target == 1'(h))
               || (last_close && write_half == 1'(h));
    end
  end

  // order two closes of one word
  // The half that was filling goes first. Two missed halves go in half order.
  logic both_close;
  logic first_half;

  assign both_close = close[0] && close[1];
  assign first_half = both_close ? (missed[0] && !missed[1]) : close[1];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_half <= 1'b0;
      close_missed <= 1'b0;
      pending_valid <= 1'b0;
      pending_half <= 1'b0;
      pending_missed <= 1'b0;
    end else begin
      close_valid <= pending_valid || (|close);
      pending_valid <= both_close;
      if (pending_valid) begin
        close_half <= pending_half;
        close_missed <= pending_missed;
      end else if (|close) begin
        close_half <= first_half;
        close_missed <= missed[first_half];
      end
      if (both_close) begin
        pending_half <= !first_half;
        pending_missed <= missed[!first_half];
      end
    end
  end

  // track the RB-symbol being written
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_half <= 1'b0;
      commit <= '0;
    end else begin
      if (start_word) begin
        writing <= start_write;
        write_half <= target;
      end else if (end_word) begin
        writing <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        commit[h] <= in_valid && in_side.index == 4'(LAST_INDEX) && writing && write_half == 1'(h);
      end
    end
  end

  // write the grid
  logic       row_half;
  logic [6:0] row_fill;
  logic [9:0] row_base;

  assign row_half = start_word ? target : write_half;
  assign row_fill = fill[row_half];
  assign row_base = {row_fill, 3'b000} + {1'b0, row_fill, 2'b00};

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      gw_en <= 1'b0;
      gw_half <= 1'b0;
      gw_row <= '0;
    end else begin
      gw_en <= start_write || (word_valid && word_side.index != 4'd0 && writing);
      if (word_valid) begin
        gw_half <= row_half;
        gw_row <= row_base + 10'(word_side.index);
      end
    end
  end

  // step each half through free, armed, filling and closed
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      own <= '0;
      armed <= '0;
      filling <= '0;
      closed <= '0;
      release_pending <= '0;
      fill <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (taking[h]) begin
          own[h] <= 1'b1;
          armed[h] <= 1'b1;
          fill[h] <= '0;
        end
        if (to_armed && target == 1'(h)) begin
          armed[h] <= 1'b0;
          filling[h] <= 1'b1;
        end
        if (commit[h]) begin
          fill[h] <= fill[h] + 7'd1;
        end
        if (close[h]) begin
          armed[h] <= 1'b0;
          filling[h] <= 1'b0;
          closed[h] <= 1'b1;
        end

        // A request still high at release would take the half again at once,
        // so the release waits for the request to fall.
        if (closed[h] && (release_seen[h] || release_pending[h])) begin
          if (arm_req[h]) begin
            release_pending[h] <= 1'b1;
          end else begin
            release_pending[h] <= 1'b0;
            closed[h] <= 1'b0;
            own[h] <= 1'b0;
          end
        end
      end
    end
  end

  // capture the armed fields and hold the directories
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        fields_clk;
    arm_fields_t captured;

    clk_gate u_fields_gate (
      .clk      (unit_clk),
      .en       (taking[h]),
      .test_en  (scan_en),
      .gclk     (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      captured <= arm_fields[h];
    end

    assign fields[h] = captured;

    for (genvar i = 0; i < RBSYM_MAX; i++) begin : g_entry
      logic        entry_clk;
      logic [12:0] tag;

      clk_gate u_entry_gate (
        .clk      (unit_clk),
        .en       (commit[h] && fill[h] == 7'(i)),
        .test_en  (scan_en),
        .gclk     (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tag <= {word_side.symbol, word_side.rb};
      end

      assign dir_tag[h][i] = tag;
    end
  end

  // count dropped RB-symbols in Gray code
  logic [15:0] drop_count;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      if (drop_word) begin
        drop_count <= drop_count + 16'd1;
      end
      drop_gray <= drop_count ^ (drop_count >> 1);
    end
  end

  // raise error events
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
      ev_repeat <= 1'b0;
      ev_overflow <= 1'b0;
      ev_no_last <= 1'b0;
      ev_missed <= 1'b0;
    end else begin
      ev_drop <= drop_word;
      ev_repeat <= repeat_close;
      ev_overflow <= overflow_close;
      ev_no_last <= |no_last;
      ev_missed <= |missed;
    end
  end

  // export the half state
  for (genvar h = 0; h < 2; h++) begin : g_export
    assign half_slot[h] = fields[h].slot;
    assign half_beams[h] = fields[h].beams;
    assign half_noise[h] = fields[h].noise;
    assign half_count[h] = fields[h].count;
  end

  assign half_armed = armed;
  assign half_filling = filling;
  assign dir_fill = fill;

endmodule
