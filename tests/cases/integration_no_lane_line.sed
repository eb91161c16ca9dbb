# file: checks/clock_tree_slow.txt
# expect: has no lane 2 line
/^lane 2 slow /d
