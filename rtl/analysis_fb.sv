// Analysis filterbank

module analysis_fb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tick,
  input  logic [7:0]         band_cycle,
  input  logic [2:0]         band_frame,
  output logic               read_valid,
  output logic [5:0]         read_addr,
  input  logic [31:0]        read_data,
  input  logic               gain_output_load,
  input  logic               twiddle_load,
  input  logic               twiddle_keep,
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
  output logic               u_load,
  output logic               u_last,
  output logic [1:0]         u_n1_ahead,
  output logic signed [15:0] u_re,
  output logic signed [15:0] u_im,
  output logic               u_round_re,
  output logic               u_round_im
);

  import sfc_pkg::*;

  // Twiddle slot kinds, shared with the transform engine
  localparam logic [1:0] KIND_TRIVIAL = 2'd0;
  localparam logic [1:0] KIND_REAL = 2'd1;
  localparam logic [1:0] KIND_IMAG = 2'd2;

  // Forward step 0 is band cycle 139; multiplier slot x comes at step x + 4
  localparam logic [7:0] START = 8'd139;
  localparam logic [6:0] LAST_STEP = 7'd110;

  logic       active;
  logic [6:0] step;
  logic [2:0] frame;

  // Count the forward steps of one data frame; the count stands still through a lengthened frame, which falls
  // between steps 20 and 21. The twiddle slots and the emission come from step 26 on, where tick is always high,
  // so their decodes leave tick out; the tap reads keep it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      frame <= '0;
    end else if (band_cycle == START - 8'd1) begin
      active <= 1'b1;
      step <= '0;
      frame <= band_frame;
    end else if (tick && active) begin
      step <= step + 7'd1;
      if (step == LAST_STEP) begin
        active <= 1'b0;
      end
    end
  end

  assign forward_parity = frame[0];

  // Multiplier slots of the analysis: blocks of four taps, one block per subband value
  logic       tap_valid;
  logic [3:0] tap_block;
  logic [1:0] tap_index;

  always_comb begin
    tap_valid = 1'b0;
    tap_block = '0;
    tap_index = step[1:0];
    if (step <= 7'd23) begin
      tap_valid = 1'b1;
      tap_block = 4'(step[6:2]);
    end else if ((step >= 7'd31) && (step <= 7'd46)) begin
      tap_valid = 1'b1;
      tap_block = 4'(((step - 7'd31) >> 2) + 7'd6);
      tap_index = 2'(step - 7'd31);
    end else if ((step >= 7'd51) && (step <= 7'd66)) begin
      tap_valid = 1'b1;
      tap_block = 4'(((step - 7'd51) >> 2) + 7'd10);
      tap_index = 2'(step - 7'd51);
    end else if ((step >= 7'd74) && (step <= 7'd81)) begin
      tap_valid = 1'b1;
      tap_block = 4'(((step - 7'd74) >> 2) + 7'd14);
      tap_index = 2'(step - 7'd74);
    end
  end

  // Block b holds subband value u[15 - g - 4 w] for transform group g = b / 4, position w = b mod 4
  logic [1:0] group;
  logic [1:0] position;
  logic [3:0] subband;
  logic [3:0] transform_index;

  assign group = tap_block[3:2];
  assign position = tap_block[1:0];
  assign subband = 4'd15 - {2'b00, group} - {position, 2'b00};

  // Transform input index p = (N - 1 - m) mod 16
  assign transform_index = {frame[0], 3'd6} - subband;

  // Sample x[N - m - 16 l] sits at (N - m - 16 l) mod 64
  assign read_valid = tick && active && tap_valid;
  assign read_addr = {frame, 3'd7} - {2'b00, subband} - {tap_index, 4'd0};

  // Tap pipeline from the read request to the subband value
  logic [6:0]      tap_valid_pipe;
  logic [5:0]      tap_first_pipe;
  logic [6:0]      tap_last_pipe;
  logic [6:0]      group_last_pipe;
  logic [5:0][1:0] group_n1_pipe;
  logic [5:0]      coef_index_1;
  logic [5:0]      coef_index_2;
  logic [5:0]      coef_index_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_pipe <= '0;
      tap_first_pipe <= '0;
      tap_last_pipe <= '0;
      group_last_pipe <= '0;
    end else begin
      tap_valid_pipe <= {tap_valid_pipe[5:0], read_valid};
      tap_first_pipe <= {tap_first_pipe[4:0], tap_index == 2'd0};
      tap_last_pipe <= {tap_last_pipe[5:0], tap_index == 2'd3};
      group_last_pipe <= {group_last_pipe[5:0], position == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    coef_index_1 <= {2'b00, subband} + {tap_index, 4'd0};
    coef_index_2 <= coef_index_1;
    coef_index_3 <= coef_index_2;
    group_n1_pipe <= {group_n1_pipe[4:0], transform_index[3:2]};
  end

  // Multiplier operands: the sample and prototype coefficient, or a twiddle slot's A and factor.
  // The imaginary slot of a twiddle keeps the A of its real slot. A is registered three times, once for each
  // part of the multiplier, each copy behind a gate of its own so that synthesis keeps the copies apart.
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [15:0] coef;

  assign coef = prototype_coef(coef_index_3);

  for (genvar copy = 0; copy < 3; copy++) begin : g_operand
    logic               operand_clk;
    logic signed [17:0] operand_re;
    logic signed [17:0] operand_im;

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (!(twiddle_load && twiddle_keep)),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (twiddle_load) begin
        operand_re <= twiddle_re;
        operand_im <= twiddle_im;
      end else begin
        operand_re <= 18'(signed'(read_data[31:16]));
        operand_im <= 18'(signed'(read_data[15:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    factor_re <= twiddle_load ? twiddle_coef_re : coef;
    factor_im <= twiddle_load ? twiddle_coef_im : coef;
  end

  split_multiplier #(.A_WIDTH(18), .B_WIDTH(16)) u_multiplier_re (
    .clk     (clk),
    .a_low   (g_operand[0].operand_re),
    .a_mid   (g_operand[1].operand_re),
    .a_high  (g_operand[2].operand_re),
    .b       (factor_re),
    .product (product_re)
  );

  split_multiplier #(.A_WIDTH(18), .B_WIDTH(16)) u_multiplier_im (
    .clk     (clk),
    .a_low   (g_operand[0].operand_im),
    .a_mid   (g_operand[1].operand_im),
    .a_high  (g_operand[2].operand_im),
    .b       (factor_im),
    .product (product_im)
  );

  // Accumulate the four taps of a subband value; 29 bits hold the sum, since the taps' |h| add up to under 2^15
  logic               acc_clk;
  logic signed [28:0] acc_re;
  logic signed [28:0] acc_im;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (tap_valid_pipe[5]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (tap_first_pipe[5]) begin
      acc_re <= product_re[28:0];
      acc_im <= product_im[28:0];
    end else begin
      acc_re <= acc_re + product_re[28:0];
      acc_im <= acc_im + product_im[28:0];
    end
  end

  // Subband value for the transform engine, or a gain output read for the inverse transform. The engine registers
  // it, rotated for each of its columns, as the tags below go out; it takes n1 a cycle ahead.
  // Rounding by 14 bits is (s >> 14) + s[13], and the engine adds s[13] as a carry-in. A 29-bit sum rounds to
  // 15 bits, so it never saturates.
  assign u_load = tap_valid_pipe[6] && tap_last_pipe[6];
  assign u_last = group_last_pipe[6];
  assign u_n1_ahead = group_n1_pipe[5];
  assign u_re = gain_output_load ? read_data[31:16] : 16'(signed'(acc_re[28:14]));
  assign u_im = gain_output_load ? read_data[15:0] : 16'(signed'(acc_im[28:14]));
  assign u_round_re = !gain_output_load && acc_re[13];
  assign u_round_im = !gain_output_load && acc_im[13];

  // Twiddle slots of the forward transform, decoded two cycles ahead
  logic [6:0] twiddle_slot;
  logic [2:0] twiddle_offset;
  logic       twiddle_valid;

  assign twiddle_slot = step - 7'd2;

  always_comb begin
    twiddle_valid = 1'b1;
    twiddle_offset = 3'(twiddle_slot - 7'd24);
    forward_twiddle_n2 = 2'd3;
    forward_twiddle_first = 1'b1;
    if ((twiddle_slot >= 7'd24) && (twiddle_slot <= 7'd30)) begin
      twiddle_offset = 3'(twiddle_slot - 7'd24);
    end else if ((twiddle_slot >= 7'd47) && (twiddle_slot <= 7'd50)) begin
      twiddle_offset = 3'(twiddle_slot - 7'd47);
      forward_twiddle_n2 = 2'd0;
      forward_twiddle_first = 1'b0;
    end else if ((twiddle_slot >= 7'd67) && (twiddle_slot <= 7'd73)) begin
      twiddle_offset = 3'(twiddle_slot - 7'd67);
      forward_twiddle_n2 = 2'd1;
      forward_twiddle_first = 1'b0;
    end else if ((twiddle_slot >= 7'd87) && (twiddle_slot <= 7'd93)) begin
      twiddle_offset = 3'(twiddle_slot - 7'd87);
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

  // Spectrum emission, column by column, announced a cycle ahead of the transform engine's output register
  logic [6:0] emit_step;

  assign emit_step = step - 7'd94;
  assign forward_emit_valid = active && (step >= 7'd94) && (step <= 7'd109);
  assign forward_emit_index = {emit_step[1:0], emit_step[3:2]};

endmodule
