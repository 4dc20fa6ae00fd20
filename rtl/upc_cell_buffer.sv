// Cell buffer between the line and core clocks, with the input FIFO, cell mover and output FIFO
module upc_cell_buffer (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_hold,
  input  logic        cell_valid,
  input  logic [31:0] cell_word,
  input  logic        cell_first,
  input  logic        cell_last,
  output logic        ev_fifo_drop,
  output logic        ev_cell_in,
  output logic        out_valid,
  output logic [31:0] out_word,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_ready,
  output logic        line_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        datapath_hold,
  output logic        cell_waiting,
  output logic        cell_held,
  input  logic        defer_release,
  output logic        commit_soon,
  input  logic        hdr_read,
  output logic [31:0] hdr_data,
  input  logic        verdict_valid,
  input  logic        verdict_pass,
  input  logic [31:0] verdict_header,
  output logic        ev_cell_out,
  output logic        fifo_ready,
  output logic        core_flushed,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic        input_line_active;
  logic        input_core_active;
  logic        input_core_clear;
  logic        input_core_flushed;
  logic        input_busy;
  logic [4:0]  input_write_count;
  logic [4:0]  mover_count;
  logic        mover_advance;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        output_line_active;
  logic        output_core_active;
  logic        output_core_flushed;
  logic [4:0]  output_used;
  logic        output_write;
  logic [3:0]  output_word;
  logic [31:0] output_data;
  logic        output_commit;

  upc_input_fifo u_input_fifo (
    .line_clk     (line_clk),
    .line_rst_n   (line_rst_n),
    .line_hold    (line_hold),
    .cell_valid   (cell_valid),
    .cell_word    (cell_word),
    .cell_first   (cell_first),
    .cell_last    (cell_last),
    .ev_fifo_drop (ev_fifo_drop),
    .ev_cell_in   (ev_cell_in),
    .line_active  (input_line_active),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_hold    (datapath_hold),
    .core_busy    (input_busy),
    .core_active  (input_core_active),
    .core_clear   (input_core_clear),
    .core_flushed (input_core_flushed),
    .commit_soon  (commit_soon),
    .write_count  (input_write_count),
    .read_count   (mover_count),
    .read_advance (mover_advance),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  assign hdr_data = read_data;

  upc_cell_mover u_cell_mover (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .hold           (datapath_hold),
    .input_active   (input_core_active),
    .input_clear    (input_core_clear),
    .input_busy     (input_busy),
    .write_count    (input_write_count),
    .mover_count    (mover_count),
    .mover_advance  (mover_advance),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .output_active  (output_core_active),
    .output_used    (output_used),
    .output_write   (output_write),
    .output_word    (output_word),
    .output_data    (output_data),
    .output_commit  (output_commit),
    .cell_waiting   (cell_waiting),
    .cell_held      (cell_held),
    .defer_release  (defer_release),
    .hdr_read       (hdr_read),
    .verdict_valid  (verdict_valid),
    .verdict_pass   (verdict_pass),
    .verdict_header (verdict_header)
  );

  upc_output_fifo u_output_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_hold    (datapath_hold),
    .core_active  (output_core_active),
    .core_flushed (output_core_flushed),
    .core_used    (output_used),
    .write_enable (output_write),
    .write_word   (output_word),
    .write_data   (output_data),
    .write_commit (output_commit),
    .ev_cell_out  (ev_cell_out),
    .line_clk     (line_clk),
    .line_rst_n   (line_rst_n),
    .line_hold    (line_hold),
    .line_active  (output_line_active),
    .out_valid    (out_valid),
    .out_word     (out_word),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // readiness, registered on the line side for its crossing
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= input_line_active & output_line_active;
    end
  end

  assign fifo_ready = input_core_active & output_core_active;
  assign core_flushed = input_core_flushed & output_core_flushed;

endmodule
