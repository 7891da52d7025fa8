#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_MODELS = ("sim/fakeregfile_128x64.v", "sim/fakeregfile_64x64.v")


class ShiftError(Exception):
    pass


def say(text):
    print(text, flush=True)


def parse_chain_list(path):
    if not os.path.isfile(path):
        raise ShiftError(f"no chain list {path}")
    level = None
    chains = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "level" and len(words) == 2:
                level = words[1]
            elif words[0] == "chain":
                fields = dict(word.split("=", 1) for word in words[2:])
                chain = {"index": int(words[1]), "clock": fields["clock"],
                         "in": fields["in"], "out": fields["out"],
                         "flops": int(fields["flops"]), "inversion": int(fields["inversion"]),
                         "segments": []}
                if chain["index"] in chains:
                    raise ShiftError(f"{path}:{number}: chain {chain['index']} listed twice")
                chains[chain["index"]] = chain
            elif words[0] == "flop" and chain is not None and len(words) == 2:
                chain["segments"].append(("flop", words[1]))
            elif words[0] == "block" and chain is not None and len(words) == 4:
                chain["segments"].append(("block", words[1], words[2], int(words[3])))
            else:
                raise ShiftError(f"{path}:{number}: cannot read '{line.strip()}'")
    if level is None:
        raise ShiftError(f"{path} names no level")

    # Hold the header to the flops listed under it
    for chain in chains.values():
        listed = sum(1 for segment in chain["segments"] if segment[0] == "flop")
        if listed != chain["flops"] or chain["inversion"] != chain["flops"] % 2:
            raise ShiftError(f"{path}: chain {chain['index']} lists {listed} flops against "
                             f"flops={chain['flops']} inversion={chain['inversion']}")
    return level, chains


def resolve_lengths(chains, blocks):
    for chain in chains.values():
        length = chain["flops"]
        inversion = chain["inversion"]
        for segment in chain["segments"]:
            if segment[0] != "block":
                continue
            _, instance, master, index = segment
            if master not in blocks:
                raise ShiftError(f"chain {chain['index']} passes {instance}, but no chain list of {master} was given")
            inner = blocks[master].get(index)
            if inner is None:
                raise ShiftError(f"chain {chain['index']} passes chain {index} of {master}, which its list lacks")
            length += inner["length"]
            inversion ^= inner["inversion_total"]
        chain["length"] = length
        chain["inversion_total"] = inversion


def module_ports(netlists, module):
    pattern = re.compile(r"^\s*module\s+" + re.escape(module) + r"\s*\(")
    for path in netlists:
        with open(path) as handle:
            inside = False
            ports = []
            for line in handle:
                if not inside:
                    inside = bool(pattern.match(line))
                    continue
                if re.match(r"^\s*endmodule", line):
                    break
                match = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    ports.append((match.group(1), match.group(5), width))
            if inside:
                return ports
    raise ShiftError(f"no module {module} in {', '.join(netlists)}")


def netlist_cells(netlists):
    defined = set()
    used = {}
    scan_flops = {}
    module = None
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)")
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", line)
                if match:
                    module = match.group(1)
                    defined.add(module)
                    scan_flops.setdefault(module, 0)
                    continue
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    connected = "(" in match.group(3) or match.group(3).strip() != ");"
                    used[match.group(1)] = used.get(match.group(1), False) or connected
                    if match.group(1).startswith("SDFH") and module is not None:
                        scan_flops[module] += 1
    return defined, used, scan_flops


def rename_clashes(netlists, work):
    # Rename every instance that shares its name with a net of its module.
    # The clock tree stage names a pad buffer and its output net alike, and
    # Verilog keeps both in one name space, so Icarus refuses the netlist.
    declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
    instance = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\(.*)$")
    copies = []
    renamed = 0
    for number, path in enumerate(netlists):
        with open(path) as handle:
            lines = handle.read().split("\n")

        # Collect each module's nets
        nets = {}
        module = None
        for line in lines:
            match = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", line)
            if match:
                module = match.group(1)
                nets[module] = set()
                continue
            match = declaration.match(line)
            if match and module is not None:
                nets[module].add(match.group(1))

        # Rewrite the clashing instance names
        module = None
        for position, line in enumerate(lines):
            match = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", line)
            if match:
                module = match.group(1)
                continue
            match = instance.match(line)
            if (match and module is not None and match.group(2) in nets[module]
                    and not declaration.match(line) and not line.lstrip().startswith("assign")):
                replacement = match.group(2) + "_cell"
                while replacement in nets[module]:
                    replacement += "_"
                lines[position] = match.group(1) + replacement + match.group(3)
                renamed += 1

        copy = os.path.join(work, f"netlist_{number}.v")
        with open(copy, "w") as handle:
            handle.write("\n".join(lines))
        copies.append(copy)
    return copies, renamed


def liberty_files(flow_home, flavors):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in sorted(flavors):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{FLAVORS[flavor]}_TT_nldm_2*.lib*")))
            if not found:
                raise ShiftError(f"no {group} {FLAVORS[flavor]} Liberty file in {folder}")
            files.append(found[-1])
    return files


def clock_gate_model(name):
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "    input CLK, ENA, SE;\n"
            "    output GCLK;\n"
            "    reg enable_latch;\n"
            "    always @(CLK or ENA or SE)\n"
            "        if (!CLK) enable_latch = ENA | SE;\n"
            "    assign GCLK = CLK & enable_latch;\n"
            "endmodule\n\n")


def build_models(work, flow_home, used, defined):
    flavors = set()
    for master in used:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match:
            flavors.add(match.group(1))
    files = liberty_files(flow_home, flavors)
    say(f"Cell models: {len(files)} Liberty files of {', '.join(FLAVORS[flavor] for flavor in sorted(flavors))}")

    # Unpack the Liberty files and let Yosys write their functions
    plain = []
    liberty_cells = set()
    for path in files:
        target = os.path.join(work, "liberty", os.path.basename(path).removesuffix(".gz"))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(target, "w") as copy:
            text = source.read()
            copy.write(text)
        liberty_cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M))
        plain.append(target)
    models = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(plain) + f"; write_verilog -noattr {models}"
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p", script], "Yosys")
    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+([A-Za-z0-9_]+)", handle.read(), re.M))

    # Write the clock gates, which Yosys leaves out, and stubs for physical cells
    extra = os.path.join(work, "cells_extra.v")
    missing = []
    with open(extra, "w") as handle:
        for master, connected in sorted(used.items()):
            if master in modelled or master in defined or master.startswith("fakeregfile_"):
                continue
            if master.startswith("ICG") and master in liberty_cells:
                handle.write(clock_gate_model(master))
            elif PHYSICAL_ONLY.match(master) and not connected:
                handle.write(f"module {master} ();\nendmodule\n\n")
            else:
                missing.append(master)
    if missing:
        raise ShiftError(f"no model for {', '.join(missing)}")
    return [models, extra]


def run(command, name, timeout=None, stream=False):
    if shutil.which(command[0]) is None:
        raise ShiftError(f"{command[0]} is not installed")
    if not stream:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        if result.returncode != 0:
            raise ShiftError(f"{name} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return result.stdout
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill) if timeout else None
    if watchdog:
        watchdog.start()
    lines = []
    for line in process.stdout:
        lines.append(line)
        say(f"  {line.rstrip()}")
    code = process.wait()
    if watchdog:
        if not watchdog.is_alive():
            raise ShiftError(f"{name} ran over {timeout} s")
        watchdog.cancel()
    if code != 0:
        raise ShiftError(f"{name} stopped with code {code}")
    return "".join(lines)


def write_bench(path, level, ports, chains, enable, width, cycles):
    clocks = {chain["clock"] for chain in chains.values()}
    connections = []
    for direction, name, port_width in ports:
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name == enable:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
    missing = clocks - {name for _, name, _ in ports}
    if missing or enable not in {name for _, name, _ in ports}:
        raise ShiftError(f"{level} lacks the ports {', '.join(sorted(missing | {enable}))}")
    joined = ",\n        ".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""module scan_shift_tb;
    reg shift_clock = 1'b0;
    reg [{width - 1}:0] scan_in = {width}'d0;
    wire [{width - 1}:0] scan_out;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    integer cycle;
    integer response;

    {level} dut (
        {joined}
    );

    always #5 shift_clock = ~shift_clock;

    initial begin
        $readmemb("stimulus.txt", stimulus);
        response = $fopen("response.txt", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            $fdisplay(response, "%b", scan_out);
            scan_in = stimulus[cycle];
            if (cycle % 500 == 0) begin
                $display("shift cycle %0d of {cycles}", cycle);
                $fflush;
            end
            #10;
        end
        $fclose(response);
        $display("shift done");
        $finish;
    end
endmodule
""")


def draw_pattern(width, cycles, head, seed):
    # Draw random bits for the first cycles of each chain and zeros after
    # them. The longest chain shows only the random head at its output, and
    # the quiet tail keeps the logic behind the flops still, which halves the
    # simulation time of a partition.
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        bits = [0]
        while len(set(bits)) < 2:
            bits = [generator.getrandbits(1) for _ in range(head)]
        columns.append(bits + [0] * (cycles - head))
    return [[columns[width - 1 - position][cycle] for position in range(width)] for cycle in range(cycles)]


def check_pattern(chains, stimulus, width):
    # Make sure each chain's expected stream differs from that of a stuck
    # chain and of a chain up to its whole head shorter or longer
    cycles = len(stimulus)
    weakest = cycles
    for index, chain in sorted(chains.items()):
        column = [row[width - 1 - index] for row in stimulus]
        length = chain["length"]
        seen = cycles - length
        if seen < 2 or len(set(column[:seen])) < 2:
            raise ShiftError(f"the pattern cannot tell chain {index} from a stuck one")
        for shift in range(1, seen):
            longer = any(column[position] != column[position - shift] for position in range(shift, seen))
            shorter = any(column[position] != column[position + shift]
                          for position in range(min(seen, cycles - shift)))
            if not (longer and shorter):
                weakest = min(weakest, shift)
                break
        else:
            weakest = min(weakest, seen)
    if weakest < 2:
        raise ShiftError("the pattern cannot tell a chain from one that is a flop shorter or longer")
    return weakest


def check_response(work, chains, stimulus, width):
    path = os.path.join(work, "response.txt")
    if not os.path.isfile(path):
        raise ShiftError("the simulation wrote no response")
    with open(path) as handle:
        response = [line.strip() for line in handle if line.strip()]
    if len(response) != len(stimulus):
        raise ShiftError(f"{len(response)} responses for {len(stimulus)} cycles")
    failures = []
    for index in sorted(chains):
        chain = chains[index]
        length = chain["length"]
        inversion = chain["inversion_total"]
        checked = 0
        wrong = []
        for cycle in range(length, len(stimulus)):
            expected = stimulus[cycle - length][width - 1 - index] ^ inversion
            seen = response[cycle][width - 1 - index]
            checked += 1
            if seen != str(expected):
                wrong.append((cycle, expected, seen))
        if wrong:
            cycle, expected, seen = wrong[0]
            failures.append(index)
            say(f"Chain {index:2d}: length {length}, inversion {inversion}: {len(wrong)} of {checked} bits wrong, "
                f"first at cycle {cycle} (expected {expected}, saw {seen})")
        else:
            say(f"Chain {index:2d}: length {length}, inversion {inversion}: {checked} bits right")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist; repeat for the partitions of the top")
    parser.add_argument("--chains", required=True, help="chain list of the level, from camas_scan_stitch")
    parser.add_argument("--block", action="append", default=[], help="chain list of a partition, for the top")
    parser.add_argument("--work", required=True, help="folder for the bench, models and results")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--extra", type=int, default=200,
                        help="cycles shifted beyond the longest chain, and random bits at the head of each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for the simulation")
    args = parser.parse_args()

    started = time.time()
    level = args.chains
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ShiftError("FLOW_HOME is not set")
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise ShiftError(f"{tool} is not installed")
        missing = [path for path in args.netlist + [args.chains] + args.block + list(MACRO_MODELS)
                   if not os.path.isfile(path)]
        if missing:
            raise ShiftError(f"no file {', '.join(missing)}")
        if args.extra < 2:
            raise ShiftError("--extra must be at least 2")
        os.makedirs(args.work, exist_ok=True)

        # Read the chain lists, the partitions' first
        blocks = {}
        for path in args.block:
            block_level, block_chains = parse_chain_list(path)
            resolve_lengths(block_chains, {})
            blocks[block_level] = block_chains
            say(f"Chain list of {block_level}: {len(block_chains)} chains from {path}")
        level, chains = parse_chain_list(args.chains)
        resolve_lengths(chains, blocks)
        say(f"Chain list of {level}: {len(chains)} chains from {args.chains}")

        # Require a chain for every scan output
        ports = module_ports(args.netlist, level)
        widths = {name: port_width for _, name, port_width in ports}
        width = widths.get("scan_out")
        if width is None or widths.get("scan_in") != width:
            raise ShiftError(f"{level} has no scan_in and scan_out of one width")
        for index in range(width):
            if index not in chains:
                raise ShiftError(f"chain {index} is missing from {args.chains}")
        extra = sorted(set(chains) - set(range(width)))
        if extra:
            raise ShiftError(f"chains {extra} have no scan port")
        for index in sorted(chains):
            chain = chains[index]
            say(f"  chain {index:2d} on {chain['clock']}: {chain['length']} flops, "
                f"{chain['flops']} of them {level}'s own, inversion {chain['inversion_total']}")

        # Hold every module's scan flops to its chain list, since a flop off
        # every chain would shift nothing wrong
        defined, used, scan_flops = netlist_cells(args.netlist)
        listed = {level: sum(chain["flops"] for chain in chains.values())}
        for master, block_chains in blocks.items():
            listed[master] = sum(chain["flops"] for chain in block_chains.values())
        for module, count in listed.items():
            if module not in defined:
                raise ShiftError(f"no netlist defines {module}")
            if scan_flops[module] != count:
                raise ShiftError(f"{module} has {scan_flops[module]} scan flops in its netlist, "
                                 f"{count} in its chain list")
            say(f"Scan flops of {module}: {count} in the netlist and on the chains")

        # Build a model for every cell of the netlists
        models = build_models(args.work, flow_home, used, defined)

        # Draw the pattern and prove it can tell a wrong chain
        cycles = max(chain["length"] for chain in chains.values()) + args.extra
        stimulus = draw_pattern(width, cycles, args.extra, args.seed)
        weakest = check_pattern(chains, stimulus, width)
        say(f"Pattern: {cycles} cycles, random for the first {args.extra} of each chain, then zeros, "
            f"which tells every chain from a stuck or inverted one and from one 1 to {weakest - 1} "
            f"flops shorter or longer")
        with open(os.path.join(args.work, "stimulus.txt"), "w") as handle:
            handle.write("\n".join("".join(str(bit) for bit in row) for row in stimulus) + "\n")
        bench = os.path.join(args.work, "scan_shift_tb.v")
        write_bench(bench, level, ports, chains, args.enable, width, cycles)

        # Compile and shift with scan_en held at 1
        # Compile copies of the netlists with legal names
        netlists, renamed = rename_clashes(args.netlist, args.work)
        say(f"Instances renamed apart from a net of the same name: {renamed}")
        say(f"Compiling {len(args.netlist)} netlists with Icarus Verilog")
        program = os.path.join(args.work, "scan_shift.vvp")
        sources = [bench] + models + list(MACRO_MODELS) + netlists
        run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb"] + sources, "iverilog")
        say(f"Shifting {cycles} cycles")
        start = time.time()
        here = os.getcwd()
        os.chdir(args.work)
        try:
            run(["vvp", "-n", os.path.basename(program)], "vvp", timeout=args.timeout, stream=True)
        finally:
            os.chdir(here)
        say(f"Simulation took {time.time() - start:.0f} s")

        failures = check_response(args.work, chains, stimulus, width)
        if failures:
            raise ShiftError(f"chains {failures} did not shift the pattern")
    except (ShiftError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        say(f"SCAN SHIFT FAIL: {level}: {error}")
        return 1
    lengths = ", ".join(str(chains[index]["length"]) for index in sorted(chains))
    say(f"SCAN SHIFT PASS: {len(chains)} chains of {level} (lengths {lengths}), "
        f"{cycles} cycles, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
