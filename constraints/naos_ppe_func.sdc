# Naos-PPE functional mode

# Core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register clock
# clk_cfg is made inside the block by a gate in clock_reset that passes every other clk_core pulse,
# so the clock is generated on that gate's output at half the core rate.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_reset/u_cfg_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.522 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# MII receive clocks
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 39.996 [get_ports rx_clk$port]
}
set_clock_uncertainty -setup 1.2 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk*]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds test_mode and scan_en low, which keeps every clock gate and every scan
# multiplexer in their functional state.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Payload and descriptor streams
set core_arrival [at_mean_arrival clk_core]
set stream_inputs [get_ports {m_axis_pl_tready m_axis_desc_tready}]
set stream_outputs [get_ports {m_axis_pl_tdata* m_axis_pl_tkeep* m_axis_pl_tlast m_axis_pl_tvalid
  m_axis_desc_tdata* m_axis_desc_tvalid}]
set_input_delay {*}$core_arrival -max 3.9 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set_output_delay {*}$core_arrival -max 4.3 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# AXI4-Lite
set cfg_arrival [at_mean_arrival clk_cfg]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_phase}]
set_input_delay {*}$cfg_arrival -max 7.0 $axil_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $axil_inputs
set_output_delay {*}$cfg_arrival -max 7.0 $axil_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $axil_outputs

# AXI4-Lite request seen by the free-running core clock
# cfg_request_seen loads only in the clk_core cycle that ends with a clk_cfg edge (an assertion in
# clock_reset), and the master moves its valids only just after such an edge (checked by the
# testbench), so a valid from the master has two core cycles to reach it.
set request_valids [get_ports {s_axil_awvalid s_axil_wvalid s_axil_arvalid}]
set request_register [get_cells {u_clock_reset/cfg_request_seen$*}]
set_multicycle_path -setup 2 -end -from $request_valids -to $request_register
set_multicycle_path -hold 1 -end -from $request_valids -to $request_register

# MII receive, against the rx_clk pin edge
foreach port {0 1 2 3} {
  set mii_inputs [get_ports "mii${port}_rxd* mii${port}_rx_dv mii${port}_rx_er"]
  set_input_delay -clock rx_clk$port -max 20.0 $mii_inputs
  set_input_delay -clock rx_clk$port -min 10.0 $mii_inputs
}

# Scan chains, idle in this mode
# Chains 0 to 3 run on rx_clk0 to rx_clk3, chain 4 on clk_cfg and chains 5 to 15 on clk_core. Each
# end gets 40% of its clock's period, as in shift.
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 clk_cfg}
set chain_periods {rx_clk0 39.996 rx_clk1 39.996 rx_clk2 39.996 rx_clk3 39.996 clk_cfg 17.39 clk_core 8.695}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "clk_core"}]
  set budget [expr {0.4 * [dict get $chain_periods $clock]}]
  set chain_arrival [at_mean_arrival $clock]
  set_input_delay {*}$chain_arrival -max $budget [get_ports "scan_in[$chain]"]
  set_input_delay {*}$chain_arrival -min 0.0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$chain_arrival -max $budget [get_ports "scan_out[$chain]"]
  set_output_delay {*}$chain_arrival -min 0.0 [get_ports "scan_out[$chain]"]
}

# Clock domain crossings
# Every crossing between an MII clock and the core clock goes through a two-flop synchronizer, as a
# single bit or a Gray pointer, or is data held stable behind such a pointer. Bound each to one core
# period and drop its hold check.
foreach port {0 1 2 3} {
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
  set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
}

# Reset
# rst_n asserts asynchronously and is released through a synchronizer in each domain. Bound it to
# one core period and drop its hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
