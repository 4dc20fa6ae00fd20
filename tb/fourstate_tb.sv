// Four-state check: no control output is unknown after reset, and TDO floats
// outside Shift-IR and Shift-DR
`timescale 1ns / 1ps

module fourstate_tb;

  `include "crossbill_upc_ports.svh"

  int failures = 0;

  always #4.8225 core_clk_i = ~core_clk_i;
  always #6.43 line_clk_i = ~line_clk_i;

  task automatic check(input bit good, input string message);
    if (!good) begin
      $display("FOURSTATE FAIL %s at %0t", message, $time);
      failures++;
    end
  endtask

  task automatic expect_known(input string what, input logic [33:0] value);
    check(!$isunknown(value), $sformatf("%s unknown: %b", what, value));
  endtask

  // TDO driven to 0 or 1, or else floating
  task automatic expect_tdo(input string state, input bit driven);
    check(driven ? !$isunknown(tdo_o) : tdo_o === 1'bz,
          $sformatf("tdo_o %s: %b, expected %0s", state, tdo_o, driven ? "0 or 1" : "z"));
  endtask

  task automatic tck_cycle(input logic tms);
    tms_i = tms;
    #50 tck_i = 1'b1;
    #50 tck_i = 1'b0;
  endtask

  // outputs sampled away from their launching edges
  task automatic check_outputs(input string when);
    repeat (40) begin
      @(negedge line_clk_i);
      expect_known({"cell outputs ", when}, {cell_clk_o, cell_soc_o, cell_data_o});
      expect_known({"spi_miso_o ", when}, {33'd0, spi_miso_o});
    end
  endtask

  // resets fall after time zero so that the asynchronous resets see an edge
  initial begin
    #5 rst_n_i = 1'b0;
    trst_n_i = 1'b0;
    #300 trst_n_i = 1'b1;
    #200 rst_n_i = 1'b1;
    #3000;

    check_outputs("after reset");
    expect_tdo("in Test-Logic-Reset", 1'b0);

    // Run-Test/Idle, then Select-DR, Capture-DR, Shift-DR on IDCODE
    tck_cycle(1'b0);
    expect_tdo("in Run-Test/Idle", 1'b0);
    tck_cycle(1'b1);
    tck_cycle(1'b0);
    tck_cycle(1'b0);
    #10 expect_tdo("in Shift-DR", 1'b1);
    repeat (8) begin
      tck_cycle(1'b0);
      #10 expect_tdo("in Shift-DR", 1'b1);
    end

    // Exit1-DR, Update-DR, Run-Test/Idle
    tck_cycle(1'b1);
    #10 expect_tdo("in Exit1-DR", 1'b0);
    tck_cycle(1'b1);
    tck_cycle(1'b0);
    #10 expect_tdo("back in Run-Test/Idle", 1'b0);

    check_outputs("after the DR scan");

    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
