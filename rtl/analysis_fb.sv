// Analysis filterbank

module analysis_fb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         band_cycle,
  input  logic [2:0]         band_frame,
  output logic               read_valid,
  output logic [5:0]         read_addr,
  input  logic [31:0]        read_data,
  input  logic               twiddle_active,
  input  logic signed [17:0] twiddle_re,
  input  logic signed [17:0] twiddle_im,
  input  logic signed [15:0] twiddle_coef_re,
  input  logic signed [15:0] twiddle_coef_im,
  output logic signed [33:0] product_re,
  output logic signed [33:0] product_im,
  output logic               forward_twiddle_valid,
  output logic [1:0]         forward_twiddle_kind,
  output logic [1:0]         forward_twiddle_k1,
  output logic [1:0]         forward_twiddle_n2,
  output logic               forward_twiddle_first,
  output logic               forward_emit_valid,
  output logic [3:0]         forward_emit_index,
  output logic               forward_parity,
  output logic               u_valid,
  output logic               u_first,
  output logic               u_last,
  output logic [1:0]         u_n1,
  output logic signed [15:0] u_re,
  output logic signed [15:0] u_im
);

  import sfc_pkg::*;

  // Twiddle slot kinds, shared with the transform engine
  localparam logic [1:0] KIND_TRIVIAL = 2'd0;
  localparam logic [1:0] KIND_REAL = 2'd1;
  localparam logic [1:0] KIND_IMAG = 2'd2;

  // Band cycle of the first read request of a frame's analysis
  localparam logic [7:0] START = 8'd138;

  logic       started_q;
  logic       active;
  logic [7:0] step;
  logic [2:0] frame_q;
  logic [2:0] frame;
  logic       tap_valid;
  logic [3:0] tap_block;
  logic [1:0] tap_index;
  logic [1:0] group;
  logic [1:0] position;
  logic [3:0] subband;
  logic [3:0] transform_index;
  logic [5:0] sample_addr;
  logic       twiddle_valid;
  logic [7:0] twiddle_slot;
  logic [2:0] twiddle_offset;

  // Forward step, 0 at the first read request
  assign step = (band_cycle >= START) ? band_cycle - START : band_cycle + 8'd22;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (band_cycle == START) begin
      started_q <= 1'b1;
    end
  end

  assign active = (started_q || (band_cycle == START)) && (band_cycle < 8'd160) && (step <= 8'd109);

  // Take the data frame's number at the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if (band_cycle == START) begin
      frame_q <= band_frame;
    end
  end

  assign frame = (band_cycle == START) ? band_frame : frame_q;
  assign forward_parity = frame_q[0];

  // Multiplier slots of the analysis: blocks of four taps, one block per subband value
  always_comb begin
    tap_valid = 1'b0;
    tap_block = '0;
    tap_index = step[1:0];
    if (step <= 8'd23) begin
      tap_valid = 1'b1;
      tap_block = 4'(step[7:2]);
    end else if ((step >= 8'd31) && (step <= 8'd46)) begin
      tap_valid = 1'b1;
      tap_block = 4'(((step - 8'd31) >> 2) + 8'd6);
      tap_index = 2'(step - 8'd31);
    end else if ((step >= 8'd51) && (step <= 8'd66)) begin
      tap_valid = 1'b1;
      tap_block = 4'(((step - 8'd51) >> 2) + 8'd10);
      tap_index = 2'(step - 8'd51);
    end else if ((step >= 8'd74) && (step <= 8'd81)) begin
      tap_valid = 1'b1;
      tap_block = 4'(((step - 8'd74) >> 2) + 8'd14);
      tap_index = 2'(step - 8'd74);
    end
  end

  // Block b holds subband value u[15 - g - 4 w] for transform group g = b / 4, position w = b mod 4
  assign group = tap_block[3:2];
  assign position = tap_block[1:0];
  assign subband = 4'd15 - {2'b00, group} - {position, 2'b00};

  // Transform input index p = (N - 1 - m) mod 16
  assign transform_index = {frame[0], 3'd6} - subband;

  // Sample x[N - m - 16 l] sits at (N - m - 16 l) mod 64
  assign sample_addr = {frame, 3'd7} - {2'b00, subband} - {tap_index, 4'd0};

  assign read_valid = active && tap_valid;
  assign read_addr = sample_addr;

  // Tap pipeline from the read request to the accumulator
  logic [5:0] tap_valid_pipe;
  logic [4:0] tap_first_pipe;
  logic [5:0] tap_last_pipe;
  logic [5:0] coef_index_1;
  logic [5:0] coef_index_2;
  logic [5:0][1:0] group_n1_pipe;
  logic [5:0] group_first_pipe;
  logic [5:0] group_last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_pipe <= '0;
      tap_first_pipe <= '0;
      tap_last_pipe <= '0;
      group_first_pipe <= '0;
      group_last_pipe <= '0;
    end else begin
      tap_valid_pipe <= {tap_valid_pipe[4:0], read_valid};
      tap_first_pipe <= {tap_first_pipe[3:0], tap_index == 2'd0};
      tap_last_pipe <= {tap_last_pipe[4:0], tap_index == 2'd3};
      group_first_pipe <= {group_first_pipe[4:0], position == 2'd0};
      group_last_pipe <= {group_last_pipe[4:0], position == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    coef_index_1 <= {2'b00, subband} + {tap_index, 4'd0};
    coef_index_2 <= coef_index_1;
    group_n1_pipe <= {group_n1_pipe[4:0], transform_index[3:2]};
  end

  // Prototype coefficient, aligned with the sample from memory
  logic signed [15:0] coef_q;

  always_ff @(posedge clk) begin
    coef_q <= prototype_coef(coef_index_2);
  end

  // Multipliers, shared with the transform's twiddle slots
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;

  assign operand_re = twiddle_active ? twiddle_re : 18'(signed'(read_data[31:16]));
  assign operand_im = twiddle_active ? twiddle_im : 18'(signed'(read_data[15:0]));
  assign factor_re = twiddle_active ? twiddle_coef_re : coef_q;
  assign factor_im = twiddle_active ? twiddle_coef_im : coef_q;

  split_multiplier #(.A_WIDTH(18), .B_WIDTH(16)) u_multiplier_re (
    .clk     (clk),
    .a       (operand_re),
    .b       (factor_re),
    .product (product_re)
  );

  split_multiplier #(.A_WIDTH(18), .B_WIDTH(16)) u_multiplier_im (
    .clk     (clk),
    .a       (operand_im),
    .b       (factor_im),
    .product (product_im)
  );

  // Accumulate the four taps of a subband value
  logic               acc_clk;
  logic signed [30:0] acc_re;
  logic signed [30:0] acc_im;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (tap_valid_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (tap_first_pipe[4]) begin
      acc_re <= product_re[30:0];
      acc_im <= product_im[30:0];
    end else begin
      acc_re <= acc_re + product_re[30:0];
      acc_im <= acc_im + product_im[30:0];
    end
  end

  // Round by 14 bits and saturate to 16
  function automatic logic signed [15:0] round_saturate(input logic signed [30:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((value + 31'sd8192) >>> 14);
    if (rounded > 17'sd32767) begin
      round_saturate = 16'sd32767;
    end else if (rounded < -17'sd32768) begin
      round_saturate = -16'sd32768;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  logic u_load;
  logic u_clk;

  assign u_load = tap_valid_pipe[5] && tap_last_pipe[5];

  clock_gate u_u_gate (
    .clk         (clk),
    .enable      (u_load),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_re <= round_saturate(acc_re);
    u_im <= round_saturate(acc_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_first <= 1'b0;
      u_last <= 1'b0;
      u_n1 <= '0;
    end else begin
      u_valid <= u_load;
      u_first <= group_first_pipe[5];
      u_last <= group_last_pipe[5];
      u_n1 <= group_n1_pipe[5];
    end
  end

  // Twiddle slots of the forward transform, requested one cycle ahead
  assign twiddle_slot = step - 8'd2;

  always_comb begin
    twiddle_valid = 1'b1;
    twiddle_offset = 3'(twiddle_slot - 8'd24);
    forward_twiddle_n2 = 2'd3;
    forward_twiddle_first = 1'b1;
    if ((twiddle_slot >= 8'd24) && (twiddle_slot <= 8'd30)) begin
      twiddle_offset = 3'(twiddle_slot - 8'd24);
    end else if ((twiddle_slot >= 8'd47) && (twiddle_slot <= 8'd50)) begin
      twiddle_offset = 3'(twiddle_slot - 8'd47);
      forward_twiddle_n2 = 2'd0;
      forward_twiddle_first = 1'b0;
    end else if ((twiddle_slot >= 8'd67) && (twiddle_slot <= 8'd73)) begin
      twiddle_offset = 3'(twiddle_slot - 8'd67);
      forward_twiddle_n2 = 2'd1;
      forward_twiddle_first = 1'b0;
    end else if ((twiddle_slot >= 8'd87) && (twiddle_slot <= 8'd93)) begin
      twiddle_offset = 3'(twiddle_slot - 8'd87);
      forward_twiddle_n2 = 2'd2;
      forward_twiddle_first = 1'b0;
    end else begin
      twiddle_valid = 1'b0;
    end
  end

  // Group n2 = 0 has only trivial factors; the others take k1 = 0 trivial, then two slots per k1
  always_comb begin
    if (forward_twiddle_n2 == 2'd0) begin
      forward_twiddle_kind = KIND_TRIVIAL;
      forward_twiddle_k1 = twiddle_offset[1:0];
    end else if (twiddle_offset == 3'd0) begin
      forward_twiddle_kind = KIND_TRIVIAL;
      forward_twiddle_k1 = 2'd0;
    end else begin
      forward_twiddle_kind = twiddle_offset[0] ? KIND_REAL : KIND_IMAG;
      forward_twiddle_k1 = 2'((twiddle_offset + 3'd1) >> 1);
    end
  end

  assign forward_twiddle_valid = active && twiddle_valid;

  // Spectrum emission, column by column
  logic [7:0] emit_step;

  assign emit_step = step - 8'd93;
  assign forward_emit_valid = active && (step >= 8'd93) && (step <= 8'd108);
  assign forward_emit_index = {emit_step[1:0], emit_step[3:2]};

endmodule
