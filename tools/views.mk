# HAND-OFF VIEWS
# laypnr writes and reads back the views under the same no-guess rule as
# the stages, each run with its own record. A view run only writes files,
# so it ends on no check of the design.
VIEWS_THREADS ?= 2
VIEWS_VERSION := $(shell laypnr --version 2>/dev/null)

ifeq ($(VIEWS_VERSION),)
$(error place-and-route tool laypnr is not on PATH)
endif

# $(call views_cmd,SCRIPT,RECORD)
views_cmd = STAGE_SCRIPT=$(1) STAGE_CHECKS= \
	laypnr -threads $(VIEWS_THREADS) -no_init -no_splash -exit \
	--no-guess --run-record $(2) tools/hooks/stage.tcl
