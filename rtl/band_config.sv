// Band settings

module band_config #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        frame_start,
  output logic [2:0]  step,
  output logic        adapt,
  output logic        bypass,
  output logic [3:0]  delay,
  output logic        weight_clear
);

  localparam logic [3:0] DELAY_MAX = 4'(16 - TAPS);
  localparam logic [3:0] DELAY_RESET = (DELAY_MAX < 4'd10) ? DELAY_MAX : 4'd10;

  logic [2:0] step_pending;
  logic       adapt_pending;
  logic       bypass_pending;
  logic       clear_pending;
  logic [2:0] step_received;
  logic [3:0] delay_received;

  // Clamp mu to at least 8 and d to 1 .. 16 - TAPS
  assign step_received = cfg_data[3] ? cfg_data[2:0] : 3'd0;

  always_comb begin
    delay_received = cfg_data[3:0];
    if (cfg_data[3:0] == 4'd0) begin
      delay_received = 4'd1;
    end else if (cfg_data[3:0] > DELAY_MAX) begin
      delay_received = DELAY_MAX;
    end
  end

  // Hold received settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= 3'd2;
      delay <= DELAY_RESET;
      adapt_pending <= 1'b1;
      bypass_pending <= 1'b0;
    end else if (cfg_valid) begin
      case (cfg_addr)
        4'd0: step_pending <= step_received;
        4'd1: delay <= delay_received;
        4'd2: adapt_pending <= cfg_data[0];
        4'd3: bypass_pending <= cfg_data[0];
        default: ;
      endcase
    end
  end

  // Hold a clear received in the frame start cycle for the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (cfg_valid && cfg_addr == 4'd4) begin
      clear_pending <= 1'b1;
    end else if (frame_start) begin
      clear_pending <= 1'b0;
    end
  end

  assign weight_clear = frame_start & clear_pending;

  // Apply settings at the frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd2;
      adapt <= 1'b1;
      bypass <= 1'b0;
    end else if (frame_start) begin
      step <= step_pending;
      adapt <= adapt_pending;
      bypass <= bypass_pending;
    end
  end

endmodule
