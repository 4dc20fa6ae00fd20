// Entry pipeline of the core. Every access of a cell, the host, the sweep or
// the initialization pass to the tables, contract, TATs and counters is an
// entry with fixed stage offsets. The arbiter marks entry cycle 0, a valid
// flag per stage follows each entry, and the entry's kind and host request
// are captured at the end of cycle 0 and hold through cycle 8, since the next
// entry starts at least 8 cycles later.
module upc_pipeline #(
  parameter int HASH_WAYS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 memory_rst_n,
  input  logic                 hold,
  input  logic                 cell_waiting,
  input  logic                 cell_held,
  output logic                 defer_release,
  input  logic                 commit_soon,
  output logic                 hdr_read,
  input  logic [31:0]          hdr_data,
  output logic                 verdict_valid,
  output logic                 verdict_pass,
  output logic [31:0]          verdict_header,
  input  logic                 host_req,
  input  logic [1:0]           host_kind,
  input  logic [15:0]          host_addr,
  input  logic [63:0]          host_wdata,
  output logic                 host_ack,
  output logic                 host_done,
  output logic [63:0]          host_rdata,
  output logic                 datapath_ready,
  output logic                 init_busy,
  output logic [31:0]          time_count,
  output logic                 ev_lookup_miss,
  output logic                 ev_multi_hit,
  output logic                 ev_ecc_corrected,
  output logic                 ev_ecc_uncorrectable,
  input  logic                 bist_en,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic [4:0]           bist_fail_policer,
  output logic [HASH_WAYS-1:0] bist_fail_ways
);

  logic        start_sweep;
  logic        start_init;
  logic [9:0]  maintenance_index;
  logic        entry_start;
  logic [14:1] stage;

  logic        host_read;
  logic        host_write;
  logic [3:0]  host_region;
  logic        table_listed;
  logic        connection_listed;
  logic [63:0] encoded_word;

  logic        entry_cell;
  logic        entry_sweep;
  logic        entry_init;
  logic        entry_host;
  logic        entry_host_read;
  logic        host_table_read;
  logic        host_table_write;
  logic        host_contract_read;
  logic        host_contract_write;
  logic        host_state_read;
  logic        host_state_write;
  logic        host_count_read;
  logic        host_count_write;
  logic [2:0]  host_way;
  logic [9:0]  entry_index;
  logic [63:0] host_word;
  logic [31:0] arrival_time;
  logic        late_host;

  logic        lookup_read;
  logic        lookup_select;
  logic        table_access;
  logic [31:0] header;
  logic [63:0] table_word;
  logic        lookup_hit;
  logic [9:0]  lookup_connection;
  logic [63:0] contract_word;
  logic [63:0] state_word;
  logic [63:0] count_word;

  // time count, kept through the datapath hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  upc_entry_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .cell_waiting      (cell_waiting),
    .cell_held         (cell_held),
    .defer_release     (defer_release),
    .commit_soon       (commit_soon),
    .host_req          (host_req),
    .start_cell        (hdr_read),
    .start_host        (host_ack),
    .start_sweep       (start_sweep),
    .start_init        (start_init),
    .maintenance_index (maintenance_index),
    .datapath_ready    (datapath_ready),
    .init_busy         (init_busy)
  );

  // stage flags, stage[k] marks entry cycle k
  assign entry_start = hdr_read || host_ack || start_sweep || start_init;

  // stage and kind flags drive the macro controls, so they reset at an edge
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      stage <= '0;
    end else if (hold) begin
      stage <= '0;
    end else begin
      stage <= {stage[13:1], entry_start};
    end
  end

  // host request decode
  assign host_read = (host_kind == upc_pkg::HOST_READ);
  assign host_write = (host_kind == upc_pkg::HOST_WRITE) || (host_kind == upc_pkg::HOST_RAW_WRITE);
  assign host_region = host_addr[15:12];
  // a way number past HASH_WAYS selects no macro and reads zero
  assign table_listed = (host_region == upc_pkg::REGION_TABLES);
  assign connection_listed = (host_addr[11:10] == 2'b00);

  upc_secded_encode u_encode (
    .data (host_wdata[56:0]),
    .word (encoded_word)
  );

  // entry kind, cycles 1 to 8
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      entry_cell <= 1'b0;
      entry_sweep <= 1'b0;
      entry_init <= 1'b0;
      entry_host <= 1'b0;
      entry_host_read <= 1'b0;
      host_table_read <= 1'b0;
      host_table_write <= 1'b0;
      host_contract_read <= 1'b0;
      host_contract_write <= 1'b0;
      host_state_read <= 1'b0;
      host_state_write <= 1'b0;
      host_count_read <= 1'b0;
      host_count_write <= 1'b0;
    end else if (entry_start) begin
      entry_cell <= hdr_read;
      entry_sweep <= start_sweep;
      entry_init <= start_init;
      entry_host <= host_ack;
      entry_host_read <= host_ack && host_read;
      host_table_read <= host_ack && host_read && table_listed;
      host_table_write <= host_ack && host_write && table_listed;
      host_contract_read <= host_ack && host_read && connection_listed && (host_region == upc_pkg::REGION_CONTRACT);
      host_contract_write <= host_ack && host_write && connection_listed && (host_region == upc_pkg::REGION_CONTRACT);
      host_state_read <= host_ack && host_read && connection_listed && (host_region == upc_pkg::REGION_STATE);
      host_state_write <= host_ack && host_write && connection_listed && (host_region == upc_pkg::REGION_STATE);
      host_count_read <= host_ack && host_read && connection_listed && (host_region == upc_pkg::REGION_COUNTERS);
      host_count_write <= host_ack && host_write && connection_listed && (host_region == upc_pkg::REGION_COUNTERS);
    end
  end

  // The host keeps its request until the cycle after host_ack, so the
  // address and data are still valid in cycle 0.
  always_ff @(posedge clk) begin
    if (entry_start) begin
      entry_index <= host_ack ? host_addr[9:0] : maintenance_index;
      host_way <= host_addr[11:9];
      arrival_time <= time_count;
    end
    if (host_ack) begin
      host_word <= ((host_kind == upc_pkg::HOST_WRITE) && (host_region == upc_pkg::REGION_TABLES)) ? encoded_word : host_wdata;
    end
  end

  // lookup
  assign lookup_read = stage[2] && entry_cell;
  assign table_access = stage[2] && (host_table_read || host_table_write);
  assign lookup_select = stage[5] && entry_cell;

  upc_lookup #(
    .HASH_WAYS (HASH_WAYS)
  ) u_lookup (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hold                 (hold),
    .hdr_data             (hdr_data),
    .lookup_read          (lookup_read),
    .select_cell          (lookup_select),
    .host_access          (table_access),
    .host_write           (host_table_write),
    .host_way             (host_way),
    .host_index           (entry_index[8:0]),
    .host_word            (host_word),
    .header               (header),
    .table_word           (table_word),
    .lookup_hit           (lookup_hit),
    .lookup_connection    (lookup_connection),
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
    .bist_fail            (bist_fail_ways)
  );

  // policer
  upc_policer u_policer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .memory_rst_n        (memory_rst_n),
    .hold                (hold),
    .index_stage         (stage[5]),
    .forward_stage       (stage[8]),
    .header_stage        (stage[10]),
    .verdict_stage       (stage[11]),
    .write_stage         (stage[13]),
    .entry_cell          (entry_cell),
    .entry_sweep         (entry_sweep),
    .entry_init          (entry_init),
    .host_contract_read  (host_contract_read),
    .host_contract_write (host_contract_write),
    .host_state_read     (host_state_read),
    .host_state_write    (host_state_write),
    .host_count_read     (host_count_read),
    .host_count_write    (host_count_write),
    .entry_index         (entry_index),
    .host_word           (host_word),
    .arrival_time        (arrival_time),
    .lookup_hit          (lookup_hit),
    .lookup_connection   (lookup_connection),
    .header              (header),
    .contract_word       (contract_word),
    .state_word          (state_word),
    .count_word          (count_word),
    .verdict_valid       (verdict_valid),
    .verdict_pass        (verdict_pass),
    .verdict_header      (verdict_header),
    .bist_en             (bist_en),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail_policer)
  );

  // host read data in cycle 8, after the forward select
  always_ff @(posedge clk) begin
    if (stage[8] && entry_host_read) begin
      if (host_table_read) begin
        host_rdata <= table_word;
      end else if (host_contract_read) begin
        host_rdata <= contract_word;
      end else if (host_state_read) begin
        host_rdata <= state_word;
      end else if (host_count_read) begin
        host_rdata <= count_word;
      end else begin
        host_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      late_host <= entry_host;
    end
  end

  // an entry cut off by the hold reports no completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
    end else if (hold) begin
      host_done <= 1'b0;
    end else begin
      host_done <= stage[14] && late_host;
    end
  end

endmodule
