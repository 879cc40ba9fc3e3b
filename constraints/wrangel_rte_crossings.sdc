# Crossings between clk and pclk

# APB handshake
# Request and acknowledge pass two-flop synchronizers, and the address, write data and read data are held stable
# from before the request or acknowledge rises until the other side has seen it. These are the only paths between
# the two clocks. Bound each to one clk period, so that the held words settle before their synchronized qualifier,
# and drop hold, which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
