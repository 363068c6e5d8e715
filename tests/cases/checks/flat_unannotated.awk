# expect: parasitics
# Leaves the nets of the slice's lookup ports out of the slice SPEF, so that each crossing net keeps
# only its band part. A net may stand in the name map.
$1 == "*NAME_MAP" { mapping = 1 }
$1 ~ /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)$/ { mapping = 0 }
mapping && NF == 2 && $1 ~ /^\*[0-9]+$/ { names[$1] = $2 }
$1 == "*D_NET" { skip = (($2 in names ? names[$2] : $2) ~ /^req_/) }
!skip { print }
/^\*END/ { skip = 0 }
