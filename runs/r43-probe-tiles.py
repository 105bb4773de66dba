#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import clu_model as model
import gen_cases as cases
from clu_model import Config, GRID, STRIPE_COLS, STRIPE_CAP


def checked(tile, check, what, jobless=()):
    # a stripe in jobless has no pair job, so its lane reads none of its banks and the model's repeat
    # figure, which counts every list, says nothing about a bank conflict there
    result = model.run_tile(tile.points, tile.config)
    stripes = result.stripes
    if not result.conditions_met or result.dropped or result.unbinned or not check(stripes):
        raise RuntimeError(f"{tile.name}: {what} not met, pairs {[s.pairs for s in stripes]}, "
                           f"sweeps {[s.sweeps for s in stripes]}, dropped {result.dropped}")
    if any(s.bank_shared_jobs or (s.bank_repeat_steps and (n not in jobless or s.jobs)) for n, s in enumerate(stripes)):
        raise RuntimeError(f"{tile.name}: bank figures {[(s.bank_shared_jobs, s.bank_repeat_steps) for s in stripes]}")
    return tile


def interleave(orders):
    return [orders[s][k] for k in range(STRIPE_CAP) for s in range(4) if k < len(orders[s])]


def bank_band_tile(rng):
    # stripes 0, 2 and 3 as in the short-list bound tile (2,048 pairs and an eight-cell chain each).
    # stripe 1 holds 256 isolated four-point cells, and every point of a cell arrives in the same bank:
    # the cells of rows 0 to 15 in bank 0, rows 16 to 31 in bank 1, and so on. ID fill hands the cells out
    # in row order, so the ten walkers meet in one bank at a time.
    cells = {}
    for stripe in (0, 2, 3):
        cases.short_list_stripe(cells, stripe, GRID - 2 - 2 * (stripe % 2), rng)
    bands = [[] for _ in range(4)]
    for row in range(0, GRID, 2):
        for local in range(0, STRIPE_COLS, 2):
            cell = (STRIPE_COLS + local, row)
            cells[cell] = [cases.cell_point(rng, cell[0], cell[1], 4, margin=3) for _ in range(4)]
            bands[row // 16].extend(cells[cell])
    _, result = cases.model_pairs(cells)
    orders = {s: cases.bank_order(cells, result.jobs[s], s) for s in (0, 2, 3)}
    orders[1] = [bands[bank][k] for k in range(256) for bank in range(4)]
    tile = cases.Tile("ID fill with each band of rows in one bank of stripe 1, 2,048 pairs in stripes 0, 2 and 3",
                      interleave(orders), cases.BOUND_CONFIG, back_to_back=True)
    return checked(tile, lambda stripes: len(tile.points) == model.TILE_CAP and stripes[1].pairs == 0
                   and max(s.sweeps for s in stripes) == 8, "4,096 points, eight sweeps", jobless=(1,))


def early_hit_tile(rng):
    # stripe 0: pairs of touching two-point cells on every even row, five to a row, so that no job's outer
    # list is the next job's inner list. A cell's newest point lies at its centre and its older point 100
    # deep, so that every E job hits on its first pair (centres 16 apart at THRESH_SQ 256) and has three
    # pairs behind it. The other stripes hold isolated cells only.
    config = Config(cell_shift=4, thresh_sq=256)
    cells = {}
    for row in range(0, GRID, 2):
        for local in (0, 1, 3, 4, 6, 7, 9, 10, 12, 13):
            x, y = local * 16 + 8, row * 16 + 8
            cells[(local, row)] = [(x, y, 100, 0), (x, y, 0, 0)]
    for stripe in range(1, 4):
        cases.filler_cells(cells, stripe, 0, (1, 3, 5, 7, 9, 11, 13), rng)
    orders = {s: cases.cell_order(cells, s) for s in range(4)}
    _, result = cases.model_pairs(cells, config)
    orders[0] = cases.bank_order(cells, result.jobs[0], 0)
    tile = cases.Tile("E jobs of two-point cells that hit on their first pair, 160 in stripe 0",
                      interleave(orders), config, back_to_back=True)
    return checked(tile, lambda stripes: stripes[0].pairs == 160 and stripes[0].jobs == 160, "160 one-pair hits")


def late_job_tile(rng):
    # stripe 3: one 45 by 45 E job in row 63, which never hits, and isolated cells in the rows above it, so
    # that the lane waits for the scheduler to reach row 63. An eight-cell chain in stripe 1 sets eight sweeps.
    cells = {}
    inner = [(3 * STRIPE_COLS + 8) * 16 + 1, 63 * 16]
    cells[(3 * STRIPE_COLS + 8, 63)] = [(inner[0] + int(rng.integers(0, 3)), inner[1] + int(rng.integers(0, 16)), 0, 0)
                                        for _ in range(45)]
    cells[(3 * STRIPE_COLS + 9, 63)] = [(inner[0] + 28 + int(rng.integers(0, 3)), inner[1] + int(rng.integers(0, 16)), 0, 0)
                                        for _ in range(45)]
    cells.update(cases.chain_cells(STRIPE_COLS + 4, 10))
    for stripe in range(4):
        cases.filler_cells(cells, stripe, 0, (1, 3, 5, 11, 13) if stripe == 3 else (0, 2, 12, 14), rng)
    _, result = cases.model_pairs(cells)
    orders = {s: cases.cell_order(cells, s) for s in range(4)}
    orders[1] = cases.bank_order(cells, result.jobs[1], 1)
    tile = cases.Tile("a 45 by 45 job in row 63 of stripe 3 below isolated cells, eight sweeps",
                      interleave(orders), cases.BOUND_CONFIG, back_to_back=True)
    return checked(tile, lambda stripes: stripes[3].pairs == 2025 and max(s.sweeps for s in stripes) == 8,
                   "2,025 pairs in stripe 3, eight sweeps")


def early_hit_job_tile(rng):
    # stripe 0: the pairs of early_hit_tile on rows 0 to 60 (155 jobs) and a 42 by 43 E job in row 62 that
    # never hits, 1,961 counted pairs in all, and isolated cells in column 15 for the rest of its points.
    # An eight-cell chain in stripe 2 sets eight sweeps.
    config = Config(cell_shift=4, thresh_sq=256)
    cells = {}
    for row in range(0, 62, 2):
        for local in (0, 1, 3, 4, 6, 7, 9, 10, 12, 13):
            x, y = local * 16 + 8, row * 16 + 8
            cells[(local, row)] = [(x, y, 100, 0), (x, y, 0, 0)]
    cells[(5, 62)] = [(5 * 16 + int(rng.integers(0, 3)), 62 * 16 + int(rng.integers(0, 16)), 0, 0) for _ in range(42)]
    cells[(6, 62)] = [(6 * 16 + 13 + int(rng.integers(0, 3)), 62 * 16 + int(rng.integers(0, 16)), 0, 0)
                      for _ in range(43)]
    cells.update(cases.chain_cells(2 * STRIPE_COLS + 4, 10))
    edge = [(15, row) for row in range(0, GRID, 2)]
    for k, cell in enumerate(edge):
        cells[cell] = [cases.cell_point(rng, 15, cell[1], 4, margin=3) for _ in range(10 if k else 9)]
    for stripe in range(1, 4):
        cases.filler_cells(cells, stripe, 0, (2, 4, 12, 14), rng)
    _, result = cases.model_pairs(cells, config)
    orders = {s: cases.cell_order(cells, s) for s in range(4)}
    orders[2] = cases.bank_order(cells, result.jobs[2], 2)
    # the long job's points follow the 620 of the short jobs. Its first inner chunk (the four newest
    # points) lies in banks 0 and 1, away from the last short job's outer list in banks 2 and 3, and
    # neither list has two points in one bank one after the other.
    short = [p for cell, points in sorted(cells.items(), key=lambda item: (item[0][1], item[0][0]))
             if cell[1] < 62 and cell[0] < 14 for p in points]
    inner_slots = list(range(620, 695, 2)) + [697, 700, 701, 704]
    outer_slots = list(range(621, 696, 2)) + [696, 698, 699, 702, 703]
    slots = {}
    slots.update(zip(inner_slots, cells[(5, 62)]))
    slots.update(zip(outer_slots, cells[(6, 62)]))
    orders[0] = short + [slots[k] for k in range(620, 705)] + [p for cell in edge for p in cells[cell]]
    tile = cases.Tile("155 E jobs that hit on their first pair and a 42 by 43 job in stripe 0, eight sweeps, 4,096 points",
                      interleave(orders), config, back_to_back=True)
    return checked(tile, lambda stripes: stripes[0].pairs == 155 + 42 * 43 and max(s.sweeps for s in stripes) == 8
                   and len(tile.points) == model.TILE_CAP,
                   "1,961 pairs in stripe 0, eight sweeps")


def main():
    parser = argparse.ArgumentParser(description="write the probe tiles of run r43 as reading.hex in a copy of the cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=43)
    args = parser.parse_args()
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(here):
        if name.endswith(".hex"):
            shutil.copy(os.path.join(here, name), args.out)
    rng = np.random.default_rng(args.seed)
    tiles = [bank_band_tile(rng), early_hit_tile(rng), late_job_tile(rng), early_hit_job_tile(rng)]
    cases.write_case(args.out, "reading", "probe tiles of run r43", tiles, model.DEFAULT_LANES)
    for position, tile in enumerate(tiles):
        print(f"{position:2d} {cases.describe(tile)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
