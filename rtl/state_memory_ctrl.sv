// Filter-state memory ports

module state_memory_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tick,
  input  logic [7:0]         band_cycle,
  input  logic [2:0]         slot,
  input  logic [2:0]         band_frame,
  input  logic [1:0]         frame_count,
  input  logic               clear_active,
  input  logic [7:0]         clear_addr,
  input  logic               sample_valid,
  input  logic [13:0]        sample_re,
  input  logic [13:0]        sample_im,
  input  logic               analysis_read_valid,
  input  logic [5:0]         analysis_read_addr,
  input  logic               transform_valid,
  input  logic               transform_write,
  input  logic [7:0]         transform_addr,
  input  logic [31:0]        transform_wdata,
  input  logic               synthesis_read_valid,
  input  logic [7:0]         synthesis_read_addr,
  output logic [31:0]        port_a_data,
  output logic [31:0]        port_b_data,
  output logic               spec_valid,
  output logic [3:0]         spec_sub,
  output logic signed [15:0] spec_re,
  output logic signed [15:0] spec_im,
  input  logic               y_valid,
  input  logic [3:0]         y_sub,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  output logic               mem_a_en,
  output logic               mem_a_we,
  output logic [7:0]         mem_a_addr,
  output logic [31:0]        mem_a_wdata,
  input  logic [31:0]        mem_a_rdata,
  output logic               mem_b_en,
  output logic               mem_b_we,
  output logic [7:0]         mem_b_addr,
  output logic [31:0]        mem_b_wdata,
  input  logic [31:0]        mem_b_rdata
);

  // Port A: clearing, sample reads of the analysis, transform reads and writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_a_en <= 1'b0;
      mem_a_we <= 1'b0;
      mem_a_addr <= '0;
    end else begin
      mem_a_en <= clear_active || analysis_read_valid || transform_valid;
      mem_a_we <= clear_active || (!analysis_read_valid && transform_write);
      if (clear_active) begin
        mem_a_addr <= clear_addr;
      end else if (analysis_read_valid) begin
        mem_a_addr <= {2'b00, analysis_read_addr};
      end else begin
        mem_a_addr <= transform_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    mem_a_wdata <= clear_active ? 32'd0 : transform_wdata;
  end

  // Straight into flops from both read ports
  always_ff @(posedge clk) begin
    port_a_data <= mem_a_rdata;
    port_b_data <= mem_b_rdata;
  end

  // Spectrum fetch train: pulses every 10 cycles from canceller cycle -11; pulse k presents X[k - 1] and fetches X[k].
  // The train counts on through a relock gap, so the canceller sees X[k] at its cycle 10 k exactly.
  logic       train_restart;
  logic       train_active;
  logic [3:0] train_phase;
  logic [4:0] train_index;
  logic       train_parity;
  logic       train_pulse;
  logic       train_present;
  logic       train_fetch;

  assign train_restart = (band_cycle == 8'd85) && (frame_count != 2'd0);
  assign train_pulse = train_active && (train_phase == 4'd0);
  assign train_present = train_pulse && (train_index != 5'd0);
  assign train_fetch = train_restart || (train_pulse && (train_index <= 5'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_active <= 1'b0;
      train_phase <= '0;
      train_index <= '0;
      train_parity <= 1'b0;
    end else if (train_restart) begin
      train_active <= 1'b1;
      train_phase <= 4'd9;
      train_index <= 5'd1;
      train_parity <= !band_frame[0];
    end else if (train_active) begin
      if (train_phase == 4'd0) begin
        train_phase <= 4'd9;
        train_index <= train_index + 5'd1;
        if (train_index == 5'd16) begin
          train_active <= 1'b0;
        end
      end else begin
        train_phase <= train_phase - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
      spec_sub <= '0;
    end else begin
      spec_valid <= train_present;
      if (train_present) begin
        spec_sub <= 4'(train_index - 5'd1);
      end
    end
  end

  // Gain stage outputs: hold one until port B is free
  logic        y_clk;
  logic        y_pending;
  logic [3:0]  y_hold_sub;
  logic [31:0] y_hold;
  logic        y_parity;
  logic        y_issue;
  logic        x_pending;
  logic        x_issue;

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_hold <= {y_re, y_im};
    y_hold_sub <= y_sub;
  end

  // Samples: hold one and write it in the next free cycle, which is two cycles after it arrives, since the
  // synthesis reads take the odd slot cycles. Every decision of port B then comes from flops next to it.
  logic        sample_clk;
  logic        sample_pending;
  logic [13:0] sample_hold_re;
  logic [13:0] sample_hold_im;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid && tick),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_hold_re <= sample_re;
    sample_hold_im <= sample_im;
  end

  // Port B: synthesis reads on their fixed cycles, then samples, gain stage outputs and spectrum fetches
  assign y_issue = y_pending && !synthesis_read_valid && !sample_pending;
  assign x_issue = x_pending && !synthesis_read_valid && !sample_pending && !y_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
      y_pending <= 1'b0;
      y_parity <= 1'b0;
      x_pending <= 1'b0;
    end else begin
      if (sample_valid && tick) begin
        sample_pending <= 1'b1;
      end else if (!synthesis_read_valid) begin
        sample_pending <= 1'b0;
      end
      if (y_valid) begin
        y_pending <= 1'b1;
      end else if (y_issue) begin
        y_pending <= 1'b0;
      end
      if (y_issue && (y_hold_sub == 4'd15)) begin
        y_parity <= !y_parity;
      end
      if (train_fetch) begin
        x_pending <= 1'b1;
      end else if (x_issue) begin
        x_pending <= 1'b0;
      end
    end
  end

  logic b_is_x;
  logic x_read;
  logic x_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_b_en <= 1'b0;
      mem_b_we <= 1'b0;
      mem_b_addr <= '0;
      b_is_x <= 1'b0;
      x_read <= 1'b0;
      x_capture <= 1'b0;
    end else begin
      mem_b_en <= synthesis_read_valid || sample_pending || y_pending || x_pending;
      mem_b_we <= !synthesis_read_valid && (sample_pending || y_pending);
      b_is_x <= x_issue;
      x_read <= b_is_x;
      x_capture <= x_read;
      if (synthesis_read_valid) begin
        mem_b_addr <= synthesis_read_addr;
      end else if (sample_pending) begin
        mem_b_addr <= {2'b00, band_frame, slot};
      end else if (y_pending) begin
        mem_b_addr <= {3'b111, y_parity, y_hold_sub};
      end else begin
        mem_b_addr <= {3'b110, train_parity, 4'(train_index - 5'd1)};
      end
    end
  end

  // Samples are sign-extended to 16 bits
  always_ff @(posedge clk) begin
    if (sample_pending) begin
      mem_b_wdata <= {{2{sample_hold_re[13]}}, sample_hold_re, {2{sample_hold_im[13]}}, sample_hold_im};
    end else begin
      mem_b_wdata <= y_hold;
    end
  end

  // Spectrum value for the canceller, taken from the read port's flops, so that the memory's outputs drive only
  // those
  logic spec_clk;

  clock_gate u_spec_gate (
    .clk         (clk),
    .enable      (x_capture),
    .test_enable (scan_en),
    .gated_clk   (spec_clk)
  );

  always_ff @(posedge spec_clk) begin
    spec_re <= port_b_data[31:16];
    spec_im <= port_b_data[15:0];
  end

endmodule
