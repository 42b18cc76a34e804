// East port registers

module output_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // output slot from the sample sequencer, three cycles ahead
  input  logic        out_slot,
  input  logic [3:0]  mute,

  // partition outputs, band D's behind its clamp, [16b+15:16b] band b
  input  logic [3:0]  bo_valid,
  input  logic [63:0] bo_re,
  input  logic [63:0] bo_im,

  // east ports
  output logic        out_valid,
  output logic [63:0] out_re,
  output logic [63:0] out_im
);

  logic       slot_relay;
  logic       out_load;
  logic [3:0] mute_relay;

  // Carry the slot and the mutes across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_relay <= 1'b0;
      out_load <= 1'b0;
      out_valid <= 1'b0;
      mute_relay <= '0;
    end else begin
      slot_relay <= out_slot;
      out_load <= slot_relay;
      out_valid <= out_load;
      mute_relay <= mute;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic        sample_clk;
    logic        port_clk;
    logic [15:0] sample_re;
    logic [15:0] sample_im;
    logic [15:0] port_re;
    logic [15:0] port_im;
    logic [4:0]  valid_age;
    logic        pass;

    // Hold the band's sample until its slot; it arrives six cycles ahead of the port
    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (bo_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_re <= bo_re[16*b +: 16];
      sample_im <= bo_im[16*b +: 16];
    end

    // Age the band's valid up to the port load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_age <= '0;
      end else begin
        valid_age <= {valid_age[3:0], bo_valid[b]};
      end
    end

    // Load the port once per slot. Take the sample only if the band presented it exactly six cycles
    // before out_valid, so that a band that is not started, in reset or off reads 0. A muted band
    // reads 0 too. The gate also opens during reset, so that a simulation whose reset starts low
    // without an edge clears the port.
    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (out_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    assign pass = valid_age[4] & ~mute_relay[b];

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_re <= '0;
        port_im <= '0;
      end else if (pass) begin
        port_re <= sample_re;
        port_im <= sample_im;
      end else begin
        port_re <= '0;
        port_im <= '0;
      end
    end

    assign out_re[16*b +: 16] = port_re;
    assign out_im[16*b +: 16] = port_im;
  end

endmodule
