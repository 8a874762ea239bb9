# Deliberate test bug: one SI pin of a chain reconnected to the SI net of the flop before it (bypass, a database),
# two neighbouring flops of a chain swapped in the chain list (swap, a list), or one lockup latch of a chain
# removed with its D net joined to the loads of its Q net (lockup, a database).
import os
import sys

CHAIN = 3
POSITION = 500


def chain_lines(lines, index, kind="flop"):
    """Line numbers of the flops, or of the lockup latches, of one chain in a chain list."""
    start = next(number for number, line in enumerate(lines) if line.split()[:2] == ["chain", str(index)])
    found = []
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith("chain "):
            break
        if not text or text.startswith("#"):
            continue
        if (kind == "lockup") == text.startswith("lockup "):
            found.append(number)
    return found


def bypass(database, listing):
    import odb

    with open(listing) as source:
        lines = source.readlines()
    flops = [lines[number].strip() for number in chain_lines(lines, CHAIN)]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    skipped = by_name[flops[POSITION - 1]]
    victim = by_name[flops[POSITION]].findITerm("SI")
    victim.disconnect()
    victim.connect(skipped.findITerm("SI").getNet())
    odb.write_db(db, database)
    print(f"{database}: {flops[POSITION]}/SI now takes the SI net of {flops[POSITION - 1]}")


def lockup(database, listing):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
    import odb_query as q

    with open(listing) as source:
        lines = source.readlines()
    names = [lines[number].split()[1] for number in chain_lines(lines, CHAIN, "lockup")]
    db, block = q.load(database)

    # The latch after an ungated flop is taken, because the shift bench delays
    # only the gated clocks, so its simulation loses a bit there as well.
    victim = None
    for name in names:
        latch = block.findInst(name)
        source = q.driver(q.pin(latch, "D").getNet())
        if not isinstance(source, q.odb.dbITerm):
            continue
        clock = q.driver(q.pin(source.getInst(), "CLK").getNet())
        while isinstance(clock, q.odb.dbITerm) and q.is_repeater(clock.getInst()):
            clock = q.driver(q.only_input(clock.getInst()).getNet())
        if isinstance(clock, q.odb.dbBTerm):
            victim = latch
            break
    if victim is None:
        raise SystemExit(f"chain {CHAIN} has no lockup latch after an ungated flop")

    data = q.pin(victim, "D").getNet()
    output = q.pin(victim, "Q").getNet()
    for load in list(output.getITerms()):
        if load.getInst().getId() != victim.getId():
            load.disconnect()
            load.connect(data)
    for port in list(output.getBTerms()):
        port.disconnect()
        port.connect(data)
    name = q.plain(victim.getName())
    q.odb.dbInst_destroy(victim)
    q.odb.dbNet_destroy(output)
    q.odb.write_db(db, database)
    print(f"{database}: {name} removed, its D net {q.plain(data.getName())} now drives the loads of its Q")


def swap(listing):
    with open(listing) as source:
        lines = source.readlines()
    first, second = chain_lines(lines, CHAIN)[POSITION:POSITION + 2]
    lines[first], lines[second] = lines[second], lines[first]
    with open(listing, "w") as out:
        out.writelines(lines)
    print(f"{listing}: swapped {lines[second].strip()} and {lines[first].strip()} in chain {CHAIN}")


def main():
    fault = sys.argv[1]
    if fault == "bypass":
        bypass(sys.argv[2], sys.argv[3])
    elif fault == "lockup":
        lockup(sys.argv[2], sys.argv[3])
    elif fault == "swap":
        swap(sys.argv[2])
    else:
        raise SystemExit(f"unknown fault {fault}")


main()
