// Routed netlist under the clock switch testbench

`timescale 1ns/1ps

module comino_acq (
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

  // Launch times of the neighbours
  // The testbench changes its inputs on the clock edge itself. The front end
  // is moved into its input window (2 to 27.5 ns after clk_adc) and the
  // register host and allocator to 1 ns after clk_core_out, so that the
  // netlist sees them as the port budgets assume.
  localparam real FrontEndDelay = 10.0;
  localparam real HostDelay     = 1.0;

  wire [1:0]  fe_i_late;
  wire [1:0]  fe_q_late;
  wire        fe_strobe_late;
  wire        reg_req_late;
  wire        reg_we_late;
  wire [7:0]  reg_addr_late;
  wire [31:0] reg_wdata_late;
  wire        peak_ready_late;

  assign #(FrontEndDelay) fe_i_late      = fe_i;
  assign #(FrontEndDelay) fe_q_late      = fe_q;
  assign #(FrontEndDelay) fe_strobe_late = fe_strobe;
  assign #(HostDelay)     reg_req_late    = reg_req;
  assign #(HostDelay)     reg_we_late     = reg_we;
  assign #(HostDelay)     reg_addr_late   = reg_addr;
  assign #(HostDelay)     reg_wdata_late  = reg_wdata;
  assign #(HostDelay)     peak_ready_late = peak_ready;

  comino_acq_routed u_routed (
    .clk_pll      (clk_pll),
    .clk_tcxo     (clk_tcxo),
    .clk_sel      (clk_sel),
    .por_n        (por_n),
    .rst_n        (rst_n),
    .clk_adc      (clk_adc),
    .adc_rst_n    (adc_rst_n),
    .fe_i         (fe_i_late),
    .fe_q         (fe_q_late),
    .fe_strobe    (fe_strobe_late),
    .reg_req      (reg_req_late),
    .reg_we       (reg_we_late),
    .reg_addr     (reg_addr_late),
    .reg_wdata    (reg_wdata_late),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .peak_valid   (peak_valid),
    .peak_data    (peak_data),
    .peak_ready   (peak_ready_late),
    .clk_core_out (clk_core_out),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Signals that the testbench probes
  // Synthesis removed the correlator's last-sample register, which fed only
  // an assertion, so its condition is taken from the dump counter one cycle
  // ahead. The testbench only counts its pulses.
  logic pll_active;
  logic tcxo_active;
  logic pass_start;
  logic pass_last_sample;

  assign pll_active       = u_routed.\u_clock_switch.pll_enable_q ;
  assign tcxo_active      = u_routed.\u_clock_switch.tcxo_enable_q ;
  assign pass_start       = u_routed.\u_scheduler.pass_start_q ;
  assign pass_last_sample = u_routed.\u_correlator.dumping_q
                            & ~u_routed.\u_correlator.dump_count_q[0]
                            & ~u_routed.\u_correlator.dump_count_q[1]
                            & ~u_routed.\u_correlator.dump_count_q[2]
                            & ~u_routed.\u_correlator.dump_count_q[3]
                            & ~u_routed.\u_correlator.dump_count_q[4]
                            & ~u_routed.\u_correlator.dump_count_q[5] ;

  // Measure the switch output, the root of clk_core and clk_core_out
  // The buffers of the tree can filter a runt before it reaches
  // clk_core_out, so the pulses are also measured where the switch makes
  // them.
  logic switch_out;
  logic core_root;

  assign switch_out = u_routed.\u_clock_switch.u_nand_out .Y;
  assign core_root  = u_routed.\u_core_test_mux.u_mux .X;

  pulse_meter #(
    .Name ("switch_output")
  ) u_switch_meter (
    .enable (por_n),
    .clock  (switch_out)
  );

  pulse_meter #(
    .Name ("clk_core_root")
  ) u_root_meter (
    .enable (por_n),
    .clock  (core_root)
  );

  pulse_meter #(
    .Name ("clk_core_out")
  ) u_port_meter (
    .enable (por_n),
    .clock  (clk_core_out)
  );

endmodule
