// Scan shift bench

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;
  localparam time HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [255:0] res_data;
  logic res_valid;
  logic res_done;
  logic ring_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Hold both resets released and every functional input low. With scan_mode high the
  // reset synchronizers are bypassed, so rst_n reaches the flops directly.
  nakara_cir dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .s_axis_tdata (64'd0),
    .s_axis_tvalid(1'b0),
    .sfd_sync     (1'b0),
    .sfd_found    (1'b0),
    .sfd_offset   (10'd0),
    .res_rd       (1'b0),
    .res_addr     (7'd0),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_done     (res_done),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_load    (1'b0),
    .ring_out     (ring_out),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Stop with a verdict that fails every chain
  task automatic give_up(string reason);
    $display("scan_shift: %s", reason);
    $display("scan_shift: 0 passed, %0d failed", CHAINS);
    $finish;
  endtask

  task automatic shift_chains();
    string file_name;
    int file;
    int cycles;
    int seed;
    int passed;
    int failed;

    // Read the chain lengths that the script traced in the netlist
    if (!$value$plusargs("chains=%s", file_name)) begin
      give_up("no +chains file given");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      give_up({"cannot open ", file_name});
      return;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int flip;
      int fields;
      fields = $fscanf(file, "%d %d %d", index, length[chain], flip);
      if (fields != 3 || index != chain || length[chain] < 1) begin
        give_up($sformatf("no length for chain %0d in %s", chain, file_name));
        return;
      end
      inverted[chain] = flip != 0;
      if (2 * length[chain] + 64 > cycles) begin
        cycles = 2 * length[chain] + 64;
      end
    end
    $fclose(file);
    if (cycles > MAX_CYCLES) begin
      give_up($sformatf("a chain is longer than the bench's %0d cycles", MAX_CYCLES));
      return;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Draw one pattern a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // Shift every chain at once, long enough to fill each chain with the pattern and empty
    // it again, and compare each scan_out bit with the bit that entered the chain one length
    // earlier. Both clocks run in phase, because no chain crosses between them.
    $display("scan_shift: shifting %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #HALF_PERIOD;
      clk = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - length[chain]] ^ inverted[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle + 1 - length[chain]] ^ inverted[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        passed++;
        $display("scan_shift: PASS chain %0d, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    shift_chains();
  end

endmodule
