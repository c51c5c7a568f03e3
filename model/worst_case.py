"""Worst-case merge and deposit backlogs of the labeler for several label table sizes."""

import argparse
import multiprocessing
import random
import sys

import dtc_model as model
import patterns

ENTRY_COUNTS = (48, 64, 96)
GOALS = ("merges", "merge_peak", "deposits", "deposit_peak")
FIRST_SEARCH_ROW = 240

# Three comb groups use all 48 labels and push 15 distinct pairs each in rows 249, 252 and 255.
WORST_MERGE = patterns.merge_combs(255, 3)
WORST_MERGE_BACKLOG = 38

# A bar that forks into 16 teeth deposits 16 totals in row 250 with a single label, then
# isolated cells on even bins of rows 251, 253 and 255 take the other 47 labels.
WORST_DEPOSIT = patterns.fork_teeth(247, 16) + patterns.isolated_rows((251, 253, 255))
WORST_DEPOSIT_BACKLOG = 51


def backlog(pushes_per_row, pops):
    """Entries left after the flush row in an unbounded queue, and the peak on the way."""
    queued = 0
    peak = 0
    for row in range(model.FLUSH_ROW + 1):
        queued = max(0, queued - pops) + pushes_per_row[row]
        peak = max(peak, queued)
    return queued, peak


def measure(cells, entries=model.LABEL_ENTRIES):
    trace = model.label_grid(patterns.grid_from_cells(cells), entries)
    merges, merge_peak = backlog([len(row) for row in trace.pairs], model.MERGE_POPS)
    deposits, deposit_peak = backlog([len(row) for row in trace.deposits], model.DEPOSIT_POPS)
    return {
        "merges": merges,
        "merge_peak": merge_peak,
        "deposits": deposits,
        "deposit_peak": deposit_peak,
        "drain": max(merges, (deposits + 1) // 2),
        "labels": trace.labels_issued,
        "tracks": patterns.track_total(cells),
        "pairs_per_row": [len(row) for row in trace.pairs],
        "deposits_per_row": [len(row) for row in trace.deposits],
    }


# Search

def score(cells, goal, entries):
    if patterns.track_total(cells) > model.TRACK_CAP:
        return -1
    return measure(cells, entries)[goal]


def mutate(rng, cells, first_row):
    occupied = set((cell[0], cell[1]) for cell in cells)
    move = rng.random()
    if move < 0.45 or not occupied:
        row = rng.randint(first_row, model.ROWS - 1)
        radius = rng.randint(0, model.RADIUS_BINS - 1)
        occupied ^= {(row, radius)}
    elif move < 0.7:
        row, radius = rng.choice(sorted(occupied))
        occupied.discard((row, radius))
        row = min(model.ROWS - 1, max(first_row, row + rng.randint(-1, 1)))
        radius = min(model.RADIUS_BINS - 1, max(0, radius + rng.randint(-2, 2)))
        occupied.add((row, radius))
    elif move < 0.85:
        row, radius = rng.choice(sorted(occupied))
        occupied.discard((row, radius))
    else:
        row = rng.randint(first_row, model.ROWS - 1)
        shift = rng.choice((-1, 1))
        moved = {(cell_row, min(model.RADIUS_BINS - 1, max(0, radius + shift)))
                 for cell_row, radius in occupied if cell_row == row}
        occupied = {cell for cell in occupied if cell[0] != row} | moved
    return sorted(occupied)


def climb(rng, start, goal, entries, steps, first_row):
    """Hill climbing that also takes equal moves, so it can walk along plateaus."""
    best = [tuple(cell[:2]) for cell in start]
    best_score = score(best, goal, entries)
    current, current_score = best, best_score
    for _ in range(steps):
        candidate = mutate(rng, current, first_row)
        candidate_score = score(candidate, goal, entries)
        if candidate_score >= current_score:
            current, current_score = candidate, candidate_score
            if current_score > best_score:
                best, best_score = current, current_score
    return best, best_score


def prune(cells, goal, entries):
    """Drop every cell that the score does not need."""
    target = score(cells, goal, entries)
    changed = True
    while changed:
        changed = False
        for cell in list(cells):
            trial = [other for other in cells if other != cell]
            if score(trial, goal, entries) >= target:
                cells = trial
                changed = True
    return cells


def fork_join_rows(last_row, cycles, with_fork=True):
    """Arms on even bins joined in pairs by a cell on the odd bin between them, then forked again.

    Each join row pushes one deposit per joined pair (8 in a row) without a new label, and the
    fork row and the arms row after it give the right arm of each pair its own totals again.
    """
    period = 3 if with_fork else 2
    first_row = last_row - period * cycles
    cells = [(first_row, radius) for radius in range(0, model.RADIUS_BINS, 2)]
    row = first_row
    for _ in range(cycles):
        cells += [(row + 1, radius) for radius in range(1, model.RADIUS_BINS, 4)]
        if with_fork:
            cells += [(row + 2, radius) for radius in range(0, model.RADIUS_BINS, 2)]
        cells += [(row + period, radius) for radius in range(0, model.RADIUS_BINS, 2)]
        row += period
    return [cell for cell in cells if cell[0] <= last_row]


def fork_chain(first_row, last_row, first_radius):
    """A carried run forks into two, its left arm ends and its right arm carries on.

    Every two rows the chain pushes one deposit for three cells and moves two bins right.
    """
    cells = [(first_row, first_radius)]
    radius = first_radius
    row = first_row + 1
    while row + 1 <= last_row and radius + 1 < model.RADIUS_BINS:
        cells += [(row, radius - 1), (row, radius + 1), (row + 1, radius + 1)]
        radius += 1
        row += 2
    return [cell for cell in cells if cell[1] >= 0]


def fork_tree(root_row, root_radius, levels):
    """Binary forks: each tip widens into a bar in the next row and the bar forks into two tips.

    The right tip of each fork carries nothing until the next bar gives it its own blob.
    """
    cells = [(root_row, root_radius)]
    tips = [root_radius]
    row = root_row
    width = 2 ** (levels - 1)
    for _ in range(levels):
        forked = []
        for tip in tips:
            forked += [tip - width, tip + width]
        for tip in tips:
            for radius in range(tip - width, tip + width + 1):
                cells.append((row + 1, radius))
        cells += [(row + 2, radius) for radius in forked]
        tips = forked
        width //= 2
        row += 2
    return [cell for cell in cells if 0 <= cell[1] < model.RADIUS_BINS and cell[0] < model.ROWS]


def random_start(rng, first_row):
    cells = set()
    while len(cells) < rng.randint(40, 128):
        cells.add((rng.randint(first_row, model.ROWS - 1), rng.randint(0, model.RADIUS_BINS - 1)))
    return sorted(cells)


def constructive_starts():
    starts = {}
    for groups in range(1, 5):
        for period in (3, 4):
            cells = patterns.merge_combs(255, groups, period)
            if patterns.track_total(cells) <= model.TRACK_CAP:
                starts[f"comb groups {groups} period {period}"] = cells
    for first in range(244, 250):
        for fresh in range(12, 32, 2):
            if fresh - 2 * (255 - first) >= 0:
                cells = patterns.merge_wave(first, 255, fresh)
                if patterns.track_total(cells) <= model.TRACK_CAP:
                    starts[f"wave {first} {fresh}"] = cells
    for count in range(1, 9):
        rows = tuple(range(255 - 2 * (count - 1), 256, 2))
        starts[f"isolated rows {rows}"] = patterns.isolated_rows(rows)
    for count in range(1, 5):
        rows = tuple(range(255 - 2 * (count - 1), 256, 2))
        starts[f"teeth then isolated rows {rows}"] = patterns.fork_teeth(rows[0] - 4, 16) + patterns.isolated_rows(rows)
    for count in range(0, 4):
        rows = tuple(range(253 - 2 * count, 253, 2))
        cells = patterns.isolated_rows(rows) + patterns.fork_teeth(253, 16)[16:]
        fork = patterns.fork_teeth(253, 16)
        starts[f"isolated rows {rows} and teeth"] = cells
        starts[f"isolated rows {rows} and fork"] = [cell for cell in patterns.isolated_rows(rows)
                                                    if cell[0] < 252] + fork
    starts["worst deposit pattern in use"] = WORST_DEPOSIT
    for cycles in range(1, 5):
        for with_fork in (True, False):
            cells = fork_join_rows(255, cycles, with_fork)
            if patterns.track_total(cells) <= model.TRACK_CAP:
                starts[f"fork and join rows {cycles} cycles, fork row {with_fork}"] = cells
    for last_join in (253, 254, 255):
        cells = patterns.fork_teeth(last_join - 4, 16) + [(last_join - 1, radius) for radius in range(0, 32, 2)]
        cells += [(last_join, radius) for radius in range(1, model.RADIUS_BINS, 4)]
        starts[f"teeth joined in pairs in row {last_join}"] = cells
        for rows in ((last_join - 6, last_join - 8), (last_join - 6,)):
            starts[f"teeth joined in pairs in row {last_join}, isolated rows {rows}"] = (
                cells + patterns.isolated_rows(rows))
    for chains in range(1, 9):
        cells = []
        for index in range(chains):
            cells += fork_chain(255 - 2 * 8, 255, 1 + 4 * index)
        if patterns.track_total(cells) <= model.TRACK_CAP:
            starts[f"{chains} fork chains"] = cells
            spare = model.TRACK_CAP - patterns.track_total(cells)
            starts[f"{chains} fork chains and isolated rows"] = (
                cells + patterns.isolated_rows((234, 236, 238))[:spare])
    for levels in (3, 4):
        for root_row in (246, 247, 248):
            cells = fork_tree(root_row, 15, levels)
            starts[f"fork tree {levels} levels from row {root_row}"] = cells
            spare = model.TRACK_CAP - patterns.track_total(cells)
            starts[f"fork tree {levels} levels from row {root_row} and isolated rows"] = (
                cells + patterns.isolated_rows((root_row - 2, root_row - 4, root_row - 6))[:max(0, spare)])
    return starts


def search(job):
    goal, entries, seed, restarts, steps = job
    rng = random.Random(seed)
    results = []
    starts = constructive_starts()
    ranked = sorted(starts.items(), key=lambda item: -score(item[1], goal, entries))
    named = ranked[:restarts]
    # Fork and join starts score low at first, so the best few are climbed as well.
    named += [item for item in ranked[restarts:] if "join" in item[0] or "fork " in item[0]][:3]
    for name, cells in named:
        results.append((score(cells, goal, entries), name, cells))
        best, best_score = climb(rng, cells, goal, entries, steps, FIRST_SEARCH_ROW)
        results.append((best_score, f"climbed from {name}", best))
    for index in range(restarts):
        start = random_start(rng, FIRST_SEARCH_ROW)
        best, best_score = climb(rng, start, goal, entries, steps, FIRST_SEARCH_ROW)
        results.append((best_score, f"climbed from random start {index}", best))
    results.sort(key=lambda item: -item[0])
    best_score, name, cells = results[0]
    return goal, entries, best_score, name, prune(cells, goal, entries), results[:5]


def print_pattern(title, cells, entries):
    figures = measure(cells, entries)
    print(f"{title} at {entries} entries: merges {figures['merges']} (peak {figures['merge_peak']}),"
          f" deposits {figures['deposits']} (peak {figures['deposit_peak']}),"
          f" drain {figures['drain']} cycles, {figures['tracks']} tracks, {figures['labels']} labels")
    rows = [cell[0] for cell in cells]
    span = range(min(rows), model.FLUSH_ROW + 1)
    print("  pairs pushed in rows " + " ".join(str(figures["pairs_per_row"][row]) for row in span))
    print("  deposits pushed in rows " + " ".join(str(figures["deposits_per_row"][row]) for row in span))
    print(patterns.draw(cells))


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=5)
    parser.add_argument("--steps", type=int, default=3000)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--entries", type=int, nargs="*", default=list(ENTRY_COUNTS))
    options = parser.parse_args(arguments)

    for entries in options.entries:
        print_pattern("worst merge pattern in use", WORST_MERGE, entries)
        print_pattern("worst deposit pattern in use", WORST_DEPOSIT, entries)

    jobs = [(goal, entries, options.seed + index, options.restarts, options.steps)
            for entries in options.entries for index, goal in enumerate(GOALS)]
    with multiprocessing.Pool(options.threads) as pool:
        outcomes = pool.map(search, jobs, chunksize=1)

    status = 0
    print(f"{'entries':>7} {'goal':>12} {'search':>6} {'in use':>6}  best start")
    for goal, entries, best_score, name, cells, top in outcomes:
        in_use = measure(WORST_MERGE if goal.startswith("merge") else WORST_DEPOSIT, entries)[goal]
        print(f"{entries:7d} {goal:>12} {best_score:6d} {in_use:6d}  {name}")
        for result_score, result_name, _ in top[1:]:
            print(f"{'':28} {result_score:6d}  {result_name}")
    for goal, entries, best_score, name, cells, top in outcomes:
        in_use = measure(WORST_MERGE if goal.startswith("merge") else WORST_DEPOSIT, entries)[goal]
        if best_score > in_use:
            print_pattern(f"search beats the pattern in use for {goal}", cells, entries)
            if entries == model.LABEL_ENTRIES:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
