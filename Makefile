# Minette-DUP build

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/minette_dup.toml
BENCH_RUNS = $(shell cat tb/runs.txt)
SIM_DIR = build/sim
SIM_FILES = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/icg_cell.sv \
  $(RTL_FILES) tb/minette_dup_tb.sv

.PHONY: all test ci ci-layout bench powerup cases model-test model early signoff signoff-only

all: place

# Run the checks that every landing must pass
test: model-test powerup
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/test

# Run the checks and the layout side by side, then gate the layout against
# signoff/pending, prove its netlist equal to the RTL and judge its
# constraints early.
ci:
	$(MAKE) -j 2 test ci-layout

# An equivalence job that fails or ends without an answer fails CI unless
# signoff/pending lists it as equivalence_routed.
ci-layout: eco check-floorplan check-chains check-eco
	python3 scripts/flow_gate.py $(FLOW_DIR)/reports
	$(MAKE) equiv EQUIVALENCE_BUDGET=600 || { grep -q '^equivalence_routed ' signoff/pending \
	  && echo "equivalence: open, listed as equivalence_routed in signoff/pending"; }
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# Check the reference model against its hand-worked cases
model-test:
	python3 model/test_model.py

# Regenerate the test cases from the reference model
cases:
	python3 model/make_cases.py

# Run every bench run in the four-state simulator
bench:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@while read -r run; do \
	  echo "bench: $$run"; \
	  $(SIMULATE) -f $(SIM_DIR)/files.f --top minette_dup_tb $$run +period_ns=0.9 > "$(SIM_DIR)/$$(echo $$run | tr ' +=' '_..').log" 2>&1 \
	    || { tail -n 20 "$(SIM_DIR)/$$(echo $$run | tr ' +=' '_..').log"; exit 1; }; \
	  tail -n 1 "$(SIM_DIR)/$$(echo $$run | tr ' +=' '_..').log"; \
	done < tb/runs.txt

# Run the power-up test from random start states of the block, one seed a run
POWERUP_STARTS ?= 60

powerup:
	@mkdir -p $(SIM_DIR)/powerup
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@failed=0; \
	for start in $$(seq 1 $(POWERUP_STARTS)); do \
	  log=$(SIM_DIR)/powerup/start_$$start.log; \
	  if $(SIMULATE) -f $(SIM_DIR)/files.f --top minette_dup_tb +test=powerup +period_ns=0.9 \
	       $(call SIMULATE_RANDOM_START,minette_dup,$$start) > $$log 2>&1 \
	     && grep -qx 'BENCH PASS' $$log; then \
	    echo "powerup: start $$start of $(POWERUP_STARTS) passes"; \
	  else \
	    echo "powerup: start $$start of $(POWERUP_STARTS) FAILS (log in $$log)"; \
	    head -n 12 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "powerup: $$failed of $(POWERUP_STARTS) random starts failed"; \
	[ $$failed -eq 0 ]

# Check the protocol models (outside CI)
model:
	bash model/murphi/run.sh

# Judge constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# Build the layout to GDS and run the whole sign-off and the project's own
# checks. Every check runs, and the target fails if any of them does.
SIGNOFF_CORES ?= 4
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan check-chains check-eco check-clock reset-xcheck scan-shift equiv report-banks \
	  LAYOUT_DATABASE=$(FLOW_DIR)/eco.odb || status=1; \
	exit $$status

# verification checks
VERIFY_DIR = build/verify
LAYOUT_DATABASE ?= $(FLOW_DIR)/eco.odb
LAYOUT_NETLIST = $(VERIFY_DIR)/layout/netlist.v
LAYOUT_FOLDED = $(VERIFY_DIR)/layout/folded.v
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODELS = $(VERIFY_DIR)/cells/cells_L.v $(VERIFY_DIR)/cells/cells_SL.v
MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/icg_cell.sv

include tools/equivalence.mk

.PHONY: equiv scan-shift reset-xcheck

# Prove the last netlist of the flow equal to the RTL
equiv: $(EQUIVALENCE_DIR)/layout/passed $(EQUIVALENCE_DIR)/gates/passed

# Shift a pattern through every scan chain of the placed netlist
scan-shift: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(LAYOUT_NETLIST) tb/scan_shift_tb.sv > $(VERIFY_DIR)/scan_shift.f
	$(call verify_run,scan_shift,$(SIMULATE_NETLIST) -f $(VERIFY_DIR)/scan_shift.f --top scan_shift_tb \
	  +scan_cells=$$(grep -c '^ *SDFH' $(LAYOUT_NETLIST)) +scan_pairs=$(LAYOUT_NETLIST:.v=.pairs),SCAN SHIFT PASS)

# Check that no control output is unknown after reset, in the RTL and the synthesized netlist
reset-xcheck: $(FLOW_DIR)/synth.v $(CELL_MODELS)
	@printf '%s\n' $(MACRO_MODELS) $(RTL_FILES) tb/reset_xcheck_tb.sv > $(VERIFY_DIR)/reset_rtl.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(FLOW_DIR)/synth.v tb/reset_xcheck_tb.sv > $(VERIFY_DIR)/reset_netlist.f
	$(call verify_run,reset_rtl,$(SIMULATE) -f $(VERIFY_DIR)/reset_rtl.f --top reset_xcheck_tb,RESET CHECK PASS)
	$(call verify_run,reset_netlist,$(SIMULATE_NETLIST) -f $(VERIFY_DIR)/reset_netlist.f --top reset_xcheck_tb,RESET CHECK PASS)

# Run one check with its log, and pass only on its pass line.
define verify_run
	@echo "verify: $(1) (log in $(VERIFY_DIR)/$(1).log)"
	@$(2) > $(VERIFY_DIR)/$(1).log 2>&1 && grep -qx '$(3)' $(VERIFY_DIR)/$(1).log \
	  || { tail -n 20 $(VERIFY_DIR)/$(1).log; exit 1; }
	@tail -n 2 $(VERIFY_DIR)/$(1).log
endef

# netlist of the layout, with the scan pins paired by height
$(LAYOUT_NETLIST): $(LAYOUT_DATABASE) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(PLACE_ROUTE) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

# the same netlist with each clock gate copy folded into its source
$(LAYOUT_FOLDED): $(LAYOUT_DATABASE) scripts/fold_clock_gates.tcl
	@mkdir -p $(@D)
	FOLD_DATABASE=$< FOLD_NETLIST=$@ $(PLACE_ROUTE) scripts/fold_clock_gates.tcl > $(@D)/folded.log 2>&1 \
	  || { tail -n 20 $(@D)/folded.log; exit 1; }

# Kit cell models under the LVT and SLVT names
# The kit models RVT names only. The LVT copy leaves the clock gates under
# their RVT names, since tb/models holds the clock gate cell.
$(VERIFY_DIR)/cells/cells_L.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed '/^module ICG/! s/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(VERIFY_DIR)/cells/cells_SL.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# hand-off views
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/minette_dup,.lef .v .sdc _slow.lib _fast.lib _slow.spef _fast.spef \
  _slow_clock.txt _fast_clock.txt)

.PHONY: handoff report-banks check-views

$(eval $(call inputs_stamp,handoff,$(FLOW_DIR)/eco.odb flow/handoff.tcl constraints/func.sdc $(TOOL_FILES)))

# Write each corner's views in a session of its own.
$(HANDOFF_VIEWS) &: $(FLOW_DIR)/handoff.inputs
	$(call run_stage,handoff_slow,env CORNER=slow $(PLACE_ROUTE) flow/handoff.tcl)
	$(call run_stage,handoff_fast,env CORNER=fast $(PLACE_ROUTE) flow/handoff.tcl)

$(HANDOFF_DIR)/minette_dup.gds: $(FLOW_DIR)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

# Report each bank's distance from the lanes and its slack out and back.
report-banks: $(FLOW_DIR)/eco.odb | $(FLOW_LOGS)
	@echo "flow: banks (log in $(FLOW_LOGS)/banks.log)"
	@$(PLACE_ROUTE) scripts/report_banks.tcl > $(FLOW_LOGS)/banks.log 2>&1; status=$$?; \
	  sed -n '/^report_banks/,$$p' $(FLOW_LOGS)/banks.log; exit $$status

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/minette_dup.gds report-banks
	cp $(FLOW_DIR)/reports/banks.txt $(HANDOFF_DIR)/banks.txt

# Read the views as chip integration does and time the block's ports in a
# test top, one corner a session. VIEWS_DIR names other views.
VIEWS_DIR ?= $(HANDOFF_DIR)

check-views: | $(FLOW_LOGS)
	@status=0; \
	for corner in slow fast; do \
	  log=$(FLOW_LOGS)/views_$$corner.log; \
	  echo "flow: views at the $$corner corner (log in $$log)"; \
	  { env VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_WORK=$(FLOW_DIR)/views \
	      $(PLACE_ROUTE) scripts/check_views.tcl 2>&1; echo $$? > $$log.status; } \
	    | tee $$log | grep --line-buffered '^check_views'; \
	  [ "$$(cat $$log.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Draw the small layout picture of the README from the routed design
doc/layout.png: $(FLOW_DIR)/eco.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/eco.def PICTURE_PNG=$(FLOW_DIR)/layout_full.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	convert $(FLOW_DIR)/layout_full.png -resize 1200x $@
