// Host interface: the SPI slave, the registers and the requests for table,
// contract, state and counter entries. Registers answer within the frame. An
// entry access is sent to the pipeline only while DATAPATH_READY is high and
// no other entry of the host is open, otherwise it is refused locally.
module upc_host
  import upc_pkg::*;
#(
  parameter int HASH_WAYS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        line_reset_req,
  output logic        datapath_reset_req,
  output logic        host_req,
  output logic [1:0]  host_kind,
  output logic [15:0] host_addr,
  output logic [63:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_done,
  input  logic [63:0] host_rdata,
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic [1:0]  line_state,
  input  logic        line_ready,
  input  logic        ev_fifo_drop,
  input  logic        ev_cell_in,
  input  logic        ev_hec_corrected,
  input  logic        ev_hec_discard,
  input  logic        ev_delineation_loss,
  input  logic        ev_lookup_miss,
  input  logic        ev_multi_hit,
  input  logic        ev_ecc_corrected,
  input  logic        ev_ecc_uncorrectable,
  input  logic        ev_cell_out,
  input  logic        datapath_ready,
  input  logic        fifo_ready,
  input  logic        init_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  input  logic [31:0] time_count
);

  // SPI frames
  logic        frame_active;
  logic [15:0] frame_address;
  logic [63:0] frame_data;
  logic        frame_raw;
  logic        read_start;
  logic        write_start;
  logic        read_load;
  logic [63:0] read_data;

  upc_spi_slave u_spi_slave (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .frame_active  (frame_active),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .frame_raw     (frame_raw),
    .read_start    (read_start),
    .write_start   (write_start),
    .read_load     (read_load),
    .read_data     (read_data)
  );

  // address decode
  logic [3:0] region;
  logic       register_access;
  logic       way_built;
  logic       entry_access;

  assign region = frame_address[15:12];
  assign register_access = (frame_address[15:8] == 8'h00);
  assign way_built = ({1'b0, frame_address[11:9]} < 4'(HASH_WAYS));

  // unbuilt ways, like any unlisted address, are no entry and never refused
  always_comb begin
    case (region)
      REGION_TABLES: entry_access = way_built;
      REGION_CONTRACT, REGION_STATE, REGION_COUNTERS: entry_access = (frame_address[11:10] == 2'b00);
      default: entry_access = 1'b0;
    endcase
  end

  // entry requests
  logic ready;
  logic entry_start;
  logic entry_accept;
  logic entry_wait;
  logic entry_read_live;
  logic entry_read_done;
  logic refused;

  assign ready = datapath_ready && fifo_ready && !bist_busy;
  assign entry_start = (read_start || write_start) && entry_access;
  assign entry_accept = entry_start && ready && !host_req && !entry_wait;

  // A request not yet taken is withdrawn only when the pipeline itself stops
  // taking entries, since it may already have taken the request in that cycle.
  // An entry cut off by a datapath reset never reports done, so the wait for
  // it ends there.
  assign refused = (entry_start && !entry_accept)
                || (host_req && !host_ack && !datapath_ready)
                || (entry_wait && !host_done && !datapath_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_req <= 1'b0;
      entry_wait <= 1'b0;
    end else begin
      if (entry_accept) begin
        host_req <= 1'b1;
      end else if (host_ack || !datapath_ready) begin
        host_req <= 1'b0;
      end

      if (host_req && host_ack) begin
        entry_wait <= 1'b1;
      end else if (host_done || !datapath_ready) begin
        entry_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_kind <= HOST_READ;
      host_addr <= '0;
    end else if (entry_accept) begin
      host_kind <= read_start ? HOST_READ : (frame_raw ? HOST_RAW_WRITE : HOST_WRITE);
      host_addr <= frame_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (entry_accept) begin
      host_wdata <= frame_data;
    end
  end

  // read data goes back only to the frame that asked for it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_read_live <= 1'b0;
    end else if (!frame_active) begin
      entry_read_live <= 1'b0;
    end else if (entry_accept && read_start) begin
      entry_read_live <= 1'b1;
    end
  end

  assign entry_read_done = entry_wait && host_done && entry_read_live;

  // registers
  logic [31:0] register_data;

  upc_host_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .write_enable         (write_start && register_access),
    .address              (frame_address[7:0]),
    .write_data           (frame_data[7:0]),
    .read_data            (register_data),
    .refused              (refused),
    .line_reset_req       (line_reset_req),
    .datapath_reset_req   (datapath_reset_req),
    .line_clk             (line_clk),
    .line_rst_n           (line_rst_n),
    .line_state           (line_state),
    .line_ready           (line_ready),
    .fifo_ready           (fifo_ready),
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
    .datapath_ready       (ready),
    .init_busy            (init_busy),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .time_count           (time_count)
  );

  // a read frame starts with the register value, or zero for anything else
  assign read_load = read_start || entry_read_done;
  assign read_data = read_start ? {32'd0, register_access ? register_data : 32'd0} : host_rdata;

endmodule
