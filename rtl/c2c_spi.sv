// SPI slave with a request and acknowledge handshake into the core clock.
module c2c_spi (
  input  logic        spi_sclk,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [15:0] rd_data
);

  logic        frame_rst_n;
  logic [4:0]  bit_count;
  logic [15:0] shift_in;
  logic [15:0] shift_out;
  logic        ack_sync;
  logic        header_edge;
  logic        last_edge;
  logic        data_edge;

  // FRAME STATE
  // Raising spi_cs_n clears only the counter and the shifters. The request
  // and the held fields stay on spi_rst_n so that a finished write survives it.
  assign frame_rst_n = spi_rst_n & ~spi_cs_n;

  always_ff @(posedge spi_sclk or negedge frame_rst_n)
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else begin
      bit_count <= bit_count + 5'd1;
      shift_in  <= {shift_in[14:0], spi_mosi};
    end

  assign header_edge = (bit_count == 5'd7);
  assign data_edge   = (bit_count == 5'd15);
  assign last_edge   = (bit_count == 5'd31);

  // REQUEST
  always_ff @(posedge spi_sclk or negedge spi_rst_n)
    if (!spi_rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
    end else if (header_edge) begin
      req_write <= shift_in[6];
      req_addr  <= {shift_in[5:0], spi_mosi};
    end

  always_ff @(posedge spi_sclk or negedge spi_rst_n)
    if (!spi_rst_n)
      req_wdata <= '0;
    else if (last_edge && req_write)
      req_wdata <= {shift_in[14:0], spi_mosi};

  // A read asks after the address byte, a write after its last bit.
  always_ff @(posedge spi_sclk or negedge spi_rst_n)
    if (!spi_rst_n)
      req_toggle <= 1'b0;
    else if ((header_edge && !shift_in[6]) || (last_edge && req_write))
      req_toggle <= ~req_toggle;

  // ACKNOWLEDGE
  // Synchronized on the turnaround edges. The read data are held by the core
  // from its acknowledge onwards, so they are taken only once the copy matches.
  c2c_sync u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // READ DATA
  always_ff @(posedge spi_sclk or negedge frame_rst_n)
    if (!frame_rst_n)
      shift_out <= '0;
    else if (data_edge)
      shift_out <= (!req_write && (ack_sync == req_toggle)) ? rd_data : 16'h0000;
    else
      shift_out <= {shift_out[14:0], 1'b0};

  assign spi_miso = shift_out[15];

endmodule
