# Bonnethead-PAR build

DESIGN = bonnethead_par
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include tools/tools.mk
include flow/config.mk

OPENROAD = openroad -no_init -no_splash -exit
PYTHON = python3
STAMP = $(PYTHON) scripts/stamp.py
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# The stand-in (STANDIN=1) has the top's ports and the twelve macros only, so it stops at the floorplan
ifeq ($(STANDIN),1)
BUILD = build/standin
LAST_STAGE = floorplan
else
BUILD = build/$(DESIGN)
LAST_STAGE = place
endif
export NETLIST = $(BUILD)/synth/$(DESIGN).v
LAST_DEF = $(BUILD)/$(LAST_STAGE)/$(DESIGN).def

export FLOW_DIR = flow
export VIEWS_DIR = $(BUILD)/views
export SDC_FILE = constraints/$(DESIGN).func.sdc
export THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
               || { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$'; })
SRAM_VIEWS = $(VIEWS_DIR)/$(SRAM_NAME).lib $(VIEWS_DIR)/$(SRAM_NAME).lef
FLOW_COMMON = flow/config.mk flow/setup.tcl $(SDC_FILE) $(SRAM_VIEWS) $(TECH_LEF) $(SC_LEF)

.PHONY: all views synth units floorplan place model bench signoff-early check-floorplan test-check-floorplan \
        picture ir ci signoff clean FORCE
all: place

# Run-time views
$(BUILD)/views/inputs.sha: FORCE
	@$(STAMP) $@ flow/views.tcl $(SRAM_LEF) $(SRAM_LIB)

$(SRAM_VIEWS): $(BUILD)/views/inputs.sha
	tclsh flow/views.tcl
	@touch $(SRAM_VIEWS)
views: $(SRAM_VIEWS)

# Synthesis
ifeq ($(STANDIN),1)
$(NETLIST): rtl/$(DESIGN).sv scripts/standin_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/standin_netlist.py $< $@
else
$(BUILD)/synth/inputs.sha: $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) flow/config.mk $(SRAM_VIEWS) -- '$(SYNTH_VERSION)' '$(RTL_FILES)'

$(NETLIST): $(BUILD)/synth/inputs.sha $(SRAM_VIEWS)
	@mkdir -p $(@D)
	RTL_FILES='$(RTL_FILES)' RESULTS_DIR=$(@D) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(@D)/synth.log
endif
synth: $(NETLIST)

# Cells by unit, from a build that keeps the modules
$(BUILD)/units/cells.rpt: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	RTL_FILES='$(RTL_FILES)' RESULTS_DIR=$(@D) SYNTH_HIERARCHY=1 $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1
	$(PYTHON) scripts/cell_counts.py --lef $(SC_LEF) --lef $(SRAM_LEF) $(@D)/$(DESIGN).v | tee $(@D)/units.rpt
units: $(BUILD)/units/cells.rpt

# Floorplan: outline, macros, keep-outs, taps, grid and pins
$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl -- '$(PNR_VERSION)'

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	@mkdir -p $(@D)
	RESULTS_DIR=$(@D) $(PNR) -log $(@D)/floorplan.log flow/floorplan.tcl
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# Placement: scan swap, global placement, scan stitch, repair, detailed placement
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/pins.tcl -- '$(PNR_VERSION)'

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb RESULTS_DIR=$(@D) $(PNR) -log $(@D)/place.log flow/place.tcl
place: $(BUILD)/place/$(DESIGN).odb

# Static drop on the placed grid
ir: place
	@mkdir -p $(BUILD)/ir
	INPUT_DB=$(BUILD)/place/$(DESIGN).odb RESULTS_DIR=$(BUILD)/ir $(PNR) -log $(BUILD)/ir/ir.log flow/ir.tcl

# Picture of the last layout
picture: $(LAST_STAGE)
	DEF=$(LAST_DEF) PICTURE=$(BUILD)/$(DESIGN).png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Own floorplan check, and its check on bad inputs
check-floorplan: test-check-floorplan $(LAST_STAGE)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(LAST_DEF)

test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --self-test

# Reference model and bench
model:
	model/run_model.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# Sign-off
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def

signoff:
	signoff run $(SIGNOFF_CONFIG)

ci: test-check-floorplan check-floorplan signoff-early bench

clean:
	rm -rf $(BUILD)
