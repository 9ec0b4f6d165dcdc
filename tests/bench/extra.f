-f tb/bench.f
tests/bench/xlat_extra_tests.sv
tests/bench/xlat_extra_tb.sv
