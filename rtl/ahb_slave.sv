// ---------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite slave for single word transfers
// ---------------------------------------------------------------------------

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // only bit 1 separates a transfer from IDLE and BUSY
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata
);

  // -------------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------------

  logic        transfer;
  logic        legal;
  logic        waiting;
  logic        first_error;
  logic [13:0] word_addr;
  logic        write;

  assign transfer    = hsel & hready & htrans[1];
  assign legal       = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign first_error = hresp & ~hreadyout;

  always_ff @(posedge clk) begin
    if (transfer & hreadyout) begin
      word_addr <= haddr[15:2];
      write     <= hwrite;
    end
  end

  // -------------------------------------------------------------------------
  // Data phase and response
  // -------------------------------------------------------------------------

  // The state is held in the three output flops: idle (1 0 0), waiting on
  // the bridge (0 0 1) and the two ERROR cycles (0 1 0, then 1 1 0).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      waiting   <= 1'b0;
    end else if (waiting) begin
      if (done) begin
        waiting   <= 1'b0;
        hreadyout <= ~error;
        hresp     <= error;
      end
    end else if (first_error) begin
      hreadyout <= 1'b1;
    end else if (transfer) begin
      waiting   <= legal;
      hreadyout <= 1'b0;
      hresp     <= ~legal;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (waiting & done & ~error & ~write) begin
      hrdata <= rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Transfer to the bridge
  // -------------------------------------------------------------------------

  // The master holds HWDATA through the wait states, so it is passed on
  // without a register.
  assign req       = waiting;
  assign req_write = write;
  assign req_addr  = {word_addr, 2'b00};
  assign req_wdata = hwdata;

endmodule
