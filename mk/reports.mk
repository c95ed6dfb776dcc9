# Own reports on the routed levels
REPORT_THREADS := 4
REPORT_STA := sta -no_init -no_splash -exit -threads $(REPORT_THREADS)
REPORT_OPENROAD := openroad -exit -no_splash -no_init -threads $(REPORT_THREADS)
REPORT_DIR := build/reports

# Inputs
# The final stage's netlist and its OpenRCX extraction; the platform has one set of extraction
# rules, so both corners read the same SPEF, as in sign-off. Before routing, 'make
# estimated_inputs' writes the same files from the placed or clock-tree databases into
# build/reports/estimated/STAGE.
LANE_NETLIST ?= $(LANE)/6_final.v
TOP_NETLIST ?= $(TOP)/6_final.v
LANE_SPEF ?= $(LANE)/6_final_slow.spef
TOP_SPEF ?= $(TOP)/6_final_slow.spef
LANE_DB ?= $(LANE)/6_final.odb
TOP_DB ?= $(TOP)/6_final.odb

report_inputs = CORNER=$(1) LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF)

.PHONY: reports flat_timing clock_tree gray_bus figures figures_lane figures_top sram_clock_pins
.PHONY: estimated_inputs estimated_inputs_lane estimated_inputs_top
.PHONY: reports_fail flat_timing_fails clock_tree_fails gray_bus_fails figures_fails sram_clock_pins_fails
.PHONY: instance_tables instance_tables_fails

reports: flat_timing clock_tree gray_bus figures sram_clock_pins report_tools

# The reports' tools and the machine, as each stage records them (flow/stage_record.sh)
.PHONY: report_tools
report_tools: $(call tool_fp,sta openroad)
	mkdir -p $(REPORT_DIR)
	{ cat $^; python3 flow/fingerprint.py machine; } > $(REPORT_DIR)/tools.txt

# Flat setup and hold: slow corner for both, fast for hold
flat_timing: flat_timing_slow flat_timing_fast

flat_timing_%:
	mkdir -p $(REPORT_DIR)
	LEVEL=edasich_cdr $(call report_inputs,$*) REPORTS=$(REPORT_DIR) $(REPORT_STA) checks/flat_timing.tcl | tee $(REPORT_DIR)/flat_timing_$*.log

# Clock insertion and skew, the lane alone and flat
clock_tree: clock_tree_lane_slow clock_tree_lane_fast clock_tree_flat_slow clock_tree_flat_fast

clock_tree_lane_%:
	mkdir -p $(REPORT_DIR)
	LEVEL=cdr_lane $(call report_inputs,$*) REPORTS=$(REPORT_DIR) $(REPORT_STA) checks/clock_tree.tcl | tee $(REPORT_DIR)/clock_tree_cdr_lane_$*.log

clock_tree_flat_%:
	mkdir -p $(REPORT_DIR)
	LEVEL=edasich_cdr $(call report_inputs,$*) REPORTS=$(REPORT_DIR) $(REPORT_STA) checks/clock_tree.tcl | tee $(REPORT_DIR)/clock_tree_edasich_cdr_$*.log

# Gray pointer delay and spread, the lane alone and flat
gray_bus: gray_bus_lane_slow gray_bus_lane_fast gray_bus_flat_slow gray_bus_flat_fast

gray_bus_lane_%:
	mkdir -p $(REPORT_DIR)
	LEVEL=cdr_lane $(call report_inputs,$*) REPORTS=$(REPORT_DIR) $(REPORT_STA) checks/gray_bus.tcl | tee $(REPORT_DIR)/gray_bus_cdr_lane_$*.log

gray_bus_flat_%:
	mkdir -p $(REPORT_DIR)
	LEVEL=edasich_cdr $(call report_inputs,$*) REPORTS=$(REPORT_DIR) $(REPORT_STA) checks/gray_bus.tcl | tee $(REPORT_DIR)/gray_bus_edasich_cdr_$*.log

# Slew at the 24 SRAM clock pins of the top, at all three corners, against the macros' own
# Liberty limit, with the statement's 60 ps bar for register clock pins beside it
sram_clock_pins: sram_clock_pins_slow sram_clock_pins_typical sram_clock_pins_fast

sram_clock_pins_%:
	mkdir -p $(REPORT_DIR)
	CORNER=$* LANE_LIB=$(LANE)/cdr_lane_$*.lib TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) REPORTS=$(REPORT_DIR) \
		$(REPORT_STA) checks/sram_clock_pins.tcl | tee $(REPORT_DIR)/sram_clock_pins_$*.log

# Clock and Gray bus tables by partition instance, from the logs above
# The logs are no prerequisites, so that the record never starts a timing run; a missing log
# fails the generator instead.
instance_tables:
	python3 checks/instance_tables.py --reports $(REPORT_DIR) --output runs/instance_tables.rst

# SLVT share of both levels, the lane's utilization and the top's channels
figures: figures_lane figures_top

figures_lane:
	LEVEL=cdr_lane SETTINGS=flow/settings_cdr_lane.tcl INPUT=$(LANE_DB) REPORTS=$(REPORT_DIR) \
		$(REPORT_OPENROAD) checks/figures.tcl | tee $(REPORT_DIR)/figures_cdr_lane.log

figures_top:
	LEVEL=edasich_cdr SETTINGS=flow/settings_edasich_cdr.tcl INPUT=$(TOP_DB) REPORTS=$(REPORT_DIR) \
		$(REPORT_OPENROAD) checks/figures.tcl | tee $(REPORT_DIR)/figures_edasich_cdr.log

# Netlists and placement parasitics from the databases of a stage, for runs before routing
# The databases are read, never made here, so that no report starts a flow step.
ESTIMATE_STAGE ?= 4_cts
REPORT_ESTIMATED = build/reports/estimated/$(ESTIMATE_STAGE)

estimated_inputs: estimated_inputs_lane estimated_inputs_top

estimated_inputs_lane:
	DESIGN=cdr_lane BUILD_DIR=$(LANE) MACROS= BLOCKS= THREADS=$(REPORT_THREADS) \
		INPUT=$(LANE)/$(ESTIMATE_STAGE).odb OUTPUT=$(REPORT_ESTIMATED)/cdr_lane \
		$(REPORT_OPENROAD) checks/estimated_inputs.tcl

estimated_inputs_top:
	DESIGN=edasich_cdr BUILD_DIR=$(TOP) MACROS="fakeregfile_64x64 fakeram7_256x32" BLOCKS=cdr_lane \
		THREADS=$(REPORT_THREADS) INPUT=$(TOP)/$(ESTIMATE_STAGE).odb OUTPUT=$(REPORT_ESTIMATED)/edasich_cdr \
		$(REPORT_OPENROAD) checks/estimated_inputs.tcl

# Each check must fail on a bad input, on its own figure
REPORT_FAILS := build/reports/fails

reports_fail: flat_timing_fails clock_tree_fails gray_bus_fails figures_fails instance_tables_fails sram_clock_pins_fails

# The top with core_clk's setup uncertainty 200 ps too large, and a front end that takes 520 ps
# of the phase code's cycle instead of 360
flat_timing_fails:
	mkdir -p $(REPORT_FAILS)
	! LEVEL=edasich_cdr CHECK_SDC=checks/flat_timing_fails.sdc PHASE_CODE_EXTERNAL_PS=520 $(call report_inputs,slow) \
		REPORTS=$(REPORT_FAILS) $(REPORT_STA) checks/flat_timing.tcl > $(REPORT_FAILS)/flat_timing.log
	grep '^FAIL  setup' $(REPORT_FAILS)/flat_timing.log
	grep '^FAIL  phase_code' $(REPORT_FAILS)/flat_timing.log

# The placed lane, before its clock tree
clock_tree_fails: ESTIMATE_STAGE := 3_place
clock_tree_fails: estimated_inputs_lane
	mkdir -p $(REPORT_FAILS)
	! LEVEL=cdr_lane CORNER=slow LANE_NETLIST=$(REPORT_ESTIMATED)/cdr_lane/layout/final.v \
		LANE_SPEF=$(REPORT_ESTIMATED)/cdr_lane/parasitics/slow.spef REPORTS=$(REPORT_FAILS) \
		$(REPORT_STA) checks/clock_tree.tcl > $(REPORT_FAILS)/clock_tree.log
	grep '^FAIL  lane_clk' $(REPORT_FAILS)/clock_tree.log

# The lane with one write pointer bit 500 ps late
gray_bus_fails:
	mkdir -p $(REPORT_FAILS)
	! LEVEL=cdr_lane CHECK_SDC=checks/gray_bus_fails.sdc $(call report_inputs,slow) REPORTS=$(REPORT_FAILS) \
		$(REPORT_STA) checks/gray_bus.tcl > $(REPORT_FAILS)/gray_bus.log
	grep '^FAIL  cdr_lane  write' $(REPORT_FAILS)/gray_bus.log

# The lane against a 70% utilization target
figures_fails:
	mkdir -p $(REPORT_FAILS)
	sed 's/^set utilization_target .*/set utilization_target 70/' flow/settings_cdr_lane.tcl > $(REPORT_FAILS)/settings_cdr_lane.tcl
	! LEVEL=cdr_lane SETTINGS=$(REPORT_FAILS)/settings_cdr_lane.tcl INPUT=$(LANE_DB) REPORTS=$(REPORT_FAILS) \
		$(REPORT_OPENROAD) checks/figures.tcl > $(REPORT_FAILS)/figures.log
	grep '^FAIL  utilization' $(REPORT_FAILS)/figures.log

# The top at the typical corner against a 50 ps limit for every SRAM clock pin
sram_clock_pins_fails:
	mkdir -p $(REPORT_FAILS)
	! SRAM_LIMIT_PS=50 CORNER=typical LANE_LIB=$(LANE)/cdr_lane_typical.lib TOP_NETLIST=$(TOP_NETLIST) \
		TOP_SPEF=$(TOP_SPEF) REPORTS=$(REPORT_FAILS) $(REPORT_STA) checks/sram_clock_pins.tcl > $(REPORT_FAILS)/sram_clock_pins.log
	grep -E '^u_(deskew|histogram)_sram[0-7]\.u_macro/[rw]?clk .* FAIL$$' $(REPORT_FAILS)/sram_clock_pins.log
	grep '^SRAM clock pins typical: [0-9]* failed$$' $(REPORT_FAILS)/sram_clock_pins.log

# The top's fast clock log without partition 5's core_clk row
REPORT_BAD := build/reports_bad

instance_tables_fails:
	mkdir -p $(REPORT_BAD)
	rm -f $(REPORT_BAD)/*.log $(REPORT_BAD)/instance_tables.rst
	cp $(REPORT_DIR)/clock_tree_*.log $(REPORT_DIR)/gray_bus_*.log $(REPORT_BAD)
	sed -i '/^core_clk  *u_lane5 /d' $(REPORT_BAD)/clock_tree_edasich_cdr_fast.log
	! python3 checks/instance_tables.py --reports $(REPORT_BAD) --output $(REPORT_BAD)/instance_tables.rst \
		> $(REPORT_BAD)/instance_tables.log
	grep '^FAIL  .*clock_tree_edasich_cdr_fast.log: no core_clk row for u_lane5' $(REPORT_BAD)/instance_tables.log
	test ! -e $(REPORT_BAD)/instance_tables.rst
