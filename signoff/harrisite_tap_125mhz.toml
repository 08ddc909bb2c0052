# Release 2.1: release 2.0's function with the timestamp offset of the 125 MHz grade, laid out anew in 2.0's outline
# and pins and timed at 125 MHz on the kit's installed libraries. The design description names the patched copies of
# the RTL and the bench, which make writes into the build folder, and gives the bench the 8.0 ns period.
include = ["signoff/harrisite_tap_125mhz.limits.toml"]
name = "harrisite_tap-125mhz"
design = "eco/speed/design.json"
patience = 3

# The released layout is the ECO stage's; a run on the routed layout before it gives -D layout=build/speed/pnr/final
[vars]
layout = "build/speed/final"

[files]
synth = "build/speed/synth/harrisite_tap.v"
def = "$layout.def"
gds = "$layout.gds"

[frozen]
start = "build/compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 drops into release 2.0's slot, so the chip's floorplan and its routes to the block stay as they are"

# The kit's installed standard-cell Liberty, which synthesis and every layout stage read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The SRAM's own views in the kit, as synthesis reads them
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The layout is built on the kit's own technology and cell LEFs, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func_125mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports outside shift keep the tester's 40% of their chain clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# The bench's short and order runs at 115 MHz's period as well, since the same layout serves that grade. With the
# core and receive clocks both at 8.0 ns the bench keeps one phase between them, and no run at 8.0 ns catches writer
# 7's bypass compare with a header pointer bit stuck (mutant 29) or the settings crossing's send with
# 'want_q & ~in_flight' stuck at 1 (control mutant 109), which the short run at 8.695 ns catches. The short run at
# seed 2 catches 29 at 8.0 ns, but sign-off's design check allows the bench no more than its twelve runs
# (release_10). The bench takes the first period that it is given, so these runs keep 8.695 ns.
[[extra_bench]]
top = "harrisite_tap_tb"
files = ["build/speed/src/model/tap_model_pkg.sv", "build/speed/src/tb/tap_scoreboard_pkg.sv", "build/speed/src/tb/harrisite_tap_tb.sv"]
inc = ["build/speed/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+period_ns=8.695 +test=short", "+period_ns=8.695 +test=order"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the two byte-address bits are ignored as the interface page states"

# Crossings between rx_clk and core_clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
to = ["u_time.u_pps_sync.stage1_q"]
reason = "1PPS comes from the chip's time reference with no relation to any clock"

[[crossing]]
scheme = "synchroniser"
from = ["gen_stream[*].u_ingress.u_fifo.write_gray_q", "gen_stream[*].u_ingress.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["gen_stream[*].u_ingress.frame_gray_q"]
reason = "Gray-coded frame number of the start-of-frame event, one bit changing per start"

[[crossing]]
scheme = "synchroniser"
from = ["gen_stream[*].u_ingress.u_settings.request_q", "gen_stream[*].u_ingress.u_settings.acknowledge_q", "gen_stream[*].u_ingress.u_settings.waiting_q"]
reason = "request and acknowledge toggles of the settings copy, and the flag of a copy that waits on the rx side"

[[crossing]]
scheme = "qualified"
from = ["gen_stream[*].u_ingress.u_settings.held_enable_q", "gen_stream[*].u_ingress.u_settings.held_gap_q", "gen_stream[*].u_ingress.u_settings.held_offset_q"]
reason = "settings held steady on the core side and taken on the rx side only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["gen_stream[*].u_ingress.u_fifo.entry_q"]
reason = "FIFO entries, read on the core side only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "axi_rst_n"]
reason = "block resets, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2_q", "gen_stream[*].u_ingress.rx_running_q"]
reason = "each domain's synchronized reset bridged into the other domain of every ingress, through its own reset synchronizer"

# The kit's extra DRC rules run on one core and take over an hour on this die; a release leaves them out too.
[decks]
extra_rules = false

