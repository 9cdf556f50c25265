// PBX shared definitions

package pbx_pkg;

  // Widths
  localparam int TAG_BITS = 16;
  localparam int RECORD_BITS = 256;
  localparam int ENTRY_BITS = 192;
  localparam int HEADER_BITS = 32;
  localparam int FLIT_BITS = HEADER_BITS + ENTRY_BITS;
  localparam int DIES = 4;

  // Entry kinds
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_WATERMARK = 2'd1;
  localparam logic [1:0] KIND_MAP = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Flit kinds
  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_ENTRY = 2'd1;
  localparam logic [1:0] FLIT_CREDIT_CONFIG = 2'd2;
  localparam logic [1:0] FLIT_RESERVED = 2'd3;

  // Primitive record fields
  localparam int RECORD_TAG_LSB = 0;
  localparam int RECORD_MARKER_BIT = 16;
  localparam int RECORD_VERTICES_LSB = 32;
  localparam int RECORD_ATTRIBUTES_LSB = 128;
  localparam int VERTEX_BITS = 16;
  localparam int VERTICES_BITS = 96;
  localparam int ATTRIBUTES_BITS = 58;

  // Entry fields
  localparam int ENTRY_TAG_LSB = 0;
  localparam int ENTRY_KIND_LSB = 16;
  localparam int ENTRY_KIND_BITS = 2;
  localparam int ENTRY_COL_MIN_LSB = 18;
  localparam int ENTRY_COL_MAX_LSB = 23;
  localparam int ENTRY_ROW_MIN_LSB = 28;
  localparam int ENTRY_ROW_MAX_LSB = 33;
  localparam int RANGE_BITS = 5;
  localparam int ENTRY_VERTICES_LSB = 38;
  localparam int ENTRY_ATTRIBUTES_LSB = 134;

  // Map configuration entry fields
  localparam int MAP_BASE_LSB = 18;
  localparam int MAP_BASE_BITS = 9;
  localparam int MAP_OWNERS_LSB = 64;
  localparam int MAP_OWNERS_BITS = 128;
  localparam int MAP_BLOCK_ENTRIES = 64;

  // Flit header fields
  localparam int FLIT_KIND_LSB = 0;
  localparam int FLIT_DESTINATION_LSB = 2;
  localparam int FLIT_SOURCE_LSB = 4;
  localparam int FLIT_CREDIT_VALID_BIT = 6;
  localparam int FLIT_CREDIT_TO_LSB = 7;
  localparam int FLIT_CREDIT_FROM_LSB = 9;
  localparam int FLIT_CREDIT_COUNT_LSB = 11;
  localparam int CREDIT_COUNT_BITS = 7;
  localparam int FLIT_HUNGRY_VALID_BIT = 18;
  localparam int FLIT_HUNGRY_DIE_LSB = 19;
  localparam int FLIT_RESERVED_LSB = 21;
  localparam int FLIT_ENTRY_LSB = HEADER_BITS;

  // Credit configuration entry, one byte per die
  localparam int CONFIG_CREDIT_STRIDE = 8;
  localparam int MAX_CONFIG_CREDITS = 64;

  // Store depths
  localparam int BUCKET_ADDR_BITS = 7;
  localparam int QUEUE_ADDR_BITS = 6;

endpackage
