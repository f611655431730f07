# pucch_det after the functional ECO of release 1.2: the sample exponent
# laid onto the routed database of release 1.1

include = "signoff/pucch_det.limits.toml"
design = "eco/design.json"

# give every tool twice its usual time at this size
patience = 2

# The repair rounds of the ECO read sign-off's parasitics of a layout
# between stages: -D layout=NAME names its DEF in the ECO's build folder.
[vars]
layout = "final"

[files]
# The patched RTL built like release 1.1, the reference of the equivalence
# proof; the patch itself comes from build/functional_eco/synth/synth.v
synth = "build/functional_eco/reference/synth.v"
def = "build/functional_eco/flow/$layout.def"
gds = "build/functional_eco/flow/final.gds"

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

# The ECO starts from the routed database of release 1.1 before fill, and
# keeps its ports, pins, outline, clock tree and placement.
[frozen]
start = "build/functional_eco/flow/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the patched RTL adds 22 registers, which join the clock tree as new sinks below their units' clock gates, and the cells that no longer feed anything after the patch are swept"
# 22 new flops, new sinks of the clock tree, and 360 swept cells,
# written by scripts/eco_frozen_except.py from the ECO's patch
except = [
  "u_cov_acc.g_slot*.held_sample_exponent*$_DFFE_PP_",
  "u_cov_acc.rb_value_bits*$_DFFE_PP_",
  "u_mac_array.read_shift*$_DFFE_PP_",
  "_122130_", "_122131_", "_122138_", "_122146_", "_122147_", "_122148_", "_122149_", "_122150_",
  "_122151_", "_122152_", "_122153_", "_143042_", "_143043_", "_146465_", "_146466_", "_146467_",
  "_146468_", "_146469_", "_146470_", "_146471_", "_146472_", "_146473_", "_146474_", "_146475_",
  "_146476_", "_146477_", "_146478_", "_146479_", "_146480_", "_146481_", "_146482_", "_146483_",
  "_146484_", "_146485_", "_146486_", "_146487_", "_146488_", "_146489_", "_146490_", "_146491_",
  "_146492_", "_146798_", "_146799_", "_146800_", "_146801_", "_146802_", "_146803_", "_146804_",
  "_146805_", "_146806_", "_146807_", "_146808_", "_146809_", "_146810_", "_146811_", "_146812_",
  "_146813_", "_146814_", "_146815_", "_146816_", "_146817_", "_146818_", "_146819_", "_146820_",
  "_146821_", "_146822_", "_146823_", "_146824_", "_146825_", "_146826_", "_146827_", "_146828_",
  "_147160_", "_147161_", "_147168_", "_147169_", "_147170_", "_147171_", "_147172_", "_147173_",
  "_147174_", "_147175_", "_147176_", "_147177_", "_147178_", "_147179_", "_147180_", "_147181_",
  "_147182_", "_147183_", "_147184_", "_147185_", "_147186_", "_147187_", "_147188_", "_147189_",
  "_147190_", "_147191_", "_147192_", "_147250_", "_147251_", "_147270_", "_147271_", "_147578_",
  "_147579_", "_147580_", "_147581_", "_147582_", "_147583_", "_147584_", "_147585_", "_147586_",
  "_147587_", "_147588_", "_147589_", "_147590_", "_147591_", "_147592_", "_147593_", "_147594_",
  "_147595_", "_147596_", "_147597_", "_147598_", "_147599_", "_147600_", "_147601_", "_147602_",
  "_147603_", "_147604_", "_147605_", "_147606_", "_147905_", "_147906_", "_147907_", "_147908_",
  "_147909_", "_147910_", "_147911_", "_147912_", "_147913_", "_147914_", "_147915_", "_147916_",
  "_147917_", "_147918_", "_147919_", "_147920_", "_147921_", "_147922_", "_147923_", "_147924_",
  "_147925_", "_147926_", "_147927_", "_147928_", "_147929_", "_147930_", "_147931_", "_147932_",
  "_147933_", "_148118_", "_148119_", "_148137_", "_148138_", "_148173_", "_148174_", "_148596_",
  "_148597_", "_148598_", "_148599_", "_148600_", "_148601_", "_148602_", "_148603_", "_148604_",
  "_148605_", "_148606_", "_148607_", "_148608_", "_148609_", "_148610_", "_148611_", "_148612_",
  "_148613_", "_148614_", "_148615_", "_148616_", "_148617_", "_148618_", "_148619_", "_148620_",
  "_148895_", "_148896_", "_148897_", "_148898_", "_148899_", "_148900_", "_148901_", "_148902_",
  "_148903_", "_148904_", "_148905_", "_148906_", "_148907_", "_148908_", "_148909_", "_148910_",
  "_148911_", "_148912_", "_148913_", "_148914_", "_148915_", "_148916_", "_148917_", "_148918_",
  "_148919_", "_148920_", "_149178_", "_149179_", "_149180_", "_149181_", "_149182_", "_149183_",
  "_149184_", "_149185_", "_149186_", "_149187_", "_149188_", "_149189_", "_149190_", "_149191_",
  "_149192_", "_149193_", "_149194_", "_149195_", "_149196_", "_149197_", "_149198_", "_149199_",
  "_149200_", "_149201_", "_149202_", "_168558_", "_168559_", "_168560_", "_168561_", "_168612_",
  "_168667_", "_168668_", "_168669_", "_168670_", "_168671_", "_168727_", "_168760_", "_168812_",
  "_168813_", "_168814_", "_168815_", "_168816_", "_168863_", "_168864_", "_168865_", "_168866_",
  "_168922_", "_168923_", "_168924_", "_168925_", "_168926_", "_175195_", "_175196_", "_175197_",
  "_175198_", "_175199_", "_175206_", "_176575_", "_176576_", "_176577_", "_176578_", "_176579_",
  "_176580_", "_176581_", "_176582_", "_176583_", "_176584_", "_176602_", "_176689_", "_176690_",
  "_176691_", "_176692_", "_176693_", "_176694_", "_176695_", "_176696_", "_176697_", "_176698_",
  "_176912_", "_176913_", "_176914_", "_176915_", "_176916_", "_176917_", "_176918_", "_176919_",
  "_176920_", "_176921_", "_177047_", "_177048_", "_177049_", "_177050_", "_177051_", "_177052_",
  "_177053_", "_177054_", "_177055_", "_177056_", "_177167_", "_177168_", "_177169_", "_177170_",
  "_177171_", "_177172_", "_177173_", "_177174_", "_177175_", "_177176_", "_177288_", "_177289_",
  "_177290_", "_177291_", "_177292_", "_177293_", "_177294_", "_177295_", "_177296_", "_177297_",
  "_177416_", "_177417_", "_177418_", "_177419_", "_177420_", "_177421_", "_177422_", "_177423_",
  "_177424_", "_177425_", "_177435_", "_177453_", "_177536_", "_177537_", "_177538_", "_177539_",
  "_177540_", "_177541_", "_177542_", "_177543_", "_181724_", "_181727_", "_181747_", "_181748_",
]

# Power at the typical corner, fed where the M8 and M9 straps of each net
# cross, as the chip grid above them does. scripts/power_sources.py writes
# these points from the placed DEF; write them again when the outline moves.
[power]
mode = "func"
sources.VDD = [["M9", 15.760, 25.760], ["M9", 15.760, 65.760], ["M9", 15.760, 105.760], ["M9", 15.760, 145.760], ["M9", 15.760, 185.760], ["M9", 55.760, 25.760], ["M9", 55.760, 65.760], ["M9", 55.760, 105.760], ["M9", 55.760, 145.760], ["M9", 55.760, 185.760], ["M9", 95.760, 25.760], ["M9", 95.760, 65.760], ["M9", 95.760, 105.760], ["M9", 95.760, 145.760], ["M9", 95.760, 185.760], ["M9", 135.760, 25.760], ["M9", 135.760, 65.760], ["M9", 135.760, 105.760], ["M9", 135.760, 145.760], ["M9", 135.760, 185.760], ["M9", 175.760, 25.760], ["M9", 175.760, 65.760], ["M9", 175.760, 105.760], ["M9", 175.760, 145.760], ["M9", 175.760, 185.760], ["M9", 215.760, 25.760], ["M9", 215.760, 65.760], ["M9", 215.760, 105.760], ["M9", 215.760, 145.760], ["M9", 215.760, 185.760], ["M9", 255.760, 25.760], ["M9", 255.760, 65.760], ["M9", 255.760, 105.760], ["M9", 255.760, 145.760], ["M9", 255.760, 185.760], ["M9", 295.760, 25.760], ["M9", 295.760, 65.760], ["M9", 295.760, 105.760], ["M9", 295.760, 145.760], ["M9", 295.760, 185.760]]
sources.VSS = [["M9", 12.160, 22.160], ["M9", 12.160, 62.160], ["M9", 12.160, 102.160], ["M9", 12.160, 142.160], ["M9", 12.160, 182.160], ["M9", 52.160, 22.160], ["M9", 52.160, 62.160], ["M9", 52.160, 102.160], ["M9", 52.160, 142.160], ["M9", 52.160, 182.160], ["M9", 92.160, 22.160], ["M9", 92.160, 62.160], ["M9", 92.160, 102.160], ["M9", 92.160, 142.160], ["M9", 92.160, 182.160], ["M9", 132.160, 22.160], ["M9", 132.160, 62.160], ["M9", 132.160, 102.160], ["M9", 132.160, 142.160], ["M9", 132.160, 182.160], ["M9", 172.160, 22.160], ["M9", 172.160, 62.160], ["M9", 172.160, 102.160], ["M9", 172.160, 142.160], ["M9", 172.160, 182.160], ["M9", 212.160, 22.160], ["M9", 212.160, 62.160], ["M9", 212.160, 102.160], ["M9", 212.160, 142.160], ["M9", 212.160, 182.160], ["M9", 252.160, 22.160], ["M9", 252.160, 62.160], ["M9", 252.160, 102.160], ["M9", 252.160, 142.160], ["M9", 252.160, 182.160], ["M9", 292.160, 22.160], ["M9", 292.160, 62.160], ["M9", 292.160, 102.160], ["M9", 292.160, 142.160], ["M9", 292.160, 182.160]]

# hand-off views of release 1.2, committed in views/ and built by
# make functional-eco-views
[[rebuilt]]
committed = "views/pucch_det.lef"
built = "build/functional_eco/flow/views/pucch_det.lef"

[[rebuilt]]
committed = "views/pucch_det_slow.lib"
built = "build/functional_eco/flow/views/pucch_det_slow.lib"

[[rebuilt]]
committed = "views/pucch_det_fast.lib"
built = "build/functional_eco/flow/views/pucch_det_fast.lib"

[[rebuilt]]
committed = "views/pucch_det_func.sdc"
built = "build/functional_eco/flow/views/pucch_det_func.sdc"

[[rebuilt]]
committed = "views/pucch_det_shift.sdc"
built = "build/functional_eco/flow/views/pucch_det_shift.sdc"

[[rebuilt]]
committed = "views/south_pins.csv"
built = "build/functional_eco/flow/views/south_pins.csv"

[[rebuilt]]
committed = "views/north_pins.csv"
built = "build/functional_eco/flow/views/north_pins.csv"

# The ECO's own targets. The cells added, removed and resized and the nets
# rerouted are the figures of the frozen comparison of run r17, the layout
# that release 1.2 hands off: the patch's 1,008 cells and 12 inverters, the
# repair on estimated wires and the round's 3,943 hold buffers, 4 scan_en
# buffers and 30 scan enable pads (6,640 added), the 360 swept cells, the
# round's threshold swaps of old cells (38), and no old cell moved. A
# rebuild that needs more fails here.
[[goal]]
figure = "cells_added"
max = 6640

[[goal]]
figure = "cells_removed"
max = 360

[[goal]]
figure = "cells_resized"
max = 38

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14088

# setup at SS and hold at FF, both modes, no worse than release 1.1's
# sign-off of run r15 (+21.8 ps and +2.9 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.021849

[[goal]]
figure = "hold_slack_ns"
min = 0.002921


# faults of the project's own checks on the ECO's layout
# Each damages a file of the ECO's build in the copy and runs the check
# through a Makefile target that names no stage, so no layout is rebuilt.
[[fault]]
name = "scan_link_skips_flop"
build = "python3 tests/scan_shift/chains.py build/functional_eco/flow/final.v build/functional_eco/flow/reports/scan_chains.txt --break-chain 3 --broken build/functional_eco/flow/final.v"
command = "make built-scan-shift BUILD=build/functional_eco/flow"
says = "scan shift: chain 3 FAILS"
needs = ["build/functional_eco/flow/final.v", "build/functional_eco/flow/reports/scan_chains.txt"]

[[fault]]
name = "slow_sram_clock"
build = "python3 tests/faults/slow_clock_pin.py build/functional_eco/flow/final.spef 'u_grid_buf.g_pair[0].g_half[0].u_sram.u_macro' clk"
command = "make built-clock-report BUILD=build/functional_eco/flow"
says = 'u_grid_buf.g_pair\[0\].g_half\[0\].u_sram.u_macro/clk  MISS'
needs = ["build/functional_eco/flow/13_final.odb", "build/functional_eco/flow/final.spef"]

[[fault]]
name = "res_valid_flop_held"
build = "python3 tests/faults/hold_flop.py build/functional_eco/flow/final.v res_valid"
command = "make functional-eco-built-four-state"
says = "four state: res_valid is x"
needs = ["build/functional_eco/flow/final.v"]

[[fault]]
name = "cells_placed_twice"
build = "python3 tests/faults/double_cells.py build/functional_eco/flow/final.def"
command = "make built-utilization BUILD=build/functional_eco/flow"
says = "utilization: FAIL, "
needs = ["build/functional_eco/flow/final.def"]

[[fault]]
name = "all_cells_slvt"
build = '''sed -E -i 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)L /\1SL /' build/functional_eco/flow/final.v'''
command = "make built-vt-share BUILD=build/functional_eco/flow"
says = "vt_share: FAIL, SLVT is 100.0%"
needs = ["build/functional_eco/flow/final.v"]

[[fault]]
name = "idle_at_full_load"
build = "cp build/functional_eco/power/workload.json build/functional_eco/power/idle.json && cp build/functional_eco/power/workload.annotation build/functional_eco/power/idle.annotation"
command = "make built-power-ratios POWER_WORK=build/functional_eco/power"
says = "ratios: FAIL idle is 100.0% of full load"

[[fault]]
name = "idle_srams_clocked"
build = "python3 tests/faults/idle_sram_power.py build/functional_eco/power/idle.json"
command = "make built-power-ratios POWER_WORK=build/functional_eco/power"
says = "ratios: FAIL idle with SRAMs is"

# a surviving mutant of the release 1.2 draw in the whitening sums, caught by
# the back-end unit test's RBs whose sums sit at a rounding point
[[fault]]
name = "eco_mutant_8"
patch = "eco/mutants/8.patch"
command = "make functional-eco-unit-back-end"
says = "FAIL 4 lanes, rounding set"

# surviving mutants of the release 1.2 draw, each caught by the clock gating test
[[fault]]
name = "eco_mutant_15"
patch = "eco/mutants/15.patch"
command = "make functional-eco-gating"
says = "clock gate u_cov_acc.u_unit_gate has its test enable at 1 while scan_en is low"

[[fault]]
name = "eco_mutant_93"
patch = "eco/mutants/93.patch"
command = "make functional-eco-gating"
says = "chol control register ahead[0] is 2 after two reset edges, not 0"

[[fault]]
name = "eco_mutant_94"
patch = "eco/mutants/94.patch"
command = "make functional-eco-gating"
says = "cov_acc term 8 gate open with no covariance product for it"

[[fault]]
name = "eco_mutant_95"
patch = "eco/mutants/95.patch"
command = "make functional-eco-gating"
says = "cs_xform: symbol 0 shift 0 left 6 edges after its last row, expected 5"

[[fault]]
name = "eco_mutant_111"
patch = "eco/mutants/111.patch"
command = "make functional-eco-gating"
says = "cs_xform unit gate open with nothing in flight"
