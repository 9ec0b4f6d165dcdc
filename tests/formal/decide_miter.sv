// Stuck-decide miter in the head builder's context
module decide_miter
  import xlat_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              bypass,
  input  logic              record_valid,
  input  record_t           record,
  input  logic              record_pop,
  input  logic              hit_valid,
  input  logic              hit,
  input  logic              result_valid,
  input  lookup_result_t    result,
  input  logic              descriptor_valid,
  input  strip_descriptor_t descriptor,
  input  logic              build_valid,
  input  logic              build_exception,
  input  logic [15:0]       build_user,
  input  record_t           build_record,
  input  lookup_result_t    build_result,
  input  logic [15:0]       build_identification,
  input  logic              count_translated,
  input  logic              count_exception,
  input  logic              count_miss
);

  logic              stuck_record_pop;
  logic              stuck_descriptor_valid;
  strip_descriptor_t stuck_descriptor;
  logic              stuck_build_valid;
  logic              stuck_build_exception;
  logic [15:0]       stuck_build_user;
  record_t           stuck_build_record;
  lookup_result_t    stuck_build_result;
  logic [15:0]       stuck_build_identification;
  logic              stuck_count_translated;
  logic              stuck_count_exception;
  logic              stuck_count_miss;

  // Feed the mutant the real head builder's inputs
  xlat_head_builder_stuck u_stuck (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .bypass              (bypass),
    .record_valid        (record_valid),
    .record              (record),
    .record_pop          (stuck_record_pop),
    .hit_valid           (hit_valid),
    .hit                 (hit),
    .result_valid        (result_valid),
    .result              (result),
    .descriptor_valid    (stuck_descriptor_valid),
    .descriptor          (stuck_descriptor),
    .build_valid         (stuck_build_valid),
    .build_exception     (stuck_build_exception),
    .build_user          (stuck_build_user),
    .build_record        (stuck_build_record),
    .build_result        (stuck_build_result),
    .build_identification(stuck_build_identification),
    .count_translated    (stuck_count_translated),
    .count_exception     (stuck_count_exception),
    .count_miss          (stuck_count_miss)
  );

  // Compare every output and the decide net itself
  always_comb begin
    assert (record_pop == stuck_record_pop);
    assert (descriptor_valid == stuck_descriptor_valid);
    assert (descriptor == stuck_descriptor);
    assert (build_valid == stuck_build_valid);
    assert (build_exception == stuck_build_exception);
    assert (build_user == stuck_build_user);
    assert (build_record == stuck_build_record);
    assert (build_result == stuck_build_result);
    assert (build_identification == stuck_build_identification);
    assert ({count_translated, count_exception, count_miss}
            == {stuck_count_translated, stuck_count_exception, stuck_count_miss});
    assert (u_head_builder.decide == u_stuck.decide);
  end

endmodule

bind xlat decide_miter u_decide_miter (
  .clk                 (clk),
  .reset               (reset),
  .bypass              (bypass),
  .record_valid        (record_valid),
  .record              (record),
  .record_pop          (record_pop),
  .hit_valid           (hit_valid),
  .hit                 (hit),
  .result_valid        (result_valid),
  .result              (result),
  .descriptor_valid    (descriptor_valid),
  .descriptor          (descriptor),
  .build_valid         (build_valid),
  .build_exception     (build_exception),
  .build_user          (build_user),
  .build_record        (build_record),
  .build_result        (build_result),
  .build_identification(build_identification),
  .count_translated    (count_translated),
  .count_exception     (count_exception),
  .count_miss          (count_miss)
);
