// The input cell FIFO takes delineated cells from the line side into 16 slots of one
// two-port macro, and the core side reads headers and payload through port A. A cell is
// stored whole or dropped whole, and committed as soon as its last word is written. The
// core announces each new commit as commit soon for 8 cycles before it counts the cell,
// so a host or sweep entry started just before the announcement is out of the way when
// the cell is read. The announcement runs on the core clock alone, so a line clock that
// stops cannot leave it hanging.
module upc_input_fifo (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_hold,
  input  logic        cell_valid,
  input  logic [31:0] cell_word,
  input  logic        cell_first,
  input  logic        cell_last,
  output logic        ev_fifo_drop,
  output logic        ev_cell_in,
  output logic        line_active,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_hold,
  input  logic        core_busy,
  output logic        core_active,
  output logic        core_clear,
  output logic        core_flushed,
  output logic        commit_soon,
  output logic [4:0]  write_count,
  output logic [4:0]  read_count,
  input  logic        read_advance,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        line_request;
  logic        line_acknowledge;
  logic        line_clear;
  // the line side never waits on its own flush, and port B only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic        line_flushed;
  logic [31:0] line_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  commit_count;
  logic [4:0]  line_write_gray;
  logic [4:0]  line_read_count;
  logic        line_read_zero;
  logic [4:0]  fill_count;
  logic        slot_free;
  logic        store_word;
  logic        storing;
  logic [3:0]  word_index;
  logic        write_enable;
  logic        write_last;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        commit;
  logic        abandon;
  logic        core_request;
  logic        core_acknowledge;
  logic [4:0]  core_read_gray;
  logic        core_write_zero;
  logic [4:0]  committed_count;
  logic [2:0]  announce_timer;

  // line side
  upc_fifo_handshake u_line_handshake (
    .clk                  (line_clk),
    .rst_n                (line_rst_n),
    .hold                 (line_hold),
    .busy                 (1'b0),
    .pointer_zero         (line_write_gray == '0),
    .partner_pointer_zero (line_read_zero),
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
    .advance       (commit),
    .count         (commit_count),
    .gray          (line_write_gray),
    .partner_gray  (core_read_gray),
    .partner_count (line_read_count),
    .partner_zero  (line_read_zero)
  );

  // slot of the cell being stored, one ahead while the last word is written
  assign fill_count = commit_count + {4'd0, write_last};

  assign slot_free = (fill_count[3:0] != line_read_count[3:0]) | (fill_count[4] == line_read_count[4]);

  assign store_word = cell_valid & line_active & (cell_first ? slot_free : storing);

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      storing <= 1'b0;
    end else if (!line_active) begin
      storing <= 1'b0;
    end else if (cell_valid) begin
      storing <= store_word & ~cell_last;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      word_index <= '0;
    end else if (cell_valid) begin
      word_index <= cell_first ? 4'd1 : word_index + 4'd1;
    end
  end

  // write stage at the macro pins
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_enable <= store_word;
      write_last <= store_word & cell_last;
    end
  end

  always_ff @(posedge line_clk) begin
    write_address <= {fill_count[3:0], cell_first ? 4'd0 : word_index};
    write_data <= cell_word;
  end

  // commit with the last word's write
  assign commit = write_last & line_active;

  // last word lost to a flush
  assign abandon = write_last & ~line_active & ~line_hold;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      ev_fifo_drop <= 1'b0;
      ev_cell_in <= 1'b0;
    end else begin
      ev_fifo_drop <= (cell_valid & cell_last & ~store_word & ~line_hold) | abandon;
      ev_cell_in <= commit;
    end
  end

  // core side
  upc_fifo_handshake u_core_handshake (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .hold                 (core_hold),
    .busy                 (core_busy),
    .pointer_zero         (core_read_gray == '0),
    .partner_pointer_zero (core_write_zero),
    .partner_request      (line_request),
    .partner_acknowledge  (line_acknowledge),
    .request              (core_request),
    .acknowledge          (core_acknowledge),
    .pointer_clear        (core_clear),
    .flushed              (core_flushed),
    .active               (core_active)
  );

  upc_cell_pointer u_core_pointer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (core_clear),
    .advance       (read_advance & core_active),
    .count         (read_count),
    .gray          (core_read_gray),
    .partner_gray  (line_write_gray),
    .partner_count (committed_count),
    .partner_zero  (core_write_zero)
  );

  // commit announcement
  // A flush or hold follows the pointer directly, since no entry runs then.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count <= '0;
      commit_soon <= 1'b0;
      announce_timer <= '0;
    end else if (!core_active) begin
      write_count <= committed_count;
      commit_soon <= 1'b0;
      announce_timer <= '0;
    end else if (committed_count != write_count) begin
      if (!commit_soon) begin
        commit_soon <= 1'b1;
        announce_timer <= '0;
      end else if (announce_timer == 3'd7) begin
        write_count <= committed_count;
        commit_soon <= 1'b0;
      end else begin
        announce_timer <= announce_timer + 3'd1;
      end
    end
  end

  // line writes port B, core reads port A. Every reset empties the FIFO, so
  // a write that rst_n_i cuts short loses nothing.
  upc_sram_2p #(
    .DEPTH            (256),
    .WIDTH            (32),
    .BIST_READ_PORT_B (1'b0),
    .RETAINED         (1'b0)
  ) u_macro (
    .a_clk      (core_clk),
    .a_men      (read_enable),
    .a_wen      (1'b0),
    .a_ren      (read_enable),
    .a_addr     (read_address),
    .a_din      ('0),
    .a_dout_q   (read_data),
    .b_clk      (line_clk),
    .b_men      (write_enable),
    .b_wen      (write_enable),
    .b_ren      (1'b0),
    .b_addr     (write_address),
    .b_din      (write_data),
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
