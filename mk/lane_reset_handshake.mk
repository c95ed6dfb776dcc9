# Reset handshake run of the lane bench, on the RTL and on release 2.0's lane RTL
.PHONY: lane_reset_handshake lane_reset_handshake_fails

LANE_RESET_HANDSHAKE := build/function/lane_reset_handshake
LANE_RESET_HANDSHAKE_FAILS := build/function/lane_reset_handshake_fails
LANE_RESET_HANDSHAKE_PATCH := eco/reset_handshake_rtl.patch
LANE_RESET_HANDSHAKE_PATCHED := $(shell sed -n 's|^diff --git a/\([^ ]*\) .*|\1|p' $(LANE_RESET_HANDSHAKE_PATCH))
LANE_RESET_HANDSHAKE_LINES := 'ERROR|^lane_reset_write|^host_reset_stop|^core_reset_stop|^BENCH'

# The bench's top, files and timescale, and the first clock's period, as the sign-off reads them
lane_bench = $(shell python3 -c 'import json, sys; design = json.load(open("designs/cdr_lane.json")); \
	bench = design["bench"]; fields = {"top": bench["top"], "files": " ".join(bench["files"]), \
	"timescale": bench["timescale"], "period": design["clocks"][0]["period_ns"]}; print(fields[sys.argv[1]])' $(1))

# Lane bench of the RTL files $(1), built in $(2) as the sign-off builds it, with the kit cells'
# models from rtl/macro
define lane_reset_handshake_build
	mkdir -p $(2)
	verilator --binary --timing --timescale $(call lane_bench,timescale) -j 4 --top-module $(call lane_bench,top) \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(2)/simulation -o bench \
		$(wildcard rtl/macro/*.v) $(1) $(call lane_bench,files) \
		> $(2)/verilator.log 2>&1 || { tail -n 20 $(2)/verilator.log; exit 1; }
endef

# The run as the sign-off starts it, from the project's root. The bench ends with $finish either
# way, so the verdict is read from its log.
define lane_reset_handshake_run
	$(1)/simulation/bench +verilator+seed+1 +test=reset_handshake +period_ns=$(call lane_bench,period) \
		> $(1)/reset_handshake.log 2>&1 || { cat $(1)/reset_handshake.log; exit 1; }
	grep -E $(LANE_RESET_HANDSHAKE_LINES) $(1)/reset_handshake.log
endef

lane_reset_handshake:
	rm -rf $(LANE_RESET_HANDSHAKE)
	$(call lane_reset_handshake_build,$(call rtl_of,designs/cdr_lane.json),$(LANE_RESET_HANDSHAKE))
	$(call lane_reset_handshake_run,$(LANE_RESET_HANDSHAKE))
	test "$$(grep '^BENCH' $(LANE_RESET_HANDSHAKE)/reset_handshake.log | tail -n 1)" = "BENCH PASS"

# The run must fail on release 2.0's lane RTL, whose crossing sides clear one edge after their
# flush flag rises and may still perform an access at that edge
# Each file that the patch names is written to standard output, since patch refuses an output path
# through a symbolic link and build is one. The patch is split by file first: given one file, patch
# tries the hunks of every file on it.
lane_reset_handshake_fails:
	rm -rf $(LANE_RESET_HANDSHAKE_FAILS)
	mkdir -p $(LANE_RESET_HANDSHAKE_FAILS)/rtl
	for file in $(LANE_RESET_HANDSHAKE_PATCHED); do \
		awk -v file="$$file" '/^diff --git /{keep = ($$3 == "a/" file)} keep' $(LANE_RESET_HANDSHAKE_PATCH) \
			| patch -R -s -o - $$file > $(LANE_RESET_HANDSHAKE_FAILS)/$$file; \
		if cmp -s $$file $(LANE_RESET_HANDSHAKE_FAILS)/$$file; then echo "$$file unchanged by the patch"; exit 1; fi; \
	done
	$(call lane_reset_handshake_build,$(foreach file,$(call rtl_of,designs/cdr_lane.json),$(if \
		$(filter $(file),$(LANE_RESET_HANDSHAKE_PATCHED)),$(LANE_RESET_HANDSHAKE_FAILS)/)$(file)),$(LANE_RESET_HANDSHAKE_FAILS))
	$(call lane_reset_handshake_run,$(LANE_RESET_HANDSHAKE_FAILS))
	! grep -q '^BENCH PASS' $(LANE_RESET_HANDSHAKE_FAILS)/reset_handshake.log
	grep -q '^BENCH FAIL' $(LANE_RESET_HANDSHAKE_FAILS)/reset_handshake.log
