# PUCCH format 0 detector, flat block on ASAP7

include = "signoff/pucch_det.limits.toml"
design = "design.json"

# give every tool twice its usual time at this size
patience = 2

# The repair round reads sign-off's parasitics of the routed layout before
# it: -D layout=NAME names a DEF of the build folder.
[vars]
layout = "final"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: the grid SRAM comes with the kit, the table SRAM's kit model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes rst_sync in its own clock domain"

# levels between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.arm_req*"]
reason = "arm requests, levels held until the core answers with ownership"

[[crossing]]
scheme = "synchroniser"
from = ["u_grid_wr.own*"]
reason = "ownership levels of the halves, read back by the register side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.g_early.stage3_n*"]
reason = "core reset state for the status register, from the last stage of the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_event*.u_event.src_req*", "g_event*.u_event.u_req_sync.stage2*"]
reason = "error event requests and their acknowledges, levels of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_grid_wr.drop_gray*", "u_res_port.slot_gray*"]
reason = "status counters in Gray code, one bit changing at a time"

# held fields
[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.g_half*.fields*"]
reason = "armed fields, held in cfg_clk while the arm request is high and captured behind a clock gate enabled from the synchronized request"

# coverage
[[coverage.exclude]]
module = "rb_seq"
text = ["default: begin"]
reason = "state is only loaded with the six codes of state_t, so the default item of its case is never reached"

# Power at the typical corner, fed where the M8 and M9 straps of each net
# cross, as the chip grid above them does. scripts/power_sources.py writes
# these points from the placed DEF; write them again when the outline moves.
[power]
mode = "func"
sources.VDD = [["M9", 15.760, 25.760], ["M9", 15.760, 65.760], ["M9", 15.760, 105.760], ["M9", 15.760, 145.760], ["M9", 15.760, 185.760], ["M9", 55.760, 25.760], ["M9", 55.760, 65.760], ["M9", 55.760, 105.760], ["M9", 55.760, 145.760], ["M9", 55.760, 185.760], ["M9", 95.760, 25.760], ["M9", 95.760, 65.760], ["M9", 95.760, 105.760], ["M9", 95.760, 145.760], ["M9", 95.760, 185.760], ["M9", 135.760, 25.760], ["M9", 135.760, 65.760], ["M9", 135.760, 105.760], ["M9", 135.760, 145.760], ["M9", 135.760, 185.760], ["M9", 175.760, 25.760], ["M9", 175.760, 65.760], ["M9", 175.760, 105.760], ["M9", 175.760, 145.760], ["M9", 175.760, 185.760], ["M9", 215.760, 25.760], ["M9", 215.760, 65.760], ["M9", 215.760, 105.760], ["M9", 215.760, 145.760], ["M9", 215.760, 185.760], ["M9", 255.760, 25.760], ["M9", 255.760, 65.760], ["M9", 255.760, 105.760], ["M9", 255.760, 145.760], ["M9", 255.760, 185.760], ["M9", 295.760, 25.760], ["M9", 295.760, 65.760], ["M9", 295.760, 105.760], ["M9", 295.760, 145.760], ["M9", 295.760, 185.760]]
sources.VSS = [["M9", 12.160, 22.160], ["M9", 12.160, 62.160], ["M9", 12.160, 102.160], ["M9", 12.160, 142.160], ["M9", 12.160, 182.160], ["M9", 52.160, 22.160], ["M9", 52.160, 62.160], ["M9", 52.160, 102.160], ["M9", 52.160, 142.160], ["M9", 52.160, 182.160], ["M9", 92.160, 22.160], ["M9", 92.160, 62.160], ["M9", 92.160, 102.160], ["M9", 92.160, 142.160], ["M9", 92.160, 182.160], ["M9", 132.160, 22.160], ["M9", 132.160, 62.160], ["M9", 132.160, 102.160], ["M9", 132.160, 142.160], ["M9", 132.160, 182.160], ["M9", 172.160, 22.160], ["M9", 172.160, 62.160], ["M9", 172.160, 102.160], ["M9", 172.160, 142.160], ["M9", 172.160, 182.160], ["M9", 212.160, 22.160], ["M9", 212.160, 62.160], ["M9", 212.160, 102.160], ["M9", 212.160, 142.160], ["M9", 212.160, 182.160], ["M9", 252.160, 22.160], ["M9", 252.160, 62.160], ["M9", 252.160, 102.160], ["M9", 252.160, 142.160], ["M9", 252.160, 182.160], ["M9", 292.160, 22.160], ["M9", 292.160, 62.160], ["M9", 292.160, 102.160], ["M9", 292.160, 142.160], ["M9", 292.160, 182.160]]

# hand-off views, committed in views/ and built by make views
[[rebuilt]]
committed = "views/pucch_det.lef"
built = "build/flow/views/pucch_det.lef"

[[rebuilt]]
committed = "views/pucch_det_slow.lib"
built = "build/flow/views/pucch_det_slow.lib"

[[rebuilt]]
committed = "views/pucch_det_fast.lib"
built = "build/flow/views/pucch_det_fast.lib"

[[rebuilt]]
committed = "views/pucch_det_func.sdc"
built = "build/flow/views/pucch_det_func.sdc"

[[rebuilt]]
committed = "views/pucch_det_shift.sdc"
built = "build/flow/views/pucch_det_shift.sdc"

[[rebuilt]]
committed = "views/south_pins.csv"
built = "build/flow/views/south_pins.csv"

[[rebuilt]]
committed = "views/north_pins.csv"
built = "build/flow/views/north_pins.csv"

# setup at SS and hold at FF, both modes, no worse than the sign-off of
# release 1.2 (+26.6 ps and +8.8 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.026572

[[goal]]
figure = "hold_slack_ns"
min = 0.008816

# faults of the project's own checks
# Each damages a file of the last flow run in the copy and runs the check
# through a Makefile target that names no stage, so no layout is rebuilt.
# The slowest come first, so that the short ones fill in beside them.
[[fault]]
name = "scan_link_skips_flop"
build = "python3 tests/scan_shift/chains.py build/flow/final.v build/flow/reports/scan_chains.txt --break-chain 3 --broken build/flow/final.v"
command = "make built-scan-shift"
says = "scan shift: chain 3 FAILS"
needs = ["build/flow/final.v", "build/flow/reports/scan_chains.txt"]

[[fault]]
name = "slow_sram_clock"
build = "python3 tests/faults/slow_clock_pin.py build/flow/final.spef 'u_grid_buf.g_pair[0].g_half[0].u_sram.u_macro' clk"
command = "make built-clock-report"
says = 'u_grid_buf.g_pair\[0\].g_half\[0\].u_sram.u_macro/clk  MISS'
needs = ["build/flow/13_final.odb", "build/flow/final.spef"]

[[fault]]
name = "res_valid_flop_held"
build = "python3 tests/faults/hold_flop.py build/flow/final.v res_valid"
command = "make built-four-state"
says = "four state: res_valid is x"
needs = ["build/flow/final.v"]

[[fault]]
name = "cells_placed_twice"
build = "python3 tests/faults/double_cells.py build/flow/final.def"
command = "make built-utilization"
says = "utilization: FAIL, "
needs = ["build/flow/final.def"]

[[fault]]
name = "all_cells_slvt"
build = '''sed -E -i 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)L /\1SL /' build/flow/final.v'''
command = "make built-vt-share"
says = "vt_share: FAIL, SLVT is 100.0%"
needs = ["build/flow/final.v"]

[[fault]]
name = "idle_at_full_load"
build = "cp build/power/workload.json build/power/idle.json && cp build/power/workload.annotation build/power/idle.annotation"
command = "make built-power-ratios"
says = "ratios: FAIL idle is 100.0% of full load"

[[fault]]
name = "idle_srams_clocked"
build = "python3 tests/faults/idle_sram_power.py build/power/idle.json"
command = "make built-power-ratios"
says = "ratios: FAIL idle with SRAMs is"

# a spare cell taken out of its island, caught by the spare check
[[fault]]
name = "spare_buffer_removed"
build = "python3 tests/faults/remove_spare.py build/flow/final.def"
command = "make built-spares"
says = "spares: FAIL"
needs = ["build/flow/final.def"]

# a surviving mutant of the sign-off draw in the whitening sums, caught by
# the back-end unit test's RBs whose sums sit at a rounding point (mutant 8
# of the release 1.2 draw, which survives the draw of release 3.0 as well)
[[fault]]
name = "mutant_8"
patch = "tests/mutants/back_end/8.patch"
command = "make unit-back-end"
says = "FAIL 4 lanes, rounding set"

# mutants of the sign-off draw, each caught by the clock gating test. 15,
# 93, 95 and 111 survive the draw of release 3.0, and 94 survived that of
# release 1.2.
[[fault]]
name = "mutant_15"
patch = "tests/mutants/15.patch"
command = "make gating"
says = "clock gate u_cov_acc.u_unit_gate has its test enable at 1 while scan_en is low"

[[fault]]
name = "mutant_93"
patch = "tests/mutants/93.patch"
command = "make gating"
says = "chol control register ahead[0] is 2 after two reset edges, not 0"

[[fault]]
name = "mutant_94"
patch = "tests/mutants/94.patch"
command = "make gating"
says = "cov_acc term 8 gate open with no covariance product for it"

[[fault]]
name = "mutant_95"
patch = "tests/mutants/95.patch"
command = "make gating"
says = "cs_xform: symbol 0 shift 0 left 6 edges after its last row, expected 5"

[[fault]]
name = "mutant_111"
patch = "tests/mutants/111.patch"
command = "make gating"
says = "cs_xform unit gate open with nothing in flight"

# hand mutants of the group check (Design review of pucch_det, R24), each
# caught by the testbench
[[fault]]
name = "group_word"
patch = "tests/mutants/group/group_word.patch"
command = "make bench"
says = "register 002 reads 00000200, expected 00000000 under mask ffffffff"

[[fault]]
name = "group_bits"
patch = "tests/mutants/group/group_bits.patch"
command = "make bench"
says = "register 002 reads 00000200, expected 00000000 under mask 000003ff"

[[fault]]
name = "group_core_reset"
patch = "tests/mutants/group/group_core_reset.patch"
command = "make bench"
says = "register 002 reads 00000000, expected 00000200 under mask ffffffff"

# an SRAM clock gate held open, caught by the clock gating test
[[fault]]
name = "sram_gate_open"
patch = "tests/faults/sram_gate_open.patch"
command = "make gating"
says = "SRAM clock u_alloc_tab.g_table[0].u_sram.u_macro/wclk: edge with its enable low"
