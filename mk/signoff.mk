# Whole sign-off: both levels to GDS, the signoff command on each, then the
# project's own scripts. It takes hours and runs outside CI.
# Each step runs in a make of its own and leaves pass or fail in the status
# folder, so that a failed step stops none of the others. Steps that need
# only finished files run side by side (SIGNOFF_JOBS), and the last line
# counts them.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status
SIGNOFF_JOBS ?= 3
SIGNOFF_STEPS := backend backend-top eco-channel eco-top signoff-channel signoff-top flat-timing check-timing-bars check-layout \
                 check-ir check-antenna check-upf clock-report sim-four-state sim-scan sim-standby power-standby \
                 gate-report spare-report spare-power handoff

.PHONY: signoff signoff-steps signoff-channel signoff-top $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@passed=0; failed=0; \
	 for step in $(SIGNOFF_STEPS); do \
	     if [ "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	     else failed=$$((failed + 1)); echo "signoff: $$step FAILED, see $(SIGNOFF_STATUS)/$$step.log"; fi; \
	 done; \
	 echo "signoff: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# One step: $(1) step, $(2) steps that must have ended first, $(3) target
# if not the step's own name. From the ECO stages on, the steps build and
# judge the ECO'd design of release 1.3 (mk/eco.mk).
define signoff_step
signoff-step-$(1): $(addprefix signoff-step-,$(2))
	@echo "signoff: $(1) started"
	@if $$(MAKE) --no-print-directory -j 1 $(if $(3),$(3),$(1)) > $(SIGNOFF_STATUS)/$(1).log 2>&1; \
	 then echo pass > $(SIGNOFF_STATUS)/$(1); else echo fail > $(SIGNOFF_STATUS)/$(1); fi
	@echo "signoff: $(1) $$$$(cat $(SIGNOFF_STATUS)/$(1))"
endef

$(eval $(call signoff_step,backend,))
$(eval $(call signoff_step,backend-top,backend))
$(eval $(call signoff_step,eco-channel,backend))
$(eval $(call signoff_step,eco-top,backend-top eco-channel))
$(eval $(call signoff_step,signoff-channel,eco-channel,signoff-channel-eco))
$(eval $(call signoff_step,signoff-top,eco-top signoff-channel,signoff-top-eco))
$(eval $(call signoff_step,flat-timing,signoff-top,eco-check-flat-timing))
$(eval $(call signoff_step,check-timing-bars,flat-timing,eco-check-check-timing-bars))
$(eval $(call signoff_step,check-layout,eco-top,eco-check-check-layout))
$(eval $(call signoff_step,check-ir,signoff-top,eco-check-check-ir))
$(eval $(call signoff_step,check-antenna,eco-top,eco-check-check-antenna))
$(eval $(call signoff_step,check-upf,eco-top,eco-check-check-upf))
$(eval $(call signoff_step,clock-report,signoff-top,eco-check-clock-report))
$(eval $(call signoff_step,sim-four-state,,eco-sim-four-state))
$(eval $(call signoff_step,sim-scan,eco-top,eco-sim-scan))
$(eval $(call signoff_step,sim-standby,eco-top,eco-sim-standby))
$(eval $(call signoff_step,power-standby,signoff-top sim-standby,eco-check-power-standby))
$(eval $(call signoff_step,gate-report,signoff-top,eco-check-gate-report))
$(eval $(call signoff_step,spare-report,eco-top,spare-report))
$(eval $(call signoff_step,spare-power,signoff-top,spare-power))
$(eval $(call signoff_step,handoff,check-ir clock-report sim-standby,eco-check-handoff))

# The top's levels check reads the channel's run at its default place.
# RECORD=--record renews runs/signoff.csv from the run.
RECORD ?=

signoff-channel:
	signoff run signoff/tullow_channel.toml --out $(SIGNOFF_OUT)/tullow_channel $(RECORD)

signoff-top:
	signoff run signoff/tullow_exc.toml --out $(SIGNOFF_OUT)/tullow_exc $(RECORD)

# Release 1.3's configurations, into the folders that the top's levels
# check reads
signoff-channel-eco:
	signoff run signoff/tullow_channel_eco.toml --out $(SIGNOFF_OUT)/tullow_channel_eco $(RECORD)

# The top's bench and rtl checks read the patched copies, and equiv the
# synthesis of the patched RTL
signoff-top-eco: eco-rtl eco-bench eco-synth
	signoff run signoff/tullow_exc_eco.toml --out $(SIGNOFF_OUT)/tullow_exc_eco $(RECORD)
