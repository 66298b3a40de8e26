#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a level's netlist in gate-level simulation."""

import argparse
import filecmp
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

ROOT = scan_chains.ROOT
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")

# Inputs held at 1 in shift. Every other input but the clocks is held at 0.
HELD_HIGH = {"scan_en", "rst_n", "regrst_n"}
CLOCKS = {"clk", "regclk"}


class CannotRun(Exception):
    pass


# Bad cases
# A case file names the level, the edits made to a copy of its netlist and
# the message that the check must print.

def read_case(path):
    case = {"expect": None, "level": None, "edits": [], "stitch_log": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = re.match(r"#\s*expect:\s*(.+)$", line)
            if match:
                case["expect"] = match.group(1)
                continue
            if line.startswith("#"):
                continue
            key, _, value = line.partition(":")
            key = key.strip()
            value = value.split()
            if key == "level" and len(value) == 1:
                case["level"] = value[0]
            elif key == "stitch-log" and len(value) == 1:
                case["stitch_log"] = os.path.join(os.path.dirname(path), value[0])
            elif key in ("cut", "scan-enable-low") and len(value) == 2:
                case["edits"].append((key, [int(word) for word in value]))
            elif key == "swap-scan-in" and len(value) == 4:
                case["edits"].append((key, [int(word) for word in value]))
            elif key == "clock-gate-test-low" and len(value) == 1:
                case["edits"].append((key, [int(value[0])]))
            else:
                raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    if not case["expect"] or not case["level"]:
        raise CannotRun(f"{path}: a case needs '# expect:' and 'level:'")
    return case


def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"\s" + re.escape(name) + r"\s*\("
    else:
        pattern = r"\s\\" + re.escape(name) + r"\s+\("
    match = re.search(pattern, text)
    if not match:
        raise CannotRun(f"no instance {name} in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def replace_pin(text, name, pin, connection):
    start, end = instance_span(text, name)
    statement = text[start:end]
    edited, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({connection})", statement)
    if count != 1:
        raise CannotRun(f"instance {name} has no single pin {pin}")
    return text[:start] + edited + text[end:]


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[start:end])
    if not match:
        raise CannotRun(f"instance {name} has no pin {pin}")
    return match.group(1).strip()


def apply_case(case, netlist, chains, design, top, out_dir):
    with open(netlist) as handle:
        text = handle.read()
    for key, values in case["edits"]:
        if key == "cut":
            chain, position = values
            flop = chains[chain].flops[position - 1]
            text = replace_pin(text, flop.name, "SI", "1'b0")
        elif key == "scan-enable-low":
            chain, position = values
            flop = chains[chain].flops[position - 1]
            text = replace_pin(text, flop.name, "SE", "1'b0")
        elif key == "swap-scan-in":
            first_chain, first_position, second_chain, second_position = values
            first = chains[first_chain].flops[first_position - 1].name
            second = chains[second_chain].flops[second_position - 1].name
            first_net = pin_connection(text, first, "SI")
            second_net = pin_connection(text, second, "SI")
            text = replace_pin(text, first, "SI", second_net)
            text = replace_pin(text, second, "SI", first_net)
        elif key == "clock-gate-test-low":
            gates = [instance for instance in design.modules[top].instances if instance.cell.startswith("ICG")]
            if len(gates) < values[0]:
                raise CannotRun(f"{top} has only {len(gates)} clock gates")
            text = replace_pin(text, gates[values[0] - 1].name, "SE", "1'b0")
    copy = os.path.join(out_dir, "case_netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# Simulation set-up

def write_cell_copies(out_dir):
    """LVT and SLVT twins of the kit's RVT models, renamed, for this run only."""
    models = sorted(path for path in os.listdir(scan_chains.CELL_MODELS)
                    if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", path))
    if not models:
        raise CannotRun(f"no RVT cell models in {scan_chains.CELL_MODELS}")
    # Tap, fill and decap cells are empty modules in a file of their own
    models.append("empty.v")
    paths = []
    for model in models:
        source = os.path.join(scan_chains.CELL_MODELS, model)
        paths.append(source)
        with open(source) as handle:
            text = handle.read()
        modules_only = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
        for flavour in ("L", "SL"):
            stem = model.replace("_RVT_", f"_{flavour}VT_") if "_RVT_" in model else f"{flavour}VT_{model}"
            copy = os.path.join(out_dir, stem)
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules_only))
            paths.append(copy)
    return paths


def write_setup(out_dir, chains):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(f"1'b{chain.parity}" for chain in chains)
    indices = ", ".join(str(chain.index) for chain in chains)
    path = os.path.join(out_dir, "scan_shift_setup.sv")
    with open(path, "w") as handle:
        handle.write(
            "package scan_shift_setup;\n"
            f"  localparam int CHAINS = {len(chains)};\n"
            f"  localparam int MAX_LENGTH = {max(chain.length for chain in chains)};\n"
            f"  localparam int CHAIN_INDEX [CHAINS] = '{{{indices}}};\n"
            f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
            "endpackage\n")
    return path


def write_wrapper(out_dir, module, chains):
    width = len(chains)
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if direction is None:
            raise CannotRun(f"port {port} of {module.name} has no direction")
        if port in CLOCKS:
            connections.append(f".{port}(clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({'1' if port in HELD_HIGH else 0})")
        else:
            connections.append(f".{port}()")
    path = os.path.join(out_dir, "scan_shift_dut.sv")
    with open(path, "w") as handle:
        handle.write(
            "module scan_shift_dut (\n"
            "  input  logic clk,\n"
            "  input  logic scan_en,\n"
            f"  input  logic [{width - 1}:0] scan_in,\n"
            f"  output wire  [{width - 1}:0] scan_out\n"
            ");\n"
            f"  {module.name} u_level (\n    "
            + ",\n    ".join(connections)
            + "\n  );\nendmodule\n")
    return path


def simulate(command, out_dir, sources, libraries, time_limit, top="scan_shift_tb"):
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for path in libraries:
            handle.write(f"-v {path}\n")
        for path in sources:
            handle.write(f"{path}\n")
    words = [word.replace("{files}", file_list).replace("{top}", top) for word in shlex.split(command)]
    log_path = os.path.join(out_dir, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(words, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT, timeout=time_limit)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation ran past {time_limit} s, log in {log_path}")
        except OSError as error:
            raise CannotRun(f"simulator did not start: {error}")
    with open(log_path) as log:
        return result.returncode, log.read(), log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition of this level")
    parser.add_argument("--stitch-log", help="layout log with the stitch step's chain lengths")
    parser.add_argument("--stitch-db", help="placed database that the stitch log belongs to")
    parser.add_argument("--netlist-db", help="placed database that the netlist was built from")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--case", help="bad case to apply to a copy of the netlist")
    parser.add_argument("--time-limit", type=int, default=3600)
    arguments = parser.parse_args()

    start = time.time()
    arguments.out = os.path.abspath(arguments.out)
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    level = arguments.level
    try:
        case = read_case(arguments.case) if arguments.case else None
        if case and case["level"] != level:
            raise CannotRun(f"case {arguments.case} is for {case['level']}, not {level}")
        netlists = [os.path.abspath(path) for path in [arguments.netlist] + arguments.partition]
        for path in netlists:
            if not os.path.isfile(path):
                raise CannotRun(f"missing netlist {path}")
        design, top, chains = scan_chains.trace_level(netlists, level)
        if case:
            netlists[0] = apply_case(case, arguments.netlist, chains, design, top, arguments.out)
            design, top, chains = scan_chains.trace_level(netlists, level)

        stitch_log = case["stitch_log"] if case and case["stitch_log"] else arguments.stitch_log
        stitch_note = "no stitch report"
        if stitch_log and arguments.stitch_db and arguments.netlist_db and not case:
            for path in (arguments.stitch_db, arguments.netlist_db):
                if not os.path.isfile(path):
                    raise CannotRun(f"missing placed database {path}")
            if not filecmp.cmp(arguments.stitch_db, arguments.netlist_db, shallow=False):
                stitch_log = None
                stitch_note = "stitch report is of another placement, not compared"
            elif os.path.getmtime(arguments.netlist) < os.path.getmtime(arguments.netlist_db):
                stitch_log = None
                stitch_note = "netlist is older than its placement, stitch report not compared"
        if stitch_log:
            if not os.path.isfile(stitch_log):
                raise CannotRun(f"missing stitch report {stitch_log}")
            reported = scan_chains.stitch_report(stitch_log)
            if not reported:
                raise CannotRun(f"no chain lengths in {stitch_log}")
            for index, length in sorted(reported.items()):
                chain = next((chain for chain in chains if chain.index == index), None)
                if chain is None:
                    raise scan_chains.NetlistError(f"stitch report names chain {index}, which {level} lacks")
                if chain.length != length:
                    raise scan_chains.NetlistError(
                        f"chain {index}: stitch report gives {length} flops, the netlist {chain.length}")
            stitch_note = f"stitch report agrees on chains {','.join(str(index) for index in sorted(reported))}"
        for chain in chains:
            print(f"{level} chain {chain.index}: {chain.length} flops, {chain.inverters} inverters, "
                  f"{chain.buffers} buffers, output {'inverted' if chain.parity else 'true'}")

        sources = netlists + [write_setup(arguments.out, chains),
                              write_wrapper(arguments.out, design.modules[top], chains), BENCH]
        macros = [os.path.join(scan_chains.MACRO_MODELS, name) for name in sorted(os.listdir(scan_chains.MACRO_MODELS))]
        libraries = write_cell_copies(arguments.out) + macros
        status, log, log_path = simulate(arguments.simulator, arguments.out, sources, libraries, arguments.time_limit)
    except scan_chains.NetlistError as error:
        print(f"FAIL {level} scan shift: {error}")
        return 1
    except (CannotRun, OSError) as error:
        print(f"FAIL {level} scan shift cannot run: {error}")
        return 2

    results = {}
    for match in re.finditer(r"chain (\d+): length (\d+), inverted (\d), walking one after (-?\d+), "
                             r"(\d+) mismatches, (\d+) unknown", log):
        results[int(match.group(1))] = match.groups()
    minutes = (time.time() - start) / 60
    missing = [chain.index for chain in chains if chain.index not in results]
    if missing and status == 0:
        print(f"FAIL {level} scan shift cannot run: no result for chains {missing}, log in {log_path}")
        return 2
    for index, fields in sorted(results.items()):
        print(f"{level} chain {index}: walking one after {fields[3]} cycles, "
              f"{fields[4]} mismatches, {fields[5]} unknown")
    wrong = [chain.index for chain in chains if chain.index in results
             and (results[chain.index][3] != str(chain.length) or results[chain.index][4:6] != ("0", "0"))]
    passed = status == 0 and not missing and not wrong and re.search(r"scan shift: all \d+ chains passed", log)
    lengths = " ".join(str(chain.length) for chain in chains)
    parities = "".join(str(chain.parity) for chain in chains)
    if not passed:
        failed = re.search(r"scan shift: (\d+ of \d+ chains failed)", log)
        if failed:
            reason = failed.group(1)
        elif wrong:
            reason = f"chains {wrong} do not return the pattern after their length"
        else:
            reason = f"simulator exit {status}, log in {log_path}"
        print(f"FAIL {level} scan shift: {reason}; lengths {lengths}; {minutes:.1f} min")
        return 1
    print(f"PASS {level} scan shift: {len(chains)} chains, lengths {lengths}, inverted {parities}, "
          f"{stitch_note}, {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
