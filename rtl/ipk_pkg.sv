// Constants shared by the partition, the top and the testbench

package ipk_pkg;

  // Marker word
  localparam logic [55:0] MARKER_PATTERN = 56'hA5_96_C3_3C_69_0F_F0;
  localparam logic [61:0] MARKER_MATCH = {MARKER_PATTERN, 6'b000000};

  // Deskew acquisition
  localparam int ACQUIRE_LIMIT = 104;

  // Partition registers
  localparam logic [5:0] ADDR_MARKER_INTERVAL = 6'h00;
  localparam logic [5:0] ADDR_LOCK_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_SILENT_LIMIT = 6'h02;
  localparam logic [5:0] ADDR_LOCK_STATUS = 6'h08;
  localparam logic [5:0] ADDR_LANE_MAP = 6'h09;
  localparam logic [5:0] ADDR_SKEW = 6'h0A;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h0B;
  localparam logic [5:0] ADDR_ERROR = 6'h0C;
  localparam logic [5:0] ADDR_RESTART_COUNT = 6'h0D;
  localparam logic [5:0] ADDR_REALIGN_COUNT = 6'h0E;

  localparam logic [15:0] MARKER_INTERVAL_RESET = 16'd16384;
  localparam logic [13:0] LOCK_CONFIG_RESET = 14'h2443;
  localparam logic [15:0] SILENT_LIMIT_RESET = 16'd4096;

endpackage
