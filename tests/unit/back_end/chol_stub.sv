// Factorization stand-in for the back-end testbench

module chol #(
  parameter int TAG_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [3:0][19:0] in_diag,
  input  logic [5:0][19:0] in_off_re,
  input  logic [5:0][19:0] in_off_im,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [3:0][19:0] out_wdiag,
  output logic [5:0][19:0] out_woff_re,
  output logic [5:0][19:0] out_woff_im,
  output logic [4:0]       out_wexp,
  output logic [TAG_W-1:0] out_tag
);

  localparam int MAX_CALLS = 4096;

  // expected covariance in, inverse factor out, as the model gives them
  logic [319:0] expected_in [MAX_CALLS];
  logic [327:0] result_out [MAX_CALLS];
  longint       due [MAX_CALLS];
  logic [TAG_W-1:0] tag_seen [MAX_CALLS];
  int calls;
  int accepted;
  int delivered;
  int cooldown;
  int mismatches;
  int latency;
  int interval;
  longint cycle;
  string directory;

  // timing of the factorization: +chol_latency and +chol_interval in cycles
  initial begin
    calls = 0;
    latency = 90;
    interval = 40;
    void'($value$plusargs("chol_latency=%d", latency));
    void'($value$plusargs("chol_interval=%d", interval));
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    void'($value$plusargs("chols=%d", calls));
    if (calls > 0) begin
      $readmemh({directory, "/chol_in.hex"}, expected_in, 0, calls - 1);
      $readmemh({directory, "/chol_out.hex"}, result_out, 0, calls - 1);
    end
  end

  assign in_ready = rst_n && cooldown == 0;
  assign out_valid = rst_n && delivered < accepted && cycle >= due[delivered];

  always_comb begin
    logic [327:0] word;
    word = (delivered < accepted) ? result_out[delivered] : '0;
    out_wdiag = word[319:240];
    out_woff_re = word[239:120];
    out_woff_im = word[119:0];
    out_wexp = word[324:320];
    out_tag = (delivered < accepted) ? tag_seen[delivered] : '0;
  end

  // check each covariance against the model and answer after the latency
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 0;
      delivered <= 0;
      cooldown <= 0;
      mismatches <= 0;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (cooldown > 0) begin
        cooldown <= cooldown - 1;
      end
      if (in_valid && in_ready) begin
        if (accepted >= calls) begin
          $display("FAIL chol stand-in: call %0d beyond the %0d expected", accepted, calls);
          mismatches <= mismatches + 1;
        end else if ({in_diag, in_off_re, in_off_im} != expected_in[accepted]) begin
          $display("FAIL chol stand-in: call %0d covariance %h, expected %h", accepted,
                   {in_diag, in_off_re, in_off_im}, expected_in[accepted]);
          mismatches <= mismatches + 1;
        end
        due[accepted] <= cycle + latency;
        tag_seen[accepted] <= in_tag;
        accepted <= accepted + 1;
        cooldown <= interval - 1;
      end
      if (out_valid && out_ready) begin
        delivered <= delivered + 1;
      end
    end
  end

  final begin
    if (accepted != calls) begin
      $display("FAIL chol stand-in: %0d calls, expected %0d", accepted, calls);
    end
  end

endmodule
