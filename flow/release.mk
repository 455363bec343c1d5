# the whole sign-off from a clean checkout, and the hand-off views of each level

# sign-off of a level in its default folder build/signoff/NAME, where the top's levels check finds the
# slice's run; OPEN (every miss listed as pending) leaves the exit status 0, FAIL stops
.PHONY: signoff signoff-slice signoff-top
signoff-slice: gds-slice eq-slice-final route-report-slice
	signoff run signoff/gsr_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice gds-top views-slice check-power-top
	signoff run signoff/gsr_top.toml -j $(SIGNOFF_JOBS)

# the project's own checks and simulations run after both sign-off runs
signoff: signoff-top
	$(MAKE) own-checks flat-timing scan-sim reset-x-sim bench-four-state

# hand-off views: GDS, abstract, Liberty at each corner, netlist, parasitics and constraints
HANDOFF := build/handoff
VIEW_CORNERS := ss tt ff

.PHONY: handoff handoff-slice handoff-top
handoff-slice: gds-slice views-slice $(FLAT)/6_final/gsr_slice.spef
	rm -rf $(HANDOFF)/gsr_slice && mkdir -p $(HANDOFF)/gsr_slice
	cp $(SLICE)/6_final.gds $(SLICE_VIEWS)/gsr_slice.lef $(HANDOFF)/gsr_slice/
	$(foreach c,$(VIEW_CORNERS),cp $(SLICE_VIEWS)/gsr_slice_$(c).lib $(HANDOFF)/gsr_slice/;)
	cp $(FLAT)/6_final/gsr_slice.v $(FLAT)/6_final/gsr_slice.spef $(HANDOFF)/gsr_slice/
	cp constraints/gsr_slice_func.sdc constraints/gsr_slice_shift.sdc $(HANDOFF)/gsr_slice/
	mv $(HANDOFF)/gsr_slice/6_final.gds $(HANDOFF)/gsr_slice/gsr_slice.gds
	ls -l $(HANDOFF)/gsr_slice

handoff-top: gds-top $(FLAT)/6_final/gsr_top.spef
	rm -rf $(HANDOFF)/gsr_top && mkdir -p $(HANDOFF)/gsr_top
	cp $(TOP_DIR)/6_final.gds $(HANDOFF)/gsr_top/gsr_top.gds
	cp $(FLAT)/6_final/gsr_top.v $(FLAT)/6_final/gsr_top.spef $(HANDOFF)/gsr_top/
	cp constraints/gsr_top_func.sdc constraints/gsr_top_shift.sdc $(HANDOFF)/gsr_top/
	ls -l $(HANDOFF)/gsr_top

handoff: handoff-slice handoff-top
