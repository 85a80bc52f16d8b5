include = "signoff/bonnethead_par.limits.toml"
design = "design.json"

[files]
synth = "build/bonnethead_par/synth/bonnethead_par.v"
def = "build/bonnethead_par/final/bonnethead_par.def"
gds = "build/bonnethead_par/final/bonnethead_par.gds"

# Functional mode: scan_en and test_mode held low by case analysis (TEST_PORTS)
[[mode]]
name = "func"
sdc = ["constraints/bonnethead_par.func.sdc"]
vars = { TEST_PORTS = "held" }

# Scan shift at 25 MHz on both clocks, scan_en and test_mode held high
[[mode]]
name = "shift"
sdc = ["constraints/bonnethead_par.shift.sdc"]

# The layout's LEF copy gives each input pin a gate area, so that antenna repair sees the nets into it
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bonnethead_par/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAMs' Liberty limits the slew on address and mask pins to 0.04 ns, the end of its tables, which no cell of the kit meets; the constraints hold these pins to the design's 0.75 ns instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains after a first placement; scan_out is tied low in the RTL"
