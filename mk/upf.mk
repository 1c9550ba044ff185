# Power intent against the top's netlist and layout
# The check reads names only. No tool of the flow reads the UPF.

UPF := upf/tullow_exc.upf
UPF_NETLIST ?= $(TOP)/8_final.v
UPF_LAYOUT ?= $(TOP)/8_final.def
UPF_CHANNEL_LEF ?= $(CHANNEL)/tullow_channel.lef
UPF_KIT_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
UPF_CLAMPS := ^g_clamp\[[0-9]+\]\.u_(inputs|outputs)/g_bit\[[0-9]+\]\.u_cell$$
UPF_CASE := tests/cases/upf_bad

# $(1) UPF, $(2) netlist, $(3) DEF, $(4) channel LEF
check_upf = $(PYTHON) flow/check_upf.py --upf $(1) --netlist $(2) --def $(3) --lef $(UPF_KIT_LEF) --lef $(4) --clamps '$(UPF_CLAMPS)'

.PHONY: check-upf check-upf-selftest

check-upf:
	@mkdir -p $(CHECKS_DIR)/upf
	@if $(call check_upf,$(UPF),$(UPF_NETLIST),$(UPF_LAYOUT),$(UPF_CHANNEL_LEF)) > $(CHECKS_DIR)/upf/check_upf.log 2>&1 \
	     && grep -q "^CHECK UPF PASS" $(CHECKS_DIR)/upf/check_upf.log; then \
	     tail -n 3 $(CHECKS_DIR)/upf/check_upf.log; echo "check-upf: every name in $(UPF) is in $(UPF_NETLIST)"; \
	 else \
	     grep "^FAIL" $(CHECKS_DIR)/upf/check_upf.log | head -n 40; tail -n 2 $(CHECKS_DIR)/upf/check_upf.log; \
	     echo "check-upf: FAILED (see $(CHECKS_DIR)/upf/check_upf.log)"; exit 1; \
	 fi

# The stand-in intent must pass on the flat and the hierarchical stand-in
# netlist, and the bad one must fail on both with every finding of
# expected.txt. A UPF with a command that the check does not read, and a
# missing netlist, must fail too.
check-upf-selftest:
	@mkdir -p $(SELFTEST_DIR)/upf
	@for netlist in flat hier; do \
	     log=$(SELFTEST_DIR)/upf/good_$$netlist.log; \
	     $(call check_upf,$(UPF_CASE)/good.upf,$(UPF_CASE)/tullow_exc_$$netlist.v,$(UPF_CASE)/tullow_exc.def,$(UPF_CASE)/tullow_channel.lef) > $$log 2>&1 \
	         && grep -q "^CHECK UPF PASS" $$log \
	         || { cat $$log; echo "check-upf-selftest: the stand-in intent failed on the $$netlist netlist"; exit 1; }; \
	     log=$(SELFTEST_DIR)/upf/bad_$$netlist.log; \
	     if $(call check_upf,$(UPF_CASE)/tullow_exc.upf,$(UPF_CASE)/tullow_exc_$$netlist.v,$(UPF_CASE)/tullow_exc.def,$(UPF_CASE)/tullow_channel.lef) > $$log 2>&1; then \
	         echo "check-upf-selftest: the bad intent passed on the $$netlist netlist"; exit 1; \
	     fi; \
	     for finding in $$(cat $(UPF_CASE)/expected.txt); do \
	         grep -q "^FAIL $$finding:" $$log || { cat $$log; echo "check-upf-selftest: no FAIL $$finding on the $$netlist netlist"; exit 1; }; \
	     done; \
	 done
	@if $(call check_upf,$(UPF_CASE)/unread.upf,$(UPF_CASE)/tullow_exc_flat.v,$(UPF_CASE)/tullow_exc.def,$(UPF_CASE)/tullow_channel.lef) \
	     > $(SELFTEST_DIR)/upf/unread.log 2>&1 || ! grep -q "^FAIL upf_read:" $(SELFTEST_DIR)/upf/unread.log; then \
	     cat $(SELFTEST_DIR)/upf/unread.log; echo "check-upf-selftest: an unread command did not fail"; exit 1; \
	 fi
	@if $(call check_upf,$(UPF_CASE)/good.upf,$(UPF_CASE)/missing.v,$(UPF_CASE)/tullow_exc.def,$(UPF_CASE)/tullow_channel.lef) \
	     > $(SELFTEST_DIR)/upf/missing.log 2>&1 || ! grep -q "^FAIL input_read:" $(SELFTEST_DIR)/upf/missing.log; then \
	     cat $(SELFTEST_DIR)/upf/missing.log; echo "check-upf-selftest: a missing netlist did not fail"; exit 1; \
	 fi
	@echo "check-upf-selftest: the stand-in passed on both netlists, and the bad inputs failed as expected"
