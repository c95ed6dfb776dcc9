# edasich-cdr build: the lane partition, then the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# No file is intermediate. GNU make treats a file that it first meets as a pattern rule's
# prerequisite as intermediate, and checks such a file's own prerequisites against the target's
# date instead of the file's. build/sums/make_THREADS.var was one: its phony prerequisite FORCE has
# no file, which counts as newer than anything, so the lane's floorplan, and every stage after it,
# was remade with every prerequisite older ("due to: unknown reasons" under --debug=why). For a
# stage sum the same check compared the committed file's date with the stage's, which a fresh
# checkout would defeat. Every stage and sum is therefore an ordinary target, and none is deleted.
.NOTINTERMEDIATE:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow

# OpenROAD results repeat exactly only at a fixed thread count. Detailed routing takes most of
# a run and gets more threads.
export THREADS := 6
ROUTE_THREADS := 12

OPENROAD := openroad -exit -no_splash -no_init -threads $(THREADS)
rtl_of = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE := build/cdr_lane
TOP := build/edasich_cdr

.PHONY: all lane top views check_floorplan check_floorplan_fails clean_lane clean_top

all: top

lane: $(LANE)/6_final.gds views

top: $(TOP)/6_final.gds

# Level settings
$(LANE)/%: export DESIGN := cdr_lane
$(LANE)/%: export DESIGN_JSON := designs/cdr_lane.json
$(LANE)/%: export BUILD_DIR := $(LANE)
$(LANE)/%: export SDC := constraints/cdr_lane.sdc
$(LANE)/%: export MACROS :=
$(LANE)/%: export BLOCKS :=
$(LANE)/%: export BLACKBOXES :=

$(TOP)/%: export DESIGN := edasich_cdr
$(TOP)/%: export DESIGN_JSON := design.json
$(TOP)/%: export BUILD_DIR := $(TOP)
$(TOP)/%: export SDC := constraints/edasich_cdr.sdc
$(TOP)/%: export MACROS := fakeregfile_64x64 fakeram7_256x32
$(TOP)/%: export BLOCKS := cdr_lane
$(TOP)/%: export BLACKBOXES := cdr_lane

# Stages follow their inputs by content
# Each committed input has a checksum under build/sums that is rewritten only when the file's
# content changes, and each stage depends on those checksums, not on the files: a fresh checkout
# gives every file a new date, and a cached build/ then reruns only the stages whose scripts,
# settings, constraints, netlist or views changed. The thread counts are pinned the same way,
# since a result repeats exactly only at the count that made it.
SUMS := build/sums
sum = $(patsubst %,$(SUMS)/%.sum,$(1))

$(SUMS)/%.sum: %
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each tool's fingerprint (flow/fingerprint.py: the binary behind its wrapper, its MD5, version and
# libraries) is an input of every stage that runs the tool, rewritten only when it changes, so a
# changed tool remakes its stages. Each stage records the fingerprints and the machine's processor,
# which is no input, in its _tools.txt (flow/stage_record.sh).
export SUMS
tool_fp = $(patsubst %,$(SUMS)/tool_%.fp,$(1))
stage = flow/stage_record.sh $@ $(1) --

$(SUMS)/tool_%.fp: FORCE
	@mkdir -p $(@D)
	@python3 flow/fingerprint.py tool $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SUMS)/make_%.var: FORCE
	@mkdir -p $(@D)
	@echo '$($*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis
# ABC maps both levels to core_clk's 888 ps, the shortest functional period. The design
# description also lists the bench runs, so a netlist that comes out the same as before is kept
# with its date, and the stages after it stay as they are.
KEEP_IF_SAME = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
SYNTH_SCRIPTS := flow/synth.tcl flow/abc.script
# The top's netlist came out different on every run from the same inputs: the order in which Yosys
# leaves cells and wires, and so write_verilog's numbering of private names, followed the thread
# count, the process's environment and its address layout (runs/r2_0_rebuild.rst). flow/synth.tcl
# now names and sorts them before writing, which gave one netlist of each level under all four
# variants tried; the thread count is pinned too, as an input.
SYNTH_THREADS := 1
SYNTH_DEPS = $(call tool_fp,yosys yosys-abc) $(SUMS)/make_SYNTH_THREADS.var

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp ;
$(LANE)/1_synth.stamp: $(call sum,$(call rtl_of,designs/cdr_lane.json) designs/cdr_lane.json $(SYNTH_SCRIPTS)) $(SYNTH_DEPS)
	mkdir -p $(@D)
	YOSYS_MAX_THREADS=$(SYNTH_THREADS) ABC_PERIOD=888 OUTPUT=$(@D)/1_synth.v.new $(call stage,yosys+yosys-abc) yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
	$(call KEEP_IF_SAME,$(@D)/1_synth.v)
	touch $@

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp ;
$(TOP)/1_synth.stamp: $(call sum,$(call rtl_of,design.json) design.json $(SYNTH_SCRIPTS)) $(SYNTH_DEPS)
	mkdir -p $(@D)
	YOSYS_MAX_THREADS=$(SYNTH_THREADS) ABC_PERIOD=888 OUTPUT=$(@D)/1_synth.v.new $(call stage,yosys+yosys-abc) yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
	$(call KEEP_IF_SAME,$(@D)/1_synth.v)
	touch $@

# Floorplan, taps and power grid
# Every stage follows the shared loader, its level's settings and constraints, and the pinned
# thread count.
LOAD := flow/load.tcl
STAGE_DEPS = $(call sum,$(LOAD) flow/settings_%.tcl constraints/%.sdc) $(SUMS)/make_THREADS.var $(call tool_fp,openroad)
ROUTE_DEPS = $(STAGE_DEPS) $(SUMS)/make_ROUTE_THREADS.var
LANE_DEPS := $(subst %,cdr_lane,$(STAGE_DEPS))
TOP_DEPS := $(subst %,edasich_cdr,$(STAGE_DEPS))

$(LANE)/2_1_floorplan.odb: $(LANE)/1_synth.v $(call sum,flow/floorplan_partition.tcl) $(LANE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/floorplan_partition.tcl

# The top follows the partition's views by content: the abstract sets its floorplan and the
# timing views its clock tree and repair, so a rebuilt partition with unchanged views leaves
# the top as it is.
$(TOP)/lane_abstract.copy: $(LANE)/cdr_lane.lef
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(TOP)/lane_timing.copy: $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_typical.lib $(LANE)/cdr_lane_fast.lib
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(call sum,flow/floorplan_top.tcl) $(TOP_DEPS) $(TOP)/lane_abstract.copy \
		| $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_typical.lib $(LANE)/cdr_lane_fast.lib
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/floorplan_top.tcl

build/%/2_2_tapcell.odb: build/%/2_1_floorplan.odb $(call sum,flow/tapcell.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/tapcell.tcl

$(LANE)/2_3_pdn.odb: $(LANE)/2_2_tapcell.odb $(call sum,flow/pdn_partition.tcl) $(LANE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/pdn_partition.tcl

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_tapcell.odb $(call sum,flow/pdn_top.tcl) $(TOP_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/pdn_top.tcl

# Scan flops, before placement
build/%/2_4_scan.odb: build/%/2_3_pdn.odb $(call sum,flow/scan_swap.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/scan_swap.tcl

# Spare-cell islands, fixed before placement and after the scan swap, so that their flops stay
# off the chains
build/%/2_5_spares.odb: build/%/2_4_scan.odb $(call sum,flow/spares.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/spares.tcl

# Placement, with the chains stitched on the global placement
build/%/3_1_global_place.odb: build/%/2_5_spares.odb $(call sum,flow/global_place.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/global_place.tcl

build/%/3_2_scan_stitch.odb: build/%/3_1_global_place.odb $(call sum,flow/scan_stitch.tcl flow/scan_chains_%.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/scan_stitch.tcl

build/%/3_3_resize.odb: build/%/3_2_scan_stitch.odb $(call sum,flow/resize.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/resize.tcl

build/%/3_place.odb: build/%/3_3_resize.odb $(call sum,flow/detail_place.tcl flow/report.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/detail_place.tcl

# Clock trees and routing
# Repair from the clock tree on loads the slow and the fast corner.
$(TOP)/4_cts.odb: $(TOP)/lane_timing.copy

build/%/4_cts.odb: build/%/3_place.odb $(call sum,flow/cts.tcl flow/clock_procs.tcl flow/report.tcl) $(STAGE_DEPS)
	CORNERS="slow fast" INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/cts.tcl

# The top hangs its partition and SRAM clock pins from the register tree at their targets.
$(TOP)/4_1_clock_sinks.odb: $(TOP)/4_cts.odb $(call sum,flow/clock_sinks.tcl flow/clock_sink_procs.tcl flow/clock_procs.tcl) $(TOP_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/clock_sinks.tcl

$(TOP)/5_1_global_route.odb: $(TOP)/4_1_clock_sinks.odb $(call sum,flow/global_route.tcl flow/clock_procs.tcl flow/report.tcl) $(TOP_DEPS)
	CORNERS="slow fast" INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/global_route.tcl

build/%/5_1_global_route.odb: build/%/4_cts.odb $(call sum,flow/global_route.tcl flow/clock_procs.tcl flow/report.tcl) $(STAGE_DEPS)
	CORNERS="slow fast" INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/global_route.tcl

build/%/5_2_route.odb: build/%/5_1_global_route.odb $(call sum,flow/detail_route.tcl) $(ROUTE_DEPS)
	INPUT=$< OUTPUT=$@ THREADS=$(ROUTE_THREADS) $(call stage,openroad) openroad -exit -no_splash -no_init -threads $(ROUTE_THREADS) \
		-log $(@:.odb=.log) flow/detail_route.tcl

build/%/5_3_eco.odb: build/%/5_2_route.odb $(call sum,flow/eco.tcl flow/clock_procs.tcl) $(ROUTE_DEPS)
	CORNERS="slow fast" INPUT=$< OUTPUT=$@ THREADS=$(ROUTE_THREADS) $(call stage,openroad) openroad -exit -no_splash -no_init \
		-threads $(ROUTE_THREADS) -log $(@:.odb=.log) flow/eco.tcl
	touch $@

# Threshold swaps on the routed design, which leave its wires valid; two sessions, since the
# extraction drops the router's patches from the wires (flow/eco_swap.tcl)
# A design that an ECO stage passes through is copied with its date cut to the second, older
# than its input, so each ECO stage touches its output.
build/%/5_4_eco_swap.odb: build/%/5_3_eco.odb $(call sum,flow/eco_swap.tcl) $(STAGE_DEPS)
	CORNERS="slow fast" PHASE=CHOOSE INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=_choose.log) flow/eco_swap.tcl
	CORNERS="slow fast" PHASE=APPLY INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/eco_swap.tcl
	touch $@

# The top's clock ECO (flow/clock_eco.tcl) is not in the chain: on run T13 its route kept 634
# M1 and M2 spacing violations through three iterations around the wires that it leaves in
# place, and it was stopped.
# Larger drivers where a register clock pin misses its slew limit at the typical corner or another
# pin misses its own at the slow or fast corner, on the extracted design after the ECO stage, and
# the design routed again (flow/eco_resize.tcl). The threshold swaps follow, since a route of the
# whole design moves setup by some picoseconds: on run T14 the ECO stage's route lost the 10 ps of
# margin that its repair had left.
$(TOP)/5_4_eco_resize.odb: $(TOP)/5_3_eco.odb $(call sum,flow/eco_resize.tcl) $(subst %,edasich_cdr,$(ROUTE_DEPS))
	CORNER=typical PHASE=CLOCK INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=_clock.log) flow/eco_resize.tcl
	CORNERS="slow fast" PHASE=SLEW INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=_slew.log) flow/eco_resize.tcl
	CORNERS="slow fast" PHASE=APPLY INPUT=$< OUTPUT=$@ THREADS=$(ROUTE_THREADS) $(call stage,openroad) openroad -exit -no_splash -no_init \
		-threads $(ROUTE_THREADS) -log $(@:.odb=.log) flow/eco_resize.tcl
	CORNER=typical PHASE=CHECK INPUT=$@ OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=_check.log) flow/eco_resize.tcl
	touch $@

$(TOP)/5_5_eco_swap.odb: $(TOP)/5_4_eco_resize.odb $(call sum,flow/eco_swap.tcl) $(TOP_DEPS)
	CORNERS="slow fast" PHASE=CHOOSE INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=_choose.log) flow/eco_swap.tcl
	CORNERS="slow fast" PHASE=APPLY INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/eco_swap.tcl
	touch $@

# The resize stage's check must fail where a register clock pin misses at the typical corner: here
# on the ECO stage's output, ahead of the resize.
.PHONY: eco_resize_check_fails
eco_resize_check_fails: $(TOP)/5_3_eco.odb
	mkdir -p build/eco_resize_check_fails
	! DESIGN=edasich_cdr DESIGN_JSON=design.json SDC=constraints/edasich_cdr.sdc \
		MACROS="fakeregfile_64x64 fakeram7_256x32" BLOCKS=cdr_lane BLACKBOXES=cdr_lane \
		BUILD_DIR=build/eco_resize_check_fails CORNER=typical PHASE=CHECK INPUT=$< OUTPUT=build/eco_resize_check_fails/unused.odb \
		$(OPENROAD) -log build/eco_resize_check_fails/check.log flow/eco_resize.tcl

# On its own, the clock ECO runs as 'make clock_eco' and writes 5_4_clock_eco.odb.
.PHONY: clock_eco
clock_eco: $(TOP)/5_4_clock_eco.odb

$(TOP)/5_4_clock_eco.odb: $(TOP)/5_3_eco.odb $(call sum,flow/clock_eco.tcl flow/clock_sink_procs.tcl flow/clock_procs.tcl) $(subst %,edasich_cdr,$(ROUTE_DEPS))
	CORNERS="slow fast" PHASE=CHOOSE INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=_choose.log) flow/clock_eco.tcl
	CORNERS="slow fast" PHASE=APPLY INPUT=$< OUTPUT=$@ THREADS=$(ROUTE_THREADS) $(call stage,openroad) openroad -exit -no_splash -no_init \
		-threads $(ROUTE_THREADS) -log $(@:.odb=.log) flow/clock_eco.tcl
	touch $@

$(TOP)/6_final.odb: $(TOP)/5_5_eco_swap.odb $(call sum,flow/final.tcl flow/report.tcl) $(TOP_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/final.tcl

build/%/6_final.odb: build/%/5_4_eco_swap.odb $(call sum,flow/final.tcl flow/report.tcl) $(STAGE_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.odb=.log) flow/final.tcl

# GDS from the final DEF and the kit's cell layouts
# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The GDS writer reads a copy of the DEF without the router's short path-end stubs, which it
# would draw shorter than the database holds them (flow/def_for_gds.py).
build/%/6_final.gds: build/%/6_final.odb $(call sum,flow/def_for_gds.py) $(call tool_fp,klayout python3)
	python3 flow/def_for_gds.py $(@D)/6_final.def $(@D)/6_final_gds.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --reference-dir $(abspath $(@D)) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' $(call stage,klayout+python3) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/6_final_gds.def \
		-rd in_files="$(CELL_GDS) $(GDS_BLOCKS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/6_final_gds.log 2>&1

$(LANE)/%: export GDS_LEFS :=
$(LANE)/%: export GDS_BLOCKS :=
$(TOP)/%: export GDS_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(abspath $(LANE)/cdr_lane.lef)
$(TOP)/%: export GDS_BLOCKS := $(abspath $(LANE)/6_final.gds)

# Partition views for the top
# write_timing_model needs a session per corner: with several corners loaded, every view
# would get the slow corner's clock-to-output.
# LANE_VIEWS names the lane stage that the views come from; a placed lane lets the top start
# early, and the top's clock tree and routing then take the final views.
LANE_VIEWS ?= 6_final
views: $(LANE)/cdr_lane.lef $(LANE)/cdr_lane_slow.lib $(LANE)/cdr_lane_typical.lib $(LANE)/cdr_lane_fast.lib

$(LANE)/cdr_lane_%.lib: $(LANE)/$(LANE_VIEWS).odb $(call sum,flow/views.tcl) $(LANE_DEPS) $(SUMS)/make_LANE_VIEWS.var
	CORNER=$* INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.lib=.log) flow/views.tcl

$(LANE)/cdr_lane.lef: $(LANE)/$(LANE_VIEWS).odb $(call sum,flow/abstract.tcl) $(LANE_DEPS) $(SUMS)/make_LANE_VIEWS.var
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.lef=_lef.log) flow/abstract.tcl

# Bump feed points for the top's drop analysis, generated from its grid and committed
signoff/edasich_cdr_bumps.toml: $(TOP)/2_3_pdn.odb $(call sum,flow/bumps.tcl)
	DESIGN=edasich_cdr DESIGN_JSON=design.json BUILD_DIR=$(TOP) MACROS="fakeregfile_64x64 fakeram7_256x32" \
		BLOCKS=cdr_lane INPUT=$< OUTPUT=$@ $(OPENROAD) flow/bumps.tcl

# Floorplan and scan targets
check_floorplan: $(LANE)/3_place.odb $(TOP)/3_place.odb
	DESIGN=cdr_lane SETTINGS=flow/settings_cdr_lane.tcl INPUT=$(LANE)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl
	DESIGN=edasich_cdr SETTINGS=flow/settings_edasich_cdr.tcl INPUT=$(TOP)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a wrong setting, here the placed lane against a 70% target, and on a
# spare flop whose clock pin is on a clock tree.
check_floorplan_fails: $(LANE)/3_place.odb
	sed 's/^set utilization_target .*/set utilization_target 70/' flow/settings_cdr_lane.tcl > build/wrong_settings.tcl
	! DESIGN=cdr_lane SETTINGS=build/wrong_settings.tcl INPUT=$(LANE)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl
	INPUT=$(LANE)/3_place.odb OUTPUT=build/spare_clock_fault.odb $(OPENROAD) tests/spare_clock_fault.tcl
	DESIGN=cdr_lane SETTINGS=flow/settings_cdr_lane.tcl INPUT=build/spare_clock_fault.odb $(OPENROAD) \
		flow/check_floorplan.tcl | tee build/spare_clock_fault.log || true
	grep -q '^FAIL  spare-clocks' build/spare_clock_fault.log

clean_lane:
	rm -rf $(LANE)

clean_top:
	rm -rf $(TOP)

# Sign-off of both levels and the own checks on the top's layout, from whatever the build holds,
# with each run's figures recorded in runs/signoff.csv; run it as 'make -k -j2 signoff' from a
# clean checkout to rebuild everything first. The top's run needs the partition's, since its
# levels check reads that report.
.PHONY: signoff signoff_lane signoff_top handoff

# The own checks read the final layouts, so they follow the sign-off runs in a make of their own,
# which runs whether or not a sign-off run failed.
signoff:
	status=0; $(MAKE) signoff_lane signoff_top || status=1; \
	$(MAKE) reports scan_shift shift_hold four_state check_floorplan || status=1; exit $$status

signoff_lane: $(LANE)/6_final.gds
	signoff run signoff/cdr_lane.toml --out build/signoff/cdr_lane -j 8 --record

signoff_top: $(TOP)/6_final.gds signoff/edasich_cdr_bumps.toml | signoff_lane
	signoff run signoff/edasich_cdr.toml --out build/signoff/edasich_cdr -j 8 --record

# Hand-off views for chip integration
HANDOFF := build/handoff

# The top's own views for the chip: its abstract and a timing view of each corner, written from
# the routed top as the partition's are, each corner in a session of its own.
$(TOP)/edasich_cdr_%.lib: $(TOP)/6_final.odb $(call sum,flow/views.tcl) $(TOP_DEPS)
	CORNER=$* INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.lib=.log) flow/views.tcl

$(TOP)/edasich_cdr.lef: $(TOP)/6_final.odb $(call sum,flow/abstract.tcl) $(TOP_DEPS)
	INPUT=$< OUTPUT=$@ $(call stage,openroad) $(OPENROAD) -log $(@:.lef=_lef.log) flow/abstract.tcl

# Stand-alone SDC and SPEF of each level, mode and corner
# Both levels' SDC count their port budgets from the registers' mean clock arrival through a
# helper of the sign-off installation, which the chip's tools do not have. flow/handoff_sdc.tcl
# writes the constraints as applied to the routed level at one corner, with each arrival added
# into its budgets, and records the slacks under the original SDC; checks/handoff_sdc.tcl then
# times the written file alone on the same layout and corner, and must match them.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
handoff_sdc_of = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(mode)_$(corner).sdc))
handoff_spef_of = $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(corner).spef)
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

# ASAP7 has one set of extraction rules (rcx_patterns.rules), so the SPEF of every corner is the
# final stage's one extraction, and its first line says so.
define handoff_spef
mkdir -p $(@D)
{ echo "// $(DESIGN) at the $* corner: ASAP7 has one set of extraction rules (rcx_patterns.rules), so the slow, typical and fast SPEF are the same extraction"; \
	cat $(<D)/6_final_slow.spef; } > $@
endef

$(call handoff_spef_of,$(LANE)): $(LANE)/handoff/%.spef: $(LANE)/6_final.odb
	$(handoff_spef)

$(call handoff_spef_of,$(TOP)): $(TOP)/handoff/%.spef: $(TOP)/6_final.odb
	$(handoff_spef)

# Each SDC is written and checked on its corner's hand-off SPEF, so OpenSTA parses that first line too.
define handoff_sdc
MODE=$(handoff_mode) CORNER=$(handoff_corner) SPEF=$(@D)/$(handoff_corner).spef INPUT=$< OUTPUT=$@ \
	$(OPENROAD) -log $(@:.sdc=.log) flow/handoff_sdc.tcl
CORNER=$(handoff_corner) SPEF=$(@D)/$(handoff_corner).spef CHECK_SDC=$@ RECORD=$(@:.sdc=.slack) INPUT=$< \
	$(OPENROAD) -log $(@:.sdc=_check.log) checks/handoff_sdc.tcl
endef
handoff_sdc_deps = $(call sum,flow/handoff_sdc.tcl checks/handoff_sdc.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc)

$(call handoff_sdc_of,$(LANE)): $(LANE)/handoff/%.sdc: $(LANE)/6_final.odb $(call handoff_spef_of,$(LANE)) \
		$(call handoff_sdc_deps,cdr_lane) $(LANE_DEPS)
	$(handoff_sdc)

$(call handoff_sdc_of,$(TOP)): $(TOP)/handoff/%.sdc: $(TOP)/6_final.odb $(call handoff_spef_of,$(TOP)) \
		$(call handoff_sdc_deps,edasich_cdr) $(TOP_DEPS) $(TOP)/lane_timing.copy
	$(handoff_sdc)

# The check must fail on an SDC that drops the reference pins without adding their arrival:
# here the lane's functional mode at the slow corner.
.PHONY: handoff_sdc_fails
handoff_sdc_fails: $(LANE)/handoff/func_slow.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(LANE)/handoff/func_slow_applied.sdc > $(LANE)/handoff/wrong_func_slow.sdc
	! DESIGN=cdr_lane BUILD_DIR=$(LANE) MACROS= BLOCKS= CORNER=slow SPEF=$(LANE)/handoff/slow.spef \
		CHECK_SDC=$(LANE)/handoff/wrong_func_slow.sdc RECORD=$(LANE)/handoff/func_slow.slack INPUT=$(LANE)/6_final.odb \
		$(OPENROAD) checks/handoff_sdc.tcl > $(LANE)/handoff/wrong_func_slow.log
	grep -E '^FAIL +(setup|hold) +(group|port)' $(LANE)/handoff/wrong_func_slow.log

# The release's files for the chip, its SDC and SPEF named for their mode and corner, made in a
# make of their own, HANDOFF_JOBS at a time. The folder is cleared first, so that no SDC of an
# earlier hand-off, which sourced the sign-off helper, stays beside the new ones.
HANDOFF_JOBS ?= 4
RELEASE := 2.1
handoff_top_files = $(1)/6_final.gds $(1)/edasich_cdr.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/edasich_cdr_$(corner).lib) $(call handoff_sdc_of,$(1)) $(call handoff_spef_of,$(1))

.PHONY: handoff_files
handoff_files: $(LANE)/6_final.gds views $(call handoff_sdc_of,$(LANE)) $(call handoff_spef_of,$(LANE)) \
		$(call handoff_top_files,$(TOP)) $(LANE)/spares.csv $(TOP)/spares.csv

# Each level's spare cells, with type, place and tie nets
build/%/spares.csv: build/%/6_final.odb $(call sum,flow/spare_list.tcl)
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/spare_list.tcl

handoff:
	$(MAKE) -j $(HANDOFF_JOBS) handoff_files
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/release_$(RELEASE)/cdr_lane
	cp $(LANE)/6_final.gds $(HANDOFF)/release_$(RELEASE)/cdr_lane/cdr_lane.gds
	cp $(LANE)/6_final.v $(HANDOFF)/release_$(RELEASE)/cdr_lane/cdr_lane.v
	cp $(LANE)/cdr_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/cdr_lane_$(corner).lib) $(HANDOFF)/release_$(RELEASE)/cdr_lane/
	$(call handoff_copy,$(LANE),$(HANDOFF)/release_$(RELEASE)/cdr_lane,cdr_lane)
	$(call handoff_top_copy,$(TOP),$(HANDOFF)/release_$(RELEASE)/edasich_cdr)
	cp $(LANE)/spares.csv $(HANDOFF)/release_$(RELEASE)/cdr_lane/cdr_lane_spares.csv
	cp $(TOP)/spares.csv $(HANDOFF)/release_$(RELEASE)/edasich_cdr/edasich_cdr_spares.csv
	cd $(HANDOFF) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS

# A level's SPEF and SDC of every corner and mode, renamed for the chip
define handoff_copy
for corner in $(HANDOFF_CORNERS); do \
	cp $(1)/handoff/$$corner.spef $(2)/$(3)_$$corner.spef; \
	for mode in $(HANDOFF_MODES); do cp $(1)/handoff/$${mode}_$$corner.sdc $(2)/$(3)_$${mode}_$$corner.sdc; done; \
done
endef

# A release's top, with the partitions merged into its GDS and kept as instances in its netlist
define handoff_top_copy
mkdir -p $(2)
cp $(1)/6_final.gds $(2)/edasich_cdr.gds
cp $(1)/6_final.v $(2)/edasich_cdr.v
cp $(1)/edasich_cdr.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/edasich_cdr_$(corner).lib) $(2)/
$(call handoff_copy,$(1),$(2),edasich_cdr)

endef

# Layout pictures in doc/images, drawn by KLayout from the final GDS of each level, with the
# spare islands outlined
.PHONY: pictures
pictures: $(LANE)/6_final.gds $(TOP)/6_final.gds $(LANE)/spares.csv $(TOP)/spares.csv
	klayout -zz -r flow/gds_picture.py -rd gds=$(LANE)/6_final.gds -rd spares=$(LANE)/spares.csv -rd margin=1.5 \
		-rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/images/cdr_lane_routed.png -rd height=400
	klayout -zz -r flow/gds_picture.py -rd gds=$(TOP)/6_final.gds -rd spares=$(TOP)/spares.csv -rd margin=3 \
		-rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/images/edasich_cdr_routed.png -rd height=900

# Own checks and reports
include $(wildcard mk/*.mk)
