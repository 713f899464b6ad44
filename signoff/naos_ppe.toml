# Naos-PPE sign-off configuration
include = "signoff/naos_ppe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/naos_ppe/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naos_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naos_ppe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the clock gates that synthesis inserts take scan_en as their test enable when the chains are stitched, and the RTL's own clock gates take test_mode"

# Scan ports in func: the chains exist in the layout, so the ports keep the
# shift budget rather than being left without one
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The phase output's register is clocked early on purpose
[[timing.offset]]
name = ["u_clock_reset/s_axil_phase$_DFF_PN0_"]
reason = "s_axil_phase's register sits at the clock hub beside its four loads, and its output crosses the core to the AXI4-Lite port as data; its clock leaf is set 0.2 ns ahead of the mean of the other free-running registers so that the output wire's delay is taken off the clock (clock trees, free-running tree)"

# Reserved descriptor bits
[[allow]]
what = "constant_output"
names = ["m_axis_desc_tdata[51]", "m_axis_desc_tdata[52]", "m_axis_desc_tdata[53]", "m_axis_desc_tdata[54]",
  "m_axis_desc_tdata[55]"]
reason = "descriptor bits 55:51 are reserved and read as zero"

# Receive ring pointers
# Yosys names bits 3:1 of each Gray pointer after the top-level net, bit 0 after its register.
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_port_rx.status_wr_gray", "status_wr_gray", "g_port[*].u_port_rx.overflow_gray",
  "overflow_gray", "g_port[*].u_port_read.release_gray", "status_release_gray"]
reason = "Gray-coded status and release pointers of each receive ring, one bit into each two-stage synchronizer"

# Link loss and frame state
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_port_monitor.link_loss", "g_port[*].u_port_monitor.open_echo",
  "g_port[*].u_port_rx.frame_open", "g_port[*].u_port_rx.rx_toggle", "g_port[*].u_port_rx.u_loss_sync.q"]
reason = "link-loss request and acknowledge, the two frame-open levels and their echoes, and the receive-clock toggle, each a level held until the other side has synchronized it"

# Status words of the receive rings
[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_port_rx.status_entries"]
reason = "status words are read in clk_core only after the synchronized write pointer shows them written, and are not rewritten until the synchronized release pointer frees them"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n asserts asynchronously and is released through a two-stage synchronizer in each domain"

# The kit's extra DRC rule sets are left out, as a release of over 10,000 cells leaves them out.
# On run C five of the six ran clean, four of them within 92 minutes and set 0 in 4 h 22 min;
# set 4, with the latch-up rules, runs flat on one core and had no verdict after 2 h 15 min in
# one run and 5 h 13 min in the next. Every run prints that the extra rules were not run.
[decks]
extra_rules = false
# The kit's antenna deck judges a gate against the with-diode ratio wherever its net holds any
# diffusion, and check_antennas sees neither the SRAMs' own metal nor where their gates and
# drivers join the pins. This stricter copy of the kit's deck, written by
# scripts/strict_antenna_deck.py when make signoff starts, counts a driver or diode only from the
# metal that joins it, on the whole GDS with the SRAMs' layout. Its items are
# own/antenna_strict/RULE.
own = ["build/antenna/antenna_strict.drc"]
