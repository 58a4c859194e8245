package polecat_pkg;

  // sizing
  localparam int NUM_ENGINES = 4;
  localparam int TERMS = 81;
  localparam int CHAINS = 27;
  localparam int TERMS_PER_ENGINE = (TERMS + NUM_ENGINES - 1) / NUM_ENGINES;
  localparam int NUM_TILES = 8;
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = NUM_TILES * TILE_CHAINS + TOP_CHAINS;

  // merge deadline, counted from a crossing's first word in the ingress port register:
  // a sector two cycles late, nine words, one idle cycle to close, and the tile's L + 29
  localparam int MERGE_DEADLINE = TERMS_PER_ENGINE + 40;

  // segment word
  localparam int SEG_POSITION_LSB = 0;
  localparam int SEG_ANGLE_LSB = 16;
  localparam int SEG_QUALITY_LSB = 32;
  localparam int SEG_STATION_LSB = 40;
  localparam int SEG_LAST_BIT = 42;
  localparam logic [1:0] STATION_NONE = 2'd3;

  // widths
  localparam int CROSSING_W = 12;
  localparam int POSITION_W = 16;
  localparam int ANGLE_W = 16;
  localparam int QUALITY_W = 8;
  localparam int CHI2_W = 20;
  localparam int MOMENTUM_W = 12;
  localparam int BIN_W = 4;
  localparam int WEIGHT_W = 16;
  localparam int CODE_W = 6;

  // candidate word
  localparam int CAND_QUALITY_LSB = 0;
  localparam int CAND_POSITION_LSB = 3;
  localparam int CAND_CHARGE_BIT = 11;
  localparam int CAND_MOMENTUM_LSB = 12;
  localparam int CAND_CODE_LSB = 20;
  localparam int CAND_SECTOR_LSB = 26;
  localparam int CAND_VALID_BIT = 31;

  // record flags, in bits 30:26 of a tile's words
  localparam int FLAG_DROPPED_BIT = 26;
  localparam int FLAG_NO_LAST_BIT = 27;
  localparam int FLAG_EXTRA_SEGMENT_BIT = 28;

  // register map, address bits 15:12
  localparam logic [3:0] REGION_TOP = 4'h0;
  localparam logic [3:0] REGION_BROADCAST = 4'hF;

  // tile registers
  localparam logic [11:0] TILE_CUT = 12'h000;
  localparam logic [11:0] TILE_FRACTION = 12'h001;
  localparam logic [11:0] TILE_SLOPE_SCALE = 12'h002;
  localparam logic [11:0] TILE_MOMENTUM_SCALE = 12'h003;
  localparam logic [11:0] TILE_CURVATURE_0 = 12'h004;
  localparam logic [11:0] TILE_CURVATURE_1 = 12'h005;
  localparam logic [11:0] TILE_CURVATURE_2 = 12'h006;
  localparam logic [11:0] TILE_STATUS = 12'h010;
  localparam logic [11:0] TILE_EVENTS = 12'h011;
  localparam logic [11:0] TILE_DROPPED_CROSSINGS = 12'h012;
  localparam logic [11:0] TILE_NO_LAST = 12'h013;
  localparam logic [11:0] TILE_EXTRA_SEGMENTS = 12'h014;
  localparam logic [11:0] TILE_TABLE_BASE = 12'h100;

  // top registers
  localparam logic [11:0] TOP_CONTROL = 12'h000;
  localparam logic [11:0] TOP_CHIP_NUMBER = 12'h001;
  localparam logic [11:0] TOP_DUPLICATE_WINDOW = 12'h002;
  localparam logic [11:0] TOP_STATUS = 12'h010;
  localparam logic [11:0] TOP_CROSSINGS = 12'h011;
  localparam logic [11:0] TOP_LATE_RECORDS = 12'h012;
  localparam logic [11:0] TOP_ABSENT_RECORDS = 12'h013;
  localparam logic [11:0] TOP_DUPLICATES = 12'h014;
  localparam logic [11:0] TOP_FLAGGED_RECORDS = 12'h015;
  localparam logic [11:0] TOP_IDENTITY = 12'h0FF;
  localparam logic [31:0] IDENTITY_VALUE = 32'h504D_0100;

  // register defaults
  localparam logic [19:0] DEFAULT_CUT = 20'h0_4000;
  localparam logic [15:0] DEFAULT_FRACTION = 16'h8000;
  localparam logic [15:0] DEFAULT_SLOPE_SCALE = 16'h2000;
  localparam logic [15:0] DEFAULT_MOMENTUM_SCALE = 16'h4000;
  localparam logic [15:0] DEFAULT_WEIGHT = 16'h0100;
  localparam logic [7:0] DEFAULT_POSITION_WINDOW = 8'd4;
  localparam logic [7:0] DEFAULT_MOMENTUM_WINDOW = 8'd8;

  // reciprocal table entry, 2^22 / (65 + 2 idx)
  function automatic logic [15:0] reciprocal(input logic [4:0] index);
    return 16'(23'h40_0000 / (23'd65 + 23'(index) * 23'd2));
  endfunction

  // order-preserving 6-bit code of a chi-square
  function automatic logic [CODE_W-1:0] chi2_code(input logic [CHI2_W-1:0] value);
    logic [CODE_W-1:0] code;
    code = value[CODE_W-1:0];
    if (value < 20'd4) begin
      code = 6'(value);
    end else begin
      for (int k = 2; k < CHI2_W; k++) begin
        if (value[k]) begin
          if (k >= 17) begin
            code = 6'd63;
          end else begin
            code = 6'(((k - 1) << 2) | ((32'(value) >> (k - 2)) & 3));
          end
        end
      end
    end
    return code;
  endfunction

endpackage
