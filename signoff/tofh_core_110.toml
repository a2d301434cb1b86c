# Core partition of the 110 MHz grade: release 1.1's finished core with
# the grade's timing changes
include = "signoff/tofh_core_110.limits.toml"
design = "designs/tofh_core_110.json"

# Synthesis of release 1.1's RTL at the grade's period is the reference
# of the equivalence checks; the layout starts from release 1.1's core.
[files]
synth = "build/tofh_core_110/synth/tofh_core.v"
def = "build/tofh_core_110/final/tofh_core.def"
gds = "build/tofh_core_110/final/tofh_core.gds"

# The grade starts from release 1.1's finished core. Its changes move,
# size and remove buffers and move one register's clock pin up the tree,
# so the logic, the ports and the outline stay.
[frozen]
start = "build/tofh_core_eco1/final/tofh_core.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "a timing ECO on release 1.1's finished core: buffers and delay cells are moved, sized or removed, and the function, ports, pins and outline stay"

# The layout is built on the kit's own technology LEF, whose via rules
# include the TopMetal1 via array of the power grid
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets at the core's pins: the chip's budgets moved across the pads,
# as derived in the core's constraints
[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func"]
input_ns = [0.95, 5.2]
against = "pin"

[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [-0.05, 16.7]
against = "pin"

# Against spi_sck's falling edge, 20 ns after the rising edge of the chip's budget
[[timing.port]]
name = ["spi_cs_n"]
modes = ["func"]
input_ns = [-20.05, -3.3]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [1.5, 20.8]
against = "pin"

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [1.5, 14.8]
against = "pin"

[[timing.port]]
name = ["rdo_data*", "rdo_valid"]
modes = ["func"]
output_ns = [-2.21, 5.19]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.05, 10.7]
output_ns = [1.5, 14.8]
against = "pin"

# An input pad drives each input, and each output drives a pad pin and its wire
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 60.0

[[mode]]
name = "func"
sdc = ["constraints/tofh_core.func_110.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tofh_core.shift_110.sdc"]

# Power at the product's clocks: the workload run with clk_link held at
# 10 ns by +link_period_ns. The bench's own workload run keeps the link a
# little faster than clk_core, so that its throughput window never runs dry.
[power]
workload = "test=workload +link_period_ns=10"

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

# Scan
# The chains and their lockup latches are stitched after the first global
# placement, so the synthesized netlist has neither. Each lockup latch
# holds the last bit of a chain segment for half a shift cycle where the
# chain changes clock branch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments on different clock branches"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains and lockup latches are stitched in the layout flow after the first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage*", "u_clock_reset.u_link_reset_sync.stage*",
      "u_clock_reset.u_spi_reset_sync.stage*"]
modes = ["func"]
reason = "rst_n asserts at once in every domain and each synchronizer releases it on its own clock"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_clock_reset.u_link_rst_sync_core.stage1", "u_clock_reset.u_link_rst_sync_link.stage1"]
modes = ["func"]
reason = "link_rst_n reaches clk_link and clk_core through a plain two-stage synchronizer in each"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_regfile.u_select_sync.stage1"]
reason = "spi_cs_n is an asynchronous pin, sampled in clk_core to see the frame boundary"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.read_gray", "u_event_fifo.write_gray", "u_link_rx.drop_count_gray"]
reason = "Gray-coded FIFO pointers and dropped-word count"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.read_ready", "u_link_rx.receiver_ready", "u_regfile.acknowledge_toggle",
        "u_spi_target.request_toggle"]
reason = "single-bit ready flags and the SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_spi_target.request_address", "u_spi_target.request_data", "u_spi_target.request_write"]
reason = "the SPI request is held still from before its toggle leaves until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
to = ["u_spi_target.miso_shift"]
reason = "read data are held still, and loaded into the shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_target.miso_shift", "u_spi_target.shift_data", "u_spi_target.edge_count"]
modes = ["func"]
reason = "rst_n clears the SPI shift register and edge counter together with spi_cs_n high; a frame that runs when rst_n rises is ignored, because the core takes no request before it has seen spi_cs_n high, and a later frame releases them on spi_cs_n, timed as recovery and removal against spi_sck"
