package pcx_pkg;

  // engines and record
  localparam int ENGINES = 8;
  localparam int BEAT_BITS = 128;
  localparam int BEATS = 4;
  localparam int TAG_BITS = 16;
  localparam int WORK_BITS = 13;
  localparam int DEST_BITS = 3;

  // slice queue
  localparam int QUEUE_DEPTH = 128;
  localparam int QUEUE_ADDR_BITS = 7;

  // egress buffer depth in beats; record credits are EGRESS_BEATS / 4
  localparam int EGRESS_BEATS = 12;
  localparam int RECORD_CREDITS = EGRESS_BEATS / BEATS;

  // tessellator beat credits after reset
  localparam int TESS_CREDITS = 8;

  // scan chains
  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CHAINS = 5;
  localparam int ALL_CHAINS = ENGINES * SLICE_CHAINS + TOP_CHAINS;

  // ring flit
  localparam int FLIT_BITS = 48;
  localparam int FLIT_VALID = 47;
  localparam int FLIT_RESPONSE = 46;
  localparam int FLIT_WRITE = 45;
  localparam int FLIT_ERROR = 44;
  localparam int FLIT_STATION_LSB = 40;
  localparam int FLIT_ADDRESS_LSB = 32;
  localparam int TOP_STATION = 8;

endpackage
