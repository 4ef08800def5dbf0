// Shared types and formats
package crocoite_pkg;

  localparam int GATES = 256;
  localparam int N_MAX = 64;
  localparam int TAPS_MAX = 5;
  localparam int PP_SHIFT = 7;
  localparam logic [15:0] VEL_INVALID = 16'h8000;

  // Sample control, carried beside the data through every pipeline stage
  typedef struct packed {
    logic       valid;
    logic       set;
    logic       prf;
    logic [7:0] beam;
    logic [5:0] pulse;
    logic [7:0] gate;
    logic       last;
    logic       pair;
  } ctrl_t;

  // One processing parameter set
  typedef struct packed {
    logic [6:0]             n_pulses;
    logic [15:0]            ground_speed;
    logic [15:0]            tilt_cos;
    logic [15:0]            phase_scale_a;
    logic [15:0]            phase_scale_b;
    logic [15:0][15:0]      dep;
    logic [63:0][7:0]       bias;
    logic [TAPS_MAX-1:0][15:0] tap;
    logic [31:0]            pmin;
    logic [15:0]            coh_k;
    logic [15:0]            vnyq_b;
    logic [15:0]            vext;
    logic [15:0]            unfold_recip;
    logic [15:0]            f_scale;
    logic [15:0]            f_thresh;
    logic [1:0]             window;
    logic [2:0]             min_beams;
    logic [2:0]             raise_count;
    logic [2:0]             clear_count;
  } param_t;

endpackage
