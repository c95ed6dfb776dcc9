# Directed bench of the deskew's realignment on disagreeing marker flags
.PHONY: marker_realign marker_realign_fails

MARKER_REALIGN := build/function/marker_realign
MARKER_REALIGN_BAD := build/function/marker_realign_bad
MARKER_REALIGN_BENCH := tb/edasich_cdr_realign_tb.sv

# The reset spacing of 1,024 words and the smallest one the deskew allows
MARKER_REALIGN_RUNS := spacing=1024 spacing=151

# Bench of the RTL in $(1), built in $(2)
define marker_realign_build
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module edasich_cdr_realign_tb \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(2)/simulation -o bench \
		$(1)/macro/*.v $(patsubst rtl/%,$(1)/%,$(call rtl_of,design.json)) $(MARKER_REALIGN_BENCH) \
		> $(2)/verilator.log 2>&1 || { tail -n 20 $(2)/verilator.log; exit 1; }
endef

# A run passes only with a zero exit status and BENCH PASS as its verdict
marker_realign:
	rm -rf $(MARKER_REALIGN)
	$(call marker_realign_build,rtl,$(MARKER_REALIGN))
	for run in $(MARKER_REALIGN_RUNS); do \
		log=$(MARKER_REALIGN)/$$run.log; \
		$(MARKER_REALIGN)/simulation/bench +$$run > $$log 2>&1 || { cat $$log; exit 1; }; \
		grep -E 'marker flags|realign_count|realignments on|words checked|^BENCH' $$log; \
		test "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS"; \
	done

# The run must fail on RTL whose read step no longer compares the marker flags
marker_realign_fails:
	rm -rf $(MARKER_REALIGN_BAD)
	mkdir -p $(MARKER_REALIGN_BAD)
	cp -r rtl $(MARKER_REALIGN_BAD)/rtl
	sed -i "s/wire markers_disagree = .*;/wire markers_disagree = 1'b0;/" $(MARKER_REALIGN_BAD)/rtl/deskew_control.v
	! cmp -s rtl/deskew_control.v $(MARKER_REALIGN_BAD)/rtl/deskew_control.v
	$(call marker_realign_build,$(MARKER_REALIGN_BAD)/rtl,$(MARKER_REALIGN_BAD)/run)
	! $(MARKER_REALIGN_BAD)/run/simulation/bench +spacing=1024 > $(MARKER_REALIGN_BAD)/run/spacing=1024.log 2>&1
	grep -E 'realign_count|realignments on|words checked|ERROR|^BENCH' $(MARKER_REALIGN_BAD)/run/spacing=1024.log
	grep -q '^BENCH FAIL' $(MARKER_REALIGN_BAD)/run/spacing=1024.log
