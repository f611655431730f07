// RB sequencer

module rb_seq
  import pucch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // closed halves
  input  logic                             close_valid,
  input  logic                             close_half,
  input  logic                             close_missed,

  // armed fields and directories of both halves
  input  logic [1:0][7:0]                  half_count,
  input  logic [1:0][15:0]                 half_noise,
  input  logic [1:0][1:0]                  half_slot,
  input  logic [1:0][RBSYM_MAX-1:0][12:0]  dir_tag,
  input  logic [1:0][6:0]                  dir_fill,

  // table read port
  output logic                             tr_en,
  output logic                             tr_half,
  output logic [6:0]                       tr_addr,
  input  logic [63:0]                      tr_data,

  // grid read port
  output logic                             gr_en,
  output logic                             gr_half,
  output logic [9:0]                       gr_row,

  // jobs and rows to the cyclic-shift transform
  output logic                             job_valid,
  input  logic                             job_ready,
  output job_t                             job,
  output logic                             row_valid,
  output logic [4:0]                       row_index,

  output logic                             ev_missing
);

  localparam int LOOKUP_STAGES = 6;

  typedef enum logic [2:0] {
    IDLE,
    START,
    ENTRY,
    LOOKUP,
    OFFER,
    ROWS
  } state_t;

  state_t state;

  // free-running close capture
  logic close_seen;
  logic close_seen_half;
  logic close_seen_missed;

  // closed-half queue, head in entry 0
  logic [1:0] queue_valid;
  logic [1:0] queue_half;
  logic [1:0] queue_missed;

  // lookup pipeline, stage 0 is the table read
  logic [LOOKUP_STAGES-1:0] lookup_valid;
  logic [LOOKUP_STAGES-1:0] lookup_second;

  // row pipeline to the grid data
  logic [4:0] gr_index;
  logic [1:0] row_pipe_valid;
  logic [4:0] row_pipe_index [2];

  // unit clock gate
  logic unit_busy;
  logic unit_enable;
  logic unit_clk;

  assign unit_busy = close_valid
                   | close_seen
                   | (|queue_valid)
                   | (state != IDLE);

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

  // capture the close pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_seen <= 1'b0;
      close_seen_half <= 1'b0;
      close_seen_missed <= 1'b0;
    end else begin
      close_seen <= close_valid;
      close_seen_half <= close_half;
      close_seen_missed <= close_missed;
    end
  end

  // queue closed halves in close order
  logic       queue_pop;
  logic [1:0] queue_valid_next;
  logic [1:0] queue_half_next;
  logic [1:0] queue_missed_next;

  assign queue_pop = state == START;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_half_next = queue_half;
    queue_missed_next = queue_missed;
    if (queue_pop) begin
      queue_valid_next = {1'b0, queue_valid[1]};
      queue_half_next[0] = queue_half[1];
      queue_missed_next[0] = queue_missed[1];
    end
    if (close_seen) begin
      if (queue_valid_next[0]) begin
        queue_valid_next[1] = 1'b1;
        queue_half_next[1] = close_seen_half;
        queue_missed_next[1] = close_seen_missed;
      end else begin
        queue_valid_next[0] = 1'b1;
        queue_half_next[0] = close_seen_half;
        queue_missed_next[0] = close_seen_missed;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_half <= '0;
      queue_missed <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_half <= queue_half_next;
      queue_missed <= queue_missed_next;
    end
  end

  // hold the fields of the half in process
  logic        half_clk;
  logic        current_half;
  logic        current_missed;
  logic [7:0]  current_count;
  logic [15:0] current_noise;
  logic [1:0]  current_slot;

  clk_gate u_half_gate (
    .clk      (unit_clk),
    .en       (state == START),
    .test_en  (scan_en),
    .gclk     (half_clk)
  );

  always_ff @(posedge half_clk) begin
    current_half <= queue_half[0];
    current_missed <= queue_missed[0];
    current_count <= half_count[queue_half[0]];
    current_noise <= half_noise[queue_half[0]];
    current_slot <= half_slot[queue_half[0]];
  end

  // load the table entries of the RB
  entry_t table_entry;
  logic   first_clk;
  logic   second_clk;

  logic [12:0]              first_tag;
  logic                     first_join;
  logic [4:0]               first_group;
  logic [7:0]               first_threshold;
  ue_field_t [NUM_UE-1:0]   first_ue;
  logic [4:0]               second_group;
  ue_field_t [NUM_UE-1:0]   second_ue;

  assign table_entry = tr_data;

  clk_gate u_first_gate (
    .clk      (unit_clk),
    .en       (lookup_valid[2] && !lookup_second[2]),
    .test_en  (scan_en),
    .gclk     (first_clk)
  );

  clk_gate u_second_gate (
    .clk      (unit_clk),
    .en       (lookup_valid[2] && lookup_second[2]),
    .test_en  (scan_en),
    .gclk     (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_tag <= {table_entry.symbol, table_entry.rb};
    first_join <= table_entry.join_next;
    first_group <= table_entry.group;
    first_threshold <= table_entry.threshold;
    first_ue <= table_entry.ue;
  end

  always_ff @(posedge second_clk) begin
    second_group <= table_entry.group;
    second_ue <= table_entry.ue;
  end

  // The key of the lookup has its own register, so that the 85 comparators
  // are not loaded behind a select.
  logic [12:0] lookup_tag;

  always_ff @(posedge unit_clk) begin
    if (lookup_valid[2]) begin
      lookup_tag <= {table_entry.symbol, table_entry.rb};
    end
  end

  // match the tag over the directory of the half
  logic                 match_clk;
  logic [RBSYM_MAX-1:0] match;

  clk_gate u_match_gate (
    .clk      (unit_clk),
    .en       (lookup_valid[3]),
    .test_en  (scan_en),
    .gclk     (match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int i = 0; i < RBSYM_MAX; i++) begin
      match[i] <= i < dir_fill[current_half] && dir_tag[current_half][i] == lookup_tag;
    end
  end

  // encode the matching RB-symbol as its first row
  // A tag sits at most once in a directory, so an OR of the row numbers is
  // the row of the one hit.
  logic [9:0] match_row;
  logic       match_any;
  logic [9:0] first_row;
  logic [9:0] second_row;
  logic       first_found;
  logic       second_found;

  always_comb begin
    match_row = '0;
    for (int i = 0; i < RBSYM_MAX; i++) begin
      if (match[i]) begin
        match_row = match_row | 10'(RES_PER_RB * i);
      end
    end
  end

  assign match_any = |match;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      first_found <= 1'b0;
      second_found <= 1'b0;
      first_row <= '0;
      second_row <= '0;
    end else if (lookup_valid[4]) begin
      if (lookup_second[4]) begin
        second_found <= match_any;
        second_row <= match_row;
      end else begin
        first_found <= match_any;
        first_row <= match_row;
      end
    end
  end

  // walk the entries of the half
  logic [7:0] entry;
  logic [7:0] entry_after;
  logic       join_taken;
  logic       job_marker;
  logic       job_missed;
  logic       job_missing;
  logic       job_two;
  logic [4:0] row_count;
  logic       last_row;
  logic       issue_read;
  logic       issue_second;
  logic       load_rb;

  assign entry_after = entry + 8'd1;
  assign join_taken = first_join && entry_after < current_count;
  assign last_row = row_count == (job_two ? 5'd23 : 5'd11);
  assign issue_read = state == ENTRY && !current_missed && entry < current_count;
  assign issue_second = state == LOOKUP && lookup_valid[5] && !lookup_second[5] && join_taken;
  assign load_rb = state == LOOKUP && lookup_valid[5] && !issue_second;

  // The marker waits until the rows of the last RB have reached the
  // transform, so that every job finds its rows delivered before the next.
  logic rows_in_flight;

  assign rows_in_flight = gr_en || (|row_pipe_valid);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= '0;
      job_valid <= 1'b0;
      job_marker <= 1'b0;
      job_missed <= 1'b0;
      job_missing <= 1'b0;
      job_two <= 1'b0;
      row_count <= '0;
      ev_missing <= 1'b0;
    end else begin
      ev_missing <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_valid[0]) begin
            state <= START;
          end
        end

        START: begin
          entry <= '0;
          state <= ENTRY;
        end

        ENTRY: begin
          if (issue_read) begin
            state <= LOOKUP;
          end else if (!rows_in_flight) begin
            job_valid <= 1'b1;
            job_marker <= 1'b1;
            job_missed <= current_missed;
            job_missing <= 1'b0;
            job_two <= 1'b0;
            state <= OFFER;
          end
        end

        LOOKUP: begin
          if (load_rb) begin
            job_valid <= 1'b1;
            job_marker <= 1'b0;
            job_missed <= 1'b0;
            job_two <= lookup_second[5];
            job_missing <= !first_found || (lookup_second[5] && !second_found);
            ev_missing <= !first_found || (lookup_second[5] && !second_found);
            state <= OFFER;
          end
        end

        OFFER: begin
          if (job_ready) begin
            job_valid <= 1'b0;
            row_count <= '0;
            if (job_marker) begin
              state <= IDLE;
            end else if (job_missing) begin
              entry <= job_two ? entry + 8'd2 : entry_after;
              state <= ENTRY;
            end else begin
              state <= ROWS;
            end
          end
        end

        ROWS: begin
          row_count <= row_count + 5'd1;
          if (last_row) begin
            entry <= job_two ? entry + 8'd2 : entry_after;
            state <= ENTRY;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read the table
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      tr_en <= 1'b0;
      tr_half <= 1'b0;
      tr_addr <= '0;
      lookup_valid <= '0;
      lookup_second <= '0;
    end else begin
      tr_en <= issue_read || issue_second;
      if (issue_read || issue_second) begin
        tr_half <= current_half;
        tr_addr <= issue_second ? entry_after[6:0] : entry[6:0];
      end
      lookup_valid <= {lookup_valid[LOOKUP_STAGES-2:0], issue_read || issue_second};
      lookup_second <= {lookup_second[LOOKUP_STAGES-2:0], issue_second};
    end
  end

  // read the grid rows of the RB
  logic [9:0] row_base;
  logic [3:0] row_offset;

  assign row_base = row_count < 5'd12 ? first_row : second_row;
  assign row_offset = row_count < 5'd12 ? row_count[3:0] : 4'(row_count - 5'd12);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      gr_en <= 1'b0;
      gr_half <= 1'b0;
      gr_row <= '0;
      gr_index <= '0;
      row_pipe_valid <= '0;
      row_pipe_index[0] <= '0;
      row_pipe_index[1] <= '0;
    end else begin
      gr_en <= state == ROWS;
      if (state == ROWS) begin
        gr_half <= current_half;
        gr_row <= row_base + 10'(row_offset);
        gr_index <= row_count;
      end
      row_pipe_valid <= {row_pipe_valid[0], gr_en};
      if (gr_en) begin
        row_pipe_index[0] <= gr_index;
      end
      if (row_pipe_valid[0]) begin
        row_pipe_index[1] <= row_pipe_index[0];
      end
    end
  end

  // The row index travels with the read and reaches the transform together
  // with gr_data, two cycles after gr_en.
  assign row_valid = row_pipe_valid[1];
  assign row_index = row_pipe_index[1];

  // assemble the job
  // Fields of the second symbol are left as they were when job_two is low,
  // and only marker, missed, half, slot and noise count in a marker job.
  always_comb begin
    job.marker = job_marker;
    job.missed = job_missed;
    job.missing = job_missing;
    job.half = current_half;
    job.slot = current_slot;
    job.noise = current_noise;
    job.threshold = first_threshold;
    job.two_symbols = job_two;
    job.symbol = first_tag[12:9];
    job.rb = first_tag[8:0];
    job.group[0] = first_group;
    job.group[1] = second_group;
    for (int u = 0; u < NUM_UE; u++) begin
      job.ue_valid[0][u] = first_ue[u].valid;
      job.ue_valid[1][u] = second_ue[u].valid;
      job.ue_two_bit[0][u] = first_ue[u].two_bit;
      job.ue_two_bit[1][u] = second_ue[u].two_bit;
      job.ue_shift[0][u] = first_ue[u].shift;
      job.ue_shift[1][u] = second_ue[u].shift;
    end
  end

endmodule
