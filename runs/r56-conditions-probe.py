#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import clu_model as model
from clu_model import Config, GRID, STRIPE_COLS, TILE_CAP
from gen_cases import Tile, bound_tile, probe_interleave, write_case

UNBINNED = (-1, 0, 0, 0)


def seam_scene_tile():
    # stripes 1 and 3 hold 32 points in each even row of their west column, and the east column of
    # stripes 0 and 2 one point on even rows (E') and two on odd rows (NE' and SE'). Each west point
    # lies 3 units in x and y from one of the three newest points of an east list, at the same depth.
    # Depths keep every other pair apart, so no local job links and every seam job hits early.
    orders = {}
    for seam in (0, 2):
        west = seam * STRIPE_COLS + 15
        east = west + 1
        west_points = []
        east_points = []
        for row in range(GRID):
            x = west * 16 + 14
            y = row * 16
            if row % 2:
                # the NE' point arrives last, so it heads the list
                west_points += [(x, y + 14, 40, 0), (x, y + 1, -40, 0)]
                continue
            west_points.append((x, y + 8, 0, 0))
            x = east * 16
            far = [(x + 2 + k % 12, y + 2 + 4 * (k // 12), 200, 0) for k in range(29)]
            # newest first the list reads E', NE' and SE' targets, then the far points
            east_points += far + [(x + 1, y + 1, 40, 0), (x + 1, y + 14, -40, 0), (x + 1, y + 8, 0, 0)]
        orders[seam] = west_points
        orders[seam + 1] = east_points
    points = probe_interleave(orders)
    points += [UNBINNED] * (TILE_CAP - len(points))
    return Tile("seam jobs that hit early against 32-point east lists", points, Config(cell_shift=4, thresh_sq=100))


def dense_block_tile(target):
    # single points at the centres of stripe 2's cells, 64 apart, which THRESH_SQ 3604 never links.
    # Rows 0 to 32 are full and row 33 holds every other cell, so that no job's outer list is the next
    # job's inner list, and columns grow down from row 33 until the stripe reaches the target pairs.
    # A seven-cell chain in row 60 sets seven sweeps.
    config = Config(cell_shift=6, thresh_sq=int(0.88 * 64 * 64))
    base = 2 * STRIPE_COLS
    centre = lambda col, row: (col * 64 + 32, row * 64 + 32, 0, 0)
    cells = {(base + c, r): [centre(base + c, r)] for r in range(33) for c in range(STRIPE_COLS)}
    cells.update({(base + c, 33): [centre(base + c, 33)] for c in range(0, STRIPE_COLS, 2)})
    offsets = ((14,), (0, 15), (8,), (0, 15), (8,), (0, 15), (8,))
    for k, xs in enumerate(offsets):
        col = base + 2 + k
        cells[(col, 60)] = [(col * 64 + 4 * dx, 60 * 64 + 32, 0, 0) for dx in xs]
    # isolated cells fill the slots that the bank order leaves between the job points
    for c in range(0, 8, 2):
        cells[(base + c, 50)] = [centre(base + c, 50)]

    # grow the columns
    pairs = lambda: model.run_tile([p for c in cells.values() for p in c], config).stripes[2].pairs
    for row in range(34, 40):
        for c in range(0, STRIPE_COLS, 2):
            cell = (base + c, row)
            cells[cell] = [centre(*cell)]
            if pairs() > target:
                del cells[cell]

    tile = bound_tile("dense block of single-point cells and a seven-cell chain in stripe 2", cells, config)
    tile.points += [UNBINNED] * (TILE_CAP - len(tile.points))
    return tile


def report(name, tile):
    result = model.run_tile(tile.points, tile.config)
    print(f"{name}: {len(tile.points)} beats, dropped {result.dropped}, unbinned {result.unbinned}, "
          f"sweeps {result.sweeps}, seam label pairs {result.seam_pairs}, conditions met {result.conditions_met}")
    for number, stripe in enumerate(result.stripes):
        print(f"  stripe {number}: {stripe.points} points, {stripe.jobs} jobs, {stripe.pairs} pairs, "
              f"{stripe.sweeps} sweeps, {stripe.seam_links} seam links, {stripe.root_queries} root queries, "
              f"bank figures {stripe.bank_shared_jobs} {stripe.bank_repeat_steps}")
    print(f"  IDs {sorted(set(result.ids))[:8]}, model estimate {result.cycles}")


def main():
    parser = argparse.ArgumentParser(description="write the probe tiles as the cases run's files")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--pairs", type=int, default=2021)
    args = parser.parse_args()
    for name, tile in (("tile_a", seam_scene_tile()), ("tile_b", dense_block_tile(args.pairs))):
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        # the cases run reads these four names, and holds the last file's tiles to the bound
        for empty in ("random", "review", "findings"):
            write_case(folder, empty, "no tiles", [], model.DEFAULT_LANES)
        write_case(folder, "review2", tile.name, [tile], model.DEFAULT_LANES)
        report(name, tile)
    return 0


if __name__ == "__main__":
    sys.exit(main())
