# Whole sign-off: both levels to GDS, the signoff command on each, then the
# project's own scripts. It takes hours and runs outside CI. Each step runs
# even when an earlier one failed, and the last line counts them.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := signoff-layouts signoff-channel signoff-top flat-timing check-layout check-ir \
                 sim-four-state sim-scan sim-standby

.PHONY: signoff signoff-layouts signoff-channel signoff-top

signoff:
	@passed=0; failed=0; \
	 for step in $(SIGNOFF_STEPS); do \
	     echo "signoff: $$step"; \
	     if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	     else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	 done; \
	 echo "signoff: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

signoff-layouts: backend backend-top

# The top's levels check reads the channel's run at its default place.
# RECORD=--record renews runs/signoff.csv from the run.
RECORD ?=

signoff-channel:
	signoff run signoff/tullow_channel.toml --out $(SIGNOFF_OUT)/tullow_channel $(RECORD)

signoff-top:
	signoff run signoff/tullow_exc.toml --out $(SIGNOFF_OUT)/tullow_exc $(RECORD)
