# FLOW SETTINGS
DESIGN_JSON ?= design.json
DESIGN_TOP ?= moab_mud
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8

# Thread counts by stage: the counts that built the committed results. The
# global placement at 2 threads and the route and fifth ECO stages at 8
# built the same databases as at these counts (runs/closure_12.rst); the
# other stages were not run at other counts. openroad runs at most as many
# threads as the machine has processors.
PLACE_THREADS ?= 4
CTS_THREADS ?= 4
ROUTE_THREADS ?= 12
SYNTH_PARAMETERS ?=
CLOCK_PERIOD_NS ?= 7.14
CORE_UTILIZATION ?= 0.53
CORE_ASPECT ?= 4
FLOW_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
ROUTING_LAYERS ?= Metal2-Metal5
# Clock nets keep to Metal4 and Metal5, whose wires have a quarter of the
# resistance of Metal2 and Metal3 (runs/closure_2.rst).
CLOCK_ROUTING_LAYERS ?= Metal4-Metal5

# Routing bounds: rip-up rounds of the global router, the overflow above
# which the global route stage stops, and the detailed router's last iteration. The
# overflow bound is set high, so that a congested layout is still routed and
# signed off with its violations listed.
GROUTE_ITERATIONS ?= 20
ROUTE_MAX_OVERFLOW ?= 100000
DROUTE_END_ITER ?= 20

# Rounds of antenna repair in the ECO stage, each followed by detailed
# routing of the nets that got a diode. Route 12 went from 236 nets to 16
# and 2 in two rounds, and signed off with those 2, so there is a third.
ANTENNA_ITERATIONS ?= 3

# Placement repair (resizing, electrical and hold buffers) added about this
# much cell area on top of the scan netlist, and the core is sized for it.
PLACE_GROWTH ?= 1.05

# Transition limit, in ns at every corner, of the electrical repair in the
# placement, clock tree and global route stages, below the kit's 2.5 ns.
REPAIR_MAX_TRANSITION ?= 1.0

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export DESIGN_TOP FLOW_BUILD FLOW_THREADS SYNTH_PARAMETERS CLOCK_PERIOD_NS CORE_UTILIZATION \
  CORE_ASPECT FLOW_SDC SHIFT_SDC ROUTING_LAYERS CLOCK_ROUTING_LAYERS PLACE_GROWTH REPAIR_MAX_TRANSITION PLATFORM_DIR SRAM_DIR SRAM_MACROS \
  GROUTE_ITERATIONS ROUTE_MAX_OVERFLOW DROUTE_END_ITER ANTENNA_ITERATIONS
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init
FLOW_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach macro,$(SRAM_MACROS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_DIR)/lib/$(macro)_$(corner).lib) $(SRAM_DIR)/lef/$(macro).lef)

# CONTENT STAMPS
# A checkout is laid anew each session, so file dates say nothing. Each stage
# keeps a digest of its inputs, which is rewritten, and so dated, only when
# the content changes. The stage's checkpoint depends on the digest alone.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(foreach name,$(2),$(name)=$($(name)))" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-synth flow-floorplan flow-grid flow-gplace flow-place flow-groute flow-cts flow-grt \
  flow-route flow-eco flow-eco2 flow-eco3 flow-eco4 flow-eco5 flow-final layout flow-clean

FORCE:

flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-grid: $(FLOW_BUILD)/grid.odb
flow-gplace: $(FLOW_BUILD)/gplace.odb
flow-place: $(FLOW_BUILD)/place.odb
flow-groute: $(FLOW_BUILD)/groute.odb
flow-cts: $(FLOW_BUILD)/cts.odb
flow-grt: $(FLOW_BUILD)/grt.odb
flow-route: $(FLOW_BUILD)/route.odb
flow-eco: $(FLOW_BUILD)/eco.odb
flow-eco2: $(FLOW_BUILD)/eco2.odb
flow-eco3: $(FLOW_BUILD)/eco3.odb
flow-eco4: $(FLOW_BUILD)/eco4.odb
flow-eco5: $(FLOW_BUILD)/eco5.odb
flow-final: $(FLOW_BUILD)/final.odb

# SYNTHESIS
$(FLOW_BUILD)/synth.digest: FORCE
	$(call digest,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(FLOW_LIBS),RTL_FILES SYNTH_PARAMETERS CLOCK_PERIOD_NS)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.digest
	RTL_FILES="$(RTL_FILES)" yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl > /dev/null
	@grep -A4 "=== design hierarchy ===" -m1 $(FLOW_BUILD)/synth_stat.rpt > /dev/null
	@awk '/Chip area for top module/ {print "synthesis:", $$0}' $(FLOW_BUILD)/synth_stat.rpt

# PHYSICAL STAGES
$(FLOW_BUILD)/floorplan.digest: $(FLOW_BUILD)/synth.v FORCE
	$(call digest,$< flow/floorplan.tcl flow/load.tcl flow/timing.tcl constraints/pins.csv $(FLOW_SDC) $(FLOW_LIBS),CORE_UTILIZATION CORE_ASPECT PLACE_GROWTH FLOW_SDC)

$(FLOW_BUILD)/grid.digest: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call digest,$< flow/grid.tcl flow/load.tcl)

$(FLOW_BUILD)/gplace.digest: $(FLOW_BUILD)/grid.odb FORCE
	$(call digest,$< flow/gplace.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC))

$(FLOW_BUILD)/place.digest: $(FLOW_BUILD)/gplace.odb FORCE
	$(call digest,$< flow/place.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC),REPAIR_MAX_TRANSITION)

$(FLOW_BUILD)/groute.digest: $(FLOW_BUILD)/place.odb FORCE
	$(call digest,$< flow/groute.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS)

$(FLOW_BUILD)/cts.digest: $(FLOW_BUILD)/place.odb FORCE
	$(call digest,$< flow/cts.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC) $(SHIFT_SDC),FLOW_SDC SHIFT_SDC CLOCK_ROUTING_LAYERS REPAIR_MAX_TRANSITION)

$(FLOW_BUILD)/grt.digest: $(FLOW_BUILD)/cts.odb FORCE
	$(call digest,$< flow/grt.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC) $(SHIFT_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS GROUTE_ITERATIONS ROUTE_MAX_OVERFLOW REPAIR_MAX_TRANSITION)

$(FLOW_BUILD)/route.digest: $(FLOW_BUILD)/grt.odb FORCE
	$(call digest,$< flow/route.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS DROUTE_END_ITER)

$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/route.odb FORCE
	$(call digest,$< flow/eco.tcl flow/eco_lib.tcl flow/extract.tcl flow/opens.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC) $(SHIFT_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS GROUTE_ITERATIONS DROUTE_END_ITER ANTENNA_ITERATIONS REPAIR_MAX_TRANSITION)

# The second ECO round starts from the first round's database.
$(FLOW_BUILD)/eco2.digest: $(FLOW_BUILD)/eco.odb FORCE
	$(call digest,$< flow/eco2.tcl flow/eco_lib.tcl flow/extract.tcl flow/opens.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC) $(SHIFT_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS GROUTE_ITERATIONS DROUTE_END_ITER ANTENNA_ITERATIONS REPAIR_MAX_TRANSITION)

# The third round, timing on the finished routing, starts from the second's.
$(FLOW_BUILD)/eco3.digest: $(FLOW_BUILD)/eco2.odb FORCE
	$(call digest,$< flow/eco3.tcl flow/eco_lib.tcl flow/extract.tcl flow/opens.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC) $(SHIFT_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS GROUTE_ITERATIONS DROUTE_END_ITER ANTENNA_ITERATIONS)

$(FLOW_BUILD)/eco4.digest: $(FLOW_BUILD)/eco3.odb FORCE
	$(call digest,$< flow/eco4.tcl flow/eco_lib.tcl flow/extract.tcl flow/opens.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS GROUTE_ITERATIONS DROUTE_END_ITER ANTENNA_ITERATIONS)

$(FLOW_BUILD)/eco5.digest: $(FLOW_BUILD)/eco4.odb FORCE
	$(call digest,$< flow/eco5.tcl flow/eco_lib.tcl flow/electrical.tcl flow/extract.tcl flow/opens.tcl flow/load.tcl flow/timing.tcl $(FLOW_SDC) $(SHIFT_SDC),ROUTING_LAYERS CLOCK_ROUTING_LAYERS GROUTE_ITERATIONS DROUTE_END_ITER ANTENNA_ITERATIONS)

$(FLOW_BUILD)/final.digest: $(FLOW_BUILD)/eco5.odb FORCE
	$(call digest,$< flow/finish.tcl flow/eco_lib.tcl flow/electrical.tcl flow/load.tcl flow/timing.tcl scripts/stream_gds.py scripts/layout_image.py $(FLOW_SDC) $(FLOW_LIBS))

# The last stage also writes the netlist, the GDS and the picture, from a
# script of its own name.
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.digest
	$(OPENROAD) flow/finish.tcl > $(FLOW_BUILD)/final.log 2>&1 || { tail -20 $(FLOW_BUILD)/final.log; exit 1; }
	@test -s $@ && test -s $(FLOW_BUILD)/final.v && test -s $(FLOW_BUILD)/final.gds

# The README's picture is kept in runs/.
layout: $(FLOW_BUILD)/final.odb
	cp $(FLOW_BUILD)/layout.png runs/layout.png

# FINISH CASE
# The finish stage judges setup and hold at both corners in each mode, and
# the pins over their Liberty slew or load limits. Its bad input is the
# route stage's database, before any ECO round has repaired it: route 21's
# misses setup at the slow corner by 0.681 ns and hold at the fast corner by
# 0.026 ns, and has one SRAM address pin over its slew limit
# (runs/closure_11.rst). The stage must fail on it with a setup, a hold and
# an electrical line. A route whose route stage met one of these would leave
# that part of the case without a bad input, and the case then fails, so
# that this is seen.
.PHONY: finish-case
FINISH_CASE := $(FLOW_BUILD)/cases/finish

finish-case: $(FLOW_BUILD)/route.odb
	@rm -rf $(FINISH_CASE) && mkdir -p $(FINISH_CASE)
	@ln -s $(abspath $<) $(FINISH_CASE)/eco5.odb
	@if FLOW_BUILD=$(FINISH_CASE) FLOW_THREADS=4 $(OPENROAD) flow/finish.tcl > $(FINISH_CASE)/final.log 2>&1; then \
	  echo "FAIL finish case: the stage passed"; exit 1; \
	elif ! grep -q '^FAIL timing: func setup at the slow corner' $(FINISH_CASE)/final.log; then \
	  echo "FAIL finish case: no setup miss in its report"; tail -5 $(FINISH_CASE)/final.log; exit 1; \
	elif ! grep -q '^FAIL timing: func hold at the fast corner' $(FINISH_CASE)/final.log; then \
	  echo "FAIL finish case: no hold miss in its report"; tail -5 $(FINISH_CASE)/final.log; exit 1; \
	elif ! grep -q '^FAIL electrical: func slew at ' $(FINISH_CASE)/final.log; then \
	  echo "FAIL finish case: no slew miss in its report"; tail -5 $(FINISH_CASE)/final.log; exit 1; \
	else \
	  grep '^FAIL timing\|^FAIL electrical' $(FINISH_CASE)/final.log | sed 's/^/ok   finish case: /'; \
	fi

# FIFTH ROUND CASES
# The router does not route again, in a session, a net it has read there as
# FIXED, and when the fifth round's open net step leaves only nets with a
# non-default rule open, the round writes eco5_resume.odb and goes on in a
# new session of its own, which routes them (flow/eco5.tcl). Two cases run
# this, each on the fourth round's database, and eco5-case runs both:
#  - eco5-case-resume writes the database that the first session leaves,
#    with one such net's wire taken away (tests/cases/eco5/resume_open.tcl),
#    and runs the new session on it alone;
#  - eco5-case-round runs the round from its start, and takes that net's
#    wire away right after the first detailed routing of the session
#    (tests/cases/eco5/open_in_round.tcl). The open net step must then
#    fail to route it, and the round must go into a new session, route it
#    there and finish.
# Each must route the net and write the round's database, which the round
# does only with no open net left. ECO5_CASE_SCRIPT names the round's
# script that eco5-case-round runs; with commit eb45a5a's, the case stops
# in the open net step (runs/closure_12.rst).
.PHONY: eco5-case eco5-case-resume eco5-case-round
ECO5_CASE := $(FLOW_BUILD)/cases/eco5
ECO5_ROUND_CASE := $(FLOW_BUILD)/cases/eco5_round
ECO5_CASE_NET ?= net52919
ECO5_CASE_THREADS ?= $(ROUTE_THREADS)
ECO5_CASE_SCRIPT ?= flow/eco5.tcl

eco5-case: eco5-case-resume eco5-case-round

eco5-case-resume: $(FLOW_BUILD)/eco4.odb
	@rm -rf $(ECO5_CASE) && mkdir -p $(ECO5_CASE)
	@CASE_INPUT=$< CASE_NET=$(ECO5_CASE_NET) CASE_OUTPUT=$(ECO5_CASE)/eco5_resume.odb $(OPENROAD) tests/cases/eco5/resume_open.tcl \
	  > $(ECO5_CASE)/input.log 2>&1 || { echo "FAIL eco5 case: its input was not written"; tail -5 $(ECO5_CASE)/input.log; exit 1; }
	@grep '^resume input:' $(ECO5_CASE)/input.log | sed 's/^/ok   eco5 case: /'
	@if ! ECO5_RESUME="1 $(ECO5_CASE_NET)" FLOW_BUILD=$(ECO5_CASE) FLOW_THREADS=$(ECO5_CASE_THREADS) $(OPENROAD) flow/eco5.tcl \
	    > $(ECO5_CASE)/eco5.log 2>&1; then \
	  echo "FAIL eco5 case: the new session failed"; tail -5 $(ECO5_CASE)/eco5.log; exit 1; \
	elif ! grep -q '^eco5_r1_resumed: 1 nets to route in this session: $(ECO5_CASE_NET)$$' $(ECO5_CASE)/eco5.log; then \
	  echo "FAIL eco5 case: the new session did not take $(ECO5_CASE_NET)"; exit 1; \
	elif ! test -s $(ECO5_CASE)/eco5.odb; then \
	  echo "FAIL eco5 case: no database written"; exit 1; \
	else \
	  grep '^eco5_r1_resumed: \(1 nets\|open nets\)\|^eco5: round 1 routed' $(ECO5_CASE)/eco5.log | sed 's/^/ok   eco5 case: /'; \
	fi

eco5-case-round: $(FLOW_BUILD)/eco4.odb
	@rm -rf $(ECO5_ROUND_CASE) && mkdir -p $(ECO5_ROUND_CASE)
	@ln -s $(abspath $<) $(ECO5_ROUND_CASE)/eco4.odb
	@if ! CASE_SCRIPT=$(ECO5_CASE_SCRIPT) CASE_NET=$(ECO5_CASE_NET) FLOW_BUILD=$(ECO5_ROUND_CASE) FLOW_THREADS=$(ECO5_CASE_THREADS) \
	    $(OPENROAD) tests/cases/eco5/open_in_round.tcl > $(ECO5_ROUND_CASE)/eco5.log 2>&1; then \
	  echo "FAIL eco5 round case: the round failed"; tail -5 $(ECO5_ROUND_CASE)/eco5.log; exit 1; \
	elif ! grep -q '^eco5 case: $(ECO5_CASE_NET) without its wire after the first detailed routing$$' $(ECO5_ROUND_CASE)/eco5.log; then \
	  echo "FAIL eco5 round case: $(ECO5_CASE_NET)'s wire was not taken away"; exit 1; \
	elif ! grep -q '^eco5_r1: nets with a non-default rule left open, routed in a new session: $(ECO5_CASE_NET)$$' $(ECO5_ROUND_CASE)/eco5.log; then \
	  echo "FAIL eco5 round case: the first session did not go into a new one"; exit 1; \
	elif ! grep -q '^eco5_r1_resumed: 1 nets to route in this session: $(ECO5_CASE_NET)$$' $(ECO5_ROUND_CASE)/eco5.log; then \
	  echo "FAIL eco5 round case: the new session did not take $(ECO5_CASE_NET)"; exit 1; \
	elif ! test -s $(ECO5_ROUND_CASE)/eco5.odb; then \
	  echo "FAIL eco5 round case: no database written"; exit 1; \
	elif test -e $(ECO5_ROUND_CASE)/eco5_resume.odb; then \
	  echo "FAIL eco5 round case: the new session's input was left behind"; exit 1; \
	else \
	  grep '^eco5 case:\|^eco5_r1: open nets\|^eco5_r1: nets with\|^eco5_r1_resumed: \(1 nets\|open nets\)\|^eco5: round 1 routed' \
	    $(ECO5_ROUND_CASE)/eco5.log | sed 's/^/ok   eco5 round case: /'; \
	fi

$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/grid.odb $(FLOW_BUILD)/gplace.odb $(FLOW_BUILD)/place.odb \
  $(FLOW_BUILD)/groute.odb: FLOW_THREADS = $(PLACE_THREADS)
$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.odb: FLOW_THREADS = $(CTS_THREADS)
$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco2.odb $(FLOW_BUILD)/eco3.odb $(FLOW_BUILD)/eco4.odb $(FLOW_BUILD)/eco5.odb $(FLOW_BUILD)/final.odb: FLOW_THREADS = $(ROUTE_THREADS)

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.digest
	$(OPENROAD) flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*.log; exit 1; }
	@test -s $@

# CHECKS
# The placed design against the constraints, the macro rules and the supply,
# and then against the floorplan and scan targets.
.PHONY: flow-check floorplan-check band-check flow-ci flow-early check-cases

MODE_SDC := constraints/func.sdc constraints/shift.sdc

flow-check: $(FLOW_BUILD)/gplace.odb
	@for sdc in $(MODE_SDC); do \
	  CHECK_STAGE=gplace CHECK_SDC=$$sdc $(OPENROAD) flow/checks.tcl > $(FLOW_BUILD)/checks_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep "^FAIL\|^checks:" $(FLOW_BUILD)/checks_$$(basename $$sdc .sdc).log; \
	  test $$status -eq 0 || exit 1; \
	done

floorplan-check: $(FLOW_BUILD)/gplace.odb
	@CHECK_STAGE=gplace $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^FAIL\|^utilization\|^scan chains\|^check_floorplan:" $(FLOW_BUILD)/check_floorplan.log; \
	  exit $$status

# Each unit's share of cell area outside its band, on any checkpoint.
BAND_STAGE ?= gplace

band-check: $(FLOW_BUILD)/$(BAND_STAGE).odb
	@CHECK_STAGE=$(BAND_STAGE) $(OPENROAD) scripts/check_bands.tcl > $(FLOW_BUILD)/check_bands_$(BAND_STAGE).log 2>&1; \
	  status=$$?; grep "^FAIL\|^band \|^pockets \|^check_bands:" $(FLOW_BUILD)/check_bands_$(BAND_STAGE).log; \
	  test $$status -eq 0 && grep -q "^check_bands: passed" $(FLOW_BUILD)/check_bands_$(BAND_STAGE).log

flow-early: $(FLOW_BUILD)/gplace.odb
	signoff run signoff/moab_mud.toml --early $(FLOW_BUILD)/gplace.odb

flow-ci: flow-check floorplan-check band-check flow-early

# Each bad input must make its check fail with the expected message.
CHECK_CASES := $(filter-out tests/cases/flow/clock_%,$(sort $(wildcard tests/cases/flow/*.tcl)))

CASE_LOGS := $(patsubst tests/cases/flow/%.tcl,$(FLOW_BUILD)/cases/%.log,$(CHECK_CASES))

check-cases: $(CASE_LOGS)

# Each case runs in a session of its own, so that make -j runs them side by
# side. A case without an expect line fails, because an empty pattern
# matches any report.
$(FLOW_BUILD)/cases/%.log: tests/cases/flow/%.tcl $(FLOW_BUILD)/gplace.odb FORCE
	@mkdir -p $(@D)
	@script=flow/checks.tcl; \
	case $< in */floorplan_*) script=scripts/check_floorplan.tcl;; */bands_*) script=scripts/check_bands.tcl;; */wiretype_*) script=scripts/check_wire_type.tcl;; esac; \
	expect=$$(sed -n 's/^# expect: //p' $<); \
	test -n "$$expect" || { echo "FAIL $<: no expect line"; exit 1; }; \
	if CHECK_STAGE=gplace CHECK_SDC=constraints/func.sdc CHECK_CASE=$< $(OPENROAD) $$script > $@.run 2>&1; then \
	  echo "FAIL $<: the check passed"; exit 1; \
	elif ! grep -qF -- "$$expect" $@.run; then \
	  echo "FAIL $<: no '$$expect' in the report"; tail -5 $@.run; exit 1; \
	else \
	  echo "ok   $<: $$(grep -m1 -F -- "$$expect" $@.run)"; mv $@.run $@; \
	fi

# WIRE TYPE
# The ECO stages' re-encoding of the clock trunk wires, on a wire that the
# check builds (scripts/check_wire_type.tcl); its bad input is a case above.
.PHONY: wire-type-check
wire-type-check: $(FLOW_BUILD)/gplace.odb
	@CHECK_STAGE=gplace $(OPENROAD) scripts/check_wire_type.tcl > $(FLOW_BUILD)/wire_type.log 2>&1 \
	  && grep "^wire type: passed" $(FLOW_BUILD)/wire_type.log || { tail -5 $(FLOW_BUILD)/wire_type.log; exit 1; }

# CLOCK TREE
# Insertion, skew and the sample port registers' spread, one corner a
# session. A run counts as passed only on the report's own last line.
.PHONY: clock-report clock-cases

CLOCK_STAGE ?= final
CLOCK_CASES := $(sort $(wildcard tests/cases/flow/clock_*.tcl))

clock-report: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@failed=0; for corner in slow fast; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_$$corner.log 2>&1; \
	  status=$$?; grep "^clock report\|^clk\|^cfg_clk\|^ports\|^FAIL\|^clock_report:" $(FLOW_BUILD)/clock_$$corner.log; \
	  test $$status -eq 0 && grep -q "^clock_report: passed" $(FLOW_BUILD)/clock_$$corner.log || failed=1; \
	done; exit $$failed

clock-cases: $(FLOW_BUILD)/cts.odb
	@for case in $(CLOCK_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CLOCK_STAGE=cts CLOCK_CORNER=slow CLOCK_CASE=$$case $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/case.log 2>&1 \
	      && grep -q "^clock_report: passed" $(FLOW_BUILD)/case.log; then \
	    echo "FAIL $$case: the check passed"; exit 1; \
	  elif ! grep -qF -- "$$expect" $(FLOW_BUILD)/case.log; then \
	    echo "FAIL $$case: no '$$expect' in the report"; tail -5 $(FLOW_BUILD)/case.log; exit 1; \
	  else \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expect" $(FLOW_BUILD)/case.log)"; \
	  fi; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)
