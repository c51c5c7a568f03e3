"""Label table that retires finished clusters and reuses free entries, on dtc_model's labeler and queues."""

import argparse
import collections
import itertools
import json
import multiprocessing
import random
import sys
import time

import dtc_model as model
import patterns
import worst_case

TABLE_SIZES = (48, 56, 64, 80)
RETIRE_RATES = (1, 2, 4, None)
CLUSTER_CAP = 48

# A free at the end of cycle t is seen by the free-list select of row t + 3, which runs in
# the second planning stage, and a pop of cycle t has folded by the end of cycle t + 1.
FREE_LATENCY = 3
APPLY_LATENCY = 1

# The last retirement lands by E+339, which leaves E+340 to E+347 for the division.
RETIRE_LAST = model.RELEASE - 9 - model.ROW_PUSH
STEP_LIMIT = 1000


def rate_name(rate):
    return "all" if rate is None else str(rate)


# Row labeler with a label allocator

class Run(model.Run):
    def __init__(self, start, end, label, count, radius_sum, clean=False):
        super().__init__(start, end, label, count, radius_sum)
        self.clean = clean


class RowLabeler:
    """The row rules of label_grid, one row per call, with labels taken from allocate(row, radius).

    With poison set, a labelled cluster that touches a null blob is marked, so that it is not
    counted. A clean label has had one run in every row and was never named in a push, so its
    entry holds nothing. With elide "younger", a clean label that joins a blob with an older
    label is released by the labeler and its pair is not pushed. With elide "all", every clean
    label that joins is released, and the shared deposit takes along the oldest key among them.
    With finish set, a clean label whose run ends is released, and its deposit carries the whole
    cluster to retirement past the table.
    """

    def __init__(self, allocate, poison=False, elide="none", key_of=None, finish=False):
        self.allocate = allocate
        self.poison = poison
        self.elide = elide
        self.finish = finish
        self.key_of = key_of
        self.previous = []
        self.overflow = False
        self.null_leftmost_blobs = 0
        self.released = []

    def live_labels(self):
        return {run.label for run in self.previous if run.label is not None}

    def step(self, row, cells):
        """Return the pairs (slot, blob label, other label) and deposits (slot, label, count,
        radius sum, poison) of the row, each in slot order."""
        pairs = []
        deposits = []
        self.released = []
        previous = self.previous
        if not previous and not any(cells):
            return pairs, deposits

        previous_occupied = [False] * model.RADIUS_BINS
        for run in previous:
            for radius in range(run.start, run.end + 1):
                previous_occupied[radius] = True
        current_occupied = [count > 0 for count in cells]
        union = [a or b for a, b in zip(previous_occupied, current_occupied)]
        current_runs = model.find_runs(current_occupied)

        next_previous = []
        row_pairs = set()
        for blob_start, blob_end in model.find_runs(union):
            blob_previous = [run for run in previous if blob_start <= run.start <= blob_end]
            blob_current = [run for run in current_runs if blob_start <= run[0] <= blob_end]

            # ended runs
            if not blob_current:
                for run in blob_previous:
                    if run.count:
                        deposits.append((run.start // 2, run.label, run.count, run.radius_sum, False,
                                         self.finish and run.clean, None))
                        if self.finish and run.clean:
                            self.released.append(run.label)
                continue

            # blob label
            fresh = False
            if blob_previous:
                label = blob_previous[0].label
                if label is None:
                    self.null_leftmost_blobs += 1
            else:
                label = self.allocate(row, blob_current[0][0])
                fresh = label is not None
                if label is None:
                    self.overflow = True

            # merges and deposits of the previous runs
            count = 0
            radius_sum = 0
            other_count = 0
            other_radius_sum = 0
            carry = None
            for index, run in enumerate(blob_previous):
                if label is None:
                    if run.label is not None and (run.count or self.poison):
                        deposits.append((run.start // 2, run.label, run.count, run.radius_sum, self.poison, False,
                                         None))
                    continue
                if index == 0:
                    count = run.count
                    radius_sum = run.radius_sum
                else:
                    other_count += run.count
                    other_radius_sum += run.radius_sum
                if index > 0 and run.label is None and self.poison:
                    deposits.append((run.start // 2, label, 0, 0, True, False, None))
                if index > 0 and run.clean and (
                        self.elide == "all" or self.elide == "younger" and self.key_of(run.label) > self.key_of(label)):
                    self.released.append(run.label)
                    if self.key_of(run.label) < self.key_of(carry if carry is not None else label):
                        carry = run.label
                    continue
                # A pair already pushed in this row from a lower slot is not pushed again.
                if index > 0 and run.label is not None and run.label != label and (label, run.label) not in row_pairs:
                    row_pairs.add((label, run.label))
                    pairs.append((run.start // 2, label, run.label))

            if other_count:
                deposits.append((blob_previous[0].start // 2, label, other_count, other_radius_sum, False, False,
                                 carry))

            # A label stays clean while it has one run in every row and no push names it.
            clean = label is not None and len(blob_current) == 1 and (
                fresh or (len(blob_previous) == 1 and blob_previous[0].clean))

            # totals ride on the leftmost current run
            if label is not None:
                for start, end in blob_current:
                    for radius in range(start, end + 1):
                        count += cells[radius]
                        radius_sum += cells[radius] * radius
            for index, (start, end) in enumerate(blob_current):
                if index == 0 and label is not None:
                    next_previous.append(Run(start, end, label, count, radius_sum, clean))
                else:
                    next_previous.append(Run(start, end, label, 0, 0))

        self.previous = next_previous
        deposits.sort(key=lambda deposit: deposit[0])
        return pairs, deposits


def label_with_counter(grid, label_entries=model.LABEL_ENTRIES):
    """RowLabeler with labels counted up from 0, in the form of label_grid's trace."""
    trace = model.LabelTrace()

    def allocate(row, radius):
        if trace.labels_issued >= label_entries:
            return None
        label = trace.labels_issued
        trace.labels_issued += 1
        trace.start_rows[label] = row
        return label

    labeler = RowLabeler(allocate)
    empty = [0] * model.RADIUS_BINS
    for row in range(model.ROWS + 1):
        cells = grid[row] if row < model.ROWS and grid[row] is not None else empty
        pairs, deposits = labeler.step(row, cells)
        trace.pairs[row] = pairs
        trace.deposits[row] = [deposit[:4] for deposit in deposits]
    trace.overflow = labeler.overflow
    trace.null_leftmost_blobs = labeler.null_leftmost_blobs
    return trace


# Operation queue, one cycle at a time

class OperationQueue:
    """simulate_queue's drain rule, stepped by the caller. Entries take a running position."""

    def __init__(self, pops_per_cycle, depth=model.QUEUE_DEPTH, handover=0, ahead=0):
        self.pops_per_cycle = pops_per_cycle
        self.depth = depth
        self.handover = handover
        self.ahead = 0 if handover < 0 else ahead
        self.queue = collections.deque()
        self.pushed = 0
        self.popped = 0
        self.dropped = 0
        self.log = []

    def pop(self, cycle):
        taken = []
        if cycle < self.handover:
            self.ahead -= min(self.pops_per_cycle, self.ahead)
        elif cycle > self.handover:
            while self.queue and len(taken) < self.pops_per_cycle:
                taken.append(self.queue.popleft())
        self.popped += len(taken)
        self.log += [(cycle, entry) for _, entry in taken]
        return [entry for _, entry in taken]

    def push(self, cycle, entries):
        """Return the position of each entry, None for a dropped one."""
        space = len(entries) if self.depth is None else max(0, self.depth - self.ahead - len(self.queue))
        positions = []
        for index, entry in enumerate(entries):
            if index < space:
                self.queue.append((self.pushed, entry))
                positions.append(self.pushed)
                self.pushed += 1
            else:
                positions.append(None)
                self.dropped += 1
        if cycle == self.handover:
            self.ahead = 0
        return positions


# Table with retirement

class Table:
    """Root, sums, key and start row per entry, with relink of every member on a merge."""

    def __init__(self, entries):
        self.entries = entries
        self.valid = [False] * entries
        self.root = list(range(entries))
        self.count = [0] * entries
        self.radius_sum = [0] * entries
        self.key = [0] * entries
        self.own_key = [0] * entries
        self.start_row = [0] * entries
        self.first_cell = [None] * entries
        self.poison = [False] * entries
        self.incarnation = [0] * entries
        self.merge_stamp = [-1] * entries
        self.deposit_stamp = [-1] * entries
        self.row_stamp = [-1] * entries
        self.freed_cycle = [-STEP_LIMIT] * entries
        self.stale = 0

    def allocate(self, entry, row, radius, key, incarnation):
        self.valid[entry] = True
        self.root[entry] = entry
        self.count[entry] = 0
        self.radius_sum[entry] = 0
        self.key[entry] = key
        self.own_key[entry] = key
        self.start_row[entry] = row
        self.first_cell[entry] = (row, radius)
        self.poison[entry] = False
        self.incarnation[entry] = incarnation
        self.merge_stamp[entry] = -1
        self.deposit_stamp[entry] = -1
        self.row_stamp[entry] = row

    def free(self, entry, cycle):
        self.valid[entry] = False
        self.freed_cycle[entry] = cycle

    def current(self, label, incarnation):
        if self.valid[label] and self.incarnation[label] == incarnation:
            return True
        self.stale += 1
        return False

    def merge(self, a, incarnation_a, b, incarnation_b):
        if not (self.current(a, incarnation_a) and self.current(b, incarnation_b)):
            return
        root_a = self.root[a]
        root_b = self.root[b]
        if root_a == root_b:
            return
        winner, loser = min(root_a, root_b), max(root_a, root_b)
        for entry in range(self.entries):
            if self.valid[entry] and self.root[entry] == loser:
                self.root[entry] = winner
        self.count[winner] += self.count[loser]
        self.radius_sum[winner] += self.radius_sum[loser]
        self.count[loser] = 0
        self.radius_sum[loser] = 0
        if self.key[loser] < self.key[winner]:
            self.key[winner] = self.key[loser]
            self.start_row[winner] = self.start_row[loser]
            self.first_cell[winner] = self.first_cell[loser]
        self.poison[winner] = self.poison[winner] or self.poison[loser]

    def deposit(self, label, incarnation, count, radius_sum, poison, carry=None):
        if not self.current(label, incarnation):
            return
        root = self.root[label]
        self.count[root] += count
        self.radius_sum[root] += radius_sum
        self.poison[root] = self.poison[root] or poison
        if carry is not None and carry[2] < self.key[root]:
            self.start_row[root], self.first_cell[root], self.key[root] = carry


class Outcome:
    def __init__(self):
        self.retired = []
        self.peak_in_use = 0
        self.peak_held = 0
        self.peak_pending = 0
        self.peak_lag = 0
        self.peak_merges = 0
        self.peak_deposits = 0
        self.null_blobs = 0
        self.allocations = 0
        self.dropped = 0
        self.stale = 0
        self.late_operations = 0
        self.last_retire = -1
        self.stuck = False
        self.in_use = []

    def counted(self, last=None):
        return sorted(cluster[:4] for cluster in self.retired
                      if not cluster[4] and cluster[0] and (last is None or cluster[6] <= last))


class Event:
    """One event through the labeler, both queues and the table, cycle by cycle.

    Cycles count from the push of row 0, as in dtc_model.Clustering. reference is "position"
    (each entry keeps the queue position of the last push naming it), "row" (the last row
    naming it, against the last row whose pushes have all popped) or "none", which frees an
    entry as soon as the labeler no longer holds it and is unsafe on purpose.
    """

    def __init__(self, cells, entries=model.LABEL_ENTRIES, retire_rate=None, reference="position",
                 handover=0, ahead=(0, 0), lag=0, free_latency=FREE_LATENCY, apply_latency=APPLY_LATENCY,
                 poison=True, elide="none", finish=False, merge_pops=model.MERGE_POPS,
                 deposit_pops=model.DEPOSIT_POPS):
        self.grid = patterns.grid_from_cells(cells)
        self.entries = entries
        self.retire_rate = retire_rate
        self.reference = reference
        self.lag = lag
        self.free_latency = free_latency
        self.apply_latency = apply_latency
        self.table = Table(entries)
        self.merges = OperationQueue(merge_pops, model.QUEUE_DEPTH, handover, ahead[0])
        self.deposits = OperationQueue(deposit_pops, model.QUEUE_DEPTH, handover, ahead[1])
        self.labeler = RowLabeler(self.allocate, poison, elide, lambda label: self.table.own_key[label], finish)
        self.outcome = Outcome()
        self.sequence = 0
        self.incarnations = 0
        self.pushes = ([], [])

    def origin(self, label):
        return self.table.start_row[label], self.table.first_cell[label], self.table.own_key[label]

    def allocate(self, row, radius):
        table = self.table
        for entry in range(self.entries):
            if not table.valid[entry] and table.freed_cycle[entry] <= row - self.free_latency:
                self.incarnations += 1
                table.allocate(entry, row, radius, self.sequence, self.incarnations)
                self.sequence += 1
                self.outcome.allocations += 1
                return entry
        self.outcome.null_blobs += 1
        return None

    def run(self):
        table = self.table
        outcome = self.outcome
        empty = [0] * model.RADIUS_BINS
        last_cycle = model.FLUSH_ROW + model.DRAIN_CYCLES - self.lag
        popped_after = {-1: (0, 0)}
        row_last = {-1: (-1, -1)}
        live = set()
        applied_row = -1
        current_row = -1
        cycle = 0
        while cycle <= model.FLUSH_ROW or self.merges.queue or self.deposits.queue or any(table.valid):
            if cycle >= STEP_LIMIT:
                outcome.stuck = True
                break

            # pops, merges ahead of deposits
            merges = self.merges.pop(cycle)
            deposits = self.deposits.pop(cycle)
            if (merges or deposits) and cycle > last_cycle:
                outcome.late_operations += len(merges) + len(deposits)
            for entry in merges:
                table.merge(*entry)
            for entry in deposits:
                if entry[5] is None:
                    table.deposit(*entry[:5], entry[6])
                else:
                    start_row, first_cell, key = entry[5]
                    outcome.retired.append((entry[2], entry[3], start_row, first_cell, entry[4], key, cycle))
                    outcome.last_retire = max(outcome.last_retire, cycle)
            popped_after[cycle] = (self.merges.popped, self.deposits.popped)

            # labeler row
            if cycle <= model.FLUSH_ROW:
                cells = self.grid[cycle] if cycle < model.ROWS and self.grid[cycle] is not None else empty
                pairs, deposit_pushes = self.labeler.step(cycle, cells)
                merge_entries = [(a, table.incarnation[a], b, table.incarnation[b]) for _, a, b in pairs]
                # A finished clean cluster takes its key and start row along, and its entry is free.
                deposit_entries = [(label, table.incarnation[label], count, radius_sum, poison,
                                    self.origin(label) if final else None,
                                    None if carry is None else self.origin(carry))
                                   for _, label, count, radius_sum, poison, final, carry in deposit_pushes]
                self.pushes[0].append(merge_entries)
                self.pushes[1].append(deposit_entries)
                for entry, position in zip(merge_entries, self.merges.push(cycle, merge_entries)):
                    if position is not None:
                        table.merge_stamp[entry[0]] = table.merge_stamp[entry[2]] = position
                        table.row_stamp[entry[0]] = table.row_stamp[entry[2]] = cycle
                for entry, position in zip(deposit_entries, self.deposits.push(cycle, deposit_entries)):
                    if position is not None:
                        table.deposit_stamp[entry[0]] = position
                        table.row_stamp[entry[0]] = cycle
                live = self.labeler.live_labels()
                for label in live:
                    table.row_stamp[label] = cycle
                for label in self.labeler.released:
                    table.free(label, cycle)
            else:
                live = set()
            row_last[cycle] = (self.merges.pushed - 1, self.deposits.pushed - 1)

            # Entries freed in the last free_latency cycles cannot be taken yet, so they count as held.
            in_use = sum(table.valid)
            held = in_use + sum(1 for entry in range(self.entries)
                                if not table.valid[entry] and table.freed_cycle[entry] > cycle - self.free_latency)
            outcome.in_use.append(held)
            outcome.peak_in_use = max(outcome.peak_in_use, in_use)
            outcome.peak_held = max(outcome.peak_held, held)
            outcome.peak_merges = max(outcome.peak_merges, len(self.merges.queue))
            outcome.peak_deposits = max(outcome.peak_deposits, len(self.deposits.queue))

            # rows whose pushes have all popped, as the idle test sees them and as they stand
            seen = popped_after.get(cycle - self.apply_latency, (0, 0))
            now = popped_after[cycle]
            top = min(cycle, model.FLUSH_ROW)
            while applied_row < top and row_last[applied_row + 1][0] < seen[0] and row_last[applied_row + 1][1] < seen[1]:
                applied_row += 1
            while current_row < top and row_last[current_row + 1][0] < now[0] and row_last[current_row + 1][1] < now[1]:
                current_row += 1
            if cycle <= model.FLUSH_ROW:
                outcome.peak_lag = max(outcome.peak_lag, cycle - current_row)

            # idle entries: no live run, every push naming them applied
            def idle(entry):
                if entry in live:
                    return False
                if self.reference == "none":
                    return True
                if self.reference == "row":
                    return table.row_stamp[entry] <= applied_row
                return table.merge_stamp[entry] < seen[0] and table.deposit_stamp[entry] < seen[1]

            members = [0] * self.entries
            for entry in range(self.entries):
                if table.valid[entry]:
                    if table.root[entry] != entry and idle(entry):
                        table.free(entry, cycle)
                    else:
                        members[table.root[entry]] += 1

            # retirement, lowest entry first
            ready = [entry for entry in range(self.entries)
                     if table.valid[entry] and table.root[entry] == entry and members[entry] == 1 and idle(entry)]
            outcome.peak_pending = max(outcome.peak_pending, len(ready))
            if self.retire_rate is not None:
                ready = ready[:self.retire_rate]
            for entry in ready:
                outcome.retired.append((table.count[entry], table.radius_sum[entry], table.start_row[entry],
                                        table.first_cell[entry], table.poison[entry], table.key[entry], cycle))
                outcome.last_retire = cycle
                table.free(entry, cycle)
            cycle += 1

        outcome.dropped = self.merges.dropped + self.deposits.dropped
        outcome.stale = table.stale
        return outcome


# Verdicts

class Verdict:
    def __init__(self, cells, outcome, lag=0, cap=CLUSTER_CAP):
        self.reference = patterns.components(cells)
        self.clusters = len(self.reference)
        self.within_cap = self.clusters <= cap
        self.reasons = []

        # Above the cap a cluster retired after the last cycle is left out of the word.
        last = RETIRE_LAST - lag
        counted = outcome.counted() if self.within_cap else outcome.counted(last)
        if outcome.stuck:
            self.reasons.append("stuck")
        if outcome.stale:
            self.reasons.append(f"{outcome.stale} stale operations")
        if outcome.dropped:
            self.reasons.append(f"{outcome.dropped} pushes dropped")
        if outcome.late_operations:
            self.reasons.append(f"{outcome.late_operations} operations after the drain check")
        if self.within_cap and outcome.last_retire > last:
            self.reasons.append(f"last retirement in cycle {outcome.last_retire}")
        if self.within_cap:
            if counted != self.reference:
                self.reasons.append(f"{len(counted)} clusters counted of {self.clusters}"
                                    f" ({outcome.null_blobs} null blobs)")
            ordered = [cluster[3] for cluster in sorted(outcome.retired, key=lambda item: item[5])
                       if not cluster[4] and cluster[0]]
            if ordered != sorted(ordered):
                self.reasons.append("keys out of raster order")
        else:
            remaining = collections.Counter(self.reference)
            remaining.subtract(collections.Counter(counted))
            if any(value < 0 for value in remaining.values()):
                self.reasons.append("a counted cluster is not whole")
        self.exact = not self.reasons


def evaluate(cells, cap=CLUSTER_CAP, **options):
    outcome = Event(cells, **options).run()
    return outcome, Verdict(cells, outcome, options.get("lag", 0), cap)


def baseline(cells, entries=model.LABEL_ENTRIES):
    """The table as built: exact against the flood fill or not."""
    clustering = model.Clustering(patterns.grid_from_cells(cells), label_entries=entries)
    found = sorted(value for value in clustering.clusters().values() if value[0])
    return found == sorted(component[:3] for component in patterns.components(cells))


# Events

def comb(row):
    return patterns.merge_combs(row + 1, 1)


def case_a():
    return comb(10) + comb(30) + comb(50) + [(200, 10, 2), (201, 11, 2)]


def case_b():
    cells = [(row, 16) for row in range(20, 61)]
    cells += [(row, radius) for row in (22, 24, 26) for radius in range(0, 32, 2) if radius != 16]
    cells += [(28, 0), (28, 2), (50, 10)] + [(51, radius) for radius in range(10, 17) if radius != 16]
    return cells


def case_c(gap=0):
    singles = patterns.isolated_rows((10, 12, 14))[:47]
    return singles + comb(16 + gap)


def combs_then_singles(first_row, combs, single_rows, period=3, spacing=2):
    cells = []
    for index in range(combs):
        cells += comb(first_row + period * index)
    row = first_row + period * combs
    for _ in range(single_rows):
        cells += patterns.isolated_rows((row,))
        row += spacing
    return cells


def trim(cells, tracks=model.TRACK_CAP, clusters=CLUSTER_CAP):
    """Drop cells from the end of the raster until the event fits."""
    cells = sorted(set((cell[0], cell[1]) for cell in cells))
    while patterns.track_total(cells) > tracks or len(patterns.components(cells)) > clusters:
        cells.pop()
    return cells


def named_events():
    events = {"A": case_a(), "B": case_b()}
    for gap in (0, 2, 10, 40):
        events[f"C gap {gap}"] = case_c(gap)
    events["combs 64 (tests)"] = patterns.merge_combs(200, 4, period=20) + [(10, 5), (11, 6), (12, 7)]
    events["worst merge"] = worst_case.WORST_MERGE
    events["worst deposit"] = worst_case.WORST_DEPOSIT
    events["overflow groups"] = patterns.overflow_groups(100)
    events["overflow groups, isolated last"] = patterns.overflow_groups(100, False)
    events["staircase 10"] = patterns.merge_staircase(100, 10)
    events["merge wave"] = patterns.merge_wave(100, 110, 20)
    events["loaded comb"] = patterns.loaded_comb(120, 0, 2, 4)
    for name, cells in worst_case.constructive_starts().items():
        events[f"worst_case start: {name}"] = cells
    for combs in range(1, 5):
        for rows in range(0, 4):
            for first in (0, 100, 230):
                cells = trim(combs_then_singles(first, combs, rows))
                events[f"{combs} combs and {rows} single rows from row {first}"] = cells
    for combs in range(1, 4):
        cells = trim(combs_then_singles(100, combs, 3, period=4))
        events[f"{combs} combs period 4 and singles"] = cells
    return events


def random_event(rng, style):
    cells = set()
    if style == "uniform":
        first = rng.randint(0, 200)
        span = rng.randint(4, 255 - first)
        while len(cells) < rng.randint(20, 128):
            cells.add((rng.randint(first, first + span), rng.randint(0, 31)))
    elif style == "walks":
        for _ in range(rng.randint(1, 30)):
            row, radius = rng.randint(0, 250), rng.randint(0, 31)
            for _ in range(rng.randint(1, 12)):
                cells.add((row, radius))
                row = min(255, max(0, row + rng.choice((-1, 0, 1, 1))))
                radius = min(31, max(0, radius + rng.choice((-2, -1, 0, 1, 2))))
    elif style == "dense":
        first = rng.randint(0, 240)
        for _ in range(rng.randint(40, 128)):
            cells.add((first + rng.randint(0, 15), rng.randint(0, 31)))
    else:
        first = rng.randint(0, 200)
        row = first
        while len(cells) < 100 and row < 250:
            kind = rng.random()
            if kind < 0.4:
                cells.update(comb(row))
                row += rng.choice((3, 4))
            else:
                cells.update((row, radius) for radius in range(rng.randint(0, 1), 32, 2))
                row += 2
    counts = [(row, radius, rng.choice((1, 1, 1, 2, 3))) for row, radius in sorted(cells)]
    while patterns.track_total(counts) > model.TRACK_CAP:
        counts.pop(rng.randrange(len(counts)))
    return counts


# Search

def score(cells, entries, options):
    if patterns.track_total(cells) > model.TRACK_CAP or len(patterns.components(cells)) > CLUSTER_CAP:
        return -1, None
    outcome, verdict = evaluate(cells, entries=entries, **options)
    if not verdict.exact:
        return 1000 + outcome.null_blobs, outcome
    # cycles near the peak break ties, so that the climb can walk along a plateau
    near = sum(1 for level in outcome.in_use if level >= outcome.peak_held - 3)
    return outcome.peak_held + min(near, 99) / 100, outcome


def mutate(rng, cells, first_row, last_row):
    occupied = set((cell[0], cell[1]) for cell in cells)
    move = rng.random()
    if move < 0.4 or not occupied:
        occupied ^= {(rng.randint(first_row, last_row), rng.randint(0, model.RADIUS_BINS - 1))}
    elif move < 0.65:
        row, radius = rng.choice(sorted(occupied))
        occupied.discard((row, radius))
        row = min(last_row, max(first_row, row + rng.randint(-1, 1)))
        radius = min(model.RADIUS_BINS - 1, max(0, radius + rng.randint(-2, 2)))
        occupied.add((row, radius))
    elif move < 0.72:
        occupied.discard(rng.choice(sorted(occupied)))
    elif move < 0.8:
        occupied.discard(rng.choice(sorted(occupied)))
        occupied.add((rng.randint(first_row, last_row), rng.randint(0, model.RADIUS_BINS - 1)))
    elif move < 0.9:
        row = rng.randint(first_row, last_row)
        shift = rng.choice((-1, 1))
        moved = {(cell_row, min(model.RADIUS_BINS - 1, max(0, radius + shift)))
                 for cell_row, radius in occupied if cell_row == row}
        occupied = {cell for cell in occupied if cell[0] != row} | moved
    else:
        # shift every row from one onwards up or down, so groups slide against each other
        row = rng.randint(first_row, last_row)
        shift = rng.choice((-1, 1))
        occupied = {(cell_row + shift if cell_row >= row else cell_row, radius) for cell_row, radius in occupied}
        occupied = {cell for cell in occupied if first_row <= cell[0] <= last_row}
    return sorted(occupied)


def climb(job):
    name, start, entries, options, seed, steps, first_row, last_row = job
    rng = random.Random(seed)
    current = sorted(set((cell[0], cell[1]) for cell in start))
    current_score, _ = score(current, entries, options)
    best, best_score = current, current_score
    for _ in range(steps):
        candidate = mutate(rng, current, first_row, last_row)
        candidate_score, _ = score(candidate, entries, options)
        if candidate_score >= current_score or (candidate_score > 0 and rng.random() < 0.01):
            current, current_score = candidate, candidate_score
            if current_score > best_score:
                best, best_score = current, current_score
        if best_score >= 1000:
            break
    return name, seed, best_score, best


def shifted(cells, first_row):
    top = min(cell[0] for cell in cells)
    return [(cell[0] - top + first_row,) + tuple(cell[1:]) for cell in cells]


def search_starts(rng, first_row, restarts):
    starts = []
    for combs in range(1, 5):
        for rows in range(0, 4):
            starts.append((f"{combs} combs, {rows} single rows",
                           trim(combs_then_singles(first_row + 2, combs, rows))))
    starts.append(("C", trim(shifted(case_c(), first_row + 2))))
    row = first_row + 2
    cells = comb(row) + comb(row + 3) + comb(row + 6)
    cells += [(row + 9 + step, radius) for step in range(6) for radius in range(2 * (step % 2), 32, 4)]
    starts.append(("3 combs, staggered singles", trim(cells)))
    cells = patterns.fork_teeth(row, 16) + comb(row + 4) + comb(row + 7)
    cells += patterns.isolated_rows((row + 10, row + 12))
    starts.append(("teeth, 2 combs, singles", trim(cells)))
    cells = []
    for index in range(4):
        cells += [(row + 3 * index, radius) for radius in range(0, 20, 2)]
        cells += [(row + 3 * index + 1, radius) for radius in range(1, 19, 2)]
        cells += [(row + 3 * index + offset, radius) for offset in (0, 2) for radius in range(22, 32, 2)]
    starts.append(("half combs beside singles", trim(cells)))
    cells = comb_of(row, 16, late=True) + comb_of(row + 4, 16, late=True) + patterns.isolated_rows((row + 8, row + 10))
    starts.append(("late combs, singles", trim(cells)))
    cells = patterns.isolated_rows((row, row + 2, row + 4)) + forks(row + 6, 8) + forks(row + 9, 8)
    cells += comb_of(row + 12, 12, late=True)
    starts.append(("singles, forks, late comb", trim(cells)))
    cells = patterns.isolated_rows((row, row + 2)) + fork_comb(row + 4, 8) + fork_comb(row + 7, 8)
    cells += forks(row + 10, 8) + forks(row + 12, 8)
    starts.append(("singles, forked combs, forks", trim(cells)))
    starts.append(("A", trim(shifted(case_a()[:93], first_row + 2))))
    for index in range(restarts):
        starts.append((f"random {index}", trim(random_event(rng, "uniform"))))
    return starts


# Commands

def print_outcome(name, outcome, verdict):
    state = "exact" if verdict.exact else "MISS " + "; ".join(verdict.reasons)
    print(f"  {name:52.52} {verdict.clusters:3d} {outcome.allocations:4d} {outcome.peak_in_use:4d} {outcome.peak_held:4d}"
          f" {outcome.peak_pending:4d} {outcome.peak_lag:4d} {outcome.last_retire:4d}  {state}")


def settings_of(options):
    return {"reference": options.reference, "handover": options.handover, "elide": options.elide,
            "finish": options.finish, "merge_pops": options.merge_pops, "free_latency": options.free_latency}


def command_check(options):
    """Self-checks: the labeler and queue against dtc_model, the miss detector on bad tables."""
    rng = random.Random(options.seed)
    grids = list(named_events().values()) + [random_event(rng, style) for style in
                                             ("uniform", "walks", "dense", "combs") for _ in range(150)]
    failures = 0
    for cells in grids:
        grid = patterns.grid_from_cells(cells)
        for entries in (48, 8, 2):
            ours = label_with_counter(grid, entries)
            theirs = model.label_grid(grid, entries)
            same = (ours.pairs == theirs.pairs and ours.deposits == theirs.deposits
                    and ours.labels_issued == theirs.labels_issued and ours.overflow == theirs.overflow
                    and ours.start_rows == theirs.start_rows
                    and ours.null_leftmost_blobs == theirs.null_leftmost_blobs)
            if not same:
                failures += 1
    print(f"labeler against label_grid: {len(grids) * 3} traces, {failures} differ")

    # The comparison must see the poison pushes, which label_grid does not make.
    mirrored = [(row, model.RADIUS_BINS - 1 - radius) for row, radius in case_b()]
    grid = patterns.grid_from_cells(mirrored)
    trace = model.label_grid(grid, 1)
    labeler = RowLabeler(lambda row, radius: 0 if row == 20 else None, poison=True)
    poisoned = [labeler.step(row, grid[row] or [0] * model.RADIUS_BINS)[1] if row < model.ROWS
                else labeler.step(row, [0] * model.RADIUS_BINS)[1] for row in range(model.FLUSH_ROW + 1)]
    differs = [deposit[:4] for row in poisoned for deposit in row] != [deposit for row in trace.deposits for deposit in row]
    print(f"labeler with poison pushes against label_grid, mirrored case B at 1 entry: {'differs' if differs else 'SAME'}")
    failures += not differs

    queue_failures = 0
    for cells in grids[:200]:
        for handover, ahead in ((0, (0, 0)), (74, (40, 60)), (30, (0, 0))):
            event = Event(cells, entries=128, handover=handover, ahead=ahead, poison=False)
            event.run()
            for index, (queue, pops) in enumerate(((event.merges, model.MERGE_POPS),
                                                   (event.deposits, model.DEPOSIT_POPS))):
                pushes = event.pushes[index] + [[] for _ in range(model.FLUSH_ROW + 1 - len(event.pushes[index]))]
                reference = model.simulate_queue(pushes, pops, model.QUEUE_DEPTH, model.DRAIN_CYCLES, 0,
                                                 handover, ahead[index])
                if reference.popped != queue.log:
                    queue_failures += 1
    print(f"queues against simulate_queue: {200 * 3 * 2} runs, {queue_failures} differ")

    event = Event(worst_case.WORST_MERGE, entries=128, poison=False)
    event.run()
    reference = model.simulate_queue(event.pushes[0], 2, model.QUEUE_DEPTH)
    differs = reference.popped != event.merges.log
    print(f"merge queue against simulate_queue at two pops: {'differs' if differs else 'SAME'}")
    queue_failures += not differs

    # The checks must catch a table that frees entries too early and a table as built.
    caught = 0
    for name in ("A", "C gap 0", "worst merge"):
        cells = named_events()[name]
        outcome, verdict = evaluate(cells, entries=80, reference="none")
        print(f"unsafe reuse on {name}: {'caught, ' + '; '.join(verdict.reasons) if not verdict.exact else 'NOT caught'}")
        caught += not verdict.exact
    for name in ("A", "B", "C gap 0"):
        exact = baseline(named_events()[name])
        print(f"table as built, 48 entries, {name}: {'exact' if exact else 'not exact'}")
        caught += not exact

    # One entry gives the line of case B a label and every other blob the null label.
    for poison in (False, True):
        _, verdict = evaluate(case_b(), entries=1, poison=poison, cap=0)
        print(f"case B at 1 entry, poison {poison}, counted clusters: {'; '.join(verdict.reasons) or 'whole'}")
        caught += poison == verdict.exact
    return 1 if failures or queue_failures or caught != 8 else 0


def command_cases(options):
    events = named_events()
    misses = collections.Counter()
    for entries in options.entries:
        for rate in options.rates:
            print(f"T {entries}, retire rate {rate_name(rate)}, {settings_of(options)}")
            print(f"  {'event':52} {'cl':>3} {'allc':>4} {'use':>4} {'held':>4} {'pend':>4} {'lag':>4} {'last':>4}")
            peaks = [0, 0, 0, 0, 0, 0]
            for name, cells in events.items():
                outcome, verdict = evaluate(cells, entries=entries, retire_rate=rate, **settings_of(options))
                if options.verbose or not verdict.exact or name in ("A", "B", "C gap 0"):
                    print_outcome(name, outcome, verdict)
                if not verdict.exact:
                    misses[(entries, rate_name(rate))] += 1
                if verdict.within_cap:
                    peaks = [max(peaks[0], outcome.peak_in_use), max(peaks[1], outcome.peak_pending),
                             max(peaks[2], outcome.peak_lag), max(peaks[3], outcome.peak_held),
                             max(peaks[4], outcome.peak_merges), max(peaks[5], outcome.peak_deposits)]
            print(f"  {len(events)} events, {misses[(entries, rate_name(rate))]} missed; within the cap: peak in use"
                  f" {peaks[0]}, held {peaks[3]}, pending {peaks[1]}, lag {peaks[2]}, queued merges {peaks[4]},"
                  f" deposits {peaks[5]}")
    return 0


def random_job(job):
    seed, count, entries, rates, settings, cap = job
    rng = random.Random(seed)
    lines = []
    summary = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0, 0])
    for index in range(count):
        style = ("uniform", "walks", "dense", "combs")[index % 4]
        cells = random_event(rng, style)
        for table_entries in entries:
            for rate in rates:
                outcome, verdict = evaluate(cells, cap=cap, entries=table_entries, retire_rate=rate, **settings)
                record = summary[(table_entries, rate_name(rate), verdict.within_cap)]
                record[0] += 1
                record[1] += not verdict.exact
                record[2] = max(record[2], outcome.peak_in_use)
                record[3] = max(record[3], outcome.peak_pending)
                record[4] = max(record[4], outcome.peak_lag)
                record[5] = max(record[5], outcome.last_retire)
                record[6] = max(record[6], outcome.peak_held)
                if not verdict.exact and verdict.within_cap and len(lines) < 3:
                    lines.append((table_entries, rate_name(rate), style, "; ".join(verdict.reasons),
                                  [cell for cell in cells]))
    return dict(summary), lines


def command_random(options):
    settings = settings_of(options)
    per_job = options.count // options.threads
    jobs = [(options.seed * 1000 + index, per_job, options.entries, options.rates, settings, options.cap)
            for index in range(options.threads)]
    with multiprocessing.Pool(options.threads) as pool:
        results = pool.map(random_job, jobs)
    summary = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0, 0])
    examples = []
    for part, lines in results:
        examples += lines
        for key, record in part.items():
            total = summary[key]
            total[0] += record[0]
            total[1] += record[1]
            for index in range(2, 7):
                total[index] = max(total[index], record[index])
    print(f"{per_job * options.threads} random events, {settings}, cluster cap {options.cap}")
    print(f"{'T':>3} {'rate':>4} {'cap':>6} {'events':>6} {'missed':>6} {'use':>4} {'held':>4} {'pend':>4} {'lag':>4}"
          f" {'last':>4}")
    for (entries, rate, within), record in sorted(summary.items(), key=lambda item: (item[0][0], item[0][1], not item[0][2])):
        print(f"{entries:3d} {rate:>4} {'within' if within else 'above':>6} {record[0]:6d} {record[1]:6d}"
              f" {record[2]:4d} {record[6]:4d} {record[3]:4d} {record[4]:4d} {record[5]:4d}")
    for entries, rate, style, reasons, cells in examples[:4]:
        print(f"missed at T {entries}, rate {rate}, {style}: {reasons}\n  {cells}")
    return 0


def command_climb(options):
    rng = random.Random(options.seed)
    settings = dict(settings_of(options), retire_rate=options.rates[0])
    first_row = options.first_row
    last_row = min(model.ROWS - 1, first_row + options.span - 1)
    starts = search_starts(rng, first_row, options.restarts)
    for path in options.grids:
        with open(path) as handle:
            for name, _, cells in json.load(handle)["grids"][:6]:
                starts.append((name, trim(shifted([tuple(cell) for cell in cells], first_row + 2))))
    jobs = [(name, cells, options.entries[0], settings, options.seed * 100000 + first_row * 100 + index, options.steps,
             first_row, last_row)
            for index, (name, cells) in enumerate(starts)]
    began = time.time()
    with multiprocessing.Pool(options.threads) as pool:
        results = pool.map(climb, jobs, chunksize=1)
    results.sort(key=lambda item: -item[2])
    print(f"climb at T {options.entries[0]}, {settings}, rows {first_row}..{last_row}, {len(jobs)} starts x"
          f" {options.steps} steps, {time.time() - began:.0f} s")
    for name, seed, best_score, _ in results[:8]:
        print(f"  {best_score:8.2f}  from {name} (seed {seed})")
    name, seed, best_score, cells = results[0]
    if options.save:
        with open(options.save, "w") as handle:
            json.dump({"settings": settings, "entries": options.entries[0],
                       "grids": [[item[0], item[2], item[3]] for item in results[:4]]}, handle)
    outcome, verdict = evaluate(cells, entries=options.entries[0], **settings)
    print_outcome(f"best, from {name}", outcome, verdict)
    print(f"  cells {cells}")
    print(patterns.draw(cells))
    for entries in TABLE_SIZES:
        for rate in RETIRE_RATES:
            outcome, verdict = evaluate(cells, entries=entries, retire_rate=rate,
                                        **{key: value for key, value in settings.items() if key != "retire_rate"})
            print_outcome(f"best at T {entries}, rate {rate_name(rate)}", outcome, verdict)
    return 0


def command_least(options):
    """Least table size at which every saved grid and named event within the cap is exact."""
    events = {name: cells for name, cells in named_events().items() if len(patterns.components(cells)) <= CLUSTER_CAP}
    for path in options.grids:
        with open(path) as handle:
            saved = json.load(handle)
        for index, (name, _, cells) in enumerate(saved["grids"]):
            events[f"{path.split('/')[-1]} {index} ({name})"] = [tuple(cell) for cell in cells]
    settings = settings_of(options)
    print(f"{len(events)} events within the cap, {settings}")
    for rate in options.rates:
        worst = (0, None)
        sizes = {}
        for name, cells in events.items():
            size = options.entries[0]
            while size <= 160 and not evaluate(cells, entries=size, retire_rate=rate, **settings)[1].exact:
                size += 1
            sizes[name] = size
            if size > worst[0]:
                worst = (size, name)

        # an event exact at some size must stay exact at every larger one up to 96
        gaps = [(name, size) for name, size in sizes.items() for larger in range(size + 1, 97)
                if not evaluate(events[name], entries=larger, retire_rate=rate, **settings)[1].exact]
        print(f"  rate {rate_name(rate):>3}: least T {worst[0]}, set by {worst[1]};"
              f" misses above an event's own least T: {len(gaps)}")
        for name, _ in sorted(sizes.items(), key=lambda item: -item[1])[:3]:
            print(f"    {sizes[name]:3d}  {name}")
    return 0


def comb_of(row, teeth, offset=0, late=False):
    """With late set, the teeth right of the first start a row early, so the blob label of the
    join is the youngest and no pair of the comb can be elided."""
    cells = []
    if late:
        cells += [(row, offset + 2 * tooth) for tooth in range(1, teeth)]
        row += 1
    cells += [(row, offset + 2 * tooth) for tooth in range(teeth)]
    return cells + [(row + 1, offset + 2 * tooth + 1) for tooth in range(teeth - 1)]


def forks(row, count, offset=0):
    """Clusters of three cells that fork, so none of them is clean."""
    cells = []
    for index in range(count):
        centre = offset + 1 + 4 * index
        cells += [(row, centre), (row + 1, centre - 1), (row + 1, centre + 1)]
    return [cell for cell in cells if cell[1] < model.RADIUS_BINS]


def sweep_events(first_row=2, late_choices=(False,)):
    """Combs of several widths and spacings, then rows of single cells after a delay."""
    for late, combs, teeth, period, single_rows, staggered, delay, layout in itertools.product(
            late_choices, range(1, 6), range(4, 17), (3, 4), range(0, 5), (False, True), range(0, 4),
            ("after", "beside", "between", "before", "forks")):
        if layout == "beside" and teeth > 14 or layout in ("between", "before", "forks") and (period > 3 or delay > 1):
            continue
        period += late
        cells = []
        row = first_row
        if layout == "before":
            cells += patterns.isolated_rows((row, row + 2))
            row += 4 + delay
        if layout == "forks":
            cells += patterns.isolated_rows((row, row + 2, row + 4))
            row += 6
            cells += forks(row, 8) + forks(row + 3, 8)
            row += 6 + delay
        for _ in range(combs):
            cells += comb_of(row, teeth, late=late)
            if layout == "beside":
                cells += [(row, radius) for radius in range(2 * teeth + 2, 32, 2)]
            if layout == "between":
                cells += patterns.isolated_rows((row + 3,))
                row += 2
            row += period
        row += delay
        for index in range(single_rows):
            if staggered:
                cells += [(row, radius) for radius in range(2 * (index % 2), 32, 4)]
                row += 1
            else:
                cells += patterns.isolated_rows((row,))
                row += 2
        name = (f"{combs} {'late ' if late else ''}combs of {teeth}, period {period}, {single_rows} single rows"
                f"{' staggered' if staggered else ''}, delay {delay}, singles {layout}")
        yield name, trim(cells)


def fork_comb(row, teeth, offset=0):
    """Forked teeth joined in a chain, so that every pair names a label that is not clean."""
    cells = forks(row, teeth, offset)
    cells += [(row + 2, offset + 3 + 4 * index) for index in range(teeth - 1)]
    return [cell for cell in cells if cell[1] < model.RADIUS_BINS]


def unclean_events(first_row=2):
    """Rows of single cells that fill the deposit queue, then forks and forked combs behind them."""
    for single_rows, fork_rows, fork_combs, order, spacing in itertools.product(
            range(0, 5), range(0, 7), range(0, 5), ("singles first", "combs first"), (2, 3)):
        row = first_row
        cells = []
        parts = [("singles", single_rows), ("forks", fork_rows), ("combs", fork_combs)]
        if order == "combs first":
            parts = [parts[2], parts[0], parts[1]]
        for kind, number in parts:
            for _ in range(number):
                if kind == "singles":
                    cells += patterns.isolated_rows((row,))
                    row += 2
                elif kind == "forks":
                    cells += forks(row, 8)
                    row += spacing
                else:
                    cells += fork_comb(row, 8)
                    row += spacing + 1
        name = f"{single_rows} single rows, {fork_rows} fork rows, {fork_combs} forked combs, {order}, spacing {spacing}"
        yield name, trim(cells)


def command_sweep(options):
    settings = dict(settings_of(options), retire_rate=options.rates[0])
    results = []
    late_choices = (False, True) if options.elide != "none" else (False,)
    events = itertools.chain(sweep_events(options.first_row + 2, late_choices), unclean_events(options.first_row + 2))
    for name, cells in events:
        outcome, verdict = evaluate(cells, entries=options.entries[0], **settings)
        results.append((not verdict.exact, outcome.peak_held, name, cells, verdict.reasons))
    results.sort(key=lambda item: (item[0], item[1]), reverse=True)
    misses = sum(1 for item in results if item[0])
    print(f"{len(results)} swept events at T {options.entries[0]}, {settings}: {misses} missed")
    for missed, peak, name, _, reasons in results[:10]:
        print(f"  {peak:3d}  {name}{'  MISS ' + '; '.join(reasons) if missed else ''}")
    if options.save:
        with open(options.save, "w") as handle:
            json.dump({"settings": settings, "entries": options.entries[0],
                       "grids": [[item[2], item[1], item[3]] for item in results[:10]]}, handle)
    return 0


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "cases", "random", "climb", "least", "sweep"))
    parser.add_argument("--entries", type=int, nargs="*", default=list(TABLE_SIZES))
    parser.add_argument("--rates", type=lambda text: None if text == "all" else int(text), nargs="*",
                        default=list(RETIRE_RATES))
    parser.add_argument("--reference", choices=("position", "row", "none"), default="position")
    parser.add_argument("--handover", type=int, default=0)
    parser.add_argument("--elide", choices=("none", "younger", "all"), default="none")
    parser.add_argument("--finish", action="store_true")
    parser.add_argument("--merge-pops", type=int, default=model.MERGE_POPS)
    parser.add_argument("--free-latency", type=int, default=FREE_LATENCY)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--restarts", type=int, default=4)
    parser.add_argument("--steps", type=int, default=1500)
    parser.add_argument("--first-row", type=int, default=0)
    parser.add_argument("--span", type=int, default=60)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cap", type=int, default=CLUSTER_CAP)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--save")
    parser.add_argument("--grids", nargs="*", default=[])
    options = parser.parse_args(arguments)
    return {"check": command_check, "cases": command_cases, "random": command_random,
            "climb": command_climb, "least": command_least, "sweep": command_sweep}[options.command](options)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
