// Chain package

package agc_chain_pkg;

  // Sizing
  localparam int NUM_CHAINS   = 4;
  localparam int NUM_CARRIERS = 2;

  // Widths
  localparam int SAMPLE_W = 16;
  localparam int GAIN_W   = 18;
  localparam int CODE_W   = 4;
  localparam int DELAY_W  = 11;
  localparam int POWER_W  = 16;
  localparam int TIME_W   = 12;
  localparam int LOOP_W   = 16;

  // Delay range in samples
  localparam int DELAY_MIN     = 64;
  localparam int DELAY_MAX     = 1024;
  localparam int DELAY_DEFAULT = 64;

  // Pending-step queue
  localparam int QUEUE_DEPTH = 40;
  localparam int QUEUE_BUSY  = 32;

  // Hold floors and latency range in cycles
  localparam int HOLD_FLOOR      = 150;
  localparam int LATENCY_MIN     = 8;
  localparam int LATENCY_MAX     = 255;
  localparam int NOTICE_ARRIVAL  = 4;

  // Word written to the delay line in a cycle without a sample
  localparam logic [2*SAMPLE_W-1:0] EMPTY_WORD = 32'h8000_8000;

  // Westbound status slot
  typedef struct packed {
    logic                power_valid;
    logic [CODE_W-1:0]   power_code;
    logic [POWER_W-1:0]  power;
    logic                busy;
    logic [CODE_W-1:0]   wanted;
  } status_slot_t;

  localparam int STATUS_W = $bits(status_slot_t);

  // Eastbound step-notice slot
  typedef struct packed {
    logic                delay_valid;
    logic [DELAY_W-1:0]  delay;
    logic                code_valid;
    logic [CODE_W-1:0]   code;
  } notice_slot_t;

  localparam int NOTICE_W = $bits(notice_slot_t);

  // Ring frame
  localparam int FRAME_BYTES = 7;
  localparam int HOP_W       = 3;
  localparam int RING_ADDR_W = 16;
  localparam int RING_DATA_W = 32;

endpackage
