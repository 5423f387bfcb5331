# HAND-OFF VIEWS
# The views are written from the final database and its extracted
# parasitics. VIEWS_ODB may point at a copy, and VIEWS_BUILD at a folder of
# one's own.
VIEWS_BUILD ?= build/views
VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_NETLIST ?= $(patsubst %.odb,%.v,$(VIEWS_ODB))
VIEWS_SPEF_DIR ?= $(VIEWS_BUILD)/spef
VIEWS_THREADS ?= 4
VIEWS_COMMITTED := views

# Standard-cell corners. The SRAMs' fast view is characterized at -55 C.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(DESIGN_TOP)_$(corner).lib)
VIEWS_SDC := $(VIEWS_BUILD)/views_func.sdc

export VIEWS_ODB VIEWS_BUILD VIEWS_THREADS VIEWS_SDC

.PHONY: views views-check views-cases views-update views-parasitics

views: views-parasitics $(VIEWS_SDC)
	@test -s $(VIEWS_ODB) && test -s $(VIEWS_NETLIST) || { echo "views: no $(VIEWS_ODB) or $(VIEWS_NETLIST)"; exit 1; }
	VIEWS_VIEW=lef $(OPENROAD) scripts/write_views.tcl > $(VIEWS_BUILD)/lef.log 2>&1 || { tail -5 $(VIEWS_BUILD)/lef.log; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: Liberty at $$corner"; \
	  VIEWS_VIEW=$$corner VIEWS_STDCELL_LIB=sg13g2_stdcell_$$corner VIEWS_SRAM_CORNER=$$(echo $$corner | sed 's/m40C$$/m55C/') \
	  VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) scripts/write_views.tcl > $(VIEWS_BUILD)/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_BUILD)/liberty_$$corner.log; exit 1; }; \
	done
	cp $(VIEWS_NETLIST) $(VIEWS_BUILD)/$(DESIGN_TOP).v
	cp $(MODE_SDC) $(VIEWS_BUILD)/
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_BUILD)/$(DESIGN_TOP)_$$corner.spef; done
	@ls $(VIEWS_BUILD)/$(DESIGN_TOP).lef $(VIEWS_LIBS)

# The parasitics are extracted from this very database as the flow's timing
# reads them (flow/timing.tcl), which matched sign-off's to the picosecond.
$(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef: $(VIEWS_ODB) flow/timing.tcl scripts/extract_views.tcl
	@mkdir -p $(@D)
	$(OPENROAD) scripts/extract_views.tcl > $(VIEWS_BUILD)/extract.log 2>&1 || { tail -5 $(VIEWS_BUILD)/extract.log; exit 1; }

views-parasitics: $(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef
	@for corner in $(VIEWS_CORNERS); do test -s $(VIEWS_SPEF_DIR)/$$corner.spef || { echo "views: no $(VIEWS_SPEF_DIR)/$$corner.spef"; exit 1; }; done

# The timing model ignores port budgets and loads, but it would count a
# driving cell into every arc, so all four are left out of its SDC.
$(VIEWS_SDC): constraints/func.sdc FORCE
	@mkdir -p $(@D)
	grep -v -E '^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s' $< > $@
	@! grep -q -E 'set_driving_cell|\\$$' $@ || { echo "views: $@ still drives its ports or continues a line"; exit 1; }

# The committed LEF and Liberty are the ones just built.
views-update:
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_BUILD)/$(DESIGN_TOP).lef $(VIEWS_LIBS) $(VIEWS_COMMITTED)/

# CHECKS
# Every check runs, and the target fails if any of them did. A run counts as
# passed only on its own last line.
VIEWS_CHECK := $(VIEWS_BUILD)/check
VIEWS_LEF ?= $(VIEWS_BUILD)/$(DESIGN_TOP).lef
VIEWS_LIB_DIR ?= $(VIEWS_BUILD)
VIEWS_GDS ?= $(patsubst %.odb,%.gds,$(VIEWS_ODB))
# The seam check needs Python with the klayout module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
seam_check = $(KLAYOUT_PYTHON) scripts/check_seam.py --gds $(VIEWS_GDS) --lef $(VIEWS_LEF) $(1)
# Arguments: work folder and further arguments.
SEAM_DRC_MP ?= 3
seam_drc = $(KLAYOUT_PYTHON) scripts/seam_drc.py --gds $(VIEWS_GDS) --lef $(VIEWS_LEF) --work $(1) --mp $(SEAM_DRC_MP) $(2)

# Arguments: corner, Liberty, work folder and, for the abutment, a case.
liberty_check = CHECK_CORNER=$(1) CHECK_LIBERTY=$(2) CHECK_WORK=$(3) CHECK_SDC=$(VIEWS_SDC) \
  CHECK_THREADS=$(VIEWS_THREADS) CHECK_STDCELL_LIB=sg13g2_stdcell_$(1) \
  CHECK_SRAM_CORNER=$$(echo $(1) | sed 's/m40C$$/m55C/') \
  CHECK_ODB=$(VIEWS_ODB) CHECK_SPEF=$(VIEWS_SPEF_DIR)/$(1).spef $(OPENROAD) scripts/check_liberty.tcl
abutment_check = ABUTMENT_CORNER=$(1) ABUTMENT_LIBERTY=$(2) ABUTMENT_WORK=$(3) ABUTMENT_CASE=$(4) \
  sta -no_init -exit scripts/abutment.tcl

views-check: views-parasitics $(VIEWS_SDC)
	@mkdir -p $(VIEWS_CHECK); failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_CHECK)/liberty_$$corner.log; \
	  $(call liberty_check,$$corner,$(VIEWS_LIB_DIR)/$(DESIGN_TOP)_$$corner.lib,$(VIEWS_CHECK)) > $$log 2>&1; \
	  status=$$?; grep "^FAIL\|^check_liberty:" $$log; \
	  test $$status -eq 0 && tail -1 $$log | grep -q "^check_liberty: passed" || failed=1; \
	done; \
	log=$(VIEWS_CHECK)/pins.log; \
	python3 scripts/check_pins.py --lef $(VIEWS_LEF) --rtl rtl/$(DESIGN_TOP).sv > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -eq 0 && tail -1 $$log | grep -q "^check_pins: passed" || failed=1; \
	for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_CHECK)/abutment_$$corner.log; \
	  $(call abutment_check,$$corner,$(VIEWS_LIB_DIR)/$(DESIGN_TOP)_$$corner.lib,$(VIEWS_CHECK),) > $$log 2>&1; \
	  status=$$?; grep "^FAIL\|^abutment:" $$log; \
	  test $$status -eq 0 && tail -1 $$log | grep -q "^abutment: passed" || failed=1; \
	done; \
	log=$(VIEWS_CHECK)/seam.log; \
	$(call seam_check,) > $$log 2>&1; \
	status=$$?; grep "^FAIL\|^check_seam:" $$log; \
	test $$status -eq 0 && tail -1 $$log | grep -q "^check_seam: passed" || failed=1; \
	log=$(VIEWS_CHECK)/seam_drc.log; \
	$(call seam_drc,$(VIEWS_CHECK)/seam_drc,) > $$log 2>&1; \
	status=$$?; grep "^FAIL\|^seam_drc:" $$log | head -25; \
	test $$status -eq 0 && tail -1 $$log | grep -q "^seam_drc: passed" || failed=1; \
	exit $$failed

# BAD INPUTS
# Each case makes a bad view from the built one at run time, or changes the
# abutment, and its check must fail with the expected message.
VIEWS_CASES := $(sort $(wildcard tests/cases/views/*))
VIEWS_CASE_WORK := $(VIEWS_BUILD)/cases

views-cases: views-parasitics $(VIEWS_SDC)
	@test -n "$(VIEWS_CASES)" || { echo "FAIL no cases in tests/cases/views"; exit 1; }
	@for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case); work=$(VIEWS_CASE_WORK)/$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case: no expect line"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work; \
	  case $$name in \
	    lef_*) python3 $$case $(VIEWS_LEF) $$work/bad.lef > $$work/make.log 2>&1 \
	      && run="python3 scripts/check_pins.py --lef $$work/bad.lef --rtl rtl/$(DESIGN_TOP).sv";; \
	    liberty_*) corner=$$(sed -n 's/^# corner: //p' $$case); \
	      python3 $$case $(VIEWS_LIB_DIR)/$(DESIGN_TOP)_$$corner.lib $$work/bad.lib > $$work/make.log 2>&1 \
	      && run="$(call liberty_check,$$corner,$$work/bad.lib,$$work)";; \
	    abutment_*) corner=$$(sed -n 's/^# corner: //p' $$case); \
	      run="$(call abutment_check,$$corner,$(VIEWS_LIB_DIR)/$(DESIGN_TOP)_$$corner.lib,$$work,$$case)";; \
	    seam_*) run="$(call seam_check,$$(sed -n 's/^# args: //p' $$case))";; \
	    seamdrc_*) run="$(call seam_drc,$$work,$$(sed -n 's/^# args: //p' $$case))";; \
	    *) echo "FAIL $$case: no check for this kind of case"; exit 1;; \
	  esac; \
	  test -n "$$run" || { echo "FAIL $$case: the bad view could not be made"; cat $$work/make.log; exit 1; }; \
	  if sh -c "$$run" > $$work/check.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; exit 1; \
	  elif ! grep -qF -- "$$expect" $$work/check.log; then \
	    echo "FAIL $$case: no '$$expect' in the report"; tail -5 $$work/check.log; exit 1; \
	  else \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expect" $$work/check.log)"; \
	  fi; \
	done
