# Seabed-SFC build. Stages rebuild when the content of their inputs changes.

BUILD ?= build/sfc
export BUILD
export TMPDIR ?= /tmp
export FLOW_THREADS ?= 8
ROUTE_THREADS ?= 14

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan scan grid place cts groute droute eco final cases model bench clean picture ir
FORCE:
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its inputs changes, so make
# sees a new date only after a real change.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(BUILD)/stamps/synth: $(RTL) flow/synth.tcl flow/config.tcl FORCE
	$(stamp)
$(BUILD)/stamps/floorplan: flow/floorplan.tcl flow/config.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/stamps/scan: flow/scan.tcl FORCE
	$(stamp)
$(BUILD)/stamps/grid: flow/grid.tcl FORCE
	$(stamp)
$(BUILD)/stamps/place: flow/place.tcl flow/stitch.tcl flow/config.tcl $(SDC) FORCE
	$(stamp)
$(BUILD)/stamps/cts: flow/cts.tcl $(SDC) FORCE
	$(stamp)
$(BUILD)/stamps/groute: flow/route.tcl FORCE
	$(stamp)
$(BUILD)/stamps/droute: flow/droute.tcl FORCE
	$(stamp)
$(BUILD)/stamps/eco: flow/eco.tcl FORCE
	$(stamp)
$(BUILD)/stamps/final: flow/finish.tcl flow/views.tcl flow/gds.py FORCE
	$(stamp)

# STAGES
$(BUILD)/synth/sfc.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)

$(BUILD)/floorplan.odb: $(BUILD)/synth/sfc.v $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(BUILD)/stamps/scan
	$(OPENROAD) flow/scan.tcl > $(BUILD)/logs/scan.log 2>&1 || (tail -20 $(BUILD)/logs/scan.log; exit 1)

$(BUILD)/grid.odb: $(BUILD)/scan.odb $(BUILD)/stamps/grid
	$(OPENROAD) flow/grid.tcl > $(BUILD)/logs/grid.log 2>&1 || (tail -20 $(BUILD)/logs/grid.log; exit 1)

$(BUILD)/place.odb: $(BUILD)/grid.odb $(BUILD)/stamps/place
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || (tail -20 $(BUILD)/logs/place.log; exit 1)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/stamps/cts
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail -20 $(BUILD)/logs/cts.log; exit 1)

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(BUILD)/stamps/groute
	$(OPENROAD) flow/route.tcl > $(BUILD)/logs/groute.log 2>&1 || (tail -20 $(BUILD)/logs/groute.log; exit 1)

$(BUILD)/routed.odb: $(BUILD)/groute.odb $(BUILD)/stamps/droute
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/droute.tcl > $(BUILD)/logs/droute.log 2>&1 || (tail -20 $(BUILD)/logs/droute.log; exit 1)

$(BUILD)/eco.odb: $(BUILD)/routed.odb $(BUILD)/stamps/eco
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || (tail -20 $(BUILD)/logs/eco.log; exit 1)

# Hand-off views: database, DEF, netlists, abstract, parasitics, a timing
# model for each corner (one session each) and the merged GDS.
$(BUILD)/final/sfc.gds: $(BUILD)/eco.odb $(BUILD)/stamps/final
	$(OPENROAD) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || (tail -20 $(BUILD)/logs/finish.log; exit 1)
	for corner in slow typical fast; do \
	  CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || (tail -20 $(BUILD)/logs/views_$$corner.log; exit 1); \
	done
	$(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
	cp constraints/*.sdc $(BUILD)/final/

synth: $(BUILD)/synth/sfc.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
grid: $(BUILD)/grid.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/sfc.gds

# VERIFICATION
cases:
	$(PYTHON) model/make_cases.py

model:
	$(PYTHON) model/sfc_model.py --check

bench:
	signoff run signoff/sfc.toml --only lock,design,bench --out build/signoff/bench

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# Sign-off of lock, design, bench and mutants runs beside the flow, which goes
# through placement; the early sign-off and the target checks then read the
# placed database. The last line counts the steps that passed and failed.
CI_OUT := build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-flow ci-early ci-targets
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@($(MAKE) --no-print-directory ci-signoff > $(CI_OUT)/signoff.log 2>&1; echo $$? > $(CI_OUT)/signoff.part; mv $(CI_OUT)/signoff.part $(CI_OUT)/signoff.rc) &
	@$(MAKE) --no-print-directory ci-flow > $(CI_OUT)/flow.log 2>&1; echo $$? > $(CI_OUT)/flow.rc
	@if [ "$$(cat $(CI_OUT)/flow.rc)" = 0 ]; then \
	  $(MAKE) --no-print-directory ci-early > $(CI_OUT)/early.log 2>&1; echo $$? > $(CI_OUT)/early.rc; \
	  $(MAKE) --no-print-directory ci-targets > $(CI_OUT)/targets.log 2>&1; echo $$? > $(CI_OUT)/targets.rc; \
	else echo 1 > $(CI_OUT)/early.rc; echo 1 > $(CI_OUT)/targets.rc; fi
	@while [ ! -f $(CI_OUT)/signoff.rc ]; do sleep 10; done
	@passed=0; failed=0; for step in signoff flow early targets; do \
	  echo "==== $$step"; tail -25 $(CI_OUT)/$$step.log; \
	  if [ "$$(cat $(CI_OUT)/$$step.rc)" = 0 ]; then passed=$$((passed + 1)); echo "CI $$step: pass"; \
	  else failed=$$((failed + 1)); echo "CI $$step: FAIL"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

ci-signoff:
	signoff run signoff/sfc.toml --only $(CI_CHECKS) --out build/signoff/ci -j 6

ci-flow:
	$(MAKE) --no-print-directory place FLOW_THREADS=8
	$(PYTHON) flow/check_logs.py $(BUILD)/logs/floorplan.log $(BUILD)/logs/scan.log $(BUILD)/logs/grid.log $(BUILD)/logs/place.log

ci-early:
	signoff run signoff/sfc.toml --early $(BUILD)/place.odb --out build/signoff/early

ci-targets:
	$(OPENROAD) flow/check_targets.tcl

# PICTURE
# The committed runs/layout.png is made by this target from the final
# database.
picture: $(BUILD)/final/sfc.gds
	PICTURE_STAGE=final/sfc QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/reports/sfc.png -resize 560x -colors 48 PNG8:runs/layout.png

# STATIC DROP AT PLACEMENT
ir: $(BUILD)/place.odb
	$(OPENROAD) flow/ir.tcl > $(BUILD)/logs/ir.log 2>&1 || (tail -20 $(BUILD)/logs/ir.log; exit 1)
	grep -A8 "IR report" $(BUILD)/logs/ir.log

# SIGN-OFF
# The flow to GDS, the sign-off command with every group, and our own checks
# of what the command does not measure. make -k runs every step after a
# failure too, and the exit status tells whether any failed.
SIGNOFF_OUT := build/signoff/sfc

.PHONY: signoff signoff-run check-scan-shift check-reset-x check-em check-topmetal2 check-outline checks-bad
signoff: final
	$(MAKE) --no-print-directory -k signoff-run check-scan-shift check-reset-x check-em check-topmetal2 check-outline

# A release run passes SIGNOFF_FLAGS=--record, which writes the main figures
# to runs/signoff.csv for later runs to be held to.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/sfc.toml -j 8 $(SIGNOFF_FLAGS)

check-scan-shift:
	$(PYTHON) checks/scan_shift.py $(BUILD)/final/sfc.v $(BUILD)/scan_chains.txt

check-reset-x:
	$(PYTHON) checks/reset_x.py $(BUILD)/synth/sfc.v $(BUILD)/final/sfc.v

check-em:
	$(PYTHON) checks/em.py $(SIGNOFF_OUT) $(BUILD)/final/sfc.odb

check-topmetal2:
	$(PYTHON_EXE) checks/no_topmetal2.py $(BUILD)/final/sfc.gds

check-outline:
	DB=$(BUILD)/final/sfc.odb $(OPENROAD) flow/check_targets.tcl

# Each own check once on a bad input that a script derives from a good one;
# every command must fail.
checks-bad:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) tests/cases/checks/break_scan_chain.py $(BUILD)/final/sfc.v $(BUILD)/scan_chains.txt $(BUILD)/checks/broken_chain.v
	! $(PYTHON) checks/scan_shift.py $(BUILD)/checks/broken_chain.v $(BUILD)/scan_chains.txt --work $(BUILD)/checks/scan_shift_bad
	$(PYTHON) tests/cases/checks/drop_reset.py $(BUILD)/synth/sfc.v $(BUILD)/checks/no_reset.v
	! $(PYTHON) checks/reset_x.py $(BUILD)/checks/no_reset.v
	$(PYTHON) tests/cases/checks/em_overload.py $(SIGNOFF_OUT) $(BUILD)/checks/em_overload > $(BUILD)/checks/em_overload.txt
	! $(PYTHON) checks/em.py $(BUILD)/checks/em_overload $(BUILD)/final/sfc.odb > $(BUILD)/checks/em_overload.log
	grep -qF -f $(BUILD)/checks/em_overload.txt $(BUILD)/checks/em_overload.log
	$(PYTHON_EXE) tests/cases/checks/topmetal2_box.py $(BUILD)/checks/topmetal2_box.gds
	! $(PYTHON_EXE) checks/no_topmetal2.py $(BUILD)/checks/topmetal2_box.gds
	DB=$(BUILD)/place.odb OUT=$(BUILD)/checks/broken_floorplan.odb $(OPENROAD) tests/cases/targets/break_floorplan.tcl > /dev/null
	! DB=$(BUILD)/checks/broken_floorplan.odb $(OPENROAD) flow/check_targets.tcl
