# Directed bench of the reset handshakes between hclk, core_clk and the lane clocks
.PHONY: reset_handshake reset_handshake_fails

RESET_HANDSHAKE := build/function/reset_handshake
RESET_HANDSHAKE_BAD := build/function/reset_handshake_bad
RESET_HANDSHAKE_BENCH := tb/edasich_cdr_reset_tb.sv
RESET_HANDSHAKE_PATCH := eco/reset_handshake_rtl.patch
RESET_HANDSHAKE_LINES := ' tries|ERROR|^BENCH'

# Two phases of hclk against the other clocks
RESET_HANDSHAKE_RUNS := hclk_start=1.3 hclk_start=2.2

# Bench of the RTL in $(1), built in $(2)
define reset_handshake_build
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module edasich_cdr_reset_tb \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(2)/simulation -o bench \
		$(1)/macro/*.v $(patsubst rtl/%,$(1)/%,$(call rtl_of,design.json)) $(RESET_HANDSHAKE_BENCH) \
		> $(2)/verilator.log 2>&1 || { tail -n 20 $(2)/verilator.log; exit 1; }
endef

# A run passes only with a zero exit status and BENCH PASS as its verdict
reset_handshake:
	rm -rf $(RESET_HANDSHAKE)
	$(call reset_handshake_build,rtl,$(RESET_HANDSHAKE))
	for run in $(RESET_HANDSHAKE_RUNS); do \
		log=$(RESET_HANDSHAKE)/$$run.log; \
		$(RESET_HANDSHAKE)/simulation/bench +$$run > $$log 2>&1 || { cat $$log; exit 1; }; \
		grep -E $(RESET_HANDSHAKE_LINES) $$log; \
		test "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS"; \
	done

# The run must fail on release 2.0's RTL, which is the RTL with the patch reversed in every file
# that it names
# Each file's part of the patch is reversed on its own and written to standard output: given one
# file, patch applies every part to it, and it refuses an output path through a symbolic link,
# which build is.
reset_handshake_fails:
	rm -rf $(RESET_HANDSHAKE_BAD)
	mkdir -p $(RESET_HANDSHAKE_BAD)
	cp -r rtl $(RESET_HANDSHAKE_BAD)/rtl
	files=$$(sed -n 's|^+++ b/||p' $(RESET_HANDSHAKE_PATCH)); \
	test -n "$$files"; \
	for file in $$files; do \
		awk -v file="$$file" '/^diff --git /{keep = ($$4 == "b/" file)} keep' $(RESET_HANDSHAKE_PATCH) \
			| patch -R -s -o - $$file > $(RESET_HANDSHAKE_BAD)/$$file; \
		if cmp -s $$file $(RESET_HANDSHAKE_BAD)/$$file; then echo "$$file unchanged by the reversed patch"; exit 1; fi; \
	done
	$(call reset_handshake_build,$(RESET_HANDSHAKE_BAD)/rtl,$(RESET_HANDSHAKE_BAD)/run)
	! $(RESET_HANDSHAKE_BAD)/run/simulation/bench > $(RESET_HANDSHAKE_BAD)/run/run.log 2>&1
	grep -E $(RESET_HANDSHAKE_LINES) $(RESET_HANDSHAKE_BAD)/run/run.log
	grep -q '^BENCH FAIL' $(RESET_HANDSHAKE_BAD)/run/run.log
