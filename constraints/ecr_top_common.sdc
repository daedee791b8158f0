# ============================================================================
# ecr_top_common.sdc : top drivers, loads, derates, resets, crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ring macro has a typical view only, so its own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n ds_rst_n us_rst_n reg_rst_n}]

# Each reset asserts at any time and is released through a reset synchronizer in
# every domain that sees it. Its wire to those synchronizers is bounded by one
# core_clk period, so that assertion reaches every domain within one cycle.
set_max_delay -ignore_clock_latency $core_period -from $resets
# The synchronizers resolve the release, so the reset has no hold check.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing is bounded by the shorter period of its two clocks. That keeps the
# skew between Gray pointer bits and between the bits of a held word below one
# cycle of either side.
set core_stream_bound [expr {min($core_period, $stream_period)}]
set core_reg_bound    [expr {min($core_period, $reg_period)}]

# Downstream FIFO write pointer and words, ds_started level, into core_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks ds_clk] -to [get_clocks core_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks ds_clk] -to [get_clocks core_clk]

# Downstream FIFO read pointer, capture enable and core reset state, into ds_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks core_clk] -to [get_clocks ds_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ds_clk]

# Upstream FIFO write pointer and words, offset acknowledge, into core_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks us_clk] -to [get_clocks core_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks us_clk] -to [get_clocks core_clk]

# Upstream FIFO read pointer, offset transfer and core reset state, into us_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks core_clk] -to [get_clocks us_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks us_clk]

# Capture start level from the downstream side, into us_clk
set_max_delay -ignore_clock_latency $stream_period -from [get_clocks ds_clk] -to [get_clocks us_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks ds_clk] -to [get_clocks us_clk]

# Upstream reset state, into ds_clk
set_max_delay -ignore_clock_latency $stream_period -from [get_clocks us_clk] -to [get_clocks ds_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks us_clk] -to [get_clocks ds_clk]

# Register request, address and write data, reg_clk reset state, into core_clk
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Register acknowledge and read data, core reset state, into reg_clk
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
