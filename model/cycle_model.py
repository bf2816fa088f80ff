#!/usr/bin/env python3
"""Throughput of the home buffer gather path, and a fill study of the directory."""

import argparse
import collections
import multiprocessing
import random
import sys

BANKS = 8
PORTS = 4
WINDOW = 16
FRONT_QUEUE = 4
ATOMS = 1536
ID_BASE = 0x2A5C00

# stage latencies in cycles, from the pipeline's stage table
LOOKUP = 1        # lookup issue to slot register
PUSH = 2          # acceptance to the earliest push into the gather unit
WIRE = 2          # push to the earliest bank grant
READ = 3          # bank grant to assembly write
OFFER = 1         # complete tuple to the midpoint filter

# directory geometry
ROWS = 256
WAYS = 2
STASH = 8
MOVES = 16
WALKS = 4


# directory hash, as in the directory's hash module

def directory_hash(atom_id):
    tag = (atom_id >> 10) & 0xFFF
    fold = (tag & 0x3FF) ^ ((tag >> 10) << 8)
    offset = ((tag >> 4) & 0xFF) ^ (((tag & 0xF) << 4) | (tag & 0xF))
    bucket0 = (atom_id & 0x3FF) ^ fold
    bucket1 = bucket0 ^ ((offset << 2) | 2)
    return bucket0, bucket1


def bank_pair(atom_id):
    return directory_hash(atom_id)[0] & 1


# protein-like topology

# side chains as (name, parent) in load order; parent None is CA
SIDE_CHAINS = {
    "GLY": [("HA2", None)],
    "ALA": [("CB", None), ("HB1", "CB"), ("HB2", "CB"), ("HB3", "CB")],
    "SER": [("CB", None), ("HB1", "CB"), ("HB2", "CB"), ("OG", "CB"), ("HG", "OG")],
    "VAL": [("CB", None), ("HB", "CB"), ("CG1", "CB"), ("HG11", "CG1"), ("HG12", "CG1"),
            ("HG13", "CG1"), ("CG2", "CB"), ("HG21", "CG2"), ("HG22", "CG2"), ("HG23", "CG2")],
    "LEU": [("CB", None), ("HB1", "CB"), ("HB2", "CB"), ("CG", "CB"), ("HG", "CG"),
            ("CD1", "CG"), ("HD11", "CD1"), ("HD12", "CD1"), ("HD13", "CD1"),
            ("CD2", "CG"), ("HD21", "CD2"), ("HD22", "CD2"), ("HD23", "CD2")],
    "LYS": [("CB", None), ("HB1", "CB"), ("HB2", "CB"), ("CG", "CB"), ("HG1", "CG"),
            ("HG2", "CG"), ("CD", "CG"), ("HD1", "CD"), ("HD2", "CD"), ("CE", "CD"),
            ("HE1", "CE"), ("HE2", "CE"), ("NZ", "CE"), ("HZ1", "NZ"), ("HZ2", "NZ"),
            ("HZ3", "NZ")],
    "PHE": [("CB", None), ("HB1", "CB"), ("HB2", "CB"), ("CG", "CB"), ("CD1", "CG"),
            ("HD1", "CD1"), ("CE1", "CD1"), ("HE1", "CE1"), ("CZ", "CE1"), ("HZ", "CZ"),
            ("CD2", "CG"), ("HD2", "CD2"), ("CE2", "CD2"), ("HE2", "CE2")],
}
RING_CLOSURES = {"PHE": [("CZ", "CE2")]}
RESIDUE_WEIGHTS = {"GLY": 2, "ALA": 3, "SER": 2, "VAL": 2, "LEU": 3, "LYS": 2, "PHE": 1}
RESIDUES_PER_CHAIN = 24


def build_topology(atoms, seed):
    """Chains of residues in load order, cut at the atom count. Returns the bonds."""
    rng = random.Random(seed)
    names = list(RESIDUE_WEIGHTS)
    weights = [RESIDUE_WEIGHTS[n] for n in names]
    bonds = []
    count = 0

    def new_atom():
        nonlocal count
        count += 1
        return count - 1

    while count < atoms:
        previous_c = None
        for _ in range(RESIDUES_PER_CHAIN):
            residue = rng.choices(names, weights)[0]
            n = new_atom()
            h = new_atom()
            ca = new_atom()
            ha = new_atom()
            bonds += [(n, h), (n, ca), (ca, ha)]
            if previous_c is not None:
                bonds.append((previous_c, n))
            index = {}
            for name, parent in SIDE_CHAINS[residue]:
                atom = new_atom()
                index[name] = atom
                bonds.append((ca if parent is None else index[parent], atom))
            for a, b in RING_CLOSURES.get(residue, []):
                bonds.append((index[a], index[b]))
            c = new_atom()
            o = new_atom()
            bonds += [(ca, c), (c, o)]
            previous_c = c
    return [(a, b) for a, b in bonds if a < atoms and b < atoms]


def dihedrals(bonds):
    """Proper dihedrals, oriented so that j < k, sorted by central bond."""
    neighbours = collections.defaultdict(set)
    for a, b in bonds:
        neighbours[a].add(b)
        neighbours[b].add(a)
    terms = set()
    for a, b in bonds:
        j, k = min(a, b), max(a, b)
        for i in neighbours[j] - {k}:
            for l in neighbours[k] - {j, i}:
                terms.add((i, j, k, l))
    return sorted(terms, key=lambda t: (t[1], t[2], t[0], t[3]))


# gather path

class Entry:
    """Reuse window entry. ready is the cycle its slot is known, None until issued."""
    __slots__ = ("atom_id", "ready")

    def __init__(self, atom_id):
        self.atom_id = atom_id
        self.ready = None


def simulate(terms, asm_depth, rehome, policy, grant, seed):
    """Returns four-atom terms accepted per cycle and the mean lookups per term."""
    rng = random.Random(seed)
    slot_of = {atom_id: rank for rank, atom_id in enumerate(sorted({a for t in terms for a in t}))}

    window = collections.OrderedDict()
    lanes = [collections.deque(), collections.deque()]
    front = collections.deque()
    ports = [collections.deque() for _ in range(PORTS)]
    pointer = [0] * BANKS
    asm_free = asm_depth
    arrivals = collections.defaultdict(list)
    remaining = {}
    complete = collections.deque()
    next_term = 0
    lookups = 0
    cycle = 0
    tag = 0

    while next_term < len(terms) or front or remaining:
        # assembly writes and the midpoint filter, one tuple a cycle
        for entry in arrivals.pop(cycle, []):
            remaining[entry] -= 1
            if remaining[entry] == 0:
                complete.append(entry)
        if complete:
            entry = complete.popleft()
            del remaining[entry]
            asm_free += 1

        # bank grants
        granted_ports = set()
        busy_banks = set()
        stolen = {b for b in range(BANKS) if rehome and rng.random() < rehome}
        passes = 2 if policy == "two" else 1
        for depth in range(passes):
            for bank in range(BANKS):
                if bank in stolen or bank in busy_banks:
                    continue
                offers = []
                for port in range(PORTS):
                    if port in granted_ports or len(ports[port]) <= depth:
                        continue
                    request = ports[port][depth]
                    if request[1] != bank or request[2] > cycle:
                        continue
                    if depth == 1 and ports[port][0][1] == bank:
                        continue
                    offers.append(port)
                if not offers:
                    continue
                if grant == "oldest":
                    port = min(offers, key=lambda p: ports[p][depth][0])
                else:
                    port = min(offers, key=lambda p: (p - pointer[bank]) % PORTS)
                pointer[bank] = (port + 1) % PORTS
                request = ports[port][depth]
                del ports[port][depth]
                granted_ports.add(port)
                busy_banks.add(bank)
                arrivals[cycle + READ].append(request[0])

        # push the head term into the gather unit
        if front and asm_free:
            head_ready, head_entries = front[0]
            if head_ready <= cycle and all(e.ready is not None and e.ready <= cycle for e in head_entries):
                front.popleft()
                asm_free -= 1
                remaining[tag] = PORTS
                for port, window_entry in enumerate(head_entries):
                    bank = slot_of[window_entry.atom_id] % BANKS
                    ports[port].append((tag, bank, cycle + WIRE))
                tag += 1

        # directory lookups, one lane per bank pair
        for lane in lanes:
            if lane and not (rehome and rng.random() < rehome):
                lane.popleft().ready = cycle + LOOKUP
                lookups += 1

        # acceptance and window check
        if next_term < len(terms) and len(front) < FRONT_QUEUE:
            term_entries = []
            for atom_id in terms[next_term]:
                entry = window.get(atom_id)
                if entry is None:
                    entry = Entry(atom_id)
                    window[atom_id] = entry
                    if len(window) > WINDOW:
                        window.popitem(last=False)
                    lanes[bank_pair(ID_BASE + atom_id)].append(entry)
                term_entries.append(entry)
            front.append((cycle + PUSH, term_entries))
            next_term += 1
            if next_term == len(terms):
                last_acceptance = cycle

        cycle += 1
        if cycle > 50 * len(terms) + 1000:
            raise RuntimeError("gather model made no progress")

    return len(terms) / (last_acceptance + 1), lookups / len(terms)


# directory fill study

def breadth_path(table, buckets, other):
    """Shortest path of at most MOVES moves from a candidate bucket to a free way."""
    parent = {bucket: None for bucket in buckets}
    frontier = list(buckets)
    for _ in range(MOVES):
        following = []
        for current in frontier:
            for atom_id in table[current]:
                target = other(current, atom_id)
                if target in parent:
                    continue
                parent[target] = current
                if None in table[target]:
                    path = [target]
                    while parent[path[-1]] is not None:
                        path.append(parent[path[-1]])
                    return path[::-1]
                following.append(target)
        frontier = following
    return None


def lfsr_step(state):
    """The insert engine's 7-bit LFSR, one clock."""
    return ((state << 1) | (((state >> 6) ^ (state >> 5)) & 1)) & 0x7F


def fill_directory(job):
    """Random distinct IDs into the two-choice table. Returns (stashed, dropped).

    The walk search repeats the RTL's insert engine cycle by cycle with the engine's pair always granted:
    the LFSR's bit 0 in the probe's check cycle picks the first bucket, its bit 1 in each pick cycle the
    way, a bucket already on the path is avoided, and a walk without a free entry after MOVES moves, or
    with every next bucket on the path, starts again from the probe, up to `walks` walks. The LFSR's
    state when the engine takes the insert depends on the traffic before it, so it is drawn at random.
    """
    count, search, walks, seed = job
    rng = random.Random(seed)
    table = [[None] * WAYS for _ in range(4 * ROWS)]
    stash = []
    dropped = 0
    ids = rng.sample(range(1 << 22), count)

    def other(bucket, atom_id):
        bucket0, bucket1 = directory_hash(atom_id)
        return bucket1 if bucket == bucket0 else bucket0

    for atom_id in ids:
        buckets = directory_hash(atom_id)
        placed = False
        for bucket in buckets:
            if None in table[bucket]:
                table[bucket][table[bucket].index(None)] = atom_id
                placed = True
                break
        if placed:
            continue

        found = False
        path = None
        if search == "breadth":
            path = breadth_path(table, buckets, other)
            found = path is not None
        else:
            lfsr = rng.randrange(1, 128)         # the command is taken in this cycle
            for _ in range(walks):
                lfsr = lfsr_step(lfsr_step(lfsr))  # read, then check: the first bucket
                path = [buckets[lfsr & 1]]
                while not found:
                    lfsr = lfsr_step(lfsr)         # pick
                    current = path[-1]
                    revisit = [other(current, table[current][w]) in path for w in range(WAYS)]
                    if all(revisit):
                        break
                    way = (lfsr >> 1) & 1
                    way ^= revisit[way]
                    path.append(other(current, table[current][way]))
                    lfsr = lfsr_step(lfsr_step(lfsr))  # read, then check
                    if None in table[path[-1]]:
                        found = True
                    elif len(path) > MOVES:
                        break
                if found:
                    break
        if found:
            # moves from the free end backwards, then the new ID in the first bucket
            for step in range(len(path) - 1, 0, -1):
                source, target = path[step - 1], path[step]
                moving = next(a for a in table[source] if other(source, a) == target)
                table[target][table[target].index(None)] = moving
                table[source][table[source].index(moving)] = None
            table[path[0]][table[path[0]].index(None)] = atom_id
        elif len(stash) < STASH:
            stash.append(atom_id)
        else:
            dropped += 1
    return len(stash), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=2000, help="directory fills per size")
    parser.add_argument("--grant", choices=("oldest", "round-robin"), default="oldest",
                        help="bank arbitration among the offered requests")
    parser.add_argument("--issue", choices=("head", "two"), default="head",
                        help="requests a port offers: its head, or its two oldest")
    parser.add_argument("--asm-depth", type=int, default=8, help="ASM_DEPTH that is judged")
    parser.add_argument("--search", choices=("walk", "breadth"), default="walk",
                        help="insert path search of the directory")
    parser.add_argument("--walks", type=int, default=WALKS, help="walks of an insert before the stash")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the fill study")
    args = parser.parse_args()

    bonds = build_topology(ATOMS, args.seed)
    terms = dihedrals(bonds)
    print(f"topology: {ATOMS} atoms, {len(bonds)} bonds, {len(terms)} dihedrals, seed {args.seed}")
    print()

    print(f"four-atom terms accepted per cycle, {args.grant} bank grant")
    print(f"{'ASM_DEPTH':>9}  {'rehome':>6}  {'head only':>9}  {'two oldest':>10}  {'lookups/term':>12}")
    judged = []
    for asm_depth in sorted({6, 8, 10, 12, args.asm_depth}):
        for rehome in (0.0, 0.05):
            row = {}
            for policy in ("head", "two"):
                rate, lookups = simulate(terms, asm_depth, rehome, policy, args.grant, args.seed)
                row[policy] = rate
            if asm_depth == args.asm_depth:
                judged.append((rehome, row[args.issue]))
            print(f"{asm_depth:>9}  {rehome:>6.0%}  {row['head']:>9.3f}  {row['two']:>10.3f}  {lookups:>12.2f}")
    print()

    # Only the configuration of the options is judged. The other rows are
    # there for comparison.
    failures = 0
    need = 0.65 if args.asm_depth == 6 else 0.75
    print(f"judged: {args.grant} grant, {args.issue} issue, ASM_DEPTH {args.asm_depth}, at least {need}")
    for rehome, rate in judged:
        verdict = "ok" if rate >= need else "below target"
        print(f"{verdict}: rehome {rehome:.0%}, {rate:.3f}")
        if rate < need:
            failures += 1
    print()

    walks = f", {args.walks} walks" if args.search == "walk" else ""
    print(f"directory fill, {args.search} search, {args.trials} random fills per size,"
          f" stash {STASH}, up to {MOVES} moves{walks}")
    print(f"{'atoms':>6}  {'fills using stash':>17}  {'most stashed':>12}  {'fills dropping':>14}  {'dropped':>7}")
    for count in (1536, 1792):
        # Each fill has a seed of its own, so the figures do not depend on the number of processes.
        jobs = [(count, args.search, args.walks, f"{args.seed}-{count}-{trial}") for trial in range(args.trials)]
        if args.jobs > 1:
            with multiprocessing.Pool(args.jobs) as pool:
                results = pool.map(fill_directory, jobs, chunksize=16)
        else:
            results = [fill_directory(job) for job in jobs]
        print(f"{count:>6}  {sum(1 for s, _ in results if s):>17}  {max(s for s, _ in results):>12}"
              f"  {sum(1 for _, d in results if d):>14}  {sum(d for _, d in results):>7}")
        if count == 1536 and any(d for _, d in results):
            print("below target: dropped arrivals at the rated 1536 atoms")
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
