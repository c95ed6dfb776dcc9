# Scan shift simulation and shift-mode hold coverage, in build/scan

SCAN := build/scan
SCAN_OPENROAD := openroad -exit -no_splash -no_init -threads 4
SCAN_LANE_DB ?= $(LANE)/6_final.odb
SCAN_TOP_DB ?= $(TOP)/6_final.odb
SCAN_PATTERN ?= 256

.PHONY: scan_shift scan_shift_lane scan_shift_top scan_shift_fails scan_force
.PHONY: shift_hold shift_hold_lane shift_hold_top shift_hold_fails

scan_shift: scan_shift_lane scan_shift_top
scan_shift_lane: $(SCAN)/cdr_lane/shift.log
scan_shift_top: $(SCAN)/edasich_cdr/shift.log

# Cell models from the typical Liberty of every flavour
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT, \
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(SCAN)/cells.v $(SCAN)/cells.json &: checks/scan_shift/cell_models.py
	mkdir -p $(SCAN)
	python3 $< --models $(SCAN)/cells.v --summary $(SCAN)/cells.json $(SCAN_LIBERTY)

# Netlists
# The databases are read as they stand and never made from here: as prerequisites, a stale
# one would start the flow. The netlist is written every time and replaced only if it changed.
scan_force:

define scan_netlist
	test -f $(1) || { echo "no database $(1)"; exit 1; }
	mkdir -p $(@D)
	INPUT=$(1) OUTPUT=$@.new $(SCAN_OPENROAD) -log $(@D)/netlist.log checks/scan_shift/write_netlist.tcl
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(SCAN)/cdr_lane/netlist.v: scan_force checks/scan_shift/write_netlist.tcl
	$(call scan_netlist,$(SCAN_LANE_DB))

$(SCAN)/edasich_cdr/netlist.v: scan_force checks/scan_shift/write_netlist.tcl
	$(call scan_netlist,$(SCAN_TOP_DB))

# Chains and testbenches
SCAN_MACROS := rtl/macro/fakeregfile_64x64.v rtl/macro/fakeram7_256x32.v
TRACE_CHAINS := python3 checks/scan_shift/chains.py --cells $(SCAN)/cells.json --pattern $(SCAN_PATTERN)

$(SCAN)/cdr_lane/testbench.sv $(SCAN)/cdr_lane/stubs.v &: $(SCAN)/cdr_lane/netlist.v $(SCAN)/cells.json checks/scan_shift/chains.py
	$(TRACE_CHAINS) --top cdr_lane --listing $(LANE)/scan_chains.txt --report $(@D)/chains.txt \
		--testbench $(@D)/testbench.sv --stubs $(@D)/stubs.v $<

$(SCAN)/edasich_cdr/testbench.sv $(SCAN)/edasich_cdr/stubs.v &: $(SCAN)/edasich_cdr/netlist.v $(SCAN)/cdr_lane/netlist.v $(SCAN)/cells.json checks/scan_shift/chains.py $(SCAN_MACROS)
	$(TRACE_CHAINS) --top edasich_cdr --listing $(TOP)/scan_chains.txt --report $(@D)/chains.txt \
		--testbench $(@D)/testbench.sv --stubs $(@D)/stubs.v $(addprefix --model ,$(SCAN_MACROS)) \
		$< $(SCAN)/cdr_lane/netlist.v

# Simulation
VERILATE := verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module scan_shift_tb \
	-Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

$(SCAN)/cdr_lane/simulation/shift: $(SCAN)/cdr_lane/testbench.sv $(SCAN)/cdr_lane/stubs.v $(SCAN)/cdr_lane/netlist.v $(SCAN)/cells.v
	$(VERILATE) -Mdir $(@D) -o shift $(SCAN)/cells.v $(SCAN)/cdr_lane/stubs.v $(SCAN)/cdr_lane/netlist.v \
		$< > $(SCAN)/cdr_lane/verilator.log 2>&1
	touch $@

$(SCAN)/edasich_cdr/simulation/shift: $(SCAN)/edasich_cdr/testbench.sv $(SCAN)/edasich_cdr/stubs.v $(SCAN)/edasich_cdr/netlist.v $(SCAN)/cdr_lane/netlist.v $(SCAN)/cells.v $(SCAN_MACROS)
	$(VERILATE) -Mdir $(@D) -o shift $(SCAN)/cells.v $(SCAN)/edasich_cdr/stubs.v $(SCAN_MACROS) \
		$(SCAN)/cdr_lane/netlist.v $(SCAN)/edasich_cdr/netlist.v $< > $(SCAN)/edasich_cdr/verilator.log 2>&1
	touch $@

$(SCAN)/%/shift.log: $(SCAN)/%/simulation/shift
	$< > $@.tmp
	grep -q '^scan shift passed' $@.tmp
	mv $@.tmp $@
	sed '/^$$/q' $(@D)/chains.txt

# The check must fail on a broken netlist: first a chain cut at one scan input, which the
# trace must report, then one clock gate's test enable tied low, which the simulation must
# catch as lost bits.
scan_shift_fails: $(SCAN)/cdr_lane/netlist.v $(SCAN)/cells.v $(SCAN)/cells.json
	mkdir -p $(SCAN)/fails
	sed "/^ SDF.*capture_reg\[100\]/,/;/ s/\.SI([^)]*)/.SI(1'b0)/" $< > $(SCAN)/fails/cut_chain.v
	! $(TRACE_CHAINS) --top cdr_lane --report $(SCAN)/fails/cut_chain.txt --testbench $(SCAN)/fails/cut_chain.sv \
		--stubs $(SCAN)/fails/stubs.v $(SCAN)/fails/cut_chain.v > $(SCAN)/fails/cut_chain.log 2>&1
	grep 'ends after' $(SCAN)/fails/cut_chain.log
	sed "/^ ICG.*entry\[0\]\.u_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/" $< > $(SCAN)/fails/open_gate.v
	$(TRACE_CHAINS) --top cdr_lane --report $(SCAN)/fails/open_gate.txt --testbench $(SCAN)/fails/open_gate.sv \
		--stubs $(SCAN)/fails/stubs.v $(SCAN)/fails/open_gate.v
	$(VERILATE) -Mdir $(SCAN)/fails/simulation -o shift $(SCAN)/cells.v $(SCAN)/fails/stubs.v \
		$(SCAN)/fails/open_gate.v $(SCAN)/fails/open_gate.sv > $(SCAN)/fails/verilator.log 2>&1
	! $(SCAN)/fails/simulation/shift > $(SCAN)/fails/open_gate.log 2>&1
	grep 'scan shift failed' $(SCAN)/fails/open_gate.log

# Shift-mode hold checks on the scan inputs, at the fast corner
# A top covers its own scan registers; the partitions' ones are inside their timing views.
SHIFT_HOLD := BUILD_DIR=$(SCAN) THREADS=4 CORNER=fast $(SCAN_OPENROAD) checks/shift_hold/shift_hold.tcl

shift_hold: shift_hold_lane shift_hold_top

shift_hold_lane:
	test -f $(SCAN_LANE_DB)
	mkdir -p $(SCAN)
	DESIGN=cdr_lane MACROS= BLOCKS= INPUT=$(SCAN_LANE_DB) SHIFT_SDC=constraints/cdr_lane_shift.sdc \
		$(SHIFT_HOLD) > $(SCAN)/shift_hold_cdr_lane.log
	tail -n 1 $(SCAN)/shift_hold_cdr_lane.log

shift_hold_top:
	test -f $(SCAN_TOP_DB)
	mkdir -p $(SCAN)
	DESIGN=edasich_cdr MACROS="fakeregfile_64x64 fakeram7_256x32" BLOCKS=cdr_lane INPUT=$(SCAN_TOP_DB) \
		SHIFT_SDC=constraints/edasich_cdr_shift.sdc $(SHIFT_HOLD) > $(SCAN)/shift_hold_edasich_cdr.log
	tail -n 1 $(SCAN)/shift_hold_edasich_cdr.log

# The check must fail once scan_en is held at 1, since OpenSTA then passes no clock through
# the ICGx1 cells and their registers lose every check.
shift_hold_fails:
	test -f $(SCAN_LANE_DB)
	mkdir -p $(SCAN)/fails
	cat constraints/cdr_lane_shift.sdc > $(SCAN)/fails/scan_en_held.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(SCAN)/fails/scan_en_held.sdc
	! DESIGN=cdr_lane MACROS= BLOCKS= INPUT=$(SCAN_LANE_DB) SHIFT_SDC=$(SCAN)/fails/scan_en_held.sdc \
		$(SHIFT_HOLD) > $(SCAN)/fails/shift_hold.log 2>&1
	grep 'scan inputs have no hold check' $(SCAN)/fails/shift_hold.log
