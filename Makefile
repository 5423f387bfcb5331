SHELL := /bin/bash
CONFIG := signoff/moab_mud.toml
JOBS ?= 8

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk

.PHONY: ci bench mutants proofs ci-function ci-flow ci-early signoff placement-image

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(JOBS)

ci-function:
	python3 model/test_model.py
	$(MAKE) --no-print-directory proofs
	$(MAKE) --no-print-directory cdc-reset-test
	$(MAKE) --no-print-directory cdc-reset-cases
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-cases
	$(MAKE) --no-print-directory vectors
	git diff --exit-code --stat -- tests/cases
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(JOBS)

# MUTANT PROOFS
# The control unit's last_number mutant (107 in the latest draw of runs/mutants.rst,
# 103 in earlier ones) is shown equivalent on the control unit by
# a PDR proof (tests/cases/mutants/last_number.sby), which must pass. The same
# proof with the mutant's number off by one on an enable must fail, so that
# a proof that holds for any number is seen.
# The combiner's any_high without its resynchronization term is shown
# equivalent the same way (tests/cases/mutants/resync_high.sby). Its failing
# case lets the mutant's high allocation win over the resynchronization, so
# that a member_next strobe meeting a resynchronization is seen to reach it.
PROOF_DIR := build/proofs

proofs:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/broken
	cd tests/cases/mutants && sby -f last_number.sby -d $(CURDIR)/$(PROOF_DIR)/last_number > /dev/null || true
	grep -q 'DONE (PASS' $(PROOF_DIR)/last_number/logfile.txt \
	  || { echo "FAIL proof last_number: no PASS"; tail -5 $(PROOF_DIR)/last_number/logfile.txt; exit 1; }
	sed 's/kept <= user_last\[5\];/kept <= user_last[5] + 5'"'"'d1;/' tests/cases/mutants/last_number.sv > $(PROOF_DIR)/broken/last_number.sv
	grep -q "user_last\[5\] + 5'd1" $(PROOF_DIR)/broken/last_number.sv || { echo "FAIL proof case: edit not made"; exit 1; }
	sed -e 's|^\.\./\.\./\.\./rtl/|$(CURDIR)/rtl/|' -e 's|^last_number\.sv$$|$(CURDIR)/$(PROOF_DIR)/broken/last_number.sv|' \
	  tests/cases/mutants/last_number.sby > $(PROOF_DIR)/broken/last_number.sby
	grep -q '^$(CURDIR)/$(PROOF_DIR)/broken/last_number.sv$$' $(PROOF_DIR)/broken/last_number.sby || { echo "FAIL proof case: file list not edited"; exit 1; }
	sby -f $(PROOF_DIR)/broken/last_number.sby -d $(PROOF_DIR)/broken/run > /dev/null || true
	grep -q 'DONE (FAIL' $(PROOF_DIR)/broken/run/logfile.txt \
	  || { echo "FAIL proof case: the broken proof did not fail"; tail -5 $(PROOF_DIR)/broken/run/logfile.txt; exit 1; }
	cd tests/cases/mutants && sby -f resync_high.sby -d $(CURDIR)/$(PROOF_DIR)/resync_high > /dev/null || true
	grep -q 'DONE (PASS' $(PROOF_DIR)/resync_high/logfile.txt \
	  || { echo "FAIL proof resync_high: no PASS"; tail -5 $(PROOF_DIR)/resync_high/logfile.txt; exit 1; }
	sed 's/^        if (resync) begin$$/        if (resync \&\& !allocate_high_kept[a]) begin/' tests/cases/mutants/resync_high.sv > $(PROOF_DIR)/broken/resync_high.sv
	grep -q '^        if (resync && !allocate_high_kept\[a\]) begin$$' $(PROOF_DIR)/broken/resync_high.sv || { echo "FAIL proof case: resync_high edit not made"; exit 1; }
	sed -e 's|^\.\./\.\./\.\./rtl/|$(CURDIR)/rtl/|' -e 's|^resync_high\.sv$$|$(CURDIR)/$(PROOF_DIR)/broken/resync_high.sv|' \
	  tests/cases/mutants/resync_high.sby > $(PROOF_DIR)/broken/resync_high.sby
	grep -q '^$(CURDIR)/$(PROOF_DIR)/broken/resync_high.sv$$' $(PROOF_DIR)/broken/resync_high.sby || { echo "FAIL proof case: resync_high file list not edited"; exit 1; }
	sby -f $(PROOF_DIR)/broken/resync_high.sby -d $(PROOF_DIR)/broken/resync_high > /dev/null || true
	grep -q 'DONE (FAIL' $(PROOF_DIR)/broken/resync_high/logfile.txt \
	  || { echo "FAIL proof case: the broken resync_high proof did not fail"; tail -5 $(PROOF_DIR)/broken/resync_high/logfile.txt; exit 1; }
	@echo "proofs: last_number and resync_high pass, their broken cases fail"

# FLOW THROUGH GLOBAL PLACEMENT
ci-flow:
	$(MAKE) --no-print-directory flow-gplace
	$(MAKE) --no-print-directory -j 6 --output-sync flow-check floorplan-check band-check wire-type-check check-cases ci-early

ci-early:
	signoff run $(CONFIG) --early $(FLOW_BUILD)/gplace.odb --out build/signoff/early -j 2

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

# SIGN-OFF
# The layout is rebuilt from the checkout, then the sign-off command and the
# project's own checks run; every one of them runs even if an earlier fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(FLOW_BUILD)/final.odb
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-cases || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-shift ODB=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory band-check BAND_STAGE=final || status=1; \
	exit $$status

# PICTURES
# The placement picture colours each unit, with the macros in dark grey.
PLACEMENT_ODB ?= $(FLOW_BUILD)/place.odb

placement-image: $(PLACEMENT_ODB)
	PLACEMENT_ODB=$(PLACEMENT_ODB) PLACEMENT_PNG=$(CURDIR)/runs/placement.png PLACEMENT_SCALE=0.2 \
	  openroad -python -exit -no_init scripts/placement_image.py
