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
            flop = FLOP.match(text)
            if header:
                chains.append({"index": int(header.group(1)), "domain": header.group(2),
                               "length": int(header.group(3)), "inverted": header.group(4),
                               "flops": [], "parities": []})
            elif chains and flop:
                chains[-1]["flops"].append(q.plain(flop.group(1)))
                chains[-1]["parities"].append(flop.group(2))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("database")
    args = parser.parse_args()
    report = Report()

    chains = read_chains(args.chains)
    db, block = q.load(args.database)
    tracer = q.ClockTracer()
    flops = [inst for inst in block.getInsts() if q.is_flop(inst)]
    scan_flops = {q.plain(inst.getName()): inst for inst in flops if q.is_scan_flop(inst)}
    plain_flops = [q.plain(inst.getName()) for inst in flops if not q.is_scan_flop(inst)]
    print(f"INFO  {args.chains}: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} entries; "
          f"{args.database}: {len(flops)} flops, {len(scan_flops)} scan flops")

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
        breaks = []
        expected = block.findBTerm(f"scan_in[{index}]")
        if expected is None:
            breaks.append(f"no port scan_in[{index}]")
        parity = 0
        for inst, listed in zip(members, chain["parities"]):
            source, inversions = q.source_through_repeaters(q.pin(inst, "SI").getNet())
            parity = (parity + inversions) % 2
            if expected is not None and not q.same(source, expected):
                breaks.append(f"{q.plain(inst.getName())}/SI from {q.describe(source)}")
            if listed is not None and int(listed) != parity:
                breaks.append(f"{q.plain(inst.getName())} listed with parity {listed}, traced {parity}")
            expected = q.pin(inst, "QN")
            parity = 1 - parity
            enable, _ = q.source_through_repeaters(q.pin(inst, "SE").getNet())
            if not isinstance(enable, q.odb.dbBTerm) or enable.getName() != "scan_en":
                breaks.append(f"{q.plain(inst.getName())}/SE from {q.describe(enable)}")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_out is None or scan_out.getNet() is None:
            breaks.append(f"port scan_out[{index}] unconnected")
        elif members:
            source, inversions = q.source_through_repeaters(scan_out.getNet())
            parity = (parity + inversions) % 2
            if not q.same(source, expected):
                breaks.append(f"scan_out[{index}] from {q.describe(source)}")
            if chain["inverted"] is not None and int(chain["inverted"]) != parity:
                breaks.append(f"listed as inverted {chain['inverted']}, traced {parity}")
        report.item(not breaks, f"{label} stitching",
                    f"{len(breaks)} breaks, e.g. {'; '.join(breaks[:3])}" if breaks else
                    f"scan_in[{index}] to scan_out[{index}] through SI and QN, SE on scan_en")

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
