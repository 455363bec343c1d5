# the whole sign-off from a clean checkout; the hand-off views stand in flow/handoff.mk

# sign-off of a level in its default folder build/signoff/NAME, where the top's levels check finds the
# slice's run; OPEN (every miss listed as pending) leaves the exit status 0, FAIL stops
.PHONY: signoff signoff-slice signoff-top
signoff-slice: gds-slice eq-slice-final route-report-slice
	signoff run signoff/gsr_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice gds-top views-slice check-power-top
	signoff run signoff/gsr_top.toml -j $(SIGNOFF_JOBS)

# the release run: both sign-off runs, then the project's own checks and simulations, all of them even where
# one fails, so that the run records every verdict; the exit status is 1 if any failed. Both runs write their
# figures to runs/signoff.csv, which the release's record then commits. A failed flat timing is followed by what
# its check found missing, and its old check is removed first so that a session that stops is not taken for a pass.
# The sign-off command stands on a line of its own, without $(MAKE), because make -n runs every line that holds
# $(MAKE)
SIGNOFF_FAILED := build/signoff/failed.txt
signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) gds-slice eq-slice-final route-report-slice
	signoff run signoff/gsr_slice.toml -j $(SIGNOFF_JOBS) --record || echo "gsr_slice sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) gds-top views-slice check-power-top
	signoff run signoff/gsr_top.toml -j $(SIGNOFF_JOBS) --record || echo "gsr_top sign-off" >> $(SIGNOFF_FAILED)
	rm -f $(FLAT_CHECK)
	for target in own-checks flat-timing scan-sim reset-x-sim bench-four-state; do \
	  $(MAKE) -k $$target || { echo "$$target" >> $(SIGNOFF_FAILED); [ $$target != flat-timing ] || \
	    { grep -h "^MISS\|^FAULT" $(FLAT_CHECK) 2>/dev/null || echo "flat timing stopped before its check"; } | \
	    sed 's/^/  /' >> $(SIGNOFF_FAILED); }; \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "every sign-off run, own check and simulation passed"
