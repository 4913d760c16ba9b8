# Minette-DUP layout flow

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
FLOW_LOGS = $(FLOW_DIR)/logs
OPENROAD ?= openroad
RTL_FILES = rtl/dup_pkg.sv $(filter-out rtl/dup_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGE_TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -v)

export FLOW_DIR FLOW_THREADS CTS_ARGS

.PHONY: synth scan floorplan pdn place cts route detail eco picture check-floorplan check-chains check-eco check-clock flow-clean FORCE

synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/scan.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
detail: $(FLOW_DIR)/detail.odb
eco: $(FLOW_DIR)/eco.odb
picture: $(FLOW_DIR)/placed.png

$(FLOW_LOGS):
	@mkdir -p $@

# Each stage depends on a stamp that holds a hash of its inputs' content.
# The stamp is rewritten only when the hash changes, so a stage is redone
# when an input changes, not when a file is merely touched.
define inputs_stamp
$(FLOW_DIR)/$(1).inputs: $(2) FORCE | $(FLOW_LOGS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LIBRARY_FILES = flow/libraries.tcl flow/flow.mk $(TOOL_FILES) $(wildcard $(LAYOUT_HOOKS)/estimates.tcl)
stage_hooks = $(wildcard $(LAYOUT_HOOKS)/$(1)_*.tcl)
$(eval $(call inputs_stamp,synth,$(RTL_FILES) constraints/func.sdc $(TOOL_FILES)))
$(eval $(call inputs_stamp,scan,$(FLOW_DIR)/synth.v flow/scan.tcl $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,floorplan,$(FLOW_DIR)/scan.odb flow/floorplan.tcl $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,pdn,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,place,$(FLOW_DIR)/pdn.odb flow/place.tcl flow/stitch.tcl constraints/func.sdc $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,cts,$(FLOW_DIR)/place.odb flow/cts.tcl flow/stitch.tcl constraints/func.sdc $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,route,$(FLOW_DIR)/cts.odb flow/route.tcl constraints/func.sdc $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,detail,$(FLOW_DIR)/route.odb flow/detail.tcl constraints/func.sdc $(LIBRARY_FILES)))
$(eval $(call inputs_stamp,eco,$(FLOW_DIR)/detail.odb flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(LIBRARY_FILES) $(call stage_hooks,eco)))
$(eval $(call inputs_stamp,picture,$(FLOW_DIR)/placed.def flow/picture.tcl))

# Run one layout stage with its log; show the log's end if it fails.
define run_stage
	@echo "flow: $(1) (log in $(FLOW_LOGS)/$(1).log)"
	@$(STAGE_TIMER) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run_stage,synth,$(SYNTHESIZE) $(FLOW_DIR) $(FLOW_THREADS) $(RTL_FILES))

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	$(call run_stage,scan,$(PLACE_ROUTE) flow/scan.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,$(PLACE_ROUTE) flow/floorplan.tcl)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,$(PLACE_ROUTE) flow/pdn.tcl)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/placed.def &: $(FLOW_DIR)/place.inputs
	$(call run_stage,place,$(PLACE_ROUTE) flow/place.tcl)

$(FLOW_DIR)/tree.odb $(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def &: $(FLOW_DIR)/cts.inputs
	$(call run_stage,cts,$(PLACE_ROUTE) flow/cts.tcl)

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/route.inputs
	$(call run_stage,route,$(PLACE_ROUTE) flow/route.tcl)

# Detailed routing stops at once unless the global route has no overflow
# and setup is within 5% of the period.
$(FLOW_DIR)/detail.odb: $(FLOW_DIR)/detail.inputs
	$(call run_stage,detail,$(PLACE_ROUTE) flow/detail.tcl)

# The ECO repairs the last setup and hold misses on the routed database and
# routes only the nets that it changed.
$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.gds &: $(FLOW_DIR)/eco.inputs
	$(call run_stage,eco,$(PLACE_ROUTE) flow/eco.tcl)

# The router draws no pictures, so the open tool draws from the DEF.
PICTURE = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(FLOW_DIR)/placed.png \
  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/picture.inputs
	$(call run_stage,picture,$(PICTURE))

# Hold the placed design to the floorplan and scan targets.
check-floorplan: $(FLOW_DIR)/placed.def
	env QT_QPA_PLATFORM=offscreen CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_NETLIST=$(FLOW_DIR)/synth.v \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Hold the chains that the tree stage stitched again to the same targets.
check-chains: $(FLOW_DIR)/cts.def
	env QT_QPA_PLATFORM=offscreen CHECK_DEF=$(FLOW_DIR)/cts.def CHECK_NETLIST=$(FLOW_DIR)/synth.v CHECK_STITCHED=1 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Hold the ECO's layout, which is handed off, to the same targets. The route
# and ECO repairs size and buffer cells after the tree, so the SLVT share is
# counted again here.
check-eco: $(FLOW_DIR)/eco.def
	env QT_QPA_PLATFORM=offscreen CHECK_DEF=$(FLOW_DIR)/eco.def CHECK_NETLIST=$(FLOW_DIR)/synth.v CHECK_STITCHED=1 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Measure the clock tree against its limits.
check-clock: $(FLOW_DIR)/cts.odb
	$(PLACE_ROUTE) scripts/report_clock.tcl

flow-clean:
	rm -rf $(FLOW_DIR)
