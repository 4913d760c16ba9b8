# Minette-DUP build

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/minette_dup.toml
BENCH_RUNS = $(shell cat tb/runs.txt)
SIM_DIR = build/sim
SIM_FILES = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/icg_cell.sv \
  $(RTL_FILES) tb/minette_dup_tb.sv

.PHONY: all test ci bench cases model-test model early signoff signoff-only

all: place

# Run the checks that every landing must pass
test: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/test

ci: test place check-floorplan
	python3 scripts/flow_gate.py $(FLOW_DIR)/reports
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

# Check the protocol models (outside CI)
model:
	bash model/murphi/run.sh

# Judge constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# Build the layout to GDS and run the whole sign-off and the project's own
# checks. Every check runs, and the target fails if any of them does.
SIGNOFF_CORES ?= 4

signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k check-floorplan check-chains check-clock reset-xcheck scan-shift equiv report-banks \
	  LAYOUT_DATABASE=$(FLOW_DIR)/detail.odb || status=1; \
	exit $$status

# Draw the small layout picture of the README from the placed design
doc/layout.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(FLOW_DIR)/layout_full.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	convert $(FLOW_DIR)/layout_full.png -resize 1200x $@
