# Release 1.1's bus-error test of the top bench, on the patched RTL and on release 1.0's
.PHONY: eco1_bench eco1_bench_frozen_fails

ECO1_BENCH := $(ECO1)/bench
ECO1_BENCH_FROZEN := $(ECO1)/bench_frozen
ECO1_BENCH_RUNS := test=hreset,bus_error test=workload
ECO1_BENCH_LINES := 'ERROR|^hreset|^bus_error|^workload|^BENCH'

# Patched bench on the RTL files $(1) and the cell and SRAM models $(2), built in $(3)
# Built without optimization: Verilator makes the bench's test sequence one C++ function of some
# 60,000 lines, which the compiler takes four minutes or more to optimize, while the two runs
# unoptimized take about 75 seconds together.
define eco1_bench_build
	mkdir -p $(3)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module edasich_cdr_tb \
		-Wno-fatal -Wno-lint -Wno-style --output-groups 4 --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Mdir $(3)/simulation -o bench \
		$(2) $(1) $(ECO1_SRC)/tb/edasich_cdr_tb.sv \
		> $(3)/verilator.log 2>&1 || { tail -n 20 $(3)/verilator.log; exit 1; }
endef

# The bench ends with $finish either way, so each run must reach its verdict, which must be BENCH PASS.
eco1_bench: $(ECO1)/design.json
	rm -rf $(ECO1_BENCH)
	$(call eco1_bench_build,$(call rtl_of,$<),$(wildcard $(ECO1_SRC)/rtl/macro/*.v),$(ECO1_BENCH))
	for run in $(ECO1_BENCH_RUNS); do \
		log=$(ECO1_BENCH)/$$run.log; \
		$(ECO1_BENCH)/simulation/bench +$$run > $$log 2>&1 || { cat $$log; exit 1; }; \
		grep -E $(ECO1_BENCH_LINES) $$log; \
		test "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS"; \
	done

# The same runs must fail on release 1.0's RTL, which answers OKAY to both cases
eco1_bench_frozen_fails: $(ECO1)/design.json
	rm -rf $(ECO1_BENCH_FROZEN)
	! cmp -s rtl/ahb_slave.v $(ECO1_SRC)/rtl/ahb_slave.v
	$(call eco1_bench_build,$(call rtl_of,design.json),$(wildcard rtl/macro/*.v),$(ECO1_BENCH_FROZEN))
	for run in $(ECO1_BENCH_RUNS); do \
		log=$(ECO1_BENCH_FROZEN)/$$run.log; \
		$(ECO1_BENCH_FROZEN)/simulation/bench +$$run > $$log 2>&1 || { cat $$log; exit 1; }; \
		grep -E $(ECO1_BENCH_LINES) $$log; \
		! grep -q '^BENCH PASS' $$log || exit 1; \
		grep -q '^BENCH FAIL' $$log; \
	done
