# Bench runs of the ECN functional ECO

# Every released run stays, and the runs of the new function follow.
ECN_BENCH_RUNS ?= test=workload test=exceptions test=formats test=random,seed=1 test=random,seed=2 test=tables \
	test=reset_clk test=reset_apb test=reset_both test=registers test=packet_limit \
	test=ecn_table test=ecn_priority test=ecn_entry test=ecn_random,seed=1 test=ecn_random,seed=2
