source flow/open.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(SPEF_FILE)

# Read again so that the port budgets refer to the register at the mean extracted clock arrival, as in
# the final timing. The file holds the results alone: numbers, the chosen register and no helper.
read_sdc $::env(SDC_FILE)
write_sdc $::env(VIEW_SDC)
