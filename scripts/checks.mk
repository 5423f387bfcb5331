# SCAN SHIFT
# The placement log beside the database reports the stitched chains. Use
# ODB=build/flow/gplace.odb before routing.
ODB ?= build/flow/final.odb
SCAN_LOG ?= $(dir $(ODB))gplace.log
SCAN_BUILD := build/scan
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*.tcl))
scan_work = $(SCAN_BUILD)/$(subst /,_,$(patsubst build/%,%,$(basename $(1))))

.PHONY: scan-shift scan-cases xcheck xcheck-cases

scan-shift:
	python3 scripts/scan_shift.py --odb $(ODB) --log $(SCAN_LOG) --work $(call scan_work,$(ODB))

# Each case edits a copy of the database, and the check must fail on it
# with the expected message.
scan-cases:
	@test -n "$(SCAN_CASES)" || { echo "FAIL no cases in tests/cases/scan"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  work=$(SCAN_BUILD)/cases/$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case: no expect line"; exit 1; }; \
	  mkdir -p $$work; \
	  if ! SCAN_ODB=$(ODB) SCAN_CASE=$$case SCAN_COPY=$$work/case.odb \
	      openroad -exit -no_init scripts/scan_case.tcl > $$work/case.log 2>&1; then \
	    echo "FAIL $$case: the case could not be applied"; tail -5 $$work/case.log; exit 1; \
	  fi; \
	  if python3 scripts/scan_shift.py --odb $$work/case.odb --log $(SCAN_LOG) --work $$work > $$work/scan_shift.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; exit 1; \
	  elif ! grep -qF -- "$$expect" $$work/scan_shift.log; then \
	    echo "FAIL $$case: no '$$expect' in the report"; tail -5 $$work/scan_shift.log; exit 1; \
	  else \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expect" $$work/scan_shift.log)"; \
	  fi; \
	done

# X CHECK AFTER RESET
XCHECK_BUILD := build/xcheck
XCHECK_CASES := $(sort $(wildcard tests/cases/xcheck/*.patch))

xcheck:
	scripts/xcheck.sh . $(XCHECK_BUILD)/rtl

# Each case patches a copy of the RTL, and the check must fail on it with
# the expected message.
xcheck-cases:
	@test -n "$(XCHECK_CASES)" || { echo "FAIL no cases in tests/cases/xcheck"; exit 1; }
	@for case in $(XCHECK_CASES); do \
	  work=$(XCHECK_BUILD)/cases/$$(basename $$case .patch); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case: no expect line"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work/source; \
	  cp -r design.json rtl $$work/source; \
	  if ! patch -s -p1 -d $$work/source < $$case > $$work/patch.log 2>&1; then \
	    echo "FAIL $$case: the patch does not apply"; cat $$work/patch.log; exit 1; \
	  fi; \
	  if scripts/xcheck.sh $$work/source $$work > $$work/xcheck_report.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; exit 1; \
	  elif ! grep -qF -- "$$expect" $$work/xcheck_report.log; then \
	    echo "FAIL $$case: no '$$expect' in the report"; tail -5 $$work/xcheck_report.log; exit 1; \
	  else \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expect" $$work/xcheck_report.log)"; \
	  fi; \
	done

# REGISTER PORT RESET RACE
CDC_BUILD := build/cdc

.PHONY: cdc-reset-test cdc-reset-cases

cdc-reset-test:
	scripts/cdc_reset.sh rtl/moab_reg_cdc.sv $(CDC_BUILD)/rtl

# Each case edits a copy of the register crossing with sed, and the test must
# fail on it with the expected message.
# $(call cdc_case,NAME,SED SCRIPT,TEXT IN THE COPY,EXPECTED MESSAGE)
define cdc_case
	@rm -rf $(CDC_BUILD)/$(1)
	@mkdir -p $(CDC_BUILD)/$(1)
	@sed $(2) rtl/moab_reg_cdc.sv > $(CDC_BUILD)/$(1)/moab_reg_cdc.sv
	@text=$(3); expect=$(4); work=$(CDC_BUILD)/$(1); \
	grep -qF -- "$$text" $$work/moab_reg_cdc.sv || { echo "FAIL cdc case $(1): the edit was not made"; exit 1; }; \
	if scripts/cdc_reset.sh $$work/moab_reg_cdc.sv $$work/run > $$work/report.log 2>&1; then \
	  echo "FAIL cdc case $(1): the test passed"; exit 1; \
	elif ! grep -qF -- "$$expect" $$work/report.log; then \
	  echo "FAIL cdc case $(1): no '$$expect' in the report"; tail -5 $$work/report.log; exit 1; \
	else \
	  echo "ok   cdc case $(1): $$(grep -m1 -F -- "$$expect" $$work/report.log)"; \
	fi
endef

# The payload load enable as it was before it became a flop of its own
CDC_OLD_ENABLE_SED := 's/^    if (idle) begin$$/    if (!request \&\& !ack_seen \&\& !busy_seen) begin/'
CDC_OLD_ENABLE_TEXT := 'if (!request && !ack_seen && !busy_seen) begin'
CDC_OLD_ENABLE_EXPECT := 'core sees write'

# busy_seen renamed
CDC_RENAMED_SED := 's/\bbusy_seen\b/busy_held/g'
CDC_RENAMED_TEXT := 'busy_held'
CDC_RENAMED_EXPECT := "Can't find definition of 'busy_seen'"

cdc-reset-cases:
	$(call cdc_case,old_enable,$(CDC_OLD_ENABLE_SED),$(CDC_OLD_ENABLE_TEXT),$(CDC_OLD_ENABLE_EXPECT))
	$(call cdc_case,renamed,$(CDC_RENAMED_SED),$(CDC_RENAMED_TEXT),$(CDC_RENAMED_EXPECT))
