# Naos-PPE cell mirroring after the tree repair

source [file join [file dirname [info script]] load.tcl]

# Mirror in a one-thread session that reads the database at once
# optimize_mirroring takes nets of equal length in the order of their addresses in memory. In the
# repair session that order follows the threads' timing, and the stage gave either of two layouts
# from one input. A fresh session of one thread gives one.
set_thread_count 1
load_stage 4_2_cts_placed
optimize_mirroring
check_placement -verbose
save_stage 4_2_cts_repair
