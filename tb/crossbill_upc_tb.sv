// Self-checking top-level testbench of crossbill-upc, one scenario per +test run
`timescale 1ns / 1ps
`include "tap_values.svh"

module crossbill_upc_tb;

  // plan words written by the case generator
  localparam int PLAN_ENTRIES = 1;
  localparam int PLAN_CELLS = 2;
  localparam int PLAN_OPS = 3;
  localparam int PLAN_SEGMENTS = 4;
  localparam int PLAN_BRING_UP_STATE = 5;
  localparam int PLAN_WATCHDOG_US = 6;
  localparam int PLAN_SEGMENT_TABLE = 16;
  localparam int PLAN_PARAMETERS = 64;

  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_CELLS = 4096;
  localparam int MAX_OPS = 1024;
  localparam int MAX_FAILURES = 10;

  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_RAW_WRITE = 8'h06;
  localparam logic [7:0] OP_READ_MASKED = 8'h13;
  localparam logic [7:0] OP_READ_HALVES = 8'h23;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_ERRORS = 16'h0003;
  localparam logic [15:0] REG_TIME = 16'h0020;
  localparam logic [15:0] REG_BIST = 16'h0030;
  localparam logic [63:0] ID_VALUE = 64'h5550_4301;

  localparam int IR_LENGTH = `TAP_IR_LENGTH;
  localparam logic [IR_LENGTH-1:0] IR_CAPTURE = `TAP_IR_CAPTURE;
  localparam logic [IR_LENGTH-1:0] IR_EXTEST = `TAP_EXTEST;
  localparam logic [IR_LENGTH-1:0] IR_SAMPLE = `TAP_SAMPLE;
  localparam logic [IR_LENGTH-1:0] IR_SCAN_MODE = `TAP_SCAN_MODE;
  localparam logic [IR_LENGTH-1:0] IR_BIST = `TAP_BIST;
  localparam logic [IR_LENGTH-1:0] IR_BYPASS = `TAP_BYPASS;
  localparam logic [31:0] IDCODE_VALUE = `TAP_IDCODE;
  localparam int BOUNDARY_CELLS = `TAP_BOUNDARY_LENGTH;
  localparam int FIRST_OUTPUT_CELL = `TAP_BOUNDARY_FIRST_OUTPUT;
  localparam int BIST_REGISTER_LENGTH = `TAP_BIST_LENGTH;

  localparam real LINE_PERIOD = 12.860;
  localparam real TCK_HALF = 50.0;
  localparam real SPI_LEAD = 100.0;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_GAP = 200.0;

  // line clocks from the edge that takes the last byte of a cell on its own to the edge that sends its first
  localparam int IDLE_LATENCY_MIN = 41;
  localparam int IDLE_LATENCY_MAX = 55;

  // rising core_clk_i edge after Update-IR at which DONE rises with the datapath already held
  localparam int BIST_DONE_EDGE = 10253;

  `include "crossbill_upc_ports.svh"

  // an undriven TDO reads as one
  pullup (tdo_o);

  // case files
  string       test_name;
  logic [31:0] plan [0:255];
  logic [35:0] line_memory [0:MAX_ENTRIES-1];
  logic [479:0] cell_memory [0:MAX_CELLS-1];
  logic [175:0] op_memory [0:MAX_OPS-1];
  int          cell_count;
  int          op_count;

  // run state
  int  failures = 0;
  real core_period = 9.645;
  bit  core_clock_run = 1'b1;
  bit  line_clock_hold = 1'b0;

  function automatic int parameter_word(input int index);
    return int'(plan[PLAN_PARAMETERS + index]);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (at %0.3f us)", message, $realtime / 1000.0);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("BENCH %0d cells delivered against %0d expected, %0d idle cells, %0.1f us simulated", delivered,
             cell_count, idle_cells_out, $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.7;
    forever begin
      #(core_period / 2.0);
      if (core_clock_run) begin
        core_clk_i = ~core_clk_i;
      end else begin
        core_clk_i = 1'b0;
      end
    end
  end

  int core_edges = 0;

  always @(posedge core_clk_i) begin
    core_edges++;
  end

  // line player, one file entry per line clock period
  //
  // An entry is driven after its rising edge and taken at the next one. A stopped period has no
  // edge and must keep the pins, or the word before a stop would never be taken.
  int line_segment = 0;
  int line_position = 0;
  int line_target = 0;
  int markers_played = 0;
  int line_entries_played = 0;
  int line_edges = 0;
  int held_position = -1;
  int taken_edge [0:MAX_ENTRIES-1];

  function automatic int segment_start(input int segment);
    return int'(plan[PLAN_SEGMENT_TABLE + 3 * segment]);
  endfunction

  function automatic int segment_length(input int segment);
    return int'(plan[PLAN_SEGMENT_TABLE + 3 * segment + 1]);
  endfunction

  function automatic bit segment_loops(input int segment);
    return plan[PLAN_SEGMENT_TABLE + 3 * segment + 2][0];
  endfunction

  task automatic line_player();
    logic [35:0] entry;
    line_segment = 0;
    line_position = segment_start(0);
    forever begin
      #(LINE_PERIOD / 2.0);
      if (line_clock_hold) begin
        line_clk_i = 1'b0;
        #(LINE_PERIOD / 2.0);
        continue;
      end
      if (line_position == segment_start(line_segment) + segment_length(line_segment)) begin
        if (segment_loops(line_segment) && (line_target <= line_segment
            || line_segment + 1 >= int'(plan[PLAN_SEGMENTS]))) begin
          line_position = segment_start(line_segment);
        end else begin
          line_segment++;
          line_position = segment_start(line_segment);
        end
      end
      entry = line_memory[line_position];
      if (!entry[33]) begin
        line_clk_i = 1'b1;
        line_edges++;
        if (held_position >= 0) begin
          taken_edge[held_position] = line_edges;
          held_position = -1;
        end
      end
      #2.0;
      if (!entry[33]) begin
        line_valid_i = entry[32];
        line_data_i = entry[32] ? entry[31:0] : 32'h0;
        held_position = line_position;
      end
      line_position++;
      line_entries_played++;
      if (entry[34]) begin
        markers_played++;
      end
      #(LINE_PERIOD / 2.0 - 2.0);
      line_clk_i = 1'b0;
    end
  endtask

  task automatic wait_marker(input int marker);
    wait (markers_played > marker);
  endtask

  task automatic play_through(input int segment);
    line_target = segment + 1;
  endtask

  task automatic wait_segment(input int segment);
    wait (line_segment >= segment);
  endtask

  // output monitor
  //
  // Expected cells marked optional may be missing. After a cut no earlier expected cell may come.
  bit          monitor_enabled = 1'b1;
  bit          monitor_hunting = 1'b1;
  bit          monitor_saw_low = 1'b0;
  bit          monitor_reset_expected = 1'b0;
  int          monitor_byte = 0;
  int          monitor_cells = 0;
  logic [7:0]  monitor_buffer [0:52];
  int          expected_next = 0;
  int          delivered = 0;
  int          delivered_by_connection [0:1024];
  realtime     delivered_time [0:MAX_CELLS-1];
  int          idle_cells_out = 0;
  int          cell_start_edge = 0;

  function automatic logic [7:0] crc8(input logic [31:0] header);
    logic [7:0] crc;
    crc = 8'h00;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[7] ^ header[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] hec(input logic [31:0] header);
    return crc8(header) ^ 8'h55;
  endfunction

  function automatic int expected_connection(input int index);
    return int'(cell_memory[index][479:464]) - 1;
  endfunction

  function automatic bit expected_optional(input int index);
    return cell_memory[index][448];
  endfunction

  function automatic bit expected_timed(input int index);
    return cell_memory[index][449];
  endfunction

  function automatic int expected_last_entry(input int index);
    return int'(cell_memory[index][447:416]);
  endfunction

  function automatic logic [31:0] expected_word(input int index, input int word);
    return cell_memory[index][415 - 32 * word -: 32];
  endfunction

  // the first low word after this ends the current stream
  task automatic monitor_expect_reset();
    monitor_reset_expected = 1'b1;
  endtask

  task automatic monitor_cut(input int index);
    while (expected_next < index && expected_next < cell_count) begin
      if (!expected_optional(expected_next)) begin
        fail($sformatf("expected cell %0d (serial %08x) never delivered before the cut", expected_next,
                       expected_word(expected_next, 1)));
      end
      expected_next++;
    end
  endtask

  task automatic monitor_data_cell();
    logic [31:0] words [0:12];
    bit matched;
    for (int word = 0; word < 13; word++) begin
      int base;
      base = word == 0 ? 0 : 1 + 4 * word;
      words[word] = {monitor_buffer[base], monitor_buffer[base + 1], monitor_buffer[base + 2],
                     monitor_buffer[base + 3]};
    end
    matched = 1'b0;
    while (expected_next < cell_count) begin
      bit same;
      same = 1'b1;
      for (int word = 0; word < 13; word++) begin
        if (words[word] !== expected_word(expected_next, word)) begin
          same = 1'b0;
        end
      end
      if (same) begin
        matched = 1'b1;
        break;
      end
      if (!expected_optional(expected_next)) begin
        break;
      end
      expected_next++;
    end
    if (!matched) begin
      if (expected_next < cell_count) begin
        int differs;
        differs = 0;
        for (int word = 12; word >= 0; word--) begin
          if (words[word] !== expected_word(expected_next, word)) begin
            differs = word;
          end
        end
        fail($sformatf("cell out with header %08x serial %08x, expected header %08x serial %08x (word %0d %08x, expected %08x)",
                       words[0], words[1], expected_word(expected_next, 0), expected_word(expected_next, 1), differs,
                       words[differs], expected_word(expected_next, differs)));
      end else begin
        fail($sformatf("cell out with header %08x serial %08x after the last expected cell", words[0], words[1]));
      end
      return;
    end
    if (expected_timed(expected_next)) begin
      int latency;
      latency = cell_start_edge - taken_edge[expected_last_entry(expected_next)];
      if (latency < IDLE_LATENCY_MIN || latency > IDLE_LATENCY_MAX) begin
        fail($sformatf("cell serial %08x on its own started %0d line clocks after its last byte, expected %0d to %0d",
                       words[1], latency, IDLE_LATENCY_MIN, IDLE_LATENCY_MAX));
      end
    end
    if (expected_connection(expected_next) >= 0) begin
      delivered_by_connection[expected_connection(expected_next)]++;
    end
    delivered_time[delivered] = $realtime;
    delivered++;
    expected_next++;
  endtask

  task automatic monitor_cell_done();
    logic [31:0] header;
    header = {monitor_buffer[0], monitor_buffer[1], monitor_buffer[2], monitor_buffer[3]};
    if (monitor_buffer[4] !== hec(header)) begin
      fail($sformatf("cell out with header %08x has HEC %02x, expected %02x", header, monitor_buffer[4], hec(header)));
      return;
    end
    if (header == 32'h0000_0001) begin
      idle_cells_out++;
      for (int index = 5; index < 53; index++) begin
        if (monitor_buffer[index] !== 8'h6A) begin
          fail($sformatf("idle cell out with payload byte %0d = %02x", index - 5, monitor_buffer[index]));
          return;
        end
      end
      return;
    end
    monitor_data_cell();
  endtask

  task automatic output_monitor();
    forever begin
      @(negedge cell_clk_o);
      if (!monitor_enabled) begin
        continue;
      end
      if (!monitor_hunting && monitor_reset_expected && cell_data_o === 32'h0 && cell_soc_o === 1'b0) begin
        monitor_hunting = 1'b1;
        monitor_reset_expected = 1'b0;
      end
      if (monitor_hunting) begin
        if (cell_data_o === 32'h0 && cell_soc_o === 1'b0) begin
          monitor_saw_low = 1'b1;
        end
        if (!(monitor_saw_low && cell_soc_o === 1'b1)) begin
          continue;
        end
        monitor_hunting = 1'b0;
        monitor_byte = 0;
        monitor_cells = 0;
      end
      begin
        bit starts;
        starts = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (monitor_byte == 0) begin
            starts = 1'b1;
            cell_start_edge = line_edges;
            if (lane != monitor_cells % 4) begin
              fail($sformatf("cell %0d starts in lane %0d", monitor_cells, lane));
            end
          end
          monitor_buffer[monitor_byte] = cell_data_o[31 - 8 * lane -: 8];
          monitor_byte++;
          if (monitor_byte == 53) begin
            monitor_byte = 0;
            monitor_cells++;
            monitor_cell_done();
          end
        end
        if (cell_soc_o !== starts) begin
          fail($sformatf("cell_soc_o is %b in a word where a cell start is %0s", cell_soc_o,
                         starts ? "present" : "absent"));
        end
      end
    end
  endtask

  // until every required cell below the bound has come
  task automatic wait_delivered(input int bound, input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    bound = bound > cell_count ? cell_count : bound;
    while ($realtime < limit) begin
      int index;
      index = expected_next;
      while (index < bound && expected_optional(index)) begin
        index++;
      end
      if (index >= bound) begin
        #(2000.0);
        return;
      end
      #(1000.0);
    end
    fail($sformatf("expected cell %0d (serial %08x) not delivered", expected_next, expected_word(expected_next, 1)));
    monitor_cut(bound);
  endtask

  task automatic wait_all_delivered(input real timeout_us);
    wait_delivered(cell_count, timeout_us);
    monitor_cut(cell_count);
  endtask

  task automatic check_outputs_low(input real duration_ns);
    realtime limit;
    int edges;
    limit = $realtime + duration_ns;
    edges = 0;
    while ($realtime < limit) begin
      @(negedge cell_clk_o);
      edges++;
      if (cell_data_o !== 32'h0 || cell_soc_o !== 1'b0) begin
        fail($sformatf("outputs %08x soc %b while the line domain is in reset", cell_data_o, cell_soc_o));
        return;
      end
    end
    if (edges == 0) begin
      fail("cell_clk_o stopped while the line domain is in reset");
    end
  endtask

  // SPI host, mode 0 at 10 MHz
  task automatic spi_frame(input logic [7:0] opcode, input logic [15:0] address, input logic [63:0] data,
                           output logic [63:0] read_data);
    logic [95:0] bits;
    int length;
    bit reading;
    reading = opcode == OP_READ;
    bits = reading ? {opcode, address, 72'h0} : {opcode, address, data, 8'h0};
    length = reading ? 96 : 88;
    read_data = '0;
    spi_cs_n_i = 1'b0;
    spi_mosi_i = bits[95];
    #(SPI_LEAD);
    for (int index = 0; index < length; index++) begin
      spi_sclk_i = 1'b1;
      if (reading && index >= 32) begin
        read_data = {read_data[62:0], spi_miso_o};
      end else if (spi_miso_o !== 1'b0) begin
        fail($sformatf("spi_miso_o high outside read data (bit %0d of opcode %02x)", index, opcode));
      end
      #(SPI_HALF);
      spi_sclk_i = 1'b0;
      spi_mosi_i = index + 1 < 96 ? bits[94 - index] : 1'b0;
      #(SPI_HALF);
    end
    spi_mosi_i = 1'b0;
    spi_cs_n_i = 1'b1;
    #(SPI_GAP);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [63:0] data);
    logic [63:0] unused;
    spi_frame(OP_WRITE, address, data, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [63:0] data);
    spi_frame(OP_READ, address, 64'h0, data);
  endtask

  // host operations of one group in the case file
  task automatic run_ops(input int group);
    for (int index = 0; index < op_count; index++) begin
      logic [175:0] op;
      logic [7:0] kind;
      logic [15:0] address;
      logic [63:0] low;
      logic [63:0] high;
      logic [63:0] value;
      logic [63:0] field;
      int shift;
      int width;
      op = op_memory[index];
      if (int'(op[175:168]) != group) begin
        continue;
      end
      kind = op[167:160];
      address = op[159:144];
      shift = int'(op[143:136]);
      width = int'(op[135:128]);
      low = op[127:64];
      high = op[63:0];
      if (kind != OP_READ && kind != OP_READ_MASKED && kind != OP_READ_HALVES) begin
        spi_frame(kind, address, low, value);
        continue;
      end
      spi_read(address, value);
      if (kind == OP_READ_HALVES) begin
        if (value[31:0] < low[31:0] || value[31:0] > high[31:0] || value[63:32] < low[63:32]
            || value[63:32] > high[63:32]) begin
          fail($sformatf("read %04x = %016x, expected bits 31:0 %0d to %0d and bits 63:32 %0d to %0d", address,
                         value, low[31:0], high[31:0], low[63:32], high[63:32]));
        end
        continue;
      end
      if (kind == OP_READ_MASKED) begin
        if ((value & high) !== low) begin
          fail($sformatf("read %04x = %016x, expected %016x under mask %016x", address, value, low, high));
        end
        continue;
      end
      field = value >> shift;
      if (width < 64) begin
        field = field & ((64'h1 << width) - 64'h1);
      end
      if (field < low || field > high) begin
        fail($sformatf("read %04x bits %0d+:%0d = %0d (%016x), expected %0d to %0d", address, shift, width,
                       field, value, low, high));
      end
    end
  endtask

  task automatic wait_ready(input logic [1:0] state, input real delay_us);
    logic [63:0] status;
    #(delay_us * 1000.0);
    for (int attempt = 0; attempt < 30; attempt++) begin
      spi_read(REG_STATUS, status);
      if (status[3]) begin
        if (status[1:0] !== state || status[2] !== 1'b1 || status[5:4] !== 2'b00) begin
          fail($sformatf("STATUS %02x when the datapath became ready", status[7:0]));
        end
        return;
      end
    end
    fail("DATAPATH_READY never rose");
    finish_run();
  endtask

  // JTAG, with TDO taken just before the falling edge of TCK
  task automatic jtag_clock(input bit tms, input bit tdi, output logic tdo);
    tms_i = tms;
    tdi_i = tdi;
    #(TCK_HALF);
    tck_i = 1'b1;
    #(TCK_HALF - 5.0);
    tdo = tdo_o;
    #5.0;
    tck_i = 1'b0;
  endtask

  task automatic jtag_idle(input int cycles);
    logic unused;
    for (int index = 0; index < cycles; index++) begin
      jtag_clock(1'b0, 1'b0, unused);
    end
  endtask

  task automatic check_tdo_released(input string where);
    #1.0;
    if (tdo_o !== 1'b1) begin
      fail($sformatf("tdo_o driven %b in %0s", tdo_o, where));
    end
  endtask

  task automatic jtag_reset();
    logic unused;
    for (int index = 0; index < 5; index++) begin
      jtag_clock(1'b1, 1'b0, unused);
    end
    check_tdo_released("Test-Logic-Reset");
    jtag_clock(1'b0, 1'b0, unused);
    check_tdo_released("Run-Test/Idle");
  endtask

  // one IR or DR scan from Run-Test/Idle back to Run-Test/Idle
  realtime update_time = 0.0;
  int      update_core_edges = 0;

  task automatic jtag_scan(input bit instruction, input int length, input logic [127:0] data_in,
                           output logic [127:0] data_out);
    logic tdo;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, tdo);
    if (instruction) begin
      jtag_clock(1'b1, 1'b0, tdo);
    end
    jtag_clock(1'b0, 1'b0, tdo);
    check_tdo_released(instruction ? "Capture-IR" : "Capture-DR");
    jtag_clock(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      jtag_clock(index == length - 1, data_in[index], tdo);
      if (tdo !== 1'b0 && tdo !== 1'b1) begin
        fail($sformatf("tdo_o is %b in a shift state", tdo));
      end
      data_out[index] = tdo;
    end
    check_tdo_released(instruction ? "Exit1-IR" : "Exit1-DR");
    jtag_clock(1'b1, 1'b0, tdo);
    update_time = $realtime;
    update_core_edges = core_edges;
    check_tdo_released(instruction ? "Update-IR" : "Update-DR");
    jtag_clock(1'b0, 1'b0, tdo);
    check_tdo_released("Run-Test/Idle");
  endtask

  task automatic jtag_instruction(input logic [IR_LENGTH-1:0] instruction);
    logic [127:0] captured;
    jtag_scan(1'b1, IR_LENGTH, {{(128 - IR_LENGTH){1'b0}}, instruction}, captured);
    if (captured[IR_LENGTH-1:0] !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %b, expected %b", captured[IR_LENGTH-1:0], IR_CAPTURE));
    end
  endtask

  // bring-up shared by every run
  //
  // Both resets start high and fall after a few ns. A two-state simulator gives a reset held low
  // from time zero no edge, and the TAP, with no TCK running, would never reset.
  task automatic bring_up();
    logic [63:0] value;
    #5.0;
    rst_n_i = 1'b0;
    trst_n_i = 1'b0;
    #95.0;
    trst_n_i = 1'b1;
    #400.0;
    rst_n_i = 1'b1;
    wait_ready(plan[PLAN_BRING_UP_STATE][1:0], 80.0);
    spi_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %016x", value));
    end
    run_ops(0);
  endtask

  // scenarios

  task automatic scenario_workload();
    int first;
    int last;
    real rate;
    play_through(1);
    wait_segment(2);
    wait_all_delivered(100.0);
    first = parameter_word(0);
    last = parameter_word(1);
    if (delivered <= last) begin
      fail($sformatf("only %0d cells delivered for the throughput window", delivered));
    end else begin
      rate = real'(last - first) / ((delivered_time[last] - delivered_time[first]) / 1000.0);
      $display("FIGURE sustained_mcells_per_s %0.3f", rate);
      if (rate < 5.651) begin
        fail($sformatf("sustained rate %0.3f Mcell/s below 5.651", rate));
      end
    end
    run_ops(1);
  endtask

  task automatic scenario_burst();
    spi_write(REG_CONTROL, 64'h2);
    run_ops(2);
    spi_write(REG_CONTROL, 64'h0);
    play_through(1);
    wait_ready(2'b11, 70.0);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  task automatic scenario_traffic();
    play_through(1);
    wait_segment(2);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  // host actions at markers
  task automatic stepping_reads(input logic [15:0] address, input int connection);
    logic [63:0] value;
    logic [31:0] previous;
    previous = 0;
    for (int round = 0; round < 4; round++) begin
      int low;
      int high;
      int start_position;
      start_position = line_position;
      low = 0;
      high = 0;
      if (connection >= 0) begin
        low = delivered_by_connection[connection];
      end
      spi_read(address, value);
      for (int index = 0; index < cell_count; index++) begin
        if (connection >= 0 && expected_connection(index) != connection) begin
          continue;
        end
        if (expected_last_entry(index) < line_position) begin
          high++;
        end
        if (connection < 0 && expected_last_entry(index) + 16 < start_position) begin
          low++;
        end
      end
      if (int'(value[31:0]) < low || int'(value[31:0]) > high) begin
        fail($sformatf("read %04x while stepping = %0d, expected %0d to %0d", address, value[31:0], low, high));
      end
      if (round > 0 && value[31:0] < previous) begin
        fail($sformatf("read %04x went back from %0d to %0d", address, previous, value[31:0]));
      end
      previous = value[31:0];
    end
  endtask

  task automatic check_tat_near_time(input int connection, input int increment);
    logic [63:0] now;
    logic [63:0] tat;
    int distance;
    spi_read(REG_TIME, now);
    spi_read(16'h3000 + 16'(connection), tat);
    distance = int'(tat[31:0] - now[31:0]);
    if (distance < 0 || distance > 2000 + increment) begin
      fail($sformatf("peak TAT of connection %0d is %0d cycles from the time read before it", connection, distance));
    end
  endtask

  task automatic marker_actions(input int markers);
    for (int marker = 0; marker < markers; marker++) begin
      int kind;
      int argument;
      wait_marker(marker);
      kind = parameter_word(8 + marker);
      argument = parameter_word(40 + marker);
      case (kind)
        1: run_ops(2 + marker);
        2: stepping_reads(argument[15:0], (argument >> 16) == 32'hFFFF ? -1 : argument >> 16);
        3: check_tat_near_time(argument & 32'hFFFF, argument >> 16);
        default: ;
      endcase
    end
  endtask

  task automatic scenario_host();
    play_through(1);
    marker_actions(parameter_word(2));
    wait_segment(2);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  task automatic scenario_reset_core();
    logic [63:0] value;
    play_through(1);
    wait_marker(0);
    monitor_expect_reset();
    rst_n_i = 1'b0;
    monitor_cut(parameter_word(0));
    #100.0;
    if (cell_data_o !== 32'h0 || cell_soc_o !== 1'b0 || spi_miso_o !== 1'b0) begin
      fail("outputs not low while rst_n_i is low");
    end
    #200.0;
    @(posedge core_clk_i);
    #0.5;
    rst_n_i = 1'b1;
    spi_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID read started with the release of rst_n_i gave %016x", value));
    end
    run_ops(2);
    wait_ready(2'b11, 10.0);
    wait_delivered(parameter_word(1), 30.0);
    play_through(3);
    wait_segment(4);
    wait_all_delivered(50.0);
    run_ops(1);
    reset_sweep();
  endtask

  // rst_n_i pulses at points of the core cycle spread over a cell period near the end of a burst of
  // back-to-back cells, so that some fall in a cycle that presents a counter and TAT write-back
  real reset_points [0:3] = '{0.1, 0.6, 0.3, 0.9};

  task automatic reset_sweep();
    monitor_enabled = 1'b0;
    play_through(parameter_word(3));
    for (int trial = 0; trial < parameter_word(2); trial++) begin
      int markers;
      markers = markers_played;
      wait (markers_played > markers);
      repeat (9 + trial / 2) @(posedge core_clk_i);
      #(reset_points[trial % 4] * core_period);
      rst_n_i = 1'b0;
      #100.0;
      rst_n_i = 1'b1;
      wait_ready(2'b11, 80.0);
    end
    run_ops(3);
  endtask

  // LINE_RESET set at a marker, with the cells it cuts off dropped
  task automatic line_reset_at(input int marker, input int cut, input real low_ns);
    wait_marker(marker);
    monitor_expect_reset();
    spi_write(REG_CONTROL, 64'h1);
    #1000.0;
    monitor_cut(cut);
    check_outputs_low(low_ns);
  endtask

  task automatic scenario_reset_line();
    play_through(1);
    line_reset_at(0, parameter_word(0), 2000.0);
    run_ops(2);
    spi_write(REG_CONTROL, 64'h0);
    wait_delivered(parameter_word(2), 30.0);
    play_through(3);
    line_reset_at(1, parameter_word(1), 500.0);
    wait_marker(2);
    spi_write(REG_CONTROL, 64'h0);
    run_ops(3);
    wait_segment(4);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  // The sweep may clamp a TAT again after the pass, so the bound is taken from a later time read.
  task automatic check_tats_after_pass(input logic [31:0] before_release);
    logic [63:0] tats [0:15];
    logic [63:0] value;
    logic [31:0] floor;
    logic [31:0] span;
    for (int index = 0; index < parameter_word(4); index++) begin
      spi_read(16'h3000 + 16'(parameter_word(5 + index)), tats[index]);
    end
    spi_read(REG_TIME, value);
    floor = before_release - 32'h4000_0000;
    span = value[31:0] - before_release;
    for (int index = 0; index < parameter_word(4); index++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] tat;
        tat = tats[index][32 * half +: 32];
        if (tat - floor > span) begin
          fail($sformatf("TAT %0d of connection %0d is %08x, outside %08x to %08x after the pass", half,
                         parameter_word(5 + index), tat, floor, value[31:0] - 32'h4000_0000));
        end
      end
    end
  endtask

  // DATAPATH_RESET set at a marker, with the cells it cuts off dropped
  task automatic datapath_reset_at(input int marker, input int cut);
    wait_marker(marker);
    spi_write(REG_CONTROL, 64'h2);
    #400.0;
    monitor_cut(cut);
  endtask

  task automatic scenario_reset_datapath();
    logic [63:0] value;
    logic [31:0] before_release;
    play_through(1);
    datapath_reset_at(0, parameter_word(0));
    spi_write(REG_CONTROL, 64'h0);
    run_ops(2);
    wait_ready(2'b11, 60.0);
    wait_delivered(parameter_word(2), 30.0);
    play_through(3);
    datapath_reset_at(1, parameter_word(1));
    run_ops(3);
    #(real'(parameter_word(3)) * 1000.0);
    spi_read(REG_TIME, value);
    before_release = value[31:0];
    spi_write(REG_CONTROL, 64'h0);
    wait_ready(2'b11, 80.0);
    check_tats_after_pass(before_release);
    run_ops(4);
    wait_delivered(parameter_word(20), 30.0);
    play_through(5);

    // set and released while the line clock is stopped
    datapath_reset_at(2, parameter_word(21));
    spi_write(REG_CONTROL, 64'h0);
    run_ops(5);
    wait_segment(6);
    wait_ready(2'b11, 40.0);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  // Back-to-back cells of one connection across the end of an initialization pass, first after
  // DATAPATH_RESET and then after rst_n_i, with that connection's passed counter read back to back
  // from 2 us before the pass ends. Between the two, the same with a disabled connection, whose
  // counters are read once in its drain. The pass end is timed from the write or release that
  // starts it.
  task automatic scenario_backlog();
    realtime pass_end;
    play_through(1);
    wait_segment(2);
    wait_delivered(parameter_word(5), 30.0);

    spi_write(REG_CONTROL, 64'h2);
    spi_write(REG_CONTROL, 64'h0);
    pass_end = $realtime - SPI_GAP + real'(parameter_word(3)) * core_period;
    #(pass_end - real'(parameter_word(0)) * core_period - $realtime);
    play_through(3);
    drain_reads(pass_end);
    wait_segment(4);
    wait_delivered(parameter_word(4), 30.0);

    // discarded cells only
    run_ops(2);
    spi_write(REG_CONTROL, 64'h2);
    spi_write(REG_CONTROL, 64'h0);
    pass_end = $realtime - SPI_GAP + real'(parameter_word(3)) * core_period;
    discard_drain(pass_end, 5, 3);
    wait_segment(6);

    run_ops(4);
    monitor_expect_reset();
    rst_n_i = 1'b0;
    #200.0;
    @(posedge core_clk_i);
    #0.5;
    rst_n_i = 1'b1;
    pass_end = $realtime + real'(parameter_word(3)) * core_period;
    discard_drain(pass_end, 7, 5);
    wait_segment(8);

    play_through(9);
    wait_marker(0);
    monitor_expect_reset();
    rst_n_i = 1'b0;
    monitor_cut(parameter_word(1));
    #200.0;
    @(posedge core_clk_i);
    #0.5;
    rst_n_i = 1'b1;
    pass_end = $realtime + real'(parameter_word(3)) * core_period;
    drain_reads(pass_end);
    wait_segment(10);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  task automatic drain_reads(input realtime pass_end);
    #(pass_end - 2000.0 - $realtime);
    stepping_reads(16'h4000 + 16'(parameter_word(2)), parameter_word(2));
  endtask

  // a burst from 500 core cycles before the pass end, and one read whose last address bit comes
  // a set number of core cycles after it
  task automatic discard_drain(input realtime pass_end, input int segment, input int group);
    #(pass_end - real'(parameter_word(0)) * core_period - $realtime);
    play_through(segment);
    #(pass_end + real'(parameter_word(6)) * core_period - SPI_LEAD - 23.0 * 2.0 * SPI_HALF - $realtime);
    run_ops(group);
  endtask

  // delineation and line_stop: host operations at each marker
  task automatic scenario_ops_at_markers();
    play_through(1);
    for (int marker = 0; marker < parameter_word(2); marker++) begin
      wait_marker(marker);
      run_ops(2 + marker);
    end
    wait_segment(2);
    wait_all_delivered(50.0);
    run_ops(1);
  endtask

  task automatic scenario_bist();
    logic [63:0] value;
    logic [127:0] status;
    realtime started;
    bit done;
    jtag_reset();
    play_through(1);
    wait_marker(0);
    jtag_instruction(IR_BIST);
    started = $realtime - 2.0 * TCK_HALF;
    #1000.0;
    monitor_cut(parameter_word(0));
    spi_read(REG_STATUS, value);
    if (value[5] !== 1'b1 || value[3] !== 1'b0) begin
      fail($sformatf("STATUS %02x during BIST", value[7:0]));
    end

    // DONE about 10,300 cycles after Update-IR, taken here as 0.8 to 1.25 times that
    done = 1'b0;
    for (int attempt = 0; attempt < 40 && !done; attempt++) begin
      realtime sampled;
      real cycles;
      #(1000.0);
      sampled = $realtime + SPI_LEAD + 23.0 * 2.0 * SPI_HALF;
      spi_read(REG_BIST, value);
      done = value[0];
      cycles = (sampled - started) / core_period;
      if (value[12] !== !value[0]) begin
        fail($sformatf("BIST register %04x has BUSY and DONE alike", value[12:0]));
      end
      if (done && cycles < 8240.0) begin
        fail($sformatf("BIST DONE already %0.0f cycles after Update-IR", cycles));
      end
      if (!done && cycles > 12875.0) begin
        fail($sformatf("BIST still busy %0.0f cycles after Update-IR", cycles));
      end
    end
    if (!done) begin
      fail("BIST never finished");
    end else if (value[12:1] !== 12'h0) begin
      fail($sformatf("BIST register %04x after the run", value[12:0]));
    end

    // the datapath stays held until another instruction is loaded
    spi_read(REG_STATUS, value);
    if (value[3] !== 1'b0) begin
      fail($sformatf("STATUS %02x after BIST with the BIST instruction still loaded", value[7:0]));
    end
    jtag_scan(1'b0, BIST_REGISTER_LENGTH, 128'h0, status);
    if (status[BIST_REGISTER_LENGTH-1:0] !== 1) begin
      fail($sformatf("BIST data register %03x after the run", status[BIST_REGISTER_LENGTH-1:0]));
    end
    jtag_instruction(IR_BYPASS);
    wait_ready(2'b11, 80.0);
    run_ops(2);
    play_through(3);
    wait_segment(4);
    wait_all_delivered(50.0);
    run_ops(1);

    // exact run length, once on each side of the DONE edge
    spi_write(REG_CONTROL, 64'h2);
    #2000.0;
    bist_done_at_edge(BIST_DONE_EDGE, 1'b1);
    bist_done_at_edge(BIST_DONE_EDGE - 1, 1'b0);
  endtask

  // DONE as the TAP sees it half a core period after a given core_clk_i edge
  //
  // Update-IR is placed half a core period after a core edge, so that edges after it count
  // without doubt, and the probing scan leaves Run-Test/Idle, where its synchronizer samples
  // DONE, half a period after the given edge.
  task automatic bist_done_at_edge(input int edge_number, input bit done);
    logic [127:0] status;
    realtime start;
    real lead;
    real offset;
    start = $realtime;
    jtag_instruction(IR_BYPASS);
    lead = update_time - start;
    offset = core_period / 2.0 - (lead - core_period * $floor(lead / core_period));
    if (offset < 0.0) begin
      offset += core_period;
    end
    @(posedge core_clk_i);
    #(offset);
    jtag_instruction(IR_BIST);
    wait (core_edges == update_core_edges + edge_number - 6);
    #(6.0 * core_period + core_period / 2.0 - TCK_HALF);
    jtag_scan(1'b0, 12, 128'h0, status);
    if (status[11:0] !== {11'h0, done}) begin
      fail($sformatf("BIST data register %03x half a cycle after core edge %0d of the run, expected %03x", status[11:0],
                     edge_number, {11'h0, done}));
    end
  endtask

  // JTAG
  function automatic logic [BOUNDARY_CELLS-1:0] pad_inputs();
    return {{(BOUNDARY_CELLS - FIRST_OUTPUT_CELL){1'b0}}, scan_en_i, spi_mosi_i, spi_cs_n_i, spi_sclk_i, rst_n_i, core_clk_i,
            line_data_i, line_valid_i, line_clk_i};
  endfunction

  function automatic logic [BOUNDARY_CELLS-1:0] pad_outputs();
    return {cell_data_o, cell_soc_o, cell_clk_o, spi_miso_o, {FIRST_OUTPUT_CELL{1'b0}}};
  endfunction

  task automatic check_driven_outputs(input logic [BOUNDARY_CELLS-1:0] pattern, input string where);
    logic [BOUNDARY_CELLS-1:0] seen;
    #1.0;
    seen = pad_outputs();
    if (seen[BOUNDARY_CELLS-1:FIRST_OUTPUT_CELL] !== pattern[BOUNDARY_CELLS-1:FIRST_OUTPUT_CELL]) begin
      fail($sformatf("%0s: output pads %09x, expected %09x", where, seen[BOUNDARY_CELLS-1:FIRST_OUTPUT_CELL],
                     pattern[BOUNDARY_CELLS-1:FIRST_OUTPUT_CELL]));
    end
  endtask

  task automatic check_idcode(input string after);
    logic [127:0] captured;
    jtag_scan(1'b0, 32, 128'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after %0s reads %08x", after, captured[31:0]));
    end
  endtask

  // boundary-register scan that captures the input pads and the given output cells
  task automatic boundary_scan(input string instruction, input logic [BOUNDARY_CELLS-1:0] output_cells,
                               input logic [BOUNDARY_CELLS-1:0] shift_in);
    logic [127:0] captured;
    logic [BOUNDARY_CELLS-1:0] expected;
    expected = pad_inputs();
    expected[BOUNDARY_CELLS-1:FIRST_OUTPUT_CELL] = output_cells[BOUNDARY_CELLS-1:FIRST_OUTPUT_CELL];
    jtag_scan(1'b0, BOUNDARY_CELLS, {{(128 - BOUNDARY_CELLS){1'b0}}, shift_in}, captured);
    if (captured[BOUNDARY_CELLS-1:0] !== expected) begin
      fail($sformatf("%0s captured %019x, expected %019x", instruction, captured[BOUNDARY_CELLS-1:0], expected));
    end
  endtask

  // trst_n_i low for 50 ns with TCK still, then one TCK with TMS low, which
  // leads from Test-Logic-Reset to Run-Test/Idle, and an IDCODE scan from there
  task automatic trst_pulse(input string where);
    logic unused;
    trst_n_i = 1'b0;
    #50.0;
    check_tdo_released({"trst_n_i low ", where});
    trst_n_i = 1'b1;
    jtag_clock(1'b0, 1'b0, unused);
    check_tdo_released({"Run-Test/Idle after trst_n_i ", where});
    check_idcode({"trst_n_i ", where});
  endtask

  task automatic scenario_jtag();
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [BOUNDARY_CELLS-1:0] first;
    logic [BOUNDARY_CELLS-1:0] second;
    logic [BOUNDARY_CELLS-1:0] outputs;
    logic [63:0] value;
    logic unused;
    int idle_before;

    // IDCODE after trst_n_i
    jtag_clock(1'b0, 1'b0, unused);
    check_tdo_released("Run-Test/Idle after trst_n_i");
    check_idcode("trst_n_i");

    // BYPASS delays TDI by one bit after a captured zero
    jtag_instruction(IR_BYPASS);
    pattern = 128'h0;
    pattern[15:0] = 16'b0110_1001_1100_1010;
    jtag_scan(1'b0, 17, pattern, captured);
    if (captured[16:0] !== {pattern[15:0], 1'b0}) begin
      fail($sformatf("BYPASS shifted out %05x for %04x", captured[16:0], pattern[15:0]));
    end

    // trst_n_i and the TMS reset both return to IDCODE
    trst_pulse("in Run-Test/Idle");
    jtag_instruction(IR_BYPASS);
    jtag_reset();
    check_idcode("Test-Logic-Reset");

    // trst_n_i in the middle of a data scan resets the controller itself:
    // after it, TMS low for one TCK leads to Run-Test/Idle and not on in Shift-DR
    jtag_instruction(IR_BYPASS);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    #1.0;
    if (tdo_o !== 1'b0) begin
      fail($sformatf("tdo_o is %b in Shift-DR with BYPASS holding 0, before trst_n_i", tdo_o));
    end
    trst_pulse("in Shift-DR");

    // SAMPLE with both functional clocks held low and known input values
    jtag_instruction(IR_SAMPLE);
    monitor_enabled = 1'b0;
    line_clock_hold = 1'b1;
    core_clock_run = 1'b0;
    #100.0;
    force line_valid_i = 1'b1;
    force line_data_i = 32'hA5C3_0F96;
    spi_mosi_i = 1'b1;
    scan_en_i = 1'b1;
    #50.0;
    outputs = pad_outputs();
    first = {BOUNDARY_CELLS{1'b0}};
    for (int index = 0; index < BOUNDARY_CELLS; index++) begin
      first[index] = ((index * 7) % 5) < 2;
    end
    boundary_scan("SAMPLE", outputs, first);
    check_driven_outputs(outputs, "after PRELOAD");

    // EXTEST drives the preloaded values and captures the update stage
    jtag_instruction(IR_EXTEST);
    check_driven_outputs(first, "EXTEST with the first pattern");
    force line_data_i = 32'h5A3C_F069;
    force line_valid_i = 1'b0;
    spi_mosi_i = 1'b0;
    scan_en_i = 1'b0;
    #50.0;
    second = ~first;
    boundary_scan("EXTEST", first, second);
    check_driven_outputs(second, "EXTEST with the second pattern");

    // back to functional outputs
    jtag_instruction(IR_BYPASS);
    release line_data_i;
    release line_valid_i;
    core_clock_run = 1'b1;
    line_clock_hold = 1'b0;
    jtag_reset();

    // a line reset restarts the cell stream so that the monitor can follow it again
    idle_before = idle_cells_out;
    monitor_hunting = 1'b1;
    monitor_saw_low = 1'b0;
    monitor_enabled = 1'b1;
    spi_write(REG_CONTROL, 64'h1);
    #1000.0;
    check_outputs_low(1000.0);
    spi_write(REG_CONTROL, 64'h0);
    #5000.0;
    if (monitor_hunting || idle_cells_out == idle_before) begin
      fail("no cell stream after the line reset that follows EXTEST");
    end

    // with no cell in flight both FIFO handshakes still close
    spi_read(REG_STATUS, value);
    if (value[3:2] !== 2'b11) begin
      fail($sformatf("STATUS %02x after a line reset with the part idle", value[7:0]));
    end

    // test mode loses the functional state, and rst_n_i brings the part back
    monitor_enabled = 1'b0;
    jtag_instruction(IR_SCAN_MODE);
    scan_en_i = 1'b1;
    #2000.0;
    scan_en_i = 1'b0;
    #500.0;
    jtag_instruction(IR_BYPASS);
    rst_n_i = 1'b0;
    #200.0;
    rst_n_i = 1'b1;
    monitor_hunting = 1'b1;
    monitor_saw_low = 1'b0;
    monitor_enabled = 1'b1;
    idle_before = idle_cells_out;
    wait_ready(2'b11, 80.0);
    if (monitor_hunting || idle_cells_out == idle_before) begin
      fail("no cell stream after rst_n_i following SCAN_MODE");
    end
    run_ops(1);
  endtask

  // run selection

  initial begin
    string path;
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    path = {"tests/cases/", test_name, "_plan.hex"};
    $readmemh(path, plan);
    path = {"tests/cases/", test_name, "_line.hex"};
    $readmemh(path, line_memory);
    path = {"tests/cases/", test_name, "_cells.hex"};
    $readmemh(path, cell_memory);
    path = {"tests/cases/", test_name, "_ops.hex"};
    $readmemh(path, op_memory);
    cell_count = int'(plan[PLAN_CELLS]);
    op_count = int'(plan[PLAN_OPS]);
    if (plan[PLAN_ENTRIES] == 0 || plan[PLAN_ENTRIES] > MAX_ENTRIES || cell_count > MAX_CELLS || op_count > MAX_OPS) begin
      $display("BENCH FAIL case files for %0s missing or too large", test_name);
      $finish;
    end
    for (int index = 0; index <= 1024; index++) begin
      delivered_by_connection[index] = 0;
    end
    $display("BENCH test %0s, core clock %0.3f ns, %0d line entries, %0d expected cells", test_name,
             core_period, plan[PLAN_ENTRIES], cell_count);
    limit_us = real'(plan[PLAN_WATCHDOG_US]);
    fork
      line_player();
      output_monitor();
      begin
        #(limit_us * 1000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    bring_up();
    case (test_name)
      "workload": scenario_workload();
      "burst": scenario_burst();
      "policing": scenario_traffic();
      "host": scenario_host();
      "reset_core": scenario_reset_core();
      "reset_line": scenario_reset_line();
      "reset_datapath": scenario_reset_datapath();
      "delineation", "line_stop": scenario_ops_at_markers();
      "bist": scenario_bist();
      "jtag": scenario_jtag();
      "backlog": scenario_backlog();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
