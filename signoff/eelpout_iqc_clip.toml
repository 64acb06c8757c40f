include = ["signoff/eelpout_iqc_clip.limits.toml", "signoff/decks_$decks.toml"]
design = "eco/eelpout_iqc_clip.json"
patience = 2
# clk_cfg is clk_core divided by two outside the block, with its rising
# edges on core edges, and the tester drives the four scan clocks with a
# fixed stagger.
related_clocks = [["clk_core", "clk_cfg"], ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/eco/synth/eelpout_iqc.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# ECO
# Release 1.1 is a functional ECO on the routed database of release 1.0:
# new cells go on free sites and no cell of the start moves or goes.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the clip flags to the routed database of release 1.0 by a functional ECO"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The clip logic synthesizes to 57 cells (make eco-count: 48,543 logic
# cells patched against 48,486 for release 1.0). The ECO may add twice
# that, to leave room for clock leaves, scan and repair buffers.
[[goal]]
figure = "cells_added"
max = 114

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# The test modes time each port against the scan clock of its group. The
# ECO layout keeps release 1.0's placement and copies its groups file, and
# make eco-port-groups shows that the groups worked out from the ECO
# database equal it.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LAYOUT_DIR = "build/eco/layout" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { LAYOUT_DIR = "build/eco/layout" }

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the group clock muxes are inserted after global placement; functional mode holds test_mode and scan_en low"

# RESETS
# The clear command leaves clk_cfg as a toggle and a mask held for at least
# three configuration cycles, and the flags return as read data. clk_core
# and clk_cfg are related clocks, so these paths are timed, not listed here.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta_n"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.meta_n"]
modes = ["func"]
reason = "asynchronous configuration reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset ports drive the domain resets directly through the synchronizers' bypass muxes, and the tester changes them only between scan clock pulses"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "the register map is word-aligned and ignores address bits 1:0 and the protection inputs, as the interface description states"

# HAND-OFF VIEWS
# make eco-handoff-update copies the small text views of the ECO layout to
# handoff/, and each must equal the one just built.

[[rebuilt]]
committed = "handoff/eelpout_iqc_pins.csv"
built = "build/eco/layout/views/eelpout_iqc_pins.csv"

[[rebuilt]]
committed = "handoff/eelpout_iqc.lef"
built = "build/eco/layout/views/eelpout_iqc.lef"

[[rebuilt]]
committed = "handoff/eelpout_iqc_slow_1p08V_125C.lib"
built = "build/eco/layout/views/eelpout_iqc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/eelpout_iqc_fast_1p32V_m40C.lib"
built = "build/eco/layout/views/eelpout_iqc_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/eelpout_iqc_func.sdc"
built = "build/eco/layout/views/eelpout_iqc_func.sdc"

[[rebuilt]]
committed = "handoff/eelpout_iqc_shift.sdc"
built = "build/eco/layout/views/eelpout_iqc_shift.sdc"

[[rebuilt]]
committed = "handoff/eelpout_iqc_capture.sdc"
built = "build/eco/layout/views/eelpout_iqc_capture.sdc"

[[rebuilt]]
committed = "handoff/eelpout_iqc_scan_chains.txt"
built = "build/eco/layout/views/eelpout_iqc_scan_chains.txt"

# FAULTS
# A stuck read-data bit in one SRAM each. The BIST run alone must fail on
# mbist_fail, STATUS[4] and exactly that memory's bit of MBIST_STATUS.
[[fault]]
name = "stuck_bit_cap_buf0"
patch = "tests/faults/sram_cap_buf0.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 001 (cap_buf0)"

[[fault]]
name = "stuck_bit_cap_buf1"
patch = "tests/faults/sram_cap_buf1.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 002 (cap_buf1)"

[[fault]]
name = "stuck_bit_cap_buf2"
patch = "tests/faults/sram_cap_buf2.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 004 (cap_buf2)"

[[fault]]
name = "stuck_bit_cap_buf3"
patch = "tests/faults/sram_cap_buf3.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 008 (cap_buf3)"

[[fault]]
name = "stuck_bit_fft_bank0"
patch = "tests/faults/sram_fft_bank0.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 010 (fft_bank0)"

[[fault]]
name = "stuck_bit_fft_bank1"
patch = "tests/faults/sram_fft_bank1.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 020 (fft_bank1)"

[[fault]]
name = "stuck_bit_acc_re"
patch = "tests/faults/sram_acc_re.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 040 (acc_re)"

[[fault]]
name = "stuck_bit_acc_im"
patch = "tests/faults/sram_acc_im.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 080 (acc_im)"

[[fault]]
name = "stuck_bit_acc_up"
patch = "tests/faults/sram_acc_up.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 100 (acc_up)"

[[fault]]
name = "stuck_bit_acc_lo"
patch = "tests/faults/sram_acc_lo.patch"
command = "make eco-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 200 (acc_lo)"

# DECKS
# The main rules, or with -D decks=full the main and the extra rules
# (signoff/decks_main.toml and signoff/decks_full.toml).
[vars]
decks = "main"
