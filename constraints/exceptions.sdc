# Clock domain crossings

# The clocks are asynchronous and every crossing passes a synchronizer or a handshake. Each direction gets
# a data-path bound of one period of the faster clock and no hold check, so that Gray pointer bits and held
# data reach the far side within one cycle of its synchronizer.

# core and TCK: CONFIG, STATUS and MBIST handshakes
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# trst_n reaches the core's reset synchronizer after its own TAP budget, so its bound is that budget
# plus one core period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks clk_core] \
    [expr {0.45 * $tck_period + $core_period}]

# trst_n may rise 2.5 ns before a falling TCK edge. Every flop on that edge loads its reset value then,
# because the TAP is still in Test-Logic-Reset (IDCODE, no Update-DR), so release and edge may meet.
set_false_path -from [get_ports trst_n] -fall_to [get_clocks tck]

if {!$scan} {
    # link to core: input FIFO, its drop toggle, and rst_n into the core's reset synchronizer
    set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core] $core_period
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

    # core to link: FIFO pointers, the overflow flag, and rst_n into the link's reset synchronizer
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link] $core_period
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

    # rst_n reaches each reset synchronizer after the other domain's budget for it (45% of that clock's period),
    # so, as for trst_n, its bound there is that budget plus one core period. It is one bit into a two-stage
    # synchronizer, with no partner bits whose skew the one-period bound limits, and its own domain's recovery
    # and removal at the synchronizer stay as they are. With one period, removal against the balanced core tree
    # and the bound left no room between them (design review D6).
    set_max_delay -ignore_clock_latency -from [get_clocks clk_link] \
        -to [get_pins *.u_core_reset_sync.stage*/RESET_B] [expr {4.5 + $core_period}]
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] \
        -to [get_pins *.u_link_*_reset_sync.stage*/RESET_B] [expr {0.45 * $core_period + $core_period}]

    # The boundary register samples the link pins and outputs at any time, as SAMPLE allows.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks tck] 10.0
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks tck]
}
