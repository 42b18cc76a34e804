// Band D power sequencer

module bandd_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // requests from BANDD_CTRL, one-cycle pulses
  input  logic       power_up,
  input  logic       power_down,

  // board switch
  input  logic       pwr_d_good,
  output logic       pwr_d_en,

  // band D controls, 1 = released
  output logic       clock_en,
  output logic       run,
  output logic       clamp_release,
  output logic       reset_release,

  // BANDD_STATUS
  output logic [2:0] state,
  output logic       lost,
  output logic       good_sync
);

  localparam logic [8:0] CLOCK_CYCLES = 9'd15;
  localparam logic [8:0] CLEAR_CYCLES = 9'd511;

  logic       armed;
  logic       stepping_down;
  logic [8:0] count;
  logic       loss_n;
  logic       output_rst_n;
  logic       down_active;

  // Power good
  sync_2ff u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_d_good),
    .q     (good_sync)
  );

  // Force every output off at once when the supply drops while the loss path is armed, at the pin or in the
  // synchronizer's view, which still holds samples from before the arming. The loss reset's output also records the
  // loss, disarms the path and bars a power-up request, so that the three agree with the output flops that it clears.
  reset_sync u_loss_sync (
    .clk       (clk),
    .rst_in_n  ((pwr_d_good & good_sync) | ~armed),
    .rst_out_n (loss_n)
  );

  assign output_rst_n = rst_n & loss_n;
  assign down_active = power_down | stepping_down;

  // Output flops; they hold while test_mode is high
  always_ff @(posedge clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
      pwr_d_en <= 1'b0;
      clock_en <= 1'b0;
      run <= 1'b0;
      clamp_release <= 1'b0;
    end else if (!test_mode) begin
      if (down_active) begin
        if (clamp_release) begin
          clamp_release <= 1'b0;
        end else if (run) begin
          run <= 1'b0;
        end else if (clock_en) begin
          clock_en <= 1'b0;
        end else begin
          pwr_d_en <= 1'b0;
        end
      end else if (!pwr_d_en) begin
        pwr_d_en <= power_up;
      end else if (!clock_en) begin
        clock_en <= good_sync;
      end else if (!armed & !good_sync) begin
        clock_en <= 1'b0;
      end else if (!run) begin
        run <= count == CLOCK_CYCLES;
      end else if (!clamp_release) begin
        clamp_release <= count == CLEAR_CYCLES;
      end
    end
  end

  // Step counter, power-down progress, loss record and status. Step 2 starts on the synchronizer's view of the
  // sample at t; the loss path arms two cycles later, once that view has shown the samples at t + 1 and t + 2 high.
  // Until then a low view returns the sequencer to step 1 with pwr_d_en high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      stepping_down <= 1'b0;
      count <= '0;
      lost <= 1'b0;
      reset_release <= 1'b0;
    end else if (!test_mode) begin
      reset_release <= 1'b0;
      if (down_active) begin
        stepping_down <= clock_en | run | clamp_release;
        if (!(clock_en | run | clamp_release)) begin
          armed <= 1'b0;
        end
      end else if (!pwr_d_en) begin
        if (power_up & loss_n) begin
          lost <= 1'b0;
        end
      end else if (!clock_en) begin
        count <= '0;
      end else if (!armed & !good_sync) begin
        count <= '0;
      end else if (!run) begin
        count <= count + 9'd1;
        if (count == 9'd1) begin
          armed <= 1'b1;
        end
        if (count == CLOCK_CYCLES) begin
          count <= '0;
          reset_release <= 1'b1;
        end
      end else if (!clamp_release) begin
        count <= count + 9'd1;
      end
      if (!loss_n) begin
        armed <= 1'b0;
        lost <= 1'b1;
      end
    end
  end

  always_comb begin
    if (clamp_release) begin
      state = 3'd4;
    end else if (run) begin
      state = 3'd3;
    end else if (clock_en) begin
      state = 3'd2;
    end else if (pwr_d_en) begin
      state = 3'd1;
    end else begin
      state = 3'd0;
    end
  end

endmodule
