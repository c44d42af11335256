include = "signoff/jrx_link.limits.toml"
design = "designs/jrx_link.json"

[files]
synth = "build/jrx_link/synth/jrx_link.v"
def = "build/jrx_link/final.def"
gds = "build/jrx_link/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/jrx_sram_fault_model.sv"]

[[mode]]
name = "func"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "shift" }
