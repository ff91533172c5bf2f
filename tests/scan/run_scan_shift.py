#!/usr/bin/env python3
# ==============================================================================
# run_scan_shift.py
# Scan shift simulation through every chain of a placed database
# ==============================================================================
"""Builds and runs tests/scan/scan_shift_tb.v on the netlist of a placed
database, with Icarus Verilog and the kit's cell models.

Usage: run_scan_shift.py [--jobs 2] PLACED_ODB WORK_DIR

With --jobs 2 the run against a wrong chain length goes beside the good run
instead of after it.

The kit's models exist for the RVT cells only. The LVT and SLVT cells are
functionally the same, so their models are made in WORK_DIR by renaming the
RVT modules; the flops' outputs get a 10 ps delay there, so that zero-delay
clock buffers cannot race the data between flops. Nothing is copied into the
repository.
"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"run_scan_shift: {' '.join(command[:2])} failed, see {log}")


def cell_models(work):
    """RVT models as shipped, plus LVT and SLVT copies of their modules."""
    paths = []
    for name in sorted(os.listdir(CELLS)):
        if not re.match(r"asap7sc7p5t_.*_RVT_TT_\d+\.v$", name):
            continue
        text = open(os.path.join(CELLS, name)).read()
        text = re.sub(r"buf \(QN, ", "buf #0.01 (QN, ", text)
        text = re.sub(r"buf \(Q, ", "buf #0.01 (Q, ", text)
        modules = re.findall(r"`celldefine\s*module .*?endmodule\s*`endcelldefine", text, re.S)
        if not modules:
            sys.exit(f"run_scan_shift: no cell modules read from {name}")
        rvt = os.path.join(work, name)
        open(rvt, "w").write(text)
        paths.append(rvt)
        for flavour in ("L", "SL"):
            copy = os.path.join(work, name.replace("_RVT_", f"_{flavour}VT_"))
            body = "\n".join(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for module in modules)
            open(copy, "w").write("`timescale 1ns/10ps\n" + body + "\n")
            paths.append(copy)
    if not paths:
        sys.exit(f"run_scan_shift: no cell models in {CELLS}")
    paths.append(os.path.join(CELLS, "empty.v"))
    return paths


def main():
    arguments = sys.argv[1:]
    jobs = 1
    if arguments[:1] == ["--jobs"] and len(arguments) > 1 and arguments[1] in ("1", "2"):
        jobs = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    odb, work = os.path.abspath(arguments[0]), os.path.abspath(arguments[1])
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    lengths = os.path.join(work, "lengths.hex")
    env = dict(os.environ, CHECK_DB=odb, OUT_V=netlist, OUT_LENGTHS=lengths)
    with open(os.path.join(work, "netlist.log"), "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash",
                                 os.path.join(ROOT, "flow", "scan_netlist.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(lengths):
        sys.exit(f"run_scan_shift: netlist or chain trace failed, see {work}/netlist.log")
    sources = [os.path.join(ROOT, "tests", "scan", "scan_shift_tb.v"),
               os.path.join(ROOT, "tests", "scan", "macro_stubs.v"), netlist] + cell_models(work)
    run(["iverilog", "-g2012", "-o", os.path.join(work, "sim"), "-s", "scan_shift_tb"] + sources,
        work, os.path.join(work, "compile.log"))

    # Lengths with chain 3 one flop short, for the run that must fail
    wrong = open(lengths).read().split()
    wrong[3] = format(int(wrong[3], 16) - 1, "x")
    open(os.path.join(work, "lengths_wrong.hex"), "w").write("\n".join(wrong) + "\n")
    wrong_log = open(os.path.join(work, "run_wrong.log"), "w")
    wrong_command = ["vvp", "-n", os.path.join(work, "sim"), "+lengths=lengths_wrong.hex"]
    wrong_run = None
    if jobs == 2:
        wrong_run = subprocess.Popen(wrong_command, cwd=work, stdout=wrong_log, stderr=subprocess.STDOUT)

    # Good run
    try:
        run(["vvp", "-n", os.path.join(work, "sim")], work, os.path.join(work, "run.log"))
        text = open(os.path.join(work, "run.log")).read()
        print(text)
        last = [line for line in text.splitlines() if line.startswith("SCAN ")]
        if not last or last[-1] != "SCAN PASS":
            sys.exit("run_scan_shift: the scan shift run did not pass")
    except SystemExit:
        if wrong_run:
            wrong_run.kill()
        raise

    # Run with the short chain
    if wrong_run:
        wrong_run.wait()
    else:
        subprocess.run(wrong_command, cwd=work, stdout=wrong_log, stderr=subprocess.STDOUT)
    wrong_log.close()
    wrong_text = open(os.path.join(work, "run_wrong.log")).read()
    wrong_last = [line for line in wrong_text.splitlines() if line.startswith("SCAN ")]
    if wrong_last != ["SCAN FAIL: 1 chains"] or "chain 3:" not in wrong_text:
        print(wrong_text)
        sys.exit("run_scan_shift: the run with chain 3 one flop short did not fail on chain 3 alone")
    print("run with chain 3 one flop short: failed on chain 3 alone, as it should")


if __name__ == "__main__":
    main()
