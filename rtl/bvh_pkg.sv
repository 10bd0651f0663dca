// Sizes, record fields and entry layouts shared by the node emitter.
package bvh_pkg;

  // SIZING
  parameter int CONTEXTS = 3;           // collapse contexts, 3 to 5
  parameter int SLOTS = 8;              // children of a wide node
  parameter int TREELET_RECORDS = 511;  // most records of one treelet
  parameter int PAIRS = 256;            // pair words of one bank
  parameter int FIFO_DEPTH = 64;

  // LINK RECORD
  parameter int RECORD_BITS = 256;
  parameter int BOX_LSB = 0;            // min x, y, z then max x, y, z, FP32
  parameter int PAIR_LSB = 192;         // child-pair index, 0 for a leaf
  parameter int FIRST_LSB = 200;        // first primitive
  parameter int COUNT_LSB = 224;        // primitive count
  parameter int AREA_LSB = 232;         // surface area, node buffer only

  typedef logic [31:0] fp32_t;
  typedef logic [23:0] area_t;          // 8-bit exponent, 16-bit mantissa
  typedef logic [7:0] pair_t;
  typedef logic [23:0] node_index_t;
  typedef logic [47:0] byte_address_t;

  // NODE
  parameter int NODE_BYTES = 80;
  parameter int NODE_BITS = NODE_BYTES * 8;

  // OUTPUT FIFO ENTRY
  parameter int ENTRY_BITS = 768;
  parameter int ENTRY_ADDRESS_LSB = 640;
  parameter int ENTRY_LAST_BIT = 688;   // last node of its treelet
  parameter int ENTRY_MARKER_BIT = 689; // rejected treelet, nothing to write

  // CONFIGURATION RING
  parameter int RING_STAGES = 6;
  parameter int STAGE_CONTROL = 0;
  parameter int STAGE_BASE_LOW = 1;
  parameter int STAGE_BASE_HIGH = 2;
  parameter int STAGE_FIRST_INDEX = 3;
  parameter int STAGE_STATUS = 4;
  parameter int STAGE_NODES_WRITTEN = 5;

  // STATUS BITS
  parameter int STATUS_DONE_LSB = 0;    // 16-bit count of finished treelets
  parameter int STATUS_ERROR_TREELET = 16;
  parameter int STATUS_ERROR_TREE = 17;
  parameter int STATUS_ERROR_RESPONSE = 18;
  parameter int STATUS_BUSY = 31;

endpackage
