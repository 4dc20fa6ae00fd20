// The cell mover copies each passed cell from the input FIFO to the output FIFO in the
// order of the verdicts, and skips each discarded cell by moving the read pointer.
// A header read always wins input port A, so the twelve payload reads take the other
// cycles. The rewritten header needs no read and is written in a header read cycle, or in
// one extra cycle when none came during the cell. Every word lands in the output slot two
// cycles after its read, and the last one commits the cell.
module upc_cell_mover (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        input_active,
  input  logic        input_clear,
  output logic        input_busy,
  input  logic [4:0]  write_count,
  input  logic [4:0]  mover_count,
  output logic        mover_advance,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        output_active,
  input  logic [4:0]  output_used,
  output logic        output_write,
  output logic [3:0]  output_word,
  output logic [31:0] output_data,
  output logic        output_commit,
  output logic        cell_waiting,
  output logic        cell_held,
  input  logic        defer_release,
  input  logic        hdr_read,
  input  logic        verdict_valid,
  input  logic        verdict_pass,
  input  logic [31:0] verdict_header
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [3:0] LAST_WORD = 4'(upc_pkg::CELL_WORDS - 1);

  logic [4:0]  header_count;
  logic [4:0]  verdict_count;
  logic [QUEUE_DEPTH-1:0] queue_pass;
  logic [31:0] queue_header [QUEUE_DEPTH];
  logic [3:0]  read_word;
  logic        header_done;
  logic        enable;
  logic        head_valid;
  logic        head_pass;
  logic        reads_left;
  logic        payload_read;
  logic        header_write;
  logic        pop;
  logic        stage1_valid;
  logic        stage1_header;
  logic        stage1_commit;
  logic [3:0]  stage1_word;
  logic [1:0]  stage1_index;
  logic        stage2_valid;
  logic        stage2_header;
  logic        stage2_commit;
  logic [3:0]  stage2_word;
  logic [1:0]  stage2_index;
  logic [4:0]  header_count_next;
  logic [4:0]  admitted;
  logic [4:0]  output_needed;
  logic        cells_left;
  logic        room;
  logic        waiting_next;
  logic        held_next;

  assign enable = input_active & output_active;

  // verdict queue, indexed by the cell counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      verdict_count <= '0;
    end else if (hold || input_clear) begin
      header_count <= '0;
      verdict_count <= '0;
    end else begin
      header_count <= header_count_next;
      if (verdict_valid) begin
        verdict_count <= verdict_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      queue_pass[verdict_count[1:0]] <= verdict_pass;
      queue_header[verdict_count[1:0]] <= verdict_header;
    end
  end

  assign head_valid = (verdict_count != mover_count);
  assign head_pass = queue_pass[mover_count[1:0]];

  // one operation a cycle on the cell at the head
  assign reads_left = (read_word != LAST_WORD + 4'd1);
  assign payload_read = enable & head_valid & head_pass & reads_left & ~hdr_read;
  assign header_write = enable & head_valid & head_pass & ~header_done & (hdr_read | ~reads_left);
  assign pop = enable & head_valid & (~head_pass | (payload_read & header_done & (read_word == LAST_WORD)) | (header_write & ~reads_left));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 4'd1;
      header_done <= 1'b0;
    end else if (hold || input_clear || !enable || pop) begin
      read_word <= 4'd1;
      header_done <= 1'b0;
    end else begin
      if (payload_read) begin
        read_word <= read_word + 4'd1;
      end
      if (header_write) begin
        header_done <= 1'b1;
      end
    end
  end

  assign mover_advance = pop;

  // input port A, the header read first
  assign read_enable = hdr_read | payload_read;
  assign read_address = hdr_read ? {header_count[3:0], 4'd0} : {mover_count[3:0], read_word};

  // two stages to the output slot, the read data arriving with the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_commit <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_commit <= 1'b0;
    end else if (hold) begin
      stage1_valid <= 1'b0;
      stage1_commit <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_commit <= 1'b0;
    end else begin
      stage1_valid <= payload_read | header_write;
      stage1_commit <= pop & head_pass;
      stage2_valid <= stage1_valid;
      stage2_commit <= stage1_commit;
    end
  end

  always_ff @(posedge clk) begin
    stage1_header <= header_write;
    stage1_word <= header_write ? 4'd0 : read_word;
    stage1_index <= mover_count[1:0];
    stage2_header <= stage1_header;
    stage2_word <= stage1_word;
    stage2_index <= stage1_index;
  end

  // The header is taken from the queue in the write cycle. Its entry cannot be refilled
  // yet, because the cell four places on is admitted only after this pop.
  assign output_write = stage2_valid;
  assign output_word = stage2_word;
  assign output_data = stage2_header ? queue_header[stage2_index] : read_data;
  assign output_commit = stage2_commit;

  // admission against the queue and the free output slots
  assign header_count_next = header_count + {4'd0, hdr_read};
  assign admitted = header_count_next - mover_count;
  assign output_needed = output_used + admitted + {4'd0, stage1_commit} + {4'd0, stage2_commit};
  assign cells_left = enable & (header_count_next != write_count);
  assign room = (admitted < 5'd4) & (output_needed < 5'd16);

  // A cell kept back by the verdict queue or the output FIFO is held, and so
  // is the next cell of a backlog at a header read while defer_release is
  // set. A held cell is released only when defer_release is clear, so that
  // it cannot become visible in the first 5 cycles of a host entry and wait
  // more than 2 cycles behind it.
  assign waiting_next = cells_left & room & ((cell_waiting & ~hdr_read) | ~(cell_held | hdr_read) | ~defer_release);
  assign held_next = cells_left & ~waiting_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_waiting <= 1'b0;
      cell_held <= 1'b0;
    end else begin
      cell_waiting <= waiting_next;
      cell_held <= held_next;
    end
  end

  // a header read can follow the last cycle of cell_waiting, and its verdict is owed
  assign input_busy = hdr_read | cell_waiting | (header_count != verdict_count);

endmodule
