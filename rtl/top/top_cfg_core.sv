// Top core registers and partition register bus

module top_cfg_core (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_cfg_n,
  input  logic              scan_en,
  input  logic              cfg_phase,

  // request from the configuration side
  input  logic              request_toggle,
  input  logic              request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       request_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       request_wdata,
  input  logic              resync_toggle,
  output logic              core_done_toggle,
  output logic [31:0]       core_rdata,
  output logic              core_in_reset,
  output logic              resync,
  output logic [15:0]       irq_status,

  // status and events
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

  typedef enum logic [2:0] {
    C_IDLE,
    C_TOP,
    C_REALIGN,
    C_SEND,
    C_WAIT_ACK,
    C_DONE
  } state_t;

  state_t state;
  logic request_seen;
  logic done_toggle;
  logic resync_seen;
  logic bus_rst_n;
  logic [2:0] irq_sticky;
  logic [31:0] wt_blocks;
  logic [31:0] wt_errors;
  logic [31:0] out_beats;
  logic top_write;
  logic [7:0] ack_match;
  logic [7:0] target_sel;
  logic [7:0] stale_ack;
  logic [31:0] selected_rdata;
  logic [31:0] top_read_value;
  logic request_clock;
  logic rdata_load;
  logic rdata_clock;
  logic [2:0] counter_event;
  logic [2:0] counter_write;
  logic [2:0] counter_clock;
  logic [2:0][31:0] counter;

  // the request handshake restarts on a reset of either domain
  assign bus_rst_n = rst_core_n && rst_cfg_n;

  // pick the partitions of the request
  always_comb begin
    if (request_addr[15:10] == 6'b0011_00) begin
      target_sel = 8'hFF;
    end else begin
      target_sel = 8'd1 << {~request_addr[12], request_addr[11:10]};
    end
  end

  // compare the acknowledges with the outstanding toggle
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ack_match[i] = reg_ack[i] == reg_req;
      stale_ack[i] = reg_ack[i] != reg_req;
    end
  end

  // select the read data of the answering partition
  always_comb begin
    selected_rdata = '0;
    for (int i = 0; i < 8; i++) begin
      if (reg_sel[i]) begin
        selected_rdata = selected_rdata | reg_rdata[i];
      end
    end
  end

  // read the top core registers
  always_comb begin
    case (request_addr[7:2])
      6'h00: top_read_value = {21'd0, bank_valid, reading, timed_out};
      6'h01: top_read_value = {16'd0, irq_status};
      6'h02: top_read_value = wt_blocks;
      6'h03: top_read_value = wt_errors;
      6'h04: top_read_value = out_beats;
      default: top_read_value = '0;
    endcase
  end

  // serve requests
  always_ff @(posedge clk_core) begin
    if (!bus_rst_n) begin
      state <= C_IDLE;
      request_seen <= request_toggle;
      done_toggle <= request_toggle;
    end else begin
      case (state)
        C_IDLE: begin
          if (request_toggle != request_seen) begin
            request_seen <= request_toggle;
            if (request_addr[15:8] == 8'h01) begin
              state <= C_TOP;
            end else if (|(target_sel & stale_ack)) begin
              // an unselected toggle first, so that no selected partition already shows the new value
              state <= C_REALIGN;
            end else begin
              state <= C_SEND;
            end
          end
        end

        C_TOP: begin
          done_toggle <= request_seen;
          state <= C_IDLE;
        end

        C_REALIGN: begin
          state <= C_SEND;
        end

        C_SEND: begin
          state <= C_WAIT_ACK;
        end

        C_WAIT_ACK: begin
          if (&(ack_match | ~reg_sel)) begin
            state <= C_DONE;
          end
        end

        C_DONE: begin
          done_toggle <= request_seen;
          state <= C_IDLE;
        end

        default: state <= C_IDLE;
      endcase
    end
  end

  // hold the read data for the configuration side
  assign rdata_load = (state == C_TOP) || ((state == C_WAIT_ACK) && &(ack_match | ~reg_sel));

  ulc_clock_gate u_rdata_gate (
    .clk     (clk_core),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (request_write) begin
      core_rdata <= 32'd0;
    end else if (state == C_TOP) begin
      core_rdata <= top_read_value;
    end else begin
      core_rdata <= selected_rdata;
    end
  end

  // change the answer only on edges where clk_cfg falls, which keeps the
  // clk_cfg flops clear of hold trouble on these half-rate paths
  always_ff @(posedge clk_core) begin
    if (!cfg_phase) begin
      core_done_toggle <= done_toggle;
      core_in_reset <= !rst_core_n;
    end
  end

  // drive the register bus
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reg_req <= 1'b0;
      reg_sel <= 8'd0;
    end else if (state == C_REALIGN) begin
      reg_req <= ~reg_req;
      reg_sel <= 8'd0;
    end else if (state == C_SEND) begin
      reg_req <= ~reg_req;
      reg_sel <= target_sel;
    end else if (!rst_cfg_n) begin
      reg_sel <= 8'd0;
    end
  end

  ulc_clock_gate u_request_gate (
    .clk     (clk_core),
    .enable  (state == C_SEND),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    reg_write <= request_write;
    reg_addr <= request_addr[9:2];
    reg_wdata <= request_wdata;
  end

  // start a resynchronization on a CTRL write
  always_ff @(posedge clk_core) begin
    if (!bus_rst_n) begin
      resync_seen <= resync_toggle;
      resync <= 1'b0;
    end else begin
      resync_seen <= resync_toggle;
      resync <= resync_toggle != resync_seen;
    end
  end

  // keep the interrupt status
  assign top_write = (state == C_TOP) && request_write;
  assign irq_status = {port_irq, 5'd0, irq_sticky};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      irq_sticky <= 3'd0;
    end else begin
      if (top_write && (request_addr[7:2] == 6'h01)) begin
        irq_sticky <= (irq_sticky & ~request_wdata[2:0]) | {ev_wt_error, ev_wt_late, ev_timeout};
      end else begin
        irq_sticky <= irq_sticky | {ev_wt_error, ev_wt_late, ev_timeout};
      end
    end
  end

  // Increment with each carry taken as an AND over the bits below it, to avoid the serial
  // carry chain that synthesis builds for a plain add.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[i] ^ (&(value | ~((32'd1 << i) - 32'd1)));
    end
    return result;
  endfunction

  // count blocks, errors and beats
  assign counter_event = {ev_out_beat, ev_wt_error, ev_wt_block};

  for (genvar c = 0; c < 3; c++) begin : g_counter
    assign counter_write[c] = top_write && (request_addr[7:2] == 6'(c + 2));

    ulc_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (!rst_core_n || counter_write[c] || counter_event[c]),
      .scan_en (scan_en),
      .gclk    (counter_clock[c])
    );

    always_ff @(posedge counter_clock[c]) begin
      if (!rst_core_n || counter_write[c]) begin
        counter[c] <= 32'd0;
      end else begin
        counter[c] <= increment(counter[c]);
      end
    end
  end

  assign wt_blocks = counter[0];
  assign wt_errors = counter[1];
  assign out_beats = counter[2];

endmodule
