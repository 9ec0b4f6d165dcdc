// Stuck-decide miter of the head builder alone
module decide_alone
  import xlat_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           bypass,
  input  logic           record_valid,
  input  record_t        record,
  input  logic           hit_valid,
  input  logic           hit,
  input  logic           result_valid,
  input  lookup_result_t result
);

  typedef struct packed {
    logic              record_pop;
    logic              descriptor_valid;
    strip_descriptor_t descriptor;
    logic              build_valid;
    logic              build_exception;
    logic [15:0]       build_user;
    record_t           build_record;
    lookup_result_t    build_result;
    logic [15:0]       build_identification;
    logic              count_translated;
    logic              count_exception;
    logic              count_miss;
  } outputs_t;

  outputs_t original;
  outputs_t stuck;

  // Drive both copies from the same free inputs
  xlat_head_builder u_original (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .bypass              (bypass),
    .record_valid        (record_valid),
    .record              (record),
    .record_pop          (original.record_pop),
    .hit_valid           (hit_valid),
    .hit                 (hit),
    .result_valid        (result_valid),
    .result              (result),
    .descriptor_valid    (original.descriptor_valid),
    .descriptor          (original.descriptor),
    .build_valid         (original.build_valid),
    .build_exception     (original.build_exception),
    .build_user          (original.build_user),
    .build_record        (original.build_record),
    .build_result        (original.build_result),
    .build_identification(original.build_identification),
    .count_translated    (original.count_translated),
    .count_exception     (original.count_exception),
    .count_miss          (original.count_miss)
  );

  xlat_head_builder_stuck u_stuck (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .bypass              (bypass),
    .record_valid        (record_valid),
    .record              (record),
    .record_pop          (stuck.record_pop),
    .hit_valid           (hit_valid),
    .hit                 (hit),
    .result_valid        (result_valid),
    .result              (result),
    .descriptor_valid    (stuck.descriptor_valid),
    .descriptor          (stuck.descriptor),
    .build_valid         (stuck.build_valid),
    .build_exception     (stuck.build_exception),
    .build_user          (stuck.build_user),
    .build_record        (stuck.build_record),
    .build_result        (stuck.build_result),
    .build_identification(stuck.build_identification),
    .count_translated    (stuck.count_translated),
    .count_exception     (stuck.count_exception),
    .count_miss          (stuck.count_miss)
  );

  // Compare the outputs
  always_comb begin
    assert (original == stuck);
  end

endmodule
