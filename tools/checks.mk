# Simulator of the project's own checks (checks.mk)

CHECK_SIMULATOR := poppy sim
CHECK_SIMULATOR_THREADS := 4

# run_check_simulation: file list, top module, log. The simulator exits 1 on an error or a failed
# assertion, and the bench prints its own verdict as its last line.
define run_check_simulation
$(CHECK_SIMULATOR) -f $(1) --top $(2) --threads $(CHECK_SIMULATOR_THREADS) > $(3) 2>&1
endef
