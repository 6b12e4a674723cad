s|-reference_pin {[^}]*}|-reference_pin {u_queue.g_entry[3].u_entry.q[27]$_DFF_P_/CLK}|
