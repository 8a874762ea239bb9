import argparse
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
MODELS = os.path.join(ROOT, "rtl", "models")
THREADS = 2
SNAPSHOTS = 32
MINIMUM_OVERLAP = 32
SAMPLE_COLUMN = {"rp_clk": 0, "clk": 1}
GATE_DELAY_PS = (100, 1500)
GATE_ARRIVAL_PS = 2000

HEADER = re.compile(r"^chain\s+(\d+)\s+domain\s+(\S+)\s+length\s+(\d+)$")
INVERTED_NOTE = re.compile(r"^#\s*inverted\s+([01])$")
FLOP_NAME = re.compile(r"^\S+$")
LOCKUP = re.compile(r"^lockup\s+(\S+)$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+ |[^=;]+?)\s*=\s*(\\\S+ |[^=;]+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, ok, name, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<10}  {detail}", flush=True)


def shown(path):
    return os.path.relpath(path, ROOT)


def info(text):
    print(f"INFO  {text}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"{what} {path} not found")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} is not on the PATH")
    return path


def run(command, log, timeout, cwd=ROOT):
    """Runs a tool with its output in a log, and kills its process group on a time-out."""
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {shown(log)}")
    if status != 0:
        with open(log) as output:
            tail = "".join(output.readlines()[-15:])
        sys.stdout.write(tail)
        raise CannotRun(f"{os.path.basename(command[0])} exited {status}, see {shown(log)}")
    return time.time() - start


# CHAIN LIST

def read_chains(path):
    need_file(path, "chain list")
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            note = INVERTED_NOTE.match(text)
            header = HEADER.match(text)
            if note:
                if not chains or chains[-1]["flops"] or chains[-1]["inverted"] is not None:
                    raise CannotRun(f"{path}:{number}: '{text}' does not follow a chain header")
                chains[-1]["inverted"] = int(note.group(1))
            elif not text or text.startswith("#"):
                continue
            elif header:
                chains.append({"index": int(header.group(1)), "domain": header.group(2),
                               "length": int(header.group(3)), "inverted": None, "flops": [],
                               "lockups": [], "elements": []})
            elif chains and LOCKUP.match(text):
                name = LOCKUP.match(text).group(1)
                chains[-1]["lockups"].append((name, len(chains[-1]["flops"])))
                chains[-1]["elements"].append(("lockup", name))
            elif chains and FLOP_NAME.match(text):
                chains[-1]["flops"].append(text)
                chains[-1]["elements"].append(("flop", text))
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{text}'")
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    for chain in chains:
        if chain["domain"] not in SAMPLE_COLUMN:
            raise CannotRun(f"{path}: chain {chain['index']} is on {chain['domain']}, "
                            f"which the bench does not clock")
    return chains


# NETLIST

def write_netlist(database, netlist, work, timeout):
    need_tool("openroad")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(database)}}}\n")
        tcl.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
    seconds = run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(THREADS), script],
                  os.path.join(work, "write_netlist.log"), timeout)
    need_file(netlist, "netlist")
    info(f"{shown(database)} written to {shown(netlist)} in {seconds:.0f} s")


def top_module(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if match is None:
        raise CannotRun(f"netlist has no module {top}")
    end = text.find("\nendmodule", match.end())
    if end < 0:
        raise CannotRun(f"module {top} has no endmodule")
    return match, end


class Netlist:
    """Instances of the top module with their pin nets, and the loads of every net."""

    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        self.header, self.end = top_module(self.text, top)
        body = self.text[self.header.end():self.end]
        width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body, re.M)
        if width is None:
            raise CannotRun(f"module {top} has no input scan_in vector")
        self.width = int(width.group(1)) + 1

        self.flops = {}
        self.cells = {}
        self.instances = {}
        self.loads = {}
        self.repeater_outputs = {}
        self.gate_outputs = {}
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell in KEYWORDS:
                continue
            close = body.find(");", match.end())
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body[match.end():close])}
            self.cells.setdefault(cell, set()).add(any(pins.values()))
            if SCAN_FLOP.match(cell):
                self.flops[name] = pins.get("QN") or None
            if SCAN_FLOP.match(cell) or LATCH.match(cell) or BUFFER.match(cell) or INVERTER.match(cell):
                self.instances[name] = (cell, pins)
                for pin, net in pins.items():
                    if net:
                        self.loads.setdefault(net, []).append((name, pin))
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("Y"):
                self.repeater_outputs[pins["Y"]] = pins.get("A")
            if CLOCK_GATE.match(cell):
                self.instances[name] = (cell, pins)
                if pins.get("GCLK"):
                    self.gate_outputs[pins["GCLK"]] = name
        for target, source in ALIAS.findall(body):
            self.loads.setdefault(source.strip(), []).append((None, target.strip()))
            self.repeater_outputs[target.strip()] = source.strip()

    def scan_steps(self, net):
        """Scan inputs, latch inputs and scan_out ports that a net reaches through repeaters, with inversions."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, depth = pending.pop()
            if depth > 64:
                raise CannotRun(f"repeater chain longer than 64 cells after net {net}")
            if SCAN_OUT.match(net.lstrip("\\")):
                found.append((("port", net.lstrip("\\")), inversions))
            for name, pin in self.loads.get(net, []):
                if name is None:
                    pending.append((pin, inversions, depth + 1))
                    continue
                cell, pins = self.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((("flop", name), inversions))
                elif LATCH.match(cell) and pin == "D":
                    found.append((("lockup", name), inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and pins.get("Y"):
                    pending.append((pins["Y"], inversions + bool(INVERTER.match(cell)), depth + 1))
        return found

    def trace(self, index):
        """Path of one chain from scan_in through SI and QN, and through latches from D to Q.

        Returns the flops and latches as (kind, name) pairs, the port where
        the path ends, and why it stopped short if it did.
        """
        net = f"scan_in[{index}]"
        where = net
        path = []
        seen = set()
        while True:
            steps = self.scan_steps(net)
            if not steps:
                return path, None, f"the traced path ends after {where}"
            if len(steps) > 1:
                reached = ", ".join(name for (_, name), _ in steps[:3])
                return path, None, f"the traced path forks after {where} to {len(steps)} scan inputs ({reached})"
            (kind, name), _ = steps[0]
            if kind == "port":
                return path, name, None
            if name in seen:
                return path, None, f"the traced path loops back to {name}"
            seen.add(name)
            path.append((kind, name))
            where = name
            net = self.instances[name][1].get("QN" if kind == "flop" else "Q")
            if not net:
                return path, None, f"{name} has no {'QN' if kind == 'flop' else 'Q'} net"

    def clock_gate(self, net):
        """The clock gate whose output reaches a clock net through repeaters, or None."""
        for _ in range(256):
            if net in self.gate_outputs:
                return self.gate_outputs[net]
            if net not in self.repeater_outputs or not self.repeater_outputs[net]:
                return None
            net = self.repeater_outputs[net]
        raise CannotRun(f"clock path deeper than 256 cells behind net {net}")


def gate_delays(netlist):
    """Delay of each clock gate in the bench, and the arrival of its output after the clock port.

    The delay is fixed by the gate's name, so every run of one netlist skews
    its clocks alike.
    """
    low, high = GATE_DELAY_PS
    delays = {}
    for name, (cell, _) in netlist.instances.items():
        if CLOCK_GATE.match(cell):
            digest = int(hashlib.sha256(name.encode()).hexdigest()[:8], 16)
            delays[name] = low + 100 * (digest % ((high - low) // 100 + 1))
    arrivals = {}
    for name in delays:
        arrival = 0
        gate = name
        for _ in range(len(delays) + 1):
            if gate is None:
                break
            arrival += delays[gate]
            gate = netlist.clock_gate(netlist.instances[gate][1].get("CLK", ""))
        else:
            raise CannotRun(f"clock gates loop above {name}")
        if arrival > GATE_ARRIVAL_PS:
            raise CannotRun(f"clock gates above {name} add up to {arrival} ps, over the bench's {GATE_ARRIVAL_PS} ps")
        arrivals[name] = arrival
    return delays, arrivals


def clock_arrival(netlist, arrivals, name):
    gate = netlist.clock_gate(netlist.instances[name][1].get("CLK", ""))
    return arrivals[gate] if gate else 0


def probe_netlist(netlist, delays, path):
    """Copy of the netlist whose top also drives the QN of every scan flop to the port scan_state.

    Each clock gate gets its bench delay as a parameter.
    """
    flops = netlist.flops
    text, header, end = netlist.text, netlist.header, netlist.end
    names = [name for name, net in flops.items() if net is not None]
    ports = header.group(1)
    lines = [f"  output [{len(names) - 1}:0] scan_state;"]
    lines += [f"  assign scan_state[{bit}] = {flops[name]} ;" for bit, name in enumerate(names)]

    def delayed(match):
        cell, name = match.group(2), match.group(3)
        if cell in KEYWORDS or not CLOCK_GATE.match(cell):
            return match.group(0)
        delay = delays[name.lstrip("\\")]
        return f"{match.group(1)}{cell} #(.DELAY_PS({delay})) {name} ("

    body = re.sub(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", delayed, text[header.end(1):end], flags=re.M)
    with open(path, "w") as probe:
        probe.write(text[:header.start(1)])
        probe.write("scan_state,\n    " + ports)
        probe.write(body)
        probe.write("\n" + "\n".join(lines))
        probe.write(text[end:])
    return names


# CELL MODELS

def kit_list(kit_tcl, variable):
    with open(need_file(kit_tcl, "kit view")) as source:
        match = re.search(rf"^set\s+{variable}\s+\{{(.*?)\}}", source.read(), re.M)
    if match is None:
        raise CannotRun(f"{kit_tcl} does not set {variable}")
    return match.group(1).split()


def build_cells(kit_tcl, work, timeout):
    need_tool("yosys")
    macros = set(kit_list(kit_tcl, "kit_macro_libs"))
    libraries = [need_file(os.path.join(ROOT, lib), "Liberty") for lib in kit_list(kit_tcl, "kit_slow_libs")
                 if lib not in macros]
    cells = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), timeout)
    return cells


def module_names(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))


def cover_cells(cells, model_files, work):
    """Every cell type must have a model; pinless physical cells get an empty one."""
    known = set()
    for path in model_files:
        known |= module_names(path)
    empty = []
    missing = []
    for cell, connections in sorted(cells.items()):
        if cell in known:
            continue
        if connections == {False}:
            empty.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise CannotRun(f"no model for {' '.join(missing)}")
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as physical:
        physical.write("// generated by scripts/scan_shift.py\n")
        physical.writelines(f"module {cell};\nendmodule\n" for cell in empty)
    return path


# SIMULATION

def build_model(sources, chains, state_bits, model, work, timeout):
    need_tool("verilator")
    binary = os.path.join(model, "scan_shift_sim")
    # The model shifts for under a second, so its C++ is compiled without
    # optimization, which takes a fifth of the default's time.
    options = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", f"-GSTATE_BITS={state_bits}",
               "-j", str(THREADS), "--threads", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", model, "-o", "scan_shift_sim"]

    # A build from sources of the same content is reused
    digest = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        with open(source, "rb") as content:
            digest.update(hashlib.sha256(content.read()).digest())
    stamp = os.path.join(model, "sources.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as previous:
            if previous.read() == digest.hexdigest():
                info(f"{shown(binary)} is up to date")
                return binary
    for stale in (stamp, binary):
        if os.path.exists(stale):
            os.remove(stale)
    seconds = run(["verilator"] + options + sources, os.path.join(work, "verilator.log"), timeout)
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    info(f"Verilator built {shown(binary)} in {seconds:.0f} s")
    return binary


def write_patterns(path, chains, cycles, seed):
    generator = random.Random(seed)
    patterns = [generator.getrandbits(chains) for _ in range(cycles)]
    digits = (chains + 3) // 4
    with open(path, "w") as out:
        out.writelines(f"{value:0{digits}x}\n" for value in patterns)
    return patterns


def read_samples(path, cycles, snapshots, state_bits):
    """Rows of (rp_clk strobe, clk strobe) for 0 to cycles, and the QN of every scan flop in the last rows.

    A state is a string of bits, one character per scan flop in netlist order.
    """
    rows = []
    states = {}
    done = False
    with open(need_file(path, "sample file")) as samples:
        for number, line in enumerate(samples, 1):
            fields = line.split()
            if done:
                raise CannotRun(f"{path}:{number}: text after done")
            if len(fields) == 4 and fields[0] == "out" and fields[1] == str(len(rows)):
                rows.append((int(fields[2], 16), int(fields[3], 16)))
            elif len(fields) == 3 and fields[0] == "state" and fields[1] == str(len(rows)):
                value = int(fields[2], 16)
                if value >> state_bits:
                    raise CannotRun(f"{path}:{number}: state wider than {state_bits} bits")
                states[len(rows)] = format(value, f"0{state_bits}b")[::-1]
            elif fields == ["done"]:
                done = True
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    expected = list(range(cycles + 1 - snapshots, cycles + 1))
    if not done or len(rows) != cycles + 1 or sorted(states) != expected:
        raise CannotRun(f"{path} is incomplete: {len(rows)} of {cycles + 1} rows, {len(states)} of "
                        f"{snapshots} states, {'done' if done else 'not done'}")
    return rows, states


# JUDGEMENT

def bits(values, index):
    stream = 0
    for position, value in enumerate(values):
        stream |= ((value >> index) & 1) << position
    return stream


def follows(stream_out, stream_in, cycles, minimum):
    """The delay and inversion with which scan_out repeats scan_in over at least minimum rows, if any."""
    for delay in range(0, cycles + 2 - minimum):
        width = min(cycles + 1 - delay, cycles)
        mask = (1 << width) - 1
        difference = ((stream_out >> delay) ^ stream_in) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None


def judge_path(chain, netlist, arrivals):
    """Problems of the traced path against the list, and how many listed latches come before a later clock."""
    index = chain["index"]
    path, port, stopped = netlist.trace(index)
    problems = []
    traced = {name for kind, name in path if kind == "lockup"}
    missing = [(name, flops_before) for name, flops_before in chain["lockups"] if name not in traced]
    if missing:
        name, flops_before = missing[0]
        after = f"flop {flops_before - 1} {chain['flops'][flops_before - 1]}" if flops_before else f"scan_in[{index}]"
        problems.append(f"lockup latch {name} (listed after {after}) is not in the traced path"
                        + (f", nor are {len(missing) - 1} more listed latches" if len(missing) > 1 else ""))
    listed = {name for name, _ in chain["lockups"]}
    unlisted = [name for kind, name in path if kind == "lockup" and name not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} latches in the traced path are not listed, e.g. {' '.join(unlisted[:3])}")
    if stopped:
        problems.append(stopped)
    elif port != f"scan_out[{index}]":
        problems.append(f"the traced path ends at {port}")
    for position, (want, got) in enumerate(zip(chain["elements"], path)):
        if want != got:
            before = f"after {chain['elements'][position - 1][1]}" if position else "first"
            problems.append(f"element {position} ({before}) is listed as {' '.join(want)} but traced as {' '.join(got)}")
            break
    else:
        if not stopped and len(path) != len(chain["elements"]):
            problems.append(f"{len(chain['elements'])} flops and latches listed, {len(path)} traced")

    # A latch matters in the bench where the flop after it is clocked later
    # than the flop before it.
    later = 0
    for position, (kind, name) in enumerate(path):
        if kind != "lockup" or name not in listed or position == 0 or position + 1 >= len(path):
            continue
        before, after = path[position - 1], path[position + 1]
        if before[0] == "flop" and after[0] == "flop" and \
                clock_arrival(netlist, arrivals, after[1]) > clock_arrival(netlist, arrivals, before[1]):
            later += 1
    return problems, later


def judge(chain, patterns, rows, states, flop_bits, netlist, arrivals, report):
    index = chain["index"]
    flops = netlist.flops
    length = len(chain["flops"])
    cycles = len(patterns)
    inverted = length % 2
    problems = []

    # LIST
    if chain["length"] != length:
        problems.append(f"header gives length {chain['length']} for {length} listed flops")
    if chain["inverted"] is None:
        problems.append("no '# inverted' line")
    elif chain["inverted"] != inverted:
        problems.append(f"listed as inverted {chain['inverted']}, but the length is {'odd' if inverted else 'even'}")

    # PATH
    path_problems, later = judge_path(chain, netlist, arrivals)
    problems += path_problems

    # SCAN OUT
    stream_in = bits(patterns, index)
    stream_out = bits([row[SAMPLE_COLUMN[chain["domain"]]] for row in rows], index)
    checked = cycles + 1 - length
    for row in range(length, cycles + 1):
        seen = (stream_out >> row) & 1
        expected = ((stream_in >> (row - length)) & 1) ^ inverted
        if seen != expected:
            found = follows(stream_out, stream_in, cycles, MINIMUM_OVERLAP)
            if found:
                pattern = f"scan_out repeats scan_in at a delay of {found[0]}, {'inverted' if found[1] else 'not inverted'}"
            else:
                pattern = f"scan_out repeats scan_in at no delay up to {cycles + 1 - MINIMUM_OVERLAP}"
            problems.append(f"scan_out[{index}] after shift {row} is {seen}, expected {expected} "
                            f"(scan_in[{index}] of shift {row - length + 1}{', inverted' if inverted else ''}); "
                            + pattern)
            break

    # FLOP STATES
    # After k shifts the flop at position K holds scan_in of shift k - K, and
    # its QN gives that bit inverted when K is even.
    for position, name in enumerate(chain["flops"]):
        if name not in flops:
            problems.append(f"flop {position} {name} is no scan flop of the netlist")
            break
        if name not in flop_bits:
            problems.append(f"flop {position} {name} has no QN net")
            break
        wrong = []
        for row, state in sorted(states.items()):
            seen = int(state[flop_bits[name]])
            expected = ((stream_in >> (row - 1 - position)) & 1) ^ ((position + 1) % 2)
            if seen != expected:
                wrong.append((row, seen, expected))
        if wrong:
            row, seen, expected = wrong[0]
            problems.append(f"flop {position} {name} has QN {seen} after shift {row}, expected {expected} "
                            f"({len(wrong)} of {len(states)} snapshots wrong)")
            break

    detail = (f"length {length}, {'inverted' if inverted else 'not inverted'}, on {chain['domain']}, "
              f"{len(chain['lockups'])} lockup latches ({later} before a later clock)")
    if problems:
        report.item(False, f"chain {index}", f"{detail}; " + "; ".join(problems))
    else:
        report.item(True, f"chain {index}", f"{detail}, {checked} scan_out bits and {len(states)} states "
                    f"of {length} flops as shifted in")


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    parser.add_argument("design", help="database (.odb) or Verilog netlist")
    parser.add_argument("chains", help="chain list from flow/scan_stitch.tcl")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--model", help="Verilator build folder, which another run of the same netlist can share")
    parser.add_argument("--kit", default=os.path.join(ROOT, "build", "kit", "kit.tcl"))
    parser.add_argument("--top", default="edec")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=64, help="shifts beyond twice the longest chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()
    for path in ("design", "chains", "work", "model", "kit"):
        if getattr(args, path):
            setattr(args, path, os.path.abspath(getattr(args, path)))
    start = time.time()
    report = Report()

    chains = read_chains(args.chains)
    need_file(args.design, "design")
    need_file(BENCH, "bench")
    os.makedirs(args.work, exist_ok=True)

    # NETLIST
    if args.design.endswith(".odb"):
        netlist = os.path.join(args.work, "netlist.v")
        write_netlist(args.design, netlist, args.work, args.timeout)
    else:
        netlist = args.design
    design = Netlist(netlist, args.top)
    width = design.width
    delays, arrivals = gate_delays(design)
    probe = os.path.join(args.work, "netlist_probe.v")
    names = probe_netlist(design, delays, probe)
    flop_bits = {name: bit for bit, name in enumerate(names)}
    latches = sum(1 for cell, _ in design.instances.values() if LATCH.match(cell))
    info(f"{shown(netlist)}: {len(design.flops)} scan flops and {latches} latches, "
         f"{sum(len(chain['flops']) for chain in chains)} flops and {sum(len(chain['lockups']) for chain in chains)} "
         f"lockup latches listed in {len(chains)} chains, scan_in[{width - 1}:0]")
    if delays:
        info(f"{len(delays)} clock gates delay their clocks by {min(delays.values())} to {max(delays.values())} ps")

    # CELL MODELS
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS) if name.endswith(".sv"))
    cell_file = build_cells(args.kit, args.work, args.timeout)
    physical = cover_cells(design.cells, [cell_file, BENCH] + models, args.work)

    # SHIFT
    binary = build_model([BENCH, cell_file, physical] + models + [probe], width, len(names),
                         args.model or os.path.join(args.work, "obj"), args.work, args.timeout)
    cycles = 2 * max(len(chain["flops"]) for chain in chains) + args.extra
    pattern_file = os.path.join(args.work, "patterns.hex")
    samples = os.path.join(args.work, "samples.txt")
    patterns = write_patterns(pattern_file, width, cycles, args.seed)
    if os.path.exists(samples):
        os.remove(samples)
    seconds = run([binary, f"+cycles={cycles}", f"+snapshots={SNAPSHOTS}", f"+patterns={pattern_file}",
                   f"+samples={samples}"],
                  os.path.join(args.work, "simulation.log"), args.timeout)
    info(f"{cycles} shifts at 10 ns on clk and rp_clk simulated in {seconds:.0f} s")
    rows, states = read_samples(samples, cycles, SNAPSHOTS, len(names))

    # CHAINS
    indices = sorted(chain["index"] for chain in chains)
    report.item(indices == list(range(width)), "chain list",
                f"{len(chains)} chains numbered {' '.join(map(str, indices)) if indices != list(range(width)) else f'0 to {width - 1}'}"
                f" for scan_in[{width - 1}:0]")
    for chain in chains:
        if chain["index"] < width:
            judge(chain, patterns, rows, states, flop_bits, design, arrivals, report)

    summary = (f"scan shift check of {shown(args.chains)}: {report.items} items, {report.failures} failing, "
               f"{time.time() - start:.0f} s")
    print(("FAIL  " if report.failures else "PASS  ") + summary)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL  scan shift could not run: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL  scan shift could not run: {type(error).__name__}: {error}")
        sys.exit(2)
