# Test targets

SIGNOFF_CONFIG := signoff/galley_frc.toml

.PHONY: test bench signoff-early function

# Run the bench, mutants and the sign-off groups that need only sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# Hold the globally placed design's constraints to the limits
signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_gplace.odb --out build/signoff/early

test: function bound-checks macro-fold ci-flow ci-cases four-state signoff-early check-floorplan atpg-ci patsim-ci
