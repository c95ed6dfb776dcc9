# Continuous integration
# Each step fails the run on its own; signoff exits 0 on PARTIAL and OPEN, 1 on FAIL. CI places the
# top against views of the placed partition (LANE_VIEWS=3_place), so it never routes.
.PHONY: ci ci_steps side_steps test_model function_lane function_top flow_early early_lane early_top

# Steps side by side
# Every step writes a folder of its own. The top's mutants and the flow to placement each take a
# quarter of an hour or more, so they start first, each in a slot of its own. The shorter steps
# share the other slots at a lower priority, so that they take only the cores that the long ones
# leave. CI_STEPS steps run at once, whatever -j the make that calls ci has.
CI_STEPS ?= 6
SIDE_PRIORITY ?= 5
SIGNOFF_JOBS ?= 8
SIDE_JOBS ?= 4

ci:
	$(MAKE) -j $(CI_STEPS) ci_steps

ci_steps: function_top flow_early side_steps

side_steps:
	nice -n $(SIDE_PRIORITY) $(MAKE) function_lane bus_error bus_error_fails four_state four_state_fails synth_repeat \
		marker_realign marker_realign_fails histogram_clear histogram_clear_fails reset_handshake reset_handshake_fails \
		lane_reset_handshake lane_reset_handshake_fails test_model

test_model:
	cd model && python3 -m pytest -q

function_lane:
	signoff run signoff/cdr_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cdr_lane -j $(SIDE_JOBS)

function_top:
	signoff run signoff/edasich_cdr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_edasich_cdr -j $(SIGNOFF_JOBS)

# The flow in a make of its own
# Its stages then follow one another in their slot. From one list of steps, make starts the later
# steps whenever a slot frees, and in the 22.0-minute run of the README the lane's placement waited
# six minutes behind them. For the same reason the checks of the placed levels wait for the top's
# placement, or the lane's would hold up the top's floorplan.
flow_early:
	status=0; $(MAKE) $(TOP)/3_place.odb || status=1; \
	$(MAKE) early_top early_lane check_floorplan check_floorplan_fails || status=1; exit $$status

early_lane: $(LANE)/3_place.odb
	signoff run signoff/cdr_lane.toml --early $< --out build/signoff/ci_cdr_lane_early -j $(SIDE_JOBS)

early_top: $(TOP)/3_place.odb
	signoff run signoff/edasich_cdr.toml --early $< --out build/signoff/ci_edasich_cdr_early -j $(SIDE_JOBS)
