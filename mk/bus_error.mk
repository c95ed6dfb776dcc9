# Bus-error test of the top bench, on the RTL and on release 1.0's AHB slave
.PHONY: bus_error bus_error_fails

BUS_ERROR := build/bus_error
BUS_ERROR_FAILS := build/bus_error_fails
BUS_ERROR_TEST := test=hreset,bus_error
BUS_ERROR_RUNS := $(BUS_ERROR_TEST) test=workload
BUS_ERROR_LINES := 'ERROR|^hreset|^bus_error|^workload|^BENCH'

# Bench of the RTL files $(1), built in $(2)
# Built without optimization: Verilator makes the bench's test sequence one C++ function of some
# 60,000 lines, which the compiler takes four minutes or more to optimize, while unoptimized the
# build and both runs take about 75 seconds.
define bus_error_build
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module edasich_cdr_tb \
		-Wno-fatal -Wno-lint -Wno-style --output-groups 4 --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Mdir $(2)/simulation -o bench \
		$(wildcard rtl/macro/*.v) $(1) tb/edasich_cdr_tb.sv \
		> $(2)/verilator.log 2>&1 || { tail -n 20 $(2)/verilator.log; exit 1; }
endef

# The bench ends with $finish either way, so each run must reach its verdict, which must be BENCH PASS.
bus_error:
	rm -rf $(BUS_ERROR)
	$(call bus_error_build,$(call rtl_of,design.json),$(BUS_ERROR))
	for run in $(BUS_ERROR_RUNS); do \
		log=$(BUS_ERROR)/$$run.log; \
		$(BUS_ERROR)/simulation/bench +$$run > $$log 2>&1 || { cat $$log; exit 1; }; \
		grep -E $(BUS_ERROR_LINES) $$log; \
		test "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS"; \
	done

# The bus_error run must fail on release 1.0's slave, which answers OKAY to an unmapped address
# and to a write of a read-only register
# Release 1.0's slave is written to standard output: patch refuses an output path through a
# symbolic link, and build is one.
bus_error_fails:
	rm -rf $(BUS_ERROR_FAILS)
	mkdir -p $(BUS_ERROR_FAILS)/rtl
	patch -R -s -o - rtl/ahb_slave.v eco/ahb_error_rtl.patch > $(BUS_ERROR_FAILS)/rtl/ahb_slave.v
	! cmp -s rtl/ahb_slave.v $(BUS_ERROR_FAILS)/rtl/ahb_slave.v
	$(call bus_error_build,$(patsubst rtl/ahb_slave.v,$(BUS_ERROR_FAILS)/rtl/ahb_slave.v,$(call rtl_of,design.json)),$(BUS_ERROR_FAILS))
	log=$(BUS_ERROR_FAILS)/$(BUS_ERROR_TEST).log; \
	$(BUS_ERROR_FAILS)/simulation/bench +$(BUS_ERROR_TEST) > $$log 2>&1 || { cat $$log; exit 1; }; \
	grep -E $(BUS_ERROR_LINES) $$log; \
	! grep -q '^BENCH PASS' $$log && grep -q '^BENCH FAIL' $$log
