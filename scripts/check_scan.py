import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_query as q

CHAINS = 20
MAX_LENGTH = 1100
ASYNC_PORTS = {"rst_n", "rp_rst_n"}
CONE_LIMIT = 4000
HEADER = re.compile(r"^chain\s+(\d+)\s+domain\s+(\S+)\s+length\s+(\d+)(?:\s+inverted\s+([01]))?$")
FLOP = re.compile(r"^(\S+)(?:\s+([01]))?$")
LOCKUP = re.compile(r"^lockup\s+(\S+)$")
INVERTED_NOTE = re.compile(r"^#\s*inverted\s+([01])$")


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, ok, name, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")


def read_chains(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"chain list {path} not found")
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            note = INVERTED_NOTE.match(text)
            if note and chains and not chains[-1]["flops"]:
                chains[-1]["inverted"] = note.group(1)
                continue
            if not text or text.startswith("#"):
                continue
            header = HEADER.match(text)
            lockup = LOCKUP.match(text)
            flop = FLOP.match(text)
            if header:
                chains.append({"index": int(header.group(1)), "domain": header.group(2),
                               "length": int(header.group(3)), "inverted": header.group(4),
                               "flops": [], "parities": [], "lockups": [], "elements": []})
            elif chains and lockup:
                chains[-1]["lockups"].append(q.plain(lockup.group(1)))
                chains[-1]["elements"].append(("lockup", q.plain(lockup.group(1))))
            elif chains and flop:
                chains[-1]["flops"].append(q.plain(flop.group(1)))
                chains[-1]["parities"].append(flop.group(2))
                chains[-1]["elements"].append(("flop", q.plain(flop.group(1))))
            else:
                raise RuntimeError(f"{path}:{number}: cannot read '{text}'")
    if not chains:
        raise RuntimeError(f"{path} lists no chain")
    return chains


def fanin_sources(d_pin):
    """Registers and ports in the combinational cone of a data pin."""
    registers = []
    ports = []
    seen = set()
    pending = [d_pin]
    while pending:
        iterm = pending.pop()
        source = q.driver(iterm.getNet())
        if source is None:
            continue
        if isinstance(source, q.odb.dbBTerm):
            ports.append(source.getName())
            continue
        inst = source.getInst()
        if inst.getId() in seen:
            continue
        seen.add(inst.getId())
        if len(seen) > CONE_LIMIT:
            raise RuntimeError(f"fan-in of {q.describe(d_pin)} exceeds {CONE_LIMIT} cells")
        if q.is_sequential(inst):
            registers.append(inst)
            continue
        pending.extend(term for term in inst.getITerms() if term.isInputSignal())
    return registers, ports


def fanout_registers(output, depth=3):
    """Registers whose data pins an output reaches through at most depth gates, scan inputs aside."""
    reached = {}
    frontier = [output]
    for _ in range(depth + 1):
        following = []
        for term in frontier:
            net = term.getNet()
            if net is None:
                continue
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                inst = load.getInst()
                if q.is_sequential(inst):
                    if load.getMTerm().getName() not in ("SI", "SE", "CLK"):
                        reached[inst.getId()] = inst
                else:
                    following.extend(term for term in inst.getITerms() if term.isOutputSignal())
        frontier = following
    return reached


def first_sync_stage(inst, domain, tracer):
    """A register that samples another clock or a reset pin and feeds exactly one register.

    This takes in the first stage of every synchronizer and the capture
    registers of held data that each feed a single register.
    """
    # A reset pin counts only where it drives the data pin through repeaters,
    # because in test mode it reaches every reset of its domain through logic.
    registers, _ = fanin_sources(q.pin(inst, "D"))
    source, _ = q.source_through_repeaters(q.pin(inst, "D").getNet())
    crossing = [source.getName()] if isinstance(source, q.odb.dbBTerm) and source.getName() in ASYNC_PORTS else []
    for register in registers:
        clock = register.findITerm("CLK")
        if clock is not None and tracer.domain(clock)[0] != domain:
            crossing.append(q.plain(register.getName()))
    if not crossing or len(fanout_registers(q.pin(inst, "QN"))) != 1:
        return None
    return crossing[0]


def synchronizers(block, flops, tracer):
    """Crossing captures, sought among the registers that reset pins and the smaller clock domains reach."""
    domains = {}
    for inst in flops:
        domains.setdefault(tracer.domain(q.pin(inst, "CLK"))[0], []).append(inst)
    largest = max(domains, key=lambda clock: len(domains[clock]))
    candidates = {}
    for port in ASYNC_PORTS:
        bterm = block.findBTerm(port)
        if bterm is not None:
            candidates.update(fanout_registers(bterm))
    for clock, members in domains.items():
        if clock == largest:
            continue
        for inst in members:
            candidates[inst.getId()] = inst
            candidates.update(fanout_registers(q.pin(inst, "QN")))
    found = {}
    for inst in candidates.values():
        if not q.is_flop(inst):
            continue
        domain = tracer.domain(q.pin(inst, "CLK"))[0]
        source = first_sync_stage(inst, domain, tracer)
        if source is not None:
            found[q.plain(inst.getName())] = source
    return found


def is_latch(inst):
    return bool(q.LATCH.match(q.master_name(inst)))


class GroupTracer:
    """Clock group of a clock pin: the nearest clock gate above it, or the clock port when none."""

    def __init__(self, domains):
        self.domains = domains
        self.groups = {}

    def group(self, clock_pin):
        net = clock_pin.getNet()
        if net is None:
            return "unconnected"
        key = net.getId()
        if key not in self.groups:
            self.groups[key] = self._trace(net)
        return self.groups[key]

    def _trace(self, net):
        for _ in range(256):
            source = q.driver(net)
            if source is None:
                return f"undriven {q.plain(net.getName())}"
            if isinstance(source, q.odb.dbBTerm):
                return f"{source.getName()} ungated"
            inst = source.getInst()
            if q.CLOCK_GATE.match(q.master_name(inst)):
                root = self.domains.domain(q.pin(inst, "CLK"))[0]
                return f"{root} {q.plain(inst.getName())}"
            upstream = q.only_input(inst) if q.is_repeater(inst) else None
            if upstream is None or upstream.getNet() is None:
                return f"clock from {q.describe(source)}"
            net = upstream.getNet()
        return "clock path deeper than 256 cells"


def scan_steps(net):
    """Scan inputs, lockup latches and output ports that a net reaches through repeaters, with inversions."""
    found = []
    pending = [(net, 0, 0)]
    while pending:
        net, inversions, depth = pending.pop()
        if net is None:
            continue
        if depth > 64:
            raise RuntimeError(f"repeater chain longer than 64 cells after net {q.plain(net.getName())}")
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            pin_name = load.getMTerm().getName()
            if q.is_scan_flop(inst) and pin_name == "SI":
                found.append((inst, inversions))
            elif is_latch(inst) and pin_name == "D":
                found.append((inst, inversions))
            elif q.is_repeater(inst) and q.same(q.only_input(inst), load):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append((output.getNet(), inversions + q.is_inverter(inst), depth + 1))
    return found


def first_difference(listed, path):
    """Where the listed flops and latches of a chain first part from the traced path, if they do."""
    traced = [("lockup" if is_latch(inst) else "flop", q.plain(inst.getName())) for inst, _ in path]
    for position, (want, got) in enumerate(zip(listed, traced)):
        if want != got:
            break
    else:
        if len(listed) == len(traced):
            return None
        position = min(len(listed), len(traced))
    before = f"after {listed[position - 1][1]}" if position else "first"
    want = " ".join(listed[position]) if position < len(listed) else "the chain end"
    got = " ".join(traced[position]) if position < len(traced) else "no further element"
    return f"element {position} ({before}) is listed as {want} but traced as {got}"


def trace_chain(block, index):
    """Path of one chain from scan_in through SI and QN and through latches from D to Q.

    Returns the path as (instance, parity at its input) pairs, the port where
    it ends with its parity, and why the trace stopped short if it did.
    """
    path = []
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        return path, None, f"port scan_in[{index}] missing or unconnected"
    net = scan_in.getNet()
    parity = 0
    where = f"scan_in[{index}]"
    seen = set()
    while True:
        steps = [(term, inversions) for term, inversions in scan_steps(net)
                 if not isinstance(term, q.odb.dbBTerm) or term.getName().startswith("scan_out[")]
        if not steps:
            return path, None, f"the path ends after {where}"
        if len(steps) > 1:
            reached = ", ".join(q.plain(term.getName()) for term, _ in steps[:3])
            return path, None, f"the path forks after {where} to {len(steps)} scan inputs ({reached})"
        term, inversions = steps[0]
        parity = (parity + inversions) % 2
        if isinstance(term, q.odb.dbBTerm):
            return path, (term, parity), None
        if term.getId() in seen:
            return path, None, f"the path loops back to {q.plain(term.getName())}"
        seen.add(term.getId())
        path.append((term, parity))
        where = q.plain(term.getName())
        if q.is_scan_flop(term):
            net = q.pin(term, "QN").getNet()
            parity = 1 - parity
        else:
            net = q.pin(term, "Q").getNet()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("database")
    args = parser.parse_args()
    report = Report()

    chains = read_chains(args.chains)
    db, block = q.load(args.database)
    tracer = q.ClockTracer()
    groups = GroupTracer(tracer)
    flops = [inst for inst in block.getInsts() if q.is_flop(inst)]
    scan_flops = {q.plain(inst.getName()): inst for inst in flops if q.is_scan_flop(inst)}
    plain_flops = [q.plain(inst.getName()) for inst in flops if not q.is_scan_flop(inst)]
    latches = {q.plain(inst.getName()) for inst in block.getInsts() if is_latch(inst)}
    print(f"INFO  {args.chains}: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops, "
          f"{sum(len(chain['lockups']) for chain in chains)} lockup latches; "
          f"{args.database}: {len(flops)} flops, {len(scan_flops)} scan flops, {len(latches)} latches")

    # CHAIN COUNT
    indices = sorted(chain["index"] for chain in chains)
    report.item(indices == list(range(CHAINS)), "chain count", f"{len(chains)} chains numbered "
                f"{' '.join(map(str, indices)) if indices != list(range(CHAINS)) else f'0 to {CHAINS - 1}'} (rule {CHAINS})")
    report.item(not plain_flops, "full scan", f"{len(plain_flops)} flops without scan"
                + (f", e.g. {' '.join(plain_flops[:3])}" if plain_flops else ""))

    # SYNCHRONIZERS
    first_stages = synchronizers(block, flops, tracer)
    report.item(bool(first_stages), "crossing captures", f"{len(first_stages)} registers sample another clock or a reset pin"
                + (f", e.g. {' '.join(sorted(first_stages)[:3])}" if first_stages else ", so chain ends cannot be judged"))

    # MEMBERSHIP
    seen = {}
    for chain in chains:
        for name in chain["flops"]:
            seen.setdefault(name, []).append(chain["index"])
    twice = [f"{name} on {' '.join(map(str, where))}" for name, where in seen.items() if len(where) > 1]
    absent = [name for name in scan_flops if name not in seen]
    unknown = [name for name in seen if name not in scan_flops]
    report.item(not twice, "one chain per flop", f"{len(twice)} flops on several chains"
                + (f", e.g. {twice[0]}" if twice else ""))
    report.item(not absent, "every scan flop listed", f"{len(absent)} scan flops on no chain"
                + (f", e.g. {' '.join(absent[:3])}" if absent else ""))
    report.item(not unknown, "listed flops exist", f"{len(unknown)} listed names are not scan flops in the database"
                + (f", e.g. {' '.join(unknown[:3])}" if unknown else ""))

    listed_latches = {}
    for chain in chains:
        for name in chain["lockups"]:
            listed_latches.setdefault(name, []).append(chain["index"])
    twice = [f"{name} on {' '.join(map(str, where))}" for name, where in listed_latches.items() if len(where) > 1]
    absent = sorted(latches - set(listed_latches))
    unknown = sorted(set(listed_latches) - latches)
    report.item(not twice, "one chain per latch", f"{len(twice)} lockup latches listed more than once"
                + (f", e.g. {twice[0]}" if twice else ""))
    report.item(not absent, "every latch listed", f"{len(absent)} latches of the database on no chain"
                + (f", e.g. {' '.join(absent[:3])}" if absent else ""))
    report.item(not unknown, "listed latches exist", f"{len(unknown)} listed lockup latches are not latches in the database"
                + (f", e.g. {' '.join(unknown[:3])}" if unknown else ""))

    for chain in chains:
        index = chain["index"]
        label = f"chain {index}"
        members = [scan_flops[name] for name in chain["flops"] if name in scan_flops]

        # LENGTH
        length = len(chain["flops"])
        report.item(length == chain["length"] and 0 < length <= MAX_LENGTH, f"{label} length",
                    f"{length} flops (header {chain['length']}, at most {MAX_LENGTH})")

        # DOMAIN
        strays = []
        for inst in members:
            domain, why = tracer.domain(q.pin(inst, "CLK"))
            if domain != chain["domain"]:
                strays.append(f"{q.plain(inst.getName())} on {domain or why}")
        report.item(not strays, f"{label} domain", f"{chain['domain']}"
                    + (f"; {len(strays)} flops elsewhere, e.g. {strays[0]}" if strays else f", all {len(members)} flops"))

        # STITCHING
        # A listed parity counts the inversions from scan_in to the flop's SI.
        path, end, stopped = trace_chain(block, index)
        breaks = [stopped] if stopped else []
        mismatch = first_difference(chain["elements"], path)
        if mismatch:
            breaks.append(mismatch)
        traced_latches = {q.plain(inst.getName()) for inst, _ in path if is_latch(inst)}
        off_path = [name for name in chain["lockups"] if name not in traced_latches]
        if off_path:
            breaks.append(f"{len(off_path)} listed lockup latches not in the traced path, e.g. {' '.join(off_path[:3])}")
        unlisted = sorted(traced_latches - set(chain["lockups"]))
        if unlisted:
            breaks.append(f"{len(unlisted)} latches in the traced path are not listed, e.g. {' '.join(unlisted[:3])}")
        traced_parity = {q.plain(inst.getName()): parity for inst, parity in path}
        for name, listed in zip(chain["flops"], chain["parities"]):
            if listed is not None and name in traced_parity and int(listed) != traced_parity[name]:
                breaks.append(f"{name} listed with parity {listed}, traced {traced_parity[name]}")
        for inst in members:
            enable, _ = q.source_through_repeaters(q.pin(inst, "SE").getNet())
            if not isinstance(enable, q.odb.dbBTerm) or enable.getName() != "scan_en":
                breaks.append(f"{q.plain(inst.getName())}/SE from {q.describe(enable)}")
        if end is not None:
            port, parity = end
            if port.getName() != f"scan_out[{index}]":
                breaks.append(f"the path ends at port {port.getName()}")
            if chain["inverted"] is not None and int(chain["inverted"]) != parity:
                breaks.append(f"listed as inverted {chain['inverted']}, traced {parity}")
        latch_count = len(traced_latches)
        report.item(not breaks, f"{label} stitching",
                    f"{len(breaks)} breaks, e.g. {'; '.join(breaks[:3])}" if breaks else
                    f"scan_in[{index}] to scan_out[{index}] through SI and QN of {length} flops and "
                    f"{latch_count} lockup latches, SE on scan_en")

        # LOCKUP LATCHES
        # Every change of clock group along the traced path needs a latch
        # clocked by the group that the chain leaves.
        problems = []
        changes = 0
        spare = 0
        previous = None
        between = []
        for inst, _ in path:
            name = q.plain(inst.getName())
            group = groups.group(q.pin(inst, "CLK"))
            if is_latch(inst):
                if previous is None:
                    problems.append(f"{name} comes before the first flop")
                elif group != previous[1]:
                    problems.append(f"{name} is clocked by {group}, not by {previous[1]} of {previous[0]}, which it follows")
                between.append(name)
                continue
            if previous is not None:
                if group != previous[1]:
                    changes += 1
                    if not between:
                        problems.append(f"{previous[0]} ({previous[1]}) passes to {name} ({group}) with no lockup latch")
                elif between:
                    spare += len(between)
            previous = (name, group)
            between = []
        if between:
            problems.append(f"{' '.join(between)} after the last flop")
        report.item(not problems, f"{label} lockup",
                    f"{len(problems)} problems, e.g. {'; '.join(problems[:3])}" if problems else
                    (f"{latch_count} lockup latches at {changes} clock group changes, each clocked by the group it leaves"
                     if changes or latch_count else "one clock group, no lockup latch")
                    + (f", {spare} between flops of one group" if spare else ""))

        # CHAIN END
        if members:
            last = q.plain(members[-1].getName())
            report.item(last not in first_stages, f"{label} end", last
                        + (f" samples {first_stages[last]} across domains (a synchronizer's first stage or held data)" if last in first_stages else ""))

    summary = f"scan check of {args.chains}: {report.items} items, {report.failures} failing"
    print(("FAIL  " if report.failures else "PASS  ") + summary)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  scan check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
