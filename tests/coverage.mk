# ----------------------------------------------------------------------------
# coverage.mk    Line and branch coverage of both levels
# ----------------------------------------------------------------------------

COVERAGE_BUILD := build/cov
COVERAGE_JOBS  ?= $(SIGNOFF_JOBS)

.PHONY: coverage coverage-lane coverage-top

# ----------------------------------------------------------------------------
# Sign-off coverage runs
# ----------------------------------------------------------------------------

# Each level writes to its own folder, because sign-off empties the folder
# of a run before it starts.
coverage-lane:
	signoff run signoff/dpd_lane.toml --only coverage --out $(COVERAGE_BUILD)/dpd_lane -j $(COVERAGE_JOBS)

coverage-top:
	signoff run signoff/fulmar_dpd.toml --only coverage --out $(COVERAGE_BUILD)/fulmar_dpd -j $(COVERAGE_JOBS)

coverage: coverage-lane coverage-top
