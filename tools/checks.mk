# Equivalence check of the last netlist

EQUIV_DIR = $(CHECKS_DIR)/equiv
EQUIV_REF = $(EQUIV_DIR)/ref/$(DESIGN).v
EQUIV_STAGES = $(EQUIV_DIR)/stages/ladder.txt
# A machine half as slow again needs about 4,100 s for the 2,725 s that the metal revision took here (run 19)
EQUIV_WALL ?= 7200
export EQUIV_WALL CHECK_THREADS

# Synthesis again, with its inner stages as hints
$(EQUIV_STAGES): $(SYNTH_DIR)/inputs.sha $(SRAM_VIEWS) tools/equiv_synth.tcl tools/synth.tcl
	@rm -rf $(EQUIV_DIR)/stages $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/synth
	RTL_FILES='$(RTL_FILES)' RESULTS_DIR=$(EQUIV_DIR)/synth STAGES_DIR=$(EQUIV_DIR)/stages THREADS=$(CHECK_THREADS) \
	    $(SYNTH) tools/equiv_synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/$(DESIGN).v $(NETLIST); then echo "equiv: stages are of the flow's netlist"; \
	 else echo "equiv: stages are of a netlist unlike the flow's, and guide the check less"; fi

# Reference from the RTL, without the scan outputs that the RTL ties low
$(EQUIV_REF): $(RTL_FILES) $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) --lib $(LIB_SLOW) --lib $(VIEWS_DIR)/$(SRAM_NAME).lib \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref.log; exit 1; }

# Proof of the last netlist, and its check on a netlist with one gate changed
equiv: $(EQUIV_NETLIST) $(EQUIV_REF) $(EQUIV_STAGES)
	DESIGN=$(DESIGN) tools/equiv.sh $(EQUIV_DIR) $(EQUIV_NETLIST)

test-equiv: $(EQUIV_NETLIST) $(EQUIV_REF) $(EQUIV_STAGES)
	DESIGN=$(DESIGN) tools/equiv.sh --mutate $(EQUIV_DIR) $(EQUIV_NETLIST)
