// Comino-ACQ acquisition engine

module comino_acq #(
  parameter int TAPS = 26
) (
  input  logic        clk_pll,
  input  logic        clk_tcxo,
  input  logic        clk_sel,
  input  logic        por_n,
  input  logic        rst_n,

  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_strobe,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        peak_valid,
  output logic [63:0] peak_data,
  input  logic        peak_ready,

  output logic        clk_core_out,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic clk_switched;
  logic clk_root;
  logic clk_corr;
  logic clk_replay;
  logic clk_metric;
  logic clk_regfile;
  logic clk_adc_root;
  logic clk_capture;
  logic core_rst_n;
  logic adc_sync_rst_n;
  logic core_capture_rst_n;
  logic pll_active;
  logic tcxo_active;

  // Gate enables
  logic en_corr;
  logic en_replay;
  logic en_metric;
  logic en_regfile;
  logic en_capture;

  // Settings and commands
  logic [10:0] snap_len_cfg;
  logic [3:0]  nc_count;
  logic [5:0]  bin_count;
  logic [31:0] dopp_first;
  logic [31:0] dopp_step;
  logic [13:0] window;
  logic [31:0] threshold;
  logic [31:0] rd_threshold;
  logic [1:0]  dump_shift;
  logic [1:0]  side_shift;
  logic [5:0]  prn_tag;
  logic        start_cmd;
  logic        capture_cmd;
  logic        use_held;
  logic        snap_len_changed;

  // Scheduler status and events
  logic        busy;
  logic        capturing;
  logic        snap_valid;
  logic        adc_in_reset;
  logic [3:0]  snapshot;
  logic [15:0] pass_count;
  logic        done_event;
  logic        capture_done_event;
  logic        snap_lost_event;

  // Pass command
  logic        pass_start;
  logic        pass_redwell;
  logic [5:0]  pass_bin;
  logic [13:0] pass_window;
  logic [31:0] pass_freq;
  logic        pass_first;
  logic        pass_last;
  logic [1:0]  pass_cand;
  logic        pass_rd_first;
  logic        code_bank;
  logic        ps_bank;
  logic [10:0] snap_len;
  logic        pass_acc_free;
  logic        pass_decided;
  logic        pass_last_sample;

  // Capture handshake and snapshot memory
  logic         cap_req;
  logic         cap_ack;
  logic         cap_busy;
  logic         cap_lost;
  logic         lost_ack;
  logic         capture_ready;
  logic [3:0]   cap_wr_en;
  logic [8:0]   cap_wr_addr;
  logic [31:0]  cap_wr_data;
  logic [3:0]   cap_rd_en;
  logic [8:0]   cap_rd_addr;
  logic [127:0] cap_rd_data;

  // Replay, carrier and replica
  logic            sample_valid;
  logic            sample_last;
  logic [3:0]      sample;
  logic            mixed_valid;
  logic            mixed_last;
  logic [4:0]      mixed_i;
  logic [4:0]      mixed_q;
  logic [TAPS-1:0] replica_sin;
  logic [TAPS-1:0] replica_cos;
  logic [1:0]      code_en;
  logic [1:0]      code_we;
  logic [15:0]     code_addr;
  logic [15:0]     code_wr_data;
  logic [31:0]     code_rd_data;

  // Dump, metric and sums
  logic         dump_valid;
  logic [5:0]   dump_tap;
  logic [63:0]  dump_data;
  logic [1:0]   ps_en;
  logic [1:0]   ps_we;
  logic [17:0]  ps_addr;
  logic [63:0]  ps_wr_data;
  logic [127:0] ps_rd_data;
  logic         nc_rd_en;
  logic [8:0]   nc_rd_addr;
  logic [31:0]  nc_rd_data;
  logic         nc_wr_en;
  logic [8:0]   nc_wr_addr;
  logic [31:0]  nc_wr_data;
  logic         stream_valid;
  logic         stream_centre;
  logic [5:0]   stream_tap;
  logic [31:0]  stream_metric;
  logic [31:0]  stream_nc;
  logic         stream_redwell;
  logic         stream_last;
  logic [1:0]   stream_cand;
  logic         stream_rd_first;
  logic [5:0]   stream_bin;
  logic [13:0]  stream_window;

  // Candidates and reports
  logic        list_clear;
  logic [2:0]  cand_count;
  logic [23:0] cand_bins;
  logic [55:0] cand_phases;
  logic        judge_start;
  logic        judge_done;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready;
  logic [2:0]  fifo_level;
  logic        report_event;

  // Host memory ports
  logic        code_host_req;
  logic        code_host_we;
  logic [9:0]  code_host_index;
  logic [15:0] code_host_wdata;
  logic        code_host_ack;
  logic [31:0] code_host_rdata;
  logic        sums_host_req;
  logic        sums_host_region;
  logic [9:0]  sums_host_index;
  logic        sums_host_ack;
  logic [31:0] sums_host_rdata;

  // Switch the core clock and select the test clock
  acq_clock_switch u_clock_switch (
    .clk_pll     (clk_pll),
    .clk_tcxo    (clk_tcxo),
    .clk_sel     (clk_sel),
    .por_n       (por_n),
    .clk_out     (clk_switched),
    .pll_active  (pll_active),
    .tcxo_active (tcxo_active)
  );

  acq_clock_mux u_core_test_mux (
    .clk0    (clk_switched),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  acq_clock_mux u_adc_test_mux (
    .clk0    (clk_adc),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_adc_root)
  );

  assign clk_core_out = clk_root;

  // Gate the branches at the root
  acq_clock_gate u_gate_corr (
    .clk         (clk_root),
    .enable      (en_corr),
    .test_enable (scan_en),
    .gated_clk   (clk_corr)
  );

  acq_clock_gate u_gate_replay (
    .clk         (clk_root),
    .enable      (en_replay),
    .test_enable (scan_en),
    .gated_clk   (clk_replay)
  );

  acq_clock_gate u_gate_metric (
    .clk         (clk_root),
    .enable      (en_metric),
    .test_enable (scan_en),
    .gated_clk   (clk_metric)
  );

  acq_clock_gate u_gate_regfile (
    .clk         (clk_root),
    .enable      (en_regfile),
    .test_enable (scan_en),
    .gated_clk   (clk_regfile)
  );

  acq_clock_gate u_gate_capture (
    .clk         (clk_adc_root),
    .enable      (en_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  // Synchronize the domain resets
  acq_reset_sync u_core_reset_sync (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  acq_reset_sync u_adc_reset_sync (
    .clk        (clk_adc_root),
    .rst_n      (adc_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_sync_rst_n)
  );

  // Take the core reset into the capture domain for the capture side's busy level
  acq_reset_sync u_core_capture_reset_sync (
    .clk        (clk_adc_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_capture_rst_n)
  );

  // Capture the snapshot
  acq_capture u_capture (
    .clk_adc_root  (clk_adc_root),
    .clk_capture   (clk_capture),
    .rst_n         (adc_sync_rst_n),
    .core_rst_n    (core_capture_rst_n),
    .scan_en       (scan_en),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_strobe     (fe_strobe),
    .cap_req       (cap_req),
    .snap_len      (snap_len),
    .lost_ack      (lost_ack),
    .cap_ack       (cap_ack),
    .cap_busy      (cap_busy),
    .cap_lost      (cap_lost),
    .capture_ready (capture_ready),
    .en_capture    (en_capture),
    .cap_wr_en     (cap_wr_en),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data)
  );

  acq_ram_cap u_cap_ram0 (
    .wr_clk  (clk_capture),
    .wr_en   (cap_wr_en[0]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_clk  (clk_replay),
    .rd_en   (cap_rd_en[0]),
    .rd_addr (cap_rd_addr),
    .rd_data (cap_rd_data[31:0])
  );

  acq_ram_cap u_cap_ram1 (
    .wr_clk  (clk_capture),
    .wr_en   (cap_wr_en[1]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_clk  (clk_replay),
    .rd_en   (cap_rd_en[1]),
    .rd_addr (cap_rd_addr),
    .rd_data (cap_rd_data[63:32])
  );

  acq_ram_cap u_cap_ram2 (
    .wr_clk  (clk_capture),
    .wr_en   (cap_wr_en[2]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_clk  (clk_replay),
    .rd_en   (cap_rd_en[2]),
    .rd_addr (cap_rd_addr),
    .rd_data (cap_rd_data[95:64])
  );

  acq_ram_cap u_cap_ram3 (
    .wr_clk  (clk_capture),
    .wr_en   (cap_wr_en[3]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_clk  (clk_replay),
    .rd_en   (cap_rd_en[3]),
    .rd_addr (cap_rd_addr),
    .rd_data (cap_rd_data[127:96])
  );

  // Replay the snapshot and wipe off the carrier
  acq_replay u_replay (
    .clk          (clk_replay),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .snap_len     (snap_len),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .sample       (sample)
  );

  acq_carrier u_carrier (
    .clk          (clk_replay),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start),
    .pass_freq    (pass_freq),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .sample       (sample),
    .mixed_valid  (mixed_valid),
    .mixed_last   (mixed_last),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q)
  );

  // Generate the replica from the code banks
  acq_replica #(
    .TAPS (TAPS)
  ) u_replica (
    .clk             (clk_replay),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_window     (pass_window),
    .code_bank       (code_bank),
    .mixed_valid     (mixed_valid),
    .replica_sin     (replica_sin),
    .replica_cos     (replica_cos),
    .code_en         (code_en),
    .code_we         (code_we),
    .code_addr       (code_addr),
    .code_wr_data    (code_wr_data),
    .code_rd_data    (code_rd_data),
    .code_host_req   (code_host_req),
    .code_host_we    (code_host_we),
    .code_host_index (code_host_index),
    .code_host_wdata (code_host_wdata),
    .code_host_ack   (code_host_ack),
    .code_host_rdata (code_host_rdata)
  );

  acq_ram_code u_code_ram0 (
    .clk     (clk_replay),
    .en      (code_en[0]),
    .we      (code_we[0]),
    .addr    (code_addr[7:0]),
    .wr_data (code_wr_data),
    .rd_data (code_rd_data[15:0])
  );

  acq_ram_code u_code_ram1 (
    .clk     (clk_replay),
    .en      (code_en[1]),
    .we      (code_we[1]),
    .addr    (code_addr[15:8]),
    .wr_data (code_wr_data),
    .rd_data (code_rd_data[31:16])
  );

  // Correlate and dump
  acq_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk              (clk_corr),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .mixed_valid      (mixed_valid),
    .mixed_last       (mixed_last),
    .mixed_i          (mixed_i),
    .mixed_q          (mixed_q),
    .replica_sin      (replica_sin),
    .replica_cos      (replica_cos),
    .dump_shift       (dump_shift),
    .pass_last_sample (pass_last_sample),
    .pass_acc_free    (pass_acc_free),
    .dump_valid       (dump_valid),
    .dump_tap         (dump_tap),
    .dump_data        (dump_data)
  );

  // Form the metrics and keep the sums
  acq_metric #(
    .TAPS (TAPS)
  ) u_metric (
    .clk              (clk_metric),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pass_redwell     (pass_redwell),
    .pass_bin         (pass_bin),
    .pass_window      (pass_window),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_cand        (pass_cand),
    .pass_rd_first    (pass_rd_first),
    .ps_bank          (ps_bank),
    .dump_valid       (dump_valid),
    .dump_tap         (dump_tap),
    .dump_data        (dump_data),
    .ps_en            (ps_en),
    .ps_we            (ps_we),
    .ps_addr          (ps_addr),
    .ps_wr_data       (ps_wr_data),
    .ps_rd_data       (ps_rd_data),
    .nc_rd_en         (nc_rd_en),
    .nc_rd_addr       (nc_rd_addr),
    .nc_rd_data       (nc_rd_data),
    .nc_wr_en         (nc_wr_en),
    .nc_wr_addr       (nc_wr_addr),
    .nc_wr_data       (nc_wr_data),
    .sums_host_req    (sums_host_req),
    .sums_host_region (sums_host_region),
    .sums_host_index  (sums_host_index),
    .sums_host_ack    (sums_host_ack),
    .sums_host_rdata  (sums_host_rdata),
    .stream_valid     (stream_valid),
    .stream_centre    (stream_centre),
    .stream_tap       (stream_tap),
    .stream_metric    (stream_metric),
    .stream_nc        (stream_nc),
    .stream_redwell   (stream_redwell),
    .stream_last      (stream_last),
    .stream_cand      (stream_cand),
    .stream_rd_first  (stream_rd_first),
    .stream_bin       (stream_bin),
    .stream_window    (stream_window)
  );

  acq_ram_ps u_ps_ram0 (
    .clk     (clk_metric),
    .en      (ps_en[0]),
    .we      (ps_we[0]),
    .addr    (ps_addr[8:0]),
    .wr_data (ps_wr_data),
    .rd_data (ps_rd_data[63:0])
  );

  acq_ram_ps u_ps_ram1 (
    .clk     (clk_metric),
    .en      (ps_en[1]),
    .we      (ps_we[1]),
    .addr    (ps_addr[17:9]),
    .wr_data (ps_wr_data),
    .rd_data (ps_rd_data[127:64])
  );

  acq_ram_nc u_nc_ram (
    .wr_clk  (clk_metric),
    .wr_en   (nc_wr_en),
    .wr_addr (nc_wr_addr),
    .wr_data (nc_wr_data),
    .rd_clk  (clk_metric),
    .rd_en   (nc_rd_en),
    .rd_addr (nc_rd_addr),
    .rd_data (nc_rd_data)
  );

  // Validate the peaks
  acq_validate #(
    .TAPS (TAPS)
  ) u_validate (
    .clk              (clk_metric),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stream_valid     (stream_valid),
    .stream_centre    (stream_centre),
    .stream_tap       (stream_tap),
    .stream_metric    (stream_metric),
    .stream_nc        (stream_nc),
    .stream_redwell   (stream_redwell),
    .stream_last      (stream_last),
    .stream_cand      (stream_cand),
    .stream_rd_first  (stream_rd_first),
    .stream_bin       (stream_bin),
    .stream_window    (stream_window),
    .threshold        (threshold),
    .rd_threshold     (rd_threshold),
    .side_shift       (side_shift),
    .prn_tag          (prn_tag),
    .list_clear       (list_clear),
    .cand_count       (cand_count),
    .cand_bins        (cand_bins),
    .cand_phases      (cand_phases),
    .judge_start      (judge_start),
    .judge_done       (judge_done),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .report_ready     (report_ready),
    .pass_last_sample (pass_last_sample),
    .pass_decided     (pass_decided)
  );

  // Sequence the search
  acq_scheduler #(
    .TAPS (TAPS)
  ) u_scheduler (
    .clk                (clk_root),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start_cmd          (start_cmd),
    .capture_cmd        (capture_cmd),
    .use_held           (use_held),
    .snap_len_cfg       (snap_len_cfg),
    .nc_count           (nc_count),
    .bin_count          (bin_count),
    .dopp_first         (dopp_first),
    .dopp_step          (dopp_step),
    .window             (window),
    .pass_start         (pass_start),
    .pass_redwell       (pass_redwell),
    .pass_bin           (pass_bin),
    .pass_window        (pass_window),
    .pass_freq          (pass_freq),
    .pass_first         (pass_first),
    .pass_last          (pass_last),
    .pass_cand          (pass_cand),
    .pass_rd_first      (pass_rd_first),
    .code_bank          (code_bank),
    .ps_bank            (ps_bank),
    .snap_len           (snap_len),
    .pass_acc_free      (pass_acc_free),
    .pass_decided       (pass_decided),
    .list_clear         (list_clear),
    .judge_start        (judge_start),
    .judge_done         (judge_done),
    .cand_count         (cand_count),
    .cand_bins          (cand_bins),
    .cand_phases        (cand_phases),
    .cap_req            (cap_req),
    .cap_ack            (cap_ack),
    .cap_busy           (cap_busy),
    .cap_lost           (cap_lost),
    .lost_ack           (lost_ack),
    .capture_ready      (capture_ready),
    .snap_len_changed   (snap_len_changed),
    .code_host_req      (code_host_req),
    .sums_host_req      (sums_host_req),
    .en_corr            (en_corr),
    .en_replay          (en_replay),
    .en_metric          (en_metric),
    .busy               (busy),
    .capturing          (capturing),
    .snap_valid         (snap_valid),
    .adc_in_reset       (adc_in_reset),
    .snapshot           (snapshot),
    .pass_count         (pass_count),
    .done_event         (done_event),
    .capture_done_event (capture_done_event),
    .snap_lost_event    (snap_lost_event)
  );

  // Serve the register port
  acq_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                (clk_root),
    .clk_regfile        (clk_regfile),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .en_regfile         (en_regfile),
    .snap_len           (snap_len_cfg),
    .nc_count           (nc_count),
    .bin_count          (bin_count),
    .dopp_first         (dopp_first),
    .dopp_step          (dopp_step),
    .window             (window),
    .threshold          (threshold),
    .rd_threshold       (rd_threshold),
    .dump_shift         (dump_shift),
    .side_shift         (side_shift),
    .prn_tag            (prn_tag),
    .start_cmd          (start_cmd),
    .capture_cmd        (capture_cmd),
    .use_held           (use_held),
    .snap_len_changed   (snap_len_changed),
    .busy               (busy),
    .capturing          (capturing),
    .snap_valid         (snap_valid),
    .adc_in_reset       (adc_in_reset),
    .pll_active         (pll_active),
    .tcxo_active        (tcxo_active),
    .code_bank          (code_bank),
    .ps_bank            (ps_bank),
    .fifo_level         (fifo_level),
    .snapshot           (snapshot),
    .bin                (pass_bin),
    .cand_count         (cand_count),
    .pass_count         (pass_count),
    .done_event         (done_event),
    .capture_done_event (capture_done_event),
    .report_event       (report_event),
    .snap_lost_event    (snap_lost_event),
    .code_host_req      (code_host_req),
    .code_host_we       (code_host_we),
    .code_host_index    (code_host_index),
    .code_host_wdata    (code_host_wdata),
    .code_host_ack      (code_host_ack),
    .code_host_rdata    (code_host_rdata),
    .sums_host_req      (sums_host_req),
    .sums_host_region   (sums_host_region),
    .sums_host_index    (sums_host_index),
    .sums_host_ack      (sums_host_ack),
    .sums_host_rdata    (sums_host_rdata)
  );

  // Send the peak reports
  acq_report u_report (
    .clk          (clk_root),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .peak_valid   (peak_valid),
    .peak_data    (peak_data),
    .peak_ready   (peak_ready),
    .fifo_level   (fifo_level),
    .report_event (report_event)
  );

  // Leave the scan chains to layout
  // The chains are stitched after the first global placement, which
  // connects scan_in and drives scan_out.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

endmodule
