# Chip top of the 110 MHz grade: release 1.0's chip netlist, pads and
# floorplan around the grade's core
include = "signoff/tofh_chip_110.limits.toml"
design = "designs/tofh_chip_110.json"

# The core's views and layout, as the ECO's stages leave them
[vars]
core_views = "build/tofh_core_110/views"
core_gds = "build/tofh_core_110/final/tofh_core.gds"

# The flow reads the kit's own technology, cell and pad LEF, whose via rules
# the chip's DEF names, and the platform's bond pad.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The chip's stages run again on the grade's core abstract, in a folder
# of their own.
[files]
synth = "build/tofh_chip_110/synth/tofh_chip.v"
def = "build/tofh_chip_110/final/tofh_chip.def"
gds = "build/tofh_chip_110/final/tofh_chip.gds"

# The grade keeps release 1.0's chip netlist, pads and core placement.
# Only the routes at the core's east edge follow the grade's abstract.
[frozen]
start = "build/tofh_chip/final/tofh_chip.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
reason = "the grade changes only the core block; the chip keeps release 1.0's netlist, pad ring, core placement, pins and outline, and routes again only where the core's abstract changed"

# Corners
# The kit's three, with the pads' Liberty of the same conditions, time the
# functional mode. Scan shift gets a slow and a fast corner of its own with
# the same libraries, because a corner's Liberty serves every mode that
# uses it, and the core's views differ between the modes.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The core as a hardened block, with its views of each mode and corner. The
# typical corner serves power and clock slew, in the functional mode only.
[[macro]]
name = "tofh_core"
lef = "$core_views/tofh_core.lef"
gds = "$core_gds"
report = "build/signoff/tofh_core_110/report.json"

[macro.lib]
slow_1p08V_125C = "$core_views/tofh_core_func_slow.lib"
typ_1p20V_25C = "$core_views/tofh_core_func_typ.lib"
fast_1p32V_m40C = "$core_views/tofh_core_func_fast.lib"
shift_slow_1p08V_125C = "$core_views/tofh_core_shift_slow.lib"
shift_fast_1p32V_m40C = "$core_views/tofh_core_shift_fast.lib"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tofh_chip.func_110.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/tofh_chip.shift_110.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_fast_1p32V_m40C"]

# Supply pads
# Every core supply pad feeds the ring through a join of its own, and the
# sources sit on those joins, one a pad: TopMetal2 for the VDD pads and for
# the VSS pads of the west and east sides, TopMetal1 for the VSS pads of the
# north and south sides. The points must move with the pads when the die
# changes size.
# Power at the product's clocks, with clk_link held at 10 ns, as for the core.
[power]
workload = "test=workload +link_period_ns=10"
sources.VDD = [["TopMetal2", 1300.0, 2808.75], ["TopMetal2", 308.25, 1817.0],
               ["TopMetal2", 2808.75, 1817.0], ["TopMetal2", 1300.0, 308.25]]
sources.VSS = [["TopMetal1", 1920.0, 2791.0], ["TopMetal2", 326.0, 1197.0],
               ["TopMetal2", 2791.0, 1197.0], ["TopMetal1", 1920.0, 326.0]]

# Every output drives 10 pF on the board through a 30 mA pad. Its Liberty
# limits (2.6 pF and 2.5 ns) lie below that load, although its tables reach
# it, and no pad of the kit meets the board load within its limits.
[[timing.macro_pin]]
name = ["u_pad_rdo_clk/pad", "u_pad_rdo_valid/pad", "g_pad_rdo_data*.u_pad/pad", "u_pad_spi_miso/pad",
        "u_pad_irq/pad"]
reason = "the board's 10 pF lies above the 30 mA pad's Liberty limits of 2.6 pF and 2.5 ns, though within its tables, and no output pad of the kit has a higher limit"

# Clock-domain crossings
# The resets enter the core block, whose own sign-off checks the
# synchronizers behind its pins; the chip sees only the block's boundary.
[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n"]
to = ["u_core.rst_n", "u_core.link_rst_n"]
reason = "asynchronous resets into the core block, whose reset and link reset synchronizers pass the core's own crossings check"
