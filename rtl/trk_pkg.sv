// =========================================================================
//  trk_pkg.sv                        shared sizes and bus types
// =========================================================================

package trk_pkg;

  // Block sizes
  localparam int NUM_LANES = 4;
  localparam int NUM_SETS  = 8;
  localparam int NUM_BINS  = 256;

  // Configuration of one profile
  typedef struct packed {
    logic [31:0] ctx_enable;
    logic [7:0]  det_factor;
    logic [7:0]  fa_factor;
    logic [3:0]  gain_shift;
    logic [3:0]  corr_shift;
    logic [3:0]  power_shift;
    logic [3:0]  nf_shift;
    logic [2:0]  max_age;
  } trk_cfg_t;

  // Report sums of one context
  typedef struct packed {
    logic [2:0]         set;
    logic [29:0]        spow;
    logic [37:0]        sd;
    logic [45:0]        sdd;
    logic signed [25:0] sci;
    logic signed [25:0] scq;
    logic [7:0]         first;
    logic [5:0]         taps;
  } trk_sums_t;

  // Lane beat
  typedef struct packed {
    logic        first;
    logic        last;
    logic [2:0]  set;
    logic [7:0]  bin;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
  } trk_beat_t;

  // Lane counters and monitors
  typedef struct packed {
    logic [15:0] absorbed;
    logic [15:0] dropped;
    logic [7:0]  mon_match;
    logic [7:0]  mon_update;
    logic [7:0]  mon_wait;
  } trk_lane_status_t;

  // Memory test
  localparam int NUM_MACROS     = 16;
  localparam int LANE_MACROS    = 4;
  localparam int MARCH_ELEMENTS = 6;

  // One access of the memory test, broadcast to every collar
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       group;
    logic       access;
    logic       write;
    logic       value;
    logic       background;
    logic [7:0] addr;
  } trk_mbist_op_t;

  // Result of the memory test
  typedef struct packed {
    logic                  busy;
    logic                  done;
    logic                  pass;
    logic [NUM_MACROS-1:0] fail;
    logic                  first_valid;
    logic [3:0]            first_macro;
    logic [7:0]            first_addr;
    logic [2:0]            first_element;
    logic                  first_background;
  } trk_mbist_result_t;

endpackage
