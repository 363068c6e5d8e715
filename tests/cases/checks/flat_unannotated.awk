# expect: parasitics
# Leaves the nets of the slice's lookup ports out of the slice SPEF, so that each crossing net keeps
# only its band part.
/^\*D_NET req_/ { skip = 1 }
!skip { print }
/^\*END/ { skip = 0 }
