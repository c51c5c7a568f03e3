"""Bounds on the merge and deposit queue backlogs, within an event and across the handover between
events, and their per-row rules checked on model-run grids."""

import argparse
import math
import random
import sys
import time

import numpy as np

import dtc_model as model
import patterns
import worst_case

SLOTS = model.RADIUS_BINS // 2
ROW_BINS = model.RADIUS_BINS + 1
RUN_STATES = [(carriers, arms) for carriers in range(SLOTS + 1) for arms in range(SLOTS + 1)
              if carriers + arms <= SLOTS and (arms == 0 or carriers >= 1)]
NEG = -10000


# Row rules

def row_limits(kp, ap, k, a, nl, forks, d_shared, d_ended, d_null):
    """Cell cap and extra cover cells of a row, or None when the row breaks a rule.

    kp, ap are the carriers and arms of the row above, k, a, nl the carriers, arms and new
    labels of this row. d_ended counts deposits of blobs without current cells, d_null those
    of null blobs and d_shared the shared deposits of blobs that keep a label.
    """
    continuing = k - nl - forks
    ending = kp - continuing
    shared_ends = ending - d_ended - d_null
    deposits = d_shared + d_ended + d_null
    if continuing < 0 or ending < 0 or forks > ap or shared_ends < d_shared or d_shared > k - nl:
        return None
    if a and not k:
        return None
    if d_null and nl:
        return None
    if 2 * deposits + 2 * k + a > ROW_BINS:
        return None
    if 2 * (d_ended + d_null) + 2 * k + 2 * a > ROW_BINS:
        return None
    cap = ROW_BINS - 2 * d_ended - k - (1 if d_null else 0)
    return cap, extra_cells(a, shared_ends, ap - forks, continuing)


def extra_cells(arms, shared_ends, unused_arms, continuing):
    """Gaps of fork blobs that no ending carrier, unused arm or continuing run covers."""
    return max(0, arms - shared_ends - unused_arms - continuing)


def row_table():
    """(kp, ap, k, a, nl) -> rows that no other row of the same key beats.

    A row is (deposits, cap, null, extra). More deposits and a higher cap are better, a null
    blob and extra cells are worse.
    """
    table = {}
    for kp, ap in RUN_STATES:
        for k, a in RUN_STATES:
            for nl in range(k + 1):
                found = set()
                room = (ROW_BINS - 2 * k - a) // 2
                for forks in range(max(0, k - nl - kp), min(ap, k - nl) + 1):
                    ending = kp - (k - nl - forks)
                    for d_shared in range(min(k - nl, ending, room) + 1):
                        for d_free in range(min(ending, room) - d_shared + 1):
                            for d_null in range(d_free + 1):
                                limits = row_limits(kp, ap, k, a, nl, forks, d_shared, d_free - d_null, d_null)
                                if limits:
                                    found.add((d_shared + d_free, limits[0], int(d_null > 0), limits[1]))
                best = [row for row in found
                        if not any(other != row and other[0] >= row[0] and other[1] >= row[1]
                                   and other[2] <= row[2] and other[3] <= row[3] for other in found)]
                if best:
                    table[(kp, ap, k, a, nl)] = sorted(best)
    return table


# Window relaxation

def row_moves(table, labels):
    """Moves of the relaxation from each (kp, ap), as (need, nl, cells, target, null, deposits).

    need is the least cap the row above must have, cells the cells charged to the row above.
    A cap of SLOTS or more lets every next row through, so caps are clipped at SLOTS.
    """
    best = {}
    for (kp, ap, k, a, nl), rows in table.items():
        if nl > labels:
            continue
        for deposits, cap, null, extra in rows:
            # The charge max(N + x, A) can exceed the cells of the row above by its one-cell
            # fork arms, which spare cells of earlier rows pay for, so the cap bounds max(N, A) only.
            key = (kp, ap, max(kp + ap, a), nl, max(kp + ap + extra, a), (k, a, min(cap, SLOTS)), null)
            best[key] = max(best.get(key, -1), deposits)
    moves = {}
    for (kp, ap, need, nl, cells, target, null), deposits in best.items():
        moves.setdefault((kp, ap), []).append((need, nl, cells, target, null, deposits))
    return moves


def advance(values, moves, labels, cells, counting):
    """One row of the relaxation. values maps (k, a, cap) to the most deposits by labels and cells used."""
    by_runs = {}
    for (k, a, cap), value in values.items():
        by_runs.setdefault((k, a), []).append((cap, value))

    result = {}
    for runs, caps in by_runs.items():
        # best source for every least cap
        caps.sort(key=lambda item: -item[0])
        from_cap = [None] * (SLOTS + 1)
        running = None
        index = 0
        for need in range(SLOTS, -1, -1):
            while index < len(caps) and caps[index][0] >= need:
                running = caps[index][1] if running is None else np.maximum(running, caps[index][1])
                index += 1
            from_cap[need] = running

        for need, nl, used, target, null, deposits in moves.get(runs, ()):
            source = from_cap[need]
            if source is None or used > cells:
                continue
            gain = deposits if counting else 0
            into = result.get(target)
            if into is None:
                into = result[target] = np.full((labels + 1, cells + 1), NEG, dtype=np.int16)
            # A null blob only appears once every label is issued.
            if null:
                np.maximum(into[labels, used:], source[labels, :cells + 1 - used] + gain, out=into[labels, used:])
            else:
                np.maximum(into[nl:, used:], source[:labels + 1 - nl, :cells + 1 - used] + gain,
                           out=into[nl:, used:])
    return {key: value for key, value in result.items() if value.max() > NEG // 2}


def best_deposits(values, cells):
    best = NEG
    for (k, a, cap), value in values.items():
        if k + a <= cells:
            best = max(best, int(value[:, :cells + 1 - k - a].max()))
    return best


def window_maxima(labels, cells, longest, table=None, more=None):
    """Most deposits in a window of 1..longest rows, over row sequences that keep the rules.

    Rows before the window are run until the set of reachable states stops growing, so the
    window can start after any history. Labels and cells are budgets of the whole event.
    Windows keep growing past longest while more(maxima) holds.
    """
    moves = row_moves(table or row_table(), labels)
    start = np.full((labels + 1, cells + 1), NEG, dtype=np.int16)
    start[0, 0] = 0
    empty = (0, 0, SLOTS)
    values = {empty: start}
    history = 0
    while True:
        following = advance(values, moves, labels, cells, False)
        following[empty] = np.maximum(following.get(empty, start), start)
        history += 1
        if following.keys() == values.keys() and all(np.array_equal(following[key], values[key]) for key in values):
            break
        values = following

    maxima = []
    while len(maxima) < longest or (more and more(maxima)):
        values = advance(values, moves, labels, cells, True)
        maxima.append(best_deposits(values, cells))
    return maxima, history


# Backlogs within an event and across the handover

LAGS = range(model.SCAN_CYCLES - model.END_SPACING + 1)


class QueueBound:
    """One queue's pops and the most pushes of one event, in all and in any run of rows.

    windows(rows) bounds the pushes of any rows consecutive rows and is 0 for no rows.
    """

    def __init__(self, pops, total, windows, flush_pushes):
        self.pops = pops
        self.total = total
        self.windows = windows
        lengths = range(1, total // pops + 2)
        self.own = max(windows(rows) - pops * (rows - 1) for rows in lengths)
        ending = windows if flush_pushes else (lambda rows: windows(rows - 1))
        self.after = max(ending(rows) - pops * (rows - 1) for rows in lengths)

    def first(self, rows):
        # Row 0 of an event pushes nothing, because the flush row before it ended every run.
        return self.windows(rows - 1) if rows > 1 else 0


def handover_levels(queue, lag, gap):
    """Most entries queued from the last event's flush row to the next event's drain check.

    Cycles count from the last event's end, the next end comes gap cycles later. Returns the
    most, the next event's rows held at the handover, the cycle after the next end by which
    its held entries are applied, and a bound on its entries left at its drain check.

    The last event's backlog after its flush row only drains, and the next event's entries
    queue behind it and pop only after the handover. The two events are bounded apart and
    the bounds added, so one stream need not reach the sum.
    """
    lag_next = max(0, lag + model.SCAN_CYCLES - gap)
    flush = model.ROW_PUSH + lag + model.FLUSH_ROW
    first_push = gap + model.ROW_PUSH + lag_next
    flush_next = first_push + model.FLUSH_ROW
    handover = max(model.RELEASE, gap + model.SCAN_START + lag_next)
    most = level = 0
    for cycle in range(flush + 1, gap + model.DRAIN_CHECK):
        rows = min(max(0, cycle - first_push + 1), model.FLUSH_ROW + 1)
        if cycle <= handover:
            # The handover cycle pops nothing and still counts the last event's entries.
            popping = min(cycle, handover - 1) - flush
            level = max(0, queue.after - queue.pops * popping) + queue.first(rows)
        else:
            since = queue.after - queue.pops * (cycle - flush_next) if cycle >= flush_next else queue.own
            level = max(0, queue.first(rows) - queue.pops * (cycle - handover), since)
        most = max(most, level)
    held = min(max(0, handover - first_push + 1), model.FLUSH_ROW + 1)
    held_out = handover + math.ceil(queue.first(held) / queue.pops) - gap if held else 0
    return most, held, held_out, level


def handover_levels_all(queues):
    """handover_levels of every queue for every lag of the last event and every gap up to an event period.

    Returns {(lag, gap): {name: (most, held rows, held out, left)}}.
    """
    return {(lag, gap): {name: handover_levels(queue, lag, gap) for name, queue in queues.items()}
            for lag in LAGS for gap in range(model.END_SPACING + lag, model.EVENT_PERIOD + 1)}


# Rows of model-run grids

class RowCounts:
    def __init__(self, labels_before):
        self.labels_before = labels_before
        self.cells = 0
        self.carriers = 0
        self.arms = 0
        self.new_labels = 0
        self.forks = 0
        self.continuing = 0
        self.shared_ends = 0
        self.ended = 0
        self.null_deposits = 0
        self.shared = 0
        self.blobs = 0
        self.null_blobs = 0


def count_rows(grid, label_entries):
    """The labeler of the model, row by row, with the counts the bounds are stated in.

    Its pushes must equal those of model.label_grid, or the counts describe something else.
    """
    trace = model.LabelTrace()
    rows = []
    previous = []
    empty = [0] * model.RADIUS_BINS
    for row in range(model.FLUSH_ROW + 1):
        cells = grid[row] if row < model.ROWS and grid[row] is not None else empty
        counts = RowCounts(trace.labels_issued)
        rows.append(counts)
        if not previous and not any(cells):
            continue

        previous_occupied = [False] * model.RADIUS_BINS
        for run in previous:
            for radius in range(run.start, run.end + 1):
                previous_occupied[radius] = True
        current_occupied = [count > 0 for count in cells]
        union = [a or b for a, b in zip(previous_occupied, current_occupied)]
        current_runs = model.find_runs(current_occupied)
        counts.cells = sum(current_occupied)

        next_previous = []
        row_pairs = set()
        for blob_start, blob_end in model.find_runs(union):
            blob_previous = [run for run in previous if blob_start <= run.start <= blob_end]
            blob_current = [run for run in current_runs if blob_start <= run[0] <= blob_end]

            if not blob_current:
                for run in blob_previous:
                    if run.count:
                        trace.deposits[row].append((run.start // 2, run.label, run.count, run.radius_sum))
                        counts.ended += 1
                continue

            counts.blobs += 1
            if blob_previous:
                label = blob_previous[0].label
            elif trace.labels_issued < label_entries:
                label = trace.labels_issued
                trace.labels_issued += 1
                counts.new_labels += 1
            else:
                label = None
            if label is None:
                counts.null_blobs += 1
            elif blob_previous and blob_previous[0].count:
                counts.continuing += 1
            elif blob_previous:
                counts.forks += 1

            count = radius_sum = other_count = other_radius_sum = 0
            for index, run in enumerate(blob_previous):
                if label is None:
                    if run.label is not None and run.count:
                        trace.deposits[row].append((run.start // 2, run.label, run.count, run.radius_sum))
                        counts.null_deposits += 1
                    continue
                if index == 0:
                    count, radius_sum = run.count, run.radius_sum
                else:
                    other_count += run.count
                    other_radius_sum += run.radius_sum
                    counts.shared_ends += run.count > 0
                if index > 0 and run.label is not None and run.label != label and (label, run.label) not in row_pairs:
                    row_pairs.add((label, run.label))
                    trace.pairs[row].append((run.start // 2, label, run.label))
            if other_count:
                trace.deposits[row].append((blob_previous[0].start // 2, label, other_count, other_radius_sum))
                counts.shared += 1

            if label is not None:
                for start, end in blob_current:
                    for radius in range(start, end + 1):
                        count += cells[radius]
                        radius_sum += cells[radius] * radius
            for index, (start, end) in enumerate(blob_current):
                carries = index == 0 and label is not None
                next_previous.append(model.Run(start, end, label, count if carries else 0, radius_sum if carries else 0))

        previous = next_previous
        counts.carriers = sum(1 for run in previous if run.count)
        counts.arms = sum(1 for run in previous if run.label is not None and not run.count)

    reference = model.label_grid(grid, label_entries)
    if (trace.pairs, trace.deposits, trace.labels_issued) != (reference.pairs, reference.deposits,
                                                              reference.labels_issued):
        raise AssertionError("row counts disagree with model.label_grid")
    return trace, rows


def check_grid(grid, label_entries, table=None):
    """Names of the rules that a model-run grid breaks, with the row; empty if it keeps them all."""
    trace, rows = count_rows(grid, label_entries)
    pairs = [len(row) for row in trace.pairs]
    deposits = [len(row) for row in trace.deposits]
    cells = sum(row.cells for row in rows)
    forks = sum(row.forks for row in rows)
    failures = []

    # per event
    if 2 * sum(pairs) > cells:
        failures.append("2P <= C")
    if sum(deposits) > trace.labels_issued + forks:
        failures.append("D <= NL + F")
    if trace.labels_issued + 2 * forks > cells:
        failures.append("NL + 2F <= C")
    first = next((u for u, row in enumerate(rows) if row.cells), len(rows))
    if any(pairs[:first + 1]) or any(deposits[:first + 1]):
        failures.append("no push up to the first occupied row")

    # per row
    above = RowCounts(0)
    charged = have = 0
    for u, row in enumerate(rows):
        k, a = row.carriers, row.arms
        failed = []
        if pairs[u] + row.blobs > SLOTS:
            failed.append("p + q <= 16")
        if u and pairs[u] > max(0, rows[u - 1].blobs - 1):
            failed.append("p <= q_above - 1")
        if k + a > SLOTS:
            failed.append("K + A <= 16")
        if k != row.continuing + row.new_labels + row.forks:
            failed.append("K = cont + NL + F")
        if deposits[u] != row.ended + row.null_deposits + row.shared:
            failed.append("deposit split")
        if above.carriers - row.continuing != row.ended + row.null_deposits + row.shared_ends:
            failed.append("ending carriers")
        if row.blobs < k + row.null_blobs:
            failed.append("q >= K + null blobs")
        if row.null_deposits and row.labels_before < label_entries:
            failed.append("null deposits before the last label")
        if row.cells < k + a or above.cells < a:
            failed.append("C >= K + A, C_above >= A")
        if 2 * row.ended + row.cells + row.blobs > ROW_BINS:
            failed.append("2 d_nc + C + q <= 33")
        limits = row_limits(above.carriers, above.arms, k, a, row.new_labels, row.forks,
                            row.shared, row.ended, row.null_deposits)
        if limits is None:
            failed.append("row rules")
        elif row.cells > limits[0]:
            failed.append("cell cap")
        extra = extra_cells(a, row.shared_ends, above.arms - row.forks, row.continuing)
        if table is not None:
            key = (above.carriers, above.arms, k, a, row.new_labels)
            null = int(row.null_deposits > 0)
            if not any(d >= deposits[u] and c >= row.cells and n <= null and x <= extra
                       for d, c, n, x in table.get(key, ())):
                failed.append("not in the table")

        # The relaxation charges the row above max(N + x, A) cells, and the prefix of
        # charges with this row's own runs must fit in the cells of the prefix.
        if u:
            charged += max(above.carriers + above.arms + extra, a)
        have += row.cells
        if charged + k + a > have:
            failed.append("cell charge")
        failures += [f"{name} (row {u})" for name in failed]
        above = row
    return failures


# Random grids

HEAVY_STARTS = sorted(worst_case.constructive_starts().items())


def random_cells(rng):
    kind = rng.randrange(6)
    first = rng.randint(0, 240)
    cells = []
    if kind == 0:
        cells = [(rng.randint(first, min(255, first + 30)), rng.randint(0, 31)) for _ in range(rng.randint(1, 128))]
    elif kind == 1:
        density = rng.uniform(0.2, 0.9)
        cells = [(row, radius) for row in range(first, min(256, first + rng.randint(2, 12)))
                 for radius in range(32) if rng.random() < density]
    elif kind == 2:
        # rows of every second or third bin with holes, and now and then a bar
        for row in range(first, min(256, first + 16)):
            if rng.random() < 0.2:
                low = rng.randint(0, 31)
                cells += [(row, radius) for radius in range(low, rng.randint(low, 31) + 1)]
            else:
                step, offset, keep = rng.choice((2, 2, 3, 4)), rng.randint(0, 2), rng.uniform(0.5, 1.0)
                cells += [(row, radius) for radius in range(offset, 32, step) if rng.random() < keep]
    elif kind == 3:
        while len(cells) < 128 and rng.random() < 0.75:
            row = rng.randint(first, min(250, first + 20))
            shape = rng.randrange(6)
            if shape == 0:
                cells += patterns.fork_teeth(row, rng.randint(1, 16), rng.randint(1, 3))
            elif shape == 1:
                cells += patterns.merge_combs(min(255, row + 2), rng.randint(1, 3), rng.choice((2, 3, 4)))
            elif shape == 2:
                cells += patterns.isolated_rows([row], rng.choice((2, 3)), rng.randint(0, 1))
            elif shape == 3:
                cells += patterns.shape_ring(row, rng.randint(0, 27))
            elif shape == 4:
                cells += patterns.merge_staircase(row, rng.randint(2, 8))
            else:
                cells += patterns.shape_inverted_comb(row, rng.randint(0, 10), rng.randint(2, 8), rng.randint(1, 3))
    elif kind == 4:
        width, density = rng.randint(6, 14), rng.uniform(0.25, 0.6)
        cells = [(row, radius) for row in range(first, first + rng.randint(3, 8))
                 for radius in range(width) if rng.random() < density]
    else:
        # the search's heavy patterns, moved a little
        cells = [cell[:2] for cell in rng.choice(HEAVY_STARTS)[1]]
        for _ in range(rng.randint(0, 20)):
            cells = worst_case.mutate(rng, cells, worst_case.FIRST_SEARCH_ROW)
    cells = sorted(set((row, radius) for row, radius in cells if 0 <= row < model.ROWS and 0 <= radius < 32))
    return cells[:model.TRACK_CAP]


def window_sums(deposits, longest):
    prefix = [0]
    for count in deposits:
        prefix.append(prefix[-1] + count)
    return [max(prefix[end] - prefix[end - rows] for end in range(rows, len(prefix)))
            for rows in range(1, longest + 1)]


def shifted_pushes(trace, cells, to_end):
    """Pairs and deposits of each row, moved so that the first occupied row is row 0, or with
    to_end so that the last one is row 255. Nothing but the start rows depends on the row."""
    rows = [row for row, _ in cells]
    offset = model.ROWS - 1 - max(rows) if to_end else -min(rows)
    moved = []
    for pushes in (trace.pairs, trace.deposits):
        row_pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
        for row, entries in enumerate(pushes):
            if entries:
                row_pushes[row + offset] = entries
        moved.append(row_pushes)
    return moved


def handover_run(last, following, lag, gap, depth):
    """The model's merge and deposit queues over two events whose ends are gap cycles apart."""
    lag_next = max(0, lag + model.SCAN_CYCLES - gap)
    first_push = gap + model.ROW_PUSH + lag_next
    handover = max(gap + model.SCAN_START + lag_next, model.RELEASE) - first_push
    runs = []
    for pops, pushes, next_pushes in zip((model.MERGE_POPS, model.DEPOSIT_POPS), last, following):
        ahead = model.simulate_queue(pushes, pops, depth, model.DRAIN_CYCLES, lag,
                                     model.SCAN_START - model.ROW_PUSH)
        behind = model.simulate_queue(next_pushes, pops, depth, model.DRAIN_CYCLES, lag_next, handover,
                                      ahead.level_at(first_push - model.ROW_PUSH - lag))
        runs.append((ahead, behind))
    return runs


HANDOVER_SPACINGS = (0, 1, 2, 3, 20, 60)


def check_grids(count, seed, label_entries, table, maxima, levels, depth):
    """Model-run grids at the table size and at a few small ones, where null blobs appear.

    Grids at the table size also have their deposit windows held against the relaxation, and
    each is queued by the model as the last event, moved to the end of the scan, before the
    next such grid, moved to its start. The queue levels are held against levels.
    """
    rng = random.Random(seed)
    failed = {}
    largest = [0] * len(maxima)

    def note(found, description):
        seen = set()
        for failure in found:
            name = failure.split(" (row")[0]
            if name not in failed:
                failed[name] = [0, f"{failure}, {description}"]
            if name not in seen:
                failed[name][0] += 1
                seen.add(name)

    events = []
    for index in range(count):
        cells = random_cells(rng)
        entries = label_entries if index % 2 else rng.choice((1, 2, 4, 8))
        grid = patterns.grid_from_cells(cells)
        found = check_grid(grid, entries, table)
        if entries == label_entries:
            trace = model.label_grid(grid, entries)
            sums = window_sums([len(row) for row in trace.deposits], len(maxima))
            largest = [max(pair) for pair in zip(largest, sums)]
            found += [f"window above the relaxation ({rows} rows)"
                      for rows, (total, most) in enumerate(zip(sums, maxima), start=1) if total > most]
            if cells:
                events.append((cells, shifted_pushes(trace, cells, True), shifted_pushes(trace, cells, False)))
        note(found, f"{entries} entries, cells {cells}")

    # handovers, the worst known patterns after themselves first
    known = []
    for cells in (worst_case.WORST_DEPOSIT, worst_case.WORST_MERGE):
        trace = model.label_grid(patterns.grid_from_cells(cells), label_entries)
        known.append((cells, shifted_pushes(trace, cells, True), shifted_pushes(trace, cells, False)))
    peaks = [0, 0]
    for index, (last, following) in enumerate([(event, event) for event in known] + list(zip(events, events[1:]))):
        lag = LAGS[index % len(LAGS)]
        gap = model.END_SPACING + lag + HANDOVER_SPACINGS[index // len(LAGS) % len(HANDOVER_SPACINGS)]
        found = []
        for number, (name, (ahead, behind)) in enumerate(zip(("merges", "deposits"),
                                                              handover_run(last[1], following[2], lag, gap, depth))):
            peaks[number] = max(peaks[number], behind.shared_peak)
            if behind.shared_peak > levels[lag, gap][name][0]:
                found.append(f"{name} above the handover bound")
            if ahead.dropped or behind.dropped:
                found.append(f"{name} dropped across a handover")
            if ahead.left_at_check or behind.left_at_check:
                found.append(f"{name} left at a drain check across a handover")
        note(found, f"lag {lag}, gap {gap}, last event cells {last[0]} moved to the end, "
                    f"next event cells {following[0]} moved to the start")
    return failed, largest, peaks, len(known) + max(0, len(events) - 1)


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, default=model.LABEL_ENTRIES)
    parser.add_argument("--cells", type=int, default=model.TRACK_CAP)
    parser.add_argument("--depth", type=int, default=model.QUEUE_DEPTH)
    parser.add_argument("--grids", type=int, default=0, help="model-run grids to check the row rules on")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)
    started = time.time()
    status = 0
    depth, pops = options.depth, model.DEPOSIT_POPS

    # merges
    most_pairs = options.cells // 2
    print(f"merges: at most {most_pairs} pairs an event, queue of {depth}: "
          + ("no drop" if most_pairs <= depth else "DROP POSSIBLE"))
    status |= most_pairs > depth

    # deposits
    event_most = (options.cells + options.entries) // 2
    longest = 1
    while event_most >= depth + 1 + pops * (longest - 1):
        longest += 1
    table = row_table()

    # Windows grow until a longer one cannot raise the backlog bounds.
    def more(maxima):
        return event_most - pops * len(maxima) > max(most - pops * rows for rows, most in enumerate(maxima))

    maxima, history = window_maxima(options.entries, options.cells, longest, table, more)
    print(f"deposits at {options.entries} entries and {options.cells} cells: at most {event_most} an event, "
          f"history settled after {history} rows")
    for rows, most in enumerate(maxima, start=1):
        need = depth + 1 + pops * (rows - 1)
        verdict = "no drop" if most < need else "DROP POSSIBLE"
        print(f"  {rows:2d} rows: at most {most:3d} deposits, a drop needs {need:3d}: {verdict}")
        status |= most >= need
    print(f"  {len(maxima)} rows or more: at most {event_most} deposits, a drop needs "
          f"{depth + 1 + pops * (len(maxima) - 1)} or more")

    # backlog after the flush row and the drain
    # A row pushes at most SLOTS pairs and the flush row none.
    queues = {
        "merges": QueueBound(model.MERGE_POPS, most_pairs, lambda rows: min(most_pairs, SLOTS * max(0, rows)), False),
        "deposits": QueueBound(pops, event_most, lambda rows: 0 if rows <= 0 else min(
            event_most, maxima[rows - 1] if rows <= len(maxima) else event_most), True),
    }
    worst_lag = max(LAGS)
    window = model.DRAIN_CHECK - 1 - (model.ROW_PUSH + worst_lag + model.FLUSH_ROW)
    print(f"drain: {window} cycles from the flush row's pushes to the drain check at lag {worst_lag}")
    for name, queue in queues.items():
        cycles = math.ceil(queue.after / queue.pops)
        print(f"  {name}: at most {queue.after} queued after the flush row, out in {cycles} cycles: "
              + ("yes" if cycles <= window else "NO"))
        status |= cycles > window

    # handover
    levels = handover_levels_all(queues)
    print(f"handover: most entries queued from the last event's flush row to the next event's drain check, "
          f"queue of {depth}, next end at E'")
    print(f"  {'lags':6s}{'gaps':10s}{'held rows':>9s}{'merges':>8s}{'deposits':>10s}{'held out by':>13s}"
          f"{'left at check':>15s}")
    pairs = {}
    for (lag, gap), bounds in sorted(levels.items()):
        lag_next = max(0, lag + model.SCAN_CYCLES - gap)
        pairs.setdefault((lag, lag_next), []).append((gap, bounds))
    for (lag, lag_next), gaps in sorted(pairs.items(), key=lambda item: (item[0][0], -item[0][1])):
        first, final = gaps[0][0], gaps[-1][0]
        span = f"{first}" if first == final else f"{first}-{final}"
        most = [max(bounds[name][0] for _, bounds in gaps) for name in queues]
        held = max(bounds["merges"][1] for _, bounds in gaps)
        held_out = max(bounds[name][2] for _, bounds in gaps for name in queues)
        held_out = f"E'+{held_out}"
        left = " ".join(str(max(bounds[name][3] for _, bounds in gaps)) for name in queues)
        print(f"  {lag} {lag_next}   {span:10s}{held:9d}{most[0]:8d}{most[1]:10d}{held_out:>13s}{left:>15s}")
    for name, queue in queues.items():
        most = max(bounds[name][0] for bounds in levels.values())
        print(f"  {name}: at most {most} across a handover and {queue.own} within an event, {depth - most} to spare: "
              + ("no drop" if most <= depth else "DROP POSSIBLE"))
        status |= most > depth

    # The backlog after the flush row assumes that the entries held at the event's start are out by then.
    late = max(bounds[name][3] for bounds in levels.values() for name in queues)
    held_out = max(bounds[name][2] for bounds in levels.values() for name in queues)
    flush = model.ROW_PUSH + model.FLUSH_ROW
    applied = not late and held_out < flush
    print(f"  next event's held entries applied by E'+{held_out}, before its flush row at E'+{flush} or later, "
          f"and none left at its drain check at E'+{model.DRAIN_CHECK}: " + ("yes" if applied else "NO"))
    status |= not applied

    if options.grids:
        failed, largest, peaks, runs = check_grids(options.grids, options.seed, options.entries, table, maxima,
                                                   levels, depth)
        print(f"row rules on {options.grids} model-run grids (seed {options.seed}): "
              + ("all kept" if not failed else f"{len(failed)} broken"))
        print(f"  most deposits seen in 1..{len(maxima)} rows at {options.entries} entries: "
              + " ".join(str(total) for total in largest))
        print(f"  most seen across {runs} handovers of the model's queues: {peaks[0]} merges, {peaks[1]} deposits")
        for name, (count, first) in sorted(failed.items()):
            print(f"  {name}: {count} grids, first {first}")
        status |= bool(failed)

    print(f"{'PASS' if not status else 'FAIL'} in {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
