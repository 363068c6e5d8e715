# expect: chains
# Joins chains 0 and 1 into one chain of both lengths, past the limit of 1,000 flops.
/^chain 0 / { first = $0; next }
/^chain 1 / { split(first, a, " "); split($0, b, " "); sub(/length [0-9]+/, "length " a[10] + b[10], first); print first; joined = 1; next }
{ print }
