// Active configuration

module cir_config
  import cir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   request,
  input  logic [CONFIG_BITS-1:0] hold,
  output logic                   acknowledge,
  output logic                   need,

  output logic [CONFIG_BITS-1:0] active,
  output logic                   config_valid
);

  localparam logic [CONFIG_BITS-1:0] RESET_VALUE = CONFIG_BITS'(MIN_SYMBOLS) << LENGTH_LSB;

  logic request_sync;
  logic copy;
  logic copy_late;
  logic active_clk;

  // synchronize the request
  cir_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign copy = request_sync && !acknowledge;

  // handshake and refetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      need <= 1'b1;
      config_valid <= 1'b0;
      copy_late <= 1'b0;
    end else begin
      copy_late <= copy;
      if (copy) begin
        acknowledge <= 1'b1;
        need <= 1'b0;
        config_valid <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Copy the hold register one cycle after the handshake, because the frame
  // copy is taken one edge after the start. A start accepted at the edge that
  // raises acknowledge then still takes the old configuration. The hold
  // register does not change before the ring side has seen acknowledge.
  cir_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy_late),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  // The hold register is stable while the request is high, so it is sampled
  // here without a synchronizer. Its path is bounded by a max-delay constraint.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= RESET_VALUE;
    end else begin
      active <= hold;
    end
  end

endmodule
