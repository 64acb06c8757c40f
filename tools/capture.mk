# SCAN CAPTURE RUNS
# The chain order and probe file comes from a layout script on the routed
# database, and the bench includes it from the folder given here.
# $(call capture_dump_cmd,DATABASE,PROBES,RECORD)
capture_dump_cmd = CAPTURE_DB=$(1) CAPTURE_PROBES=$(2) $(call layout_script_cmd,flow/dump_chains.tcl,$(3))

# $(call scan_capture_cmd,NETLIST,STATUS,PROBE_FOLDER,PLUSARGS[,SEED])
scan_capture_cmd = $(call netlist_sim_cmd,$(call sim_status_args,$(2)) +incdir+$(3) \
	-f $(CAPTURE_LIST) -f $(CAPTURE_CHAINS) $(1) $(4),scan_capture_tb,$(5))
