// Field widths and word layouts shared by the MANGHEN-ZNS units.
package zns_pkg;

  // LINE KEY AND ENTRIES
  localparam int VOLUME_BITS = 4;
  localparam int LINE_BITS = 36;
  localparam int KEY_BITS = VOLUME_BITS + LINE_BITS;
  localparam int TAG_BITS = 32;
  localparam int SET_BITS = 8;
  localparam int WAYS = 4;
  localparam int SLICES = 4;
  localparam int BLOCKS_PER_LINE = 8;
  localparam int ENTRY_BITS = 32;
  localparam int LINE_DATA_BITS = BLOCKS_PER_LINE * ENTRY_BITS;
  localparam int ZONE_BITS = 13;
  localparam int ZONE_BLOCK_BITS = 18;
  localparam int HOST_TAG_BITS = 16;
  localparam int STATUS_BITS = 4;
  localparam int EPOCH_BITS = 2;
  localparam int SEQUENCE_BITS = 8;       // slot 7 bits and wrap bit, as carried on the ports
  localparam int OPEN_ZONES = 32;
  localparam int FREE_ZONES = 32;

  // COMMAND OPCODES AND ERROR CODES
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_BAD_VOLUME = 4'd3;

  // COMMAND WORD
  typedef struct packed {
    logic [62:0] reserved;
    logic [3:0] count;
    logic [38:0] lba;
    logic [3:0] volume;
    logic [15:0] host_tag;
    logic [1:0] opcode;
  } command_t;

  // PHYSICAL ENTRY
  typedef struct packed {
    logic mapped;
    logic [12:0] zone;
    logic [17:0] block;
  } entry_t;

  // APPEND WORD
  typedef struct packed {
    logic [9:0] reserved;
    logic [15:0] host_tag;
    logic [35:0] line;
    logic [3:0] volume;
    logic [2:0] first;
    logic [3:0] count;
    logic [12:0] zone;
    logic [7:0] seq;
    logic [1:0] epoch;
  } append_t;

  // COMPLETION WORD
  typedef struct packed {
    logic [18:0] reserved;
    logic [17:0] start;
    logic [12:0] zone;
    logic [3:0] status;
    logic [7:0] seq;
    logic [1:0] epoch;
  } completion_t;

  // DISPATCH WORD
  typedef struct packed {
    logic [3:0] reserved;
    logic last;
    logic [31:0] physical;
    logic [3:0] length;
    logic [2:0] first;
    logic [3:0] status;
    logic [15:0] host_tag;
  } dispatch_t;

  // TAG MACRO WORD
  typedef struct packed {
    logic dirty;
    logic valid;
    logic [31:0] tag;
  } tag_word_t;

endpackage
