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

include tools/checks.mk
