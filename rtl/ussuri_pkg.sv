package ussuri_pkg;

  // sizes
  localparam int ELEMENTS = 8;
  localparam int SUBBANDS = 8;
  localparam int BRANCHES = 16;
  localparam int TAPS = 8;
  localparam int POINTINGS = 128;
  localparam int BEAMS = 2;

  // widths
  localparam int SAMPLE_WIDTH = 12;
  localparam int BRANCH_WIDTH = 18;
  localparam int COEFFICIENT_WIDTH = 18;
  localparam int SUBBAND_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 17;
  localparam int BEAM_WIDTH = 12;
  localparam int TIMESTAMP_WIDTH = 48;

  // requantization shifts
  localparam int FILTER_SHIFT = 11;
  localparam int DFT_SHIFT = 19;
  localparam int BEAM_SHIFT_BASE = 16;

  // schedule, in array cycles of epoch_cycle
  localparam int RELEASE_CYCLE = 18;
  localparam int FRONT_END_LATENCY = 3;
  localparam int FILTER_CYCLE = RELEASE_CYCLE + FRONT_END_LATENCY;
  localparam int FILTER_LATENCY = 8;
  localparam int DFT_LATENCY = 40;
  localparam int BEAMFORMER_LATENCY = 13;
  localparam int SLOT_CYCLE = 2 * ((FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY + BEAMFORMER_LATENCY + 31) / 2);

  // capture phase (quarter of array_clk) and sample offset for the assumed converter timing
  localparam logic [1:0] CAPTURE_PHASE_A = 2'd2;
  localparam logic [4:0] SAMPLE_OFFSET_A = 5'd11;
  localparam logic [1:0] CAPTURE_PHASE_B = 2'd3;
  localparam logic [4:0] SAMPLE_OFFSET_B = 5'd11;

  localparam logic [15:0] HEADER_MARKER = 16'hC35A;
  localparam logic [31:0] IDENTITY = 32'h55424630;

  typedef struct packed {
    logic epoch_first;
    logic [TIMESTAMP_WIDTH-1:0] timestamp;
    logic idle;
    logic [ELEMENTS-1:0] element_valid;
    logic channel_saturated;
  } frame_tag_t;

endpackage
