// Dual GCRA policer on the contract, TAT and counter macros. The connection
// index is registered at the macro pins at the end of entry cycle 5, the
// macros are read in cycle 6, and in cycle 8 a same-connection compare
// selects the previous entry's write-back value in place of the read data.
// Verdict and update decisions are registered at the end of cycle 11, and the
// write-back registers at the end of cycle 13 drive port A in cycle 14. Every
// stage register holds for a whole entry period because entries start at
// least 8 cycles apart.
module upc_policer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        hold,
  input  logic        index_stage,
  input  logic        forward_stage,
  input  logic        header_stage,
  input  logic        verdict_stage,
  input  logic        write_stage,
  input  logic        entry_cell,
  input  logic        entry_sweep,
  input  logic        entry_init,
  input  logic        host_contract_read,
  input  logic        host_contract_write,
  input  logic        host_state_read,
  input  logic        host_state_write,
  input  logic        host_count_read,
  input  logic        host_count_write,
  input  logic [9:0]  entry_index,
  input  logic [63:0] host_word,
  input  logic [31:0] arrival_time,
  input  logic        lookup_hit,
  input  logic [9:0]  lookup_connection,
  input  logic [31:0] header,
  output logic [63:0] contract_word,
  output logic [63:0] state_word,
  output logic [63:0] count_word,
  output logic        verdict_valid,
  output logic        verdict_pass,
  output logic [31:0] verdict_header,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail
);

  logic        cell_hit;
  logic [9:0]  connection;
  logic        cell_known;
  logic        contract_read;
  logic        contract_write;
  logic        state_read;
  logic        count_read;

  logic [31:0] peak_read;
  logic [31:0] sustained_read;
  logic [31:0] passed_read;
  logic [31:0] nonconforming_read;

  logic [9:0]  write_index;
  logic [31:0] write_peak;
  logic [31:0] write_sustained;
  logic [31:0] write_passed;
  logic [31:0] write_nonconforming;
  logic        write_state_pins;
  logic        write_count_pins;
  logic        forward_state_valid;
  logic        forward_count_valid;
  logic        forward_state;
  logic        forward_count;

  logic [31:0] tat_peak;
  logic [31:0] tat_sustained;
  logic [31:0] passed;
  logic [31:0] nonconforming;
  logic [31:0] time_now;
  logic        late_cell;
  logic        late_sweep;
  logic        late_init;
  logic        late_state_write;
  logic        late_count_write;

  logic        peak_exceeds;
  logic        peak_stale;
  logic [31:0] peak_next;
  logic        sustained_exceeds;
  logic        sustained_stale;
  logic [31:0] sustained_next;

  logic        enabled;
  logic        sustained_clp0_only;
  logic        tag_mode;
  logic        peak_enabled;
  logic        clp;
  logic        peak_fail;
  logic        sustained_tested;
  logic        sustained_fail;
  logic        conforming;
  logic        tag_cell;
  logic        forwarded;

  logic        update_peak;
  logic        update_sustained;
  logic        clamp_peak;
  logic        clamp_sustained;
  logic        count_passed;
  logic        count_nonconforming;
  logic        state_write;
  logic        count_write;
  logic [31:0] time_floor;

  // verilator lint_off UNUSEDSIGNAL
  // port A read data serves BIST only in the other port arrangement
  logic [31:0] peak_port_a;
  logic [31:0] sustained_port_a;
  logic [31:0] passed_port_a;
  logic [31:0] nonconforming_port_a;
  // verilator lint_on UNUSEDSIGNAL

  // connection index and read enables at the macro pins
  assign cell_hit = entry_cell && lookup_hit;

  always_ff @(posedge clk) begin
    if (index_stage) begin
      connection <= entry_cell ? lookup_connection : entry_index;
      cell_known <= cell_hit;
    end
  end

  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      contract_read <= 1'b0;
      contract_write <= 1'b0;
      state_read <= 1'b0;
      count_read <= 1'b0;
    end else if (hold) begin
      contract_read <= 1'b0;
      contract_write <= 1'b0;
      state_read <= 1'b0;
      count_read <= 1'b0;
    end else begin
      contract_read <= index_stage && (cell_hit || host_contract_read);
      contract_write <= index_stage && host_contract_write;
      state_read <= index_stage && (cell_hit || entry_sweep || host_state_read);
      count_read <= index_stage && (cell_hit || host_count_read);
    end
  end

  // contract, written by the host in the read slot
  upc_sram_1p #(
    .DEPTH (1024),
    .WIDTH (64)
  ) u_contract (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (contract_read || contract_write),
    .wen        (contract_write),
    .ren        (contract_read),
    .addr       (connection),
    .din        (host_word),
    .dout_q     (contract_word),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  // TATs and counters, written on port A and read on port B
  upc_sram_2p #(
    .DEPTH            (1024),
    .WIDTH            (32),
    .BIST_READ_PORT_B (1'b1)
  ) u_peak_state (
    .a_clk      (clk),
    .a_men      (write_state_pins),
    .a_wen      (write_state_pins),
    .a_ren      (1'b0),
    .a_addr     (write_index),
    .a_din      (write_peak),
    .a_dout_q   (peak_port_a),
    .b_clk      (clk),
    .b_men      (state_read),
    .b_wen      (1'b0),
    .b_ren      (state_read),
    .b_addr     (connection),
    .b_din      (32'd0),
    .b_dout_q   (peak_read),
    .bist_clk   (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  upc_sram_2p #(
    .DEPTH            (1024),
    .WIDTH            (32),
    .BIST_READ_PORT_B (1'b1)
  ) u_sustained_state (
    .a_clk      (clk),
    .a_men      (write_state_pins),
    .a_wen      (write_state_pins),
    .a_ren      (1'b0),
    .a_addr     (write_index),
    .a_din      (write_sustained),
    .a_dout_q   (sustained_port_a),
    .b_clk      (clk),
    .b_men      (state_read),
    .b_wen      (1'b0),
    .b_ren      (state_read),
    .b_addr     (connection),
    .b_din      (32'd0),
    .b_dout_q   (sustained_read),
    .bist_clk   (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  upc_sram_2p #(
    .DEPTH            (1024),
    .WIDTH            (32),
    .BIST_READ_PORT_B (1'b1)
  ) u_passed_counter (
    .a_clk      (clk),
    .a_men      (write_count_pins),
    .a_wen      (write_count_pins),
    .a_ren      (1'b0),
    .a_addr     (write_index),
    .a_din      (write_passed),
    .a_dout_q   (passed_port_a),
    .b_clk      (clk),
    .b_men      (count_read),
    .b_wen      (1'b0),
    .b_ren      (count_read),
    .b_addr     (connection),
    .b_din      (32'd0),
    .b_dout_q   (passed_read),
    .bist_clk   (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  upc_sram_2p #(
    .DEPTH            (1024),
    .WIDTH            (32),
    .BIST_READ_PORT_B (1'b1)
  ) u_nonconforming_counter (
    .a_clk      (clk),
    .a_men      (write_count_pins),
    .a_wen      (write_count_pins),
    .a_ren      (1'b0),
    .a_addr     (write_index),
    .a_din      (write_nonconforming),
    .a_dout_q   (nonconforming_port_a),
    .b_clk      (clk),
    .b_men      (count_read),
    .b_wen      (1'b0),
    .b_ren      (count_read),
    .b_addr     (connection),
    .b_din      (32'd0),
    .b_dout_q   (nonconforming_read),
    .bist_clk   (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  // Same-connection forward. The entry 8 cycles behind reads its address in
  // the cycle the previous entry writes it, and the macro gives the old word,
  // so the held write-back value replaces the read data. An entry further
  // behind reads the written word, which equals the held one.
  assign forward_state = forward_state_valid && (write_index == connection);
  assign forward_count = forward_count_valid && (write_index == connection);
  assign state_word = forward_state ? {write_sustained, write_peak} : {sustained_read, peak_read};
  assign count_word = forward_count ? {write_nonconforming, write_passed} : {nonconforming_read, passed_read};

  always_ff @(posedge clk) begin
    if (forward_stage) begin
      tat_peak <= host_state_write ? host_word[31:0] : state_word[31:0];
      tat_sustained <= host_state_write ? host_word[63:32] : state_word[63:32];
      passed <= host_count_write ? host_word[31:0] : count_word[31:0];
      nonconforming <= host_count_write ? host_word[63:32] : count_word[63:32];
      time_now <= arrival_time;
      late_cell <= entry_cell;
      late_sweep <= entry_sweep;
      late_init <= entry_init;
      late_state_write <= host_state_write;
      late_count_write <= host_count_write;
    end
  end

  // peak and sustained buckets
  upc_gcra u_peak (
    .clk             (clk),
    .tat             (tat_peak),
    .arrival_time    (time_now),
    .increment_field (contract_word[14:0]),
    .limit_field     (contract_word[29:15]),
    .exceeds_q       (peak_exceeds),
    .stale_q         (peak_stale),
    .next_tat_q      (peak_next)
  );

  upc_gcra u_sustained (
    .clk             (clk),
    .tat             (tat_sustained),
    .arrival_time    (time_now),
    .increment_field (contract_word[44:30]),
    .limit_field     (contract_word[59:45]),
    .exceeds_q       (sustained_exceeds),
    .stale_q         (sustained_stale),
    .next_tat_q      (sustained_next)
  );

  // verdict
  assign enabled = contract_word[60];
  assign sustained_clp0_only = contract_word[61];
  assign tag_mode = contract_word[62];
  assign peak_enabled = contract_word[63];
  assign clp = verdict_header[0];

  assign peak_fail = peak_enabled && peak_exceeds;
  assign sustained_tested = !sustained_clp0_only || !clp;
  assign sustained_fail = sustained_tested && sustained_exceeds;
  assign conforming = enabled && !peak_fail && !sustained_fail;
  assign tag_cell = enabled && !peak_fail && sustained_fail && tag_mode && !clp;
  assign forwarded = conforming || tag_cell;

  // header from cycle 10, CLP set in cycle 11 for a tagged cell
  always_ff @(posedge clk) begin
    if (header_stage && late_cell) begin
      verdict_header <= header;
    end else if (verdict_stage && cell_known && tag_cell) begin
      verdict_header[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else if (hold) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_stage && late_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_stage) begin
      verdict_pass <= cell_known && forwarded;
    end
  end

  // update decisions
  always_ff @(posedge clk) begin
    if (verdict_stage) begin
      update_peak <= cell_known && forwarded && peak_enabled;
      update_sustained <= cell_known && conforming && sustained_tested;
      clamp_peak <= late_init || (late_sweep && peak_stale);
      clamp_sustained <= late_init || (late_sweep && sustained_stale);
      count_passed <= cell_known && forwarded;
      count_nonconforming <= cell_known && !conforming;
      state_write <= cell_known || late_init || (late_sweep && (peak_stale || sustained_stale)) || late_state_write;
      count_write <= cell_known || late_count_write;
    end
  end

  // write-back, held as the forward source until the next write
  assign time_floor = {time_now[31:30] - 2'd1, time_now[29:0]};

  always_ff @(posedge clk) begin
    if (write_stage && (state_write || count_write)) begin
      write_index <= connection;
      write_peak <= update_peak ? peak_next : (clamp_peak ? time_floor : tat_peak);
      write_sustained <= update_sustained ? sustained_next : (clamp_sustained ? time_floor : tat_sustained);
      write_passed <= passed + {31'd0, count_passed};
      write_nonconforming <= nonconforming + {31'd0, count_nonconforming};
    end
  end

  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      write_state_pins <= 1'b0;
      write_count_pins <= 1'b0;
      forward_state_valid <= 1'b0;
      forward_count_valid <= 1'b0;
    end else if (hold) begin
      write_state_pins <= 1'b0;
      write_count_pins <= 1'b0;
      forward_state_valid <= 1'b0;
      forward_count_valid <= 1'b0;
    end else begin
      write_state_pins <= write_stage && state_write;
      write_count_pins <= write_stage && count_write;
      if (write_stage && (state_write || count_write)) begin
        forward_state_valid <= state_write;
        forward_count_valid <= count_write;
      end
    end
  end

endmodule
