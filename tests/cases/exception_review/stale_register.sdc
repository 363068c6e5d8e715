
# The request FIFO's second entry is written a cycle before it can be read.
set_false_path -to [get_cells {u_miss_buffer.u_request_fifo.entry1_q*}]
