// Nakara-CIR top level

module nakara_cir
  import cir_pkg::*;
#(
  // lag rows, 2 to 6
  parameter int LAG_ROWS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,

  input  logic         sfd_sync,
  input  logic         sfd_found,
  input  logic [9:0]   sfd_offset,

  input  logic         res_rd,
  input  logic [6:0]   res_addr,
  output logic [255:0] res_data,
  output logic         res_valid,
  output logic         res_done,

  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_load,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched by scan insertion, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic rst_sync_n;
  logic ring_rst_sync_n;

  logic [CONFIG_BITS-1:0] hold;
  logic [CONFIG_BITS-1:0] active;
  logic config_request;
  logic config_acknowledge;
  logic config_need;
  logic config_valid;
  logic ring_load_refused;
  logic load_refused;

  logic frame_start;
  logic [9:0] frame_offset;
  logic [9:0] frame_symbols;
  logic [3:0] frame_kp_shift;
  logic [3:0] frame_ki_shift;
  logic [2:0] frame_result_shift;
  logic found_recorded;
  logic sweep_start;
  logic sweep_done;
  logic dropped_frame;

  logic accum_end;
  logic drain_done;
  logic [9:0] symbols_folded;
  logic [23:0] loop_frequency;
  logic fold_rd_en;
  logic [6:0] fold_rd_addr;
  logic fold_wr_en;
  logic [6:0] fold_wr_addr;
  logic [7:0][31:0] fold_wr_data;

  logic correlator_rd_en;
  logic [7:0] correlator_rd_addr;
  logic correlator_wr_en;
  logic [7:0] correlator_wr_addr;
  logic [7:0][31:0] correlator_wr_data;
  logic correlator_wr_last;
  logic capture;
  logic [7:0][31:0] capture_word;

  logic result_rd_en;
  logic [7:0] result_rd_addr;

  logic peak_final;
  logic [9:0] peak_lag;
  logic [16:0] peak_magnitude;
  logic [15:0] peak_i;
  logic [15:0] peak_q;
  logic [255:0] status_word;

  logic port_a_en;
  logic [7:0] port_a_addr;
  logic port_b_en;
  logic [7:0] port_b_addr;
  logic [7:0][31:0] port_b_data;
  logic read_pending;
  logic port_a_fold;
  logic read_pending_fold;
  logic fold_data;
  logic [7:0][31:0] fold_read_data;
  logic [7:0][31:0] lane_read_data;
  logic [2:0] rotation_access;
  logic [7:0][2:0] lane_source;
  logic [7:0][31:0] bank_read_data;
  logic [7:0][31:0] read_data;
  logic [7:0][31:0] read_lanes;
  logic [2:0] port_a_requests;
  logic [1:0] port_b_requests;

  assign scan_out = '0;

  // reset synchronizers
  cir_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  cir_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // configuration
  cir_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .test_enable  (scan_en),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_out     (ring_out),
    .hold         (hold),
    .request      (config_request),
    .acknowledge  (config_acknowledge),
    .need         (config_need),
    .load_refused (ring_load_refused)
  );

  cir_config u_config (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_enable  (scan_en),
    .request      (config_request),
    .hold         (hold),
    .acknowledge  (config_acknowledge),
    .need         (config_need),
    .active       (active),
    .config_valid (config_valid)
  );

  cir_sync #(.WIDTH(1)) u_refused_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (ring_load_refused),
    .q     (load_refused)
  );

  // frame control
  cir_control u_control (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .test_enable         (scan_en),
    .sfd_sync            (sfd_sync),
    .sfd_found           (sfd_found),
    .sfd_offset          (sfd_offset),
    .config_valid        (config_valid),
    .config_length       (active[LENGTH_LSB +: LENGTH_BITS]),
    .config_kp_shift     (active[KP_LSB +: 4]),
    .config_ki_shift     (active[KI_LSB +: 4]),
    .config_result_shift (active[SHIFT_LSB +: 3]),
    .accum_end           (accum_end),
    .drain_done          (drain_done),
    .sweep_done          (sweep_done),
    .frame_start         (frame_start),
    .frame_offset        (frame_offset),
    .frame_symbols       (frame_symbols),
    .frame_kp_shift      (frame_kp_shift),
    .frame_ki_shift      (frame_ki_shift),
    .frame_result_shift  (frame_result_shift),
    .found_recorded      (found_recorded),
    .sweep_start         (sweep_start),
    .res_done            (res_done),
    .dropped_frame       (dropped_frame)
  );

  // fold path
  cir_fold_path u_fold_path (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .frame_start    (frame_start),
    .frame_offset   (frame_offset),
    .frame_symbols  (frame_symbols),
    .frame_kp_shift (frame_kp_shift),
    .frame_ki_shift (frame_ki_shift),
    .found_recorded (found_recorded),
    .accum_end      (accum_end),
    .drain_done     (drain_done),
    .symbols_folded (symbols_folded),
    .loop_frequency (loop_frequency),
    .rd_en          (fold_rd_en),
    .rd_addr        (fold_rd_addr),
    .rd_data        (fold_read_data),
    .wr_en          (fold_wr_en),
    .wr_addr        (fold_wr_addr),
    .wr_data        (fold_wr_data)
  );

  // port A address register, one requester at a time
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      port_a_en <= 1'b0;
      read_pending <= 1'b0;
      port_a_fold <= 1'b0;
      read_pending_fold <= 1'b0;
      fold_data <= 1'b0;
    end else begin
      port_a_en <= fold_rd_en || correlator_rd_en || result_rd_en;
      read_pending <= port_a_en;
      port_a_fold <= fold_rd_en;
      read_pending_fold <= port_a_fold;
      if (read_pending) begin
        fold_data <= read_pending_fold;
      end
    end
  end

  // Give each reader the read-data registers only while they hold its own word. The fold
  // banks' adders would otherwise follow every swept word, and the unpermute every folded
  // word, with results that nothing uses.
  assign fold_read_data = read_data & {256{fold_data}};
  assign lane_read_data = read_data & {256{!fold_data}};

  always_ff @(posedge clk) begin
    port_a_addr <= ({8{fold_rd_en}} & {1'b0, fold_rd_addr})
                 | ({8{correlator_rd_en}} & correlator_rd_addr)
                 | ({8{result_rd_en}} & result_rd_addr);
  end

  // port B select, straight from the requesters' registers
  assign port_b_en = fold_wr_en || correlator_wr_en;
  assign port_b_addr = ({8{fold_wr_en}} & {1'b0, fold_wr_addr})
                     | ({8{correlator_wr_en}} & correlator_wr_addr);
  assign port_b_data = ({256{fold_wr_en}} & fold_wr_data)
                     | ({256{correlator_wr_en}} & correlator_wr_data);

  // Register the source bank of every lane (lane i of word w sits in bank
  // (i + w) mod 8), so that the 256 unpermute muxes do not hang on one
  // rotation register. The sources hold different values, so synthesis keeps
  // at least their top bits apart.
  always_ff @(posedge clk) begin
    rotation_access <= port_a_addr[2:0];
    for (int lane = 0; lane < 8; lane++) begin
      lane_source[lane] <= 3'(lane) + rotation_access;
    end
  end

  // banks and read-data registers
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic read_clk;
    logic [31:0] read_word;

    cir_sram_bank u_bank (
      .clk        (clk),
      .read_en    (port_a_en),
      .read_addr  (port_a_addr),
      .read_data  (bank_read_data[bank]),
      .write_en   (port_b_en),
      .write_addr (port_b_addr),
      .write_data (port_b_data[bank])
    );

    cir_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= bank_read_data[bank];
    end

    assign read_data[bank] = read_word;
  end

  cir_unpermute u_unpermute (
    .bank_data   (lane_read_data),
    .lane_source (lane_source),
    .lane_data   (read_lanes)
  );

  // correlator and peak
  cir_correlator #(.LAG_ROWS(LAG_ROWS)) u_correlator (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_enable  (scan_en),
    .frame_start  (frame_start),
    .config_code  (active[CODE_LSB +: CODE_BITS]),
    .result_shift (frame_result_shift),
    .sweep_start  (sweep_start),
    .sweep_done   (sweep_done),
    .rd_en        (correlator_rd_en),
    .rd_addr      (correlator_rd_addr),
    .rd_lanes     (read_lanes),
    .wr_en        (correlator_wr_en),
    .wr_addr      (correlator_wr_addr),
    .wr_data      (correlator_wr_data),
    .wr_last      (correlator_wr_last),
    .peak_final   (peak_final),
    .peak_word    (peak_lag[9:3]),
    .capture      (capture),
    .capture_word (capture_word)
  );

  cir_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (scan_en),
    .clear          (frame_start),
    .word_valid     (correlator_wr_en),
    .word_last      (correlator_wr_last),
    .word_index     (correlator_wr_addr[6:0]),
    .word_banks     (correlator_wr_data),
    .capture        (capture),
    .capture_word   (capture_word),
    .peak_final     (peak_final),
    .peak_lag       (peak_lag),
    .peak_magnitude (peak_magnitude),
    .peak_i         (peak_i),
    .peak_q         (peak_q)
  );

  // Mask the peak and the fold path's figures in the start cycle, so that the
  // status word shows them cleared from the edge of the accepted start on. The
  // peak is cleared on frame_start to keep the strobe pin off its registers.
  always_comb begin
    status_word = '0;
    status_word[9:0] = frame_start ? 10'd0 : peak_lag;
    status_word[48:32] = frame_start ? 17'd0 : peak_magnitude;
    status_word[79:64] = frame_start ? 16'd0 : peak_i;
    status_word[95:80] = frame_start ? 16'd0 : peak_q;
    status_word[105:96] = frame_start ? 10'd0 : symbols_folded;
    status_word[151:128] = frame_start ? 24'd0 : loop_frequency;
    status_word[160] = config_valid;
    status_word[161] = dropped_frame;
    status_word[162] = load_refused;
    status_word[163] = res_done;
  end

  // result port
  cir_result_port u_result_port (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_enable   (scan_en),
    .res_rd        (res_rd),
    .res_addr      (res_addr),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .results_ready (res_done),
    .status_word   (status_word),
    .rd_en         (result_rd_en),
    .rd_addr       (result_rd_addr),
    .rd_lanes      (read_lanes)
  );

  // Check the SRAM port rules here, because the testbench cannot see them.
  // Case equality keeps the checks quiet on unknown values before the first reset.
  assign port_a_requests = {fold_rd_en === 1'b1, correlator_rd_en === 1'b1, result_rd_en === 1'b1};
  assign port_b_requests = {fold_wr_en === 1'b1, correlator_wr_en === 1'b1};

  always_ff @(posedge clk) begin
    assert ((port_a_requests & (port_a_requests - 3'd1)) == 3'd0)
      else $error("port A has more than one requester");
    assert (port_b_requests != 2'b11)
      else $error("port B has more than one requester");
    assert (!((port_a_en === 1'b1) && (port_b_en === 1'b1) && (port_a_addr === port_b_addr)))
      else $error("port A and port B access address %0d in the same cycle", port_a_addr);
  end

endmodule
