// Register file

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request from the register port, held while core_req is high
  input  logic         core_req,
  input  logic         held_we,
  input  logic [7:0]   held_addr,
  input  logic [31:0]  held_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  // status
  input  logic [3:0]   band_ready,
  input  logic         grid_locked,
  input  logic [2:0]   bandd_state,
  input  logic         bandd_lost,
  input  logic         pwr_d_en,
  input  logic         pwr_d_good_sync,
  input  logic         bandd_reset_release,
  input  logic [15:0]  smp_empty,
  input  logic [15:0]  smp_dropped,
  input  logic [15:0]  smp_relocks,

  // estimator
  input  logic         init_done,
  input  logic [191:0] applied_gain,
  input  logic [255:0] applied_lin,
  input  logic [207:0] isolation,
  input  logic [15:0]  valid,
  input  logic [127:0] valid_count,
  output logic         rd_req,
  output logic [6:0]   rd_addr,
  input  logic         rd_ack,
  input  logic [31:0]  rd_data,
  output logic [3:0]   band_event,
  output logic         clear_band_d,

  // settings
  output logic [3:0]   mute,
  output logic [3:0]   leak,
  output logic [9:0]   margin,
  output logic [11:0]  start_gain,
  output logic [7:0]   step,
  output logic [11:0]  out_floor,
  output logic [11:0]  res_floor,
  output logic [7:0]   valid_frames,
  output logic [127:0] carrier_map,
  output logic [191:0] req_gain,
  output logic [39:0]  band_cfg,

  // commands, one-cycle pulses
  output logic [15:0]  setting_changed,
  output logic [3:0]   weight_clear,
  output logic         power_up,
  output logic         power_down,
  output logic         smp_clear
);

  localparam logic [31:0] DESIGN_ID = 32'h5346_4301;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_MUTE = 8'h02;
  localparam logic [7:0] ADDR_WEIGHT_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_BANDD_CTRL = 8'h04;
  localparam logic [7:0] ADDR_BANDD_STATUS = 8'h05;
  localparam logic [7:0] ADDR_LEAK = 8'h06;
  localparam logic [7:0] ADDR_MARGIN = 8'h07;
  localparam logic [7:0] ADDR_START_GAIN = 8'h08;
  localparam logic [7:0] ADDR_STEP = 8'h09;
  localparam logic [7:0] ADDR_OUT_FLOOR = 8'h0A;
  localparam logic [7:0] ADDR_RES_FLOOR = 8'h0B;
  localparam logic [7:0] ADDR_VALID_FRAMES = 8'h0C;
  localparam logic [7:0] ADDR_SMP_CLEAR = 8'h0D;
  localparam logic [7:0] ADDR_SMP_EMPTY = 8'h0E;
  localparam logic [7:0] ADDR_SMP_DROPPED = 8'h0F;
  localparam logic [7:0] ADDR_SMP_RELOCKS = 8'h10;
  localparam logic [5:0] PAGE_BAND = 6'b000110;
  localparam logic [3:0] PAGE_REQ_GAIN = 4'h2;
  localparam logic [3:0] PAGE_APPLIED_GAIN = 4'h3;
  localparam logic [3:0] PAGE_ISOLATION = 4'h4;

  logic        access;
  logic        write;
  logic        read_register;
  logic        read_integrator;
  logic        dropped;
  logic        rdata_load;
  logic [31:0] read_value;
  logic [3:0]  index;
  logic [1:0]  band;
  logic [3:0]  mute_next;
  logic [3:0]  clear_next;
  logic [3:0]  bypass_next;
  logic [15:0] changed_next;

  // Serve a request once the integrator words are cleared
  assign access = core_req & init_done & ~core_ack & ~rd_req;
  assign write = access & held_we;
  assign read_register = access & ~held_we & ~held_addr[7];
  assign read_integrator = access & ~held_we & held_addr[7];
  assign index = held_addr[3:0];
  assign band = held_addr[1:0];

  // Handshake; an integrator read whose request fell meanwhile ends without an acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      rd_req <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (write | read_register) begin
        core_ack <= 1'b1;
      end else if (core_ack & ~core_req) begin
        core_ack <= 1'b0;
      end
      if (read_integrator) begin
        rd_req <= 1'b1;
        dropped <= 1'b0;
      end else if (rd_req) begin
        if (rd_ack) begin
          rd_req <= 1'b0;
          core_ack <= core_req & ~dropped;
        end
        dropped <= dropped | ~core_req;
      end
    end
  end

  // Take the integrator address into the core's domain with the request. The
  // integrator samples rd_addr in every cycle, so the held address must never
  // reach it directly.
  gated_register #(
    .WIDTH (7)
  ) u_rd_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_integrator),
    .d       (held_addr[6:0]),
    .q       (rd_addr)
  );

  // Read data, held for the register port
  assign rdata_load = read_register | (rd_req & rd_ack);

  gated_register #(
    .WIDTH (32)
  ) u_rdata (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (rdata_load),
    .d       (read_register ? read_value : rd_data),
    .q       (core_rdata)
  );

  // Take band D's status a cycle late. Its sequencer sits beside band D, about 4 mm from the read multiplexer.
  logic [5:0] bandd_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bandd_status <= '0;
    end else begin
      bandd_status <= {pwr_d_good_sync, pwr_d_en, bandd_lost, bandd_state};
    end
  end

  // Read multiplexer; unlisted addresses read 0
  always_comb begin
    read_value = '0;
    case (held_addr[7:4])
      4'h0: begin
        case (held_addr)
          ADDR_ID: read_value = DESIGN_ID;
          ADDR_STATUS: read_value = {26'd0, init_done, grid_locked, band_ready};
          ADDR_MUTE: read_value = {28'd0, mute};
          ADDR_BANDD_STATUS: read_value = {26'd0, bandd_status};
          ADDR_LEAK: read_value = {28'd0, leak};
          ADDR_MARGIN: read_value = {22'd0, margin};
          ADDR_START_GAIN: read_value = {20'd0, start_gain};
          ADDR_STEP: read_value = {24'd0, step};
          ADDR_OUT_FLOOR: read_value = {20'd0, out_floor};
          ADDR_RES_FLOOR: read_value = {20'd0, res_floor};
          ADDR_VALID_FRAMES: read_value = {24'd0, valid_frames};
          ADDR_SMP_EMPTY: read_value = {16'd0, smp_empty};
          ADDR_SMP_DROPPED: read_value = {16'd0, smp_dropped};
          default: read_value = '0;
        endcase
      end
      4'h1: begin
        if (held_addr[3:0] == ADDR_SMP_RELOCKS[3:0]) begin
          read_value = {16'd0, smp_relocks};
        end else if (held_addr[3:2] == 2'b10) begin
          read_value = {22'd0, band_cfg[10*band +: 10]};
        end else if (held_addr[3:2] == 2'b11) begin
          read_value = carrier_map[32*band +: 32];
        end
      end
      PAGE_REQ_GAIN: read_value = {20'd0, req_gain[12*index +: 12]};
      PAGE_APPLIED_GAIN: read_value = {applied_lin[16*index +: 16], 4'd0, applied_gain[12*index +: 12]};
      PAGE_ISOLATION: read_value = {valid_count[8*index +: 8], 7'd0, valid[index], 3'd0, isolation[13*index +: 13]};
      default: read_value = '0;
    endcase
  end

  // Narrow settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= '0;
      leak <= 4'd8;
    end else if (write) begin
      if (held_addr == ADDR_MUTE) begin
        mute <= held_wdata[3:0];
      end
      if (held_addr == ADDR_LEAK) begin
        leak <= held_wdata[3:0];
      end
    end
  end

  // Limiter settings
  gated_register #(
    .WIDTH (10),
    .RESET (10'd240)
  ) u_margin (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (held_addr == ADDR_MARGIN)),
    .d       (held_wdata[9:0]),
    .q       (margin)
  );

  gated_register #(
    .WIDTH (12),
    .RESET (12'd0)
  ) u_start_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (held_addr == ADDR_START_GAIN)),
    .d       (held_wdata[11:0]),
    .q       (start_gain)
  );

  gated_register #(
    .WIDTH (8),
    .RESET (8'd16)
  ) u_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (held_addr == ADDR_STEP)),
    .d       (held_wdata[7:0]),
    .q       (step)
  );

  gated_register #(
    .WIDTH (12),
    .RESET (12'd482)
  ) u_out_floor (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (held_addr == ADDR_OUT_FLOOR)),
    .d       (held_wdata[11:0]),
    .q       (out_floor)
  );

  gated_register #(
    .WIDTH (12),
    .RESET (12'd482)
  ) u_res_floor (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (held_addr == ADDR_RES_FLOOR)),
    .d       (held_wdata[11:0]),
    .q       (res_floor)
  );

  gated_register #(
    .WIDTH (8),
    .RESET (8'd64)
  ) u_valid_frames (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (held_addr == ADDR_VALID_FRAMES)),
    .d       (held_wdata[7:0]),
    .q       (valid_frames)
  );

  // Band settings and carrier maps
  for (genvar b = 0; b < 4; b++) begin : g_band
    gated_register #(
      .WIDTH (10),
      .RESET (10'h1AA)
    ) u_band_cfg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write & (held_addr == {PAGE_BAND, 2'(b)})),
      .d       (held_wdata[9:0]),
      .q       (band_cfg[10*b +: 10])
    );

    gated_register #(
      .WIDTH (32),
      .RESET (32'd0)
    ) u_carrier_map (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write & (held_addr == {PAGE_BAND, 2'(b)} + 8'd4)),
      .d       (held_wdata),
      .q       (carrier_map[32*b +: 32])
    );
  end

  // Requested gains
  for (genvar n = 0; n < 16; n++) begin : g_carrier
    gated_register #(
      .WIDTH (12),
      .RESET (12'd0)
    ) u_req_gain (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write & (held_addr == {PAGE_REQ_GAIN, 4'(n)})),
      .d       (held_wdata[11:0]),
      .q       (req_gain[12*n +: 12])
    );
  end

  // Find the changed settings and the events of this write
  always_comb begin
    mute_next = '0;
    clear_next = '0;
    bypass_next = '0;
    changed_next = '0;
    if (write & (held_addr == ADDR_MUTE)) begin
      mute_next = mute & ~held_wdata[3:0];
    end
    if (write & (held_addr == ADDR_WEIGHT_CLEAR)) begin
      clear_next = held_wdata[3:0];
    end
    if (write & (held_addr[7:2] == PAGE_BAND)) begin
      changed_next[4*band + 0] = held_wdata[3:0] != band_cfg[10*band + 0 +: 4];
      changed_next[4*band + 1] = held_wdata[7:4] != band_cfg[10*band + 4 +: 4];
      changed_next[4*band + 2] = held_wdata[8] != band_cfg[10*band + 8];
      changed_next[4*band + 3] = held_wdata[9] != band_cfg[10*band + 9];
      bypass_next[band] = changed_next[4*band + 3];
    end
  end

  // Command and event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_changed <= '0;
      weight_clear <= '0;
      power_up <= 1'b0;
      power_down <= 1'b0;
      smp_clear <= 1'b0;
      band_event <= '0;
      clear_band_d <= 1'b0;
    end else begin
      setting_changed <= changed_next;
      weight_clear <= clear_next;
      power_up <= write & (held_addr == ADDR_BANDD_CTRL) & held_wdata[0] & ~held_wdata[1];
      power_down <= write & (held_addr == ADDR_BANDD_CTRL) & held_wdata[1];
      smp_clear <= write & (held_addr == ADDR_SMP_CLEAR);
      band_event <= mute_next | clear_next | bypass_next | {bandd_reset_release, 3'b000};
      clear_band_d <= bandd_reset_release;
    end
  end

endmodule
