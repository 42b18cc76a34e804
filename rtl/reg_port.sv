// Register port and crossing

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  output logic        core_req,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic       rst_n;
  logic       core_reset_reg_n;
  logic       ack_sync_rst_n;
  logic       req_in;
  logic [1:0] settle;
  logic       busy;
  logic       served;
  logic       ack_sync;
  logic       accept;
  logic       complete;
  logic       hold_clk;
  logic       rdata_clk;

  reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (rst_n)
  );

  // The core reset in this domain, from the core's reset pin. It clears the acknowledge synchronizer at once, together
  // with core_ack, so that an acknowledge that was crossing when the core reset came completes nothing: the access
  // stays busy, and the synchronizer shows core_ack afresh once the reset has ended here.
  reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (core_reset_n),
    .rst_out_n (core_reset_reg_n)
  );

  assign ack_sync_rst_n = rst_n & core_reset_reg_n;

  // Crossings
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (busy),
    .q     (core_req)
  );

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_sync_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // Accept only once the acknowledge synchronizer has refilled after a reset and shows the core idle
  assign accept = settle[1] & req_in & ~busy & ~served & ~ack_sync;
  assign complete = busy & ack_sync;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_in <= 1'b0;
      settle <= '0;
      busy <= 1'b0;
      served <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_in <= reg_req;
      settle <= {settle[0], 1'b1};
      busy <= accept | (busy & ~ack_sync);
      served <= req_in & (served | complete);
      reg_ack <= req_in & (reg_ack | complete);
    end
  end

  // Held request, stable while the core sees it; no reset by design
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_we <= reg_we;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Read data, taken from the core's held copy when the acknowledge arrives
  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
