# Directed bench of a histogram clear and AHB reads against increments of the same bin (R12)
.PHONY: histogram_clear histogram_clear_fails

HISTOGRAM_CLEAR := build/function/histogram_clear
HISTOGRAM_CLEAR_BAD := build/function/histogram_clear_bad
HISTOGRAM_CLEAR_BENCH := tb/edasich_cdr_histogram_tb.sv
HISTOGRAM_CLEAR_LINES := 'increments|clear writes|clears between|held|AHB bin reads|ERROR|^BENCH'

# Bench of the RTL in $(1), built in $(2)
define histogram_clear_build
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module edasich_cdr_histogram_tb \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(2)/simulation -o bench \
		$(1)/macro/*.v $(patsubst rtl/%,$(1)/%,$(call rtl_of,design.json)) $(HISTOGRAM_CLEAR_BENCH) \
		> $(2)/verilator.log 2>&1 || { tail -n 20 $(2)/verilator.log; exit 1; }
endef

# A run passes only with a zero exit status and BENCH PASS as its verdict
histogram_clear:
	rm -rf $(HISTOGRAM_CLEAR)
	$(call histogram_clear_build,rtl,$(HISTOGRAM_CLEAR))
	$(HISTOGRAM_CLEAR)/simulation/bench > $(HISTOGRAM_CLEAR)/run.log 2>&1 || { cat $(HISTOGRAM_CLEAR)/run.log; exit 1; }
	grep -E $(HISTOGRAM_CLEAR_LINES) $(HISTOGRAM_CLEAR)/run.log
	test "$$(grep '^BENCH' $(HISTOGRAM_CLEAR)/run.log | tail -n 1)" = "BENCH PASS"

# The run must fail on RTL whose increment no longer writes 0 after a clear of its bin
histogram_clear_fails:
	rm -rf $(HISTOGRAM_CLEAR_BAD)
	mkdir -p $(HISTOGRAM_CLEAR_BAD)
	cp -r rtl $(HISTOGRAM_CLEAR_BAD)/rtl
	sed -i "s/count_cleared <= clear_hits_increment;/count_cleared <= 1'b0;/" $(HISTOGRAM_CLEAR_BAD)/rtl/histogram_lane.v
	! cmp -s rtl/histogram_lane.v $(HISTOGRAM_CLEAR_BAD)/rtl/histogram_lane.v
	$(call histogram_clear_build,$(HISTOGRAM_CLEAR_BAD)/rtl,$(HISTOGRAM_CLEAR_BAD)/run)
	! $(HISTOGRAM_CLEAR_BAD)/run/simulation/bench > $(HISTOGRAM_CLEAR_BAD)/run/run.log 2>&1
	grep -E $(HISTOGRAM_CLEAR_LINES) $(HISTOGRAM_CLEAR_BAD)/run/run.log
	grep -q '^BENCH FAIL' $(HISTOGRAM_CLEAR_BAD)/run/run.log
