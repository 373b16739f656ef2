package hx_pkg;

  // sizing
  localparam int BANDS = 8;
  localparam int BAND_BITS = 5;
  localparam int BANKS = 4;
  localparam int BANK_BANDS = BANDS / BANKS;
  localparam int CHUNKS = 16;
  localparam int CHUNK_ENTRIES = 8;
  localparam int STACK_FRAMES = 64;
  localparam int FIFO_WORDS = 32;
  localparam int MAX_BURSTS = 8;
  localparam int SCAN_CHAINS = 17;

  // window error flags
  localparam int ERROR_DEPTH = 0;
  localparam int ERROR_OVERFLOW = 1;
  localparam int ERROR_READ = 2;
  localparam int ERROR_FORMAT = 3;
  localparam int ERROR_COMMAND = 4;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_DB_BASE = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_WINDOWS = 8'h04;
  localparam logic [7:0] REG_DROPS = 8'h05;

  localparam logic [31:0] ID_VALUE = {16'h4858, 8'h01, 8'(BANDS)};

endpackage
