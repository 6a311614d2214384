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

endpackage
