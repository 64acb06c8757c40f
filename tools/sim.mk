# NETLIST SIMULATION RUNS
# Poppy writes a status file whose second line names how the run ended,
# such as finish, fatal or timeout. A verdict is taken only from a run that
# the bench itself ended.
# $(call sim_status_args,FILE)
sim_status_args = --status $(1) --status-ended

# $(call sim_ended_on,FILE,finish|fatal)
sim_ended_on = grep -q '^$(2) ' $(1)

# The prefix by which Poppy prints an $error or $fatal of the bench.
sim_message_pattern = ^(ERROR|FATAL):

# Registers start unknown only while no -initreg or --x-initial option is
# given, so the reset bench runs on netlist_sim_cmd as it stands.
# $(call reset_sim_cmd,NETLIST,STATUS[,PLUSARGS])
reset_sim_cmd = $(call netlist_sim_cmd,$(call sim_status_args,$(2)) -f $(RESET_SIM_LIST) $(1) $(3),reset_sim_tb)

# $(call scan_flush_cmd,NETLIST,STATUS)
scan_flush_cmd = $(call netlist_sim_cmd,$(call sim_status_args,$(2)) -f $(SCAN_FLUSH_LIST) -f $(LAYOUT_DIR)/scan_chains.f $(1),scan_flush_tb)

# RTL BENCH RUNS
# One run of the top-level testbench on the RTL, with the kit's SRAM models,
# at the core period BENCH_PERIOD (the speed grade's make sets 7.407).
BENCH_PERIOD ?= 8.333
# $(call bench_run_cmd,RUN,STATUS)
bench_run_cmd = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) $(call sim_status_args,$(2)) \
	-f tb/eelpout_iqc_tb.f --top eelpout_iqc_tb +test=$(1) +period_ns=$(BENCH_PERIOD)

# MODULE BENCHES ON THE RTL
# A bench of its own around RTL modules, at the design's CONJ_TAPS.
# Sources without a timescale take the benches' 1 ns.
# $(call module_bench_cmd,FILES AND PLUSARGS,TOP,STATUS)
module_bench_cmd = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps -G CONJ_TAPS=$(CONJ_TAPS) \
	$(call sim_status_args,$(3)) $(1) --top $(2)
