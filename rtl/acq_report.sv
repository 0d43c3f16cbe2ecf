// Peak report link

module acq_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        report_valid,
  input  logic [63:0] report_data,
  output logic        report_ready,

  output logic        peak_valid,
  output logic [63:0] peak_data,
  input  logic        peak_ready,

  output logic [2:0]  fifo_level,
  output logic        report_event
);

  logic        head_valid_q;
  logic [63:0] head_data_q;
  logic [2:0][63:0] store_q;
  logic [1:0]  store_count_q;
  logic [1:0]  read_ptr_q;
  logic [1:0]  write_ptr_q;
  logic        ready_q;
  logic        pushed_q;

  logic        pop;
  logic        push;
  logic        head_free;
  logic        head_from_store;
  logic        store_write;
  logic        store_read;
  logic        head_valid_next;
  logic [1:0]  store_count_next;
  logic [1:0]  read_ptr_next;
  logic [1:0]  write_ptr_next;
  logic [63:0] store_head;
  logic        head_load;
  logic        clk_head;
  logic [2:0]  clk_store;

  // Decide the moves of this cycle
  // Reports always pass through the store, so that peak_ready reaches only
  // the head register and the pointers, not the store's write enables.
  assign pop             = head_valid_q & peak_ready;
  assign push            = report_valid & ready_q;
  assign head_free       = ~head_valid_q | pop;
  assign head_from_store = head_free & (store_count_q != 2'd0);
  assign store_write     = push;
  assign store_read      = head_from_store;
  assign head_valid_next = (head_valid_q & ~pop) | head_from_store;

  // Step the storage pointers
  always_comb begin
    store_count_next = store_count_q;
    read_ptr_next    = read_ptr_q;
    write_ptr_next   = write_ptr_q;
    if (store_write) begin
      write_ptr_next = (write_ptr_q == 2'd2) ? 2'd0 : write_ptr_q + 2'd1;
    end
    if (store_read) begin
      read_ptr_next = (read_ptr_q == 2'd2) ? 2'd0 : read_ptr_q + 2'd1;
    end
    if (store_write & ~store_read) begin
      store_count_next = store_count_q + 2'd1;
    end else if (~store_write & store_read) begin
      store_count_next = store_count_q - 2'd1;
    end
  end

  // Keep the pointers and the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count_q <= 2'd0;
      read_ptr_q    <= 2'd0;
      write_ptr_q   <= 2'd0;
    end else begin
      store_count_q <= store_count_next;
      read_ptr_q    <= read_ptr_next;
      write_ptr_q   <= write_ptr_next;
    end
  end

  // Clock each storage entry only when it is written
  for (genvar i = 0; i < 3; i++) begin : g_store
    acq_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write & (write_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_store[i])
    );

    always_ff @(posedge clk_store[i] or negedge rst_n) begin
      if (!rst_n) begin
        store_q[i] <= 64'd0;
      end else begin
        store_q[i] <= report_data;
      end
    end
  end

  // Select the oldest queued report
  always_comb begin
    case (read_ptr_q)
      2'd0:    store_head = store_q[0];
      2'd1:    store_head = store_q[1];
      default: store_head = store_q[2];
    endcase
  end

  // Drive the link from the head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  // Clock the head data only when it takes a report or drops one
  // The head data is zero whenever the head is not valid, so an empty head
  // over an empty store needs no clock, and peak_ready matters only while
  // the head is valid.
  assign head_load = head_valid_q ? peak_ready : (store_count_q != 2'd0);

  acq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q <= 64'd0;
    end else begin
      head_data_q <= head_from_store ? store_head : 64'd0;
    end
  end

  // Accept a report while a slot stays free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      pushed_q <= 1'b0;
    end else begin
      ready_q  <= ({1'b0, store_count_next} + {2'd0, head_valid_next}) != 3'd4;
      pushed_q <= push;
    end
  end

  assign report_ready = ready_q;
  assign peak_valid   = head_valid_q;
  assign peak_data    = head_data_q;
  assign fifo_level   = {1'b0, store_count_q} + {2'd0, head_valid_q};
  assign report_event = pushed_q;

endmodule
