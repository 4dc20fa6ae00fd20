// Memory BIST on a netlist, started and read through the TAP
`timescale 1ns / 1ps
`include "tap_values.svh"

module bist_tb;

  localparam real CORE_PERIOD = 9.645;
  localparam real LINE_PERIOD = 12.860;
  localparam real TCK_HALF = 50.0;
  localparam int MACROS = 11;
  localparam int POLL_INTERVAL = 25;
  localparam int POLL_LIMIT = 60;

  // March C- makes ten accesses of every address: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0.
  // BIST_EN stands two cycles before the first and four after the last.
  localparam int MARCH_OPERATIONS = 10 * 1024;
  localparam int BIST_EN_CYCLES = 2 + MARCH_OPERATIONS + 4;

  localparam int STUCK_BIT = 5;

  // FAIL bit order of the BIST register
  function automatic string macro_name(input int macro);
    case (macro)
      0: return "input FIFO";
      1: return "output FIFO";
      2: return "contract";
      3: return "peak TATs";
      4: return "sustained TATs";
      5: return "passed counters";
      6: return "non-conforming counters";
      default: return $sformatf("way %0d", macro - 7);
    endcase
  endfunction

  function automatic int macro_depth(input int macro);
    if (macro < 2) begin
      return 256;
    end else if (macro < 7) begin
      return 1024;
    end
    return 512;
  endfunction

  `include "crossbill_upc_ports.svh"

  pullup (tdo_o);

  always #(CORE_PERIOD / 2.0) core_clk_i = !core_clk_i;
  always #(LINE_PERIOD / 2.0) line_clk_i = !line_clk_i;

  // macro BIST pins, and the data bit that +stuck_macro holds at 0
  //
  // A two-port macro gets the bit stuck on both ports, since BIST reads
  // the FIFOs through port A and the policer macros through port B.
  wire  [MACROS-1:0] bist_en_pin;
  wire  [MACROS-1:0] a_access;
  wire  [MACROS-1:0] b_access;
  logic [MACROS-1:0] stuck = '0;

  `define SINGLE_PORT_MACRO(index, macro) \
    assign bist_en_pin[index] = macro .A_BIST_EN; \
    assign a_access[index] = macro .A_BIST_MEN; \
    assign b_access[index] = 1'b0; \
    always @(posedge stuck[index]) force macro .A_DOUT[STUCK_BIT] = 1'b0;

  `define TWO_PORT_MACRO(index, macro) \
    assign bist_en_pin[index] = macro .A_BIST_EN; \
    assign a_access[index] = macro .A_BIST_MEN; \
    assign b_access[index] = macro .B_BIST_MEN; \
    always @(posedge stuck[index]) begin \
      force macro .A_DOUT[STUCK_BIT] = 1'b0; \
      force macro .B_DOUT[STUCK_BIT] = 1'b0; \
    end

  `TWO_PORT_MACRO(0, dut.\u_core.u_cell_buffer.u_input_fifo.u_macro.g_256x32.u_macro )
  `TWO_PORT_MACRO(1, dut.\u_core.u_cell_buffer.u_output_fifo.u_macro.g_256x32.u_macro )
  `SINGLE_PORT_MACRO(2, dut.\u_core.u_pipeline.u_policer.u_contract.g_1024x64.u_macro )
  `TWO_PORT_MACRO(3, dut.\u_core.u_pipeline.u_policer.u_peak_state.g_1024x32.u_macro )
  `TWO_PORT_MACRO(4, dut.\u_core.u_pipeline.u_policer.u_sustained_state.g_1024x32.u_macro )
  `TWO_PORT_MACRO(5, dut.\u_core.u_pipeline.u_policer.u_passed_counter.g_1024x32.u_macro )
  `TWO_PORT_MACRO(6, dut.\u_core.u_pipeline.u_policer.u_nonconforming_counter.g_1024x32.u_macro )
  `SINGLE_PORT_MACRO(7, dut.\u_core.u_pipeline.u_lookup.g_way[0].u_way.u_table.g_512x64.u_macro )
  `SINGLE_PORT_MACRO(8, dut.\u_core.u_pipeline.u_lookup.g_way[1].u_way.u_table.g_512x64.u_macro )
  `SINGLE_PORT_MACRO(9, dut.\u_core.u_pipeline.u_lookup.g_way[2].u_way.u_table.g_512x64.u_macro )
  `SINGLE_PORT_MACRO(10, dut.\u_core.u_pipeline.u_lookup.g_way[3].u_way.u_table.g_512x64.u_macro )

  `undef SINGLE_PORT_MACRO
  `undef TWO_PORT_MACRO

  // run state
  int      failures = 0;
  bit      counting = 1'b0;
  int      core_cycles = 0;
  int      done_cycle = -1;
  int      en_first = -1;
  int      en_last = -1;
  int      en_cycles = 0;
  int      en_mismatches = 0;
  int      accesses [MACROS];
  int      tck_count = 0;
  int      update_tck;
  int      update_core;
  int      capture_tck;

  task automatic fail(input string message);
    failures++;
    $display("BIST SIM FAIL %s (at %0.3f us)", message, $realtime / 1000.0);
  endtask

  // Pins are sampled at the bench's core clock edge, ahead of the flops'
  // output delay, so each sample is what the macros take on that edge.
  always @(posedge core_clk_i) begin
    if (counting) begin
      core_cycles++;
      if (bist_en_pin != '0) begin
        if (bist_en_pin != '1) begin
          en_mismatches++;
        end
        if (en_first < 0) begin
          en_first = core_cycles;
        end
        en_last = core_cycles;
        en_cycles++;
        for (int macro = 0; macro < MACROS; macro++) begin
          accesses[macro] += int'(a_access[macro]) + int'(b_access[macro]);
        end
      end
      if (done_cycle < 0 && dut.\u_core.u_bist.bist_done$_DFFE_PN0P_ .Q === 1'b1) begin
        done_cycle = core_cycles;
      end
    end
  end

  // JTAG, TDO taken just before the falling edge of TCK
  task automatic jtag_clock(input bit tms, input bit tdi, output logic tdo);
    tms_i = tms;
    tdi_i = tdi;
    #(TCK_HALF);
    tck_i = 1'b1;
    tck_count++;
    #(TCK_HALF - 5.0);
    tdo = tdo_o;
    #5.0;
    tck_i = 1'b0;
  endtask

  task automatic jtag_idle(input int cycles);
    logic unused;
    repeat (cycles) jtag_clock(1'b0, 1'b0, unused);
  endtask

  // one IR or DR scan from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_scan(input bit instruction, input int length, input logic [255:0] data_in,
                           output logic [255:0] data_out);
    logic tdo;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, tdo);
    if (instruction) begin
      jtag_clock(1'b1, 1'b0, tdo);
    end
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    capture_tck = tck_count;
    for (int index = 0; index < length; index++) begin
      jtag_clock(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    jtag_clock(1'b1, 1'b0, tdo);
    update_tck = tck_count;
    update_core = core_cycles;
    jtag_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [`TAP_IR_LENGTH-1:0] instruction);
    logic [255:0] captured;
    jtag_scan(1'b1, `TAP_IR_LENGTH, {{(256 - `TAP_IR_LENGTH){1'b0}}, instruction}, captured);
    if (captured[`TAP_IR_LENGTH-1:0] !== `TAP_IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %b, expected %b", captured[`TAP_IR_LENGTH-1:0], `TAP_IR_CAPTURE));
    end
  endtask

  // Length of a data register: the first lag at which a marker shifted in
  // comes out again.
  task automatic measure_length(input string name, input int expected);
    localparam logic [15:0] MARKER = 16'hB38F;
    logic [255:0] captured;
    int found;
    jtag_scan(1'b0, expected + 32, {240'h0, MARKER}, captured);
    found = -1;
    for (int lag = expected + 16; lag >= 0; lag--) begin
      if (captured[lag +: 16] === MARKER) begin
        found = lag;
      end
    end
    if (found != expected) begin
      fail($sformatf("%0s register shifts in %0d TCK, expected %0d", name, found, expected));
    end else begin
      $display("%0s register: %0d bits", name, found);
    end
  endtask

  initial begin
    logic [255:0] captured;
    logic [`TAP_BIST_LENGTH-1:0] status;
    logic [MACROS-1:0] expected_fail;
    int stuck_macro;
    int polls;
    int start_tck;
    int start_core;
    int tck_to_done;

    if (!$value$plusargs("stuck_macro=%d", stuck_macro)) begin
      stuck_macro = -1;
    end
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      accesses[macro] = 0;
    end

    // resets
    #5.0;
    rst_n_i = 1'b0;
    trst_n_i = 1'b0;
    #200.0;
    trst_n_i = 1'b1;
    #200.0;
    rst_n_i = 1'b1;

    // identification, instruction capture and register lengths
    jtag_idle(1);
    jtag_scan(1'b0, 32, '0, captured);
    if (captured[31:0] !== `TAP_IDCODE) begin
      fail($sformatf("IDCODE after trst_n_i reads %08x, expected %08x", captured[31:0], `TAP_IDCODE));
    end else begin
      $display("IDCODE %08x", captured[31:0]);
    end
    load_instruction(`TAP_BYPASS);
    measure_length("bypass", 1);
    load_instruction(`TAP_SAMPLE);
    measure_length("boundary", `TAP_BOUNDARY_LENGTH);
    load_instruction(`TAP_BYPASS);

    if (stuck_macro >= MACROS) begin
      fail($sformatf("there is no macro %0d to stick a bit in", stuck_macro));
    end else if (stuck_macro >= 0) begin
      $display("data bit %0d of the %0s macro stuck at 0", STUCK_BIT, macro_name(stuck_macro));
      stuck[stuck_macro] = 1'b1;
    end

    // BIST run, DONE polled on the TAP
    @(posedge core_clk_i);
    counting = 1'b1;
    load_instruction(`TAP_BIST);
    start_tck = update_tck;
    start_core = update_core;
    $display("BIST loaded, Update-IR at %0.3f us", $realtime / 1000.0);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
      jtag_idle(POLL_INTERVAL);
      jtag_scan(1'b0, `TAP_BIST_LENGTH, '0, captured);
      status = captured[`TAP_BIST_LENGTH-1:0];
      polls++;
    end
    tck_to_done = capture_tck - start_tck;
    if (status[0] !== 1'b1) begin
      fail($sformatf("DONE not seen after %0d TCK", tck_to_done));
    end else begin
      $display("DONE captured on the TAP %0d TCK after Update-IR, polled every %0d TCK", tck_to_done,
               POLL_INTERVAL + `TAP_BIST_LENGTH + 5);
    end

    // FAIL bits, and the register length with ones shifted in behind
    jtag_scan(1'b0, `TAP_BIST_LENGTH + 8, {256{1'b1}}, captured);
    status = captured[`TAP_BIST_LENGTH-1:0];
    if (captured[`TAP_BIST_LENGTH +: 8] !== 8'hFF) begin
      fail($sformatf("BIST register is not %0d bits long: %b", `TAP_BIST_LENGTH,
                     captured[`TAP_BIST_LENGTH + 8 - 1:0]));
    end
    if (status[0] !== 1'b1) begin
      fail("DONE fell before the second read");
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      logic fail_bit;
      fail_bit = status[1 + macro];
      $display("FAIL bit %2d %-24s %0s", macro, macro_name(macro), fail_bit === 1'b0 ? "pass" : "fail");
      if (fail_bit !== expected_fail[macro]) begin
        fail($sformatf("%0s macro: FAIL bit %0d reads %b, expected %b", macro_name(macro), macro, fail_bit,
                       expected_fail[macro]));
      end
    end

    // run length and accesses at the macro pins
    counting = 1'b0;
    $display("Update-IR to DONE: %0d core cycles", done_cycle - start_core);
    $display("BIST_EN high for %0d core cycles, from core cycle %0d to %0d after Update-IR", en_cycles,
             en_first - start_core, en_last - start_core);
    if (done_cycle < 0) begin
      fail("DONE never rose in the core domain");
    end
    if (en_cycles != BIST_EN_CYCLES || en_last - en_first + 1 != en_cycles) begin
      fail($sformatf("BIST_EN high for %0d cycles, expected %0d in one stretch", en_cycles, BIST_EN_CYCLES));
    end
    if (en_mismatches != 0) begin
      fail($sformatf("BIST_EN differs between macros in %0d cycles", en_mismatches));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (accesses[macro] != 10 * macro_depth(macro)) begin
        fail($sformatf("%0s macro took %0d BIST accesses, expected %0d", macro_name(macro), accesses[macro],
                       10 * macro_depth(macro)));
      end
    end

    // leaving BIST releases the datapath
    load_instruction(`TAP_BYPASS);
    jtag_idle(4);

    if (failures == 0) begin
      $display("BIST SIM PASS %0d macros, %0d core cycles to DONE, %0d TCK to DONE read", MACROS,
               done_cycle - start_core, tck_to_done);
    end else begin
      $display("BIST SIM FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
