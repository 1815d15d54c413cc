# mcw clock domain crossings

# Core and ring node
# The ring request and acknowledge pass two-flop synchronizers and the data waits for the
# acknowledge, so one core period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# ring_clk and core_clk are asynchronous, so the ring-to-core crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and the read data back to the ring follow the same handshake, so one core
# period bounds them too.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# core_clk and ring_clk are asynchronous, so the core-to-ring crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Core and TAP
# The MBIST request is synchronized into the core and qualified by edge, so one core period
# bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
# tck and core_clk are asynchronous, so the TAP-to-core crossing has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# The MBIST status is synchronized and qualified in the TAP, so one core period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period
# core_clk and tck are asynchronous, so the core-to-TAP crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# TAP and ring node
# No functional path joins them. The scan chain passes from the TAP flops to the ring flops
# through a lockup latch, and outside shift that path needs only a bound of one ring period.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk] $ring_period
# tck and ring_clk are asynchronous outside shift, so the chain's crossing has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
