// Isolation, validity and gain limiter

module gain_limiter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [191:0]  out_log,
  input  logic [15:0]   out_nonzero,
  input  logic [191:0]  res_log,
  input  logic [15:0]   used,
  input  logic [3:0]    complete,
  input  logic [3:0]    restart,
  input  logic [9:0]    margin,
  input  logic [11:0]   start_gain,
  input  logic [7:0]    step,
  input  logic [11:0]   out_floor,
  input  logic [11:0]   res_floor,
  input  logic [7:0]    valid_frames,
  input  logic [191:0]  req_gain,
  output logic [191:0]  applied_gain,
  output logic [255:0]  applied_lin,
  output logic [207:0]  isolation,
  output logic [15:0]   valid,
  output logic [127:0]  valid_count
);

  // Step through the carriers, one a cycle
  logic       active;
  logic [3:0] carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      carrier <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      carrier <= 4'd0;
    end else if (active) begin
      carrier <= carrier + 4'd1;
      if (carrier == 4'd15) begin
        active <= 1'b0;
      end
    end
  end

  // Apply the floors and form the isolation
  logic [11:0]        out_level;
  logic [11:0]        res_level;
  logic [11:0]        res_floored;
  logic               out_present;

  assign out_level = used[carrier] ? out_log[12*carrier +: 12] : 12'd0;
  assign res_level = used[carrier] ? res_log[12*carrier +: 12] : 12'd0;
  assign out_present = used[carrier] & out_nonzero[carrier];
  assign res_floored = (res_level > res_floor) ? res_level : res_floor;

  logic               e2_valid;
  logic [3:0]         e2_carrier;
  logic signed [12:0] e2_isolation;
  logic               e2_qualify;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_carrier <= 4'd0;
      e2_isolation <= 13'sd0;
      e2_qualify <= 1'b0;
    end else begin
      e2_valid <= active;
      e2_carrier <= carrier;
      e2_isolation <= $signed({1'b0, out_level}) - $signed({1'b0, res_floored});
      e2_qualify <= out_present & (out_level >= out_floor);
    end
  end

  // Count validity and fetch the limiter operands
  logic [11:0]        gain_bank [16];
  logic [7:0]         count_bank [16];
  logic [1:0]         e2_band;
  logic               e2_evaluated;
  logic               e2_restart;
  logic [7:0]         count_old;
  logic [7:0]         count_new;
  logic signed [11:0] request;
  logic signed [11:0] gain_old;
  logic signed [11:0] start_limit;

  assign e2_band = e2_carrier[3:2];
  assign e2_evaluated = complete[e2_band];
  assign e2_restart = ~e2_evaluated | restart[e2_band] | ~e2_qualify;
  assign count_old = count_bank[e2_carrier];
  assign request = $signed(req_gain[12*e2_carrier +: 12]);
  assign gain_old = $signed(gain_bank[e2_carrier]);
  assign start_limit = ($signed(start_gain) < request) ? $signed(start_gain) : request;

  always_comb begin
    if (e2_restart) begin
      count_new = 8'd0;
    end else if (count_old == 8'd255) begin
      count_new = 8'd255;
    end else begin
      count_new = count_old + 8'd1;
    end
  end

  logic               e3_valid;
  logic [3:0]         e3_carrier;
  logic               e3_evaluated;
  logic signed [12:0] e3_isolation;
  logic [7:0]         e3_count;
  logic               e3_carrier_valid;
  logic signed [13:0] e3_headroom;
  logic signed [11:0] e3_request;
  logic signed [11:0] e3_gain;
  logic signed [12:0] e3_raised;
  logic signed [11:0] e3_start_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_carrier <= 4'd0;
      e3_evaluated <= 1'b0;
      e3_isolation <= 13'sd0;
      e3_count <= 8'd0;
      e3_carrier_valid <= 1'b0;
      e3_headroom <= 14'sd0;
      e3_request <= 12'sd0;
      e3_gain <= 12'sd0;
      e3_raised <= 13'sd0;
      e3_start_limit <= 12'sd0;
    end else begin
      e3_valid <= e2_valid;
      e3_carrier <= e2_carrier;
      e3_evaluated <= e2_evaluated;
      e3_isolation <= e2_isolation;
      e3_count <= count_new;
      e3_carrier_valid <= e2_evaluated & (count_new >= valid_frames);
      e3_headroom <= 14'(e2_isolation) - $signed({4'd0, margin});
      e3_request <= request;
      e3_gain <= gain_old;
      e3_raised <= 13'(gain_old) + $signed({5'd0, step});
      e3_start_limit <= start_limit;
    end
  end

  // Limit the gain
  logic signed [13:0] target;
  logic signed [13:0] limited;
  logic signed [11:0] gain_new;

  assign target = (14'(e3_request) < e3_headroom) ? 14'(e3_request) : e3_headroom;

  always_comb begin
    if (!e3_carrier_valid) begin
      limited = 14'(e3_start_limit);
    end else if (target < 14'(e3_gain)) begin
      limited = target;
    end else if (target < 14'(e3_raised)) begin
      limited = target;
    end else begin
      limited = 14'(e3_raised);
    end
    if (limited < -14'sd768) begin
      gain_new = -12'sd768;
    end else if (limited > 14'sd767) begin
      gain_new = 12'sd767;
    end else begin
      gain_new = limited[11:0];
    end
  end

  logic               e4_valid;
  logic [3:0]         e4_carrier;
  logic               e4_evaluated;
  logic [12:0]        e4_isolation;
  logic [7:0]         e4_count;
  logic               e4_carrier_valid;
  logic [11:0]        e4_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_carrier <= 4'd0;
      e4_evaluated <= 1'b0;
      e4_isolation <= 13'd0;
      e4_count <= 8'd0;
      e4_carrier_valid <= 1'b0;
      e4_gain <= 12'd0;
    end else begin
      e4_valid <= e3_valid;
      e4_carrier <= e3_carrier;
      e4_evaluated <= e3_evaluated;
      e4_isolation <= e3_isolation;
      e4_count <= e3_count;
      e4_carrier_valid <= e3_carrier_valid;
      e4_gain <= gain_new;
    end
  end

  // Convert to a linear gain
  logic        linear_valid;
  logic [3:0]  linear_tag;
  logic [15:0] linear_value;

  linear_gain u_linear (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (e4_valid),
    .in_tag     (e4_carrier),
    .in_gain    (e4_gain),
    .out_valid  (linear_valid),
    .out_tag    (linear_tag),
    .out_linear (linear_value)
  );

  // Carry the gain to the cycle its linear value is ready
  logic [11:0] e5_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_gain <= 12'd0;
    end else begin
      e5_gain <= e4_gain;
    end
  end

  // Store the results. A band that was not evaluated keeps its isolation, and
  // G is stored with lin(G) so that APPLIED_GAIN changes as one word.
  for (genvar n = 0; n < 16; n++) begin : g_carrier
    logic        state_clk;
    logic        isolation_clk;
    logic        linear_clk;
    logic [11:0] gain;
    logic [7:0]  count;
    logic        carrier_valid;
    logic [12:0] carrier_isolation;
    logic [15:0] linear;

    // Open the gates during reset too, so that a simulation whose reset starts low without an edge
    // still loads the reset values (lin = 256)
    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (e4_valid & (e4_carrier == 4'(n)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_isolation_gate (
      .clk         (clk),
      .enable      (e4_valid & e4_evaluated & (e4_carrier == 4'(n)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (isolation_clk)
    );

    clock_gate u_linear_gate (
      .clk         (clk),
      .enable      (linear_valid & (linear_tag == 4'(n)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (linear_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 8'd0;
        carrier_valid <= 1'b0;
      end else begin
        count <= e4_count;
        carrier_valid <= e4_carrier_valid;
      end
    end

    always_ff @(posedge isolation_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_isolation <= 13'd0;
      end else begin
        carrier_isolation <= e4_isolation;
      end
    end

    always_ff @(posedge linear_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= 12'd0;
        linear <= 16'd256;
      end else begin
        gain <= e5_gain;
        linear <= linear_value;
      end
    end

    assign gain_bank[n] = gain;
    assign count_bank[n] = count;
    assign applied_gain[12*n +: 12] = gain;
    assign valid_count[8*n +: 8] = count;
    assign valid[n] = carrier_valid;
    assign isolation[13*n +: 13] = carrier_isolation;
    assign applied_lin[16*n +: 16] = linear;
  end

endmodule
