// Snapshot replay

module acq_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [10:0]  snap_len,

  output logic [3:0]   cap_rd_en,
  output logic [8:0]   cap_rd_addr,
  input  logic [127:0] cap_rd_data,

  output logic         sample_valid,
  output logic         sample_last,
  output logic [3:0]   sample
);

  logic        reading_q;
  logic [2:0]  slot_q;
  logic [10:0] word_q;
  logic [3:0]  rd_en_q;
  logic [8:0]  rd_addr_q;
  logic [1:0]  rd_ram_q;
  logic        rd_last_q;
  logic        arrive_1_q;
  logic        arrive_2_q;
  logic [31:0] shift_q;
  logic        valid_q;
  logic [2:0]  lane_q;
  logic        last_word_q;

  logic [10:0] next_word;
  logic        final_word;
  logic [31:0] rd_word;
  logic        read_slot;
  logic        clk_word;
  logic        clk_read;

  assign next_word  = word_q + 11'd1;
  assign final_word = next_word == snap_len;

  // Read one word every eight cycles
  assign read_slot = reading_q & (slot_q == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      slot_q    <= 3'd0;
      rd_en_q   <= 4'd0;
    end else if (pass_start) begin
      reading_q <= 1'b1;
      slot_q    <= 3'd0;
      rd_en_q   <= 4'd0;
    end else begin
      rd_en_q <= 4'd0;
      if (reading_q) begin
        slot_q <= slot_q + 3'd1;
        if (slot_q == 3'd0) begin
          rd_en_q   <= 4'd1 << word_q[10:9];
          reading_q <= ~final_word;
        end
      end
    end
  end

  // Step the word count at the pass start and at each read
  acq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pass_start | read_slot),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 11'd0;
    end else if (pass_start) begin
      word_q <= 11'd0;
    end else begin
      word_q <= next_word;
    end
  end

  // Take the address of each read
  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~pass_start & read_slot),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr_q <= 9'd0;
      rd_ram_q  <= 2'd0;
      rd_last_q <= 1'b0;
    end else begin
      rd_addr_q <= word_q[8:0];
      rd_ram_q  <= word_q[10:9];
      rd_last_q <= final_word;
    end
  end

  assign cap_rd_en   = rd_en_q;
  assign cap_rd_addr = rd_addr_q;

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_1_q <= 1'b0;
      arrive_2_q <= 1'b0;
    end else if (pass_start) begin
      arrive_1_q <= 1'b0;
      arrive_2_q <= 1'b0;
    end else begin
      arrive_1_q <= |rd_en_q;
      arrive_2_q <= arrive_1_q;
    end
  end

  // Select the word of the RAM that was read
  assign rd_word = cap_rd_data[32 * rd_ram_q +: 32];

  // Present one sample a cycle, lowest lane first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q     <= 32'd0;
      valid_q     <= 1'b0;
      lane_q      <= 3'd0;
      last_word_q <= 1'b0;
    end else if (pass_start) begin
      valid_q <= 1'b0;
    end else if (arrive_2_q) begin
      shift_q     <= rd_word;
      valid_q     <= 1'b1;
      lane_q      <= 3'd0;
      last_word_q <= rd_last_q;
    end else if (valid_q) begin
      shift_q <= shift_q >> 4;
      lane_q  <= lane_q + 3'd1;
      if (lane_q == 3'd7) begin
        valid_q <= 1'b0;
      end
    end
  end

  assign sample_valid = valid_q;
  assign sample_last  = valid_q & last_word_q & (lane_q == 3'd7);
  assign sample       = shift_q[3:0];

endmodule
