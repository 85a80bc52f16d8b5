include = "signoff/bonnethead_par.limits.toml"
design = "design.json"

[files]
synth = "build/bonnethead_par/synth/bonnethead_par.v"
def = "build/bonnethead_par/final/bonnethead_par.def"
gds = "build/bonnethead_par/final/bonnethead_par.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
