# Asynchronous resets of the top in normal operation and BIST

# Each reset asserts asynchronously and is released through its own
# synchronizer, so the reset ports are bounded like crossings.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
