// Demodulator core with its clocking, resets, slot pipeline and memories.
module demod_core #(
  parameter int MAC_LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,

  output logic        bit_clk,
  output logic        bit_valid,
  output logic        bit_lock,
  output logic [7:0]  bit_data,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  // CLOCKS
  logic         smp_clk_inverted;
  logic         smp_clk_mux;
  logic         smp_clk_n_mux;
  logic         spi_clk_inverted;
  logic         spi_clk_mux;
  logic         spi_clk_n_mux;
  logic         scan_enable;

  // RESETS
  logic         core_rst_n;
  logic         dp_rst_n;
  logic         smp_rst_n;
  logic         dp_reset_source_n;
  logic         spi_rst_n;
  logic         spi_arm_rst_n;
  logic         spi_cs_sync;
  logic         spi_armed;

  // REGISTERS
  logic         ctrl_run;
  logic         ctrl_dp_reset;
  logic         adapt_en;
  logic         carrier_en;
  logic         acq_en;
  logic         phase_wr;
  logic [1:0]   phase_wdata;
  logic [3:0]   mu_exp;
  logic [3:0]   loop_kp;
  logic [4:0]   loop_ki;
  logic [15:0]  latency;
  logic [15:0]  lock_thresh;
  logic [15:0]  lock_window;
  logic         tap_frac_clr;
  logic [4:0]   tap_frac_idx;
  logic [159:0] bist_signature;

  // HOST ACCESS
  logic         host_write;
  logic         host_commit;
  logic         host_fetch;
  logic [6:0]   host_addr;
  logic         host_ahead;
  logic [15:0]  host_wdata;
  logic         host_rvalid;
  logic [15:0]  host_rdata;

  // WINDOW
  logic [9:0]   win_sel;
  logic         win_req;
  logic         win_we;
  logic [8:0]   win_addr;
  logic [63:0]  win_wdata;

  // SAMPLE INPUT
  logic [15:0]  cycle_count;
  logic         wr_en;
  logic [23:0]  wr_data;
  logic         pair_valid;
  logic [23:0]  pair_data;
  logic [15:0]  pair_stamp;
  logic         pair_pop;
  logic         fifo_overflow;

  // SLOT CONTROL
  logic         symbol_started;
  logic [15:0]  symbol_count;
  logic         slot_start;
  logic [6:0]   slot_cycle;
  logic [15:0]  slot_symbol;
  logic         slot_index;
  logic         slot_restart;
  logic         slot_split;
  logic         slot_hold;
  logic [23:0]  sym_x0;
  logic [23:0]  sym_x1;
  logic [15:0]  sym_stamp;
  logic         index_phase_q;
  logic         sample_phase_q;
  logic         flip_index;
  logic         flip_sample;

  // EQUALIZER
  logic         y_valid;
  logic [15:0]  y_symbol;
  logic [31:0]  y0;
  logic [31:0]  y1;
  logic         err_valid;
  logic [15:0]  err_symbol;
  logic [31:0]  err0;
  logic [31:0]  err1;

  // DEROTATOR AND CARRIER
  logic [23:0]  freq;
  logic [15:0]  nco_freq;
  logic         z_valid;
  logic [15:0]  z_symbol;
  logic [31:0]  z0;
  logic [31:0]  z1;
  logic [7:0]   phi0;
  logic [7:0]   phi1;
  logic         perr_valid;
  logic [15:0]  perr;

  // TRELLIS
  logic         bm_valid;
  logic [15:0]  bm_symbol;
  logic         bm_index;
  logic [2:0]   bm_row;
  logic [143:0] bm_metric;
  logic [7:0]   bm_quadrant;
  logic         dec_valid;
  logic [15:0]  dec_symbol;
  logic [63:0]  dec_word;
  logic         dec_index;
  logic [4:0]   best_state;
  logic [19:0]  best_metric;
  logic         track_parity;
  logic         tent_valid;
  logic [15:0]  tent_symbol;
  logic [1:0]   tent_a0;
  logic [1:0]   tent_a1;
  logic [1:0]   tent_a2;
  logic [4:0]   tent_theta;
  logic         tent_index;
  logic         sym_valid;
  logic [15:0]  sym_number;
  logic [1:0]   sym_value;

  // OUTPUT
  logic         late_byte;
  logic         lock;

  // MEMORY PORTS
  logic         tap0_a_req;
  logic [7:0]   tap0_a_addr;
  logic [31:0]  tap0_a_rdata;
  logic         tap0_b_req;
  logic [7:0]   tap0_b_addr;
  logic [31:0]  tap0_b_wdata;
  logic         tap1_a_req;
  logic [7:0]   tap1_a_addr;
  logic [31:0]  tap1_a_rdata;
  logic         tap1_b_req;
  logic [7:0]   tap1_b_addr;
  logic [31:0]  tap1_b_wdata;
  logic         dly0_req;
  logic         dly0_we;
  logic [7:0]   dly0_addr;
  logic [47:0]  dly0_wdata;
  logic [47:0]  dly0_rdata;
  logic         dly1_req;
  logic         dly1_we;
  logic [7:0]   dly1_addr;
  logic [47:0]  dly1_wdata;
  logic [47:0]  dly1_rdata;
  logic         surv0_req;
  logic         surv0_we;
  logic [8:0]   surv0_addr;
  logic [63:0]  surv0_wdata;
  logic [63:0]  surv0_rdata;
  logic         surv1_req;
  logic         surv1_we;
  logic [8:0]   surv1_addr;
  logic [63:0]  surv1_wdata;
  logic [63:0]  surv1_rdata;
  logic         bm_ref0_req;
  logic         bm_ref1_req;
  logic [8:0]   bm_ref_addr;
  logic         remod_ref0_req;
  logic         remod_ref1_req;
  logic [8:0]   remod_ref_addr;
  logic         ref0_req;
  logic         ref1_req;
  logic [8:0]   ref_addr;
  logic [31:0]  ref0_rdata;
  logic [31:0]  ref1_rdata;
  logic         rot_table_req;
  logic [7:0]   rot_table_addr;
  logic         remod_table_req;
  logic [7:0]   remod_table_addr;
  logic         table_req;
  logic [7:0]   table_addr;
  logic [15:0]  cos_rdata;
  logic [15:0]  sin_rdata;

  // BIST PORTS
  logic         bist_mem_en;
  logic [9:0]   bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;

  // CLOCK MUXES
  // The falling-edge capture and MISO flops take an inverted clock ahead of
  // the mux, so that in scan every flop shifts on the rising edge of core_clk.
  assign smp_clk_inverted = ~smp_clk;
  assign spi_clk_inverted = ~spi_sclk;

  clock_mux u_smp_clk_mux (
    .clk_func  (smp_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk_mux)
  );

  clock_mux u_smp_clk_n_mux (
    .clk_func  (smp_clk_inverted),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk_n_mux)
  );

  clock_mux u_spi_clk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_mux)
  );

  clock_mux u_spi_clk_n_mux (
    .clk_func  (spi_clk_inverted),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_n_mux)
  );

  assign scan_enable = scan_en & test_mode;

  // Scan chains are stitched after placement.
  assign scan_out = 4'b0000;

  // RESET SYNCHRONIZERS
  assign dp_reset_source_n = rst_n & ~(ctrl_dp_reset & ~test_mode);

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_dp_reset (
    .clk       (core_clk),
    .rst_n     (dp_reset_source_n),
    .test_mode (test_mode),
    .rst_out_n (dp_rst_n)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk_mux),
    .rst_n     (dp_reset_source_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // SPI RESET
  // spi_armed is cleared only while rst_n and spi_cs_n are both low, and is
  // set once spi_cs_n is seen high, also during a reset. A frame under way
  // when rst_n rises is then ignored to its end, while one that starts right
  // after the reset is served.
  assign spi_arm_rst_n = rst_n | (spi_cs_n & ~test_mode);

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_spi_cs_sync (
    .clk   (core_clk),
    .rst_n (spi_arm_rst_n),
    .d     (spi_cs_n),
    .q     (spi_cs_sync)
  );

  always_ff @(posedge core_clk or negedge spi_arm_rst_n) begin
    if (!spi_arm_rst_n) begin
      spi_armed <= 1'b0;
    end else if (spi_cs_sync) begin
      spi_armed <= 1'b1;
    end
  end

  assign spi_rst_n = rst_n & (~spi_cs_n | test_mode) & (spi_armed | test_mode);
  assign spi_miso_en = ~spi_cs_n;

  // CORE CYCLE COUNTER
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // SYMBOL COUNT
  // slot_symbol numbers the symbol in slot E, so the count of symbols
  // started is one more once the first has started.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_started <= 1'b0;
    end else if (slot_start) begin
      symbol_started <= 1'b1;
    end
  end

  assign symbol_count = slot_symbol + {15'd0, symbol_started};

  // HOST PORT
  spi_slave u_spi_slave (
    .spi_clk     (spi_clk_mux),
    .spi_clk_n   (spi_clk_n_mux),
    .spi_rst_n   (spi_rst_n),
    .link_rst_n  (rst_n),
    .mosi        (spi_mosi),
    .miso        (spi_miso),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .host_write  (host_write),
    .host_commit (host_commit),
    .host_fetch  (host_fetch),
    .host_addr   (host_addr),
    .host_ahead  (host_ahead),
    .host_wdata  (host_wdata),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata)
  );

  reg_file #(
    .MAC_LANES (MAC_LANES)
  ) u_reg_file (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .host_write     (host_write),
    .host_commit    (host_commit),
    .host_fetch     (host_fetch),
    .host_addr      (host_addr),
    .host_ahead     (host_ahead),
    .host_wdata     (host_wdata),
    .host_rvalid    (host_rvalid),
    .host_rdata     (host_rdata),
    .ctrl_run       (ctrl_run),
    .ctrl_dp_reset  (ctrl_dp_reset),
    .adapt_en       (adapt_en),
    .carrier_en     (carrier_en),
    .acq_en         (acq_en),
    .phase_wr       (phase_wr),
    .phase_wdata    (phase_wdata),
    .index_phase    (index_phase_q),
    .sample_phase   (sample_phase_q),
    .mu_exp         (mu_exp),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .latency        (latency),
    .lock_thresh    (lock_thresh),
    .lock_window    (lock_window),
    .fifo_overflow  (fifo_overflow),
    .late_byte      (late_byte),
    .lock           (lock),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature),
    .nco_freq       (nco_freq),
    .symbols        (symbol_count),
    .win_sel        (win_sel),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .tap0_rdata     (tap0_a_rdata),
    .tap1_rdata     (tap1_a_rdata),
    .dly0_rdata     (dly0_rdata),
    .dly1_rdata     (dly1_rdata),
    .surv0_rdata    (surv0_rdata),
    .surv1_rdata    (surv1_rdata),
    .ref0_rdata     (ref0_rdata),
    .ref1_rdata     (ref1_rdata),
    .cos_rdata      (cos_rdata),
    .sin_rdata      (sin_rdata),
    .tap_frac_clr   (tap_frac_clr),
    .tap_frac_idx   (tap_frac_idx)
  );

  // MEMORY SELF-TEST
  mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_sig      (bist_signature),
    .ram_bist_en   (bist_mem_en),
    .ram_bist_men  (bist_men),
    .ram_bist_wen  (bist_wen),
    .ram_bist_ren  (bist_ren),
    .ram_bist_addr (bist_addr),
    .ram_bist_din  (bist_din),
    .rdata_tap0    (tap0_a_rdata),
    .rdata_tap1    (tap1_a_rdata),
    .rdata_dly0    (dly0_rdata),
    .rdata_dly1    (dly1_rdata),
    .rdata_surv0   (surv0_rdata),
    .rdata_surv1   (surv1_rdata),
    .rdata_ref0    (ref0_rdata),
    .rdata_ref1    (ref1_rdata),
    .rdata_cos     (cos_rdata),
    .rdata_sin     (sin_rdata)
  );

  // SAMPLE INPUT
  smp_capture u_smp_capture (
    .smp_clk_n (smp_clk_n_mux),
    .smp_rst_n (smp_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .wr_en     (wr_en),
    .wr_data   (wr_data)
  );

  smp_fifo u_smp_fifo (
    .smp_clk     (smp_clk_mux),
    .smp_rst_n   (smp_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .cycle_count (cycle_count),
    .run         (ctrl_run),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_stamp  (pair_stamp),
    .pair_pop    (pair_pop),
    .overflow    (fifo_overflow)
  );

  // SLOT PIPELINE
  sequencer #(
    .MAC_LANES (MAC_LANES)
  ) u_sequencer (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .phase_rst_n    (core_rst_n),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_stamp     (pair_stamp),
    .pair_pop       (pair_pop),
    .run            (ctrl_run),
    .phase_wr       (phase_wr),
    .phase_wdata    (phase_wdata),
    .flip_index     (flip_index),
    .flip_sample    (flip_sample),
    .flip_symbol    (dec_symbol[2:0]),
    .index_phase_q  (index_phase_q),
    .sample_phase_q (sample_phase_q),
    .slot_start     (slot_start),
    .slot_cycle     (slot_cycle),
    .slot_symbol    (slot_symbol),
    .slot_index     (slot_index),
    .slot_restart   (slot_restart),
    .slot_split     (slot_split),
    .slot_hold      (slot_hold),
    .sym_x0         (sym_x0),
    .sym_x1         (sym_x1),
    .sym_stamp      (sym_stamp)
  );

  eq_lms #(
    .MAC_LANES (MAC_LANES)
  ) u_eq_lms (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .slot_start   (slot_start),
    .slot_cycle   (slot_cycle),
    .slot_symbol  (slot_symbol),
    .slot_restart (slot_restart),
    .slot_split   (slot_split),
    .slot_hold    (slot_hold),
    .sym_x0       (sym_x0),
    .sym_x1       (sym_x1),
    .adapt_en     (adapt_en),
    .mu_exp       (mu_exp),
    .err_valid    (err_valid),
    .err_symbol   (err_symbol),
    .err0         (err0),
    .err1         (err1),
    .y_valid      (y_valid),
    .y_symbol     (y_symbol),
    .y0           (y0),
    .y1           (y1),
    .tap_frac_clr (tap_frac_clr),
    .tap_frac_idx (tap_frac_idx),
    .tap0_a_req   (tap0_a_req),
    .tap0_a_addr  (tap0_a_addr),
    .tap0_a_rdata (tap0_a_rdata),
    .tap0_b_req   (tap0_b_req),
    .tap0_b_addr  (tap0_b_addr),
    .tap0_b_wdata (tap0_b_wdata),
    .tap1_a_req   (tap1_a_req),
    .tap1_a_addr  (tap1_a_addr),
    .tap1_a_rdata (tap1_a_rdata),
    .tap1_b_req   (tap1_b_req),
    .tap1_b_addr  (tap1_b_addr),
    .tap1_b_wdata (tap1_b_wdata),
    .dly0_req     (dly0_req),
    .dly0_we      (dly0_we),
    .dly0_addr    (dly0_addr),
    .dly0_wdata   (dly0_wdata),
    .dly0_rdata   (dly0_rdata),
    .dly1_req     (dly1_req),
    .dly1_we      (dly1_we),
    .dly1_addr    (dly1_addr),
    .dly1_wdata   (dly1_wdata),
    .dly1_rdata   (dly1_rdata)
  );

  derotator u_derotator (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .slot_start  (slot_start),
    .slot_symbol (slot_symbol),
    .y_valid     (y_valid),
    .y_symbol    (y_symbol),
    .y0          (y0),
    .y1          (y1),
    .freq        (freq),
    .carrier_en  (carrier_en),
    .table_req   (rot_table_req),
    .table_addr  (rot_table_addr),
    .cos_rdata   (cos_rdata),
    .sin_rdata   (sin_rdata),
    .z_valid     (z_valid),
    .z_symbol    (z_symbol),
    .z0          (z0),
    .z1          (z1),
    .phi0        (phi0),
    .phi1        (phi1)
  );

  bm_unit #(
    .MAC_LANES (MAC_LANES)
  ) u_bm_unit (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_enable (scan_enable),
    .slot_start  (slot_start),
    .slot_cycle  (slot_cycle),
    .z_valid     (z_valid),
    .z_symbol    (z_symbol),
    .z0          (z0),
    .z1          (z1),
    .slot_index  (slot_index),
    .ref0_req    (bm_ref0_req),
    .ref1_req    (bm_ref1_req),
    .ref_addr    (bm_ref_addr),
    .ref0_rdata  (ref0_rdata),
    .ref1_rdata  (ref1_rdata),
    .bm_valid    (bm_valid),
    .bm_symbol   (bm_symbol),
    .bm_row      (bm_row),
    .bm_index    (bm_index),
    .bm_metric   (bm_metric),
    .bm_quadrant (bm_quadrant)
  );

  acs_array u_acs_array (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .scan_enable  (scan_enable),
    .bm_valid     (bm_valid),
    .bm_row       (bm_row),
    .bm_symbol    (bm_symbol),
    .bm_index     (bm_index),
    .bm_metric    (bm_metric),
    .bm_quadrant  (bm_quadrant),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_word     (dec_word),
    .dec_index    (dec_index),
    .best_state   (best_state),
    .best_metric  (best_metric),
    .track_parity (track_parity)
  );

  tentative u_tentative (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_enable (scan_enable),
    .dec_valid   (dec_valid),
    .dec_symbol  (dec_symbol),
    .dec_word    (dec_word),
    .dec_index   (dec_index),
    .best_state  (best_state),
    .tent_valid  (tent_valid),
    .tent_symbol (tent_symbol),
    .tent_a0     (tent_a0),
    .tent_a1     (tent_a1),
    .tent_a2     (tent_a2),
    .tent_theta  (tent_theta),
    .tent_index  (tent_index)
  );

  traceback u_traceback (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .dec_valid   (dec_valid),
    .dec_symbol  (dec_symbol),
    .dec_word    (dec_word),
    .dec_index   (dec_index),
    .best_state  (best_state),
    .surv0_req   (surv0_req),
    .surv0_we    (surv0_we),
    .surv0_addr  (surv0_addr),
    .surv0_wdata (surv0_wdata),
    .surv0_rdata (surv0_rdata),
    .surv1_req   (surv1_req),
    .surv1_we    (surv1_we),
    .surv1_addr  (surv1_addr),
    .surv1_wdata (surv1_wdata),
    .surv1_rdata (surv1_rdata),
    .sym_valid   (sym_valid),
    .sym_number  (sym_number),
    .sym_value   (sym_value)
  );

  remod u_remod (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .slot_start  (slot_start),
    .slot_symbol (slot_symbol),
    .tent_valid  (tent_valid),
    .tent_symbol (tent_symbol),
    .tent_a0     (tent_a0),
    .tent_a1     (tent_a1),
    .tent_a2     (tent_a2),
    .tent_theta  (tent_theta),
    .tent_index  (tent_index),
    .y_valid     (y_valid),
    .y_symbol    (y_symbol),
    .y0          (y0),
    .y1          (y1),
    .z_valid     (z_valid),
    .z_symbol    (z_symbol),
    .phi0        (phi0),
    .phi1        (phi1),
    .ref0_req    (remod_ref0_req),
    .ref1_req    (remod_ref1_req),
    .ref_addr    (remod_ref_addr),
    .ref0_rdata  (ref0_rdata),
    .ref1_rdata  (ref1_rdata),
    .table_req   (remod_table_req),
    .table_addr  (remod_table_addr),
    .cos_rdata   (cos_rdata),
    .sin_rdata   (sin_rdata),
    .err_valid   (err_valid),
    .err_symbol  (err_symbol),
    .err0        (err0),
    .err1        (err1),
    .perr_valid  (perr_valid),
    .perr        (perr)
  );

  carrier_loop u_carrier_loop (
    .clk        (core_clk),
    .rst_n      (dp_rst_n),
    .perr_valid (perr_valid),
    .perr       (perr),
    .kp         (loop_kp),
    .ki         (loop_ki),
    .carrier_en (carrier_en),
    .freq       (freq),
    .nco_freq   (nco_freq)
  );

  out_stage u_out_stage (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .dp_rst_n         (dp_rst_n),
    .dp_reset_request (ctrl_dp_reset),
    .scan_enable      (scan_enable),
    .cycle_count      (cycle_count),
    .sym_valid        (sym_valid),
    .sym_number       (sym_number),
    .sym_value        (sym_value),
    .stamp_valid      (slot_start),
    .stamp_symbol     (slot_symbol),
    .stamp            (sym_stamp),
    .latency          (latency),
    .dec_valid        (dec_valid),
    .best_metric      (best_metric),
    .lock_thresh      (lock_thresh),
    .lock_window      (lock_window),
    .acq_en           (acq_en),
    .bit_clk          (bit_clk),
    .bit_valid        (bit_valid),
    .bit_data         (bit_data),
    .bit_lock         (bit_lock),
    .late_byte        (late_byte),
    .flip_index       (flip_index),
    .flip_sample      (flip_sample),
    .lock             (lock)
  );

  // SHARED TABLE PORTS
  // Each user owns fixed cycles of the slot, so the requests are simply ORed.
  assign ref0_req   = bm_ref0_req | remod_ref0_req;
  assign ref1_req   = bm_ref1_req | remod_ref1_req;
  assign ref_addr   = ({9{bm_ref0_req | bm_ref1_req}} & bm_ref_addr)
                      | ({9{remod_ref0_req | remod_ref1_req}} & remod_ref_addr);
  assign table_req  = rot_table_req | remod_table_req;
  assign table_addr = ({8{rot_table_req}} & rot_table_addr) | ({8{remod_table_req}} & remod_table_addr);

  // MEMORIES
  ram_tap0 u_ram_tap0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .a_req     (tap0_a_req),
    .a_addr    (tap0_a_addr),
    .a_rdata   (tap0_a_rdata),
    .b_req     (tap0_b_req),
    .b_addr    (tap0_b_addr),
    .b_wdata   (tap0_b_wdata),
    .win_sel   (win_sel[0]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr[7:0]),
    .win_wdata (win_wdata[31:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  ram_tap1 u_ram_tap1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .a_req     (tap1_a_req),
    .a_addr    (tap1_a_addr),
    .a_rdata   (tap1_a_rdata),
    .b_req     (tap1_b_req),
    .b_addr    (tap1_b_addr),
    .b_wdata   (tap1_b_wdata),
    .win_sel   (win_sel[1]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr[7:0]),
    .win_wdata (win_wdata[31:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  ram_dly0 u_ram_dly0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (dly0_req),
    .we        (dly0_we),
    .addr      (dly0_addr),
    .wdata     (dly0_wdata),
    .rdata     (dly0_rdata),
    .win_sel   (win_sel[2]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr[7:0]),
    .win_wdata (win_wdata[47:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[47:0])
  );

  ram_dly1 u_ram_dly1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (dly1_req),
    .we        (dly1_we),
    .addr      (dly1_addr),
    .wdata     (dly1_wdata),
    .rdata     (dly1_rdata),
    .win_sel   (win_sel[3]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr[7:0]),
    .win_wdata (win_wdata[47:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[47:0])
  );

  ram_surv0 u_ram_surv0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (surv0_req),
    .we        (surv0_we),
    .addr      (surv0_addr),
    .wdata     (surv0_wdata),
    .rdata     (surv0_rdata),
    .win_sel   (win_sel[4]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr),
    .win_wdata (win_wdata),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  ram_surv1 u_ram_surv1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (surv1_req),
    .we        (surv1_we),
    .addr      (surv1_addr),
    .wdata     (surv1_wdata),
    .rdata     (surv1_rdata),
    .win_sel   (win_sel[5]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr),
    .win_wdata (win_wdata),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  ram_ref0 u_ram_ref0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (ref0_req),
    .we        (1'b0),
    .addr      (ref_addr),
    .wdata     (32'd0),
    .rdata     (ref0_rdata),
    .win_sel   (win_sel[6]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr),
    .win_wdata (win_wdata[31:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  ram_ref1 u_ram_ref1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (ref1_req),
    .we        (1'b0),
    .addr      (ref_addr),
    .wdata     (32'd0),
    .rdata     (ref1_rdata),
    .win_sel   (win_sel[7]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr),
    .win_wdata (win_wdata[31:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  ram_cos u_ram_cos (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (table_req),
    .we        (1'b0),
    .addr      (table_addr),
    .wdata     (16'd0),
    .rdata     (cos_rdata),
    .win_sel   (win_sel[8]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr[7:0]),
    .win_wdata (win_wdata[15:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[15:0])
  );

  ram_sin u_ram_sin (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req       (table_req),
    .we        (1'b0),
    .addr      (table_addr),
    .wdata     (16'd0),
    .rdata     (sin_rdata),
    .win_sel   (win_sel[9]),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_addr  (win_addr[7:0]),
    .win_wdata (win_wdata[15:0]),
    .bist_en   (bist_mem_en),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[15:0])
  );

endmodule
