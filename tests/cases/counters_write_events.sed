# file: build/eco/counters/src/rtl/ahb_regs.sv
# runs: test=registers
# expect: BENCH FAIL
# A write of more than the count drops the events of its own cycle, which
# the counter must still take after stopping at zero.
s/counter\[index\] <= {14'd0, increment\[index\]};/counter[index] <= '0;/
