# the whole sign-off from a clean checkout; the hand-off views stand in flow/handoff.mk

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
