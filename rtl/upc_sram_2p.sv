// Two-port SRAM macro with output registers on both ports and BIST check.
// BIST writes through one port and reads through the other, so that both
// ports' access paths are exercised; BIST_READ_PORT_B picks the read port,
// which must be the one clocked by the core clock.
module upc_sram_2p #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 32,
  parameter bit BIST_READ_PORT_B = 1'b1,
  parameter bit RETAINED = 1'b1
) (
  input  logic                     a_clk,
  input  logic                     a_men,
  input  logic                     a_wen,
  input  logic                     a_ren,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_din,
  output logic [WIDTH-1:0]         a_dout_q,
  input  logic                     b_clk,
  input  logic                     b_men,
  input  logic                     b_wen,
  input  logic                     b_ren,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  input  logic [WIDTH-1:0]         b_din,
  output logic [WIDTH-1:0]         b_dout_q,
  input  logic                     bist_clk,
  input  logic                     rst_n,
  input  logic                     bist_en,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [9:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]     a_dout;
  logic [WIDTH-1:0]     b_dout;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_pin_addr;
  logic [WIDTH-1:0]     bist_din;
  logic [WIDTH-1:0]     bist_read_data;
  logic                 a_bist_men;
  logic                 a_bist_wen;
  logic                 a_bist_ren;
  logic                 b_bist_men;
  logic                 b_bist_wen;
  logic                 b_bist_ren;

  assign bist_read_data = BIST_READ_PORT_B ? b_dout_q : a_dout_q;

  upc_bist_compare #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_bist (
    .clk         (bist_clk),
    .rst_n       (rst_n),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .read_data_q (bist_read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .pin_men     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pin_wen     (bist_wen),
    .pin_ren     (bist_ren),
    .pin_addr    (bist_pin_addr),
    .pin_din     (bist_din),
    .bist_fail   (bist_fail)
  );

  // writes on one port, reads on the other
  assign a_bist_men = BIST_READ_PORT_B ? bist_wen : bist_ren;
  assign a_bist_wen = BIST_READ_PORT_B ? bist_wen : 1'b0;
  assign a_bist_ren = BIST_READ_PORT_B ? 1'b0 : bist_ren;
  assign b_bist_men = BIST_READ_PORT_B ? bist_ren : bist_wen;
  assign b_bist_wen = BIST_READ_PORT_B ? 1'b0 : bist_wen;
  assign b_bist_ren = BIST_READ_PORT_B ? bist_ren : 1'b0;

  // output registers at the macro pins
  always_ff @(posedge a_clk) begin
    a_dout_q <= a_dout;
  end

  always_ff @(posedge b_clk) begin
    b_dout_q <= b_dout;
  end

  generate
    if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (bist_pin_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (b_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({WIDTH{1'b1}}),
        .B_BIST_CLK  (bist_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (bist_pin_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   ({WIDTH{1'b1}})
      );
    end else begin : g_1024x32
      RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (bist_pin_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (b_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({WIDTH{1'b1}}),
        .B_BIST_CLK  (bist_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (bist_pin_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   ({WIDTH{1'b1}})
      );
    end
  endgenerate

  // Pin timing where the contents outlive rst_n_i. Each port takes MEN, WEN
  // and the address at the rising edge of its own clock, so they may change
  // only in the time step of that edge. A change between edges, in either
  // half of the cycle, can corrupt the word being written. The edge times are
  // kept as bits by assertions' pass actions because synthesis reads no real
  // variable, and the pins mean nothing before the port's first edge.
  if (RETAINED) begin : g_pin_timing
    logic [63:0] a_clock_rise;
    logic [63:0] b_clock_rise;
    logic        a_clocked = 1'b0;
    logic        b_clocked = 1'b0;

    always_ff @(posedge a_clk) begin
      a_clocked <= 1'b1;
    end

    always_ff @(posedge b_clk) begin
      b_clocked <= 1'b1;
    end

    always @(posedge a_clk) begin
      assert (a_clk) a_clock_rise = $realtobits($realtime);
    end

    always @(posedge b_clk) begin
      assert (b_clk) b_clock_rise = $realtobits($realtime);
    end

    always @(a_men or a_wen or a_addr) begin
      assert (!a_clocked || $realtobits($realtime) == a_clock_rise);
    end

    always @(b_men or b_wen or b_addr) begin
      assert (!b_clocked || $realtobits($realtime) == b_clock_rise);
    end
  end

endmodule
