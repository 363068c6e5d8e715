# expect: flat_u_slice[0-3] .*worst rsp_valid
# spef: top
# Sets every resistor in the band's part of each slice's rsp_valid net to 1 MOhm. The slice's
# driver then sees little more than its own pin, so it still meets its budget, and only the path
# measured on through the band can fail.
# A net is found by its connection to the slice pin, since repair buffers can rename it, and the
# instance may stand in the name map.
BEGIN { delimiter = ":" }
$1 == "*DELIMITER" { delimiter = $2 }
$1 == "*NAME_MAP" { mapping = 1 }
$1 ~ /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)$/ { mapping = 0 }
mapping && NF == 2 && $1 ~ /^\*[0-9]+$/ { names[$1] = $2 }

$1 == "*D_NET" { slow = 0 }
$1 == "*I" {
  split($2, parts, delimiter)
  instance = (parts[1] in names) ? names[parts[1]] : parts[1]
  if (instance ~ /^u_slice[0-3]$/ && parts[2] == "rsp_valid") slow = 1
}
$1 == "*RES" { resistances = slow }
$1 == "*END" { slow = 0; resistances = 0 }
resistances && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = 1000000; changed++ }

{ print }
END { if (!changed) print "flat_band_side_slow: no resistor on a slice rsp_valid net" > "/dev/stderr" }
