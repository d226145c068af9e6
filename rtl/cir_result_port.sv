// Result port

module cir_result_port
  import cir_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              res_rd,
  input  logic [6:0]        res_addr,
  output logic [255:0]      res_data,
  output logic              res_valid,

  input  logic              results_ready,
  input  logic [255:0]      status_word,

  output logic              rd_en,
  output logic [7:0]        rd_addr,
  input  logic [7:0][31:0]  rd_lanes
);

  logic address_clk;
  logic read_taken;
  logic read_ready;
  logic [6:0] read_addr;
  logic [3:1] memory_stage;
  logic [3:1] status_stage;
  logic load_output;
  logic output_clk;

  // address register, edge 1
  cir_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (res_rd),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_addr <= res_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_taken <= res_rd;
      read_ready <= results_ready;
    end
  end

  // Request port A only for a result word while results are ready. Every
  // other read runs down the same stages and completes as status or zeros.
  assign rd_en = read_taken && read_ready && (read_addr != STATUS_ADDR);
  assign rd_addr = {1'b1, read_addr};

  // stages 2 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_stage <= '0;
      status_stage <= '0;
    end else begin
      memory_stage <= {memory_stage[2:1], rd_en};
      status_stage <= {status_stage[2:1], read_taken && (read_addr == STATUS_ADDR)};
    end
  end

  // Clock the output register, edge 5, also once after a valid word, so that
  // it returns to zeros.
  assign load_output = memory_stage[3] || status_stage[3] || res_valid;

  cir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (memory_stage[3]) begin
      res_data <= rd_lanes;
    end else if (status_stage[3]) begin
      res_data <= status_word;
    end else begin
      res_data <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= memory_stage[3] || status_stage[3];
    end
  end

endmodule
