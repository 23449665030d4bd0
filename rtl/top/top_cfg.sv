// Configuration port and top registers

module top_cfg (
  input  logic              clk_cfg,
  input  logic              rst_cfg_n,
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_en,
  input  logic              cfg_phase,

  // captured AXI4-Lite inputs
  input  logic [15:0]       aw_addr,
  input  logic              aw_valid,
  input  logic [31:0]       w_data,
  input  logic              w_valid,
  input  logic [15:0]       ar_addr,
  input  logic              ar_valid,
  input  logic              b_ready,
  input  logic              r_ready,

  // AXI4-Lite outputs
  output logic              cfg_awready,
  output logic              cfg_wready,
  output logic              cfg_arready,
  output logic              cfg_bvalid,
  output logic [1:0]        cfg_bresp,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,
  output logic [1:0]        cfg_rresp,
  output logic              cfg_irq,

  // configuration
  output logic [7:0]        enable_mask,
  output logic [8:0]        width,
  output logic [2:0]        out_shift,
  output logic [15:0]       timeout,
  output logic [15:0]       wt_timeout,
  output logic              resync,

  // core status and events
  input  logic [7:0]        timed_out,
  input  logic              reading,
  input  logic [1:0]        bank_valid,
  input  logic              ev_timeout,
  input  logic              ev_wt_late,
  input  logic              ev_wt_error,
  input  logic              ev_wt_block,
  input  logic              ev_out_beat,
  input  logic [7:0]        port_irq,

  // register bus to the partitions
  output logic              reg_req,
  output logic [7:0]        reg_sel,
  output logic              reg_write,
  output logic [7:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [7:0]        reg_ack,
  input  logic [7:0][31:0]  reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h554C_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE_HANDSHAKE,
    S_READ_HANDSHAKE,
    S_DECODE,
    S_WAIT_CORE,
    S_WRITE_RESPONSE,
    S_READ_RESPONSE
  } state_t;

  state_t state;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  logic request_toggle;
  logic request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic request_load;
  logic request_clock;
  logic resync_toggle;

  logic [15:0] irq_enable;
  logic [15:0] irq_status;

  logic core_done_toggle;
  logic [31:0] core_rdata;
  logic core_in_reset;

  logic is_cfg_range;
  logic is_core_range;
  logic is_broadcast;
  logic [31:0] cfg_read_value;
  logic access_clock;
  logic rdata_clock;
  logic read_done;
  logic [31:0] read_value;

  // classify the address of the access
  always_comb begin
    is_cfg_range = access_addr[15:8] == 8'h00;
    is_core_range = (access_addr[15:8] == 8'h01)
                 || (access_addr[15:12] == 4'h1)
                 || (access_addr[15:12] == 4'h2)
                 || (access_addr[15:10] == 6'b0011_00);
    is_broadcast = access_addr[15:10] == 6'b0011_00;
  end

  // read the configuration registers
  always_comb begin
    cfg_read_value = '0;
    case (access_addr[7:2])
      6'h00: cfg_read_value = ID_VALUE;
      6'h01: cfg_read_value = {24'd0, enable_mask};
      6'h02: cfg_read_value = {23'd0, width};
      6'h03: cfg_read_value = {29'd0, out_shift};
      6'h04: cfg_read_value = {16'd0, timeout};
      6'h05: cfg_read_value = {16'd0, wt_timeout};
      6'h06: cfg_read_value = {16'd0, irq_enable};
      default: cfg_read_value = '0;
    endcase
  end

  assign request_load = (state == S_DECODE) && is_core_range;

  // pick the read data of the access
  always_comb begin
    if (state == S_WAIT_CORE) begin
      read_done = !access_write && (core_in_reset || (core_done_toggle == request_toggle));
      read_value = core_in_reset ? 32'd0 : core_rdata;
    end else begin
      read_done = (state == S_DECODE) && !access_write;
      read_value = (is_cfg_range && !is_core_range) ? cfg_read_value : 32'd0;
    end
  end

  // serve one access at a time
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state <= S_IDLE;
      access_write <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      request_toggle <= 1'b0;
      resync_toggle <= 1'b0;
      enable_mask <= 8'd0;
      width <= 9'd273;
      out_shift <= 3'd3;
      timeout <= 16'd4096;
      wt_timeout <= 16'd4096;
      irq_enable <= 16'd0;
    end else begin
      case (state)
        S_IDLE: begin
          // the captured valids lag by a cycle, so ready is raised for one cycle only after valid is seen
          if (aw_valid && w_valid) begin
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            state <= S_WRITE_HANDSHAKE;
          end else if (ar_valid) begin
            cfg_arready <= 1'b1;
            state <= S_READ_HANDSHAKE;
          end
        end

        S_WRITE_HANDSHAKE: begin
          cfg_awready <= 1'b0;
          cfg_wready <= 1'b0;
          access_write <= 1'b1;
          state <= S_DECODE;
        end

        S_READ_HANDSHAKE: begin
          cfg_arready <= 1'b0;
          access_write <= 1'b0;
          state <= S_DECODE;
        end

        S_DECODE: begin
          if (is_cfg_range) begin
            // write or read the configuration registers
            if (access_write) begin
              case (access_addr[7:2])
                6'h01: begin
                  enable_mask <= access_wdata[7:0];
                  if (access_wdata[8]) begin
                    resync_toggle <= ~resync_toggle;
                  end
                end
                6'h02: width <= access_wdata[8:0];
                6'h03: out_shift <= access_wdata[2:0];
                6'h04: timeout <= access_wdata[15:0];
                6'h05: wt_timeout <= access_wdata[15:0];
                6'h06: irq_enable <= {access_wdata[15:8], 5'd0, access_wdata[2:0]};
                default: ;
              endcase
              cfg_bvalid <= 1'b1;
              cfg_bresp <= RESP_OKAY;
              state <= S_WRITE_RESPONSE;
            end else begin
              cfg_rvalid <= 1'b1;
              cfg_rresp <= RESP_OKAY;
              state <= S_READ_RESPONSE;
            end
          end else if (is_core_range && (core_in_reset || (is_broadcast && !access_write))) begin
            // refuse core accesses in core reset and broadcast reads
            if (access_write) begin
              cfg_bvalid <= 1'b1;
              cfg_bresp <= RESP_SLVERR;
              state <= S_WRITE_RESPONSE;
            end else begin
              cfg_rvalid <= 1'b1;
              cfg_rresp <= RESP_SLVERR;
              state <= S_READ_RESPONSE;
            end
          end else if (is_core_range) begin
            request_toggle <= ~request_toggle;
            state <= S_WAIT_CORE;
          end else if (access_write) begin
            cfg_bvalid <= 1'b1;
            cfg_bresp <= RESP_OKAY;
            state <= S_WRITE_RESPONSE;
          end else begin
            cfg_rvalid <= 1'b1;
            cfg_rresp <= RESP_OKAY;
            state <= S_READ_RESPONSE;
          end
        end

        S_WAIT_CORE: begin
          // a core reset ends the access in flight with SLVERR
          if (core_in_reset || (core_done_toggle == request_toggle)) begin
            if (access_write) begin
              cfg_bvalid <= 1'b1;
              cfg_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
              state <= S_WRITE_RESPONSE;
            end else begin
              cfg_rvalid <= 1'b1;
              cfg_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
              state <= S_READ_RESPONSE;
            end
          end
        end

        S_WRITE_RESPONSE: begin
          if (b_ready) begin
            cfg_bvalid <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_READ_RESPONSE: begin
          if (r_ready) begin
            cfg_rvalid <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // take the address and data with the handshake
  ulc_clock_gate u_access_gate (
    .clk     (clk_cfg),
    .enable  ((state == S_WRITE_HANDSHAKE) || (state == S_READ_HANDSHAKE)),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_addr <= (state == S_WRITE_HANDSHAKE) ? aw_addr : ar_addr;
    access_wdata <= w_data;
  end

  // load the read data with the response
  ulc_clock_gate u_rdata_gate (
    .clk     (clk_cfg),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    cfg_rdata <= read_value;
  end

  // hold the request for the core side
  ulc_clock_gate u_request_gate (
    .clk     (clk_cfg),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= access_write;
    request_addr <= access_addr;
    request_wdata <= access_wdata;
  end

  // combine the interrupt sources
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  top_cfg_core u_core (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .scan_en          (scan_en),
    .cfg_phase        (cfg_phase),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .resync_toggle    (resync_toggle),
    .core_done_toggle (core_done_toggle),
    .core_rdata       (core_rdata),
    .core_in_reset    (core_in_reset),
    .resync           (resync),
    .irq_status       (irq_status),
    .timed_out        (timed_out),
    .reading          (reading),
    .bank_valid       (bank_valid),
    .ev_timeout       (ev_timeout),
    .ev_wt_late       (ev_wt_late),
    .ev_wt_error      (ev_wt_error),
    .ev_wt_block      (ev_wt_block),
    .ev_out_beat      (ev_out_beat),
    .port_irq         (port_irq),
    .reg_req          (reg_req),
    .reg_sel          (reg_sel),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

endmodule
