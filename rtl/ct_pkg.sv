// ---------------------------------------------------------------------------
// ct_pkg.sv : shared sizes and record fields
// ---------------------------------------------------------------------------

package ct_pkg;

  // grid and lanes
  localparam int LANES        = 4;
  localparam int WORDS        = 64;
  localparam int PIXELS       = 256;
  localparam int TIME_W       = 18;
  localparam int MAX_PIXELS   = 16;

  // hit record
  localparam int HIT_CH_LSB   = 0;
  localparam int HIT_TIME_LSB = 7;
  localparam int HIT_Q_LSB    = 25;
  localparam int HIT_FLAG_LSB = 36;

  // bank word
  localparam int BW_TIME_LSB  = 0;
  localparam int BW_DIFF_LSB  = 18;
  localparam int BW_Q_LSB     = 36;
  localparam int BW_BIN_LSB   = 49;
  localparam int BW_FLAG_LSB  = 51;

  // cluster record
  localparam int CR_TIME_LSB  = 0;
  localparam int CR_SEED_LSB  = 18;
  localparam int CR_LAST_LSB  = 26;
  localparam int CR_SIZE_LSB  = 34;
  localparam int CR_Q_LSB     = 39;
  localparam int CR_ZERO_BIT  = 56;
  localparam int CR_CAP_BIT   = 57;
  localparam int CR_FLAG_LSB  = 58;
  localparam int CR_WIN_LSB   = 62;

  // memory BIST command bus, controller to collars
  localparam int BIST_ADDR_W      = 8;
  localparam int BIST_CMD_ENABLE  = 0;
  localparam int BIST_CMD_WRITE   = 1;
  localparam int BIST_CMD_DATA    = 2;
  localparam int BIST_CMD_CLEAR   = 3;
  localparam int BIST_CMD_FINAL   = 4;
  localparam int BIST_CMD_ADDR    = 5;
  localparam int BIST_CMD_W       = BIST_CMD_ADDR + BIST_ADDR_W;

  // wrapper instructions and MBIST data register
  localparam logic [2:0] WIR_BYPASS = 3'b000;
  localparam logic [2:0] WIR_MBIST  = 3'b001;
  localparam int         MBIST_DR_W = 33;

endpackage
