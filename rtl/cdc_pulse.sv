// Pulse crossing by request and acknowledge

module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_req;
  logic src_pending;
  logic src_ack;
  logic dst_req;
  logic dst_req_seen;

  // Events that arrive while a request is out are merged into one pending
  // event, so a burst is reported at least once.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
      src_pending <= 1'b0;
    end else begin
      if (!src_req && !src_ack && (src_pulse || src_pending)) begin
        src_req <= 1'b1;
        src_pending <= 1'b0;
      end else begin
        if (src_req && src_ack) begin
          src_req <= 1'b0;
        end
        if (src_pulse) begin
          src_pending <= 1'b1;
        end
      end
    end
  end

  // request into the destination
  cdc_sync #(.WIDTH(1)) u_req_sync (
    .clk    (dst_clk),
    .rst_n  (dst_rst_n),
    .d      (src_req),
    .q      (dst_req)
  );

  // pulse on the rising request
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_req_seen <= 1'b0;
    end else begin
      dst_req_seen <= dst_req;
    end
  end

  assign dst_pulse = dst_req && !dst_req_seen;

  // acknowledge back to the source
  cdc_sync #(.WIDTH(1)) u_ack_sync (
    .clk    (src_clk),
    .rst_n  (src_rst_n),
    .d      (dst_req),
    .q      (src_ack)
  );

endmodule
