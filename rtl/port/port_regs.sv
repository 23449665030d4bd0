// Partition registers

module port_regs
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // register bus, from the input registers
  input  logic                  reg_req,
  input  logic                  reg_sel,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // configuration
  output logic [13:0]           cfg_dmrs_mask,
  output logic                  cfg_delta,
  output logic                  cfg_nscid,
  output logic                  cfg_est_enable,
  output logic [15:0]           cfg_nid,

  // events
  input  logic                  ev_frame_ok,
  input  logic                  ev_frame_dropped,
  input  logic                  ev_frame_errored,
  input  logic                  ev_header_error,
  input  logic                  ev_late,
  input  logic [1:0]            ev_gap,
  input  logic                  ev_estimate,
  input  logic                  ev_estimate_skipped,
  input  logic [7:0]            est_latency,
  input  logic                  est_latency_valid,

  // estimate readback
  input  logic [ANGLE_BITS-1:0] est_phi,
  input  logic [ANGLE_BITS-1:0] est_slope,

  output logic                  irq
);

  // word offsets
  localparam logic [7:0] ADDR_DMRS_MASK = 8'h00;
  localparam logic [7:0] ADDR_DMRS_CFG = 8'h01;
  localparam logic [7:0] ADDR_NID = 8'h02;
  localparam logic [7:0] ADDR_EST_SLOPE = 8'h03;
  localparam logic [7:0] ADDR_EST_PHASE = 8'h04;
  localparam logic [7:0] ADDR_EST_LATENCY = 8'h05;
  localparam logic [7:0] ADDR_COUNTERS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h11;

  localparam int COUNTERS = 8;

  logic        request;
  logic        write;
  logic        read;
  logic [31:0] counter [COUNTERS];
  logic [1:0]  counter_step [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_gclk;
  logic [7:0]  latency_max;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_events;
  logic [31:0] read_value;
  logic        frame_ok;
  logic        frame_dropped;
  logic        frame_errored;
  logic        header_error;
  logic        late;
  logic [1:0]  gap;
  logic        estimate;
  logic        estimate_skipped;
  logic [7:0]  latency;
  logic        latency_valid;
  logic        rdata_gclk;

  // a new request shows as a change of the toggle, answered at the edge that serves it
  assign request = (reg_req != reg_ack);
  assign write = request & reg_sel & reg_write;
  assign read = request & reg_sel & ~reg_write;

  // Every request is answered, selected or not, so that the acknowledge always follows the
  // toggle. It follows the toggle in reset as well, so no stale request is served afterwards.
  always_ff @(posedge clk) begin
    reg_ack <= reg_req;
  end

  // write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_dmrs_mask <= 14'h0004;
      cfg_delta <= 1'b0;
      cfg_nscid <= 1'b0;
      cfg_est_enable <= 1'b0;
      cfg_nid <= 16'd0;
      irq_enable <= 7'd0;
    end
    else if (write) begin
      if (reg_addr == ADDR_DMRS_MASK) begin
        cfg_dmrs_mask <= reg_wdata[13:0];
      end
      if (reg_addr == ADDR_DMRS_CFG) begin
        cfg_delta <= reg_wdata[0];
        cfg_nscid <= reg_wdata[1];
        cfg_est_enable <= reg_wdata[2];
      end
      if (reg_addr == ADDR_NID) begin
        cfg_nid <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[6:0];
      end
    end
  end

  // register the events, so the counters start from flops
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_ok <= 1'b0;
      frame_dropped <= 1'b0;
      frame_errored <= 1'b0;
      header_error <= 1'b0;
      late <= 1'b0;
      gap <= 2'd0;
      estimate <= 1'b0;
      estimate_skipped <= 1'b0;
      latency_valid <= 1'b0;
    end
    else begin
      frame_ok <= ev_frame_ok;
      frame_dropped <= ev_frame_dropped;
      frame_errored <= ev_frame_errored;
      header_error <= ev_header_error;
      late <= ev_late;
      gap <= ev_gap;
      estimate <= ev_estimate;
      estimate_skipped <= ev_estimate_skipped;
      latency_valid <= est_latency_valid;
    end
  end

  always_ff @(posedge clk) begin
    latency <= est_latency;
  end

  // map the events onto the counters in register order
  assign counter_step[0] = {1'b0, frame_ok};
  assign counter_step[1] = {1'b0, frame_dropped};
  assign counter_step[2] = {1'b0, frame_errored};
  assign counter_step[3] = {1'b0, header_error};
  assign counter_step[4] = {1'b0, late};
  assign counter_step[5] = gap;
  assign counter_step[6] = {1'b0, estimate};
  assign counter_step[7] = {1'b0, estimate_skipped};

  // clear on a write, which wins over an event in the same cycle
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    assign counter_clear[n] = write & (reg_addr == ADDR_COUNTERS + 8'(n));

    ulc_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_core_n || counter_clear[n] || counter_step[n] != 2'd0),
      .scan_en (scan_en),
      .gclk    (counter_gclk[n])
    );

    logic [31:0] count;
    logic [31:0] count_one;
    logic [31:0] count_two;

    // form both steps from the count alone, then pick one
    assign count_one = count + 32'd1;
    assign count_two = {count[31:1] + 31'd1, count[0]};

    always_ff @(posedge counter_gclk[n]) begin
      if (!rst_core_n || counter_clear[n]) begin
        count <= 32'd0;
      end
      else if (counter_step[n][1]) begin
        count <= count_two;
      end
      else begin
        count <= count_one;
      end
    end

    assign counter[n] = count;
  end

  // keep the largest estimate latency
  always_ff @(posedge clk) begin
    if (!rst_core_n || (write && reg_addr == ADDR_EST_LATENCY)) begin
      latency_max <= 8'd0;
    end
    else if (latency_valid && latency > latency_max) begin
      latency_max <= latency;
    end
  end

  // set and clear the interrupt status, an event winning over a clear
  assign irq_events = {estimate, estimate_skipped, gap != 2'd0, late, header_error, frame_errored, frame_dropped};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      irq_status <= 7'd0;
    end
    else if (write && reg_addr == ADDR_IRQ_STATUS) begin
      irq_status <= (irq_status & ~reg_wdata[6:0]) | irq_events;
    end
    else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      irq <= 1'b0;
    end
    else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // select the read data
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_DMRS_MASK: read_value = {18'd0, cfg_dmrs_mask};
      ADDR_DMRS_CFG: read_value = {29'd0, cfg_est_enable, cfg_nscid, cfg_delta};
      ADDR_NID: read_value = {16'd0, cfg_nid};
      ADDR_EST_SLOPE: read_value = {14'd0, est_slope};
      ADDR_EST_PHASE: read_value = {14'd0, est_phi};
      ADDR_EST_LATENCY: read_value = {24'd0, latency_max};
      ADDR_IRQ_STATUS: read_value = {25'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      default: begin
        if (reg_addr[7:3] == ADDR_COUNTERS[7:3]) begin
          read_value = counter[reg_addr[2:0]];
        end
      end
    endcase
  end

  ulc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    reg_rdata <= read_value;
  end

endmodule
