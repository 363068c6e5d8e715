# expect: budget_u_slice[0-3] .*worst req_
# Cuts the budget of the lookup inputs from 590 ps to -1000 ps, so that every req_ bit is late.
s/-max 590 \$lookup_inputs/-max -1000 $lookup_inputs/
