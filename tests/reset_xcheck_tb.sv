// Reset X check

`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         sfd_sync;
  logic         sfd_found;
  logic [9:0]   sfd_offset;
  logic         res_rd;
  logic [6:0]   res_addr;
  logic [255:0] res_data;
  logic         res_valid;
  logic         res_done;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_load;
  logic         ring_out;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  nakara_cir dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .sfd_sync      (sfd_sync),
    .sfd_found     (sfd_found),
    .sfd_offset    (sfd_offset),
    .res_rd        (res_rd),
    .res_addr      (res_addr),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_done      (res_done),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_load     (ring_load),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int unknown_cycles;
  int checked_cycles;

  initial begin
    clk = 1'b0;
    forever begin
      #3.506 clk = 1'b1;
      #3.505 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #20 ring_clk = ~ring_clk;
    end
  end

  // Count bit by bit, because Icarus 13 reports some concatenations wider than 64 bits as unknown.
  function automatic int unknown_bits(logic [255:0] word);
    int count;

    count = 0;
    for (int index = 0; index < 256; index++) begin
      if ($isunknown(word[index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Report every control output bit that is X or Z
  task automatic check_outputs(string when);
    checked_cycles++;
    if ($isunknown(res_valid) || $isunknown(res_done) || $isunknown(ring_out) || unknown_bits(res_data) > 0) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("reset_xcheck: %s at %0.3f ns: res_valid %b res_done %b ring_out %b res_data %0d unknown bits",
                 when, $realtime, res_valid, res_done, ring_out, unknown_bits(res_data));
      end
    end
  endtask

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;

    // hold every input at a known value with both resets asserted
    rst_n = 1'b0;
`ifndef RING_RESET_UNDRIVEN
    ring_rst_n = 1'b0;
`endif
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    sfd_sync = 1'b0;
    sfd_found = 1'b0;
    sfd_offset = '0;
    res_rd = 1'b0;
    res_addr = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_load = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $display("reset_xcheck: both resets asserted, inputs at 0");
    repeat (3) @(posedge ring_clk);
    repeat (4) @(negedge clk);
    check_outputs("in reset");

    // release the ring reset, then rst_n
    @(negedge ring_clk);
`ifndef RING_RESET_UNDRIVEN
    ring_rst_n = 1'b1;
`endif
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xcheck: resets released at %0.3f ns", $realtime);

    // idle with status reads and ring shifts of known bits
    repeat (400) begin
      @(negedge clk);
      check_outputs("after reset");
      res_rd = ~res_rd;
      res_addr = res_rd ? 7'd127 : 7'd5;
    end
    res_rd = 1'b0;
    @(negedge ring_clk);
    ring_shift = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_shift = 1'b0;
    repeat (40) begin
      @(negedge clk);
      check_outputs("after ring shifts");
    end

    $display("reset_xcheck: %0d cycles checked, %0d with an unknown control output", checked_cycles,
             unknown_cycles);
    if (unknown_cycles == 0) begin
      $display("reset_xcheck: 1 passed, 0 failed");
    end else begin
      $display("reset_xcheck: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
