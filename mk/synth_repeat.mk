# Synthesis repeats: each level's netlist must come out the same from three runs whose thread
# count, environment and address layout differ: one thread; every core (YOSYS_MAX_THREADS unset);
# one thread with 4 kB more environment and no address randomization (setarch -R). Each run writes
# a folder of its own under build/synth_repeat and reads nothing of the flow's build/.
.PHONY: synth_repeat synth_repeat_fails
SYNTH_REPEAT := build/synth_repeat

synth_level_env = DESIGN=$(1) DESIGN_JSON=$(if $(filter edasich_cdr,$(1)),design.json,designs/cdr_lane.json) \
	MACROS="$(if $(filter edasich_cdr,$(1)),fakeregfile_64x64 fakeram7_256x32)" \
	BLACKBOXES=$(if $(filter edasich_cdr,$(1)),cdr_lane) BLOCKS=$(if $(filter edasich_cdr,$(1)),cdr_lane) \
	SDC=constraints/$(1).sdc ABC_PERIOD=888

# $(1) level, $(2) script, $(3) folder
define synth_variants
rm -rf $(3); mkdir -p $(3)/one $(3)/all $(3)/padded
env YOSYS_MAX_THREADS=1 $(call synth_level_env,$(1)) BUILD_DIR=$(3)/one OUTPUT=$(3)/one/1_synth.v \
	yosys -q -l $(3)/one/1_synth.log -c $(2) & \
env -u YOSYS_MAX_THREADS $(call synth_level_env,$(1)) BUILD_DIR=$(3)/all OUTPUT=$(3)/all/1_synth.v \
	yosys -q -l $(3)/all/1_synth.log -c $(2) & \
setarch -R env YOSYS_MAX_THREADS=1 PADDING=$$(printf '%04096d' 0) $(call synth_level_env,$(1)) BUILD_DIR=$(3)/padded \
	OUTPUT=$(3)/padded/1_synth.v yosys -q -l $(3)/padded/1_synth.log -c $(2) & \
wait
cd $(3) && md5sum one/1_synth.v all/1_synth.v padded/1_synth.v | tee md5.txt
endef

synth_repeat:
	$(call synth_variants,cdr_lane,flow/synth.tcl,$(SYNTH_REPEAT)/cdr_lane)
	$(call synth_variants,edasich_cdr,flow/synth.tcl,$(SYNTH_REPEAT)/edasich_cdr)
	for level in cdr_lane edasich_cdr; do \
		test $$(cut -d' ' -f1 $(SYNTH_REPEAT)/$$level/md5.txt | sort -u | wc -l) -eq 1 \
			|| { echo "FAIL  synth_repeat $$level: the three runs gave different netlists"; exit 1; }; \
		test -s $(SYNTH_REPEAT)/$$level/one/1_synth.v || { echo "FAIL  synth_repeat $$level: no netlist"; exit 1; }; \
		echo "PASS  synth_repeat $$level: one netlist from the three runs"; \
	done

# The check must fail on the script without its canonical order: the top's three netlists differ.
synth_repeat_fails:
	mkdir -p $(SYNTH_REPEAT)_fails
	sed '/^setattr -set canonical_private/,/^setattr -unset canonical_private/d' flow/synth.tcl > $(SYNTH_REPEAT)_fails/synth.tcl
	! grep -q canonical_private $(SYNTH_REPEAT)_fails/synth.tcl
	$(call synth_variants,edasich_cdr,$(SYNTH_REPEAT)_fails/synth.tcl,$(SYNTH_REPEAT)_fails/edasich_cdr)
	test $$(cut -d' ' -f1 $(SYNTH_REPEAT)_fails/edasich_cdr/md5.txt | sort -u | wc -l) -gt 1
