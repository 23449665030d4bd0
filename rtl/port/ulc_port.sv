// RU-port partition

module ulc_port
  import ulc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_rx,
  input  logic                  rst_core_n,
  input  logic                  rst_rx_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,

  // fronthaul
  input  logic [63:0]           fh_tdata,
  input  logic [7:0]            fh_tkeep,
  input  logic                  fh_tvalid,
  input  logic                  fh_tlast,
  input  logic                  fh_tuser,

  // read issue
  input  logic [1:0]            rd_cmd,
  input  logic                  rd_group,
  input  logic [POS_BITS-1:0]   rd_pos,

  // weight broadcast
  input  logic [31:0]           wb_data,
  input  logic [1:0]            wb_beat,
  input  logic                  wb_load,

  // register bus
  input  logic                  reg_req,
  input  logic                  reg_sel,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // write status
  output logic [POS_BITS-1:0]   st_wpos,
  output logic                  st_valid,
  output logic                  st_seen,
  output logic [7:0]            st_slot,
  output logic                  st_irq,

  // partial sums
  output logic                  ps_valid,
  output logic                  ps_layer,
  output logic [17:0]           ps_re,
  output logic [17:0]           ps_im
);

  // core reset
  logic                  rst_core_q;
  logic                  core_reset_n;

  // input registers
  logic [1:0]            rd_cmd_q;
  logic                  rd_group_q;
  logic [POS_BITS-1:0]   rd_pos_q;
  logic [31:0]           wb_data_q;
  logic [1:0]            wb_beat_q;
  logic                  wb_load_q;
  logic                  reg_req_q;
  logic                  reg_sel_q;
  logic                  reg_write_q;
  logic [7:0]            reg_addr_q;
  logic [31:0]           reg_wdata_q;

  // ingress to FIFO
  logic                  rx_rst_n;
  logic                  wr_en;
  logic [63:0]           wr_data;
  logic                  wr_last;
  logic                  wr_error;
  logic [1:0]            wr_bytes;
  logic                  wr_drop_toggle;
  logic [6:0]            wr_free;
  logic                  wr_stopped;

  // FIFO to unpacker
  logic                  fifo_valid;
  logic                  fifo_ready;
  logic [63:0]           fifo_data;
  logic                  fifo_last;
  logic                  fifo_error;
  logic [1:0]            fifo_bytes;
  logic                  fifo_cut;
  logic                  fifo_drop;
  logic                  body_read;

  // unpacker to aligner, and the aligner's read credit
  logic                  message_body;
  logic [POS_BITS-1:0]   message_pos;
  logic [3:0]            message_nprb;
  logic                  message_start;
  logic                  read_credit;
  logic                  starts_taken;
  logic                  stale_mark;
  logic                  stale_frames;

  // stream A
  logic                  a_valid;
  logic                  a_ready;
  logic                  a_end;
  logic                  a_ok;
  logic                  a_first;
  logic [15:0]           a_i;
  logic [15:0]           a_q;
  logic                  a_ant;
  logic [SC_BITS-1:0]    a_k;
  logic [POS_BITS-1:0]   a_pos;
  logic [3:0]            a_sym;
  logic [4:0]            a_ns;
  logic [7:0]            a_slot;
  logic [8:0]            a_prb0;
  logic [3:0]            a_nprb;

  // stream B
  logic                  b_valid;
  logic                  b_ready;
  logic                  b_end;
  logic                  b_ok;
  logic                  b_first;
  logic [15:0]           b_i;
  logic [15:0]           b_q;
  logic                  b_ant;
  logic [SC_BITS-1:0]    b_k;
  logic [POS_BITS-1:0]   b_pos;
  logic [3:0]            b_sym;
  logic [4:0]            b_ns;
  logic [7:0]            b_slot;
  logic [8:0]            b_prb0;
  logic [3:0]            b_nprb;

  // estimate
  logic                  est_load;
  logic [ANGLE_BITS-1:0] est_phi;
  logic [ANGLE_BITS-1:0] est_slope;
  logic                  est_pending;
  logic [7:0]            est_latency;
  logic                  est_latency_valid;

  // configuration and resynchronization
  logic [13:0]           cfg_dmrs_mask;
  logic                  cfg_delta;
  logic                  cfg_nscid;
  logic                  cfg_est_enable;
  logic [15:0]           cfg_nid;
  logic [WIDTH_BITS-1:0] width;
  logic                  resync;

  // events
  logic                  ev_frame_ok;
  logic                  ev_frame_dropped;
  logic                  ev_frame_errored;
  logic                  ev_header_error;
  logic                  ev_estimate;
  logic                  ev_estimate_skipped;
  logic                  ev_late;
  logic [1:0]            ev_gap;

  // aligner to combiner
  logic                  read_valid;
  logic                  read_group;
  logic [31:0]           x0;
  logic [31:0]           x1;

  // unit outputs ahead of the output registers
  logic                  reg_ack_d;
  logic [31:0]           reg_rdata_d;
  logic [POS_BITS-1:0]   st_wpos_d;
  logic                  st_valid_d;
  logic                  st_seen_d;
  logic [7:0]            st_slot_d;
  logic                  st_irq_d;

  // chains are stitched by the layout flow
  assign scan_out = 4'd0;

  // register the core reset, taken straight from the port in test mode
  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
  end

  assign core_reset_n = test_mode ? rst_core_n : rst_core_q;

  // register the inputs from the top
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      rd_cmd_q <= RD_IDLE;
      wb_load_q <= 1'b0;
    end
    else begin
      rd_cmd_q <= rd_cmd;
      wb_load_q <= wb_load;
    end
  end

  always_ff @(posedge clk_core) begin
    rd_group_q <= rd_group;
    rd_pos_q <= rd_pos;
    wb_data_q <= wb_data;
    wb_beat_q <= wb_beat;
    reg_req_q <= reg_req;
    reg_sel_q <= reg_sel;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  port_ingress u_ingress (
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .test_mode      (test_mode),
    .fh_tdata       (fh_tdata),
    .fh_tkeep       (fh_tkeep),
    .fh_tvalid      (fh_tvalid),
    .fh_tlast       (fh_tlast),
    .fh_tuser       (fh_tuser),
    .rx_rst_n       (rx_rst_n),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_error       (wr_error),
    .wr_bytes       (wr_bytes),
    .wr_drop_toggle (wr_drop_toggle),
    .wr_free        (wr_free),
    .wr_stopped     (wr_stopped)
  );

  port_fifo u_fifo (
    .clk_rx         (clk_rx),
    .rst_rx_n       (rx_rst_n),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_error       (wr_error),
    .wr_bytes       (wr_bytes),
    .wr_drop_toggle (wr_drop_toggle),
    .wr_free        (wr_free),
    .wr_stopped     (wr_stopped),
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .rd_valid       (fifo_valid),
    .rd_ready       (fifo_ready),
    .read_credit    (read_credit),
    .starts_taken   (starts_taken),
    .stale_mark     (stale_mark),
    .stale_frames   (stale_frames),
    .rd_data        (fifo_data),
    .rd_last        (fifo_last),
    .rd_error       (fifo_error),
    .rd_bytes       (fifo_bytes),
    .rd_cut         (fifo_cut),
    .rd_drop        (fifo_drop)
  );

  port_unpack u_unpack (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .scan_en          (scan_en),
    .width            (width),
    .rd_valid         (fifo_valid),
    .rd_ready         (fifo_ready),
    .rd_data          (fifo_data),
    .rd_last          (fifo_last),
    .rd_error         (fifo_error),
    .rd_bytes         (fifo_bytes),
    .rd_cut           (fifo_cut),
    .rd_drop          (fifo_drop),
    .body_read        (body_read),
    .message_body     (message_body),
    .message_pos      (message_pos),
    .message_nprb     (message_nprb),
    .message_start    (message_start),
    .a_valid          (a_valid),
    .a_ready          (a_ready),
    .a_end            (a_end),
    .a_ok             (a_ok),
    .a_first          (a_first),
    .a_i              (a_i),
    .a_q              (a_q),
    .a_ant            (a_ant),
    .a_k              (a_k),
    .a_pos            (a_pos),
    .a_sym            (a_sym),
    .a_ns             (a_ns),
    .a_slot           (a_slot),
    .a_prb0           (a_prb0),
    .a_nprb           (a_nprb),
    .ev_frame_ok      (ev_frame_ok),
    .ev_frame_dropped (ev_frame_dropped),
    .ev_frame_errored (ev_frame_errored),
    .ev_header_error  (ev_header_error)
  );

  port_derotate u_derotate (
    .clk            (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_end          (a_end),
    .a_ok           (a_ok),
    .a_first        (a_first),
    .a_i            (a_i),
    .a_q            (a_q),
    .a_ant          (a_ant),
    .a_k            (a_k),
    .a_pos          (a_pos),
    .a_sym          (a_sym),
    .a_ns           (a_ns),
    .a_slot         (a_slot),
    .a_prb0         (a_prb0),
    .a_nprb         (a_nprb),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_end          (b_end),
    .b_ok           (b_ok),
    .b_first        (b_first),
    .b_i            (b_i),
    .b_q            (b_q),
    .b_ant          (b_ant),
    .b_k            (b_k),
    .b_pos          (b_pos),
    .b_sym          (b_sym),
    .b_ns           (b_ns),
    .b_slot         (b_slot),
    .b_prb0         (b_prb0),
    .b_nprb         (b_nprb),
    .est_load       (est_load),
    .est_phi        (est_phi),
    .est_slope      (est_slope),
    .est_pending    (est_pending),
    .cfg_dmrs_mask  (cfg_dmrs_mask),
    .cfg_est_enable (cfg_est_enable)
  );

  port_estimate u_estimate (
    .clk                 (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),
    .b_valid             (b_valid),
    .b_ready             (b_ready),
    .b_end               (b_end),
    .b_ok                (b_ok),
    .b_first             (b_first),
    .b_i                 (b_i),
    .b_q                 (b_q),
    .b_ant               (b_ant),
    .b_k                 (b_k),
    .b_sym               (b_sym),
    .b_ns                (b_ns),
    .b_slot              (b_slot),
    .b_prb0              (b_prb0),
    .b_nprb              (b_nprb),
    .body_read           (body_read),
    .cfg_dmrs_mask       (cfg_dmrs_mask),
    .cfg_delta           (cfg_delta),
    .cfg_nscid           (cfg_nscid),
    .cfg_est_enable      (cfg_est_enable),
    .cfg_nid             (cfg_nid),
    .width               (width),
    .resync              (resync),
    .est_load            (est_load),
    .est_phi             (est_phi),
    .est_slope           (est_slope),
    .est_pending         (est_pending),
    .ev_estimate         (ev_estimate),
    .ev_estimate_skipped (ev_estimate_skipped),
    .est_latency         (est_latency),
    .est_latency_valid   (est_latency_valid)
  );

  port_align u_align (
    .clk        (clk_core),
    .rst_core_n (core_reset_n),
    .scan_en    (scan_en),
    .rd_cmd     (rd_cmd_q),
    .rd_group   (rd_group_q),
    .rd_pos     (rd_pos_q),
    .b_valid    (b_valid),
    .b_ready    (b_ready),
    .b_end      (b_end),
    .b_first    (b_first),
    .b_i        (b_i),
    .b_q        (b_q),
    .b_ant      (b_ant),
    .b_pos      (b_pos),
    .b_sym      (b_sym),
    .b_slot     (b_slot),
    .b_prb0     (b_prb0),
    .message_body  (message_body),
    .message_pos   (message_pos),
    .message_nprb  (message_nprb),
    .message_start (message_start),
    .read_credit   (read_credit),
    .starts_taken  (starts_taken),
    .stale_mark    (stale_mark),
    .stale_frames  (stale_frames),
    .width      (width),
    .resync     (resync),
    .read_valid (read_valid),
    .read_group (read_group),
    .x0         (x0),
    .x1         (x1),
    .st_wpos    (st_wpos_d),
    .st_valid   (st_valid_d),
    .st_seen    (st_seen_d),
    .st_slot    (st_slot_d),
    .ev_late    (ev_late),
    .ev_gap     (ev_gap)
  );

  port_combine u_combine (
    .clk        (clk_core),
    .rst_core_n (core_reset_n),
    .scan_en    (scan_en),
    .wb_load    (wb_load_q),
    .wb_beat    (wb_beat_q),
    .wb_data    (wb_data_q),
    .read_valid (read_valid),
    .read_group (read_group),
    .x0         (x0),
    .x1         (x1),
    .ps_valid   (ps_valid),
    .ps_layer   (ps_layer),
    .ps_re      (ps_re),
    .ps_im      (ps_im)
  );

  port_regs u_regs (
    .clk                 (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req_q),
    .reg_sel             (reg_sel_q),
    .reg_write           (reg_write_q),
    .reg_addr            (reg_addr_q),
    .reg_wdata           (reg_wdata_q),
    .reg_ack             (reg_ack_d),
    .reg_rdata           (reg_rdata_d),
    .cfg_dmrs_mask       (cfg_dmrs_mask),
    .cfg_delta           (cfg_delta),
    .cfg_nscid           (cfg_nscid),
    .cfg_est_enable      (cfg_est_enable),
    .cfg_nid             (cfg_nid),
    .ev_frame_ok         (ev_frame_ok),
    .ev_frame_dropped    (ev_frame_dropped),
    .ev_frame_errored    (ev_frame_errored),
    .ev_header_error     (ev_header_error),
    .ev_late             (ev_late),
    .ev_gap              (ev_gap),
    .ev_estimate         (ev_estimate),
    .ev_estimate_skipped (ev_estimate_skipped),
    .est_latency         (est_latency),
    .est_latency_valid   (est_latency_valid),
    .est_phi             (est_phi),
    .est_slope           (est_slope),
    .irq                 (st_irq_d)
  );

  // register the outputs, except the partial sums, which leave from the combiner's flops
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      st_valid <= 1'b0;
      st_seen <= 1'b0;
      st_irq <= 1'b0;
    end
    else begin
      st_valid <= st_valid_d;
      st_seen <= st_seen_d;
      st_irq <= st_irq_d;
    end
  end

  always_ff @(posedge clk_core) begin
    reg_ack <= reg_ack_d;
    reg_rdata <= reg_rdata_d;
    st_wpos <= st_wpos_d;
    st_slot <= st_slot_d;
  end

endmodule
