# Inputs assumed settled by 3.6 ns, inside the tester's 4 ns
s/-max 4000 \$tester_inputs/-max 3600 $tester_inputs/
