// crossbill-upc core: delineator, cell buffer, entry pipeline, output stage,
// host interface, BIST and test access, with the reset and test-mode wiring.
module upc_core #(
  parameter int HASH_WAYS = 4
) (
  input  logic        line_clk,
  input  logic        line_valid,
  input  logic [31:0] line_data,
  output logic        cell_clk,
  output logic        cell_soc,
  output logic [31:0] cell_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  input  logic        scan_en,
  output logic        tdo,
  output logic        tdo_en
);

  localparam int BIST_MACROS = 7 + HASH_WAYS;

  // test mode and resets
  logic test_mode;
  logic scan_enable;
  logic core_rst_n;
  logic memory_rst_n;
  logic line_rst_n;
  logic line_reset_req;
  logic datapath_reset_req;
  logic line_hold;
  logic bist_hold;
  logic datapath_hold;

  assign scan_enable = test_mode & scan_en;

  upc_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // The hash way, contract, TAT and counter controls take a reset that
  // asserts at a core clock edge, because an asynchronous clear inside a
  // cycle can corrupt a write the macro is taking.
  upc_reset_sync_edge u_memory_reset (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (memory_rst_n)
  );

  upc_reset_sync u_line_reset (
    .clk       (line_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (line_rst_n)
  );

  upc_sync u_line_hold_sync (
    .clk      (line_clk),
    .rst_n    (line_rst_n),
    .async_in (line_reset_req),
    .sync_out (line_hold)
  );

  assign datapath_hold = datapath_reset_req | bist_hold;

  // delineator to cell buffer
  logic        cell_valid;
  logic [31:0] cell_word;
  logic        cell_first;
  logic        cell_last;
  logic [1:0]  line_state;
  logic        ev_hec_corrected;
  logic        ev_hec_discard;
  logic        ev_delineation_loss;

  upc_delineator u_delineator (
    .clk                 (line_clk),
    .rst_n               (line_rst_n),
    .hold                (line_hold),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .cell_valid          (cell_valid),
    .cell_word           (cell_word),
    .cell_first          (cell_first),
    .cell_last           (cell_last),
    .state               (line_state),
    .ev_hec_corrected    (ev_hec_corrected),
    .ev_hec_discard      (ev_hec_discard),
    .ev_delineation_loss (ev_delineation_loss)
  );

  // cell buffer
  logic        ev_fifo_drop;
  logic        ev_cell_in;
  logic        out_valid;
  logic [31:0] out_word;
  logic        out_first;
  logic        out_last;
  logic        out_ready;
  logic        line_ready;
  logic        cell_waiting;
  logic        cell_held;
  logic        defer_release;
  logic        commit_soon;
  logic        hdr_read;
  logic [31:0] hdr_data;
  logic        verdict_valid;
  logic        verdict_pass;
  logic [31:0] verdict_header;
  logic        ev_cell_out;
  logic        fifo_ready;
  logic        core_flushed;

  // BIST broadcast
  logic                   bist_en;
  logic                   bist_write;
  logic                   bist_read;
  logic [9:0]             bist_addr;
  logic                   bist_data;
  logic                   bist_clear;
  logic [BIST_MACROS-1:0] bist_fail;
  logic                   bist_busy;
  logic                   bist_done;
  logic [BIST_MACROS:0]   bist_status;
  logic                   bist_request;

  upc_cell_buffer u_cell_buffer (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .line_hold      (line_hold),
    .cell_valid     (cell_valid),
    .cell_word      (cell_word),
    .cell_first     (cell_first),
    .cell_last      (cell_last),
    .ev_fifo_drop   (ev_fifo_drop),
    .ev_cell_in     (ev_cell_in),
    .out_valid      (out_valid),
    .out_word       (out_word),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .line_ready     (line_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .datapath_hold  (datapath_hold),
    .cell_waiting   (cell_waiting),
    .cell_held      (cell_held),
    .defer_release  (defer_release),
    .commit_soon    (commit_soon),
    .hdr_read       (hdr_read),
    .hdr_data       (hdr_data),
    .verdict_valid  (verdict_valid),
    .verdict_pass   (verdict_pass),
    .verdict_header (verdict_header),
    .ev_cell_out    (ev_cell_out),
    .fifo_ready     (fifo_ready),
    .core_flushed   (core_flushed),
    .bist_en        (bist_en),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[upc_pkg::BIST_OUTPUT_FIFO:upc_pkg::BIST_INPUT_FIFO])
  );

  // entry pipeline
  logic        host_req;
  logic [1:0]  host_kind;
  logic [15:0] host_addr;
  logic [63:0] host_wdata;
  logic        host_ack;
  logic        host_done;
  logic [63:0] host_rdata;
  logic        datapath_ready;
  logic        init_busy;
  logic [31:0] time_count;
  logic        ev_lookup_miss;
  logic        ev_multi_hit;
  logic        ev_ecc_corrected;
  logic        ev_ecc_uncorrectable;

  upc_pipeline #(
    .HASH_WAYS (HASH_WAYS)
  ) u_pipeline (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .memory_rst_n         (memory_rst_n),
    .hold                 (datapath_hold),
    .cell_waiting         (cell_waiting),
    .cell_held            (cell_held),
    .defer_release        (defer_release),
    .commit_soon          (commit_soon),
    .hdr_read             (hdr_read),
    .hdr_data             (hdr_data),
    .verdict_valid        (verdict_valid),
    .verdict_pass         (verdict_pass),
    .verdict_header       (verdict_header),
    .host_req             (host_req),
    .host_kind            (host_kind),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_ack             (host_ack),
    .host_done            (host_done),
    .host_rdata           (host_rdata),
    .datapath_ready       (datapath_ready),
    .init_busy            (init_busy),
    .time_count           (time_count),
    .ev_lookup_miss       (ev_lookup_miss),
    .ev_multi_hit         (ev_multi_hit),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
    .bist_en              (bist_en),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_fail_policer    (bist_fail[upc_pkg::BIST_NONCONFORMING_COUNTER:upc_pkg::BIST_CONTRACT]),
    .bist_fail_ways       (bist_fail[BIST_MACROS-1:upc_pkg::BIST_WAY0])
  );

  // output stage and forwarded clock
  logic        cell_soc_func;
  logic [31:0] cell_data_func;

  upc_output_stage u_output_stage (
    .clk       (line_clk),
    .rst_n     (line_rst_n),
    .hold      (line_hold),
    .out_valid (out_valid),
    .out_word  (out_word),
    .out_first (out_first),
    .out_last  (out_last),
    .out_ready (out_ready),
    .cell_data (cell_data_func),
    .cell_soc  (cell_soc_func)
  );

  // host interface
  logic spi_miso_func;

  upc_host #(
    .HASH_WAYS (HASH_WAYS)
  ) u_host (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso_func),
    .line_reset_req       (line_reset_req),
    .datapath_reset_req   (datapath_reset_req),
    .host_req             (host_req),
    .host_kind            (host_kind),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_ack             (host_ack),
    .host_done            (host_done),
    .host_rdata           (host_rdata),
    .line_clk             (line_clk),
    .line_rst_n           (line_rst_n),
    .line_state           (line_state),
    .line_ready           (line_ready),
    .ev_fifo_drop         (ev_fifo_drop),
    .ev_cell_in           (ev_cell_in),
    .ev_hec_corrected     (ev_hec_corrected),
    .ev_hec_discard       (ev_hec_discard),
    .ev_delineation_loss  (ev_delineation_loss),
    .ev_lookup_miss       (ev_lookup_miss),
    .ev_multi_hit         (ev_multi_hit),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
    .ev_cell_out          (ev_cell_out),
    .datapath_ready       (datapath_ready),
    .fifo_ready           (fifo_ready),
    .init_busy            (init_busy),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_status[BIST_MACROS:1]),
    .time_count           (time_count)
  );

  // memory BIST
  upc_bist u_bist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_enable),
    .bist_request (bist_request),
    .core_flushed (core_flushed),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_status  (bist_status)
  );

  // scan outputs on the low cell data bits
  logic [31:0] cell_data_scan;

  generate
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
      upc_scan_out u_scan_out (
        .test_mode  (test_mode),
        .functional (cell_data_func[bit_index]),
        .to_pad     (cell_data_scan[bit_index])
      );
    end
  endgenerate

  assign cell_data_scan[31:8] = cell_data_func[31:8];

  // test access port and boundary register
  logic [39:0] pad_in;
  logic [34:0] core_out;
  logic [34:0] pad_out;

  assign pad_in = {scan_en, spi_mosi, spi_cs_n, spi_sclk, rst_n, core_clk, line_data, line_valid, line_clk};
  assign core_out = {cell_data_scan, cell_soc_func, line_clk, spi_miso_func};

  upc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_status  (bist_status),
    .pad_in       (pad_in),
    .core_out     (core_out),
    .pad_out      (pad_out)
  );

  assign spi_miso = pad_out[0];
  assign cell_clk = pad_out[1];
  assign cell_soc = pad_out[2];
  assign cell_data = pad_out[34:3];

endmodule
