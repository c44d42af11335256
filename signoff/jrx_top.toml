include = "signoff/jrx_top.limits.toml"
design = "designs/jrx_top.json"

[files]
synth = "build/jrx_top/synth/jrx_top.v"
def = "build/jrx_top/final.def"
gds = "build/jrx_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/jrx_sram_fault_model.sv"]

[[mode]]
name = "func"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }
