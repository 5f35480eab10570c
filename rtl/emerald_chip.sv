// Chip top: pad ring around the Emerald-STDP core.
module emerald_chip (
  input  wire        clk_core,
  input  wire        clk_io,
  input  wire        spi_sclk,
  input  wire        rst_core_n,
  input  wire        rst_io_n,

  input  wire [15:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,

  output wire [15:0] out_data,
  output wire        out_valid,
  input  wire        out_ready,

  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,

  input  wire        test_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  wire        from_pad_clk_core;
  wire        from_pad_clk_io;
  wire        from_pad_spi_sclk;
  wire        from_pad_rst_core_n;
  wire        from_pad_rst_io_n;
  wire [15:0] from_pad_in_data;
  wire        from_pad_in_valid;
  wire        to_pad_in_ready;
  wire [15:0] to_pad_out_data;
  wire        to_pad_out_valid;
  wire        from_pad_out_ready;
  wire        from_pad_spi_cs_n;
  wire        from_pad_spi_mosi;
  wire        to_pad_spi_miso;
  wire        to_pad_irq;
  wire        from_pad_test_clk;
  wire        from_pad_test_mode;
  wire        from_pad_scan_en;
  wire [3:0]  from_pad_scan_in;
  wire [3:0]  to_pad_scan_out;

  // CORE
  emerald_core u_core (
    .clk_core_pad   (from_pad_clk_core),
    .clk_io_pad     (from_pad_clk_io),
    .spi_sclk_pad   (from_pad_spi_sclk),
    .test_clk       (from_pad_test_clk),
    .test_mode      (from_pad_test_mode),
    .scan_en        (from_pad_scan_en),
    .scan_in        (from_pad_scan_in),
    .rst_core_pad_n (from_pad_rst_core_n),
    .rst_io_pad_n   (from_pad_rst_io_n),
    .in_data        (from_pad_in_data),
    .in_valid       (from_pad_in_valid),
    .in_ready       (to_pad_in_ready),
    .out_data       (to_pad_out_data),
    .out_valid      (to_pad_out_valid),
    .out_ready      (from_pad_out_ready),
    .spi_cs_n       (from_pad_spi_cs_n),
    .spi_mosi       (from_pad_spi_mosi),
    .spi_miso       (to_pad_spi_miso),
    .irq            (to_pad_irq),
    .scan_out       (to_pad_scan_out)
  );

  // Pad supply pins are left open here and joined to the ring nets by the
  // floorplan's global connections.

  // WEST SIDE
  sg13g2_IOPadIn      u_pad_w_in_data_0 (.pad(in_data[0]), .p2c(from_pad_in_data[0]));
  sg13g2_IOPadIn      u_pad_w_in_data_1 (.pad(in_data[1]), .p2c(from_pad_in_data[1]));
  sg13g2_IOPadIn      u_pad_w_in_data_2 (.pad(in_data[2]), .p2c(from_pad_in_data[2]));
  sg13g2_IOPadIn      u_pad_w_in_data_3 (.pad(in_data[3]), .p2c(from_pad_in_data[3]));
  sg13g2_IOPadIn      u_pad_w_in_data_4 (.pad(in_data[4]), .p2c(from_pad_in_data[4]));
  sg13g2_IOPadIn      u_pad_w_in_data_5 (.pad(in_data[5]), .p2c(from_pad_in_data[5]));
  sg13g2_IOPadIn      u_pad_w_in_data_6 (.pad(in_data[6]), .p2c(from_pad_in_data[6]));
  sg13g2_IOPadIn      u_pad_w_in_data_7 (.pad(in_data[7]), .p2c(from_pad_in_data[7]));
  sg13g2_IOPadIn      u_pad_w_in_data_8 (.pad(in_data[8]), .p2c(from_pad_in_data[8]));
  sg13g2_IOPadIn      u_pad_w_in_data_9 (.pad(in_data[9]), .p2c(from_pad_in_data[9]));
  sg13g2_IOPadIn      u_pad_w_in_data_10 (.pad(in_data[10]), .p2c(from_pad_in_data[10]));
  sg13g2_IOPadIn      u_pad_w_in_data_11 (.pad(in_data[11]), .p2c(from_pad_in_data[11]));
  sg13g2_IOPadIn      u_pad_w_in_data_12 (.pad(in_data[12]), .p2c(from_pad_in_data[12]));
  sg13g2_IOPadIn      u_pad_w_in_data_13 (.pad(in_data[13]), .p2c(from_pad_in_data[13]));
  sg13g2_IOPadIn      u_pad_w_in_data_14 (.pad(in_data[14]), .p2c(from_pad_in_data[14]));
  sg13g2_IOPadIn      u_pad_w_in_data_15 (.pad(in_data[15]), .p2c(from_pad_in_data[15]));
  sg13g2_IOPadIn      u_pad_w_in_valid (.pad(in_valid), .p2c(from_pad_in_valid));
  sg13g2_IOPadOut16mA u_pad_w_in_ready (.pad(in_ready), .c2p(to_pad_in_ready));
  (* keep *) sg13g2_IOPadVdd     u_pad_w_vdd_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_w_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_w_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_w_iovss_0 ();

  // EAST SIDE
  sg13g2_IOPadOut16mA u_pad_e_out_data_0 (.pad(out_data[0]), .c2p(to_pad_out_data[0]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_1 (.pad(out_data[1]), .c2p(to_pad_out_data[1]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_2 (.pad(out_data[2]), .c2p(to_pad_out_data[2]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_3 (.pad(out_data[3]), .c2p(to_pad_out_data[3]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_4 (.pad(out_data[4]), .c2p(to_pad_out_data[4]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_5 (.pad(out_data[5]), .c2p(to_pad_out_data[5]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_6 (.pad(out_data[6]), .c2p(to_pad_out_data[6]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_7 (.pad(out_data[7]), .c2p(to_pad_out_data[7]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_8 (.pad(out_data[8]), .c2p(to_pad_out_data[8]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_9 (.pad(out_data[9]), .c2p(to_pad_out_data[9]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_10 (.pad(out_data[10]), .c2p(to_pad_out_data[10]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_11 (.pad(out_data[11]), .c2p(to_pad_out_data[11]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_12 (.pad(out_data[12]), .c2p(to_pad_out_data[12]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_13 (.pad(out_data[13]), .c2p(to_pad_out_data[13]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_14 (.pad(out_data[14]), .c2p(to_pad_out_data[14]));
  sg13g2_IOPadOut16mA u_pad_e_out_data_15 (.pad(out_data[15]), .c2p(to_pad_out_data[15]));
  sg13g2_IOPadOut16mA u_pad_e_out_valid (.pad(out_valid), .c2p(to_pad_out_valid));
  sg13g2_IOPadIn      u_pad_e_out_ready (.pad(out_ready), .p2c(from_pad_out_ready));
  (* keep *) sg13g2_IOPadVdd     u_pad_e_vdd_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_e_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_e_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_e_iovss_0 ();

  // NORTH SIDE
  sg13g2_IOPadIn      u_pad_n_clk_core (.pad(clk_core), .p2c(from_pad_clk_core));
  sg13g2_IOPadIn      u_pad_n_clk_io (.pad(clk_io), .p2c(from_pad_clk_io));
  sg13g2_IOPadIn      u_pad_n_spi_sclk (.pad(spi_sclk), .p2c(from_pad_spi_sclk));
  sg13g2_IOPadIn      u_pad_n_spi_cs_n (.pad(spi_cs_n), .p2c(from_pad_spi_cs_n));
  sg13g2_IOPadIn      u_pad_n_spi_mosi (.pad(spi_mosi), .p2c(from_pad_spi_mosi));
  sg13g2_IOPadIn      u_pad_n_rst_core_n (.pad(rst_core_n), .p2c(from_pad_rst_core_n));
  sg13g2_IOPadIn      u_pad_n_rst_io_n (.pad(rst_io_n), .p2c(from_pad_rst_io_n));
  sg13g2_IOPadOut16mA u_pad_n_spi_miso (.pad(spi_miso), .c2p(to_pad_spi_miso));
  sg13g2_IOPadOut16mA u_pad_n_irq (.pad(irq), .c2p(to_pad_irq));
  (* keep *) sg13g2_IOPadVdd     u_pad_n_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_n_vdd_1 ();
  (* keep *) sg13g2_IOPadVss     u_pad_n_vss_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_n_vss_1 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_n_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_n_iovss_0 ();

  // SOUTH SIDE
  sg13g2_IOPadIn      u_pad_s_test_clk (.pad(test_clk), .p2c(from_pad_test_clk));
  sg13g2_IOPadIn      u_pad_s_test_mode (.pad(test_mode), .p2c(from_pad_test_mode));
  sg13g2_IOPadIn      u_pad_s_scan_en (.pad(scan_en), .p2c(from_pad_scan_en));
  sg13g2_IOPadIn      u_pad_s_scan_in_0 (.pad(scan_in[0]), .p2c(from_pad_scan_in[0]));
  sg13g2_IOPadIn      u_pad_s_scan_in_1 (.pad(scan_in[1]), .p2c(from_pad_scan_in[1]));
  sg13g2_IOPadIn      u_pad_s_scan_in_2 (.pad(scan_in[2]), .p2c(from_pad_scan_in[2]));
  sg13g2_IOPadIn      u_pad_s_scan_in_3 (.pad(scan_in[3]), .p2c(from_pad_scan_in[3]));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_0 (.pad(scan_out[0]), .c2p(to_pad_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_1 (.pad(scan_out[1]), .c2p(to_pad_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_2 (.pad(scan_out[2]), .c2p(to_pad_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_3 (.pad(scan_out[3]), .c2p(to_pad_scan_out[3]));
  (* keep *) sg13g2_IOPadVdd     u_pad_s_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_s_vdd_1 ();
  (* keep *) sg13g2_IOPadVss     u_pad_s_vss_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_s_vss_1 ();

endmodule
