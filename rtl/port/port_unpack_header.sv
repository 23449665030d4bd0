// U-plane header capture and checks
module port_unpack_header (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  width,

  // header half-words
  input  logic        capture,
  input  logic [6:0]  index,
  input  logic [31:0] data,
  input  logic        start,
  output logic        vlan_tagged,

  // result
  output logic        result_valid,
  output logic        result_ok,
  output logic        field_ant,
  output logic [11:0] field_k0,
  output logic [12:0] field_pos0,
  output logic [3:0]  field_sym,
  output logic [4:0]  field_ns,
  output logic [7:0]  field_slot,
  output logic [8:0]  field_prb0,
  output logic [3:0]  field_nprb
);

  logic [31:0] header [3:7];
  logic [4:0]  header_load;
  logic [4:0]  header_clk;
  logic [2:0]  slot_of_index;
  logic        tag_here;

  logic [8:0]  width_q;
  logic [11:0] subcarriers;

  // Reserved and unchecked bits of these bytes are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  byte14;
  logic [7:0]  byte19;
  logic [7:0]  byte22;
  logic [7:0]  byte27;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  byte24;
  logic [7:0]  byte25;
  logic [7:0]  byte29;
  logic [3:0]  subframe;
  logic [5:0]  symbol;
  logic [9:0]  start_prb;
  logic [8:0]  size_expected;

  logic        captured;
  logic        stage1_valid;
  logic        stage1_ok;
  logic [9:0]  stage1_slot;
  logic [10:0] stage1_prb_end;
  logic [11:0] stage1_k0;
  logic [3:0]  stage1_sym;
  logic [4:0]  stage1_ns;
  logic        stage1_ant;
  logic [8:0]  stage1_prb0;
  logic [3:0]  stage1_nprb;

  logic        stage2_valid;
  logic        stage2_ok;
  logic [10:0] stage2_sym_mod;
  logic [7:0]  stage2_slot;
  logic [11:0] stage2_k0;

  logic        stage3_valid;
  logic        stage3_ok;
  logic [12:0] stage3_low;
  logic [6:0]  stage3_high;
  logic [11:0] stage3_k0;
  logic [7:0]  stage3_slot;

  logic        fields_clk;

  // Keep the width and the subcarrier count
  always_ff @(posedge clk) begin
    width_q <= width;
    subcarriers <= {width_q, 3'd0} + {1'b0, width_q, 2'd0};
  end

  // Detect the VLAN tag
  assign tag_here = (data[31:16] == 16'h8100);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vlan_tagged <= 1'b0;
    end else if (capture && (index == 7'd3)) begin
      vlan_tagged <= tag_here;
    end
  end

  // Store the header half-words at their untagged place
  // The tag shifts every field after the source address by one half-word,
  // so half-word n is stored in slot n - 1 once the tag has been seen.
  assign slot_of_index = index[2:0] - {2'd0, (index == 7'd3) ? tag_here : vlan_tagged};

  always_comb begin
    for (int n = 3; n <= 7; n++) begin
      header_load[n - 3] = capture && (index >= 7'd3) && (index <= 7'd8) && (slot_of_index == n[2:0]);
    end
  end

  for (genvar n = 3; n <= 7; n++) begin : g_header
    ulc_clock_gate u_gate_header (
      .clk     (clk),
      .enable  (header_load[n - 3]),
      .scan_en (scan_en),
      .gclk    (header_clk[n - 3])
    );

    logic [31:0] word;

    always_ff @(posedge header_clk[n - 3]) begin
      word <= data;
    end

    assign header[n] = word;
  end

  // Name the header bytes
  assign byte14 = header[3][15:8];
  assign byte19 = header[4][7:0];
  assign byte22 = header[5][15:8];
  assign byte24 = header[6][31:24];
  assign byte25 = header[6][23:16];
  assign byte27 = header[6][7:0];
  assign byte29 = header[7][23:16];
  assign subframe = byte24[7:4];
  assign symbol = byte25[5:0];
  assign start_prb = {byte27[1:0], header[7][31:24]};
  assign size_expected = {byte29[3:0], 5'd0} - {3'd0, byte29[3:0], 2'd0} + 9'd14;

  // Check the fields and start the position
  always_ff @(posedge clk) begin
    stage1_ok <= (header[3][31:16] == 16'hAEFE)
               && (byte14[7:4] == 4'd1)
               && !byte14[0]
               && (header[3][7:0] == 8'd0)
               && (header[4][31:16] == {7'd0, size_expected})
               && (byte19[3:1] == 3'd0)
               && (byte22[7:4] == 4'd1)
               && (subframe <= 4'd9)
               && (byte24[3:0] == 4'd0)
               && !byte25[7]
               && (symbol <= 6'd13)
               && (byte27[3:2] == 2'd0)
               && (byte29 != 8'd0)
               && (byte29 <= 8'd8)
               && (header[7][15:8] == 8'h91);
    stage1_slot <= 10'({header[5][7:0], 4'd0} + {2'd0, header[5][7:0], 2'd0} + {8'd0, subframe, byte25[6]});
    stage1_prb_end <= {1'b0, start_prb} + {7'd0, byte29[3:0]};
    stage1_k0 <= {start_prb[8:0], 3'd0} + {1'b0, start_prb[8:0], 2'd0};
    stage1_sym <= symbol[3:0];
    stage1_ns <= {subframe, byte25[6]};
    stage1_ant <= byte19[0];
    stage1_prb0 <= start_prb[8:0];
    stage1_nprb <= byte29[3:0];
  end

  // Check the width and form the symbol number
  always_ff @(posedge clk) begin
    stage2_ok <= stage1_ok && (stage1_prb_end <= {2'd0, width_q});
    stage2_sym_mod <= {stage1_slot[6:0], 4'd0} - {stage1_slot[9:0], 1'd0} + {7'd0, stage1_sym};
    stage2_slot <= stage1_slot[7:0];
    stage2_k0 <= stage1_k0;
  end

  // Multiply by the subcarrier count in two halves
  always_ff @(posedge clk) begin
    stage3_ok <= stage2_ok;
    stage3_low <= 13'({2'd0, stage2_sym_mod} * {7'd0, subcarriers[5:0]});
    stage3_high <= 7'({2'd0, stage2_sym_mod} * {7'd0, subcarriers[11:6]});
    stage3_k0 <= stage2_k0;
    stage3_slot <= stage2_slot;
  end

  // Step the checks
  // The last header half-word is stored in the cycle of the start pulse,
  // so the first stage is valid two cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      captured <= start;
      stage1_valid <= captured;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      result_valid <= stage3_valid;
    end
  end

  // Hold the fields until the next header
  ulc_clock_gate u_gate_fields (
    .clk     (clk),
    .enable  (stage3_valid),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    result_ok <= stage3_ok;
    field_pos0 <= stage3_low + {stage3_high, 6'd0} + {1'b0, stage3_k0};
    field_k0 <= stage3_k0;
    field_slot <= stage3_slot;
  end

  // Hold the fields that are ready early
  always_ff @(posedge fields_clk) begin
    field_ant <= stage1_ant;
    field_sym <= stage1_sym;
    field_ns <= stage1_ns;
    field_prb0 <= stage1_prb0;
    field_nprb <= stage1_nprb;
  end

endmodule
