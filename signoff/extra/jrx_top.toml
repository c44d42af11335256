# The kit's extra DRC rules on the top's final GDS, run with --only drc in a configuration of
# its own: the top's whole sign-off leaves them out (signoff/jrx_top.toml gives the reason), and
# stays as it is. The files and macros are those of the top's whole sign-off.
include = "signoff/jrx_top.limits.toml"
name = "jrx_top"
design = "designs/jrx_top.json"
patience = 6

[files]
synth = "build/jrx_top/synth/jrx_top.v"
def = "build/jrx_top/final.def"
gds = "build/jrx_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/jrx_sram_fault_model.sv"]

[[macro]]
name = "jrx_link"
lef = "build/abstract/jrx_link.lef"
gds = "build/jrx_link/final.gds"
lib = { slow = "build/abstract/jrx_link_slow.lib", typical = "build/abstract/jrx_link_typ.lib", fast = "build/abstract/jrx_link_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[decks]
extra_rules = true
