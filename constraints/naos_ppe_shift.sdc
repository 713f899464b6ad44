# Naos-PPE scan shift mode

# Clocks, all at the tester rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 40.0 [get_ports rx_clk$port]
}

# Register clock branch
# The clk_cfg gate passes every clk_core pulse through its test enable in this mode. The branch
# still gets a clock of its own, so that the AXI4-Lite ports and chain 4 count from the mean
# arrival of the registers behind the gate, about 0.6 ns ahead of the gated core tree.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 1 -combinational \
  [get_pins u_clock_reset/u_cfg_gate/u_cell/GCLK]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode holds test_mode and scan_en high: every clock gate is open, the reset synchronizers
# pass rst_n, and every scan flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Tester timing, 40% of the period each way
set budget 16.0

# Payload and descriptor streams
set core_arrival [at_mean_arrival clk_core]
set core_inputs [get_ports {m_axis_pl_tready m_axis_desc_tready}]
set core_outputs [get_ports {m_axis_pl_tdata* m_axis_pl_tkeep* m_axis_pl_tlast m_axis_pl_tvalid
  m_axis_desc_tdata* m_axis_desc_tvalid}]
set_input_delay {*}$core_arrival -max $budget $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max $budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# AXI4-Lite
set cfg_arrival [at_mean_arrival clk_cfg]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_phase}]
set_input_delay {*}$cfg_arrival -max $budget $axil_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $axil_inputs
set_output_delay {*}$cfg_arrival -max $budget $axil_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $axil_outputs

# MII receive
foreach port {0 1 2 3} {
  set port_arrival [at_mean_arrival rx_clk$port]
  set mii_inputs [get_ports "mii${port}_rxd* mii${port}_rx_dv mii${port}_rx_er"]
  set_input_delay {*}$port_arrival -max $budget $mii_inputs
  set_input_delay {*}$port_arrival -min 0.0 $mii_inputs
}

# Scan chains
# Chains 0 to 3 run on rx_clk0 to rx_clk3, chain 4 on clk_cfg and chains 5 to 15 on clk_core.
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 clk_cfg}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "clk_core"}]
  set chain_arrival [at_mean_arrival $clock]
  set_input_delay {*}$chain_arrival -max $budget [get_ports "scan_in[$chain]"]
  set_input_delay {*}$chain_arrival -min 0.0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$chain_arrival -max $budget [get_ports "scan_out[$chain]"]
  set_output_delay {*}$chain_arrival -min 0.0 [get_ports "scan_out[$chain]"]
}

# Clock domain crossings
# No chain crosses a domain, but the functional paths between an MII clock and the core clock are
# still timed in this mode. Bound each to one shift period and drop its hold check.
foreach port {0 1 2 3} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
  set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
}

# Reset
# rst_n reaches every flop through the synchronizer bypass in this mode and is held by the tester
# during shift. Bound it to one shift period and drop its hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
