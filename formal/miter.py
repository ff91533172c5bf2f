#!/usr/bin/env python3
# ==============================================================================
# miter.py
# Equivalence proofs of the surviving mutants
# ==============================================================================

import argparse
import itertools
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = json.loads((ROOT / "design.json").read_text())
TOP = DESIGN["top"]
ICG = "ICGx1_ASAP7_75t_L"
FLOPS = ("$dff", "$dffe", "$adff", "$sdff", "$aldff", "$dffsr")
ALWAYS_KEPT = {TOP, "mdu_clock_gate"}
SRAMS = ("mdu_sram_256x128", "mdu_sram_128x64")

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Each proof compares the design with one change against the design as it is,
# over the modules in keep. Every other module is cut out: its outputs become
# free inputs shared by both copies, and its inputs are compared.
SEQUENCER_LINE_226 = ("rtl/mdu_sequencer.sv", 226,
                      "following_y != 4'd0 && following_x == 5'd0 && search_width == 5'd2")

def after_reset(*conditions):
    return [f"!gold_formal_started || ({condition})" for condition in conditions]


def same(name):
    return f"gold_{name} == gate_{name}"


MERGE = "u_merge_builder_"
SEQUENCER = "u_sequencer_"

# Above-right forwarding: the flag differs only where no above-right source
# is valid, and the register it selects is read from the SRAM before use
FORWARD_APART = [f"{MERGE}forward_above_right_q", f"{MERGE}above_right", f"{MERGE}stage_record_2_",
                 f"{MERGE}stage_zero_2_", f"{MERGE}stage_equal_\\d_"]
FORWARD_INVARIANTS = after_reset(
    f"!gold_{SEQUENCER}position_first || gold_{SEQUENCER}position_x == 0",
    f"gold_{SEQUENCER}search_width != 2 || gold_{SEQUENCER}position_x <= 1",
    f"{same(MERGE + 'forward_above_right_q')} || !gold_{MERGE}next_above_right_q",
    f"{same(MERGE + 'above_right')} || !gold_{MERGE}next_above_right_q || gold_{MERGE}forward_above_right_q"
    f" || gold_{MERGE}read_above_right || gold_{MERGE}capture_above_right",
    f"({same(MERGE + 'stage_record_2_')} && {same(MERGE + 'stage_zero_2_')}) || !gold_{MERGE}stage_valid[2]",
    *(f"{same(MERGE + f'stage_equal_{i}_')} || !gold_{MERGE}stage_valid[2]" for i in range(5)),
    *(f"((gold_{MERGE}stage_equal_{i}_ ^ gate_{MERGE}stage_equal_{i}_) & 5'b11011) == 0" for i in (0, 1, 3, 4)),
)

ARRAY = "u_sad_array_"
DECISION = "u_decision_"
LANES = 8


def valid(stage):
    return f"gold_{SEQUENCER}read_valid" if stage == 0 else f"gold_{ARRAY}stage_valid_13_1_[{stage - 1}]"


def candidate(stage):
    return f"gold_{SEQUENCER}row_candidate" if stage == 0 else f"gold_{ARRAY}stage_candidate_11_1_[{stage - 1}]"


def line(stage):
    return f"gold_{SEQUENCER}row_line" if stage == 0 else f"gold_{ARRAY}stage_line_{stage}_"


def block(stage):
    return f"gold_{SEQUENCER}row_block" if stage == 0 else f"gold_{ARRAY}stage_block_{stage}_"


def live(lane, stage):
    """A row that clocks the lane and whose costs the tree takes from it."""
    return valid(stage) if lane == 0 else f"({valid(stage)} && !{candidate(stage)})"


def none(lane, stages, extra=""):
    return " && ".join(f"!({live(lane, stage)}{extra.format(stage=stage, line=line(stage), block=block(stage))})"
                       for stage in stages)


def lane_registers(lane):
    prefix = f"{ARRAY}lane_{lane}__u_lane_"
    return {
        "difference": [f"{prefix}diff_q_{pixel}_" for pixel in range(16)] + [f"{prefix}carry_q"],
        "quarter": [f"{prefix}quarter_q_{quarter}_" for quarter in range(4)],
        "row": [f"{prefix}row_q"],
        "block": [f"{prefix}block_q"],
        "sums": [f"{prefix}quad_q", f"{prefix}ctu_q"],
        "cost": [f"{prefix}cost"],
    }


def lane_invariants(lane):
    """A lane's pipeline may hold stale values only ahead of its next live
    row, which begins a pass and so clears the block sum at line 0."""
    registers = lane_registers(lane)
    dead = {
        "difference": none(lane, range(5, 11)),
        "quarter": none(lane, range(6, 11)),
        "row": none(lane, range(7, 11)),
        "block": none(lane, range(8, 11)) + f" && (!{live(lane, 7)} || {line(7)} == 0)",
        "sums": none(lane, (9, 10), " && ({block} != 0 || {line} == 15)"),
        "cost": none(lane, (9, 10, 11), " && {line} == 15"),
    }
    return [f"{same(name)} || ({dead[group]})" for group, names in registers.items() for name in names]


ARRAY_SCOPE = {"mdu_sequencer", "mdu_sad_array", "mdu_sad_lane", "mdu_decision"}
ARRAY_COPIES = [f"{ARRAY}group_{group}__cur_q" for group in range(2)] + \
               [f"{ARRAY}group_{group}__pixel_{pixel}__used_ref_q" for group in range(2) for pixel in range(19)]
ARRAY_TREE = [f"{ARRAY}node_{node}__registered_{part}_q" for node in (2, 3) for part in ("cost", "lane")]
ARRAY_ROOT = [f"{ARRAY}node_1__registered_{part}_q" for part in ("cost", "lane")]
ARRAY_DECISION = [f"{DECISION}stage_cost", f"{DECISION}stage_lane"]
ARRAY_APART = ARRAY_COPIES + ARRAY_TREE + ARRAY_ROOT + ARRAY_DECISION + \
              [name for lane in range(LANES) for names in lane_registers(lane).values() for name in names]
ARRAY_INVARIANTS = after_reset(
    f"!gold_{ARRAY}tree_stage_valid_2_1_[0] || {valid(10)} || {valid(11)} || {valid(12)}",
    f"!gold_{ARRAY}tree_stage_valid_2_1_[1] || {valid(11)} || {valid(12)} || {valid(13)}",
    f"!gold_{SEQUENCER}issue_active || gold_{SEQUENCER}issue_row == 0 || ({valid(0)}"
    f" && {{{block(0)}, {line(0)}}} == gold_{SEQUENCER}issue_row - 8'd1"
    f" && {candidate(0)} == gold_{SEQUENCER}issue_candidate)",
    *(f"!{valid(stage)} || {{{block(stage)}, {line(stage)}}} == 8'd0 || ({valid(stage + 1)}"
      f" && {candidate(stage + 1)} == {candidate(stage)}"
      f" && {{{block(stage + 1)}, {line(stage + 1)}}} == {{{block(stage)}, {line(stage)}}} - 8'd1)"
      for stage in range(11)),
    *(f"{same(name)} || ({' && '.join(f'!{valid(stage)}' for stage in range(4, 14))})" for name in ARRAY_COPIES),
    *(f"{same(name)} || !gold_{ARRAY}tree_stage_valid_2_1_[0]" for name in ARRAY_TREE),
    *(f"{same(name)} || !gold_{ARRAY}tree_stage_valid_2_1_[1]" for name in ARRAY_ROOT),
    *(f"{same(name)} || !gold_{DECISION}stage_valid" for name in ARRAY_DECISION),
    *(invariant for lane in range(LANES) for invariant in lane_invariants(lane)),
)

# Weights after reset: the mutant's extra sweep ends long before the windows
# can hold four fields, and what it leaves is rewritten or unread before the
# first pass
LOADER = "u_window_loader_"
BANKS = "u_bank_select_"
SWEEP_SCOPE = ARRAY_SCOPE | {"mdu_window_loader", "mdu_bank_select", "mdu_ctu_buffer"}


def none_after(first):
    return " && ".join(f"!{valid(stage)}" for stage in range(first, 14))


NO_ROWS = " && ".join(f"!{valid(stage)}" for stage in range(14)) + f" && !gold_{SEQUENCER}issue_active"
QUIET = (f"gold_{SEQUENCER}ctu_state == 0 && gold_{SEQUENCER}next_state == 0 && !gold_{SEQUENCER}issue_active"
         f" && !gold_{SEQUENCER}read_valid && !gold_{SEQUENCER}weights_active && !gold_{SEQUENCER}bits_valid"
         f" && gold_{SEQUENCER}lambda_write == 0 && !gold_{SEQUENCER}next_parity")


def unloaded(margin):
    """The loader stays in the first word of field 0, so no field is complete."""
    return (f"gold_{LOADER}state != 2 || (gold_{LOADER}field == 0 && gold_{LOADER}word == 0"
            f" && {{1'b0, gold_{LOADER}row}} + {margin} <= 8'd100)")


SWEEP_ROWS = [f"{SEQUENCER}{name}" for name in ("read_field", "read_row", "read_column", "read_rotate", "read_shift",
                                                "row_block", "row_line", "row_partial", "row_candidate", "row_parity")]
SWEEP_STAGES = [f"{ARRAY}stage_{name}_{stage}_" for name in ("block", "line") for stage in range(1, 12)]
SWEEP_FLAGS = [f"{ARRAY}stage_{name}_11_1_" for name in ("parity", "partial", "candidate")]
SWEEP_BANKS = [f"{BANKS}group_{group}__slice_{part}__select_q" for group in range(4) for part in range(4)] + \
              [f"{BANKS}rotate_q", f"{BANKS}shift_q"]
SWEEP_BANKS_LATE = [f"{BANKS}rotate_qq", f"{BANKS}shift_qq"] + \
                   [f"{BANKS}field_words_q_{group}__{32 * part + 31}_{32 * part}_"
                    for group in range(4) for part in range(4)]
SWEEP_WEIGHTS = [f"{SEQUENCER}{name}" for name in ("weights_lane", "weights_mvd_x")]
SWEEP_BITS = [f"{SEQUENCER}{name}" for name in ("bits_all", "bits_last", "bits_lane", "bits")]
SWEEP_VALUES = [f"{SEQUENCER}lambda_value", f"{SEQUENCER}lambda_bank"]
SWEEP_LAMBDA = [f"{ARRAY}lane_{lane}__u_lane_lambda_q_0_" for lane in range(LANES)]
SWEEP_PARITY = [f"{ARRAY}tree_stage_parity_2_1_", f"{DECISION}stage_parity"]
SWEEP_APART = ARRAY_APART + SWEEP_ROWS + SWEEP_STAGES + SWEEP_FLAGS + SWEEP_BANKS + SWEEP_BANKS_LATE + \
              SWEEP_WEIGHTS + SWEEP_BITS + SWEEP_VALUES + SWEEP_LAMBDA + SWEEP_PARITY + \
              [f"{SEQUENCER}{name}" for name in ("weights_active", "bits_valid", "lambda_write", "cur_read_addr")] + \
              [f"{BANKS}ref_window"]

# Beats the loader may take before the sweep and its writes are over
ONE, NONE = "8'd1", "8'd0"
SWEEP_LEFT = f"{{3'd0, 5'd7 - gate_{SEQUENCER}weights_lane}} + 8'd2"


def sweep_invariants(loader):
    """With the window loader kept, the sweep ends before any CTU can begin."""
    quiet = QUIET + (f" && gold_{LOADER}field_loaded == 0" if loader else "") + f" && {NO_ROWS}"

    def loading(margin):
        return f" && gold_{LOADER}state != 3 && ({unloaded(margin)})" if loader else ""
    return [
        f"{same(SEQUENCER + 'weights_active')} || ({quiet}{loading(SWEEP_LEFT)})",
        f"{same(SEQUENCER + 'bits_valid')} || ({quiet}{loading(ONE)})",
        f"{same(SEQUENCER + 'lambda_write')} || ({quiet}{loading(NONE)}"
        f" && !gate_{SEQUENCER}lambda_bank)",
    ]


SWEEP_INVARIANTS = after_reset(
    *(f"{same(name)} || !gold_{SEQUENCER}weights_active" for name in SWEEP_WEIGHTS),
    *(f"{same(name)} || !gold_{SEQUENCER}bits_valid" for name in SWEEP_BITS),
    *(f"{same(name)} || gold_{SEQUENCER}lambda_write == 0" for name in SWEEP_VALUES),
    *(f"{same(name)} || ({NO_ROWS} && gold_{SEQUENCER}next_state < 2 && !gold_{SEQUENCER}weights_active"
      f" && !gold_{SEQUENCER}bits_valid)" for name in SWEEP_ROWS),
    f"{same(SEQUENCER + 'cur_read_addr')} || ({NO_ROWS} && !gold_{SEQUENCER}cur_read_valid"
    f" && gold_{SEQUENCER}next_state < 3 && !gold_{SEQUENCER}bits_valid)",
    *(f"{same(f'{ARRAY}stage_{name}_{stage}_')} || ({none_after(stage)})" for name in ("block", "line")
      for stage in range(1, 12)),
    *(f"gold_{name}[{stage - 1}] == gate_{name}[{stage - 1}] || ({none_after(stage)})" for name in SWEEP_FLAGS
      for stage in range(1, 12)),
    f"((gold_{SWEEP_PARITY[0]} ^ gate_{SWEEP_PARITY[0]}) & gold_{ARRAY}tree_stage_valid_2_1_) == 0",
    f"{same(SWEEP_PARITY[1])} || !gold_{DECISION}stage_valid",
    *(f"{same(name)} || (!gold_{BANKS}valid_q && {none_after(1)})" for name in SWEEP_BANKS),
    *(f"{same(name)} || (!gold_{BANKS}valid_qq && {none_after(2)})" for name in SWEEP_BANKS_LATE),
    f"!{valid(1)} || gold_{BANKS}valid_q",
    f"!{valid(2)} || gold_{BANKS}valid_qq",
    f"{same(BANKS + 'ref_window')} || ({' && '.join(f'!{valid(stage)}' for stage in range(3, 14))})",
    *(f"{same(name)} || ({NO_ROWS} && gold_{SEQUENCER}next_parity == 0 && gold_{SEQUENCER}ctu_state <= 2"
      f" && (gold_{SEQUENCER}next_state < 2 || gold_{SEQUENCER}next_candidate)"
      f" && (!gold_{SEQUENCER}bits_valid || gold_{SEQUENCER}bits_all)"
      f" && (gold_{SEQUENCER}next_state != 3 || (gold_{SEQUENCER}lambda_write == 8'hff"
      f" && !gold_{SEQUENCER}lambda_bank)))" for name in SWEEP_LAMBDA),
)

WEIGHTS_RESET = ("rtl/mdu_sequencer.sv", 512, "weights_active <= 1'b0;", "weights_active <= 1'b1;")

# A proof expected to pass is one of the mutants. A bad input is a change
# that is not equivalent, which its proof must reject.
PROOFS = {
    "forward_above_right": {
        "keep": {"mdu_sequencer", "mdu_merge_builder"},
        "edit": (*SEQUENCER_LINE_226, "search_width == 5'd2"),
        "apart": FORWARD_APART,
        "invariants": FORWARD_INVARIANTS,
        "expect": "PASS",
    },
    "sad_gate_open": {
        "keep": ARRAY_SCOPE,
        "gate": ("u_sad_array.u_clock_gate.u_icg", "test_inverted"),
        "hold": ["scan_en"],
        "apart": ARRAY_APART,
        "invariants": ARRAY_INVARIANTS,
        "depth": 2,
        "expect": "PASS",
    },
    "sad_gate_open_scan": {
        "keep": ARRAY_SCOPE,
        "gate": ("u_sad_array.u_clock_gate.u_icg", "test_inverted"),
        "apart": ARRAY_APART,
        "invariants": ARRAY_INVARIANTS,
        "depth": 2,
        "expect": "PASS",
    },
    "weights_active_reset": {
        "keep": SWEEP_SCOPE,
        "edit": WEIGHTS_RESET,
        "hold": ["scan_en"],
        "apart": SWEEP_APART,
        "invariants": ARRAY_INVARIANTS + after_reset(*sweep_invariants(True)) + SWEEP_INVARIANTS,
        "depth": 2,
        "expect": "PASS",
    },
    "weights_active_reset_scan": {
        "keep": SWEEP_SCOPE,
        "edit": WEIGHTS_RESET,
        "apart": SWEEP_APART,
        "invariants": ARRAY_INVARIANTS + after_reset(*sweep_invariants(True)) + SWEEP_INVARIANTS,
        "depth": 2,
        "expect": "PASS",
    },
    "weights_active_reset_unloaded": {
        "keep": SWEEP_SCOPE - {"mdu_window_loader"},
        "edit": WEIGHTS_RESET,
        "hold": ["scan_en"],
        "apart": SWEEP_APART,
        "invariants": ARRAY_INVARIANTS + after_reset(*sweep_invariants(False)) + SWEEP_INVARIANTS,
        "depth": 2,
        "expect": "REJECT",
    },
    "weights_active_reset_scan_unloaded": {
        "keep": SWEEP_SCOPE - {"mdu_window_loader"},
        "edit": WEIGHTS_RESET,
        "apart": SWEEP_APART,
        "invariants": ARRAY_INVARIANTS + after_reset(*sweep_invariants(False)) + SWEEP_INVARIANTS,
        "depth": 2,
        "expect": "REJECT",
    },
    "forward_above_right_lost": {
        "keep": {"mdu_sequencer", "mdu_merge_builder"},
        "edit": (*SEQUENCER_LINE_226, "1'b0"),
        "apart": FORWARD_APART,
        "invariants": FORWARD_INVARIANTS,
        "expect": "REJECT",
    },
    "sad_gate_closed": {
        "keep": ARRAY_SCOPE,
        "gate": ("u_sad_array.u_clock_gate.u_icg", "closed"),
        "hold": ["scan_en"],
        "apart": ARRAY_APART,
        "invariants": ARRAY_INVARIANTS,
        "depth": 2,
        "expect": "REJECT",
    },
    "sad_gate_closed_scan": {
        "keep": ARRAY_SCOPE,
        "gate": ("u_sad_array.u_clock_gate.u_icg", "closed"),
        "apart": ARRAY_APART,
        "invariants": ARRAY_INVARIANTS,
        "depth": 2,
        "expect": "REJECT",
    },
}


class CannotRun(Exception):
    pass


def run(command, log, cwd, seconds=None):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
    return done.returncode


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def modules_of(files):
    found = []
    for path in files:
        found += re.findall(r"^\s*module\s+(\w+)", (ROOT / path).read_text(), re.M)
    return found


def sources(folder, edit):
    """The RTL files, with the one edited line in a copy of its file."""
    files = list(DESIGN["files"])
    if edit is None:
        return [ROOT / path for path in files]
    path, line, old, new = edit
    lines = (ROOT / path).read_text().split("\n")
    if lines[line - 1].count(old) != 1:
        raise CannotRun(f"{path}:{line} does not hold '{old}' once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    (folder / "edited").mkdir(exist_ok=True)
    copy = folder / "edited" / pathlib.Path(path).name
    copy.write_text("\n".join(lines))
    return [copy if name == path else ROOT / name for name in files]


def elaborate(folder, name, keep, edit):
    files = sources(folder, edit)
    boxes = sorted(set(modules_of(DESIGN["files"])) - keep - ALWAYS_KEPT)
    script = folder / f"{name}.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {ROOT}/tests/lint/kit_cells.sv",
        f"read_verilog -sv -lib {ROOT}/formal/macros.sv",
        f"read_slang --top {TOP} -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions "
        f"--unroll-limit 100000 " + " ".join(f"--blackboxed-module {box}" for box in boxes) + " "
        + " ".join(map(str, files)),
        "setattr -unset keep_hierarchy -unset keep",
        "setattr -mod -unset keep_hierarchy -unset keep",
        "proc",
        "flatten",
        "memory_map",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        f"write_json {name}.json",
    ]) + "\n")
    if run(["yosys", "-q", "-s", script.name], folder / f"{name}.read.log", folder) != 0:
        raise CannotRun(f"Yosys cannot read the {name} design; see {folder / name}.read.log")
    return json.loads((folder / f"{name}.json").read_text())["modules"][TOP]


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

def cell(kind, inputs, outputs, parameters=None):
    return {"hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": dict.fromkeys(inputs, "input") | dict.fromkeys(outputs, "output"),
            "connections": inputs | outputs}


def width(count):
    return format(count, "032b")


def model(module, gate=None, hold=()):
    """One copy of the design for the miter, on the single clock clk."""
    cells, ports, nets = module["cells"], module["ports"], module["netnames"]
    held_inputs = {bit: "0" for name in hold for bit in ports[name]["bits"]}
    for other in cells.values():
        for port, bits in other["connections"].items():
            if other["port_directions"][port] == "input":
                bits[:] = [held_inputs.get(bit, bit) for bit in bits]
    fresh = itertools.count(1 + max_bit(module))
    clock = ports["clk"]["bits"][0]

    # Clock gates: each register behind one loads on clk when its enable is high
    gated = {}
    for name, box in list(cells.items()):
        if box["type"] != ICG:
            continue
        wires = box["connections"]
        if wires["CLK"] != [clock]:
            raise CannotRun(f"{name} is not on clk")
        enable = next(fresh)
        functional, test = wires["ENA"], wires["SE"]
        if gate and name == gate[0] and gate[1] == "test_inverted":
            test = [next(fresh)]
            cells[f"{name}.test_inverted"] = cell("$not", {"A": wires["SE"]}, {"Y": test},
                                                  {"A_SIGNED": width(0), "A_WIDTH": width(1), "Y_WIDTH": width(1)})
        elif gate and name == gate[0]:
            functional = ["0"]
        cells[f"{name}.enable"] = cell("$or", {"A": functional, "B": test}, {"Y": [enable]},
                                       {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(1),
                                        "B_WIDTH": width(1), "Y_WIDTH": width(1)})
        gated[wires["GCLK"][0]] = enable
        del cells[name]
    if gate and f"{gate[0]}.enable" not in cells:
        raise CannotRun(f"no clock gate {gate[0]}")

    flops = {name: flop for name, flop in cells.items() if flop["type"] in FLOPS}
    for name, flop in flops.items():
        wires = flop["connections"]
        if wires["CLK"][0] in gated:
            if flop["type"] != "$dff":
                raise CannotRun(f"{name} is a {flop['type']} behind a clock gate")
            flop["type"] = "$dffe"
            flop["parameters"]["EN_POLARITY"] = width(1)[-1]
            wires["EN"] = [gated[wires["CLK"][0]]]
            flop["port_directions"]["EN"] = "input"
            wires["CLK"] = [clock]
        if flop["type"] not in ("$dff", "$dffe") or wires["CLK"] != [clock]:
            raise CannotRun(f"{name} ({flop['type']}) is not a plain register on clk")
    for name, other in cells.items():
        for port, bits in other["connections"].items():
            if other["port_directions"][port] == "input" and set(bits) & set(gated) and port != "CLK":
                raise CannotRun(f"a gated clock reaches pin {port} of {name}")

    # Cut modules: their inputs are compared, their outputs are free. An SRAM
    # reads its address only with ce and its data only with ce and we, so
    # these pins are compared only then.
    for name, box in list(cells.items()):
        if box["type"][0] == "$":
            continue
        wires = box["connections"]
        if box["type"] in SRAMS:
            access = wires["ce"]
            written = [next(fresh)]
            cells[f"{name}.written"] = cell("$and", {"A": wires["ce"], "B": wires["we"]}, {"Y": written},
                                            {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(1),
                                             "B_WIDTH": width(1), "Y_WIDTH": width(1)})
            mask = {"we": access, "addr": access, "wdata": written}
        else:
            mask = {}
        for port, bits in wires.items():
            if box["port_directions"][port] == "input":
                seen = [next(fresh) for _ in bits]
                if port in mask:
                    cells[f"{name}.{port}.seen"] = cell("$and", {"A": bits, "B": mask[port] * len(bits)}, {"Y": seen},
                                                        {"A_SIGNED": width(0), "B_SIGNED": width(0),
                                                         "A_WIDTH": width(len(bits)), "B_WIDTH": width(len(bits)),
                                                         "Y_WIDTH": width(len(bits))})
                else:
                    cells[f"{name}.{port}.seen"] = cell("$pos", {"A": bits}, {"Y": seen},
                                                        {"A_SIGNED": width(0), "A_WIDTH": width(len(bits)),
                                                         "Y_WIDTH": width(len(bits))})
                ports[f"{name}.{port}"] = {"direction": "output", "bits": seen}
            else:
                free = [bit if isinstance(bit, int) else next(fresh) for bit in bits]
                ports[f"{name}.{port}"] = {"direction": "input", "bits": free}
        del cells[name]

    # Undefined values left after the tidy (reads past the end of an array)
    # are 0 in both copies, as in the netlist that the mutants check draws from
    for other in cells.values():
        for port, bits in other["connections"].items():
            if other["port_directions"][port] == "input":
                bits[:] = ["0" if bit == "x" else bit for bit in bits]

    # Start: every register takes a free value, the same in both copies, in
    # the first cycle, and the core reset is asserted in that cycle
    for net in nets.values():
        net["attributes"].pop("init", None)
    started = next(fresh)
    first = next(fresh)
    cells["formal.started"] = cell("$dff", {"CLK": [clock], "D": ["1"]}, {"Q": [started]},
                                   {"CLK_POLARITY": "1", "WIDTH": width(1)})
    cells["formal.first"] = cell("$not", {"A": [started]}, {"Y": [first]},
                                 {"A_SIGNED": width(0), "A_WIDTH": width(1), "Y_WIDTH": width(1)})
    nets["formal.started_q"] = {"hide_name": 0, "bits": [started], "attributes": {"init": "0"}}
    names = {}
    for net_name, net in sorted(nets.items(), key=lambda pair: (pair[1]["hide_name"], pair[0])):
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, f"{net_name}[{index}]")
    flops["formal.started"] = cells["formal.started"]
    for name, flop in flops.items():
        state = flop["connections"]["Q"]
        found = re.search(r"\$driver\$(.+)$", name)
        register = found[1] if found else name if name.startswith("formal.") else names.get(state[0], name)
        probe = "probe." + re.sub(r"\W", "_", register)
        if probe in ports:
            raise CannotRun(f"two registers are called {register}")
        ports[probe] = {"direction": "output", "bits": state}
        if name == "formal.started":
            continue
        held = [next(fresh) for _ in state]
        start = [next(fresh) for _ in state]
        flop["connections"]["Q"] = held
        ports["init." + probe[6:]] = {"direction": "input", "bits": start}
        nets[f"{name}.held"] = {"hide_name": 1, "bits": held, "attributes": {"init": "0" * len(held)}}
        cells[f"{name}.start"] = cell("$mux", {"A": held, "B": start, "S": [first]}, {"Y": state},
                                      {"WIDTH": width(len(state))})
    reset = nets["rst_core"]["bits"][0]
    forced = next(fresh)
    for other in cells.values():
        for port, bits in other["connections"].items():
            if other["port_directions"][port] == "input":
                bits[:] = [forced if bit == reset else bit for bit in bits]
    for port in ports.values():
        if port["direction"] == "output":
            port["bits"][:] = [forced if bit == reset else bit for bit in port["bits"]]
    cells["formal.reset"] = cell("$or", {"A": [reset], "B": [first]}, {"Y": [forced]},
                                 {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(1),
                                  "B_WIDTH": width(1), "Y_WIDTH": width(1)})
    return module


def miter(folder, proof):
    folder = folder.resolve()
    hold = proof.get("hold", ())
    gold = model(elaborate(folder, "gold", proof["keep"], None), None, hold)
    gate = model(elaborate(folder, "gate", proof["keep"], proof.get("edit")), proof.get("gate"), hold)
    for one, other in ((gold, gate), (gate, gold)):
        for name, port in one["ports"].items():
            if name not in other["ports"]:
                if port["direction"] == "output":
                    raise CannotRun(f"port {name} is in one copy only")
                base = max_bit(other) + 1
                other["ports"][name] = {"direction": "input", "bits": list(range(base, base + len(port["bits"])))}
    (folder / "model.json").write_text(json.dumps({"modules": {"gold": gold, "gate": gate}}))
    (folder / "proof.sv").write_text(wrapper(gold, proof))


def escaped(name):
    return "\\" + name + " "


def wrapper(gold, proof):
    """Both copies side by side. Every output and every register outside the
    listed ones must be equal in every cycle, and the listed invariants hold."""
    apart = [re.compile(pattern) for pattern in proof.get("apart", ())]
    lines, connections, checks = ["module proof ("], [], []
    inputs = [name for name, port in gold["ports"].items() if port["direction"] == "input"]
    lines.append(",\n".join(f"  input [{len(gold['ports'][name]['bits']) - 1}:0] {escaped(name)}" for name in inputs))
    lines.append(");")
    for name, port in gold["ports"].items():
        size = len(port["bits"])
        if port["direction"] == "input":
            connections.append((name, escaped(name), escaped(name)))
            continue
        short = name[6:] if name.startswith("probe.") else "out_" + re.sub(r"\W", "_", name)
        lines.append(f"  wire [{size - 1}:0] gold_{short}, gate_{short};")
        connections.append((name, f"gold_{short}", f"gate_{short}"))
        if not (name.startswith("probe.") and any(pattern.fullmatch(short) for pattern in apart)):
            checks.append(f"gold_{short} == gate_{short}")
    for copy, index in (("gold", 1), ("gate", 2)):
        lines.append(f"  {copy} copy_{copy} (")
        lines.append(",\n".join(f"    .{escaped(ends[0])}({ends[index]})" for ends in connections))
        lines.append("  );")
    declared = {check.split(" == ")[0][5:] for check in checks} | \
               {short for short in (name[6:] for name in gold["ports"] if name.startswith("probe."))}
    named = set(re.findall(r"\b(?:gold|gate)_(\w+)", " ".join(proof.get("invariants", ()))))
    if named - declared:
        raise CannotRun(f"the invariants name {sorted(named - declared)[:5]}, which the design does not hold")
    if proof.get("apart") and not all(any(pattern.fullmatch(short) for short in declared) for pattern in apart):
        raise CannotRun("a register set apart is not in the design")
    lines.append("  always @* begin")
    lines += [f"    assert ({check});" for check in checks + list(proof.get("invariants", ()))]
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def max_bit(module):
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    bits += [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
    bits += [bit for other in module["cells"].values() for wires in other["connections"].values()
             for bit in wires if isinstance(bit, int)]
    return max(bits)


# ------------------------------------------------------------------------------
# Proof run
# ------------------------------------------------------------------------------

def prove(folder, proof, seconds):
    """PASS when k-induction proves every assertion, FAIL on a counterexample."""
    (folder / "proof.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {proof.get('depth', 4)}",
        f"timeout {seconds}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_json model.json",
        "read_verilog -formal proof.sv",
        "prep -top proof",
        "check -assert",
        "",
        "[files]",
        "model.json",
        "proof.sv",
    ]) + "\n")
    shutil.rmtree(folder / "proof", ignore_errors=True)
    run(["sby", "-f", "proof.sby"], folder / "sby.log", folder, seconds + 300)
    status = folder / "proof" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


def failed_assertions(folder):
    text = (folder / "sby.log").read_text() if (folder / "sby.log").exists() else ""
    lines = (folder / "proof.sv").read_text().split("\n")
    found = sorted({int(number) for number in re.findall(r"Assert failed in proof: proof\.sv:(\d+)", text)})
    return [" ".join(lines[number - 1].split())[:160] for number in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*")
    parser.add_argument("--bad", action="store_true", help="the bad inputs, each of which must be rejected")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    wanted = "REJECT" if arguments.bad else "PASS"
    names = arguments.proofs or [name for name, proof in PROOFS.items() if proof["expect"] == wanted]
    failed = 0
    for name in names:
        proof = PROOFS[name]
        folder = pathlib.Path(arguments.out) / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        began = time.time()
        try:
            miter(folder, proof)
            status = prove(folder, proof, arguments.seconds)
        except (CannotRun, subprocess.TimeoutExpired) as problem:
            status = f"ERROR ({problem})"

        # A rejection is a counterexample or a failed induction step, never
        # an error or a time-out
        good = status == "PASS" if proof["expect"] == "PASS" else status in ("FAIL", "UNKNOWN")
        failed += not good
        print(f"{'ok  ' if good else 'MISS'}  {name}: {status}, expected {proof['expect']}, "
              f"{time.time() - began:.0f} s ({folder})", flush=True)
        for assertion in failed_assertions(folder) if status != "PASS" else ():
            print(f"      failed: {assertion}")
    print(f"formal: {len(names) - failed} as expected, {failed} not")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
