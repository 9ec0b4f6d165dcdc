// Fluteon-XLAT added testbench runs
`timescale 1ns/1ps

package xlat_extra_tests;
  import xlat_model::*;
  import xlat_tb_pkg::*;
  import xlat_tb_tests::*;

  class xlat_extra_bench extends xlat_tests;

    function new(virtual xlat_bench_if io);
      super.new(io);
    endfunction

    //--------------------------------------------------------------------------
    // Two records in the parser's queue
    //--------------------------------------------------------------------------

    // Send a short packet paused before its last beat, then a one-beat packet at once
    // A three-beat IPv6 packet paused before its last beat, which holds the TEID, gets its lookup
    // result two cycles after the one-beat packet behind it has pushed its record, and so does a
    // two-beat IPv4 one paused for two cycles or more. The parser then holds both records for a
    // cycle with neither taken, and each packet must leave with its own user field.
    task send_behind_paused(int waiting_length, int behind_length, int outer, int turn);
      ingress_item first;
      ingress_item second;
      int format;
      format = (waiting_length > 64 ? 4 : 0) + outer;
      first = sized(tunnels[turn % tunnels.size()], format, 1'b0, 160, $sformatf("paused short %0d", waiting_length));
      first.whole_l4 = 1'b0;
      while (first.packet.size() > waiting_length)
        void'(first.packet.data.pop_back());
      first.pause_before_beat = beats_of(first.packet) - 1;
      second = sized(tunnels[(turn + 1) % tunnels.size()], outer, 1'b0, 160,
                     $sformatf("one-beat %0d behind a paused short packet", behind_length));
      second.whole_l4 = 1'b0;
      while (second.packet.size() > behind_length)
        void'(second.packet.data.pop_back());
      second.packet.user = ~first.packet.user;
      send(first);
      send(second);
    endtask

    task test_record_queue();
      int waiting [4] = '{33, 64, 65, 96};
      int behind [3] = '{1, 14, 32};
      int turn = 0;
      start_up();
      install_shapes(4);
      install_tunnels(8);

      // Pair each waiting length in every outer format with each one-beat length
      note("one-beat packets straight behind paused short packets");
      foreach (waiting[i])
        foreach (behind[j])
          for (int outer = 0; outer < 4; outer++) begin
            send_behind_paused(waiting[i], behind[j], outer, turn);
            turn++;
          end
      drain("one-beat packets behind paused short packets");

      // Follow the pairs with translated traffic
      note("translated packets after the pairs");
      for (int i = 0; i < 8; i++)
        send(sized(tunnels[i % tunnels.size()], random_format(), i[0], 128, "after the pairs"));
      drain("translated packets after the pairs");
    endtask

    //--------------------------------------------------------------------------
    // Run the test that the plusargs name
    //--------------------------------------------------------------------------

    // Open the run as the main bench does
    // The main bench's run task chooses among its own tests only, so this one repeats its opening
    // before it calls a test of this bench.
    task run();
      xlat_tables empty;
      quiet_inputs();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($urandom(seed));
      $timeformat(-9, 1, " ns", 12);
      empty = new();
      table_versions.push_back(empty);
      control_versions.push_back(1'b0);
      for (int i = 0; i < COUNTERS; i++)
        counter_model[i] = 0;
      note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
      check_model_cases();
      fork
        watchdog();
        apb_noise();
      join_none
      case (test_name)
        "record_queue": test_record_queue();
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $fatal(1, "unknown test");
        end
      endcase
      finish_test();
    endtask

  endclass

endpackage
