include = ["signoff/eelpout_iqc_cap512.limits.toml", "signoff/decks_$decks.toml"]
# The derivative with 512-word capture buffers has release 1.1's function:
# it reads release 1.1's patched RTL with the level's own modules in place,
# at 8.333 ns.
design = "cap512/eelpout_iqc_cap512.json"
patience = 2
# clk_cfg is clk_core divided by two outside the block, with its rising
# edges on core edges, and the tester drives the four scan clocks with a
# fixed stagger.
related_clocks = [["clk_core", "clk_cfg"], ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# Release 1.6: laid out from the synthesis of its own RTL in a die of its
# own, with release 1.1's pin edges and order.
[files]
synth = "build/cap512/synth/eelpout_iqc.v"
def = "build/cap512/layout/final.def"
gds = "build/cap512/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# The test modes time each port against the scan clock of its group, which
# the level's own scan stage wrote.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LAYOUT_DIR = "build/cap512/layout" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { LAYOUT_DIR = "build/cap512/layout" }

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
# make cap512-handoff-update copies the small text views of the level's
# layout to handoff/cap512, and each must equal the one just built.

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_pins.csv"
built = "build/cap512/layout/views/eelpout_iqc_pins.csv"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc.lef"
built = "build/cap512/layout/views/eelpout_iqc.lef"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_slow_1p08V_125C.lib"
built = "build/cap512/layout/views/eelpout_iqc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_fast_1p32V_m40C.lib"
built = "build/cap512/layout/views/eelpout_iqc_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_func.sdc"
built = "build/cap512/layout/views/eelpout_iqc_func.sdc"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_shift.sdc"
built = "build/cap512/layout/views/eelpout_iqc_shift.sdc"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_capture.sdc"
built = "build/cap512/layout/views/eelpout_iqc_capture.sdc"

[[rebuilt]]
committed = "handoff/cap512/eelpout_iqc_scan_chains.txt"
built = "build/cap512/layout/views/eelpout_iqc_scan_chains.txt"

# FAULTS
# The BIST run alone must fail on mbist_fail, STATUS[4] and exactly the
# bits of MBIST_STATUS that the fault's memory and rows give. A stuck cell
# sets the bit of its half of a capture macro alone; a fault outside one
# half's rows sets both bits of its macro. The locked bench names bits 0
# to 3 by the block's four capture buffers: on this level bits 0 and 1 are
# chain 0's and chain 1's halves of cap_buf01, bits 2 and 3 those of
# cap_buf23.
[[fault]]
name = "stuck_cell_cap_buf01_chain0"
patch = "tests/faults/cap512_cell_cap_buf01_low.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 001 (cap_buf0)"

[[fault]]
name = "stuck_cell_cap_buf01_chain1"
patch = "tests/faults/cap512_cell_cap_buf01_high.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 002 (cap_buf1)"

[[fault]]
name = "stuck_cell_cap_buf23_chain2"
patch = "tests/faults/cap512_cell_cap_buf23_low.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 004 (cap_buf2)"

[[fault]]
name = "stuck_cell_cap_buf23_chain3"
patch = "tests/faults/cap512_cell_cap_buf23_high.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 008 (cap_buf3)"

[[fault]]
name = "stuck_bit_cap_buf23"
patch = "tests/faults/cap512_dout_cap_buf23.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 00c (cap_buf2, cap_buf3)"

[[fault]]
name = "address_bit8_cap_buf01"
patch = "tests/faults/cap512_addr8_cap_buf01.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 003 (cap_buf0, cap_buf1)"

[[fault]]
name = "stuck_bit_fft_bank0"
patch = "tests/faults/sram_fft_bank0.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 010 (fft_bank0)"

[[fault]]
name = "stuck_bit_fft_bank1"
patch = "tests/faults/sram_fft_bank1.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 020 (fft_bank1)"

[[fault]]
name = "stuck_bit_acc_re"
patch = "tests/faults/sram_acc_re.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 040 (acc_re)"

[[fault]]
name = "stuck_bit_acc_im"
patch = "tests/faults/sram_acc_im.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 080 (acc_im)"

[[fault]]
name = "stuck_bit_acc_up"
patch = "tests/faults/sram_acc_up.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 100 (acc_up)"

[[fault]]
name = "stuck_bit_acc_lo"
patch = "tests/faults/sram_acc_lo.patch"
command = "make cap512-bench-run BENCH_RUN=bist"
says = "mbist_fail 1, STATUS[4:2] 110, MBIST_STATUS 200 (acc_lo)"

# DECKS
# The main rules, or with -D decks=full the main and the extra rules
# (signoff/decks_main.toml and signoff/decks_full.toml).
[vars]
decks = "main"
