// Correlator tap

module acq_tap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [4:0]  sample_i,
  input  logic [4:0]  sample_q,
  input  logic        replica_sin,
  input  logic        replica_cos,

  input  logic        dump_shift,
  input  logic [75:0] sums_in,
  output logic [75:0] sums
);

  logic [18:0] is_q;
  logic [18:0] qs_q;
  logic [18:0] ic_q;
  logic [18:0] qc_q;
  logic        sin_q;
  logic        cos_q;

  logic [4:0]  i_sin;
  logic [4:0]  q_sin;
  logic [4:0]  i_cos;
  logic [4:0]  q_cos;

  // Register the replica at the tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_q <= 1'b0;
      cos_q <= 1'b0;
    end else begin
      sin_q <= replica_sin;
      cos_q <= replica_cos;
    end
  end

  // Negate by inverting and carrying in one
  assign i_sin = sample_i ^ {5{sin_q}};
  assign q_sin = sample_q ^ {5{sin_q}};
  assign i_cos = sample_i ^ {5{cos_q}};
  assign q_cos = sample_q ^ {5{cos_q}};

  // Accumulate, or shift toward tap 0 during the dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_q <= 19'd0;
      qs_q <= 19'd0;
      ic_q <= 19'd0;
      qc_q <= 19'd0;
    end else if (dump_shift) begin
      is_q <= sums_in[18:0];
      qs_q <= sums_in[37:19];
      ic_q <= sums_in[56:38];
      qc_q <= sums_in[75:57];
    end else if (sample_valid) begin
      is_q <= is_q + {{14{i_sin[4]}}, i_sin} + {18'd0, sin_q};
      qs_q <= qs_q + {{14{q_sin[4]}}, q_sin} + {18'd0, sin_q};
      ic_q <= ic_q + {{14{i_cos[4]}}, i_cos} + {18'd0, cos_q};
      qc_q <= qc_q + {{14{q_cos[4]}}, q_cos} + {18'd0, cos_q};
    end
  end

  assign sums = {qc_q, ic_q, qs_q, is_q};

endmodule
