// Ragwort-DIS constants and field layouts
package ragwort_pkg;

  // Sizing
  localparam int NUM_CONN = 10;
  localparam int CONN_W = 4;
  localparam int TASK_W = 8;
  localparam int SLOT_W = 5;
  localparam int NUM_SLOTS = 32;
  localparam int LEN_W = 14;

  // Data segment limits
  localparam int SECTOR_BYTES = 512;
  localparam int WIRE_SECTOR_BYTES = 520;
  localparam int MAX_SEGMENT_BYTES = 8320;

  // Live lane stream kinds
  localparam logic [2:0] KIND_BHS = 3'd0;
  localparam logic [2:0] KIND_HDIGEST = 3'd1;
  localparam logic [2:0] KIND_DATA = 3'd2;
  localparam logic [2:0] KIND_TUPLE = 3'd3;
  localparam logic [2:0] KIND_DDIGEST = 3'd4;

  // Retransmit record words
  localparam int REC_WORDS = 32;
  localparam int REC_DIGESTS = 6;
  localparam int REC_INFO = 7;
  localparam int REC_TUPLE0 = 8;
  localparam int REC_FETCH = 24;

  // iSCSI constants
  localparam logic [7:0] OPCODE_DATA_IN = 8'h25;
  localparam logic [31:0] RESERVED_TTT = 32'hFFFF_FFFF;

endpackage
