#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np

GRID = 64
STRIPES = 4
STRIPE_COLS = 16
STRIPE_CAP = 1024
TILE_CAP = 4096
TABLE_WORDS = TILE_CAP // 8
NO_ID = 0xFFFF
CHUNK = 4
WALKERS = 2
DEFAULT_LANES = 1

# budget table constants
PAIR_OVERHEAD = 40
SWEEP_ROW_CYCLES = 64
SWEEP_DRAIN = 6
MERGE_SCAN = 64
MERGE_PER_PAIR = 1.5
IDFILL_PASS1 = 64
ROOT_QUERY = 8
EGRESS_DRAIN = 10
HANDOFF = 60
BUDGET = 7500
BUDGET_SWEEPS = 8
BUDGET_PAIRS = 2048

# seam link kinds, in the order the merge visits them within a row
SEAM_KINDS = (("E'", 0), ("SE'", 1), ("NE'", -1))


@dataclass
class Config:
    cell_shift: int = 4
    origin_x: int = 0
    origin_y: int = 0
    thresh_sq: int = 0


@dataclass
class StripeFigures:
    active: bool = False
    points: int = 0
    cells: int = 0
    jobs: int = 0
    pairs: int = 0
    lane_cycles: int = 0
    sweeps: int = 0
    flag_sweeps: int = 0
    seam_links: int = 0
    seam_pairs: int = 0
    root_queries: int = 0
    walker_cycles: int = 0
    largest_cell: int = 0
    bank_shared_jobs: int = 0
    bank_repeat_steps: int = 0


@dataclass
class TileResult:
    ids: list
    beats: list
    dropped: int
    unbinned: int
    sweeps: int
    stripes: list
    seam_pairs: int
    phases: dict
    cycles: int
    conditions_met: bool
    jobs: list
    banks: dict


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_point(x, y, z, intensity=0):
    return ((intensity & 0xFFFF) << 48) | ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_point(beat):
    return (signed16(beat), signed16(beat >> 16), signed16(beat >> 32), signed16(beat >> 48))


def bin_point(x, y, config):
    # python integers hold the 17-bit differences exactly
    dx = signed16(x) - signed16(config.origin_x)
    dy = signed16(y) - signed16(config.origin_y)
    if dx < 0 or dy < 0:
        return None
    col = dx >> config.cell_shift
    row = dy >> config.cell_shift
    if col >= GRID or row >= GRID:
        return None
    return col, row


def pack_ids(ids):
    beats = []
    for start in range(0, len(ids), 4):
        group = list(ids[start:start + 4])
        group += [NO_ID] * (4 - len(group))
        word = 0
        for lane, value in enumerate(group):
            word |= (value & 0xFFFF) << (16 * lane)
        beats.append(word)
    return beats


def squared(a, b):
    diff = a[:, None, :] - b[None, :, :]
    return np.einsum("ijk,ijk->ij", diff, diff)


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union_lower(self, a, b):
        ra = self.find(a)
        rb = self.find(b)
        if ra != rb:
            self.parent[max(ra, rb)] = min(ra, rb)


def test_job(inner, outer, thresh_sq):
    # inner chunks of four against the whole outer list, outer-major, first hit stops
    pairs = 0
    for start in range(0, len(inner), CHUNK):
        chunk = inner[start:start + CHUNK]
        hits = (squared(outer, chunk) <= thresh_sq).ravel()
        if hits.any():
            return pairs + int(np.argmax(hits)) + 1, True
        pairs += hits.size
    return pairs, False


def lane_makespan(costs, lanes):
    free = [0] * lanes
    for cost in costs:
        lane = free.index(min(free))
        free[lane] += cost
    return max(free) if costs else 0


def run_tile(points, config, lanes=DEFAULT_LANES):
    beats_in = len(points)
    ids = [NO_ID] * beats_in
    dropped = 0
    unbinned = 0
    stored = [0] * STRIPES
    cell_slots = {}
    cell_coords = {}
    cell_banks = {}

    # ingest
    for index, (x, y, z, _) in enumerate(points):
        if index >= TILE_CAP:
            dropped += 1
            continue
        cell = bin_point(x, y, config)
        if cell is None:
            unbinned += 1
            continue
        col, row = cell
        stripe = col // STRIPE_COLS
        if stored[stripe] >= STRIPE_CAP:
            dropped += 1
            continue
        key = (col, row)
        cell_banks.setdefault(key, []).append(stored[stripe] % 4)
        stored[stripe] += 1
        cell_slots.setdefault(key, []).append(index)
        cell_coords.setdefault(key, []).append((signed16(x), signed16(y), signed16(z)))

    active = [count > 0 for count in stored]

    # lists run newest first, as the head moves to each new point
    lists = {key: np.array(coords[::-1], dtype=np.int64) for key, coords in cell_coords.items()}
    counts = {key: min(len(coords), 3) for key, coords in cell_coords.items()}
    banks = {key: values[::-1] for key, values in cell_banks.items()}

    def occupied(col, row):
        return 0 <= row < GRID and 0 <= col < GRID and (col, row) in lists

    # pair jobs in row order of the stripe's cells
    figures = [StripeFigures(active=active[s], points=stored[s]) for s in range(STRIPES)]
    local_links = [dict() for _ in range(STRIPES)]
    seam_links = [dict() for _ in range(STRIPES - 1)]
    all_links = []
    job_costs = [[] for _ in range(STRIPES)]
    jobs = [[] for _ in range(STRIPES)]
    for stripe in range(STRIPES):
        if not active[stripe]:
            continue
        east_active = stripe + 1 < STRIPES and active[stripe + 1]
        base = stripe * STRIPE_COLS
        for row in range(GRID):
            for local_col in range(STRIPE_COLS):
                cell = (base + local_col, row)
                if cell not in lists:
                    continue
                figures[stripe].cells += 1
                neighbours = []
                if local_col < 15:
                    neighbours.append(("E", (cell[0] + 1, row)))
                if local_col > 0:
                    neighbours.append(("SW", (cell[0] - 1, row + 1)))
                neighbours.append(("S", (cell[0], row + 1)))
                if local_col < 15:
                    neighbours.append(("SE", (cell[0] + 1, row + 1)))
                if local_col == 15 and east_active:
                    for kind, step in SEAM_KINDS:
                        neighbours.append((kind, (cell[0] + 1, row + step)))
                for kind, other in neighbours:
                    if not occupied(*other):
                        continue
                    if counts[other] < counts[cell]:
                        inner_cell, outer_cell = other, cell
                    else:
                        inner_cell, outer_cell = cell, other
                    pairs, linked = test_job(lists[inner_cell], lists[outer_cell], config.thresh_sq)
                    jobs[stripe].append((inner_cell, outer_cell))
                    figures[stripe].jobs += 1
                    figures[stripe].pairs += pairs
                    job_costs[stripe].append(pairs)
                    if not linked:
                        continue
                    all_links.append((cell, other))
                    if kind.endswith("'"):
                        seam_links[stripe].setdefault(row, []).append(kind)
                        figures[stripe].seam_links += 1
                    else:
                        local_links[stripe].setdefault(cell, []).append(other)
                        local_links[stripe].setdefault(other, []).append(cell)
        figures[stripe].lane_cycles = lane_makespan(job_costs[stripe], lanes)
        shared, repeats = bank_figures(stripe, jobs[stripe], banks)
        figures[stripe].bank_shared_jobs = shared
        figures[stripe].bank_repeat_steps = repeats

    # component ID straight from the rule
    direct = UnionFind()
    for cell in lists:
        direct.find(cell[1] * GRID + cell[0])
    for a, b in all_links:
        direct.union_lower(a[1] * GRID + a[0], b[1] * GRID + b[0])

    # sweeps, strictly from the previous sweep's labels and flags
    # global indices order the cells of one stripe exactly as local indices do, so labels stay global here
    labels = {}
    flags = {}
    for stripe in range(STRIPES):
        if not active[stripe]:
            continue
        cells = [cell for cell in lists if cell[0] // STRIPE_COLS == stripe]
        links = local_links[stripe]
        label = {cell: cell[1] * GRID + cell[0] for cell in cells}
        flag = {cell: seam_flag(cell, stripe, seam_links) for cell in cells}
        sweeps = 0
        while True:
            sweeps += 1
            new_label, new_flag = sweep(cells, links, label, flag)
            label_change = new_label != label
            flag_change = new_flag != flag
            label, flag = new_label, new_flag
            if not figures[stripe].sweeps and not label_change:
                figures[stripe].sweeps = sweeps
                labels.update(label)
                flags.update(flag)
            if not figures[stripe].flag_sweeps and not flag_change:
                figures[stripe].flag_sweeps = sweeps
            if figures[stripe].sweeps and figures[stripe].flag_sweeps:
                break

    # seam label pairs with repeats of the last four removed
    table = UnionFind()
    total_pairs = 0
    for stripe in range(STRIPES - 1):
        if not (active[stripe] and active[stripe + 1]):
            continue
        col = stripe * STRIPE_COLS + 15
        sent = []
        for row in range(GRID):
            for kind in seam_links[stripe].get(row, []):
                step = dict(SEAM_KINDS)[kind]
                pair = (labels[(col, row)], labels[(col + 1, row + step)])
                if pair[0] == pair[1] or pair in sent[-4:]:
                    continue
                sent.append(pair)
                table.union_lower(*pair)
        figures[stripe].seam_pairs = len(sent)
        total_pairs += len(sent)

    # id fill: roots for flagged first cells, then lists
    cell_id = {}
    for stripe in range(STRIPES):
        if not active[stripe]:
            continue
        roots = {}
        sizes = []
        for row in range(GRID):
            for local_col in range(STRIPE_COLS):
                cell = (stripe * STRIPE_COLS + local_col, row)
                if cell not in lists:
                    continue
                own = row * GRID + cell[0]
                if labels[cell] == own and flags[cell]:
                    roots[own] = table.find(own)
                sizes.append(len(lists[cell]))
        for cell, label in labels.items():
            if cell[0] // STRIPE_COLS == stripe:
                cell_id[cell] = roots.get(label, label)
        figures[stripe].root_queries = len(roots)
        figures[stripe].walker_cycles = lane_makespan(sizes, WALKERS)
        figures[stripe].largest_cell = max(sizes)

    for cell, slots in cell_slots.items():
        expected = direct.find(cell[1] * GRID + cell[0])
        if cell_id[cell] != expected:
            raise AssertionError(f"cell {cell}: stripe path gives {cell_id[cell]}, rule gives {expected}")
        for index in slots:
            ids[index] = expected

    # cycle estimate from the budget table
    any_active = any(active)
    any_seam = any(active[s] and active[s + 1] for s in range(STRIPES - 1))
    written = math.ceil(min(beats_in, TILE_CAP) / 8)
    table_init = math.ceil((TABLE_WORDS - written) / 2)
    lane_cycles = max(f.lane_cycles for f in figures)
    idfill = [IDFILL_PASS1 + ROOT_QUERY * f.root_queries + f.walker_cycles for f in figures if f.active]
    phases = {
        "ingest": beats_in,
        "pairs": max(lane_cycles + PAIR_OVERHEAD, table_init) if any_active else table_init,
        "sweeps": max(f.sweeps for f in figures) * SWEEP_ROW_CYCLES + SWEEP_DRAIN if any_active else 0,
        "merge": MERGE_SCAN + math.ceil(MERGE_PER_PAIR * total_pairs) if any_seam else 0,
        "idfill": max(idfill) if any_active else 0,
        "egress": math.ceil(beats_in / 4) + EGRESS_DRAIN,
        "handoff": HANDOFF,
    }
    cycles = sum(phases.values())
    sweeps = max(f.sweeps for f in figures)
    conditions = sweeps <= BUDGET_SWEEPS and max(f.pairs for f in figures) <= BUDGET_PAIRS

    return TileResult(
        ids=ids,
        beats=pack_ids(ids),
        dropped=dropped,
        unbinned=unbinned,
        sweeps=min(sweeps, 15),
        stripes=figures,
        seam_pairs=total_pairs,
        phases=phases,
        cycles=cycles,
        conditions_met=conditions,
        jobs=jobs,
        banks=banks,
    )


def bank_figures(stripe, jobs, banks):
    # reads that the lane makes at once when it tests one pair a cycle: the outer walk of one job beside
    # the first inner chunk of the next, and a walker's read beside the write-back of the point before it.
    # a list across the seam arrives as a stream and reads no bank of this stripe.
    def local(cell, limit=None):
        if cell[0] // STRIPE_COLS != stripe:
            return set()
        return set(banks[cell][:limit])

    shared = sum(1 for (_, outer), (inner, _) in zip(jobs, jobs[1:]) if local(outer) & local(inner, CHUNK))
    repeats = sum(1 for cell, values in banks.items() if cell[0] // STRIPE_COLS == stripe
                  for first, second in zip(values, values[1:]) if first == second)
    return shared, repeats


def seam_flag(cell, stripe, seam_links):
    col, row = cell
    if stripe < STRIPES - 1 and col % STRIPE_COLS == 15 and seam_links[stripe].get(row):
        return True
    if stripe > 0 and col % STRIPE_COLS == 0:
        for kind_row, kinds in seam_links[stripe - 1].items():
            if any(kind_row + dict(SEAM_KINDS)[kind] == row for kind in kinds):
                return True
    return False


def sweep(cells, links, label, flag):
    new_label = {}
    new_flag = {}
    for cell in cells:
        group = [cell] + links.get(cell, [])
        new_label[cell] = min(label[c] for c in group)
        new_flag[cell] = any(flag[c] for c in group)
    return new_label, new_flag


def tile(points, config, lanes=DEFAULT_LANES):
    return run_tile([(p[0], p[1], p[2], p[3] if len(p) > 3 else 0) for p in points], config, lanes)


def path_points(cells, shift=4):
    # two points for each step of the path, one each side of the shared edge or corner
    side = 1 << shift
    points = []
    for (col_a, row_a), (col_b, row_b) in zip(cells, cells[1:]):
        step_col = col_b - col_a
        step_row = row_b - row_a
        for col, row, sign in ((col_a, row_a, 1), (col_b, row_b, -1)):
            x = col * side + {1: side - 1, -1: 0, 0: side // 2}[sign * step_col]
            y = row * side + {1: side - 1, -1: 0, 0: side // 2}[sign * step_row]
            points.append((x, y, 0))
    return points


def hand_cases():
    cases = []

    # binning
    base = Config(cell_shift=4)
    low = Config(cell_shift=10, origin_x=-32768, origin_y=-32768)
    high = Config(cell_shift=0, origin_x=32767, origin_y=32767)
    odd = Config(cell_shift=3, origin_x=-100, origin_y=50)
    for name, config, x, y, expected in (
        ("bin inside", base, 17, 33, (1, 2)),
        ("bin west of origin", base, -1, 0, None),
        ("bin last cell", base, 1023, 1023, (63, 63)),
        ("bin past column 63", base, 1024, 0, None),
        ("bin 17-bit positive", low, 32767, 32767, (63, 63)),
        ("bin 17-bit negative", high, -32768, -32768, None),
        ("bin offset origin", odd, -93, 57, (0, 0)),
        ("bin offset next cell", odd, -92, 58, (1, 1)),
    ):
        cases.append((name, lambda c=config, x=x, y=y: bin_point(x, y, c), expected))

    # chain of three cells, linked and not
    chain = [(0, 0, 0), (20, 0, 0), (40, 0, 0)]
    linked = tile(chain, Config(cell_shift=4, thresh_sq=400))
    apart = tile(chain, Config(cell_shift=4, thresh_sq=399))
    cases += [
        ("chain ids", lambda: linked.ids, [0, 0, 0]),
        ("chain beat", lambda: linked.beats, [0xFFFF000000000000]),
        ("chain sweeps", lambda: linked.sweeps, 3),
        ("chain pairs", lambda: linked.stripes[0].pairs, 2),
        ("chain phases", lambda: linked.phases,
         {"ingest": 3, "pairs": 256, "sweeps": 198, "merge": 0, "idfill": 66, "egress": 11, "handoff": 60}),
        ("chain cycles", lambda: linked.cycles, 594),
        ("apart ids", lambda: apart.ids, [0, 1, 2]),
        ("apart sweeps", lambda: apart.sweeps, 1),
    ]

    # first hit counts outer-major over an inner chunk
    first = tile([(0, 0, 0), (10, 8, 0), (0, 15, 0), (1, 1, 0), (2, 14, 0), (16, 8, 0), (31, 15, 0)],
                 Config(cell_shift=4, thresh_sq=100))
    cases += [
        ("first hit pairs", lambda: first.stripes[0].pairs, 8),
        ("first hit ids", lambda: first.ids, [0] * 7),
        ("first hit sweeps", lambda: first.sweeps, 2),
    ]

    # seam pairs repeat and are removed
    seam = tile([(255, 8, 0), (255, 24, 0), (256, 8, 0), (256, 24, 0)], Config(cell_shift=4, thresh_sq=400))
    cases += [
        ("seam ids", lambda: seam.ids, [15] * 4),
        ("seam pairs sent", lambda: seam.seam_pairs, 1),
        ("seam west pairs", lambda: seam.stripes[0].pairs, 5),
        ("seam east pairs", lambda: seam.stripes[1].pairs, 1),
    ]

    # zigzag of single-cell components over three rows
    zigzag = []
    for row in range(3):
        zigzag += [(255, 16 * row + 12, 0), (256, 16 * row + 2, 0)]
    zig = tile(zigzag, Config(cell_shift=4, thresh_sq=144))
    cases += [
        ("zigzag ids", lambda: zig.ids, [15] * 6),
        ("zigzag pairs sent", lambda: zig.seam_pairs, 5),
        ("zigzag sweeps", lambda: [s.sweeps for s in zig.stripes], [1, 1, 0, 0]),
        ("zigzag west pairs", lambda: zig.stripes[0].pairs, 9),
        ("zigzag east pairs", lambda: zig.stripes[1].pairs, 2),
    ]

    # stripe cap and tile cap
    full_cell = tile([(0, 0, 0)] * 1026, Config(cell_shift=4))
    spread = [(16 * (k % 64), 16 * (k // 64 % 64), 0) for k in range(4096)] + [(0, 0, 0)]
    over = tile(spread, Config(cell_shift=4))
    cases += [
        ("stripe cap dropped", lambda: full_cell.dropped, 2),
        ("stripe cap ids", lambda: full_cell.ids[1022:], [0, 0, NO_ID, NO_ID]),
        ("stripe cap last beat", lambda: (len(full_cell.beats), full_cell.beats[-1]), (257, 0xFFFFFFFFFFFFFFFF)),
        ("tile cap dropped", lambda: (over.dropped, over.ids[-1], over.ids[4095]), (1, NO_ID, 4095)),
    ]

    # inclusive threshold along a column of ten cells
    column = tile([(50, 16 * row + 8, 0) for row in range(10)], Config(cell_shift=4, thresh_sq=256))
    cases += [
        ("column ids", lambda: column.ids, [3] * 10),
        ("column sweeps", lambda: column.sweeps, 10),
    ]

    # banks of lists read at once
    lone = [(200, 200, 0), (232, 300, 0), (136, 500, 0)]
    spread = tile([(8, 8, 0), (24, 8, 0), (8, 24, 0)] + lone, Config(cell_shift=4, thresh_sq=100))
    shared = tile([(8, 8, 0)] + lone + [(24, 8, 0), (8, 24, 0)], Config(cell_shift=4, thresh_sq=100))
    repeat = tile([(40, 40, 0)] + lone + [(41, 41, 0)], Config(cell_shift=4, thresh_sq=100))
    banks = lambda result: (result.stripes[0].bank_shared_jobs, result.stripes[0].bank_repeat_steps)
    cases += [
        ("bank spread", lambda: banks(spread), (0, 0)),
        ("bank shared by next job", lambda: banks(shared), (1, 0)),
        ("bank repeated in a list", lambda: banks(repeat), (0, 1)),
    ]

    # inverted V, seam link at the end of the right arm
    path = [(8 - k, k) for k in range(8, 0, -1)] + [(8 + k, k) for k in range(8)] + [(16, 7)]
    vee = tile(path_points(path), Config(cell_shift=4, thresh_sq=64))
    cases += [
        ("vee ids", lambda: vee.ids, [8] * 32),
        ("vee label sweeps", lambda: vee.stripes[0].sweeps, 9),
        ("vee flag sweeps", lambda: vee.stripes[0].flag_sweeps, 16),
        ("vee pairs sent", lambda: vee.seam_pairs, 1),
    ]
    return cases


def self_test(mutate=None):
    failures = 0
    cases = hand_cases()
    names = [name for name, _, _ in cases]
    if mutate is not None and mutate not in names:
        print(f"unknown case {mutate}")
        return 1
    for name, compute, expected in cases:
        if name == mutate:
            expected = corrupt(expected)
        got = compute()
        if got == expected:
            print(f"ok    {name}")
        else:
            failures += 1
            print(f"FAIL  {name}: expected {expected}, got {got}")
    print(f"{len(cases) - failures} of {len(cases)} hand cases agree")
    return 1 if failures else 0


def corrupt(value):
    if isinstance(value, bool) or value is None:
        return (0, 0)
    if isinstance(value, int):
        return value + 1
    if isinstance(value, tuple):
        return (corrupt(value[0]),) + value[1:]
    if isinstance(value, list):
        return [corrupt(value[0])] + value[1:]
    if isinstance(value, dict):
        key = next(iter(value))
        return {**value, key: corrupt(value[key])}
    raise TypeError(value)


def main():
    parser = argparse.ArgumentParser(description="Ghaghara-CLU reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--mutate", metavar="CASE", help="with --self-test, change one expected value")
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.mutate)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
