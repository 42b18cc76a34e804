// Reference model in a closed loop

`timescale 1ns/1ps

module loop_model_tb;

  sfc_model model ();

  // Settings
  int shift = 10;
  int peak = 512;
  int frames = 3000;
  int request = 480;
  int valid_frames = 4;
  int seed = 1;
  int report_every = 64;

  // Loop state
  int          history_re [16];
  int          history_im [16];
  int          out_count = 0;
  longint      cycle = 0;
  int          full_scale = 0;
  real         power_sum = 0.0;
  int          power_count = 0;
  logic [55:0] in_re = '0;
  logic [55:0] in_im = '0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int saturate14(input int value);
    if (value > 8191) return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  // Band A output, 3 samples late and 2^-shift down, as in the testbench
  function automatic int coupled(input bit imaginary);
    int value;
    value = imaginary ? history_im[(out_count - 4) & 15] : history_re[(out_count - 4) & 15];
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  task automatic tick(input bit rst_n, input bit in_valid);
    int re;
    int im;
    model.step(rst_n, in_valid, in_re, in_im, 1'b0);
    cycle++;
    if (!model.out_valid) return;
    re = int'($signed(model.out_re[15:0]));
    im = int'($signed(model.out_im[15:0]));
    history_re[out_count & 15] = re;
    history_im[out_count & 15] = im;
    if (re == 32767 || re == -32768 || im == 32767 || im == -32768) full_scale++;
    power_sum += real'(re) * real'(re) + real'(im) * real'(im);
    power_count++;
    out_count++;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    model.reg_write(addr, data, cycle, cycle);
    tick(1'b1, 1'b0);
  endtask

  initial begin
    int     cap;
    int     gain;
    int     highest_over = -9999;
    int     highest_frame = -1;
    int     reached = -1;
    int     left = 0;

    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("peak=%d", peak));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("request=%d", request));
    void'($value$plusargs("valid_frames=%d", valid_frames));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("every=%d", report_every));
    void'($urandom(seed));
    for (int i = 0; i < 16; i++) begin
      history_re[i] = 0;
      history_im[i] = 0;
    end
    cap = int'($floor(16.0 * 20.0 * $log10(2.0 ** real'(shift)) + 0.5)) - 240;
    $display("loop: coupling 2^-%0d, noise peak %0d, request %0d, seed %0d, cap from the coupling %0d",
             shift, peak, request, seed, cap);

    // Reset, then the settings of band A
    repeat (5) tick(1'b0, 1'b0);
    repeat (4) tick(1'b1, 1'b0);
    write(8'h06, 32'd4);
    write(8'h20, 32'(request));
    write(8'h0C, 32'(valid_frames));
    write(8'h18, 32'h1A8);

    // One sample a slot, noise plus the coupled output
    for (int frame = 0; frame < frames; frame++) begin
      for (int slot = 0; slot < 8; slot++) begin
        in_re[13:0] = 14'(saturate14(coupled(1'b0) + random_range(-peak, peak - 1)));
        in_im[13:0] = 14'(saturate14(coupled(1'b1) + random_range(-peak, peak - 1)));
        tick(1'b1, 1'b1);
        in_re = '0;
        in_im = '0;
        repeat (19) tick(1'b1, 1'b0);
      end

      gain = int'(model.carrier_gain[0]);
      if (reached < 0 && gain == request) reached = frame;
      else if (reached >= 0 && gain != request) left++;
      if (gain - cap > highest_over) begin
        highest_over = gain - cap;
        highest_frame = frame;
      end
      if (frame % report_every == 0) begin
        $display("frame %0d: gain %0d, isolation %0d, valid %0b, output %0.1f dB, full scale %0d", frame, gain,
                 model.next_iso[0], model.carrier_valid[0],
                 10.0 * $log10(power_sum / real'(power_count > 0 ? power_count : 1) + 1.0e-9), full_scale);
        power_sum = 0.0;
        power_count = 0;
      end
    end

    $display("RESULT shift %0d seed %0d: reached %0d, left %0d, highest gain %0d over the cap at frame %0d, full scale %0d",
             shift, seed, reached, left, highest_over, highest_frame, full_scale);
    $finish;
  end

endmodule
