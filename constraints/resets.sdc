# RESETS
set reset_inputs [get_ports {rst_core_n rst_div2_n rst_div4_n}]

# The reset pins are asserted asynchronously and reach only the first two flops of their
# synchronizers. The wire from pin to flop is bounded to one core period, and the hold
# check, which means nothing for an asynchronous input, is dropped.
set_max_delay -ignore_clock_latency -from $reset_inputs 939.8
set_false_path -hold -from $reset_inputs
