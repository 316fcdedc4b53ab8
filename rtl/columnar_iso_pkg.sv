// Shared sizes and formats

package columnar_iso_pkg;

  // grid and events
  localparam int GRID_BINS = 32;
  localparam int BANKS = 16;
  localparam int BANK_WORDS = 64;
  localparam int TILES = 64;
  localparam int MAX_CANDIDATES = 64;
  localparam int VERTICES = 64;

  // density regions, set from the first synthesis
  localparam int TILES_PER_REGION = 32;
  localparam int REGIONS = TILES / TILES_PER_REGION;
  localparam int TILES_PER_REGION_LOG2 = (TILES_PER_REGION == 8) ? 3 : (TILES_PER_REGION == 16) ? 4 : 5;

  // event schedule, in cycles from the first word on the port
  localparam int LAST_DEPOSIT_CYCLE = 255;
  localparam int FIRST_RESULT_CYCLE = 344;
  localparam int BUSY_CYCLES = 408;
  localparam int RESET_WINDOW_CYCLES = 64;

  // object kinds
  localparam logic [1:0] KIND_TRACK = 2'd0;
  localparam logic [1:0] KIND_NEUTRAL = 2'd1;
  localparam logic [1:0] KIND_CANDIDATE = 2'd2;
  localparam logic [1:0] KIND_EMPTY = 2'd3;

  // error bits
  localparam int ERR_EVENT_BUSY = 0;
  localparam int ERR_EVENT_BIST = 1;
  localparam int ERR_EVENT_RESET = 2;
  localparam int ERR_WORD = 3;
  localparam int ERR_CANDIDATE = 4;
  localparam int ERR_WEIGHT = 5;
  localparam int ERRORS = 6;

endpackage
