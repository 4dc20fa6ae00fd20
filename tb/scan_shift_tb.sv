// Scan shift through all eight chains of a netlist, with each chain's flop count from +lengthN
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam logic [3:0] SCAN_MODE = 4'b1000;

  // Each chain takes its own 4,000-bit stretch of one PRBS-15 sequence, so no
  // stretch repeats within the run or appears in another chain at any lag.
  localparam int STREAM_LENGTH = 4000;
  localparam int MIN_COMPARED = 64;

  `include "crossbill_upc_ports.svh"

  int expected [CHAINS];
  int cycles;
  logic scan_in [CHAINS][STREAM_LENGTH];
  logic scan_out [CHAINS][STREAM_LENGTH];

  task automatic tck_cycle(input logic tms, input logic tdi);
    tms_i = tms;
    tdi_i = tdi;
    #50 tck_i = 1'b1;
    #50 tck_i = 1'b0;
  endtask

  // Smallest lag at which the chain output repeats its input to the end of
  // the run. The search runs down from the longest lag because a return from
  // inside a loop crashes vvp.
  function automatic int measured_length(input int chain);
    int found;
    bit match;
    found = -1;
    for (int lag = cycles - MIN_COMPARED; lag >= 0; lag--) begin
      match = 1'b1;
      for (int cycle = lag; cycle < cycles && match; cycle++) begin
        if (scan_out[chain][cycle] !== scan_in[chain][cycle - lag]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        found = lag;
      end
    end
    return found;
  endfunction

  initial begin
    int longest;
    int failures;
    logic [14:0] prbs;

    // expected lengths
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length) || length < 1) begin
        $display("SCAN SHIFT FAIL no length given for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
      if (length > longest) begin
        longest = length;
      end
    end
    cycles = 2 * longest + MIN_COMPARED;
    if (cycles > STREAM_LENGTH) begin
      $display("SCAN SHIFT FAIL chains of %0d flops need more than %0d cycles", longest, STREAM_LENGTH);
      $finish;
    end

    // input streams, x^15 + x^14 + 1
    prbs = 15'h7fff;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < STREAM_LENGTH; cycle++) begin
        scan_in[chain][cycle] = prbs[14];
        prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
      end
    end

    // SCAN_MODE through the TAP with the core held in reset
    #5 rst_n_i = 1'b0;
    trst_n_i = 1'b0;
    #100 trst_n_i = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, SCAN_MODE[bit_index]);
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);

    // In test mode the reset pad reaches every flop directly.
    #100 rst_n_i = 1'b1;
    #100 scan_en_i = 1'b1;
    #100;

    // Both clocks rise together 10 ns after the tester strobes the outputs
    // and drives the next input bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_out[chain][cycle] = cell_data_o[chain];
        line_data_i[chain] = scan_in[chain][cycle];
      end
      #10 {line_clk_i, core_clk_i} = 2'b11;
      #25 {line_clk_i, core_clk_i} = 2'b00;
      #5;
    end

    // Before the pattern arrives the outputs show the reset state, which is
    // unknown for flops without a reset, so only bits from the expected
    // length on are compared.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int unknown;
      int mismatches;
      measured = measured_length(chain);
      unknown = 0;
      mismatches = 0;
      for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
        logic value;
        value = scan_out[chain][cycle];
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
        end else if (value !== scan_in[chain][cycle - expected[chain]]) begin
          mismatches++;
        end
      end
      if (measured == expected[chain] && unknown == 0 && mismatches == 0) begin
        $display("chain %0d: %0d flops, measured %0d, PASS", chain, expected[chain], measured);
      end else begin
        string length_seen;
        length_seen = "no length";
        if (measured >= 0) begin
          length_seen = $sformatf("%0d", measured);
        end
        $display("chain %0d: %0d flops, measured %0s, %0d unknown and %0d wrong of %0d bits, FAIL",
                 chain, expected[chain], length_seen, unknown, mismatches, cycles - expected[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
