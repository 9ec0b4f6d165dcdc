// Fluteon-XLAT shared types
package xlat_pkg;

  // Sizes
  localparam int BEAT_BYTES = 32;
  localparam int FIFO_DEPTH = 64;
  localparam int HEAD_QUEUE_DEPTH = 6;
  localparam int TEMPLATE_BYTES = 64;
  localparam logic [15:0] GTPU_PORT = 16'd2152;

  // Reason codes
  typedef enum logic [3:0] {
    REASON_NONE              = 4'd0,
    REASON_BYPASS            = 4'd1,
    REASON_ETHERTYPE         = 4'd2,
    REASON_OUTER_IP          = 4'd3,
    REASON_OUTER_FRAGMENT    = 4'd4,
    REASON_UDP_PORT          = 4'd5,
    REASON_GTP_HEADER        = 4'd6,
    REASON_TRUNCATED         = 4'd7,
    REASON_INNER_VERSION     = 4'd8,
    REASON_INNER_DESTINATION = 4'd9,
    REASON_INNER_NEXT_HEADER = 4'd10,
    REASON_HOP_LIMIT         = 4'd11,
    REASON_PAYLOAD_LENGTH    = 4'd12,
    REASON_LOOKUP_MISS       = 4'd13
  } reason_t;

  // Parser record, one per packet
  typedef struct packed {
    reason_t     reason;
    logic        lookup_launched;
    logic [6:0]  strip_offset;
    logic [7:0]  traffic_class;
    logic [15:0] payload_length;
    logic        l4_is_tcp;
    logic [7:0]  hop_limit;
    logic [31:0] destination;
    logic [15:0] address_sum;
    logic [6:0]  fifo_base;
    logic [10:0] user;
  } record_t;

  // Context word fields
  typedef struct packed {
    logic [4:0]  ipv4_offset;
    logic [6:0]  template_length;
    logic [5:0]  template_index;
    logic [5:0]  dscp;
    logic [31:0] new_teid;
    logic [31:0] source;
  } context_t;

  // Lookup result
  typedef struct packed {
    logic        hit;
    context_t    entry;
    logic [511:0] template_bytes;
  } lookup_result_t;

  // Strip descriptor
  typedef struct packed {
    logic [6:0] fifo_base;
    logic [1:0] skip_beats;
    logic [4:0] shift_bytes;
  } strip_descriptor_t;

  // Head, one per packet
  typedef struct packed {
    logic         exception;
    logic [15:0]  user;
    logic [6:0]   template_length;
    logic [511:0] template_bytes;
    logic [159:0] ipv4_header;
    logic         l4_is_tcp;
    logic [15:0]  l4_delta;
  } head_t;

  // Table operations
  typedef enum logic [1:0] {
    TABLE_ENTRY_WRITE    = 2'd0,
    TABLE_ENTRY_READ     = 2'd1,
    TABLE_TEMPLATE_WRITE = 2'd2,
    TABLE_TEMPLATE_READ  = 2'd3
  } table_op_t;

  typedef struct packed {
    table_op_t    op;
    logic [1:0]   way;
    logic [7:0]   index;
    logic [33:0]  tag_word;
    logic [127:0] context_word;
    logic [511:0] template_bytes;
  } table_request_t;

  typedef struct packed {
    logic [33:0]  tag_word;
    logic [127:0] context_word;
    logic [511:0] template_bytes;
  } table_response_t;

endpackage
