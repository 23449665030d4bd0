// Combiner top level

module ulc_top (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_rx2,
  input  logic         clk_rx3,
  input  logic         clk_rx4,
  input  logic         clk_rx5,
  input  logic         clk_rx6,
  input  logic         clk_rx7,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic         rst_rx4_n,
  input  logic         rst_rx5_n,
  input  logic         rst_rx6_n,
  input  logic         rst_rx7_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [36:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]  scan_out,

  // fronthaul port 0
  input  logic [63:0]  fh0_tdata,
  input  logic [7:0]   fh0_tkeep,
  input  logic         fh0_tvalid,
  input  logic         fh0_tlast,
  input  logic         fh0_tuser,

  // fronthaul port 1
  input  logic [63:0]  fh1_tdata,
  input  logic [7:0]   fh1_tkeep,
  input  logic         fh1_tvalid,
  input  logic         fh1_tlast,
  input  logic         fh1_tuser,

  // fronthaul port 2
  input  logic [63:0]  fh2_tdata,
  input  logic [7:0]   fh2_tkeep,
  input  logic         fh2_tvalid,
  input  logic         fh2_tlast,
  input  logic         fh2_tuser,

  // fronthaul port 3
  input  logic [63:0]  fh3_tdata,
  input  logic [7:0]   fh3_tkeep,
  input  logic         fh3_tvalid,
  input  logic         fh3_tlast,
  input  logic         fh3_tuser,

  // fronthaul port 4
  input  logic [63:0]  fh4_tdata,
  input  logic [7:0]   fh4_tkeep,
  input  logic         fh4_tvalid,
  input  logic         fh4_tlast,
  input  logic         fh4_tuser,

  // fronthaul port 5
  input  logic [63:0]  fh5_tdata,
  input  logic [7:0]   fh5_tkeep,
  input  logic         fh5_tvalid,
  input  logic         fh5_tlast,
  input  logic         fh5_tuser,

  // fronthaul port 6
  input  logic [63:0]  fh6_tdata,
  input  logic [7:0]   fh6_tkeep,
  input  logic         fh6_tvalid,
  input  logic         fh6_tlast,
  input  logic         fh6_tuser,

  // fronthaul port 7
  input  logic [63:0]  fh7_tdata,
  input  logic [7:0]   fh7_tkeep,
  input  logic         fh7_tvalid,
  input  logic         fh7_tlast,
  input  logic         fh7_tuser,

  // weights
  input  logic [127:0] wt_tdata,
  input  logic         wt_tvalid,
  output logic         wt_tready,
  input  logic         wt_tlast,

  // combined output
  output logic [63:0]  cmb_tdata,
  output logic         cmb_tvalid,
  input  logic         cmb_tready,
  output logic         cmb_tlast,
  output logic         cmb_tuser,

  // configuration
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   cfg_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,
  output logic         clk_cfg_phase
);


  import ulc_pkg::*;

  localparam int COMPLEX_MULTIPLIERS = 1;
  // one place for every read in flight, 17 cycles at one read per 4 or 2 cycles
  localparam int OUT_CREDITS = (17 + 4 / COMPLEX_MULTIPLIERS - 1) / (4 / COMPLEX_MULTIPLIERS) + 1;

  logic clk_cfg;
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;

  // input capture
  logic [127:0] wt_data_q;
  logic wt_valid_q;
  logic wt_last_q;
  logic [15:0] cfg_awaddr_q;
  logic cfg_awvalid_q;
  logic [31:0] cfg_wdata_q;
  logic cfg_wvalid_q;
  logic [15:0] cfg_araddr_q;
  logic cfg_arvalid_q;

  // configuration and status
  logic [7:0] enable_mask;
  logic [8:0] width;
  logic [2:0] out_shift;
  logic [2:0] out_shift_core;
  logic [15:0] timeout;
  logic [15:0] wt_timeout;
  logic resync;
  logic [7:0] timed_out;
  logic reading;
  logic ev_timeout;
  logic ev_wt_late;
  logic ev_wt_block;
  logic ev_wt_error;

  // read launch
  logic [1:0] launch_cmd;
  logic launch_group;
  logic [12:0] launch_pos;
  logic [7:0] launch_mask;
  logic launch_user;
  logic launch_last;
  logic credit_return;
  logic [1:0] credit_drop;
  logic sum_drop;

  // weights
  logic [1:0] bank_valid;
  logic [1:0][7:0] bank_slot;
  logic fetch_req;
  logic [7:0] fetch_slot;
  logic [5:0] fetch_group;
  logic fetch_force;
  logic fetch_done;
  logic [1:0] read_busy;
  logic [5:0] groups;
  logic [31:0] wb_data_top;
  logic [1:0] wb_beat_top;
  logic [7:0] wb_load_top;

  // register bus
  logic reg_req_top;
  logic [7:0] reg_sel_top;
  logic reg_write_top;
  logic [7:0] reg_addr_top;
  logic [31:0] reg_wdata_top;

  // down pipeline flops, one set for each partition
  logic [7:0] port_rst_q;
  logic [7:0] port_rst_n;
  logic [7:0][1:0] rd_cmd;
  logic [7:0] rd_group;
  logic [7:0][12:0] rd_pos;
  logic [7:0][31:0] wb_data;
  logic [7:0][1:0] wb_beat;
  logic [7:0] wb_load;
  logic [7:0] reg_req;
  logic [7:0] reg_sel;
  logic [7:0] reg_write;
  logic [7:0][7:0] reg_addr;
  logic [7:0][31:0] reg_wdata;

  // partition outputs
  logic [7:0] port_reg_ack;
  logic [7:0][31:0] port_reg_rdata;
  logic [7:0][12:0] port_st_wpos;
  logic [7:0] port_st_valid;
  logic [7:0] port_st_seen;
  logic [7:0][7:0] port_st_slot;
  logic [7:0] port_st_irq;
  logic [7:0] port_ps_valid;
  logic [7:0] port_ps_layer;
  logic [7:0][17:0] port_ps_re;
  logic [7:0][17:0] port_ps_im;
  logic [7:0][3:0] port_scan_out;

  // up pipeline flops
  logic [7:0] reg_ack_q;
  logic [7:0][31:0] reg_rdata_q;
  logic [7:0][12:0] st_wpos_q;
  logic [7:0] st_valid_q;
  logic [7:0] st_seen_q;
  logic [7:0][7:0] st_slot_q;
  logic [7:0] st_irq_q;
  logic [7:0] ps_valid_q;
  logic [7:0] ps_layer_q;

  // combined beat
  logic sum_valid;
  logic [63:0] sum_data;
  logic sum_last;
  logic sum_user;

  // partition chains pass straight through; the top's own are stitched in layout
  assign scan_out[31:0] = port_scan_out;
  assign scan_out[36:32] = '0;

  top_clocks u_clocks (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .clk_cfg         (clk_cfg),
    .clk_cfg_phase   (clk_cfg_phase),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_cfg_sync_n  (rst_cfg_sync_n)
  );

  // register the weight stream inputs
  always_ff @(posedge clk_core) begin
    wt_data_q <= wt_tdata;
    wt_valid_q <= wt_tvalid;
    wt_last_q <= wt_tlast;
  end

  // register the configuration inputs; bready and rready go straight to the
  // slave, since a handshake has to be seen on the edge where it happens
  always_ff @(posedge clk_cfg) begin
    cfg_awaddr_q <= cfg_awaddr;
    cfg_awvalid_q <= cfg_awvalid;
    cfg_wdata_q <= cfg_wdata;
    cfg_wvalid_q <= cfg_wvalid;
    cfg_araddr_q <= cfg_araddr;
    cfg_arvalid_q <= cfg_arvalid;
  end

  top_cfg u_cfg (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_sync_n),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .scan_en     (scan_en),
    .cfg_phase   (clk_cfg_phase),
    .aw_addr     (cfg_awaddr_q),
    .aw_valid    (cfg_awvalid_q),
    .w_data      (cfg_wdata_q),
    .w_valid     (cfg_wvalid_q),
    .ar_addr     (cfg_araddr_q),
    .ar_valid    (cfg_arvalid_q),
    .b_ready     (cfg_bready),
    .r_ready     (cfg_rready),
    .cfg_awready (cfg_awready),
    .cfg_wready  (cfg_wready),
    .cfg_arready (cfg_arready),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bresp   (cfg_bresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_irq     (cfg_irq),
    .enable_mask (enable_mask),
    .width       (width),
    .out_shift   (out_shift),
    .timeout     (timeout),
    .wt_timeout  (wt_timeout),
    .resync      (resync),
    .timed_out   (timed_out),
    .reading     (reading),
    .bank_valid  (bank_valid),
    .ev_timeout  (ev_timeout),
    .ev_wt_late  (ev_wt_late),
    .ev_wt_error (ev_wt_error),
    .ev_wt_block (ev_wt_block),
    .ev_out_beat (credit_return),
    .port_irq    (st_irq_q),
    .reg_req     (reg_req_top),
    .reg_sel     (reg_sel_top),
    .reg_write   (reg_write_top),
    .reg_addr    (reg_addr_top),
    .reg_wdata   (reg_wdata_top),
    .reg_ack     (reg_ack_q),
    .reg_rdata   (reg_rdata_q)
  );

  top_align #(
    .OUT_CREDITS (OUT_CREDITS)
  ) u_align (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .resync        (resync),
    .enable_mask   (enable_mask),
    .width         (width),
    .timeout       (timeout),
    .wt_timeout    (wt_timeout),
    .st_wpos       (st_wpos_q),
    .st_valid      (st_valid_q),
    .st_seen       (st_seen_q),
    .st_slot       (st_slot_q),
    .rd_cmd        (launch_cmd),
    .rd_group      (launch_group),
    .rd_pos        (launch_pos),
    .rd_mask       (launch_mask),
    .rd_user       (launch_user),
    .rd_last       (launch_last),
    .credit_return (credit_return),
    .credit_drop   (credit_drop),
    .bank_valid    (bank_valid),
    .bank_slot     (bank_slot),
    .fetch_req     (fetch_req),
    .fetch_slot    (fetch_slot),
    .fetch_group   (fetch_group),
    .fetch_force   (fetch_force),
    .fetch_done    (fetch_done),
    .read_busy     (read_busy),
    .groups        (groups),
    .timed_out     (timed_out),
    .reading       (reading),
    .ev_timeout    (ev_timeout),
    .ev_wt_late    (ev_wt_late)
  );

  top_weights u_weights (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .resync      (resync),
    .wt_valid    (wt_valid_q),
    .wt_data     (wt_data_q),
    .wt_last     (wt_last_q),
    .wt_tready   (wt_tready),
    .groups      (groups),
    .read_busy   (read_busy),
    .bank_valid  (bank_valid),
    .bank_slot   (bank_slot),
    .ev_block    (ev_wt_block),
    .ev_error    (ev_wt_error),
    .fetch_req   (fetch_req),
    .fetch_slot  (fetch_slot),
    .fetch_group (fetch_group),
    .fetch_force (fetch_force),
    .fetch_done  (fetch_done),
    .wb_data     (wb_data_top),
    .wb_beat     (wb_beat_top),
    .wb_load     (wb_load_top)
  );

  // Hold the output shift while the configuration domain is in reset, so that the reads
  // still in flight are rounded as set. The reset value follows once the reset ends, and a
  // reset of the required length outlasts every such read.
  always_ff @(posedge clk_core) begin
    if (rst_cfg_sync_n) begin
      out_shift_core <= out_shift;
    end
  end

  top_sum u_sum (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .resync      (resync),
    .ps_valid    (ps_valid_q),
    .ps_layer    (ps_layer_q),
    .port_ps_re  (port_ps_re),
    .port_ps_im  (port_ps_im),
    .rd_cmd      (launch_cmd),
    .rd_mask     (launch_mask),
    .rd_user     (launch_user),
    .rd_last     (launch_last),
    .enable_mask (enable_mask),
    .out_shift   (out_shift_core),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_last    (sum_last),
    .sum_user    (sum_user),
    .sum_drop    (sum_drop)
  );

  // cmb_tready goes straight to the output register, which it holds
  top_out #(
    .OUT_CREDITS (OUT_CREDITS)
  ) u_out (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .resync        (resync),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_last      (sum_last),
    .sum_user      (sum_user),
    .sum_drop      (sum_drop),
    .out_ready     (cmb_tready),
    .cmb_tvalid    (cmb_tvalid),
    .cmb_tdata     (cmb_tdata),
    .cmb_tlast     (cmb_tlast),
    .cmb_tuser     (cmb_tuser),
    .credit_return (credit_return),
    .credit_drop   (credit_drop)
  );

  // pipeline flops towards the partitions
  // Each partition gets its own copy, so that the flop can sit beside the
  // partition's pins instead of one flop driving all eight across the die.
  // The reset takes the same path, a cycle behind the top's own, except in
  // test mode, where it must act straight from the pin like every other.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 8; port++) begin
      port_rst_q[port] <= rst_core_sync_n;
    end
  end

  assign port_rst_n = test_mode ? {8{rst_core_sync_n}} : port_rst_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      rd_cmd <= '0;
      wb_load <= 8'd0;
      reg_req <= 8'd0;
      reg_sel <= 8'd0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        rd_cmd[port] <= launch_cmd;
        reg_req[port] <= reg_req_top;
      end
      wb_load <= wb_load_top;
      reg_sel <= reg_sel_top;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 8; port++) begin
      rd_group[port] <= launch_group;
      rd_pos[port] <= launch_pos;
      wb_data[port] <= wb_data_top;
      wb_beat[port] <= wb_beat_top;
      reg_write[port] <= reg_write_top;
      reg_addr[port] <= reg_addr_top;
      reg_wdata[port] <= reg_wdata_top;
    end
  end

  // pipeline flops from the partitions
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      reg_ack_q <= 8'd0;
      st_valid_q <= 8'd0;
      st_seen_q <= 8'd0;
      st_irq_q <= 8'd0;
      ps_valid_q <= 8'd0;
    end else begin
      reg_ack_q <= port_reg_ack;
      st_valid_q <= port_st_valid;
      st_seen_q <= port_st_seen;
      st_irq_q <= port_st_irq;
      ps_valid_q <= port_ps_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    reg_rdata_q <= port_reg_rdata;
    st_wpos_q <= port_st_wpos;
    st_slot_q <= port_st_slot;
    ps_layer_q <= port_ps_layer;
  end

  ulc_port u_port0 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx0),
    .rst_core_n (port_rst_n[0]),
    .rst_rx_n   (rst_rx0_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (port_scan_out[0]),
    .fh_tdata   (fh0_tdata),
    .fh_tkeep   (fh0_tkeep),
    .fh_tvalid  (fh0_tvalid),
    .fh_tlast   (fh0_tlast),
    .fh_tuser   (fh0_tuser),
    .rd_cmd     (rd_cmd[0]),
    .rd_group   (rd_group[0]),
    .rd_pos     (rd_pos[0]),
    .wb_data    (wb_data[0]),
    .wb_beat    (wb_beat[0]),
    .wb_load    (wb_load[0]),
    .reg_req    (reg_req[0]),
    .reg_sel    (reg_sel[0]),
    .reg_write  (reg_write[0]),
    .reg_addr   (reg_addr[0]),
    .reg_wdata  (reg_wdata[0]),
    .reg_ack    (port_reg_ack[0]),
    .reg_rdata  (port_reg_rdata[0]),
    .st_wpos    (port_st_wpos[0]),
    .st_valid   (port_st_valid[0]),
    .st_seen    (port_st_seen[0]),
    .st_slot    (port_st_slot[0]),
    .st_irq     (port_st_irq[0]),
    .ps_valid   (port_ps_valid[0]),
    .ps_layer   (port_ps_layer[0]),
    .ps_re      (port_ps_re[0]),
    .ps_im      (port_ps_im[0])
  );

  ulc_port u_port1 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx1),
    .rst_core_n (port_rst_n[1]),
    .rst_rx_n   (rst_rx1_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (port_scan_out[1]),
    .fh_tdata   (fh1_tdata),
    .fh_tkeep   (fh1_tkeep),
    .fh_tvalid  (fh1_tvalid),
    .fh_tlast   (fh1_tlast),
    .fh_tuser   (fh1_tuser),
    .rd_cmd     (rd_cmd[1]),
    .rd_group   (rd_group[1]),
    .rd_pos     (rd_pos[1]),
    .wb_data    (wb_data[1]),
    .wb_beat    (wb_beat[1]),
    .wb_load    (wb_load[1]),
    .reg_req    (reg_req[1]),
    .reg_sel    (reg_sel[1]),
    .reg_write  (reg_write[1]),
    .reg_addr   (reg_addr[1]),
    .reg_wdata  (reg_wdata[1]),
    .reg_ack    (port_reg_ack[1]),
    .reg_rdata  (port_reg_rdata[1]),
    .st_wpos    (port_st_wpos[1]),
    .st_valid   (port_st_valid[1]),
    .st_seen    (port_st_seen[1]),
    .st_slot    (port_st_slot[1]),
    .st_irq     (port_st_irq[1]),
    .ps_valid   (port_ps_valid[1]),
    .ps_layer   (port_ps_layer[1]),
    .ps_re      (port_ps_re[1]),
    .ps_im      (port_ps_im[1])
  );

  ulc_port u_port2 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx2),
    .rst_core_n (port_rst_n[2]),
    .rst_rx_n   (rst_rx2_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (port_scan_out[2]),
    .fh_tdata   (fh2_tdata),
    .fh_tkeep   (fh2_tkeep),
    .fh_tvalid  (fh2_tvalid),
    .fh_tlast   (fh2_tlast),
    .fh_tuser   (fh2_tuser),
    .rd_cmd     (rd_cmd[2]),
    .rd_group   (rd_group[2]),
    .rd_pos     (rd_pos[2]),
    .wb_data    (wb_data[2]),
    .wb_beat    (wb_beat[2]),
    .wb_load    (wb_load[2]),
    .reg_req    (reg_req[2]),
    .reg_sel    (reg_sel[2]),
    .reg_write  (reg_write[2]),
    .reg_addr   (reg_addr[2]),
    .reg_wdata  (reg_wdata[2]),
    .reg_ack    (port_reg_ack[2]),
    .reg_rdata  (port_reg_rdata[2]),
    .st_wpos    (port_st_wpos[2]),
    .st_valid   (port_st_valid[2]),
    .st_seen    (port_st_seen[2]),
    .st_slot    (port_st_slot[2]),
    .st_irq     (port_st_irq[2]),
    .ps_valid   (port_ps_valid[2]),
    .ps_layer   (port_ps_layer[2]),
    .ps_re      (port_ps_re[2]),
    .ps_im      (port_ps_im[2])
  );

  ulc_port u_port3 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx3),
    .rst_core_n (port_rst_n[3]),
    .rst_rx_n   (rst_rx3_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (port_scan_out[3]),
    .fh_tdata   (fh3_tdata),
    .fh_tkeep   (fh3_tkeep),
    .fh_tvalid  (fh3_tvalid),
    .fh_tlast   (fh3_tlast),
    .fh_tuser   (fh3_tuser),
    .rd_cmd     (rd_cmd[3]),
    .rd_group   (rd_group[3]),
    .rd_pos     (rd_pos[3]),
    .wb_data    (wb_data[3]),
    .wb_beat    (wb_beat[3]),
    .wb_load    (wb_load[3]),
    .reg_req    (reg_req[3]),
    .reg_sel    (reg_sel[3]),
    .reg_write  (reg_write[3]),
    .reg_addr   (reg_addr[3]),
    .reg_wdata  (reg_wdata[3]),
    .reg_ack    (port_reg_ack[3]),
    .reg_rdata  (port_reg_rdata[3]),
    .st_wpos    (port_st_wpos[3]),
    .st_valid   (port_st_valid[3]),
    .st_seen    (port_st_seen[3]),
    .st_slot    (port_st_slot[3]),
    .st_irq     (port_st_irq[3]),
    .ps_valid   (port_ps_valid[3]),
    .ps_layer   (port_ps_layer[3]),
    .ps_re      (port_ps_re[3]),
    .ps_im      (port_ps_im[3])
  );

  ulc_port u_port4 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx4),
    .rst_core_n (port_rst_n[4]),
    .rst_rx_n   (rst_rx4_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (port_scan_out[4]),
    .fh_tdata   (fh4_tdata),
    .fh_tkeep   (fh4_tkeep),
    .fh_tvalid  (fh4_tvalid),
    .fh_tlast   (fh4_tlast),
    .fh_tuser   (fh4_tuser),
    .rd_cmd     (rd_cmd[4]),
    .rd_group   (rd_group[4]),
    .rd_pos     (rd_pos[4]),
    .wb_data    (wb_data[4]),
    .wb_beat    (wb_beat[4]),
    .wb_load    (wb_load[4]),
    .reg_req    (reg_req[4]),
    .reg_sel    (reg_sel[4]),
    .reg_write  (reg_write[4]),
    .reg_addr   (reg_addr[4]),
    .reg_wdata  (reg_wdata[4]),
    .reg_ack    (port_reg_ack[4]),
    .reg_rdata  (port_reg_rdata[4]),
    .st_wpos    (port_st_wpos[4]),
    .st_valid   (port_st_valid[4]),
    .st_seen    (port_st_seen[4]),
    .st_slot    (port_st_slot[4]),
    .st_irq     (port_st_irq[4]),
    .ps_valid   (port_ps_valid[4]),
    .ps_layer   (port_ps_layer[4]),
    .ps_re      (port_ps_re[4]),
    .ps_im      (port_ps_im[4])
  );

  ulc_port u_port5 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx5),
    .rst_core_n (port_rst_n[5]),
    .rst_rx_n   (rst_rx5_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (port_scan_out[5]),
    .fh_tdata   (fh5_tdata),
    .fh_tkeep   (fh5_tkeep),
    .fh_tvalid  (fh5_tvalid),
    .fh_tlast   (fh5_tlast),
    .fh_tuser   (fh5_tuser),
    .rd_cmd     (rd_cmd[5]),
    .rd_group   (rd_group[5]),
    .rd_pos     (rd_pos[5]),
    .wb_data    (wb_data[5]),
    .wb_beat    (wb_beat[5]),
    .wb_load    (wb_load[5]),
    .reg_req    (reg_req[5]),
    .reg_sel    (reg_sel[5]),
    .reg_write  (reg_write[5]),
    .reg_addr   (reg_addr[5]),
    .reg_wdata  (reg_wdata[5]),
    .reg_ack    (port_reg_ack[5]),
    .reg_rdata  (port_reg_rdata[5]),
    .st_wpos    (port_st_wpos[5]),
    .st_valid   (port_st_valid[5]),
    .st_seen    (port_st_seen[5]),
    .st_slot    (port_st_slot[5]),
    .st_irq     (port_st_irq[5]),
    .ps_valid   (port_ps_valid[5]),
    .ps_layer   (port_ps_layer[5]),
    .ps_re      (port_ps_re[5]),
    .ps_im      (port_ps_im[5])
  );

  ulc_port u_port6 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx6),
    .rst_core_n (port_rst_n[6]),
    .rst_rx_n   (rst_rx6_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (port_scan_out[6]),
    .fh_tdata   (fh6_tdata),
    .fh_tkeep   (fh6_tkeep),
    .fh_tvalid  (fh6_tvalid),
    .fh_tlast   (fh6_tlast),
    .fh_tuser   (fh6_tuser),
    .rd_cmd     (rd_cmd[6]),
    .rd_group   (rd_group[6]),
    .rd_pos     (rd_pos[6]),
    .wb_data    (wb_data[6]),
    .wb_beat    (wb_beat[6]),
    .wb_load    (wb_load[6]),
    .reg_req    (reg_req[6]),
    .reg_sel    (reg_sel[6]),
    .reg_write  (reg_write[6]),
    .reg_addr   (reg_addr[6]),
    .reg_wdata  (reg_wdata[6]),
    .reg_ack    (port_reg_ack[6]),
    .reg_rdata  (port_reg_rdata[6]),
    .st_wpos    (port_st_wpos[6]),
    .st_valid   (port_st_valid[6]),
    .st_seen    (port_st_seen[6]),
    .st_slot    (port_st_slot[6]),
    .st_irq     (port_st_irq[6]),
    .ps_valid   (port_ps_valid[6]),
    .ps_layer   (port_ps_layer[6]),
    .ps_re      (port_ps_re[6]),
    .ps_im      (port_ps_im[6])
  );

  ulc_port u_port7 (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx7),
    .rst_core_n (port_rst_n[7]),
    .rst_rx_n   (rst_rx7_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (port_scan_out[7]),
    .fh_tdata   (fh7_tdata),
    .fh_tkeep   (fh7_tkeep),
    .fh_tvalid  (fh7_tvalid),
    .fh_tlast   (fh7_tlast),
    .fh_tuser   (fh7_tuser),
    .rd_cmd     (rd_cmd[7]),
    .rd_group   (rd_group[7]),
    .rd_pos     (rd_pos[7]),
    .wb_data    (wb_data[7]),
    .wb_beat    (wb_beat[7]),
    .wb_load    (wb_load[7]),
    .reg_req    (reg_req[7]),
    .reg_sel    (reg_sel[7]),
    .reg_write  (reg_write[7]),
    .reg_addr   (reg_addr[7]),
    .reg_wdata  (reg_wdata[7]),
    .reg_ack    (port_reg_ack[7]),
    .reg_rdata  (port_reg_rdata[7]),
    .st_wpos    (port_st_wpos[7]),
    .st_valid   (port_st_valid[7]),
    .st_seen    (port_st_seen[7]),
    .st_slot    (port_st_slot[7]),
    .st_irq     (port_st_irq[7]),
    .ps_valid   (port_ps_valid[7]),
    .ps_layer   (port_ps_layer[7]),
    .ps_re      (port_ps_re[7]),
    .ps_im      (port_ps_im[7])
  );

endmodule
