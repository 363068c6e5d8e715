# expect: parasitics
# The slice SPEF without the nets of its clock tree.
/^\*D_NET / { skip = ($2 ~ /clknet/) }
!skip { print }
/^\*END/ { skip = 0 }
