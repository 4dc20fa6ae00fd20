// The cell mover writes cells into the output FIFO through port A and commits each
// whole cell, and the line side reads committed cells through port B into a prefetch
// buffer. The buffer covers the two-cycle read latency, so once a cell's first word is
// offered the other twelve follow one per cycle on demand. A flush that the core requests
// while the output stage is inside a cell waits until the last word of that cell is taken.
module upc_output_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_hold,
  output logic        core_active,
  output logic        core_flushed,
  output logic [4:0]  core_used,
  input  logic        write_enable,
  input  logic [3:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        write_commit,
  output logic        ev_cell_out,
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_hold,
  output logic        line_active,
  output logic        out_valid,
  output logic [31:0] out_word,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_ready,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int BUFFER_DEPTH = 3;
  localparam logic [3:0] LAST_WORD = 4'(upc_pkg::CELL_WORDS - 1);

  logic        core_request;
  logic        core_acknowledge;
  logic        core_clear;
  logic        core_write;
  logic        core_advance;
  logic [4:0]  write_count;
  logic [4:0]  core_write_gray;
  logic [4:0]  core_read_count;
  logic        core_read_zero;
  logic        line_request;
  logic        line_acknowledge;
  logic        line_clear;
  // port A reads only for BIST, and the line side never waits on its own flush
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] core_read_data;
  logic        line_flushed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  read_count;
  logic [4:0]  line_read_gray;
  logic [4:0]  line_write_count;
  logic        line_write_zero;
  logic [31:0] line_read_data;
  logic        reading;
  logic        cell_ready;
  logic        take;
  logic        issue;
  logic [1:0]  pending;
  logic [3:0]  read_word;
  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  logic        arrive_valid;
  logic        arrive_first;
  logic        arrive_last;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_write_index;
  logic [1:0]  buffer_read_index;
  logic [31:0] buffer_word [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_first;
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic        in_cell;

  // core side
  upc_fifo_handshake u_core_handshake (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .hold                 (core_hold),
    .busy                 (1'b0),
    .pointer_zero         (core_write_gray == '0),
    .partner_pointer_zero (core_read_zero),
    .partner_request      (line_request),
    .partner_acknowledge  (line_acknowledge),
    .request              (core_request),
    .acknowledge          (core_acknowledge),
    .pointer_clear        (core_clear),
    .flushed              (core_flushed),
    .active               (core_active)
  );

  assign core_write = write_enable & core_active;
  assign core_advance = write_commit & core_active;

  upc_cell_pointer u_core_pointer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (core_clear),
    .advance       (core_advance),
    .count         (write_count),
    .gray          (core_write_gray),
    .partner_gray  (line_read_gray),
    .partner_count (core_read_count),
    .partner_zero  (core_read_zero)
  );

  assign core_used = write_count - core_read_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_cell_out <= 1'b0;
    end else begin
      ev_cell_out <= core_advance;
    end
  end

  // line side
  upc_fifo_handshake u_line_handshake (
    .clk                  (line_clk),
    .rst_n                (line_rst_n),
    .hold                 (line_hold),
    .busy                 (in_cell),
    .pointer_zero         (line_read_gray == '0),
    .partner_pointer_zero (line_write_zero),
    .partner_request      (core_request),
    .partner_acknowledge  (core_acknowledge),
    .request              (line_request),
    .acknowledge          (line_acknowledge),
    .pointer_clear        (line_clear),
    .flushed              (line_flushed),
    .active               (line_active)
  );

  upc_cell_pointer u_line_pointer (
    .clk           (line_clk),
    .rst_n         (line_rst_n),
    .clear         (line_clear),
    .advance       (issue & (read_word == LAST_WORD)),
    .count         (read_count),
    .gray          (line_read_gray),
    .partner_gray  (core_write_gray),
    .partner_count (line_write_count),
    .partner_zero  (line_write_zero)
  );

  // a cell already begun on the output is finished before a flush
  assign reading = (line_active | in_cell) & ~line_hold;

  assign cell_ready = (read_count != line_write_count);

  assign take = out_valid & out_ready;

  assign issue = reading & cell_ready & ((pending != 2'd3) | take);

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      in_cell <= 1'b0;
    end else if (line_hold) begin
      in_cell <= 1'b0;
    end else if (take) begin
      in_cell <= ~out_last;
    end
  end

  // reads in flight and words buffered, three at most
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      read_word <= '0;
      pending <= '0;
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
      buffer_count <= '0;
      buffer_write_index <= '0;
      buffer_read_index <= '0;
    end else if (!reading) begin
      read_word <= '0;
      pending <= '0;
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
      buffer_count <= '0;
      buffer_write_index <= '0;
      buffer_read_index <= '0;
    end else begin
      if (issue) begin
        read_word <= (read_word == LAST_WORD) ? 4'd0 : read_word + 4'd1;
      end
      pending <= pending + {1'b0, issue} - {1'b0, take};
      fetch_valid <= issue;
      arrive_valid <= fetch_valid;
      buffer_count <= buffer_count + {1'b0, arrive_valid} - {1'b0, take};
      if (arrive_valid) begin
        buffer_write_index <= (buffer_write_index == 2'd2) ? 2'd0 : buffer_write_index + 2'd1;
      end
      if (take) begin
        buffer_read_index <= (buffer_read_index == 2'd2) ? 2'd0 : buffer_read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge line_clk) begin
    fetch_first <= (read_word == 4'd0);
    fetch_last <= (read_word == LAST_WORD);
    arrive_first <= fetch_first;
    arrive_last <= fetch_last;
    if (arrive_valid) begin
      buffer_word[buffer_write_index] <= line_read_data;
    end
  end

  // word flags reset so that the stream is known from reset
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      buffer_first <= '0;
      buffer_last <= '0;
    end else if (arrive_valid) begin
      buffer_first[buffer_write_index] <= arrive_first;
      buffer_last[buffer_write_index] <= arrive_last;
    end
  end

  assign out_valid = reading & (buffer_count != 2'd0);
  assign out_word = buffer_word[buffer_read_index];
  assign out_first = buffer_first[buffer_read_index];
  assign out_last = buffer_last[buffer_read_index];

  // core writes port A, line reads port B. Every reset empties the FIFO, so
  // a write that rst_n_i cuts short loses nothing.
  upc_sram_2p #(
    .DEPTH            (256),
    .WIDTH            (32),
    .BIST_READ_PORT_B (1'b0),
    .RETAINED         (1'b0)
  ) u_macro (
    .a_clk      (core_clk),
    .a_men      (core_write),
    .a_wen      (core_write),
    .a_ren      (1'b0),
    .a_addr     ({write_count[3:0], write_word}),
    .a_din      (write_data),
    .a_dout_q   (core_read_data),
    .b_clk      (line_clk),
    .b_men      (issue),
    .b_wen      (1'b0),
    .b_ren      (issue),
    .b_addr     ({read_count[3:0], read_word}),
    .b_din      ('0),
    .b_dout_q   (line_read_data),
    .bist_clk   (core_clk),
    .rst_n      (core_rst_n),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
