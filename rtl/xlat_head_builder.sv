// Head builder
module xlat_head_builder
  import xlat_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              bypass,
  input  logic              record_valid,
  input  record_t           record,
  output logic              record_pop,
  input  logic              hit_valid,
  input  logic              hit,
  input  logic              result_valid,
  input  lookup_result_t    result,
  output logic              descriptor_valid,
  output strip_descriptor_t descriptor,
  output logic              build_valid,
  output logic              build_exception,
  output logic [15:0]       build_user,
  output record_t           build_record,
  output lookup_result_t    build_result,
  output logic [15:0]       build_identification,
  output logic              count_translated,
  output logic              count_exception,
  output logic              count_miss
);

  logic        hit_pending_q;
  logic        result_pending_q;
  logic        decide;
  logic        build;
  reason_t     reason;
  logic [6:0]  strip_span;
  logic        decided_q;
  logic        exception_q;
  reason_t     reason_q;
  logic [15:0] identification_q;
  logic        record_clk;

  // Decide the oldest record once its hit is known
  assign decide = record_valid && !decided_q && (!record.lookup_launched || hit_pending_q || hit_valid);

  always_comb begin
    if (bypass) begin
      reason = REASON_BYPASS;
    end else if (record.reason != REASON_NONE) begin
      reason = record.reason;
    end else if (!record.lookup_launched || !hit) begin
      reason = REASON_LOOKUP_MISS;
    end else begin
      reason = REASON_NONE;
    end
  end

  assign strip_span = record.strip_offset - 7'd20;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_q <= 1'b0;
      descriptor_valid <= 1'b0;
      count_translated <= 1'b0;
      count_exception <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      // Test the events apart, the one that wins last
      // The two never coincide, and the equivalence reference writes such an else-if pair as a
      // choice with an x default.
      if (build)
        decided_q <= 1'b0;
      if (decide)
        decided_q <= 1'b1;
      descriptor_valid <= decide;
      count_translated <= decide && reason == REASON_NONE;
      count_exception <= decide && reason != REASON_NONE;
      count_miss <= decide && reason == REASON_LOOKUP_MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      exception_q <= reason != REASON_NONE;
      reason_q <= reason;
      descriptor.fifo_base <= record.fifo_base;
      descriptor.skip_beats <= reason == REASON_NONE ? strip_span[6:5] : 2'd0;
      descriptor.shift_bytes <= reason == REASON_NONE ? strip_span[4:0] : 5'd0;
    end
  end

  // Build the head once the template is registered
  // A launched lookup always delivers its result, so an exception waits for it
  // too and every result pulse meets its own record.
  assign build = decided_q && (!record.lookup_launched || result_pending_q || result_valid);
  assign record_pop = build;

  xlat_clock_gate u_record_gate (
    .clk(clk),
    .enable(build || reset),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    build_record <= record;
  end

  always_ff @(posedge clk) begin
    if (build) begin
      build_exception <= exception_q;
      build_user <= {exception_q, reason_q, record.user};
      build_identification <= identification_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
      identification_q <= '0;
    end else begin
      build_valid <= build;
      if (build && !exception_q) begin
        identification_q <= identification_q + 16'd1;
      end
    end
  end

  // Pass the lookup result through
  // It holds until the end of the cycle after the next hit_valid, which the checks
  // below guard.
  assign build_result = result;

  // Track lookup pulses not yet used
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_pending_q <= 1'b0;
      result_pending_q <= 1'b0;
    end else begin
      if (decide && record.lookup_launched) begin
        hit_pending_q <= 1'b0;
      end else if (hit_valid) begin
        hit_pending_q <= 1'b1;
      end
      if (build && record.lookup_launched) begin
        result_pending_q <= 1'b0;
      end else if (result_valid) begin
        result_pending_q <= 1'b1;
      end
    end
  end

  // Arm the checks once a reset has acted
  // A random two-state start draws four-state variables only, so this bit keeps its start value and
  // holds the checks off until the domain's reset has cleared the state. Only the checks read it, and
  // synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Check that no lookup overtakes a record
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(hit_valid && hit_pending_q))
        else $error("lookup hit arrived before the previous one was used");
      assert (!(result_valid && result_pending_q))
        else $error("lookup result arrived before the previous one was used");
      assert (!(hit_valid && result_pending_q && !build))
        else $error("lookup result replaced before the previous head was built");
    end
  end

endmodule
