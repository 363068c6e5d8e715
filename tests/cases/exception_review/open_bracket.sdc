
# The fill valid is held for a cycle before the entry decode uses it.
set_multicycle_path 2 -setup -from [get_ports fill_valid
