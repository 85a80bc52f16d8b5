# Bonnethead-PAR build

DESIGN = bonnethead_par
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include tools/tools.mk
include flow/config.mk
include eco/config.mk
include metal/config.mk

OPENROAD = openroad -no_init -no_splash -exit
PYTHON = python3
STAMP = $(PYTHON) scripts/stamp.py
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# The stand-in (STANDIN=1) has the top's ports and the twelve macros only, so it stops at the floorplan.
# The I/O ECO revision (REVISION=eco) starts from the base's final database.
BASE_BUILD = build/$(DESIGN)
ifeq ($(STANDIN),1)
BUILD = build/standin
LAST_STAGE = floorplan
else ifeq ($(REVISION),eco)
BUILD = build/$(DESIGN)_eco
LAST_STAGE = route
else ifeq ($(REVISION),metal)
BUILD = build/$(DESIGN)_metal
LAST_STAGE = route
else
BUILD = $(BASE_BUILD)
LAST_STAGE = place
endif
# The ECO revision keeps the base's RTL, and so its synthesized netlist; the metal revision's
# netlist is that of the RTL in this tree
ifneq ($(filter eco metal,$(REVISION)),)
SYNTH_DIR = $(BASE_BUILD)/synth
else
SYNTH_DIR = $(BUILD)/synth
endif
export NETLIST = $(SYNTH_DIR)/$(DESIGN).v
LAST_DEF = $(BUILD)/$(LAST_STAGE)/$(DESIGN).def

export FLOW_DIR = flow
export VIEWS_DIR = $(BUILD)/views
ifneq ($(filter eco metal,$(REVISION)),)
export SDC_FILE = $(BUILD)/constraints/$(DESIGN).func.sdc
else
export SDC_FILE = constraints/$(DESIGN).func.sdc
endif
export THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
               || { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$'; })
SRAM_VIEWS = $(VIEWS_DIR)/$(SRAM_NAME).lib $(VIEWS_DIR)/$(SRAM_NAME).lef
FLOW_COMMON = flow/config.mk flow/setup.tcl $(SDC_FILE) $(SRAM_VIEWS) $(TECH_LEF) $(SC_LEF)

.PHONY: check-spares test-check-spares def-digests start metal-paths metal-picture metal-mutants test-metal-mutants metal-report signoff-base check-frozen-grid-metal compare-cones compare-cones-metal test-compare-cones
.PHONY: all views synth units floorplan place cts route final eco check-frozen-grid test-check-frozen-grid model bench signoff-early check-floorplan test-check-floorplan \
        picture picture-route metal clock-check test-clock-check check-route test-check-route ir ci signoff clean FORCE
all: place

# Run-time views
$(BUILD)/views/inputs.sha: FORCE
	@$(STAMP) $@ flow/views.tcl $(SRAM_LEF) $(SRAM_LIB) -- '$(SRAM_INPUT_SLEW)'

$(SRAM_VIEWS): $(BUILD)/views/inputs.sha
	tclsh flow/views.tcl
	@touch $(SRAM_VIEWS)
views: $(SRAM_VIEWS)

# Synthesis
ifeq ($(STANDIN),1)
$(NETLIST): rtl/$(DESIGN).sv scripts/standin_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/standin_netlist.py $< $@
else ifeq ($(filter eco metal,$(REVISION)),)
$(SYNTH_DIR)/inputs.sha: $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) flow/config.mk $(SRAM_VIEWS) -- '$(SYNTH_VERSION)' '$(RTL_FILES)'

$(NETLIST): $(SYNTH_DIR)/inputs.sha $(SRAM_VIEWS)
	@mkdir -p $(@D)
	RTL_FILES='$(RTL_FILES)' RESULTS_DIR=$(@D) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(@D)/synth.log
endif
synth: $(NETLIST)

# Cells by unit, from a build that keeps the modules
$(BUILD)/units/cells.rpt: $(SYNTH_DIR)/inputs.sha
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
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/pins.tcl -- '$(PNR_VERSION)'

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb RESULTS_DIR=$(@D) $(PNR) -log $(@D)/place.log flow/place.tcl
place: $(BUILD)/place/$(DESIGN).odb

# Clock tree: trunk, trees, repair at both corners
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/cts.tcl -- '$(PNR_VERSION)' '$(LAYOUT_CORNERS)'

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/place/$(DESIGN).odb RESULTS_DIR=$(@D) CORNERS='$(LAYOUT_CORNERS)' \
	    $(PNR) -log $(@D)/cts.log flow/cts.tcl
cts: $(BUILD)/cts/$(DESIGN).odb

ifneq ($(filter eco metal,$(REVISION)),)
# I/O ECO and metal revision: the base's constraints with the I/O revision's port budgets
$(BUILD)/constraints/$(DESIGN).func.sdc: constraints/$(DESIGN).func.sdc eco/constraints.patch
	@mkdir -p $(@D)
	patch -s -o - $< eco/constraints.patch > $@

$(BUILD)/constraints/$(DESIGN).shift.sdc: constraints/$(DESIGN).shift.sdc
	@mkdir -p $(@D)
	cp $< $@

endif

ifeq ($(REVISION),metal)
# Metal revision: the patch on the start's final database, in place of placement, tree and routing
# The patch is connected on the start's database, the touched nets are routed in a session of their
# own in which every other net is held as a special net, their routes are spliced into the patched
# layout, and met1 to met4 are filled again.
$(BUILD)/route/inputs.sha: $(START_FINAL)/$(DESIGN).odb $(SDC_FILE) $(BUILD)/constraints/$(DESIGN).shift.sdc $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) metal/metal.tcl metal/patch.tcl metal/route.tcl metal/finish.tcl metal/config.mk \
	    scripts/splice_routes.py $(METAL_ROUTE) $(FILL_RULES) flow/route_report.tcl -- '$(PNR_VERSION)' '$(LAYOUT_CORNERS)'

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; \
	    json.dump(rules, open(sys.argv[2], "w"), indent=1)' $(FILL_RULES) $(@D)/fill.json
	INPUT_DB=$(START_FINAL)/$(DESIGN).odb RESULTS_DIR=$(@D) CORNERS='$(LAYOUT_CORNERS)' METAL_DIR=metal \
	    $(PNR) -log $(@D)/patch.log metal/metal.tcl
	INPUT_DEF=$(@D)/patched.def RESULTS_DIR=$(@D) CORNERS='$(LAYOUT_CORNERS)' \
	    $(PNR) -log $(@D)/route.log metal/route.tcl
	$(PYTHON) scripts/splice_routes.py --start $(START_FINAL)/$(DESIGN).def $(@D)/patched.def $(@D)/routed_touched.def \
	    $(@D)/nets.txt --freed $(@D)/freed.txt $(@D)/routed.def
	INPUT_DEF=$(@D)/routed.def RESULTS_DIR=$(@D) CORNERS='$(LAYOUT_CORNERS)' \
	    $(PNR) -log $(@D)/finish.log metal/finish.tcl
else ifeq ($(REVISION),eco)
# I/O ECO: the script on the base's final database, in place of placement, tree and routing
$(BUILD)/route/inputs.sha: $(BASE_BUILD)/final/$(DESIGN).odb $(SDC_FILE) $(BUILD)/constraints/$(DESIGN).shift.sdc $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) eco/eco.tcl eco/config.mk $(ECO_REPAIR) flow/route_report.tcl -- '$(PNR_VERSION)' '$(LAYOUT_CORNERS)'

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BASE_BUILD)/final/$(DESIGN).odb RESULTS_DIR=$(@D) CORNERS='$(LAYOUT_CORNERS)' \
	    $(PNR) -log $(@D)/route.log eco/eco.tcl
else
# Routing: global route, repair, antennas, decap, detailed route, fill
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/route.tcl flow/route_report.tcl -- '$(PNR_VERSION)' '$(LAYOUT_CORNERS)'

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/cts/$(DESIGN).odb RESULTS_DIR=$(@D) CORNERS='$(LAYOUT_CORNERS)' \
	    $(PNR) -log $(@D)/route.log flow/route.tcl
endif
route: $(BUILD)/route/$(DESIGN).odb

# Final database, netlist, constraints and abstract
FINAL = $(BUILD)/final
VIEW_CORNERS = ss tt ff
$(FINAL)/inputs.sha: $(BUILD)/route/$(DESIGN).odb $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/final.tcl -- '$(PNR_VERSION)'

$(FINAL)/$(DESIGN).odb: $(FINAL)/inputs.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/route/$(DESIGN).odb RESULTS_DIR=$(@D) $(PNR) -log $(@D)/final.log flow/final.tcl

# Parasitics and timing view of each corner, from constraints without the slow library's drivers
$(FINAL)/$(DESIGN).views.sdc: $(SDC_FILE) $(FINAL)/$(DESIGN).odb
	grep -v '^ *set_driving_cell' $< > $@

$(FINAL)/$(DESIGN).%.lib: $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).views.sdc
	INPUT_DB=$< RESULTS_DIR=$(@D) CORNERS=$* FINAL_CORNER=$* SDC_FILE=$(FINAL)/$(DESIGN).views.sdc \
	    $(PNR) -log $(@D)/final.$*.log flow/final.tcl

# Stream-out with the kit's layouts
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb flow/gds.py
	rm -f $@
	RESULTS_DIR=$(@D) klayout -zz -r flow/gds.py 2>&1 | tee $(@D)/gds.log
	test -s $@ && ! grep -q 'gds: FAIL' $(@D)/gds.log

final: $(FINAL)/$(DESIGN).gds $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN).$(corner).lib)

# I/O ECO revision: routed database, GDS and views, made from the base's final database
eco: final
	$(MAKE) REVISION=eco final

# Metal revision: routed database, GDS and views, made from the start's final database
metal: start
	$(MAKE) REVISION=metal final

# Picture of the ECO revision's routed layout
picture-eco: eco
	DEF=build/$(DESIGN)_eco/route/$(DESIGN).def PICTURE=build/$(DESIGN)_eco/$(DESIGN).route.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl

# Small pictures for the documents: both revisions routed, and the base's congestion map
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=5 $(OPENROAD) flow/picture.tcl
doc-pictures: final eco
	DEF=$(BASE_BUILD)/route/$(DESIGN).def PICTURE=doc/images/routed.png $(PICTURE_RUN)
	DEF=$(BASE_BUILD)/cts/$(DESIGN).def PICTURE=doc/images/congestion.png CONGESTION=1 $(PICTURE_RUN)
	DEF=build/$(DESIGN)_eco/route/$(DESIGN).def PICTURE=doc/images/eco_routed.png $(PICTURE_RUN)
	$(PYTHON) scripts/spare_picture.py $(BASE_BUILD)/final/$(DESIGN).def doc/images/spares.png --um-per-pixel 3

# Worst slack on the paths into the registers that the metal patch changed, from the sign-off's tables
metal-paths:
	$(PYTHON) scripts/changed_paths.py build/signoff/$(DESIGN)_metal/timing/func/ss_100C_1v60/sta.tsv \
	    build/signoff/$(DESIGN)_metal/timing/func/ff_n40C_1v95/sta.tsv

# Picture of the metal patch: the used spares in green, the touched and freed nets' wires in cyan
metal-picture:
	cat build/$(DESIGN)_metal/route/nets.txt build/$(DESIGN)_metal/route/freed.txt > build/$(DESIGN)_metal/route/nets_drawn.txt
	$(PYTHON) scripts/spare_picture.py build/$(DESIGN)_metal/final/$(DESIGN).def doc/images/metal_patch.png --um-per-pixel 1 \
	    --patch build/$(DESIGN)_metal/route/patch.rpt --nets build/$(DESIGN)_metal/route/nets_drawn.txt --window 550 540 2100 960

# Pictures of the routed layout and of global-route congestion
picture-route: route
	DEF=$(BUILD)/route/$(DESIGN).def PICTURE=$(BUILD)/$(DESIGN).route.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	DEF=$(BUILD)/cts/$(DESIGN).def PICTURE=$(BUILD)/$(DESIGN).congestion.png CONGESTION=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl

# Own clock tree check on the final layout, and its check on a bad input
clock-check: final
	$(PYTHON) scripts/clock_tree_check --results $(FINAL)

test-clock-check: final
	@echo "test-clock-check: a skew limit of 10 ps must fail"
	! $(PYTHON) scripts/clock_tree_check --results $(FINAL) --modes func --corners ss --max-skew 0.01
	@echo "test-clock-check: PASS, the check failed as it should"

# Verdict on the routed layout, and its check on bad inputs
check-route: test-check-route route
	$(PYTHON) scripts/check_route.py $(BUILD)/route

test-check-route:
	$(PYTHON) scripts/check_route.py --self-test

# Static drop on the placed grid
ir: place
	@mkdir -p $(BUILD)/ir
	INPUT_DB=$(BUILD)/place/$(DESIGN).odb RESULTS_DIR=$(BUILD)/ir $(PNR) -log $(BUILD)/ir/ir.log flow/ir.tcl

# Picture of the last layout
picture: $(LAST_STAGE)
	DEF=$(LAST_DEF) PICTURE=$(BUILD)/$(DESIGN).png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Own floorplan check on the final layout, and its check on bad inputs
check-floorplan: test-check-floorplan final
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --revision $(if $(REVISION),eco,base) $(FINAL)/$(DESIGN).def

test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --self-test

# Own spare-cell check on the final layout, and its check on two bad layouts
check-spares: final
	$(PYTHON) scripts/check_spares.py --lef $(SC_LEF) --report $(FINAL)/spares.rpt \
	    $(if $(filter metal,$(REVISION)),--patch $(BUILD)/route/patch.rpt) $(FINAL)/$(DESIGN).def

SPARE_FAULTS = missing-cluster:'cluster 5 at .*: missing' open-input:'spare_7_nand2_1_0/A: input left open'
test-check-spares: final
	@mkdir -p $(BUILD)/checks
	@for fault in $(SPARE_FAULTS); do \
	    bad=$${fault%%:*}; says=$${fault#*:}; copy=$(BUILD)/checks/spares_$$bad.def; \
	    $(PYTHON) scripts/check_spares.py --make-bad $$bad $(FINAL)/$(DESIGN).def $$copy || exit 1; \
	    if $(PYTHON) scripts/check_spares.py --lef $(SC_LEF) $(if $(filter metal,$(REVISION)),--patch $(BUILD)/route/patch.rpt) \
	        $$copy > $(BUILD)/checks/spares_$$bad.log; then \
	        echo "test-check-spares: FAIL: the $$bad layout passed"; rm -f $$copy; exit 1; \
	    fi; \
	    rm -f $$copy; \
	    grep -qE "FAIL: $$says" $(BUILD)/checks/spares_$$bad.log || \
	        { echo "test-check-spares: FAIL: the $$bad layout failed, but not on $$says"; exit 1; }; \
	    echo "test-check-spares: the $$bad layout failed as it should"; \
	done
	@echo "test-check-spares: PASS"

# Start of the metal revision: release 1.2 from its commit, built by its own scripts into a folder of
# its own, and shown equal to the I/O revision's layout of that release by its DEF digest
$(START_DIR)/commit.txt:
	rm -rf $(START_DIR)
	mkdir -p $(START_DIR)
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)
	echo $(START_COMMIT) > $@

start: $(START_DIR)/commit.txt
	$(MAKE) -C $(START_DIR) THREADS=$(THREADS) eco
	echo "$(START_DEF_SHA256)  $(START_FINAL)/$(DESIGN).def" | sha256sum -c

# Digests of both revisions' final DEF, by which a later release shows that it rebuilt this layout exactly
def-digests: final eco
	sha256sum $(BASE_BUILD)/final/$(DESIGN).def build/$(DESIGN)_eco/final/$(DESIGN).def

# Reference model and bench
model:
	model/run_model.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

# Sign-off
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def

# The project's own checks, beside the sign-off command
OWN_CHECKS = model test-check-floorplan check-floorplan test-check-route check-route \
    clock-check test-clock-check equiv scan-check test-scan-check xcheck xcheck-netlist test-xcheck-netlist \
    gating-check test-gating-check check-spares test-check-spares

# Own checks of the ECO revision: each check of the base's, run on the ECO's layout
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_OWN_CHECKS = eco-check-floorplan eco-check-route eco-clock-check eco-equiv eco-scan-check eco-xcheck-netlist eco-check-spares \
    test-check-frozen-grid check-frozen-grid

eco-%:
	$(MAKE) --no-print-directory REVISION=eco $*

# Supply wiring and SRAM places of the ECO revision against the base's, and the check on bad inputs
check-frozen-grid: eco
	$(PYTHON) scripts/check_frozen_grid.py $(BASE_BUILD)/final/$(DESIGN).def build/$(DESIGN)_eco/final/$(DESIGN).def

# Supply wiring and SRAM places of the metal revision against its start
check-frozen-grid-metal:
	$(PYTHON) scripts/check_frozen_grid.py $(START_FINAL)/$(DESIGN).def build/$(DESIGN)_metal/final/$(DESIGN).def

# Registers whose fan-in cones differ between the start's layout and the synthesis of this tree's
# RTL: the 18 bits of the clip count, its carry and bit 5 of the read data changed, and two are new
CONES_DIR = build/checks/cones
CONE_LIBS = --liberty $(LIB_TYPICAL) --liberty $(SRAM_LIB)
compare-cones: synth
	@mkdir -p $(CONES_DIR)
	$(PYTHON) scripts/eco_compare.py $(START_FINAL)/$(DESIGN).v $(NETLIST) $(CONE_LIBS) --ignore '^spare_' \
	    --report $(CONES_DIR)/changed.txt --expect 22

# The metal revision's netlist against the same synthesis, with the used spare flip-flops named as
# the registers that they stand for: no register may differ
compare-cones-metal:
	@mkdir -p $(CONES_DIR)
	$(PYTHON) scripts/eco_compare.py build/$(DESIGN)_metal/final/$(DESIGN).v $(NETLIST) $(CONE_LIBS) --ignore '^spare_' \
	    $(foreach pair,$(METAL_REGISTERS),--rename $(pair)) --report $(CONES_DIR)/metal.txt --expect 0

# Mutants of the release 1.3 logic, each of which the clip_count run must catch, and the check on a
# run that leaves some alive
metal-mutants:
	$(PYTHON) scripts/metal_mutants.py build/checks/metal_mutants

test-metal-mutants:
	! $(PYTHON) scripts/metal_mutants.py build/checks/metal_mutants_iter --test iter --seed 3
	@echo "test-metal-mutants: PASS, the iter run left mutants alive and the check failed"

# The comparison on a netlist with one gate changed, which must show a changed register
test-compare-cones: synth
	@mkdir -p $(CONES_DIR)
	$(PYTHON) scripts/eco_compare.py --mutate $(NETLIST) $(CONES_DIR)/mutant.v
	! $(PYTHON) scripts/eco_compare.py $(NETLIST) $(CONES_DIR)/mutant.v $(CONE_LIBS) --expect 0
	@echo "test-compare-cones: PASS, the changed gate was seen"

test-check-frozen-grid:
	$(PYTHON) scripts/check_frozen_grid.py --self-test

# Own checks of the metal revision: each check of the I/O revision's, run on the metal revision's layout
METAL_SIGNOFF_CONFIG = signoff/$(DESIGN)_metal.toml
METAL_OWN_CHECKS = test-compare-cones compare-cones compare-cones-metal metal-check-floorplan metal-check-route metal-clock-check \
    metal-equiv metal-scan-check metal-xcheck-netlist metal-check-spares test-check-frozen-grid check-frozen-grid-metal

metal-%:
	$(MAKE) --no-print-directory REVISION=metal $*

# Release 1.3: the start rebuilt from release 1.2's commit, the metal revision made from it, the own
# checks on its layout and the whole sign-off of it. RECORD=--record writes its figures into
# runs/signoff.csv. The base and the I/O revision are signed off at release 1.2.
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_OWN_CHECKS = model xcheck gating-check test-gating-check test-check-floorplan test-check-route metal-mutants test-metal-mutants \
    $(METAL_OWN_CHECKS) metal-test-clock-check metal-test-scan-check metal-test-xcheck-netlist metal-test-check-spares \
    metal-report

signoff:
	scripts/run_targets.sh own-checks metal $(SIGNOFF_OWN_CHECKS); own=$$?; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(RECORD); metal=$$?; \
	echo "signoff: own checks exit $$own, metal revision exit $$metal"; \
	test $$own -eq 0 -a $$metal -eq 0

# Both revisions of this tree's RTL from a clean build to GDS, the own checks on both layouts, and
# the whole sign-off of each, as for release 1.2. The two runs go one after the other: side by side
# they needed more than the machine's 48 GB, and the base's run was stopped for memory (run 08).
signoff-base:
	scripts/run_targets.sh own-checks final eco $(OWN_CHECKS) $(ECO_OWN_CHECKS); own=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(RECORD); base=$$?; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(RECORD); eco=$$?; \
	echo "signoff-base: own checks exit $$own, base exit $$base, ECO exit $$eco"; \
	test $$own -eq 0 -a $$base -eq 0 -a $$eco -eq 0

# Patch figures of the metal revision: nets rerouted, wire and fill against the start
metal-report:
	$(PYTHON) scripts/route_diff.py $(START_FINAL)/$(DESIGN).def build/$(DESIGN)_metal/final/$(DESIGN).def \
	    --nets build/$(DESIGN)_metal/route/nets.txt --report build/$(DESIGN)_metal/final/route_diff.rpt

# Continuous integration: bench and mutants, the flow through detailed routing, and the own checks
CI_TARGETS = bench mutants coverage signoff-early $(OWN_CHECKS) \
    eco-check-route eco-equiv test-check-frozen-grid check-frozen-grid \
    metal test-compare-cones compare-cones compare-cones-metal metal-check-route metal-check-spares \
    metal-mutants test-metal-mutants

ci:
	scripts/run_targets.sh ci $(CI_TARGETS)

clean:
	rm -rf $(BUILD)
include checks.mk
include handoff.mk
