# Core partition: all logic and the nine SRAMs
include = "signoff/tofh_core.limits.toml"
design = "designs/tofh_core.json"

[files]
synth = "build/tofh_core/synth/tofh_core.v"
def = "build/tofh_core/final/tofh_core.def"
gds = "build/tofh_core/final/tofh_core.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tofh_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tofh_core.shift.sdc"]

# The kit's corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
