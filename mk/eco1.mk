# Release 1.1: a functional ECO on release 1.0's routed top
# The AHB slave answers ERROR on an address that maps to nothing and on a write to a read-only top
# register. The frozen RTL and bench stay as they are, so that 'make signoff' still builds release
# 1.0; the change is the patches in eco/, applied to a copy of the sources under build/eco1/src.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := design.json $(call rtl_of,design.json) $(wildcard rtl/macro/*.v) $(wildcard tb/*.sv)

.PHONY: eco1_sources
eco1_sources: $(ECO1)/design.json

# The patched tree, and a design description that names its files; the specification, the model
# and everything else stay the committed ones.
$(ECO1)/design.json: $(call sum,$(ECO1_PATCHES) $(ECO1_SOURCES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		src = lambda f: sys.argv[2] + "/" + f if f.startswith(("rtl/", "tb/")) else f; \
		d["files"] = [src(f) for f in d["files"]]; d["bench"]["files"] = [src(f) for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO1_SRC)/design.json $(ECO1_SRC) $@.new
	mv $@.new $@

# The top's settings for every ECO step
$(ECO1)/%: export DESIGN := edasich_cdr
$(ECO1)/%: export DESIGN_JSON := $(ECO1)/design.json
$(ECO1)/%: export BUILD_DIR := $(ECO1)
$(ECO1)/%: export SDC := constraints/edasich_cdr.sdc
$(ECO1)/%: export MACROS := fakeregfile_64x64 fakeram7_256x32
$(ECO1)/%: export BLOCKS := cdr_lane
$(ECO1)/%: export BLACKBOXES := cdr_lane

# The patched RTL through release 1.0's synthesis script and settings
# Synthesis follows the patched RTL's content, not the bench's, and a netlist that comes out the
# same keeps its date, so that the ECO's stages stay as they are.
$(ECO1)/rtl.sum: $(ECO1)/design.json
	md5sum $(call rtl_of,$<) $(ECO1_SRC)/rtl/macro/*.v > $@.new
	$(call KEEP_IF_SAME,$@)

$(ECO1)/1_synth.v: $(ECO1)/rtl.sum $(call sum,$(SYNTH_SCRIPTS))
	ABC_PERIOD=888 OUTPUT=$@.new yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
	$(call KEEP_IF_SAME,$@)

# Release 1.0's results that the ECO reads, followed by content
# A release 1.0 stage that is rebuilt with the same result leaves the ECO as it is.
ECO1_START := $(TOP)/6_final.odb $(TOP)/1_synth.v $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_typical.lib \
	$(LANE)/cdr_lane_fast.lib $(LANE)/6_final.gds $(LANE)/cdr_lane.lef

$(ECO1)/release.sum: $(ECO1_START)
	mkdir -p $(@D)
	md5sum $(ECO1_START) > $@.new
	$(call KEEP_IF_SAME,$@)

# The changed registers and their cones
# Both netlists are cut at every register, macro and port, and Yosys proves each cut point equal
# or not; cone nets that an old net matches are proved the same way and reused.
ECO1_LIBERTY := $(foreach vt,LVT RVT,$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_SS_nldm_$(word 2,$(subst _, ,$(group))).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LANE)/cdr_lane_slow.lib

$(ECO1)/cone.txt: $(ECO1)/1_synth.v $(ECO1)/release.sum $(call sum,flow/eco_cone.py)
	python3 flow/eco_cone.py --old $(TOP)/1_synth.v --new $< --liberty $(ECO1_LIBERTY) \
		--work $(ECO1)/cone --output $(ECO1)/cone.json > $(ECO1)/cone.log
	cat $(ECO1)/cone.log

# The cones in the routed release, the old cones swept, the new cells in free sites
$(ECO1)/1_eco_logic.odb: $(ECO1)/cone.txt $(ECO1)/release.sum $(call sum,flow/eco_logic.tcl) $(TOP_DEPS)
	CORNERS="slow fast" ECO_PREFIX=eco1_ ECO_REPAIR_MARGIN=30 CONE=$(ECO1)/cone.txt ECO_LOG=$(ECO1)/eco_logic.txt \
		ECO_NETS=$(ECO1)/eco_nets.txt PHASE=APPLY INPUT=$(TOP)/6_final.odb OUTPUT=$@ $(OPENROAD) -log $(@:.odb=.log) flow/eco_logic.tcl
	ECO_PREFIX=eco1_ PHASE=FILL INPUT=$@ OUTPUT=$@ $(OPENROAD) -log $(@:.odb=_fill.log) flow/eco_logic.tcl

# Only the changed nets are routed again; every other wire stays as release 1.0 has it
$(ECO1)/2_eco_route.odb: $(ECO1)/1_eco_logic.odb $(call sum,flow/eco_route.tcl flow/eco_route.py) $(subst %,edasich_cdr,$(ROUTE_DEPS))
	ROUTE_ROUNDS=4 ROUTE_ROUND_ITERATIONS=16 NETS=$(ECO1)/eco_nets.txt INPUT=$< OUTPUT=$@ THREADS=$(ROUTE_THREADS) \
		openroad -exit -no_splash -no_init -threads $(ROUTE_THREADS) -log $(@:.odb=.log) flow/eco_route.tcl

# Release 1.0's final stage: its fill finds no free site, and it writes the views and the extraction
$(ECO1)/6_final.odb: $(ECO1)/2_eco_route.odb $(call sum,flow/final.tcl flow/report.tcl) $(TOP_DEPS)
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(@:.odb=.log) flow/final.tcl

$(ECO1)/%: export GDS_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(abspath $(LANE)/cdr_lane.lef)
$(ECO1)/%: export GDS_BLOCKS := $(abspath $(LANE)/6_final.gds)

# Release 1.1's hand-off views
# The top's abstract, timing views, SPEF and SDC, written from the ECO's database by release 1.0's
# rules; the partition's are release 1.0's.
$(ECO1)/edasich_cdr_%.lib: $(ECO1)/6_final.odb $(call sum,flow/views.tcl) $(TOP_DEPS)
	CORNER=$* INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(@:.lib=.log) flow/views.tcl

$(ECO1)/edasich_cdr.lef: $(ECO1)/6_final.odb $(call sum,flow/abstract.tcl) $(TOP_DEPS)
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(@:.lef=_lef.log) flow/abstract.tcl

$(call handoff_spef_of,$(ECO1)): $(ECO1)/handoff/%.spef: $(ECO1)/6_final.odb
	$(handoff_spef)

$(call handoff_sdc_of,$(ECO1)): $(ECO1)/handoff/%.sdc: $(ECO1)/6_final.odb $(call handoff_spef_of,$(ECO1)) \
		$(call handoff_sdc_deps,edasich_cdr) $(TOP_DEPS) $(TOP)/lane_timing.copy
	$(handoff_sdc)

handoff_files: $(call handoff_top_files,$(ECO1))

# Release 1.1: the ECO from release 1.0's database, its sign-off and the own checks on its layout
# 'make signoff' runs both targets; 'make eco1' is the ECO's own. The sign-off run needs the
# partition's, since the levels check reads that report.
.PHONY: eco1 signoff_eco1 eco1_checks eco1_reports eco1_scan eco1_four_state eco1_floorplan
ECO1_REPORTS := build/reports_eco1
ECO1_SCAN := build/scan_eco1

eco1:
	status=0; $(MAKE) signoff_eco1 || status=1; $(MAKE) eco1_checks || status=1; exit $$status

signoff_eco1: $(ECO1)/6_final.gds | signoff_lane
	signoff run signoff/edasich_cdr_eco1.toml --out build/signoff/edasich_cdr_eco1 -j 8 --record

eco1_checks:
	status=0; for check in eco1_reports eco1_scan eco1_four_state eco1_floorplan eco1_bench eco1_bench_frozen_fails; do \
		$(MAKE) $$check || status=1; done; exit $$status

eco1_reports:
	$(MAKE) reports REPORT_DIR=$(ECO1_REPORTS) TOP_NETLIST=$(ECO1)/6_final.v TOP_SPEF=$(ECO1)/6_final_slow.spef \
		TOP_DB=$(ECO1)/6_final.odb

eco1_scan:
	$(MAKE) scan_shift_top shift_hold_top SCAN=$(ECO1_SCAN) SCAN_TOP_DB=$(ECO1)/6_final.odb

eco1_four_state: $(ECO1)/design.json
	checks/four_state.sh --rtl $(ECO1_SRC)/rtl --out build/function/four_state_eco1

eco1_floorplan: $(ECO1)/6_final.odb
	DESIGN=edasich_cdr SETTINGS=flow/settings_edasich_cdr.tcl INPUT=$< $(OPENROAD) flow/check_floorplan.tcl
