// Synthesis filterbank

module synthesis_fb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tick,
  input  logic [2:0]         slot,
  input  logic [4:0]         slot_cycle,
  input  logic [2:0]         band_frame,
  input  logic [1:0]         frame_count,
  output logic               read_valid,
  output logic [7:0]         read_addr,
  input  logic [31:0]        read_data,
  output logic               bo_valid,
  output logic signed [15:0] bo_re,
  output logic signed [15:0] bo_im
);

  import sfc_pkg::*;

  // Eight reads on alternate cycles from slot cycle 10, output at slot cycle 12 of the next slot
  logic       request;
  logic [2:0] term;

  assign request = tick && slot_cycle[0] && ((slot_cycle >= 5'd9) || (slot_cycle <= 5'd3));
  assign term = (slot_cycle >= 5'd9) ? 3'((slot_cycle - 5'd9) >> 1) : 3'((slot_cycle + 5'd11) >> 1);

  // Output j + 1 of data frame F = f - 3, or output 0 of F = f - 2 for j = 7, with n mod 16 = 8 F + 7 + i
  logic       started_here;
  logic [2:0] start_slot;
  logic [2:0] phase;
  logic [2:0] frame;
  logic [3:0] index;
  logic       output_valid;
  logic [2:0] age;
  logic [2:0] term_frame;

  assign started_here = slot_cycle >= 5'd9;
  assign start_slot = started_here ? slot : slot - 3'd1;
  assign phase = start_slot + 3'd1;
  assign frame = (started_here && (slot == 3'd7)) ? band_frame - 3'd2 : band_frame - 3'd3;
  assign index = (start_slot == 3'd7) ? {frame[0], 3'd7} : {!frame[0], start_slot};

  // Only the last term's flag is used, and that term falls in the output's own band frame
  assign output_valid = frame_count == 2'd3;

  // Term s = 7 - t reads v of frame F - s at 0x40 + 16 ((F - s) mod 8) + (n mod 16), with h[i + 8 s].
  // The oldest frame goes first, because the inverse transform overwrites it in this frame.
  assign age = 3'd7 - term;
  assign term_frame = frame - age;

  assign read_valid = request;
  assign read_addr = {{1'b0, term_frame} + 4'd4, index};

  // Term pipeline from the read request to the accumulator
  logic [5:0] valid_pipe;
  logic [4:0] first_pipe;
  logic [5:0] last_pipe;
  logic [5:0] output_pipe;
  logic [5:0] coef_index_1;
  logic [5:0] coef_index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      output_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], request};
      first_pipe <= {first_pipe[3:0], term == 3'd0};
      last_pipe <= {last_pipe[4:0], term == 3'd7};
      output_pipe <= {output_pipe[4:0], output_valid};
    end
  end

  always_ff @(posedge clk) begin
    coef_index_1 <= {age, phase};
    coef_index_2 <= coef_index_1;
  end

  logic signed [15:0] coef_q;

  always_ff @(posedge clk) begin
    coef_q <= prototype_coef(coef_index_2);
  end

  // Products of v and h
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier_re (
    .clk     (clk),
    .a       (read_data[31:16]),
    .b       (coef_q),
    .product (product_re)
  );

  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier_im (
    .clk     (clk),
    .a       (read_data[15:0]),
    .b       (coef_q),
    .product (product_im)
  );

  // Exact sum over the eight terms
  logic               acc_clk;
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (valid_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (first_pipe[4]) begin
      acc_re <= 35'(product_re);
      acc_im <= 35'(product_im);
    end else begin
      acc_re <= acc_re + 35'(product_re);
      acc_im <= acc_im + 35'(product_im);
    end
  end

  // Round by 14 bits and saturate to 16
  function automatic logic signed [15:0] round_saturate(input logic signed [34:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((value + 35'sd8192) >>> 14);
    if (rounded > 21'sd32767) begin
      round_saturate = 16'sd32767;
    end else if (rounded < -21'sd32768) begin
      round_saturate = -16'sd32768;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  logic               result_load;
  logic               result_clk;
  logic               result_valid;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic               pipe_clk;
  logic               pipe_valid;
  logic signed [15:0] pipe_re;
  logic signed [15:0] pipe_im;
  logic               bo_clk;

  assign result_load = valid_pipe[5] && last_pipe[5] && output_pipe[5];

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_re <= round_saturate(acc_re);
    result_im <= round_saturate(acc_im);
  end

  // Two stages towards the east edge
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_re <= result_re;
    pipe_im <= result_im;
  end

  clock_gate u_bo_gate (
    .clk         (clk),
    .enable      (pipe_valid),
    .test_enable (scan_en),
    .gated_clk   (bo_clk)
  );

  always_ff @(posedge bo_clk or negedge rst_n) begin
    if (!rst_n) begin
      bo_re <= '0;
      bo_im <= '0;
    end else begin
      bo_re <= pipe_re;
      bo_im <= pipe_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      pipe_valid <= 1'b0;
      bo_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
      pipe_valid <= result_valid;
      bo_valid <= pipe_valid;
    end
  end

endmodule
