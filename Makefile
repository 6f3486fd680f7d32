# ==================================================================
# Makefile
# Synthesis, physical stages and checks of ipred
# ==================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES := 4
BUILD     := build/ipred
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs
OPENROAD  := QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth floorplan place cts grt route final gds views signoff signoff-run \
        check-clock-tree check-rules check-damaged ci ci-signoff ci-flow early check-floorplan clean FORCE
all: gds

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their
# dates, because a fresh clone gives every file a new date. The stamp
# is a hash of the inputs and is rewritten only when the hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_EXTRA)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "inputs of $(@F) changed"; fi
endef

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The platform rewrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, and RVT is loaded only for the ICG.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
ORFS_RESULTS   := $(BUILD)/orfs/results/asap7/ipred/base

synth: $(BUILD)/synth/ipred.v

$(STAMPS)/synth: STAMP_EXTRA = $(SYNTH_DONT_USE)
$(STAMPS)/synth: $(RTL) flow/config.mk FORCE
	$(stamp)

$(BUILD)/synth/ipred.v: $(STAMPS)/synth
	rm -rf $(BUILD)/orfs
	@mkdir -p $(LOGS) $(@D)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth > $(LOGS)/synth.log 2>&1 \
	  || { tail -30 $(LOGS)/synth.log; exit 1; }
	cp $(BUILD)/orfs/reports/asap7/ipred/base/synth_stat.txt $(@D)/stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------

# One openroad script a stage, each reading the database of the stage
# before it and writing its own: $(BUILD)/STAGE/ipred.odb
define stage
$(BUILD)/$(1)/ipred.odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }

$(STAMPS)/$(1): flow/$(1).tcl flow/load.tcl flow/ipred_func.sdc $(2) FORCE
	$$(stamp)
endef

RULES      := $(BUILD)/rules/padding.tcl $(BUILD)/rules/reserved_tracks.tcl $(BUILD)/rules/clock_layers.tcl
TREE_RULES := $(BUILD)/rules/clock_tree.tcl

$(eval $(call stage,floorplan,$(BUILD)/synth/ipred.v))
$(eval $(call stage,macros,$(BUILD)/floorplan/ipred.odb))
$(eval $(call stage,pins,$(BUILD)/macros/ipred.odb))
$(eval $(call stage,taps,$(BUILD)/pins/ipred.odb))
$(eval $(call stage,pdn,$(BUILD)/taps/ipred.odb $(RULES)))
$(eval $(call stage,scan,$(BUILD)/pdn/ipred.odb))
$(eval $(call stage,global_place,$(BUILD)/scan/ipred.odb $(RULES)))
$(eval $(call stage,stitch,$(BUILD)/global_place/ipred.odb))
$(eval $(call stage,place,$(BUILD)/stitch/ipred.odb $(RULES)))
$(eval $(call stage,cts,$(BUILD)/place/ipred.odb $(RULES) $(TREE_RULES)))
$(eval $(call stage,grt,$(BUILD)/cts/ipred.odb $(RULES) $(TREE_RULES)))
$(eval $(call stage,route,$(BUILD)/grt/ipred.odb))
$(eval $(call stage,final,$(BUILD)/route/ipred.odb))

# Manufacturability rules, written from the kit and the floorplan. The
# tree layers are a file of their own, read only by the tree and
# global-route stages, so that they rerun no earlier stage.
$(RULES) $(TREE_RULES) &: $(STAMPS)/rules
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/rules.tcl > $(LOGS)/rules.log 2>&1 || { tail -30 $(LOGS)/rules.log; exit 1; }

$(STAMPS)/rules: flow/rules.tcl flow/load.tcl $(BUILD)/floorplan/ipred.odb FORCE
	$(stamp)

floorplan: $(BUILD)/pdn/ipred.odb
place: $(BUILD)/place/ipred.odb
cts: $(BUILD)/cts/ipred.odb
grt: $(BUILD)/grt/ipred.odb
route: $(BUILD)/route/ipred.odb
final: $(BUILD)/final/ipred.odb

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout reads the LEF paths of its technology file relative to the
# DEF, so the file is written beside it. The SRAM models have no
# layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS      := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final/ipred.gds

$(BUILD)/final/ipred.gds: $(BUILD)/final/ipred.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/final/klayout.lyt \
	  --lef-files $(KIT_LEFS) --reference-dir $(BUILD)/final > $(LOGS)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ipred \
	  -rd in_def=$(BUILD)/final/ipred.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# GDS, netlist and SPEF come from the final stage. The timing model is
# written in one session for each corner.
VIEWS := $(BUILD)/views

views: $(BUILD)/final/ipred.gds $(VIEWS)/ipred_slow.lib $(VIEWS)/ipred_fast.lib
	cp $(BUILD)/final/ipred.gds $(BUILD)/final/ipred.v $(BUILD)/final/ipred.spef $(VIEWS)/

$(VIEWS)/ipred_%.lib: $(BUILD)/final/ipred.odb flow/views.tcl flow/ipred_func.sdc
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -30 $(LOGS)/views_$*.log; exit 1; }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The flow through placement, failing on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply
ci-flow: $(BUILD)/place/ipred.odb
	$(OPENROAD) scripts/check_flow.tcl > $(LOGS)/check_flow.log 2>&1; status=$$?; tail -20 $(LOGS)/check_flow.log; exit $$status

early: $(BUILD)/place/ipred.odb
	signoff run signoff/ipred.toml --early $< --out $(BUILD)/early

check-floorplan: $(BUILD)/place/ipred.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; tail -40 $(LOGS)/check_floorplan.log; exit $$status

# Insertion delay and skew, and the three manufacturability rules, on
# the final block
include scripts/checks.mk
CHECKS += check-clock-tree check-rules

check-clock-tree: $(BUILD)/final/ipred.odb
	$(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree.log 2>&1; status=$$?; tail -20 $(LOGS)/check_clock_tree.log; exit $$status

check-rules: $(BUILD)/final/ipred.odb
	$(OPENROAD) scripts/check_rules.tcl > $(LOGS)/check_rules.log 2>&1; status=$$?; tail -20 $(LOGS)/check_rules.log; exit $$status

# Both checks must fail on a damaged copy of the final block, each for
# the damage done, so that a check that cannot run is no catch
check-damaged: $(BUILD)/final/ipred.odb
	$(OPENROAD) tests/cases/damage_clock_tree.tcl > $(LOGS)/damage_clock_tree.log 2>&1
	$(OPENROAD) tests/cases/damage_rules.tcl > $(LOGS)/damage_rules.log 2>&1
	CHECK_DB=$(BUILD)/damaged/clock_tree.odb $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_damaged.log 2>&1; true
	CHECK_DB=$(BUILD)/damaged/rules.odb $(OPENROAD) scripts/check_rules.tcl > $(LOGS)/check_rules_damaged.log 2>&1; true
	tail -3 $(LOGS)/check_clock_tree_damaged.log $(LOGS)/check_rules_damaged.log
	grep -q '^FAIL skew' $(LOGS)/check_clock_tree_damaged.log
	grep -q '^check_rules: clock [1-9][0-9]*, padding [1-9][0-9]*, tracks [1-9][0-9]*, fail' $(LOGS)/check_rules_damaged.log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# From a clean checkout to GDS, then the sign-off command and the
# project's own checks. Every step runs, and the target fails at the
# end if any failed.
SIGNOFF_STEPS := signoff-run checks

signoff: $(BUILD)/final/ipred.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(BUILD)/final/ipred.gds
	signoff run signoff/ipred.toml --out build/signoff-full

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Every step runs, and the target fails at the end if any step failed.
# The sign-off step needs nothing from the flow, so it runs beside it.
CI_FLOW_STEPS := ci-flow early check-floorplan

ci:
	@mkdir -p $(LOGS); \
	$(MAKE) --no-print-directory ci-signoff > $(LOGS)/ci-signoff.log 2>&1 & signoff_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "=== ci-signoff"; \
	if wait $$signoff_pid; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "step ci-signoff failed"; fi; \
	tail -n 30 $(LOGS)/ci-signoff.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/ipred.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/ci-signoff

clean:
	rm -rf $(BUILD)

FORCE:
