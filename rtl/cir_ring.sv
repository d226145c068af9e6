// Register ring

module cir_ring
  import cir_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   test_enable,

  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_load,
  output logic                   ring_out,

  output logic [CONFIG_BITS-1:0] hold,
  output logic                   request,
  input  logic                   acknowledge,
  input  logic                   need,
  output logic                   load_refused
);

  logic [CONFIG_BITS-1:0] chain;
  logic chain_clk;
  logic hold_clk;
  logic acknowledge_sync;
  logic need_sync;
  logic hold_valid;
  logic pending;
  logic load_accept;
  logic refetch;

  // shift chain
  cir_clock_gate u_chain_gate (
    .clk         (ring_clk),
    .enable      (ring_shift),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain <= '0;
    end else begin
      chain <= {ring_in, chain[CONFIG_BITS-1:1]};
    end
  end

  assign ring_out = chain[0];

  // Keep the acknowledge synchronizer out of reset, so that after a ring reset
  // alone the ring side still sees a transfer that the clk side has not closed.
  cir_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  cir_sync #(.WIDTH(1)) u_need_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (need),
    .q     (need_sync)
  );

  assign pending = request || acknowledge_sync;
  assign load_accept = ring_load && !pending;
  assign refetch = need_sync && hold_valid && !pending;

  // hold register, no reset
  cir_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (load_accept),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= chain;
  end

  // request and flags
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hold_valid <= 1'b0;
      request <= 1'b0;
      load_refused <= 1'b0;
    end else begin
      if (load_accept) begin
        hold_valid <= 1'b1;
      end

      if (load_accept || refetch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      if (load_accept) begin
        load_refused <= 1'b0;
      end else if (ring_load) begin
        load_refused <= 1'b1;
      end
    end
  end

endmodule
