// Pins of crossbill_upc at their idle levels, and the part itself as dut

  logic        line_clk_i = 1'b0;
  logic        line_valid_i = 1'b0;
  logic [31:0] line_data_i = '0;
  wire         cell_clk_o;
  wire         cell_soc_o;
  wire  [31:0] cell_data_o;
  logic        core_clk_i = 1'b0;
  logic        rst_n_i = 1'b1;
  logic        spi_sclk_i = 1'b0;
  logic        spi_cs_n_i = 1'b1;
  logic        spi_mosi_i = 1'b0;
  wire         spi_miso_o;
  logic        tck_i = 1'b0;
  logic        tms_i = 1'b1;
  logic        tdi_i = 1'b0;
  logic        trst_n_i = 1'b1;
  logic        scan_en_i = 1'b0;
  wire         tdo_o;

  crossbill_upc dut (
    .line_clk_i   (line_clk_i),
    .line_valid_i (line_valid_i),
    .line_data_i  (line_data_i),
    .cell_clk_o   (cell_clk_o),
    .cell_soc_o   (cell_soc_o),
    .cell_data_o  (cell_data_o),
    .core_clk_i   (core_clk_i),
    .rst_n_i      (rst_n_i),
    .spi_sclk_i   (spi_sclk_i),
    .spi_cs_n_i   (spi_cs_n_i),
    .spi_mosi_i   (spi_mosi_i),
    .spi_miso_o   (spi_miso_o),
    .tck_i        (tck_i),
    .tms_i        (tms_i),
    .tdi_i        (tdi_i),
    .trst_n_i     (trst_n_i),
    .scan_en_i    (scan_en_i),
    .tdo_o        (tdo_o)
  );
