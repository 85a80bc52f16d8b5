# Checks of the last netlist

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4
# The netlist checks read the routed design
CHECK_STAGE ?= route
LAST_DB = $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_NETLIST = $(CHECKS_DIR)/netlist/$(DESIGN).v
EQUIV_NETLIST = $(CHECKS_DIR)/netlist/$(DESIGN).equiv.v
SCAN_OUTPUTS = scan_out*
# The scan chains are stitched at placement, and the ECO revision keeps the base's
SCAN_REPORT = $(BASE_BUILD)/place/place.log
export CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: netlist equiv test-equiv scan-check test-scan-check xcheck xcheck-netlist test-xcheck-netlist

# Netlist of the last layout, and a copy without the scan outputs
$(CHECK_NETLIST) $(EQUIV_NETLIST) &: $(LAST_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(LAST_DB) NETLIST_OUT=$(CHECK_NETLIST) EQUIV_NETLIST_OUT=$(EQUIV_NETLIST) SCAN_OUTPUTS='$(SCAN_OUTPUTS)' \
	    $(PNR) -log $(@D)/netlist.log scripts/write_netlist.tcl
netlist: $(CHECK_NETLIST)

# Scan shift through every chain, and its check on a broken chain
scan-check: $(CHECK_NETLIST)
	scripts/scan_shift $(CHECK_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/scan

test-scan-check: $(CHECK_NETLIST)
	scripts/scan_shift --broken $(CHECK_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/scan_broken

# Unknowns on the control outputs after reset, on the RTL with its own check on a missing reset
xcheck:
	scripts/xcheck.sh $(BUILD)/checks/xcheck_rtl

# Unknowns on the control outputs after reset, and the check on a flip-flop without reset
xcheck-netlist: $(CHECK_NETLIST)
	scripts/xcheck_netlist $(CHECK_NETLIST) $(CHECKS_DIR)/xcheck

test-xcheck-netlist: $(CHECK_NETLIST)
	scripts/xcheck_netlist --unreset ps_valid $(CHECK_NETLIST) $(CHECKS_DIR)/xcheck_unreset

# Clock gate of a clip lane on the RTL, and its check on each planted fault
GATING_DIR = build/checks/gating
GATING_FAULTS = lane_window_stuck lane_in_reset_stuck

.PHONY: gating-check test-gating-check

gating-check:
	scripts/gating_check.sh $(GATING_DIR)/rtl

test-gating-check:
	@for fault in $(GATING_FAULTS); do \
	    echo "test-gating-check: $$fault, expected to fail"; \
	    if scripts/gating_check.sh $(GATING_DIR)/$$fault --patch tests/faults/$$fault.patch; then \
	        echo "test-gating-check: FAIL: $$fault went unseen"; exit 1; \
	    fi; \
	    for twiddled in 1 0; do \
	        grep -qE '^GATING FAIL: .* [1-9][0-9]* pulses outside the window' $(GATING_DIR)/$$fault/twiddled_$$twiddled.log || \
	            { echo "test-gating-check: FAIL: $$fault, TWIDDLED $$twiddled did not fail on a pulse outside the window"; exit 1; }; \
	    done; \
	done
	@echo "test-gating-check: PASS"

include tools/checks.mk
