// Control outputs after reset
`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_HALF = 470;
  localparam int RX_HALF = 3200;
  localparam int RESET_CYCLES = 64;
  localparam int CFG_DELAY_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic [7:0] clk_rx = '0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] rst_rx_n = '0;

  logic [36:0] scan_out;
  logic wt_tready;
  logic [63:0] cmb_tdata;
  logic cmb_tvalid;
  logic cmb_tlast;
  logic cmb_tuser;
  logic cfg_awready;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_irq;
  logic clk_cfg_phase;

  int errors = 0;
  int checked = 0;
  bit checking_core = 1'b0;
  bit checking_cfg = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  for (genvar port = 0; port < 8; port++) begin : g_rx
    // Spread the receive clocks apart, as from separate MACs
    initial begin
      #(port * 700);
      forever #(RX_HALF) clk_rx[port] = ~clk_rx[port];
    end
  end

  ulc_top dut (
    .clk_core(clk_core),
    .clk_rx0(clk_rx[0]), .clk_rx1(clk_rx[1]), .clk_rx2(clk_rx[2]), .clk_rx3(clk_rx[3]),
    .clk_rx4(clk_rx[4]), .clk_rx5(clk_rx[5]), .clk_rx6(clk_rx[6]), .clk_rx7(clk_rx[7]),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_rx0_n(rst_rx_n[0]), .rst_rx1_n(rst_rx_n[1]), .rst_rx2_n(rst_rx_n[2]), .rst_rx3_n(rst_rx_n[3]),
    .rst_rx4_n(rst_rx_n[4]), .rst_rx5_n(rst_rx_n[5]), .rst_rx6_n(rst_rx_n[6]), .rst_rx7_n(rst_rx_n[7]),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .fh0_tdata('0), .fh0_tkeep('0), .fh0_tvalid(1'b0), .fh0_tlast(1'b0), .fh0_tuser(1'b0),
    .fh1_tdata('0), .fh1_tkeep('0), .fh1_tvalid(1'b0), .fh1_tlast(1'b0), .fh1_tuser(1'b0),
    .fh2_tdata('0), .fh2_tkeep('0), .fh2_tvalid(1'b0), .fh2_tlast(1'b0), .fh2_tuser(1'b0),
    .fh3_tdata('0), .fh3_tkeep('0), .fh3_tvalid(1'b0), .fh3_tlast(1'b0), .fh3_tuser(1'b0),
    .fh4_tdata('0), .fh4_tkeep('0), .fh4_tvalid(1'b0), .fh4_tlast(1'b0), .fh4_tuser(1'b0),
    .fh5_tdata('0), .fh5_tkeep('0), .fh5_tvalid(1'b0), .fh5_tlast(1'b0), .fh5_tuser(1'b0),
    .fh6_tdata('0), .fh6_tkeep('0), .fh6_tvalid(1'b0), .fh6_tlast(1'b0), .fh6_tuser(1'b0),
    .fh7_tdata('0), .fh7_tkeep('0), .fh7_tvalid(1'b0), .fh7_tlast(1'b0), .fh7_tuser(1'b0),
    .wt_tdata('0),
    .wt_tvalid(1'b0),
    .wt_tready(wt_tready),
    .wt_tlast(1'b0),
    .cmb_tdata(cmb_tdata),
    .cmb_tvalid(cmb_tvalid),
    .cmb_tready(1'b1),
    .cmb_tlast(cmb_tlast),
    .cmb_tuser(cmb_tuser),
    .cfg_awaddr('0),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_wdata('0),
    .cfg_wstrb('0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b1),
    .cfg_araddr('0),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b1),
    .cfg_irq(cfg_irq),
    .clk_cfg_phase(clk_cfg_phase)
  );

  // Check the control outputs of each domain on every core edge once its reset has settled
  function automatic void check_output(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        errors++;
        if (errors <= 20) begin
          $display("  %0t ps: %s[%0d] is %b", $time, name, bit_index, value[bit_index]);
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking_core) begin
      checked++;
      check_output("cmb_tvalid", 64'(cmb_tvalid), 1);
      check_output("cmb_tlast", 64'(cmb_tlast), 1);
      check_output("cmb_tuser", 64'(cmb_tuser), 1);
      check_output("wt_tready", 64'(wt_tready), 1);
      check_output("clk_cfg_phase", 64'(clk_cfg_phase), 1);
      check_output("scan_out", 64'(scan_out), 37);
      check_output("partition core resets", 64'(dut.port_rst_n), 8);
    end
    if (checking_cfg) begin
      check_output("cfg_awready", 64'(cfg_awready), 1);
      check_output("cfg_wready", 64'(cfg_wready), 1);
      check_output("cfg_arready", 64'(cfg_arready), 1);
      check_output("cfg_bvalid", 64'(cfg_bvalid), 1);
      check_output("cfg_rvalid", 64'(cfg_rvalid), 1);
      check_output("cfg_bresp", 64'(cfg_bresp), 2);
      check_output("cfg_rresp", 64'(cfg_rresp), 2);
      check_output("cfg_irq", 64'(cfg_irq), 1);
    end
  end

  // Power-up: every reset low with its clock running, core and receive
  // resets released first, the configuration reset some clk_cfg cycles later.
  // The checks start and stop on falling edges, away from the sampling edge.
  initial begin
    $display("Resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_rx_n = '1;
    $display("%0t ps: rst_core_n and rst_rx_n released", $time);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking_core = 1'b1;
    $display("%0t ps: checking core outputs", $time);
    repeat (2 * CFG_DELAY_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    $display("%0t ps: rst_cfg_n released", $time);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking_cfg = 1'b1;
    $display("%0t ps: checking configuration outputs as well", $time);
    repeat (CHECK_CYCLES - 2 * CFG_DELAY_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking_core = 1'b0;
    checking_cfg = 1'b0;

    if (checked != CHECK_CYCLES) begin
      $error("FAIL: %0d of %0d cycles checked", checked, CHECK_CYCLES);
    end else if (errors != 0) begin
      $error("FAIL: %0d unknown control output bits", errors);
    end else begin
      $display("PASS: every control output is 0 or 1 for %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule
