# expect: inputs
# The slice netlist cut off in the middle of an instance.
NR <= 2000 { print }
