# ----------------------------------------------------------------------------
# rules.mk
# Model test, bench and continuous-integration targets
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: model-test model-test-bad bench ci ci-signoff ci-early

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
MODEL_TEST := build/model-test/model_tb

$(MODEL_TEST): model/yellowfin_model_pkg.sv tests/model/model_tb.sv
	verilator --binary -j 4 --top-module model_tb -Mdir build/model-test -o model_tb $^

model-test: $(MODEL_TEST)
	$(MODEL_TEST) | tee build/model-test/pass.log
	@grep -q '^MODEL PASS' build/model-test/pass.log

# The corrupted expectation must be caught
model-test-bad: $(MODEL_TEST)
	@if $(MODEL_TEST) +corrupt > build/model-test/corrupt.log; then \
	  echo "model test passed a corrupted vector"; exit 1; \
	fi
	@grep -q '^MODEL FAIL' build/model-test/corrupt.log
	@echo "model test failed the corrupted vector, as expected"

# ----------------------------------------------------------------------------
# Bench and sign-off groups
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/yellowfin_gemv.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/bench

ci-signoff:
	signoff run signoff/yellowfin_gemv.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-top

# Early runs hold each level's constraints to its limits: the partition on its
# placed database, the top on its synthesized netlist
ci-early:
	signoff run signoff/gemv_partition.toml --early build/gemv_partition/placed.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/early-gemv_partition
	$(MAKE) top-synth
	signoff run signoff/yellowfin_gemv.toml --early build/yellowfin_gemv/synth.v \
	  -j $(SIGNOFF_JOBS) --out build/signoff/early-yellowfin_gemv

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model-test model-test-bad ci-signoff ci-flow ci-early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level from the sources to GDS, the partition first because its views
# feed the top, then the command at each level and the project's own checks.
# The top's route, its ECO, the ECO route's restarts and the route clean-up
# are chained by close_route.sh, which names the final database's source.
# Every step runs even when an earlier one fails, so one run shows all misses,
# and each failure leaves a mark that the last step counts.
SIGNOFF_MARKS := build/signoff/failed

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_MARKS) && mkdir -p $(SIGNOFF_MARKS)
	-$(MAKE) LEVEL=gemv_partition handoff || touch $(SIGNOFF_MARKS)/partition-flow
	-signoff run signoff/gemv_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/gemv_partition-full \
	  || touch $(SIGNOFF_MARKS)/partition-signoff
	-flow/yellowfin_gemv/close_route.sh || touch $(SIGNOFF_MARKS)/top-flow
	-signoff run signoff/yellowfin_gemv.toml -j $(SIGNOFF_JOBS) --out build/signoff/yellowfin_gemv-full \
	  || touch $(SIGNOFF_MARKS)/top-signoff
	-$(MAKE) -k checks model-test scan-shift scan-shift-top || touch $(SIGNOFF_MARKS)/checks
	@if [ -n "$$(ls $(SIGNOFF_MARKS))" ]; then echo "signoff: failed: $$(ls $(SIGNOFF_MARKS) | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every level and check passed"
