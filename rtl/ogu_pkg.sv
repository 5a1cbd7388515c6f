// OGU shared definitions

package ogu_pkg;

  // size
  localparam int LANES = 4;
  localparam int SLOTS = 4096;
  localparam int CELLS = 2048;

  // exits that a lane can still deliver after the egress asks it to hold
  localparam int EXITS_IN_FLIGHT = 4;

  // chain tag kinds, towards an instance
  localparam logic [3:0] KIND_SLOT = 4'd0;
  localparam logic [3:0] KIND_PARTICLES = 4'd1;
  localparam logic [3:0] KIND_EVIDENCE = 4'd2;
  localparam logic [3:0] KIND_FRAME_START = 4'd3;
  localparam logic [3:0] KIND_UNLOAD = 4'd4;
  localparam logic [3:0] KIND_TILE_CLEAR = 4'd5;

  // chain tag kinds, results
  localparam logic [3:0] RESULT_EXIT = 4'd1;
  localparam logic [3:0] RESULT_RECORDS = 4'd2;
  localparam logic [3:0] RESULT_UNLOADED = 4'd3;
  localparam logic [3:0] RESULT_STATUS = 4'd4;

  // sequencer phases
  localparam logic [2:0] PHASE_SWEEP = 3'd0;
  localparam logic [2:0] PHASE_IDLE = 3'd1;
  localparam logic [2:0] PHASE_PREDICT = 3'd2;
  localparam logic [2:0] PHASE_FUSE = 3'd3;
  localparam logic [2:0] PHASE_SEND = 3'd4;
  localparam logic [2:0] PHASE_UNLOAD = 3'd5;

  // error bits
  localparam int ERROR_UNKNOWN_KIND = 0;
  localparam int ERROR_PHASE = 1;
  localparam int ERROR_PARTICLES = 2;
  localparam int ERROR_EVIDENCE = 3;
  localparam int ERROR_OVERRUN = 4;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INTERVAL = 12'h010;
  localparam logic [11:0] ADDR_EGO_X = 12'h014;
  localparam logic [11:0] ADDR_EGO_Y = 12'h018;
  localparam logic [11:0] ADDR_PARTICLE_LIMIT = 12'h01C;
  localparam logic [11:0] ADDR_CYCLE_LIMIT = 12'h020;
  localparam logic [11:0] ADDR_SEED0 = 12'h024;
  localparam logic [11:0] ADDR_SEED1 = 12'h028;
  localparam logic [11:0] ADDR_SEED2 = 12'h02C;
  localparam logic [11:0] ADDR_SEED3 = 12'h030;
  localparam logic [11:0] ADDR_PHASE = 12'h040;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h044;
  localparam logic [11:0] ADDR_LOADED_COUNT = 12'h048;
  localparam logic [11:0] ADDR_LIVE_COUNT = 12'h04C;
  localparam logic [11:0] ADDR_EXIT_COUNT = 12'h050;
  localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h054;
  localparam logic [11:0] ADDR_EVIDENCE_COUNT = 12'h058;
  localparam logic [11:0] ADDR_ERRORS = 12'h05C;

  // parameter reset values
  localparam logic [7:0] RESET_INTERVAL = 8'h10;
  localparam logic [12:0] RESET_PARTICLE_LIMIT = 13'h1000;
  localparam logic [15:0] RESET_CYCLE_LIMIT = 16'hFFFF;
  localparam logic [15:0] RESET_SEED0 = 16'hACE1;
  localparam logic [15:0] RESET_SEED1 = 16'h1D2B;
  localparam logic [15:0] RESET_SEED2 = 16'h7F4A;
  localparam logic [15:0] RESET_SEED3 = 16'h3C95;
  localparam logic [15:0] ID_MAGIC = 16'h4F47;

  // parameter set that crosses to the core
  typedef struct packed {
    logic clear_errors;
    logic [15:0] seed3;
    logic [15:0] seed2;
    logic [15:0] seed1;
    logic [15:0] seed0;
    logic [15:0] cycle_limit;
    logic [12:0] particle_limit;
    logic [7:0] ego_y;
    logic [7:0] ego_x;
    logic [7:0] interval;
  } params_t;

  // core state that crosses to the control side
  typedef struct packed {
    logic [4:0] errors;
    logic [7:0] evidence_count;
    logic [15:0] frame_cycles;
    logic [12:0] exit_count;
    logic [12:0] live_count;
    logic [12:0] loaded_count;
    logic [15:0] frame_count;
    logic [2:0] phase;
  } status_t;

endpackage
