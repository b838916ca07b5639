// Pad ring of the Sirsalis-DEMOD chip around the demodulator core.
module sirsalis_chip #(
  parameter int MAC_LANES = 2             // complex MAC lanes of the equalizer, 1 to 3
) (
  input  wire         smp_clk,
  input  wire         smp_valid,
  input  wire  [11:0] smp_data,
  output wire         bit_clk,
  output wire         bit_valid,
  output wire         bit_lock,
  output wire  [7:0]  bit_data,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         bist_en,
  output wire         bist_done,
  output wire         bist_fail,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  logic        smp_clk_in;
  logic        smp_valid_in;
  logic [11:0] smp_data_in;
  logic        bit_clk_out;
  logic        bit_valid_out;
  logic        bit_lock_out;
  logic [7:0]  bit_data_out;
  logic        core_clk_in;
  logic        rst_n_in;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        bist_en_in;
  logic        bist_done_out;
  logic        bist_fail_out;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [3:0]  scan_chain_in;
  logic [3:0]  scan_chain_out;
  logic        spi_miso_enable;

  // WEST SIGNAL PADS
  sg13g2_IOPadIn u_pad_smp_clk (
    .pad (smp_clk),
    .p2c (smp_clk_in)
  );

  sg13g2_IOPadIn u_pad_smp_valid (
    .pad (smp_valid),
    .p2c (smp_valid_in)
  );

  sg13g2_IOPadIn u_pad_smp_data_0 (
    .pad (smp_data[0]),
    .p2c (smp_data_in[0])
  );

  sg13g2_IOPadIn u_pad_smp_data_1 (
    .pad (smp_data[1]),
    .p2c (smp_data_in[1])
  );

  sg13g2_IOPadIn u_pad_smp_data_2 (
    .pad (smp_data[2]),
    .p2c (smp_data_in[2])
  );

  sg13g2_IOPadIn u_pad_smp_data_3 (
    .pad (smp_data[3]),
    .p2c (smp_data_in[3])
  );

  sg13g2_IOPadIn u_pad_smp_data_4 (
    .pad (smp_data[4]),
    .p2c (smp_data_in[4])
  );

  sg13g2_IOPadIn u_pad_smp_data_5 (
    .pad (smp_data[5]),
    .p2c (smp_data_in[5])
  );

  sg13g2_IOPadIn u_pad_smp_data_6 (
    .pad (smp_data[6]),
    .p2c (smp_data_in[6])
  );

  sg13g2_IOPadIn u_pad_smp_data_7 (
    .pad (smp_data[7]),
    .p2c (smp_data_in[7])
  );

  sg13g2_IOPadIn u_pad_smp_data_8 (
    .pad (smp_data[8]),
    .p2c (smp_data_in[8])
  );

  sg13g2_IOPadIn u_pad_smp_data_9 (
    .pad (smp_data[9]),
    .p2c (smp_data_in[9])
  );

  sg13g2_IOPadIn u_pad_smp_data_10 (
    .pad (smp_data[10]),
    .p2c (smp_data_in[10])
  );

  sg13g2_IOPadIn u_pad_smp_data_11 (
    .pad (smp_data[11]),
    .p2c (smp_data_in[11])
  );

  // WEST SUPPLY PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  // EAST SIGNAL PADS
  sg13g2_IOPadOut16mA u_pad_bit_clk (
    .pad (bit_clk),
    .c2p (bit_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_bit_valid (
    .pad (bit_valid),
    .c2p (bit_valid_out)
  );

  sg13g2_IOPadOut16mA u_pad_bit_lock (
    .pad (bit_lock),
    .c2p (bit_lock_out)
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_0 (
    .pad (bit_data[0]),
    .c2p (bit_data_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_1 (
    .pad (bit_data[1]),
    .c2p (bit_data_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_2 (
    .pad (bit_data[2]),
    .c2p (bit_data_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_3 (
    .pad (bit_data[3]),
    .c2p (bit_data_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_4 (
    .pad (bit_data[4]),
    .c2p (bit_data_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_5 (
    .pad (bit_data[5]),
    .c2p (bit_data_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_6 (
    .pad (bit_data[6]),
    .c2p (bit_data_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_bit_data_7 (
    .pad (bit_data[7]),
    .c2p (bit_data_out[7])
  );

  // EAST SUPPLY PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // NORTH SIGNAL PADS
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_out),
    .c2p_en (spi_miso_enable)
  );

  sg13g2_IOPadIn u_pad_bist_en (
    .pad (bist_en),
    .p2c (bist_en_in)
  );

  sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (bist_done_out)
  );

  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (bist_fail_out)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  // NORTH SUPPLY PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // SOUTH SIGNAL PADS
  // The scan inputs are read only once the chains are stitched, so their pads
  // are kept through synthesis.
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_chain_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_chain_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_chain_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_chain_in[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_chain_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_chain_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_chain_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_chain_out[3])
  );

  // SOUTH SUPPLY PADS
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  // CORE
  demod_core #(
    .MAC_LANES (MAC_LANES)
  ) u_core (
    .smp_clk      (smp_clk_in),
    .smp_valid    (smp_valid_in),
    .smp_data     (smp_data_in),
    .bit_clk      (bit_clk_out),
    .bit_valid    (bit_valid_out),
    .bit_lock     (bit_lock_out),
    .bit_data     (bit_data_out),
    .core_clk     (core_clk_in),
    .rst_n        (rst_n_in),
    .spi_sclk     (spi_sclk_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_out),
    .bist_en      (bist_en_in),
    .bist_done    (bist_done_out),
    .bist_fail    (bist_fail_out),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .scan_in      (scan_chain_in),
    .scan_out     (scan_chain_out),
    .spi_miso_en  (spi_miso_enable)
  );

endmodule
