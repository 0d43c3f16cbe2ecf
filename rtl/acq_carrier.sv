// Carrier wipe-off

module acq_carrier (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_start,
  input  logic [31:0] pass_freq,

  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic [3:0]  sample,

  output logic        mixed_valid,
  output logic        mixed_last,
  output logic [4:0]  mixed_i,
  output logic [4:0]  mixed_q
);

  logic [15:0] phase_low_q;
  logic        carry_q;
  logic [15:0] phase_high_q;
  logic        valid_1_q;
  logic        last_1_q;
  logic [3:0]  sample_1_q;
  logic        valid_2_q;
  logic        last_2_q;
  logic [3:0]  sample_2_q;
  logic signed [2:0] cos_2_q;
  logic signed [2:0] sin_2_q;
  logic        valid_3_q;
  logic        last_3_q;
  logic signed [4:0] mixed_i_q;
  logic signed [4:0] mixed_q_q;

  logic [16:0] low_sum;
  logic signed [2:0] cos_value;
  logic signed [2:0] sin_value;
  logic signed [4:0] in_phase;
  logic signed [4:0] quadrature;
  logic signed [4:0] cos_wide;
  logic signed [4:0] sin_wide;
  logic signed [4:0] wiped_i;
  logic signed [4:0] wiped_q;

  // Step the low half of the phase
  assign low_sum = {1'b0, phase_low_q} + {1'b0, pass_freq[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low_q <= 16'd0;
      carry_q     <= 1'b0;
    end else if (pass_start) begin
      phase_low_q <= 16'd0;
      carry_q     <= 1'b0;
    end else if (sample_valid) begin
      phase_low_q <= low_sum[15:0];
      carry_q     <= low_sum[16];
    end
  end

  // Step the high half one sample later
  // The high half of the sample in stage 1 is current here, and its update
  // takes the carry that the low half produced for the following sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high_q <= 16'd0;
    end else if (pass_start) begin
      phase_high_q <= 16'd0;
    end else if (valid_1_q) begin
      phase_high_q <= phase_high_q + pass_freq[31:16] + {15'd0, carry_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q  <= 1'b0;
      last_1_q   <= 1'b0;
      sample_1_q <= 4'd0;
    end else begin
      valid_1_q  <= sample_valid & ~pass_start;
      last_1_q   <= sample_last;
      sample_1_q <= sample;
    end
  end

  // Look up the carrier
  always_comb begin
    case (phase_high_q[15:13])
      3'd0: begin
        cos_value = 3'sd2;
        sin_value = 3'sd1;
      end
      3'd1: begin
        cos_value = 3'sd1;
        sin_value = 3'sd2;
      end
      3'd2: begin
        cos_value = -3'sd1;
        sin_value = 3'sd2;
      end
      3'd3: begin
        cos_value = -3'sd2;
        sin_value = 3'sd1;
      end
      3'd4: begin
        cos_value = -3'sd2;
        sin_value = -3'sd1;
      end
      3'd5: begin
        cos_value = -3'sd1;
        sin_value = -3'sd2;
      end
      3'd6: begin
        cos_value = 3'sd1;
        sin_value = -3'sd2;
      end
      default: begin
        cos_value = 3'sd2;
        sin_value = -3'sd1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2_q  <= 1'b0;
      last_2_q   <= 1'b0;
      sample_2_q <= 4'd0;
      cos_2_q    <= 3'sd0;
      sin_2_q    <= 3'sd0;
    end else begin
      valid_2_q  <= valid_1_q;
      last_2_q   <= last_1_q;
      sample_2_q <= sample_1_q;
      cos_2_q    <= cos_value;
      sin_2_q    <= sin_value;
    end
  end

  // Decode sign and magnitude
  assign in_phase   = sample_2_q[3] ? (sample_2_q[2] ? -5'sd3 : -5'sd1) : (sample_2_q[2] ? 5'sd3 : 5'sd1);
  assign quadrature = sample_2_q[1] ? (sample_2_q[0] ? -5'sd3 : -5'sd1) : (sample_2_q[0] ? 5'sd3 : 5'sd1);

  // Mix down
  assign cos_wide = 5'(cos_2_q);
  assign sin_wide = 5'(sin_2_q);
  assign wiped_i  = in_phase * cos_wide + quadrature * sin_wide;
  assign wiped_q  = quadrature * cos_wide - in_phase * sin_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3_q <= 1'b0;
      last_3_q  <= 1'b0;
      mixed_i_q <= 5'sd0;
      mixed_q_q <= 5'sd0;
    end else begin
      valid_3_q <= valid_2_q;
      last_3_q  <= last_2_q;
      mixed_i_q <= wiped_i;
      mixed_q_q <= wiped_q;
    end
  end

  assign mixed_valid = valid_3_q;
  assign mixed_last  = last_3_q;
  assign mixed_i     = mixed_i_q;
  assign mixed_q     = mixed_q_q;

endmodule
