// ---------------------------------------------------------------------------
// sram_64x64.sv : hit bank macro with registered read data
// ---------------------------------------------------------------------------

module sram_64x64 (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        sync_rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // -------------------------------------------------------------------------
  // Macro
  // -------------------------------------------------------------------------

  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // -------------------------------------------------------------------------
  // Read register
  // -------------------------------------------------------------------------

  logic read_last;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= bist_en ? (bist_men & bist_ren) : (men & ren);
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  // -------------------------------------------------------------------------
  // Test mode change
  // -------------------------------------------------------------------------

  logic enable_any;

  assign enable_any = men | bist_men;

  // A core reset drops A_BIST_EN and the enables at the same edge, which
  // the specification allows, so the check rests while either reset is low.
  bist_change_quiet : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n)
    bist_en == $past(bist_en) || (!enable_any && !$past(enable_any))
  ) else $error("memory enabled next to a change of A_BIST_EN");

endmodule
