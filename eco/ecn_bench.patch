ECN at decapsulation and encapsulation, testbench and model change

diff --git a/model/xlat_model.sv b/model/xlat_model.sv
index efe5e0c..ae60148 100644
--- a/model/xlat_model.sv
+++ b/model/xlat_model.sv
@@ -24,6 +24,15 @@ package xlat_model;
   localparam int REASON_HOP_LIMIT = 11;
   localparam int REASON_PAYLOAD_LENGTH = 12;
   localparam int REASON_LOOKUP_MISS = 13;
+  localparam int REASON_ECN_DROP = 14;
+  localparam int REASONS = 15;
+
+  // ECN code points
+  localparam int ECN_NOT_ECT = 0;
+  localparam int ECN_ECT1 = 1;
+  localparam int ECN_ECT0 = 2;
+  localparam int ECN_CE = 3;
+  localparam int ECN_COPY_BIT = 70;
 
   // Packet bytes, read as zero past the end
   class xlat_packet;
@@ -167,12 +176,13 @@ package xlat_model;
 
   function automatic logic [127:0] make_context(logic [31:0] source, logic [31:0] new_teid, logic [5:0] dscp,
                                                 logic [5:0] template_index, logic [6:0] template_length,
-                                                logic [4:0] ipv4_offset);
+                                                logic [4:0] ipv4_offset, bit ecn_copy = 1'b0);
     logic [127:0] word;
     word = '0;
     word[31:0] = source;
     word[63:32] = new_teid;
     word[69:64] = dscp;
+    word[ECN_COPY_BIT] = ecn_copy;
     word[77:72] = template_index;
     word[86:80] = template_length;
     word[92:88] = ipv4_offset;
@@ -183,7 +193,7 @@ package xlat_model;
   function automatic logic [127:0] context_fields(logic [127:0] word);
     logic [127:0] mask;
     mask = '0;
-    mask[69:0] = '1;
+    mask[70:0] = '1;
     mask[77:72] = '1;
     mask[86:80] = '1;
     mask[92:88] = '1;
@@ -218,6 +228,11 @@ package xlat_model;
     int l4_checksum_offset;
     bit is_tcp;
     logic [15:0] identification;
+    bit outer_ipv6;
+    int outer_ecn;
+    int inner_ecn;
+    int departing_ecn;
+    bit ecn_copy;
   endclass
 
   function automatic string reason_name(int reason);
@@ -236,10 +251,38 @@ package xlat_model;
       REASON_HOP_LIMIT: return "HOP_LIMIT";
       REASON_PAYLOAD_LENGTH: return "PAYLOAD_LENGTH";
       REASON_LOOKUP_MISS: return "LOOKUP_MISS";
+      REASON_ECN_DROP: return "ECN_DROP";
       default: return "UNKNOWN";
     endcase
   endfunction
 
+  function automatic string ecn_name(int ecn);
+    case (ecn)
+      ECN_NOT_ECT: return "Not-ECT";
+      ECN_ECT1: return "ECT(1)";
+      ECN_ECT0: return "ECT(0)";
+      default: return "CE";
+    endcase
+  endfunction
+
+  // Departing inner ECN of a decapsulation, -1 for a packet that must be dropped
+  function automatic int decapsulated_ecn(int inner_ecn, int outer_ecn);
+    if (outer_ecn == ECN_CE)
+      return inner_ecn == ECN_NOT_ECT ? -1 : ECN_CE;
+    if (outer_ecn == ECN_ECT1 && inner_ecn == ECN_ECT0)
+      return ECN_ECT1;
+    return inner_ecn;
+  endfunction
+
+  // ECN fields of the outer and inner headers
+  function automatic int outer_ecn_of(xlat_packet packet);
+    return packet.word16(12) == 16'h86dd ? (packet.at(15) >> 4) & 3 : packet.at(15) & 3;
+  endfunction
+
+  function automatic int inner_ecn_of(xlat_packet packet, int inner);
+    return (packet.at(inner + 1) >> 4) & 3;
+  endfunction
+
   // GTP-U header length, 0 when the header is refused
   function automatic int gtp_length(xlat_packet packet, int gtp_offset);
     int unsigned flags;
@@ -307,6 +350,8 @@ package xlat_model;
     outer_ipv4 = (ethertype == 16'h0800);
     outer_ipv6 = (ethertype == 16'h86dd);
     gtp_offset = outer_ipv4 ? 42 : 62;
+    result.outer_ipv6 = outer_ipv6;
+    result.outer_ecn = outer_ecn_of(packet);
 
     // Look up when the TEID beat arrives
     if ((outer_ipv4 && length > BEAT_BYTES) || (outer_ipv6 && length > 2 * BEAT_BYTES)) begin
@@ -330,6 +375,8 @@ package xlat_model;
     next_header = packet.at(inner + 6);
     hop_limit = packet.at(inner + 7);
     payload_length = packet.word16(inner + 4);
+    result.inner_ecn = inner_ecn_of(packet, inner);
+    result.departing_ecn = decapsulated_ecn(result.inner_ecn, result.outer_ecn);
     if (bypass)
       result.reason = REASON_BYPASS;
     else if (!outer_ipv4 && !outer_ipv6)
@@ -359,6 +406,8 @@ package xlat_model;
       result.reason = REASON_PAYLOAD_LENGTH;
     else if (result.hit_way < 0)
       result.reason = REASON_LOOKUP_MISS;
+    else if (result.departing_ecn < 0)
+      result.reason = REASON_ECN_DROP;
 
     // Leave exceptions unmodified
     if (result.reason != REASON_NONE) begin
@@ -388,6 +437,8 @@ package xlat_model;
     int strip;
     int egress_ipv4;
     int l4_offset;
+    logic [7:0] traffic_class;
+    logic [1:0] outer_ecn;
     xlat_packet egress;
 
     context_word = tables.context_word[result.lookup_set][result.hit_way];
@@ -403,12 +454,16 @@ package xlat_model;
     result.template_length = template_length;
     result.ipv4_offset = offset;
     result.inner_offset = inner;
+    result.ecn_copy = context_word[ECN_COPY_BIT];
+    traffic_class = ((packet.at(inner) & 8'h0f) << 4) | (packet.at(inner + 1) >> 4);
+    traffic_class[1:0] = result.departing_ecn;
 
     // Copy and patch the template
     egress = new();
     for (int i = 0; i < template_length; i++)
       egress.append(template_bytes[8 * i +: 8]);
-    egress.put8(offset + 1, (context_word[69:64] << 2) | (egress.at(offset + 1) & 3));
+    outer_ecn = result.ecn_copy ? result.departing_ecn : egress.at(offset + 1) & 3;
+    egress.put8(offset + 1, {context_word[69:64], outer_ecn});
     egress.put16(offset + 2, template_length - offset + ipv4_length);
     egress.put16(offset + 24, template_length - offset - 20 + ipv4_length);
     egress.put16(offset + 26, 0);
@@ -420,7 +475,7 @@ package xlat_model;
     egress_ipv4 = template_length;
     destination = packet.word32(inner + 36);
     egress.append(8'h45);
-    egress.append(((packet.at(inner) & 8'h0f) << 4) | (packet.at(inner + 1) >> 4));
+    egress.append(traffic_class);
     egress.append16(ipv4_length);
     egress.append16(identification);
     egress.append16(ipv4_length > DF_THRESHOLD ? 16'h4000 : 16'h0000);
@@ -664,6 +719,8 @@ package xlat_model;
     int extension_type = 8'h85;
     int extension_next = 0;
     bit vlan = 1'b0;
+    logic [7:0] traffic_class = 8'h00;
+    logic [19:0] flow_label = 20'h00000;
   endclass
 
   function automatic xlat_packet build_outer(outer_fields fields, xlat_packet inner);
@@ -686,7 +743,7 @@ package xlat_model;
     // Add the outer IP header
     if (!fields.outer_ipv6) begin
       packet.append(fields.ipv4_version_length);
-      packet.append(8'h00);
+      packet.append(fields.traffic_class);
       packet.append16(20 + 8 + fields.gtp_bytes + inner.size());
       packet.append16($urandom_range(0, 65535));
       packet.append16(fields.fragment);
@@ -697,9 +754,9 @@ package xlat_model;
       packet.append32(32'h0a010001 + $urandom_range(0, 255));
       packet.put16(packet.size() - 10, ipv4_header_checksum(packet, packet.size() - 20));
     end else begin
-      packet.append(fields.ipv6_version << 4);
-      packet.append(8'h00);
-      packet.append16(16'h0000);
+      packet.append((fields.ipv6_version << 4) | fields.traffic_class[7:4]);
+      packet.append({fields.traffic_class[3:0], fields.flow_label[19:16]});
+      packet.append16(fields.flow_label[15:0]);
       packet.append16(8 + fields.gtp_bytes + inner.size());
       packet.append(fields.outer_protocol);
       packet.append(8'd64);
diff --git a/tb/bench.f b/tb/bench.f
index a6f1223..928034b 100644
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -10,4 +10,5 @@ tests/cases/xlat_cases.sv
 tb/xlat_bench_if.sv
 tb/xlat_tb_pkg.sv
 tb/xlat_tb_tests.sv
+tb/xlat_tb_ecn.sv
 tb/xlat_tb.sv
diff --git a/tb/xlat_tb.sv b/tb/xlat_tb.sv
index 65fa006..d4b5409 100644
--- a/tb/xlat_tb.sv
+++ b/tb/xlat_tb.sv
@@ -2,12 +2,12 @@
 `timescale 1ns/1ps
 
 module xlat_tb;
-  import xlat_tb_tests::*;
+  import xlat_tb_ecn::*;
 
   real period_ns = 1.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
-  xlat_tests bench;
+  xlat_ecn_tests bench;
 
   logic s_axis_tready;
   logic m_axis_tvalid;
diff --git a/tb/xlat_tb_pkg.sv b/tb/xlat_tb_pkg.sv
index 9923e24..2e318b0 100644
--- a/tb/xlat_tb_pkg.sv
+++ b/tb/xlat_tb_pkg.sv
@@ -52,6 +52,7 @@ package xlat_tb_pkg;
     int pause_before_beat = -1;
     string label = "";
     bit whole_l4 = 1'b1;
+    int tag = -1;
   endclass
 
   // Packet accepted by the block
@@ -71,6 +72,8 @@ package xlat_tb_pkg;
     int control_low;
     int control_high;
     bit egress_started;
+    int tag;
+    longint lookup_cycle = -1;
   endclass
 
   // Tunnel as software installs it
@@ -83,13 +86,15 @@ package xlat_tb_pkg;
     int template_index = 0;
     int template_length = 0;
     int ipv4_offset = 0;
+    bit ecn_copy = 1'b0;
 
     function int set();
       return set_of(teid);
     endfunction
 
     function logic [127:0] context_word();
-      return make_context(source, new_teid, dscp, template_index[5:0], template_length[6:0], ipv4_offset[4:0]);
+      return make_context(source, new_teid, dscp, template_index[5:0], template_length[6:0], ipv4_offset[4:0],
+                          ecn_copy);
     endfunction
   endclass
 
@@ -190,7 +195,7 @@ package xlat_tb_pkg;
     int control_matched = 0;
     logic [15:0] identification = '0;
     longint counter_model [COUNTERS];
-    int reason_seen [14];
+    int reason_seen [REASONS];
 
     // Staging shadow, one word per address from 0x020 to 0x07c
     logic [31:0] stage_value [32];
@@ -350,6 +355,7 @@ package xlat_tb_pkg;
         receiving.number = flight_number++;
         receiving.label = driving.label;
         receiving.whole_l4 = driving.whole_l4;
+        receiving.tag = driving.tag;
         receiving.first_cycle = cycle;
         receiving.table_low = table_versions.size() - 1;
         receiving.table_high = table_versions.size() - 1 + table_pending;
@@ -385,6 +391,11 @@ package xlat_tb_pkg;
       receiving.previous_cycle = cycle;
       receiving.beats++;
 
+      // Note the cycle of the TEID beat, where the lookup is made
+      if (driving_beat == (receiving.packet.word16(12) == 16'h86dd ? 2 : 1) &&
+          (receiving.packet.word16(12) == 16'h86dd || receiving.packet.word16(12) == 16'h0800))
+        receiving.lookup_cycle = cycle;
+
       // Close the lookup window a few cycles after the TEID beat
       if (receiving.table_until < 0 &&
           (last || driving_beat == (receiving.packet.word16(12) == 16'h86dd ? 2 : 1)))
@@ -478,6 +489,10 @@ package xlat_tb_pkg;
       return $sformatf("length: expected %0d bytes, got %0d", expected.egress.size(), got.size());
     endfunction
 
+    // Let a test look at each packet that matched the model
+    virtual function void result_seen(flight head, xlat_result matched, xlat_packet egress);
+    endfunction
+
     // Compare a finished egress packet with the oldest flight
     function void finish_egress();
       flight head;
@@ -550,6 +565,7 @@ package xlat_tb_pkg;
         counter_model[COUNTER_LOOKUP_MISSES]++;
       if (matched.parity_met)
         counter_model[COUNTER_PARITY_ERRORS]++;
+      result_seen(head, matched, egress_packet);
 
       // Check the pause and latency rules
       if (egress_paused && !head.paused)
@@ -1463,11 +1479,32 @@ package xlat_tb_pkg;
         REASON_INNER_NEXT_HEADER: item.packet.put8(inner + 6, $urandom_range(0, 1) ? 8'd58 : 8'd44);
         REASON_HOP_LIMIT: item.packet.put8(inner + 7, $urandom_range(0, 1));
         REASON_PAYLOAD_LENGTH: item.packet.put16(inner + 4, is_tcp ? $urandom_range(0, 19) : $urandom_range(0, 7));
+        REASON_ECN_DROP: set_ecn(item.packet, format >= 4, ECN_CE, ECN_NOT_ECT);
         default: item.packet.put32(gtp + 4, fresh_teid());
       endcase
       return item;
     endfunction
 
+    // Write the outer and inner ECN of a built packet, leaving a negative one as it is
+    // The outer IPv4 header checksum is mended, although the block does not check it.
+    function void set_ecn(xlat_packet packet, bit outer_ipv6, int outer_ecn, int inner_ecn);
+      int gtp;
+      int length;
+      int inner;
+      gtp = outer_ipv6 ? 62 : 42;
+      length = gtp_length(packet, gtp);
+      inner = gtp + (length == 0 ? 8 : length);
+      if (outer_ecn >= 0 && outer_ipv6) begin
+        packet.put8(15, (packet.at(15) & 8'hcf) | (outer_ecn << 4));
+      end else if (outer_ecn >= 0) begin
+        packet.put8(15, (packet.at(15) & 8'hfc) | outer_ecn);
+        if (packet.at(14) == 8'h45)
+          packet.put16(24, ipv4_header_checksum(packet, 14));
+      end
+      if (inner_ecn >= 0 && inner + 1 < packet.size())
+        packet.put8(inner + 1, (packet.at(inner + 1) & 8'hcf) | (inner_ecn << 4));
+    endfunction
+
     //--------------------------------------------------------------------------
     // Flow control of a test
     //--------------------------------------------------------------------------
@@ -1529,7 +1566,7 @@ package xlat_tb_pkg;
     function string reason_summary();
       string text;
       text = "";
-      for (int reason = 0; reason < 14; reason++)
+      for (int reason = 0; reason < REASONS; reason++)
         if (reason_seen[reason] > 0)
           text = {text, $sformatf(" %s %0d", reason_name(reason), reason_seen[reason])};
       return text;
diff --git a/tb/xlat_tb_tests.sv b/tb/xlat_tb_tests.sv
index 86647c8..113bacd 100644
--- a/tb/xlat_tb_tests.sv
+++ b/tb/xlat_tb_tests.sv
@@ -1463,14 +1463,17 @@ package xlat_tb_tests;
         "reset_both": test_reset_both();
         "registers": test_registers();
         "packet_limit": test_packet_limit();
-        default: begin
-          $display("BENCH FAIL unknown test %s", test_name);
-          $fatal(1, "unknown test");
-        end
+        default: run_more(test_name);
       endcase
       finish_test();
     endtask
 
+    // Run a test that a derived bench adds
+    virtual task run_more(string name);
+      $display("BENCH FAIL unknown test %s", name);
+      $fatal(1, "unknown test");
+    endtask
+
   endclass
 
 endpackage
diff --git a/tb/xlat_tb_ecn.sv b/tb/xlat_tb_ecn.sv
new file mode 100644
index 0000000..f7a4ce9
--- /dev/null
+++ b/tb/xlat_tb_ecn.sv
@@ -0,0 +1,821 @@
+// Fluteon-XLAT ECN runs
+`timescale 1ns/1ps
+
+package xlat_tb_ecn;
+  import xlat_model::*;
+  import xlat_tb_pkg::*;
+  import xlat_tb_tests::*;
+
+  // Departing inner ECN by inner and outer ECN, both in code-point order, -1 for reason 14
+  localparam int DEPARTURE [4][4] = '{'{ECN_NOT_ECT, ECN_NOT_ECT, ECN_NOT_ECT, -1},
+                                      '{ECN_ECT1, ECN_ECT1, ECN_ECT1, ECN_CE},
+                                      '{ECN_ECT0, ECN_ECT1, ECN_ECT0, ECN_CE},
+                                      '{ECN_CE, ECN_CE, ECN_CE, ECN_CE}};
+
+  // A lookup may start this many cycles after its TEID beat, as the scoreboard's table window allows
+  localparam int LOOKUP_SLACK = 8;
+
+  // Context bits 95:64 that the table keeps
+  localparam logic [31:0] CONTEXT2_FIELDS = 32'h1f7f3f7f;
+
+  // Expectation of a directed packet
+  class ecn_case;
+    bit outer_ipv6;
+    int outer_ecn;
+    int inner_ecn;
+    bit ecn_copy;
+    int template_ecn;
+    int reason;
+    bit live;
+  endclass
+
+  // Packet of the live tunnel and the ECN_COPY that its egress showed
+  class live_sample;
+    int number;
+    longint lookup_cycle;
+    bit ecn_copy;
+  endclass
+
+  // Entry write of the live tunnel
+  class live_change;
+    longint start_cycle;
+    longint end_cycle;
+    bit ecn_copy;
+  endclass
+
+  class xlat_ecn_tests extends xlat_tests;
+    ecn_case cases[$];
+    int cases_seen = 0;
+    int cells [2][4][4][2];
+    int drops [2];
+    template_shape ecn_shapes [4];
+    tunnel ecn_tunnels [2][4];
+    live_sample samples[$];
+    live_change changes[$];
+    bit live_on = 1'b0;
+    bit decoy_bits = 1'b1;
+
+    function new(virtual xlat_bench_if io);
+      super.new(io);
+    endfunction
+
+    //--------------------------------------------------------------------------
+    // Expectations
+    //--------------------------------------------------------------------------
+
+    // Compare a result with the decapsulation table above, apart from the model
+    function string case_problem(ecn_case expected, xlat_result result, xlat_packet egress);
+      int departing;
+      int inner_tos;
+      int outer_tos;
+      int outer_expected;
+      departing = DEPARTURE[expected.inner_ecn][expected.outer_ecn];
+      if ((expected.reason == REASON_NONE || expected.reason == REASON_ECN_DROP) &&
+          (result.outer_ipv6 != expected.outer_ipv6 || result.outer_ecn != expected.outer_ecn ||
+           result.inner_ecn != expected.inner_ecn))
+        return $sformatf("model reads outer %s %s and inner %s from a packet built with outer %s %s and inner %s",
+                         result.outer_ipv6 ? "IPv6" : "IPv4", ecn_name(result.outer_ecn), ecn_name(result.inner_ecn),
+                         expected.outer_ipv6 ? "IPv6" : "IPv4", ecn_name(expected.outer_ecn),
+                         ecn_name(expected.inner_ecn));
+      if (result.reason != expected.reason)
+        return $sformatf("reason %0d %s, expected %0d %s", result.reason, reason_name(result.reason), expected.reason,
+                         reason_name(expected.reason));
+      if (!result.translated)
+        return "";
+      inner_tos = egress.at(result.template_length + 1);
+      outer_tos = egress.at(result.ipv4_offset + 1);
+      if ((inner_tos & 3) != departing)
+        return $sformatf("inner IPv4 type of service %02x carries %s, the table gives %s", inner_tos,
+                         ecn_name(inner_tos & 3), ecn_name(departing));
+      outer_expected = expected.ecn_copy ? departing : expected.template_ecn;
+      if (!expected.live && (outer_tos & 3) != outer_expected)
+        return $sformatf("outer IPv4 type of service %02x carries %s, expected %s with ECN_COPY %0d and template %s",
+                         outer_tos, ecn_name(outer_tos & 3), ecn_name(outer_expected), expected.ecn_copy,
+                         ecn_name(expected.template_ecn));
+      return "";
+    endfunction
+
+    // Count the cells and judge each directed packet as it leaves
+    virtual function void result_seen(flight head, xlat_result matched, xlat_packet egress);
+      string problem;
+      if (matched.reason == REASON_ECN_DROP)
+        drops[matched.outer_ipv6]++;
+      if (matched.translated)
+        cells[matched.outer_ipv6][matched.inner_ecn][matched.outer_ecn][matched.ecn_copy]++;
+      if (head.tag < 0)
+        return;
+      cases_seen++;
+      problem = case_problem(cases[head.tag], matched, egress);
+      if (problem != "")
+        fail($sformatf("packet %0d (%s): %s", head.number, head.label, problem));
+      if (cases[head.tag].live && matched.translated) begin
+        live_sample sample;
+        sample = new();
+        sample.number = head.number;
+        sample.lookup_cycle = head.lookup_cycle;
+        sample.ecn_copy = (egress.at(matched.ipv4_offset + 1) & 3) == (egress.at(matched.template_length + 1) & 3);
+        samples.push_back(sample);
+      end
+    endfunction
+
+    function int template_ecn_of(tunnel entry);
+      return current_tables().template_word[entry.template_index][8 * (entry.ipv4_offset + 1) +: 2];
+    endfunction
+
+    // Tag a packet with its expectation and hold the model to it before the block sees the packet
+    function ingress_item expect_case(ingress_item item, tunnel entry, bit outer_ipv6, int outer_ecn, int inner_ecn,
+                                      int reason, bit live);
+      ecn_case expected;
+      xlat_result result;
+      string problem;
+      expected = new();
+      expected.outer_ipv6 = outer_ipv6;
+      expected.outer_ecn = outer_ecn;
+      expected.inner_ecn = inner_ecn;
+      expected.ecn_copy = entry.ecn_copy;
+      expected.template_ecn = template_ecn_of(entry);
+      expected.reason = reason;
+      expected.live = live;
+      item.tag = cases.size();
+      item.label = {item.label, $sformatf(", ECN_COPY %0d, template %s", entry.ecn_copy,
+                                          ecn_name(expected.template_ecn))};
+      cases.push_back(expected);
+      result = evaluate(current_tables(), item.packet, current_bypass(), identification);
+      problem = case_problem(expected, result, result.egress);
+      if (problem != "")
+        fail($sformatf("model: %s: %s", item.label, problem));
+      return item;
+    endfunction
+
+    // Require every cell in both outer versions, translated with ECN_COPY set and clear
+    function void require_cells();
+      for (int version = 0; version < 2; version++) begin
+        if (drops[version] == 0)
+          fail($sformatf("no packet behind an outer %s header left with reason 14", version ? "IPv6" : "IPv4"));
+        for (int inner = 0; inner < 4; inner++)
+          for (int outer = 0; outer < 4; outer++)
+            for (int copy = 0; copy < 2; copy++)
+              if (DEPARTURE[inner][outer] >= 0 && cells[version][inner][outer][copy] == 0)
+                fail($sformatf("no translated packet behind outer %s with outer %s, inner %s and ECN_COPY %0d",
+                               version ? "IPv6" : "IPv4", ecn_name(outer), ecn_name(inner), copy));
+      end
+    endfunction
+
+    function void require_cases();
+      if (cases_seen != cases.size())
+        fail($sformatf("%0d of %0d directed ECN packets were judged", cases_seen, cases.size()));
+      note($sformatf("%0d directed ECN packets judged against the table", cases_seen));
+    endfunction
+
+    //--------------------------------------------------------------------------
+    // Packets, tunnels and counters
+    //--------------------------------------------------------------------------
+
+    // Packet of a tunnel with the given outer and inner ECN
+    // The other bits of both traffic classes and of the top nibbles of both flow labels are drawn in the
+    // random run. Elsewhere each bit pair beside an ECN field holds its complement, so that a field read
+    // from a wrong place changes the cell.
+    function ingress_item ecn_item(tunnel entry, int format, bit is_tcp, int payload_length, int outer_ecn,
+                                   int inner_ecn, string label);
+      inner_fields fields;
+      outer_fields outer;
+      ingress_item item;
+      logic [1:0] inner_field;
+      logic [1:0] outer_field;
+      inner_field = inner_ecn;
+      outer_field = outer_ecn;
+      fields = random_inner(is_tcp, payload_length);
+      fields.traffic_class[1:0] = inner_field;
+      outer = new();
+      outer.outer_ipv6 = format >= 4;
+      outer.gtp_bytes = format_gtp_bytes(format);
+      outer.teid = entry.teid;
+      outer.traffic_class = {6'($urandom()), outer_field};
+      outer.flow_label = $urandom();
+      if (decoy_bits) begin
+        fields.traffic_class = {~inner_field, ~inner_field, ~inner_field, inner_field};
+        fields.flow_label[19:16] = {~inner_field, ~inner_field};
+        outer.traffic_class = {~outer_field, ~outer_field, ~outer_field, outer_field};
+        outer.flow_label[19:16] = {~outer_field, ~outer_field};
+      end
+      item = new();
+      item.packet = build_outer(outer, build_inner(fields));
+      item.packet.user = $urandom();
+      item.label = $sformatf("%s fmt %0d %s L %0d, outer %s, inner %s", label, format, is_tcp ? "TCP" : "UDP",
+                             payload_length, ecn_name(outer_ecn), ecn_name(inner_ecn));
+      return item;
+    endfunction
+
+    // Packet of one cell, in a tunnel whose template ECN differs in both bits from the departing ECN
+    function ingress_item table_case(int format, int inner, int outer, bit copy);
+      int departing;
+      int template_ecn;
+      bit is_tcp;
+      tunnel entry;
+      departing = DEPARTURE[inner][outer];
+      template_ecn = departing < 0 ? $urandom_range(0, 3) : departing ^ 3;
+      entry = ecn_tunnels[copy][template_ecn];
+      is_tcp = $urandom_range(0, 1);
+      return expect_case(ecn_item(entry, format, is_tcp, random_payload(is_tcp, 0), outer, inner, "cell"), entry,
+                         format >= 4, outer, inner, departing < 0 ? REASON_ECN_DROP : REASON_NONE, 1'b0);
+    endfunction
+
+    // Packet with outer CE and inner Not-ECT that leaves with a given reason
+    function ingress_item drop_case(tunnel entry, int format, int reason);
+      bit is_tcp;
+      is_tcp = $urandom_range(0, 1);
+      return expect_case(ecn_item(entry, format, is_tcp, random_payload(is_tcp, 0), ECN_CE, ECN_NOT_ECT,
+                                  reason_name(reason)), entry, format >= 4, ECN_CE, ECN_NOT_ECT, reason, 1'b0);
+    endfunction
+
+    // Packet with outer CE and inner Not-ECT in a valid tunnel, spoilt for one parser reason
+    function ingress_item parser_case(tunnel entry, int format, int reason);
+      ingress_item item;
+      bit is_tcp;
+      int gtp;
+      int inner;
+      is_tcp = $urandom_range(0, 1);
+      item = ecn_item(entry, format, is_tcp, $urandom_range(is_tcp ? 20 : 8, 300), ECN_CE, ECN_NOT_ECT,
+                      $sformatf("%s over reason 14", reason_name(reason)));
+      item.whole_l4 = 1'b0;
+      if (evaluate(current_tables(), item.packet, 1'b0, identification).reason != REASON_ECN_DROP)
+        fail($sformatf("bench built a packet for %s that would not get reason 14 unspoilt", reason_name(reason)));
+      gtp = format >= 4 ? 62 : 42;
+      inner = gtp + format_gtp_bytes(format);
+      case (reason)
+        REASON_ETHERTYPE: item.packet.put16(12, 16'h8100);
+        REASON_OUTER_IP: item.packet.put8(format >= 4 ? 20 : 23, 8'd6);
+        REASON_OUTER_FRAGMENT: item.packet.put16(20, 16'h2000);
+        REASON_UDP_PORT: item.packet.put16(gtp - 6, 16'd2153);
+        REASON_GTP_HEADER: item.packet.put8(gtp + 1, 8'd1);
+        REASON_TRUNCATED: begin
+          while (item.packet.size() > inner + 39)
+            void'(item.packet.data.pop_back());
+        end
+        REASON_INNER_VERSION: item.packet.put8(inner, 8'h40 | (item.packet.at(inner) & 15));
+        REASON_INNER_DESTINATION: item.packet.put8(inner + 24, item.packet.at(inner + 24) ^ 8'h01);
+        REASON_INNER_NEXT_HEADER: item.packet.put8(inner + 6, 8'd58);
+        REASON_HOP_LIMIT: item.packet.put8(inner + 7, 8'd1);
+        default: item.packet.put16(inner + 4, is_tcp ? 16'd19 : 16'd7);
+      endcase
+      return expect_case(item, entry, format >= 4, ECN_CE, ECN_NOT_ECT, reason, 1'b0);
+    endfunction
+
+    // Translated packet of a tunnel whose departing ECN differs from the template's
+    function ingress_item effect_case(tunnel entry, int format);
+      int inner;
+      int outer;
+      bit is_tcp;
+      do begin
+        inner = $urandom_range(0, 3);
+        outer = $urandom_range(0, 3);
+      end while (DEPARTURE[inner][outer] < 0 || DEPARTURE[inner][outer] == template_ecn_of(entry));
+      is_tcp = $urandom_range(0, 1);
+      return expect_case(ecn_item(entry, format, is_tcp, random_payload(is_tcp, 0), outer, inner, "effect"), entry,
+                         format >= 4, outer, inner, REASON_NONE, 1'b0);
+    endfunction
+
+    // Templates with each ECN in their type of service, and a tunnel of each with ECN_COPY set and clear
+    task install_ecn_tunnels();
+      int indices [4] = '{3, 12, 33, 60};
+      int offsets [4] = '{14, 18, 0, 22};
+      int gtp [4] = '{8, 12, 16, 8};
+      for (int ecn = 0; ecn < 4; ecn++) begin
+        template_shape shape;
+        shape = make_shape(indices[ecn], offsets[ecn], gtp[ecn]);
+        shape.word[8 * (shape.ipv4_offset + 1) +: 2] = ecn;
+        ecn_shapes[ecn] = shape;
+        shapes.push_back(shape);
+        install_template(shape);
+      end
+      for (int copy = 0; copy < 2; copy++) begin
+        for (int ecn = 0; ecn < 4; ecn++) begin
+          tunnel entry;
+          entry = make_tunnel(ecn_shapes[ecn], (ecn + copy) % 4);
+          entry.ecn_copy = copy;
+          ecn_tunnels[copy][ecn] = entry;
+          tunnels.push_back(entry);
+          install_tunnel(entry);
+        end
+      end
+      note($sformatf("installed %0d templates and %0d tunnels for the ECN cases", shapes.size(), tunnels.size()));
+    endtask
+
+    task zero_counters();
+      for (int n = 0; n < COUNTERS; n++) begin
+        write_register(ADDRESS_COUNTER + 8 * n + 4, 32'h0);
+        write_register(ADDRESS_COUNTER + 8 * n, 32'h0);
+      end
+    endtask
+
+    // Read every counter and compare it with the count that the section sent
+    task expect_counts(string what, longint packets, longint translated, longint exceptions, longint misses,
+                       longint parity);
+      longint expected [COUNTERS];
+      expected = '{packets, packets, translated, exceptions, misses, parity};
+      for (int n = 0; n < COUNTERS; n++) begin
+        logic [31:0] low;
+        logic [31:0] high;
+        read_register(ADDRESS_COUNTER + 8 * n, low);
+        read_register(ADDRESS_COUNTER + 8 * n + 4, high);
+        if ({high, low} !== expected[n])
+          fail($sformatf("%s: counter %s reads %0d, the section sent %0d", what, counter_name(n), {high, low},
+                         expected[n]));
+      end
+      note($sformatf("%s: rx %0d translated %0d exceptions %0d misses %0d parity %0d, as sent", what, packets,
+                     translated, exceptions, misses, parity));
+    endtask
+
+    //--------------------------------------------------------------------------
+    task test_ecn_table();
+      start_up();
+      install_ecn_tunnels();
+      note("every cell of the decapsulation table in the eight formats, with ECN_COPY set and clear");
+      for (int format = 0; format < FORMATS; format++) begin
+        for (int inner = 0; inner < 4; inner++)
+          for (int outer = 0; outer < 4; outer++)
+            for (int copy = 0; copy < 2; copy++)
+              send_and_wait(table_case(format, inner, outer, copy));
+        drain($sformatf("cells in format %0d", format));
+        note($sformatf("format %0d done, %0d packets judged", format, cases_seen));
+      end
+      require_cells();
+      require_cases();
+    endtask
+
+    //--------------------------------------------------------------------------
+    task test_ecn_priority();
+      tunnel entry;
+      int count;
+      start_up();
+      install_ecn_tunnels();
+
+      // Count reason 14 alone
+      note("reason 14 in EXCEPTIONS and not in LOOKUP_MISSES");
+      zero_counters();
+      for (int i = 0; i < 16; i++)
+        send(drop_case(ecn_tunnels[i % 2][i / 2 % 4], i % FORMATS, REASON_ECN_DROP));
+      drain("reason 14");
+      expect_counts("reason 14 alone", 16, 0, 16, 0, 0);
+
+      // Miss on unknown TEIDs in empty sets, on a removed entry and on a bad parity
+      note("LOOKUP_MISS against reason 14");
+      zero_counters();
+      for (int i = 0; i < 8; i++) begin
+        tunnel stranger;
+        stranger = new();
+        do
+          stranger.teid = fresh_teid();
+        while (set_used(stranger.set()));
+        send(drop_case(stranger, i, REASON_LOOKUP_MISS));
+      end
+      entry = ecn_tunnels[0][1];
+      remove_tunnel(entry);
+      for (int i = 0; i < 4; i++)
+        send(drop_case(entry, i * 2 + 1, REASON_LOOKUP_MISS));
+      drain("removed entry");
+      install_tunnel(entry);
+      entry = ecn_tunnels[1][2];
+      corrupt_tag(entry, 33);
+      for (int i = 0; i < 4; i++)
+        send(drop_case(entry, i * 2, REASON_LOOKUP_MISS));
+      drain("bad parity");
+      install_tunnel(entry);
+      expect_counts("misses over reason 14", 16, 0, 16, 16, 4);
+
+      // Let BYPASS win
+      note("BYPASS against reason 14");
+      zero_counters();
+      set_bypass(1'b1);
+      for (int i = 0; i < 8; i++)
+        send(drop_case(ecn_tunnels[i % 2][i / 2], i, REASON_BYPASS));
+      drain("bypass over reason 14");
+      set_bypass(1'b0);
+      expect_counts("bypass over reason 14", 8, 0, 8, 0, 0);
+
+      // Let each parser reason win in both outer versions
+      note("parser reasons against reason 14");
+      zero_counters();
+      count = 0;
+      for (int reason = REASON_ETHERTYPE; reason <= REASON_PAYLOAD_LENGTH; reason++) begin
+        for (int version = 0; version < 2; version++) begin
+          if (reason == REASON_OUTER_FRAGMENT && version == 1)
+            continue;
+          for (int copy = 0; copy < 2; copy++) begin
+            send(parser_case(ecn_tunnels[copy][$urandom_range(0, 3)], version * 4 + $urandom_range(0, 3), reason));
+            count++;
+          end
+        end
+      end
+      drain("parser reasons over reason 14");
+      expect_counts("parser reasons over reason 14", count, 0, count, 0, 0);
+
+      // Translate the cells that share a row or column with the drop cell
+      note("neighbours of the drop cell");
+      zero_counters();
+      for (int i = 0; i < 12; i++) begin
+        int neighbour_inner [6] = '{ECN_NOT_ECT, ECN_NOT_ECT, ECN_NOT_ECT, ECN_ECT1, ECN_ECT0, ECN_CE};
+        int neighbour_outer [6] = '{ECN_NOT_ECT, ECN_ECT1, ECN_ECT0, ECN_CE, ECN_CE, ECN_CE};
+        bit is_tcp;
+        int format;
+        format = (i / 6) * 4 + i % 4;
+        is_tcp = i[0];
+        entry = ecn_tunnels[i / 6][$urandom_range(0, 3)];
+        send(expect_case(ecn_item(entry, format, is_tcp, random_payload(is_tcp, 0), neighbour_outer[i % 6],
+                                  neighbour_inner[i % 6], "neighbour"), entry, format >= 4, neighbour_outer[i % 6],
+                         neighbour_inner[i % 6], REASON_NONE, 1'b0));
+      end
+      drain("neighbours");
+      expect_counts("neighbours of the drop cell", 12, 12, 0, 0, 0);
+      require_cases();
+    endtask
+
+    //--------------------------------------------------------------------------
+    // Read an entry back over staging that holds the other value of bit 70
+    task read_copy_back(int way, int set, bit expected, string what);
+      logic [31:0] word;
+      word = $urandom();
+      word[ECN_COPY_BIT - 64] = !expected;
+      write_register(ADDRESS_STAGE_CONTEXT + 8, word);
+      check_entry(way, set, what);
+      read_register(ADDRESS_STAGE_CONTEXT + 8, word);
+      if (word[ECN_COPY_BIT - 64] !== expected)
+        fail($sformatf("%s: STAGE_CONTEXT2 reads %08x, bit 70 expected %0d", what, word, expected));
+    endtask
+
+    // Keep the ingress full of the live tunnel's packets, whose departing ECN is never the template's Not-ECT
+    task live_traffic(tunnel entry);
+      int turn;
+      turn = 0;
+      while (live_on) begin
+        if (ingress_queue.size() < 3) begin
+          int format;
+          bit is_tcp;
+          int inner;
+          int outer;
+          int length;
+          format = turn % FORMATS;
+          is_tcp = turn / FORMATS % 2;
+          inner = 1 + turn % 3;
+          outer = turn / 3 % 4;
+          length = format_strip(format) + (is_tcp ? 20 : 8);
+          if (length < 128)
+            length = 128;
+          send(expect_case(ecn_item(entry, format, is_tcp, length - format_strip(format), outer, inner, "live"),
+                           entry, format >= 4, outer, inner, REASON_NONE, 1'b1));
+          turn++;
+        end
+        @(posedge io.clk);
+      end
+    endtask
+
+    // Judge the live packets against the entry writes
+    // A lookup whose TEID beat came more than LOOKUP_SLACK cycles before a write began must show the old
+    // ECN_COPY, and one whose TEID beat came after the write completed the new one. In between, the
+    // value may change once, from old to new, in packet order.
+    function void judge_live(bit first_value);
+      bit switched [];
+      int raced;
+      switched = new[changes.size()];
+      raced = 0;
+      if (samples.size() == 0)
+        fail("no packet of the live tunnel was judged");
+      foreach (changes[w]) begin
+        int during;
+        int old_seen;
+        int new_seen;
+        during = 0;
+        old_seen = 0;
+        new_seen = 0;
+        foreach (samples[i]) begin
+          if (samples[i].lookup_cycle >= changes[w].start_cycle && samples[i].lookup_cycle <= changes[w].end_cycle)
+            during++;
+          if (samples[i].lookup_cycle >= changes[w].start_cycle - LOOKUP_SLACK &&
+              samples[i].lookup_cycle < changes[w].end_cycle) begin
+            if (samples[i].ecn_copy == changes[w].ecn_copy)
+              new_seen++;
+            else
+              old_seen++;
+          end
+        end
+        note($sformatf("write %0d of ECN_COPY %0d in cycles %0d to %0d: %0d lookups during it, %0d old and %0d new near it",
+                       w, changes[w].ecn_copy, changes[w].start_cycle, changes[w].end_cycle, during, old_seen, new_seen));
+        if (during == 0)
+          fail($sformatf("no lookup of the live tunnel started during write %0d of ECN_COPY", w));
+      end
+      foreach (samples[i]) begin
+        bit settled;
+        int window;
+        settled = first_value;
+        window = -1;
+        foreach (changes[w]) begin
+          if (samples[i].lookup_cycle >= changes[w].end_cycle)
+            settled = changes[w].ecn_copy;
+          else if (samples[i].lookup_cycle >= changes[w].start_cycle - LOOKUP_SLACK)
+            window = w;
+        end
+        if (window < 0) begin
+          if (samples[i].ecn_copy != settled)
+            fail($sformatf("packet %0d, TEID beat at cycle %0d: egress shows ECN_COPY %0d, the value in force was %0d",
+                           samples[i].number, samples[i].lookup_cycle, samples[i].ecn_copy, settled));
+        end else begin
+          raced++;
+          if (samples[i].ecn_copy == changes[window].ecn_copy)
+            switched[window] = 1'b1;
+          else if (switched[window])
+            fail($sformatf("packet %0d, TEID beat at cycle %0d: old ECN_COPY %0d after an earlier packet showed write %0d",
+                           samples[i].number, samples[i].lookup_cycle, samples[i].ecn_copy, window));
+        end
+      end
+      note($sformatf("%0d live packets judged, %0d of them near a write", samples.size(), raced));
+    endfunction
+
+    task test_ecn_entry();
+      tunnel live;
+      tunnel idle;
+      logic [127:0] context_word;
+      logic [31:0] word;
+      start_up();
+      install_ecn_tunnels();
+
+      // Set and clear bit 70 in every tunnel and read it back
+      note("ECN_COPY set and cleared by entry writes and read back");
+      for (int copy = 0; copy < 2; copy++) begin
+        for (int ecn = 0; ecn < 4; ecn++) begin
+          tunnel entry;
+          tunnel refused;
+          entry = ecn_tunnels[copy][ecn];
+          for (int pass = 0; pass < 2; pass++) begin
+            entry.ecn_copy = !entry.ecn_copy;
+            install_tunnel(entry);
+            read_copy_back(entry.way, entry.set(), entry.ecn_copy,
+                           $sformatf("tunnel %08x in way %0d with ECN_COPY %0d", entry.teid, entry.way, entry.ecn_copy));
+
+            // Offer the other value in a write that is refused for its template length
+            refused = new();
+            refused.teid = entry.teid;
+            refused.way = entry.way;
+            refused.ecn_copy = !entry.ecn_copy;
+            refused.template_index = entry.template_index;
+            refused.template_length = 65;
+            refused.ipv4_offset = entry.ipv4_offset;
+            install_tunnel(refused);
+            read_copy_back(entry.way, entry.set(), entry.ecn_copy,
+                           $sformatf("tunnel %08x after a refused write of ECN_COPY %0d", entry.teid, refused.ecn_copy));
+            for (int i = 0; i < 2; i++)
+              send(effect_case(entry, $urandom_range(0, FORMATS - 1)));
+          end
+          drain("ECN_COPY effect");
+        end
+      end
+
+      // Write context words of all ones with bit 70 set and clear
+      note("context words of all ones, bit 70 set and clear");
+      idle = new();
+      do
+        idle.teid = fresh_teid();
+      while (set_used(idle.set()));
+      idle.way = 2;
+      context_word = '1;
+      for (int pass = 0; pass < 2; pass++) begin
+        write_entry(idle.teid, 1'b0, context_word, idle.way, idle.set());
+        check_entry(idle.way, idle.set(), $sformatf("invalid entry of all ones, bit 70 %0d", context_word[ECN_COPY_BIT]));
+        read_register(ADDRESS_STAGE_CONTEXT + 8, word);
+        if (word !== (CONTEXT2_FIELDS & (pass ? ~32'h40 : '1)))
+          fail($sformatf("STAGE_CONTEXT2 reads %08x after an entry of all ones with bit 70 %0d", word, !pass));
+        context_word[ECN_COPY_BIT] = 1'b0;
+      end
+
+      // Flip bit 70 of a live tunnel under back-to-back traffic
+      // Each packet is four or five beats long, so that each write meets several lookups at any clock ratio.
+      // Each write also changes the DSCP, and the scoreboard fails a packet that shows one change without
+      // the other.
+      note("ECN_COPY flips of a live tunnel under back-to-back traffic");
+      live = ecn_tunnels[0][ECN_NOT_ECT];
+      if (live.ecn_copy || template_ecn_of(live) != ECN_NOT_ECT)
+        fail("bench did not start the live tunnel with ECN_COPY clear and a Not-ECT template");
+      ready_mode = 0;
+      live_on = 1'b1;
+      fork
+        live_traffic(live);
+      join_none
+      repeat (100) @(posedge io.clk);
+      for (int flip = 0; flip < 8; flip++) begin
+        live_change change;
+        live.ecn_copy = !live.ecn_copy;
+        live.dscp = live.dscp ^ 6'($urandom_range(1, 63));
+        live_write(live, 1'b1);
+        change = new();
+        change.start_cycle = apb_setup_cycle;
+        change.end_cycle = apb_end_cycle;
+        change.ecn_copy = live.ecn_copy;
+        changes.push_back(change);
+        repeat ($urandom_range(60, 120)) @(posedge io.clk);
+      end
+      live_on = 1'b0;
+      drain("live tunnel");
+      judge_live(1'b0);
+      read_copy_back(live.way, live.set(), live.ecn_copy, "live tunnel after its flips");
+      require_cases();
+    endtask
+
+    //--------------------------------------------------------------------------
+    // Tunnel that the model holds valid now, null when there is none
+    function tunnel valid_tunnel();
+      int start;
+      start = $urandom_range(0, tunnels.size() - 1);
+      for (int i = 0; i < tunnels.size(); i++) begin
+        tunnel entry;
+        logic [33:0] tag;
+        entry = tunnels[(start + i) % tunnels.size()];
+        tag = current_tables().tag_word[entry.set()][entry.way];
+        if (!(^tag) && tag[32] && tag[31:0] == entry.teid)
+          return entry;
+      end
+      return null;
+    endfunction
+
+    // Random packet with random outer and inner ECN, reason 14 among the exceptions
+    function ingress_item ecn_random_item(int exception_percent, int jumbo_percent);
+      tunnel entry;
+      bit is_tcp;
+      entry = tunnels[$urandom_range(0, tunnels.size() - 1)];
+      if ($urandom_range(0, 99) < exception_percent) begin
+        int reason;
+        ingress_item item;
+        exception_turn++;
+        reason = REASON_ETHERTYPE + exception_turn % (REASON_ECN_DROP - REASON_ETHERTYPE + 1);
+        if (reason == REASON_ECN_DROP) begin
+          entry = valid_tunnel();
+          if (entry == null)
+            return exception_item(REASON_LOOKUP_MISS, tunnels[0]);
+          return exception_item(REASON_ECN_DROP, entry);
+        end
+        item = exception_item(reason, entry);
+        set_ecn(item.packet, item.packet.word16(12) == 16'h86dd, $urandom_range(0, 3), -1);
+        return item;
+      end
+      is_tcp = $urandom_range(0, 1);
+      return ecn_item(entry, random_format(), is_tcp, random_payload(is_tcp, jumbo_percent), $urandom_range(0, 3),
+                      $urandom_range(0, 3), "random");
+    endfunction
+
+    function int copies_set();
+      copies_set = 0;
+      foreach (tunnels[i])
+        copies_set += tunnels[i].ecn_copy;
+    endfunction
+
+    // Tunnels as install_tunnels places them, each with a random ECN_COPY and both values present
+    task install_random_tunnels(int count);
+      for (int i = 0; i < count; i++) begin
+        tunnel entry;
+        entry = make_tunnel(shapes[i % shapes.size()], i % 4, i % 2 ? tunnels[tunnels.size() - 1].set() : -1);
+        entry.ecn_copy = $urandom_range(0, 1);
+        if (i == count - 1 && copies_set() == 0)
+          entry.ecn_copy = 1'b1;
+        if (i == count - 1 && copies_set() == count - 1)
+          entry.ecn_copy = 1'b0;
+        tunnels.push_back(entry);
+        install_tunnel(entry);
+      end
+      note($sformatf("%0d of %0d tunnels with ECN_COPY set", copies_set(), tunnels.size()));
+    endtask
+
+    // Run one table action of the random run, kind 6 flipping ECN_COPY
+    task ecn_table_action(int kind);
+      tunnel entry;
+      entry = tunnels[$urandom_range(0, tunnels.size() - 1)];
+      case (kind)
+        0: begin
+          entry.source = $urandom();
+          entry.new_teid = $urandom();
+          entry.dscp = $urandom();
+          entry.ecn_copy = $urandom_range(0, 1);
+          install_tunnel(entry);
+        end
+        6: begin
+          entry.ecn_copy = !entry.ecn_copy;
+          install_tunnel(entry);
+        end
+        default: table_action(kind);
+      endcase
+    endtask
+
+    // Tunnel with a given ECN_COPY, flipping one when none has it
+    // The flip waits for the packets already sent, whose expectations hold the old value.
+    task tunnel_with_copy(bit copy, output tunnel entry);
+      foreach (tunnels[i])
+        if (tunnels[i].ecn_copy == copy) begin
+          entry = tunnels[i];
+          return;
+        end
+      drain("before an ECN_COPY flip");
+      entry = tunnels[0];
+      entry.ecn_copy = copy;
+      install_tunnel(entry);
+    endtask
+
+    task test_ecn_random();
+      int packets;
+      int sent;
+      int topped;
+      bit actions_done;
+      int kinds [$];
+      tunnel copy_clear;
+      tunnel copy_set;
+      packets = 700;
+      decoy_bits = 1'b0;
+      start_up();
+      install_shapes(8);
+      install_random_tunnels(20);
+      note($sformatf("%0d random packets or more with random ECN, gaps, back-pressure and live table changes", packets));
+
+      // Draw three actions of each kind and eight ECN_COPY flips in random order
+      for (int kind = 0; kind < 7; kind++)
+        repeat (kind == 6 ? 8 : 3) kinds.push_back(kind);
+      kinds.shuffle();
+      sent = 0;
+      actions_done = 1'b0;
+      fork
+        begin
+          for (int i = 0; i < packets || !actions_done; i++) begin
+            ingress_item item;
+            item = ecn_random_item(25, 3);
+            add_gaps(item, 30, $urandom_range(0, 2) * 10);
+            send_and_wait(item);
+            sent++;
+            if (i % 100 == 0) begin
+              ready_mode = $urandom_range(0, 2);
+              ready_percent = $urandom_range(30, 95);
+              note($sformatf("%0d packets sent, egress ready mode %0d", i, ready_mode));
+            end
+          end
+        end
+        begin
+          foreach (kinds[n]) begin
+            int due;
+            due = sent + $urandom_range(2, 20);
+            while (sent < due)
+              @(posedge io.clk);
+            ecn_table_action(kinds[n]);
+          end
+          actions_done = 1'b1;
+          note($sformatf("%0d table actions done after %0d packets", kinds.size(), sent));
+        end
+      join
+      drain("ecn_random");
+      foreach (tunnels[i])
+        install_tunnel(tunnels[i]);
+
+      // Send each reason and cell that the random traffic did not bring out
+      ready_mode = 0;
+      tunnel_with_copy(1'b0, copy_clear);
+      tunnel_with_copy(1'b1, copy_set);
+      topped = 0;
+      for (int reason = REASON_ETHERTYPE; reason <= REASON_LOOKUP_MISS; reason++) begin
+        if (reason_seen[reason] != 0)
+          continue;
+        topped++;
+        send(exception_item(reason, tunnels[topped % tunnels.size()]));
+      end
+      for (int version = 0; version < 2; version++) begin
+        if (drops[version] == 0) begin
+          topped++;
+          send(drop_case(tunnels[topped % tunnels.size()], version * 4 + $urandom_range(0, 3), REASON_ECN_DROP));
+        end
+        for (int inner = 0; inner < 4; inner++)
+          for (int outer = 0; outer < 4; outer++)
+            for (int copy = 0; copy < 2; copy++)
+              if (DEPARTURE[inner][outer] >= 0 && cells[version][inner][outer][copy] == 0) begin
+                tunnel entry;
+                bit is_tcp;
+                entry = copy ? copy_set : copy_clear;
+                is_tcp = $urandom_range(0, 1);
+                topped++;
+                send(expect_case(ecn_item(entry, version * 4 + $urandom_range(0, 3), is_tcp, random_payload(is_tcp, 0),
+                                          outer, inner, "cell after the random traffic"), entry, version, outer, inner,
+                                 REASON_NONE, 1'b0));
+              end
+      end
+      drain("reasons and cells after the random traffic");
+      note($sformatf("%0d reasons and cells sent after the random traffic", topped));
+      require_reasons(0, REASON_ECN_DROP);
+      require_cells();
+      require_cases();
+    endtask
+
+    //--------------------------------------------------------------------------
+    virtual task run_more(string name);
+      case (name)
+        "ecn_table": test_ecn_table();
+        "ecn_priority": test_ecn_priority();
+        "ecn_entry": test_ecn_entry();
+        "ecn_random": test_ecn_random();
+        default: super.run_more(name);
+      endcase
+    endtask
+
+  endclass
+
+endpackage
