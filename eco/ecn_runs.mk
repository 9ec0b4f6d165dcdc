# Bench runs of the ECN functional ECO

# Every released run stays, and one run of the new function follows, since the limits allow twelve. It covers
# the table, the priorities, the entry write and read, the live writes and the random traffic, which the runs
# ecn_table, ecn_priority, ecn_entry and ecn_random (with a seed) also give alone.
ECN_BENCH_RUNS ?= test=workload test=exceptions test=formats test=random,seed=1 test=random,seed=2 test=tables \
	test=reset_clk test=reset_apb test=reset_both test=registers test=packet_limit \
	test=ecn,seed=1
