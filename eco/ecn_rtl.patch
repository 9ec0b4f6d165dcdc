ECN at decapsulation and encapsulation, RTL change

diff --git a/rtl/xlat_encapsulator.sv b/rtl/xlat_encapsulator.sv
index 9e0716e..412bfc1 100644
--- a/rtl/xlat_encapsulator.sv
+++ b/rtl/xlat_encapsulator.sv
@@ -19,6 +19,7 @@ module xlat_encapsulator
   logic [3:0]   offset_words;
   logic [159:0] outer_header;
   logic [15:0]  span;
+  logic [1:0]   outer_ecn;
   logic [7:0]   type_of_service;
   logic [15:0]  total_length;
   logic [15:0]  outer_word [10];
@@ -90,8 +91,11 @@ module xlat_encapsulator
   assign span = 16'(build_context.template_length) - 16'({offset_words, 1'b0});
   assign total_length = build_record.payload_length + span + 16'd20;
 
+  // Pick the outer ECN from the inner header or the template
+  assign outer_ecn = build_context.ecn_copy ? build_record.traffic_class[1:0] : outer_header[9:8];
+
   // Sum the patched header words, checksum taken as zero
-  assign type_of_service = {build_context.dscp, outer_header[9:8]};
+  assign type_of_service = {build_context.dscp, outer_ecn};
 
   always_comb begin
     for (int word = 0; word < 10; word++) begin
diff --git a/rtl/xlat_head_builder.sv b/rtl/xlat_head_builder.sv
index 84cd13f..1e95f60 100644
--- a/rtl/xlat_head_builder.sv
+++ b/rtl/xlat_head_builder.sv
@@ -48,6 +48,8 @@ module xlat_head_builder
       reason = record.reason;
     end else if (!record.lookup_launched || !hit) begin
       reason = REASON_LOOKUP_MISS;
+    end else if (record.ecn_drop) begin
+      reason = REASON_ECN_DROP;
     end else begin
       reason = REASON_NONE;
     end
diff --git a/rtl/xlat_lookup.sv b/rtl/xlat_lookup.sv
index 8968574..45022e5 100644
--- a/rtl/xlat_lookup.sv
+++ b/rtl/xlat_lookup.sv
@@ -256,6 +256,7 @@ module xlat_lookup
   assign selected_context.source = context_word[31:0];
   assign selected_context.new_teid = context_word[63:32];
   assign selected_context.dscp = context_word[69:64];
+  assign selected_context.ecn_copy = context_word[70];
   assign selected_context.template_index = context_word[77:72];
   assign selected_context.template_length = context_word[86:80];
   assign selected_context.ipv4_offset = context_word[92:88];
diff --git a/rtl/xlat_parser.sv b/rtl/xlat_parser.sv
index 11c16a9..f4c57b2 100644
--- a/rtl/xlat_parser.sv
+++ b/rtl/xlat_parser.sv
@@ -24,8 +24,13 @@ module xlat_parser
 
   localparam int WINDOW_BEATS = (HEADER_WINDOW_BYTES + 31) / 32;
   localparam int INNER_OFFSET [8] = '{50, 54, 58, 62, 70, 74, 78, 82};
+  localparam logic [1:0] ECN_NOT_ECT = 2'b00;
+  localparam logic [1:0] ECN_ECT1 = 2'b01;
+  localparam logic [1:0] ECN_ECT0 = 2'b10;
+  localparam logic [1:0] ECN_CE = 2'b11;
 
   typedef struct packed {
+    logic             ecn_drop;
     reason_t          reason;
     logic             lookup_launched;
     logic [6:0]       strip_offset;
@@ -68,6 +73,10 @@ module xlat_parser
   logic [7:0]    packet_length;
   logic          truncated;
   reason_t       reason;
+  logic [1:0]    outer_ecn;
+  logic [1:0]    inner_ecn;
+  logic [1:0]    departing_ecn;
+  logic          ecn_drop;
   logic [15:0]   address_word [16];
   logic [15:0]   address_pair [8];
   logic [15:0]   address_partial [4];
@@ -272,6 +281,23 @@ module xlat_parser
     end
   end
 
+  // Apply the decapsulation table
+  assign outer_ecn = outer_ipv4 ? header[15 * 8 +: 2] : header[15 * 8 + 4 +: 2];
+  assign inner_ecn = inner[13:12];
+  assign ecn_drop = outer_ecn == ECN_CE && inner_ecn == ECN_NOT_ECT;
+
+  always_comb begin
+    if (inner_ecn == ECN_NOT_ECT) begin
+      departing_ecn = ECN_NOT_ECT;
+    end else if (outer_ecn == ECN_CE) begin
+      departing_ecn = ECN_CE;
+    end else if (outer_ecn == ECN_ECT1 && inner_ecn == ECN_ECT0) begin
+      departing_ecn = ECN_ECT1;
+    end else begin
+      departing_ecn = inner_ecn;
+    end
+  end
+
   // Reduce the sixteen address words to four
   always_comb begin
     for (int word = 0; word < 16; word++) begin
@@ -286,10 +312,11 @@ module xlat_parser
   end
 
   always_comb begin
+    checked_next.ecn_drop = ecn_drop;
     checked_next.reason = reason;
     checked_next.lookup_launched = launch_valid || (launched_q && !beat_first);
     checked_next.strip_offset = strip_offset;
-    checked_next.traffic_class = {inner[3:0], inner[15:12]};
+    checked_next.traffic_class = {inner[3:0], inner[15:14], departing_ecn};
     checked_next.payload_length = payload_length;
     checked_next.l4_is_tcp = next_header == 8'd6;
     checked_next.hop_limit = hop_limit;
@@ -362,6 +389,7 @@ module xlat_parser
   assign record_push = checked_valid_q && !window_waiting_q;
 
   always_comb begin
+    record_next.ecn_drop = checked_q.ecn_drop;
     record_next.reason = checked_q.reason;
     record_next.lookup_launched = checked_q.lookup_launched;
     record_next.strip_offset = checked_q.strip_offset;
diff --git a/rtl/xlat_pkg.sv b/rtl/xlat_pkg.sv
index f9cb1f3..b2b65bf 100644
--- a/rtl/xlat_pkg.sv
+++ b/rtl/xlat_pkg.sv
@@ -23,11 +23,13 @@ package xlat_pkg;
     REASON_INNER_NEXT_HEADER = 4'd10,
     REASON_HOP_LIMIT         = 4'd11,
     REASON_PAYLOAD_LENGTH    = 4'd12,
-    REASON_LOOKUP_MISS       = 4'd13
+    REASON_LOOKUP_MISS       = 4'd13,
+    REASON_ECN_DROP          = 4'd14
   } reason_t;
 
   // Parser record, one per packet
   typedef struct packed {
+    logic        ecn_drop;
     reason_t     reason;
     logic        lookup_launched;
     logic [6:0]  strip_offset;
@@ -43,6 +45,7 @@ package xlat_pkg;
 
   // Context word fields
   typedef struct packed {
+    logic        ecn_copy;
     logic [4:0]  ipv4_offset;
     logic [6:0]  template_length;
     logic [5:0]  template_index;
diff --git a/rtl/xlat_register_file.sv b/rtl/xlat_register_file.sv
index 3b30b58..25b6f7f 100644
--- a/rtl/xlat_register_file.sv
+++ b/rtl/xlat_register_file.sv
@@ -37,7 +37,7 @@ module xlat_register_file
   localparam logic [31:0] ID_VALUE = {24'h584C01, 8'(HEADER_WINDOW_BYTES)};
 
   // Fields of the context word, stored in the table
-  localparam logic [127:0] CONTEXT_FIELDS = {35'b0, 5'h1F, 1'b0, 7'h7F, 2'b0, 6'h3F, 2'b0, 6'h3F, 64'hFFFF_FFFF_FFFF_FFFF};
+  localparam logic [127:0] CONTEXT_FIELDS = {35'b0, 5'h1F, 1'b0, 7'h7F, 2'b0, 6'h3F, 2'b01, 6'h3F, 64'hFFFF_FFFF_FFFF_FFFF};
 
   typedef enum logic [2:0] {
     STATE_IDLE,
