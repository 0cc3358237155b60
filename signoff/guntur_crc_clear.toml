# CLEAR CROSSING

[[crossing]]
scheme = "qualified"
from = ["u_counters*.clear_q"]
reason = "follows the registered write data only while the snapshot request is low and holds while it is high; clk reads it only at the capture edge, after the request has passed its two-flop crc_sync"
