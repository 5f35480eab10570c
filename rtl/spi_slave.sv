// SPI mode 0 register access slave with a toggle request into the core.
module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_spi_n,
  input  logic        test_mode,

  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic [15:0] read_data
);

  localparam logic [4:0] LAST_ADDRESS_BIT = 5'd7;
  localparam logic [4:0] TURNAROUND_BIT = 5'd8;
  localparam logic [4:0] LAST_WRITE_BIT = 5'd23;
  localparam logic [4:0] LAST_READ_BIT = 5'd24;

  logic        frame_rst_n;
  logic [4:0]  bit_count;
  logic [21:0] frame_shift;    // frame bits 1 to 22, the newest in bit 0
  logic        write_frame;    // frame bit 0
  logic        read_request;
  logic        write_request;
  logic        send_enable;
  logic [15:0] send_shift;

  // FRAME RESET
  // In test_mode the frame logic takes the pad reset instead of spi_cs_n, so
  // scan capture does not depend on the select pin.
  assign frame_rst_n = test_mode ? rst_spi_n : ~spi_cs_n;

  // BIT COUNTER AND SHIFTER
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      write_frame <= 1'b0;
      frame_shift <= '0;
    end else begin
      if (bit_count != LAST_READ_BIT + 5'd1)
        bit_count <= bit_count + 5'd1;
      if (bit_count == '0)
        write_frame <= spi_mosi;
      frame_shift <= {frame_shift[20:0], spi_mosi};
    end
  end

  // HELD REQUEST
  // The held fields and the toggle are reset only by rst_spi_n, so the rise of
  // spi_cs_n at the end of a frame never looks like another request.
  assign read_request = bit_count == LAST_ADDRESS_BIT & ~write_frame;
  assign write_request = bit_count == LAST_WRITE_BIT & write_frame;

  always_ff @(posedge spi_sclk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (write_request) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= frame_shift[21:15];
      request_data <= {frame_shift[14:0], spi_mosi};
    end else if (read_request) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= {frame_shift[5:0], spi_mosi};
    end
  end

  // READ DATA OUT
  // MISO is launched on the rising edge one bit ahead of the host's sample,
  // starting with D15 at the turnaround bit. Zeros follow D0.
  assign send_enable = ~write_frame & bit_count >= TURNAROUND_BIT;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      send_shift <= '0;
    else if (send_enable & bit_count == TURNAROUND_BIT)
      send_shift <= read_data;
    else if (send_enable)
      send_shift <= {send_shift[14:0], 1'b0};
  end

  assign spi_miso = send_shift[15];

endmodule
