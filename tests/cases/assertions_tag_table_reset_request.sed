# file: rtl/tag_table.sv
# runs: test=fabric_reset
# expect: BENCH FAIL
# An allocation taken at the last edge before a fabric reset keeps its
# request valid through the reset, so the tag table takes whatever alloc_data
# holds in the first cycle after it.
s/request_valid <= 1'b0;/;/
