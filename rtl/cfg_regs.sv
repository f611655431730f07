// Register port

module cfg_regs
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register port
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // arm handshake
  output logic [1:0]        arm_req,
  output arm_fields_t [1:0] arm_fields,
  input  logic [1:0]        own,

  // core status, synchronized
  input  logic              core_in_reset,
  input  logic [NUM_EV-1:0] events,
  input  logic [15:0]       drop_gray,
  input  logic [15:0]       slot_gray,

  // table write port
  output logic              tw_en,
  output logic              tw_half,
  output logic [6:0]        tw_addr,
  output logic              tw_word,
  output logic [31:0]       tw_data
);

  localparam logic [15:0] BEAMS_RESET = 16'h3210;
  localparam logic [15:0] NOISE_RESET = 16'd1;
  localparam logic [7:0] COUNT_MAX = 8'(ENTRIES);

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // wait for the ownership mirror after reset
  logic [1:0] settle_count;
  logic       port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!port_open) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign port_open = settle_count == 2'd3;

  // decode the access
  logic       access;
  logic       write;
  logic       read;
  logic [1:0] hit_half;
  logic       hit_table;
  logic       table_half;
  logic       hit_arm;
  logic       hit_error;

  assign access = cfg_req && !cfg_ack && port_open;
  assign write = access && cfg_we;
  assign read = access && !cfg_we;
  assign hit_table = cfg_addr[9];
  assign table_half = cfg_addr[8];
  assign hit_arm = cfg_addr == REG_ARM;
  assign hit_error = cfg_addr == REG_ERROR;

  for (genvar h = 0; h < 2; h++) begin : g_hit
    localparam logic [9:0] BASE = REG_HALF_BASE + REG_HALF_STRIDE * h;
    assign hit_half[h] = cfg_addr[9:2] == BASE[9:2];
  end

  // check writes against ownership
  logic [1:0] owned;
  logic [1:0] half_write;
  logic       table_write;
  logic [1:0] arm_now;
  logic       table_refused;
  logic       arm_refused;

  assign half_write = write ? hit_half & ~owned : 2'b00;
  assign table_write = write && hit_table && !owned[table_half];
  assign table_refused = write && (|(hit_half & owned) || (hit_table && owned[table_half]));
  assign arm_now = (write && hit_arm) ? cfg_wdata[1:0] & ~owned : 2'b00;
  assign arm_refused = write && hit_arm && |(cfg_wdata[1:0] & owned);

  // flag a sequence group outside 0 to 29 in word 0 of a table entry
  logic group_invalid;

  assign group_invalid = table_write && !cfg_addr[0] && cfg_wdata[18:14] >= 5'(NUM_GROUPS);

  // raise the request on an arm, drop it once the core owns the half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_req <= '0;
      owned <= '0;
    end else begin
      arm_req <= arm_now | (arm_req & ~own);
      owned <= arm_now | arm_req | own;
    end
  end

  // collect error events
  logic [NUM_ERR-1:0] error;
  logic [NUM_ERR-1:0] error_set;
  logic [NUM_ERR-1:0] error_clear;

  always_comb begin
    error_set = '0;
    error_set[ERR_TABLE_OWNED] = table_refused;
    error_set[ERR_ARM_OWNED] = arm_refused;
    error_set[ERR_DROP] = events[EV_DROP];
    error_set[ERR_PARTIAL] = events[EV_PARTIAL];
    error_set[ERR_REPEAT] = events[EV_REPEAT];
    error_set[ERR_OVERFLOW] = events[EV_OVERFLOW];
    error_set[ERR_NO_LAST] = events[EV_NO_LAST];
    error_set[ERR_MISSED] = events[EV_MISSED];
    error_set[ERR_MISSING] = events[EV_MISSING];
    error_set[ERR_GROUP] = group_invalid;
  end

  assign error_clear = (write && hit_error) ? cfg_wdata[NUM_ERR-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // copy the core counters
  logic [15:0] drop_gray_q;
  logic [15:0] slot_gray_q;
  logic [15:0] drop_count;
  logic [15:0] slot_count;

  // The Gray copies trail the core reset flag by one cycle, so that the jump
  // to zero at a core reset is never taken into the counter registers.
  always_ff @(posedge clk) begin
    drop_gray_q <= drop_gray;
    slot_gray_q <= slot_gray;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      slot_count <= '0;
    end else if (!core_in_reset) begin
      drop_count <= gray_to_binary(drop_gray_q);
      slot_count <= gray_to_binary(slot_gray_q);
    end
  end

  // select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {27'd0, core_in_reset, owned, own};
      REG_ERROR: read_value = {{(32 - NUM_ERR){1'b0}}, error};
      REG_DROP_COUNT: read_value = {16'd0, drop_count};
      REG_SLOT_COUNT: read_value = {16'd0, slot_count};
      default: read_value = '0;
    endcase
    for (int h = 0; h < 2; h++) begin
      if (hit_half[h]) begin
        case (cfg_addr[1:0])
          2'(HALF_BEAMS): read_value = {16'd0, arm_fields[h].beams};
          2'(HALF_NOISE): read_value = {16'd0, arm_fields[h].noise};
          2'(HALF_COUNT): read_value = {24'd0, arm_fields[h].count};
          2'(HALF_SLOT): read_value = {30'd0, arm_fields[h].slot};
          default: read_value = '0;
        endcase
      end
    end
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= access;
      cfg_rdata <= read ? read_value : '0;
    end
  end

  // hold the write for the gated registers
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  half_write_q;
  logic        table_write_q;
  logic        unit_en;

  always_ff @(posedge clk) begin
    if (write) begin
      addr_q <= cfg_addr[8:0];
      wdata_q <= cfg_wdata;
    end
  end

  // The half gates and the unit gate are held open during reset, so that the
  // half registers behind them take their reset values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_write_q <= 2'b11;
      table_write_q <= 1'b0;
      unit_en <= 1'b1;
      tw_en <= 1'b0;
    end else begin
      half_write_q <= half_write;
      table_write_q <= table_write;
      unit_en <= |half_write || table_write;
      tw_en <= table_write_q;
    end
  end

  // gate the unit clock
  logic unit_clk;

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_en),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // Clear the half registers one cycle after the arm requests fall, so that a
  // core that samples a request late still captures the armed values.
  logic fields_rst_n;

  always_ff @(posedge clk) begin
    fields_rst_n <= rst_n;
  end

  // store a count above 128 as 128
  logic [7:0] count_value;

  assign count_value = (|wdata_q[31:8] || wdata_q[7:0] > COUNT_MAX) ? COUNT_MAX : wdata_q[7:0];

  // store the half registers
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        half_clk;
    arm_fields_t fields;

    clk_gate u_gate (
      .clk      (unit_clk),
      .en       (half_write_q[h]),
      .test_en  (scan_en),
      .gclk     (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!fields_rst_n) begin
        fields.beams <= BEAMS_RESET;
        fields.noise <= NOISE_RESET;
        fields.count <= '0;
        fields.slot <= '0;
      end else begin
        case (addr_q[1:0])
          2'(HALF_BEAMS): fields.beams <= wdata_q[15:0];
          2'(HALF_NOISE): fields.noise <= wdata_q[15:0];
          2'(HALF_COUNT): fields.count <= count_value;
          2'(HALF_SLOT): fields.slot <= wdata_q[1:0];
        endcase
      end
    end

    assign arm_fields[h] = fields;
  end

  // load the table write port
  logic table_clk;

  clk_gate u_table_gate (
    .clk      (unit_clk),
    .en       (table_write_q),
    .test_en  (scan_en),
    .gclk     (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tw_half <= addr_q[8];
    tw_addr <= addr_q[7:1];
    tw_word <= addr_q[0];
    tw_data <= wdata_q;
  end

endmodule
