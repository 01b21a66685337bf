// Shared sizes and field widths of Kalausi-RHC.
package rhc_pkg;

  // SIZING
  localparam int LANE_BEAMLETS = 2;     // beamlets per cycle per lane
  localparam int LANES = 4;
  localparam int ROWS = 8;
  localparam int LANE_COLUMNS = 128;
  localparam int LANE_BLOCKS = 16;
  localparam int STEP_POSITIONS = 512;  // issue positions per flash step

  // FIELD WIDTHS
  localparam int DOSE_W = 8;
  localparam int GRAY_W = 4;
  localparam int ENERGY_W = 20;
  localparam int STAMP_W = 32;
  localparam int WEIGHT_W = 12;
  localparam int SCALE_W = 16;
  localparam int BASE_W = 16;
  localparam int HEAT_W = 16;
  localparam int RECORD_W = STAMP_W + ENERGY_W;  // record on the edge ports
  localparam int CELL_W = 16;                    // coarse map cell

  // SCAN
  localparam int PARTITION_CHAINS = 2;
  localparam int TOP_CHAINS = 12;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LEVEL_ENERGY = 12'h002;
  localparam logic [11:0] ADDR_COARSE_KERN = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DROPPED = 12'h005;
  localparam logic [11:0] ADDR_STEPS = 12'h006;
  localparam logic [11:0] ADDR_STAMP = 12'h007;
  localparam logic [11:0] ADDR_KERNEL_BASE = 12'h100;  // 0x100 to 0x13F
  localparam logic [11:0] ADDR_SCALE_BASE = 12'h200;   // 0x200 to 0x23F

  localparam logic [31:0] ID_VALUE = 32'h5248_4301;
  localparam logic [15:0] LEVEL_ENERGY_RESET = 16'h0100;
  localparam logic [23:0] COARSE_KERN_RESET = 24'h08_1C_40;
  localparam logic [15:0] SCALE_RESET = 16'h8000;

  // FRAME
  localparam logic [7:0] HEADER_TAG = 8'hA7;
  localparam logic [15:0] HEADER_MARK = 16'h5A3C;
  localparam int PAYLOAD_WORDS = 410;

endpackage
