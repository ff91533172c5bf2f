#!/usr/bin/env python3
# ==============================================================================
# run_reset_x.py
# Four-state reset run on the netlist of a placed database
# ==============================================================================
"""Runs tests/xcheck/reset_x_tb.v on the netlist of a placed database with
Icarus Verilog and the kit's cell models (prepared as for the scan shift
run), then again with +noreset, which must fail.

Usage: run_reset_x.py PLACED_ODB WORK_DIR
"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import run_scan_shift  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    odb, work = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    env = dict(os.environ, CHECK_DB=odb, OUT_V=netlist, OUT_LENGTHS=os.path.join(work, "lengths.hex"))
    with open(os.path.join(work, "netlist.log"), "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash",
                                 os.path.join(ROOT, "flow", "scan_netlist.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit(f"run_reset_x: netlist failed, see {work}/netlist.log")
    sources = [os.path.join(ROOT, "tests", "xcheck", "reset_x_tb.v"),
               os.path.join(ROOT, "tests", "xcheck", "sensor_quiet.v"), netlist]
    sources += run_scan_shift.cell_models(work)
    run_scan_shift.run(["iverilog", "-g2012", "-o", os.path.join(work, "sim"), "-s", "reset_x_tb"] + sources,
                       work, os.path.join(work, "compile.log"))
    outcomes = {}
    for name, args in (("reset", []), ("noreset", ["+noreset"])):
        log = os.path.join(work, f"run_{name}.log")
        with open(log, "w") as handle:
            subprocess.run(["vvp", "-n", os.path.join(work, "sim")] + args, cwd=work,
                           stdout=handle, stderr=subprocess.STDOUT)
        lines = [line for line in open(log).read().splitlines() if line.startswith(("XCHECK", "cycle"))]
        print(f"{name}: " + " / ".join(lines))
        outcomes[name] = lines[-1] if lines else ""
    if not outcomes["reset"].startswith("XCHECK PASS"):
        sys.exit("run_reset_x: control outputs are unknown after reset")
    if not outcomes["noreset"].startswith("XCHECK FAIL"):
        sys.exit("run_reset_x: the run without reset did not fail")
    print("run without reset: failed, as it should")


if __name__ == "__main__":
    main()
