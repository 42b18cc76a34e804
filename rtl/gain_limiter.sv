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

  // Select the carrier's levels and limiter operands
  logic               e1_valid;
  logic [3:0]         e1_carrier;
  logic [11:0]        e1_out_level;
  logic [11:0]        e1_res_level;
  logic               e1_present;
  logic               e1_evaluated;
  logic               e1_event;
  logic [7:0]         e1_count;
  logic [3:0]         e1_rise;
  logic signed [11:0] e1_request;
  logic signed [11:0] e1_gain;
  logic [11:0]        gain_bank [16];
  logic [7:0]         count_bank [16];
  logic [3:0]         rise_bank [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_carrier <= 4'd0;
      e1_out_level <= 12'd0;
      e1_res_level <= 12'd0;
      e1_present <= 1'b0;
      e1_evaluated <= 1'b0;
      e1_event <= 1'b0;
      e1_count <= 8'd0;
      e1_rise <= 4'd0;
      e1_request <= 12'sd0;
      e1_gain <= 12'sd0;
    end else begin
      e1_valid <= active;
      e1_carrier <= carrier;
      e1_out_level <= used[carrier] ? out_log[12*carrier +: 12] : 12'd0;
      e1_res_level <= used[carrier] ? res_log[12*carrier +: 12] : 12'd0;
      e1_present <= used[carrier] & out_nonzero[carrier];
      e1_evaluated <= complete[carrier[3:2]];
      e1_event <= restart[carrier[3:2]];
      e1_count <= count_bank[carrier];
      e1_rise <= rise_bank[carrier];
      e1_request <= $signed(req_gain[12*carrier +: 12]);
      e1_gain <= $signed(gain_bank[carrier]);
    end
  end

  // Apply the floors
  logic               e2_valid;
  logic [3:0]         e2_carrier;
  logic [11:0]        e2_out_level;
  logic [11:0]        e2_res_floored;
  logic               e2_qualify;
  logic               e2_evaluated;
  logic               e2_event;
  logic [7:0]         e2_count;
  logic signed [11:0] e2_request;
  logic signed [11:0] e2_gain;
  logic signed [12:0] e2_raised;
  logic signed [13:0] e2_room_needed;
  logic [3:0]         e2_rise;
  logic signed [11:0] e2_start_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_carrier <= 4'd0;
      e2_out_level <= 12'd0;
      e2_res_floored <= 12'd0;
      e2_qualify <= 1'b0;
      e2_evaluated <= 1'b0;
      e2_event <= 1'b0;
      e2_count <= 8'd0;
      e2_request <= 12'sd0;
      e2_gain <= 12'sd0;
      e2_raised <= 13'sd0;
      e2_room_needed <= 14'sd0;
      e2_rise <= 4'd0;
      e2_start_limit <= 12'sd0;
    end else begin
      e2_valid <= e1_valid;
      e2_carrier <= e1_carrier;
      e2_out_level <= e1_out_level;
      e2_res_floored <= (e1_res_level > res_floor) ? e1_res_level : res_floor;
      e2_qualify <= e1_present & (e1_out_level >= out_floor);
      e2_evaluated <= e1_evaluated;
      e2_event <= e1_event;
      e2_count <= e1_count;
      e2_request <= e1_request;
      e2_gain <= e1_gain;
      e2_raised <= 13'(e1_gain) + $signed({5'd0, step});
      e2_room_needed <= 14'(e1_gain) + $signed({4'd0, step, 1'b0}) + $signed({6'd0, step});
      e2_rise <= e1_rise;
      e2_start_limit <= ($signed(start_gain) < e1_request) ? $signed(start_gain) : e1_request;
    end
  end

  // Form the isolation and count validity
  logic               e2_restart;
  logic [7:0]         count_new;

  assign e2_restart = ~e2_evaluated | e2_event | ~e2_qualify;

  always_comb begin
    if (e2_restart) begin
      count_new = 8'd0;
    end else if (e2_count == 8'd255) begin
      count_new = 8'd255;
    end else begin
      count_new = e2_count + 8'd1;
    end
  end

  logic               e3_valid;
  logic [3:0]         e3_carrier;
  logic               e3_evaluated;
  logic signed [12:0] e3_isolation;
  logic [7:0]         e3_count;
  logic signed [11:0] e3_request;
  logic signed [11:0] e3_gain;
  logic signed [12:0] e3_raised;
  logic signed [13:0] e3_room_needed;
  logic [3:0]         e3_rise;
  logic signed [11:0] e3_start_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_carrier <= 4'd0;
      e3_evaluated <= 1'b0;
      e3_isolation <= 13'sd0;
      e3_count <= 8'd0;
      e3_request <= 12'sd0;
      e3_gain <= 12'sd0;
      e3_raised <= 13'sd0;
      e3_room_needed <= 14'sd0;
      e3_rise <= 4'd0;
      e3_start_limit <= 12'sd0;
    end else begin
      e3_valid <= e2_valid;
      e3_carrier <= e2_carrier;
      e3_evaluated <= e2_evaluated;
      e3_isolation <= $signed({1'b0, e2_out_level}) - $signed({1'b0, e2_res_floored});
      e3_count <= count_new;
      e3_request <= e2_request;
      e3_gain <= e2_gain;
      e3_raised <= e2_raised;
      e3_room_needed <= e2_room_needed;
      e3_rise <= e2_rise;
      e3_start_limit <= e2_start_limit;
    end
  end

  // Subtract the margin and judge validity
  logic               e4_valid;
  logic [3:0]         e4_carrier;
  logic               e4_evaluated;
  logic signed [12:0] e4_isolation;
  logic [7:0]         e4_count;
  logic               e4_carrier_valid;
  logic signed [13:0] e4_headroom;
  logic signed [11:0] e4_request;
  logic signed [11:0] e4_gain;
  logic signed [12:0] e4_raised;
  logic signed [13:0] e4_room_needed;
  logic [3:0]         e4_rise;
  logic signed [11:0] e4_start_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_carrier <= 4'd0;
      e4_evaluated <= 1'b0;
      e4_isolation <= 13'sd0;
      e4_count <= 8'd0;
      e4_carrier_valid <= 1'b0;
      e4_headroom <= 14'sd0;
      e4_request <= 12'sd0;
      e4_gain <= 12'sd0;
      e4_raised <= 13'sd0;
      e4_room_needed <= 14'sd0;
      e4_rise <= 4'd0;
      e4_start_limit <= 12'sd0;
    end else begin
      e4_valid <= e3_valid;
      e4_carrier <= e3_carrier;
      e4_evaluated <= e3_evaluated;
      e4_isolation <= e3_isolation;
      e4_count <= e3_count;
      e4_carrier_valid <= e3_evaluated & (e3_count >= valid_frames);
      e4_headroom <= 14'(e3_isolation) - $signed({4'd0, margin});
      e4_request <= e3_request;
      e4_gain <= e3_gain;
      e4_raised <= e3_raised;
      e4_room_needed <= e3_room_needed;
      e4_rise <= e3_rise;
      e4_start_limit <= e3_start_limit;
    end
  end

  // Take the target
  logic               e5_valid;
  logic [3:0]         e5_carrier;
  logic               e5_evaluated;
  logic signed [12:0] e5_isolation;
  logic [7:0]         e5_count;
  logic               e5_carrier_valid;
  logic signed [13:0] e5_target;
  logic signed [11:0] e5_gain;
  logic signed [12:0] e5_raised;
  logic               e5_rise_allowed;
  logic [3:0]         e5_rise;
  logic signed [11:0] e5_start_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
      e5_carrier <= 4'd0;
      e5_evaluated <= 1'b0;
      e5_isolation <= 13'sd0;
      e5_count <= 8'd0;
      e5_carrier_valid <= 1'b0;
      e5_target <= 14'sd0;
      e5_gain <= 12'sd0;
      e5_raised <= 13'sd0;
      e5_rise_allowed <= 1'b0;
      e5_rise <= 4'd0;
      e5_start_limit <= 12'sd0;
    end else begin
      e5_valid <= e4_valid;
      e5_carrier <= e4_carrier;
      e5_evaluated <= e4_evaluated;
      e5_isolation <= e4_isolation;
      e5_count <= e4_count;
      e5_carrier_valid <= e4_carrier_valid;
      e5_target <= (14'(e4_request) < e4_headroom) ? 14'(e4_request) : e4_headroom;
      e5_gain <= e4_gain;
      e5_raised <= e4_raised;
      e5_rise_allowed <= (e4_rise == 4'd15) & (e4_headroom >= e4_room_needed);
      e5_rise <= e4_rise;
      e5_start_limit <= e4_start_limit;
    end
  end

  // Limit the gain
  logic signed [13:0] limited;
  logic signed [11:0] gain_new;

  always_comb begin
    if (!e5_carrier_valid) begin
      limited = 14'(e5_start_limit);
    end else if (e5_target < 14'(e5_gain)) begin
      limited = e5_target;
    end else if (!e5_rise_allowed) begin
      limited = 14'(e5_gain);
    end else if (e5_target < 14'(e5_raised)) begin
      limited = e5_target;
    end else begin
      limited = 14'(e5_raised);
    end
    if (limited < -14'sd768) begin
      gain_new = -12'sd768;
    end else if (limited > 14'sd767) begin
      gain_new = 12'sd767;
    end else begin
      gain_new = limited[11:0];
    end
  end

  // Count the evaluations since the last rise
  logic [3:0] rise_new;

  always_comb begin
    if (e5_count == 8'd0 || (e5_carrier_valid && gain_new > e5_gain)) begin
      rise_new = 4'd0;
    end else if (e5_rise == 4'd15) begin
      rise_new = 4'd15;
    end else begin
      rise_new = e5_rise + 4'd1;
    end
  end

  logic               e6_valid;
  logic [3:0]         e6_carrier;
  logic               e6_evaluated;
  logic [12:0]        e6_isolation;
  logic [7:0]         e6_count;
  logic [3:0]         e6_rise;
  logic               e6_carrier_valid;
  logic [11:0]        e6_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_valid <= 1'b0;
      e6_carrier <= 4'd0;
      e6_evaluated <= 1'b0;
      e6_isolation <= 13'd0;
      e6_count <= 8'd0;
      e6_rise <= 4'd0;
      e6_carrier_valid <= 1'b0;
      e6_gain <= 12'd0;
    end else begin
      e6_valid <= e5_valid;
      e6_carrier <= e5_carrier;
      e6_evaluated <= e5_evaluated;
      e6_isolation <= e5_isolation;
      e6_count <= e5_count;
      e6_rise <= rise_new;
      e6_carrier_valid <= e5_carrier_valid;
      e6_gain <= gain_new;
    end
  end

  // Convert to a linear gain
  logic        linear_valid;
  logic [3:0]  linear_tag;
  logic [15:0] linear_value;

  linear_gain u_linear (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (e6_valid),
    .in_tag     (e6_carrier),
    .in_gain    (e6_gain),
    .out_valid  (linear_valid),
    .out_tag    (linear_tag),
    .out_linear (linear_value)
  );

  // Carry the gain to the cycle its linear value is ready
  logic [11:0] e7_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e7_gain <= 12'd0;
    end else begin
      e7_gain <= e6_gain;
    end
  end

  // Store the results. A band that was not evaluated keeps its isolation, and
  // G is stored with lin(G) so that APPLIED_GAIN changes as one word. The last
  // carrier is stored at band cycle 151, ahead of the first send at band cycle 0.
  for (genvar n = 0; n < 16; n++) begin : g_carrier
    logic        state_clk;
    logic        isolation_clk;
    logic        linear_clk;
    logic [11:0] gain;
    logic [7:0]  count;
    logic [3:0]  rise;
    logic        carrier_valid;
    logic [12:0] carrier_isolation;
    logic [15:0] linear;

    // Open the gates during reset too, so that a simulation whose reset starts low without an edge
    // still loads the reset values (lin = 256)
    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (e6_valid & (e6_carrier == 4'(n)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_isolation_gate (
      .clk         (clk),
      .enable      (e6_valid & e6_evaluated & (e6_carrier == 4'(n)) | ~rst_n),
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
        rise <= 4'd0;
        carrier_valid <= 1'b0;
      end else begin
        count <= e6_count;
        rise <= e6_rise;
        carrier_valid <= e6_carrier_valid;
      end
    end

    always_ff @(posedge isolation_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_isolation <= 13'd0;
      end else begin
        carrier_isolation <= e6_isolation;
      end
    end

    always_ff @(posedge linear_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= 12'd0;
        linear <= 16'd256;
      end else begin
        gain <= e7_gain;
        linear <= linear_value;
      end
    end

    assign gain_bank[n] = gain;
    assign count_bank[n] = count;
    assign rise_bank[n] = rise;
    assign applied_gain[12*n +: 12] = gain;
    assign valid_count[8*n +: 8] = count;
    assign valid[n] = carrier_valid;
    assign isolation[13*n +: 13] = carrier_isolation;
    assign applied_lin[16*n +: 16] = linear;
  end

endmodule
