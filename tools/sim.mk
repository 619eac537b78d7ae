# top-level testbench: Verilator as the sign-off bench check runs it, and Poppy in four states
# SIM_CPUS pins the runs (default 0-3), SIM_TESTS picks runs by their +test name

SIM_TESTS ?=

.PHONY: bench bench-poppy

bench:
	tools/sim_bench.sh $(SIM_TESTS)

bench-poppy:
	tools/sim_poppy.sh $(SIM_TESTS)
