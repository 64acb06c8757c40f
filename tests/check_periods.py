#!/usr/bin/env python3
"""Check that every source of a level's clock periods agrees, cfg exactly twice core."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from decimal import Decimal

# The functional constraints run with every command but create_clock and
# the period variables stubbed out, so the periods are those the SDC gives.
SDC_PROBE = r"""
rename source real_source
proc source {args} {}
proc unknown {args} {}
proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    puts "clock $name $period"
}
set ::env(CORE_PERIOD_NS) [lindex $argv 1]
set ::env(CFG_PERIOD_NS) [lindex $argv 2]
real_source [lindex $argv 0]
"""


def sdc_periods(path, core, cfg):
    result = subprocess.run(["tclsh", "/dev/stdin", path, core, cfg], input=SDC_PROBE, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{path}: {result.stderr.strip()}")
    clocks = dict(line.split()[1:3] for line in result.stdout.splitlines() if line.startswith("clock "))
    return clocks.get("clk_core"), clocks.get("clk_cfg")


def settings_periods(path):
    text = open(path).read()
    core = re.search(r"^set core_period (\S+)", text, re.M)
    cfg = re.search(r"^set cfg_period (\S+)", text, re.M)
    return (core.group(1) if core else None, cfg.group(1) if cfg else None)


def limits_periods(path):
    limits = tomllib.load(open(path, "rb"))
    periods = {clock["name"]: str(clock["period_ns"]) for clock in limits.get("timing", {}).get("clock", [])}
    return periods.get("clk_core"), periods.get("clk_cfg")


def design_periods(path):
    design = json.load(open(path))
    periods = {clock["port"]: str(clock["period_ns"]) for clock in design["clocks"]}
    return periods.get("clk_core"), periods.get("clk_cfg")


def config_periods(path):
    config = tomllib.load(open(path, "rb"))
    for mode in config.get("mode", []):
        if mode["name"] == "func":
            variables = mode.get("vars", {})
            return variables.get("CORE_PERIOD_NS"), variables.get("CFG_PERIOD_NS")
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", required=True, help="the make's core period")
    parser.add_argument("--cfg", required=True, help="the make's cfg period")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        sources = {
            "make": (args.core, args.cfg),
            args.sdc: sdc_periods(args.sdc, args.core, args.cfg),
            args.settings: settings_periods(args.settings),
            args.limits: limits_periods(args.limits),
            args.design: design_periods(args.design),
            args.config: config_periods(args.config),
        }
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"check_periods: cannot run: {error}")
        return 1

    faults = 0
    for source, (core, cfg) in sources.items():
        if core is None or cfg is None:
            print(f"FAIL {source}: no period for clk_core or clk_cfg")
            faults += 1
            continue
        core_ns, cfg_ns = Decimal(core), Decimal(cfg)
        same = core_ns == Decimal(args.core) and cfg_ns == Decimal(args.cfg)
        ratio = cfg_ns == 2 * core_ns
        verdict = "PASS" if same and ratio else "FAIL"
        faults += verdict == "FAIL"
        notes = []
        if not same:
            notes.append(f"the make gives {args.core} and {args.cfg}")
        if not ratio:
            notes.append(f"clk_cfg is not exactly twice clk_core (off by {cfg_ns - 2 * core_ns} ns)")
        print(f"{verdict} {source}: clk_core {core} ns, clk_cfg {cfg} ns{': ' + ', '.join(notes) if notes else ''}")
    print(f"{'PASS' if faults == 0 else 'FAIL'} periods: {len(sources)} sources, {faults} faults")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
