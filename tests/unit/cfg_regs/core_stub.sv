// Stand-in core side

module core_stub
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // arm handshake, request already synchronized
  input  logic [1:0]        arm_req,
  input  arm_fields_t [1:0] arm_fields,
  output logic [1:0]        own,
  output arm_fields_t [1:0] taken_fields,
  output logic [1:0]        took,

  // bench controls
  input  logic [1:0]        take_hold,
  input  logic [1:0]        finish,
  input  logic              drop_step,
  input  logic              slot_step,

  // status counters
  output logic [15:0]       drop_gray,
  output logic [15:0]       slot_gray
);

  logic [1:0]  done;
  logic [15:0] drop_count;
  logic [15:0] slot_count;

  // take a half on the request, give it back once finished and the request is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own <= '0;
      done <= '0;
      took <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        took[h] <= 1'b0;
        if (!own[h] && arm_req[h] && !take_hold[h]) begin
          own[h] <= 1'b1;
          taken_fields[h] <= arm_fields[h];
          took[h] <= 1'b1;
        end
        if (own[h] && finish[h]) begin
          done[h] <= 1'b1;
        end
        if (own[h] && done[h] && !arm_req[h]) begin
          own[h] <= 1'b0;
          done[h] <= 1'b0;
        end
      end
    end
  end

  // count in binary, send Gray from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      slot_count <= '0;
      drop_gray <= '0;
      slot_gray <= '0;
    end else begin
      drop_count <= drop_count + 16'(drop_step);
      slot_count <= slot_count + 16'(slot_step);
      drop_gray <= drop_count ^ (drop_count >> 1);
      slot_gray <= slot_count ^ (slot_count >> 1);
    end
  end

endmodule
