// Sample sequencer

module sample_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // registered in_valid and the window's capture
  input  logic        in_valid_q,
  output logic        take,

  // slot issue to the lanes, one cycle ahead of the partition ports
  output logic        issue,
  output logic        issue_frame,
  output logic        issue_kept,
  output logic        issue_port,
  output logic        late_open,

  // partition frame timing
  output logic        grid_locked,
  output logic        grid_running,
  output logic [7:0]  band_cycle,

  // output slots, three cycles ahead of out_valid
  output logic        out_slot,

  // counters
  input  logic        smp_clear,
  output logic [15:0] smp_empty,
  output logic [15:0] smp_dropped,
  output logic [15:0] smp_relocks
);

  // Count from the lock so that out_slot comes 377 cycles after window cycle 0, three ahead of out_valid
  localparam logic [8:0] OUT_FIRST_WAIT = 9'd375;

  // Input grid
  logic              taken;
  logic [5:0]        window_cycle;
  logic [5:0]        window_last;
  logic [2:0]        slot;
  logic [1:0]        in_frame;

  // Relock tracking
  logic              last_offgrid;
  logic [4:0]        last_offset;
  logic              relock_pending;
  logic [4:0]        relock_offset;

  // Output grid
  logic              out_running;
  logic              out_first;
  logic [8:0]        out_wait;
  logic [2:0]        out_slot_index;
  logic [1:0]        out_frame;
  logic [4:0]        extension [4];

  // Partition frame start
  logic              frame_at_port;

  logic              drop;
  logic              window_base_end;
  logic              window_close;
  logic              frame_end;
  logic              take_last;
  logic              empty_window;
  logic              pending_now;
  logic [4:0]        pending_offset_now;
  logic              relock;
  logic              out_due;
  logic [8:0]        out_reload;

  // Take the first sample of a window up to its window cycle 21, the last from which it reaches the partitions at
  // window cycle 22; only a window that a relock lengthens has cycles 20 and 21. A sample before the lock starts the
  // grid.
  always_comb begin
    take = in_valid_q & ~taken & (window_cycle < 6'd22);
    drop = in_valid_q & ~take & grid_locked;
    window_base_end = grid_locked & (window_cycle == 6'd19);
    frame_end = window_base_end & (slot == 3'd7);
  end

  // Include a sample taken in this cycle in the pending relock
  always_comb begin
    pending_now = relock_pending;
    pending_offset_now = relock_offset;
    if (take & grid_locked) begin
      pending_now = (window_cycle != 6'd0) & last_offgrid & (last_offset == window_cycle[4:0]);
      pending_offset_now = window_cycle[4:0];
    end
    relock = frame_end & pending_now;
    window_close = grid_locked & (window_cycle == window_last) & ~relock;
    // The last cycle that can take the window's sample: cycle 19, or in a lengthened window cycle 21 or its end
    take_last = grid_locked & ((window_close & (window_cycle < 6'd22)) | (window_cycle == 6'd21));
    empty_window = take_last & ~taken & ~in_valid_q;
  end

  // Step the input grid; a relock lengthens the last window of the frame, so the next frame starts p cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_locked <= 1'b0;
      taken <= 1'b0;
      window_cycle <= '0;
      window_last <= 6'd19;
      slot <= '0;
      in_frame <= '0;
    end else if (!grid_locked) begin
      if (in_valid_q) begin
        grid_locked <= 1'b1;
        taken <= 1'b1;
        window_cycle <= 6'd1;
      end
    end else begin
      if (window_close) begin
        taken <= 1'b0;
        window_cycle <= '0;
        window_last <= 6'd19;
        slot <= slot + 3'd1;
      end else begin
        taken <= taken | take;
        window_cycle <= window_cycle + 6'd1;
      end
      if (relock) begin
        window_last <= 6'd19 + 6'(pending_offset_now);
      end
      if (frame_end) begin
        in_frame <= in_frame + 2'd1;
      end
    end
  end

  // Track consecutive off-grid samples; a relock starts a fresh history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_offgrid <= 1'b0;
      last_offset <= '0;
      relock_pending <= 1'b0;
      relock_offset <= '0;
    end else if (relock) begin
      last_offgrid <= 1'b0;
      relock_pending <= 1'b0;
    end else if (take & grid_locked) begin
      last_offgrid <= window_cycle != 6'd0;
      last_offset <= window_cycle[4:0];
      relock_pending <= pending_now;
      relock_offset <= pending_offset_now;
    end
  end

  // Record each frame's extension for the output grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        extension[i] <= '0;
      end
    end else if (frame_end) begin
      if (relock) begin
        extension[in_frame + 2'd1] <= pending_offset_now;
      end else begin
        extension[in_frame + 2'd1] <= '0;
      end
    end
  end

  // Issue the window's sample at its window cycle 20, which a lengthened window also has. A sample taken in that
  // cycle goes to the lanes from the port register (issue_port); one taken in window cycle 21, while late_open is
  // set, goes from the port register straight to the partition ports.
  assign issue_port = take & (window_cycle == 6'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issue_frame <= 1'b0;
      issue_kept <= 1'b0;
      late_open <= 1'b0;
      frame_at_port <= 1'b0;
    end else begin
      issue <= window_base_end;
      issue_frame <= window_base_end & (slot == 3'd0);
      issue_kept <= taken | in_valid_q;
      late_open <= grid_locked & (window_cycle == 6'd20) & (window_last > 6'd20) & ~taken & ~in_valid_q;
      frame_at_port <= issue_frame;
    end
  end

  // Count band cycles from the cycle the partitions hold smp_frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_running <= 1'b0;
      band_cycle <= '0;
    end else if (frame_at_port) begin
      grid_running <= 1'b1;
      band_cycle <= '0;
    end else if (grid_running) begin
      band_cycle <= band_cycle + 8'd1;
    end
  end

  // Replay the window starts 380 cycles later. A relock at the end of grid frame g moves the partitions' band frames
  // from frame g + 1 on, whose first output is that of window 8 g - 9 (slot 7 of frame g - 2): the gap before that
  // slot takes the extension, which is recorded 17 cycles before it is read here. A relock in the first wait (grid
  // frames 0 and 1) moves every output slot, so it lengthens that wait instead.
  always_comb begin
    out_due = out_running & (out_wait == '0);
    out_reload = 9'd19;
    if (out_slot_index == 3'd6) begin
      out_reload = 9'd19 + 9'(extension[out_frame + 2'd3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_running <= 1'b0;
      out_first <= 1'b0;
      out_wait <= '0;
      out_slot_index <= '0;
      out_frame <= '0;
      out_slot <= 1'b0;
    end else begin
      out_slot <= out_due;
      if (!grid_locked) begin
        if (in_valid_q) begin
          out_running <= 1'b1;
          out_first <= 1'b1;
          out_wait <= OUT_FIRST_WAIT;
        end
      end else if (out_due) begin
        out_first <= 1'b0;
        out_wait <= out_reload;
        out_slot_index <= out_slot_index + 3'd1;
        if (out_slot_index == 3'd7) begin
          out_frame <= out_frame + 2'd1;
        end
      end else if (out_first & relock) begin
        out_wait <= out_wait - 9'd1 + 9'(pending_offset_now);
      end else if (out_running) begin
        out_wait <= out_wait - 9'd1;
      end
    end
  end

  // Counters
  event_counter u_empty_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (empty_window),
    .clear       (smp_clear),
    .count       (smp_empty)
  );

  event_counter u_dropped_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (drop),
    .clear       (smp_clear),
    .count       (smp_dropped)
  );

  event_counter u_relock_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (relock),
    .clear       (smp_clear),
    .count       (smp_relocks)
  );

endmodule
