// Single-port SRAM macro with its output register and BIST check
module upc_sram_1p #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  parameter bit RETAINED = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         din,
  output logic [WIDTH-1:0]         dout_q,
  input  logic                     bist_en,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [9:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]     dout;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_pin_addr;
  logic [WIDTH-1:0]     bist_din;

  upc_bist_compare #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .read_data_q (dout_q),
    .pin_men     (bist_men),
    .pin_wen     (bist_wen),
    .pin_ren     (bist_ren),
    .pin_addr    (bist_pin_addr),
    .pin_din     (bist_din),
    .bist_fail   (bist_fail)
  );

  // output register at the macro pins
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  generate
    if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_pin_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end else begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_pin_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end
  endgenerate

  // Pin timing where the contents outlive rst_n_i. The macro takes MEN, WEN
  // and the address at the rising edge of its clock, so they may change only
  // in the time step of that edge. A change between edges, in either half of
  // the cycle, can corrupt the word being written. The edge time is kept as
  // bits by an assertion's pass action because synthesis reads no real
  // variable, and the pins mean nothing before the first edge.
  if (RETAINED) begin : g_pin_timing
    logic [63:0] clock_rise;
    logic        clocked = 1'b0;

    always_ff @(posedge clk) begin
      clocked <= 1'b1;
    end

    always @(posedge clk) begin
      assert (clk) clock_rise = $realtobits($realtime);
    end

    always @(men or wen or addr) begin
      assert (!clocked || $realtobits($realtime) == clock_rise);
    end
  end

endmodule
