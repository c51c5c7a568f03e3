"""Grid patterns shared by the case generator, the worst-case search and the tests."""

import itertools

import dtc_model as model


def empty_grid():
    return [None] * model.ROWS


def grid_from_cells(cells):
    """cells: iterable of (row, radius) or (row, radius, count)."""
    grid = empty_grid()
    for cell in cells:
        row, radius = cell[0], cell[1]
        count = cell[2] if len(cell) > 2 else 1
        if grid[row] is None:
            grid[row] = [0] * model.RADIUS_BINS
        grid[row][radius] = min(model.CELL_MAX, grid[row][radius] + count)
    return grid


def cells_from_grid(grid):
    cells = []
    for row, counts in enumerate(grid):
        if counts is None:
            continue
        for radius, count in enumerate(counts):
            if count:
                cells.append((row, radius, count))
    return cells


def cells_from_drawing(first_row, lines):
    """One string per row from first_row on, '#' for an occupied bin."""
    return [(first_row + index, radius)
            for index, line in enumerate(lines)
            for radius, mark in enumerate(line) if mark == "#"]


def track_total(cells):
    return sum(cell[2] if len(cell) > 2 else 1 for cell in cells)


def draw(cells, first_row=None, last_row=None):
    grid = grid_from_cells(cells)
    rows = [row for row, counts in enumerate(grid) if counts is not None]
    first_row = min(rows) if first_row is None else first_row
    last_row = max(rows) if last_row is None else last_row
    lines = []
    for row in range(first_row, last_row + 1):
        counts = grid[row] or [0] * model.RADIUS_BINS
        lines.append(f"{row:3d} " + "".join("#" if count else "." for count in counts))
    return "\n".join(lines)


# Merge patterns

def merge_wave(first_row, last_row, fresh_radius):
    """A fresh label moves two bins left every row and absorbs a band of single cells.

    The band of each row fills the gaps of the row above, so every band run in the
    previous row differs from the fresh label and pushes one pair. The pairs repeat the
    same merge many times, which the non-deduplicating pair rule counts in full.
    """
    cells = []
    previous = None
    fresh = fresh_radius
    for row in range(first_row, last_row + 1):
        if previous is None:
            current = set(range(fresh, model.RADIUS_BINS, 2))
        else:
            left = min(previous)
            current = {radius for radius in range(left + 1, model.RADIUS_BINS) if radius not in previous}
            current.discard(fresh + 1)
            current.add(fresh)
        cells += [(row, radius) for radius in sorted(current)]
        previous = current
        fresh -= 2
    return cells


def merge_combs(last_row, groups, period=3):
    """Groups of 16 fresh labels on even bins, each joined by a row of odd bins below it.

    Each join row pushes 15 distinct pairs, two cells per pair, which is as cheap as a
    distinct pair gets. The last join row is last_row.
    """
    cells = []
    for group in range(groups):
        join_row = last_row - group * period
        cells += [(join_row - 1, radius) for radius in range(0, model.RADIUS_BINS, 2)]
        cells += [(join_row, radius) for radius in range(1, model.RADIUS_BINS - 1, 2)]
    return cells


def merge_staircase(first_row, arms, spacing=3):
    """Vertical arms joined right to left, one join per row, so each winner loses the next merge."""
    cells = []
    height = arms + 1
    for arm in range(arms):
        for row in range(first_row, first_row + height):
            cells.append((row, spacing * arm))
    for step in range(arms - 1):
        row = first_row + 1 + step
        left = spacing * (arms - 2 - step)
        for radius in range(left + 1, left + spacing):
            cells.append((row, radius))
    return sorted(set(cells))


# Deposit patterns

def isolated_rows(rows, step=2, offset=0):
    """Rows of isolated single cells on every step-th radius bin."""
    return [(row, radius) for row in rows for radius in range(offset, model.RADIUS_BINS, step)]


def fork_teeth(row, teeth, length=2):
    """A bar that forks into teeth, so each tooth carries its own totals and deposits them
    when it ends, without a label of its own."""
    cells = [(row, radius) for radius in range(2 * teeth - 1)]
    for tooth in range(teeth):
        for depth in range(1, length + 1):
            cells.append((row + depth, 2 * tooth))
    return cells


# Shapes

def shape_y(row, radius):
    return [(row, radius), (row + 1, radius - 1), (row + 1, radius + 1),
            (row + 2, radius - 2), (row + 2, radius + 2)]


def shape_ring(row, radius):
    """Ten cells around a 3x2 hole."""
    cells = [(row, radius + 1), (row, radius + 2), (row, radius + 3)]
    cells += [(row + 1, radius), (row + 1, radius + 4)]
    cells += [(row + 2, radius), (row + 2, radius + 4)]
    cells += [(row + 3, radius + 1), (row + 3, radius + 2), (row + 3, radius + 3)]
    return cells


def shape_comb(row, radius, teeth, length):
    """A bar with teeth hanging below it on every other bin."""
    cells = [(row, radius + step) for step in range(2 * teeth - 1)]
    for tooth in range(teeth):
        for depth in range(1, length + 1):
            cells.append((row + depth, radius + 2 * tooth))
    return cells


def shape_inverted_comb(row, radius, teeth, length):
    """Teeth that join into a bar below them, so each tooth has its own label until the bar."""
    cells = []
    for tooth in range(teeth):
        for depth in range(length):
            cells.append((row + depth, radius + 2 * tooth))
    cells += [(row + length, radius + step) for step in range(2 * teeth - 1)]
    return cells


def shape_split_label(row, radius):
    """A bridge whose two ends become separate blobs of one label, a fresh cell between
    them, and a row that joins the fresh cell to the right end only. The one merge
    comes from the right end, while the left end holds the same label in a lower slot."""
    cells = [(row, radius + step) for step in range(11)]
    cells += [(row + 1, radius), (row + 1, radius + 10)]
    cells += [(row + 2, radius), (row + 2, radius + 5), (row + 2, radius + 10)]
    cells += [(row + 3, radius + step) for step in range(6, 10)]
    return cells


# Label overflow

def overflow_groups(first_row, isolated_first=True):
    """One isolated cell and four groups of 16 cells on even radii over 15 on odd radii."""
    cells = []
    row = first_row
    if isolated_first:
        cells.append((row, 16))
        row += 2
    for group in range(4):
        cells += [(row, radius) for radius in range(0, 32, 2)]
        cells += [(row + 1, radius) for radius in range(1, 31, 2)]
        row += 3
    if not isolated_first:
        cells.append((row, 16))
    return cells


# Pair and carry patterns

def split_label_pair(row, left, right):
    """A bar from left to right whose two ends become arms of one label in separate blobs.
    A fresh cell two bins left of the right arm then joins the right arm only, so the pair
    comes from the right arm while the left arm holds the same label in a lower slot and
    ends there with the bar's totals."""
    if right < left + 4:
        raise ValueError("the fresh cell needs a free bin on each side")
    cells = [(row, radius) for radius in range(left, right + 1)]
    cells += [(row + 1, left), (row + 1, right), (row + 2, left), (row + 2, right), (row + 2, right - 2)]
    cells += [(row + 3, right - 1)]
    return cells


def loaded_comb(join_row, phase=0, early=None, fillers=0):
    """A spine at radius 0 and forked teeth joined to it in join_row.

    Tooth k of 0 to 6 forks at radius 4k + 3 + phase (phase 0 or 2). The fork's left arm
    ends after one row and deposits into the tooth's label, and the right arm runs down to the join row,
    so every pair of the join row merges a label that holds sums. The spine comes first and
    wins every merge. Tooth early forks three rows ahead of the others and fillers single
    cells follow it, which moves the early label away from the others by fillers + 1.
    """
    top = join_row - 3
    cells = [(row, 0) for row in range(join_row - 7, join_row + 1)]
    rights = []
    for k in range(7):
        fork = 4 * k + 3 + phase
        if fork + 1 >= 32:
            raise ValueError("tooth out of range")
        row = top - 3 if k == early else top
        cells += [(row, fork), (row + 1, fork - 1), (row + 1, fork + 1)]
        cells += [(arm, fork + 1) for arm in range(row + 2, join_row)]
        rights.append(fork + 1)
    if fillers:
        fork = 4 * early + 3 + phase
        free = [radius for radius in range(2, 32, 2) if abs(radius - fork) >= 4]
        if len(free) < fillers:
            raise ValueError("no room for the fillers")
        cells += [(top - 2, radius) for radius in free[:fillers]]
    cells += [(join_row, radius) for radius in range(1, max(rights)) if radius not in rights]
    return cells


def column(row, radius, length):
    return [(row + step, radius) for step in range(length)]


def carry_join(row, slot, length=2):
    """A column at radius 2 * slot + 1 that carries its totals, and a cell at radius
    2 * slot - 1 that is the blob's leftmost previous run once a cell at 2 * slot joins
    them. The join row's first current run sits in slot while the blob selects slot - 1.
    A column of two single cells leaves its totals in the carry half of the row loop's
    carry-save pair, which is what the join must not pick up."""
    cells = column(row, 2 * slot + 1, length)
    cells += [(row + length - 1, 2 * slot - 1), (row + length, 2 * slot)]
    return cells


def slant(row, previous_slot, current_slot):
    """A blob of two rows whose leftmost previous run starts in previous_slot and whose
    first current run starts in current_slot. The previous run is fresh, so it carries
    its own cells."""
    low, high = 2 * previous_slot, 2 * current_slot
    if low < high:
        return [(row, radius) for radius in range(low, high)] + [(row + 1, high)]
    return [(row, low)] + [(row + 1, radius) for radius in range(high, low)]


def components(cells):
    """8-connected components as (count, radius sum, first row, first cell in raster order)."""
    grid = {}
    for cell in cells:
        count = cell[2] if len(cell) > 2 else 1
        grid[(cell[0], cell[1])] = min(model.CELL_MAX, grid.get((cell[0], cell[1]), 0) + count)
    seen = set()
    components = []
    for start in sorted(grid):
        if start in seen:
            continue
        stack = [start]
        seen.add(start)
        members = []
        while stack:
            row, radius = stack.pop()
            members.append((row, radius))
            for d_row, d_radius in itertools.product((-1, 0, 1), repeat=2):
                neighbour = (row + d_row, radius + d_radius)
                if neighbour in grid and neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        count = sum(grid[member] for member in members)
        radius_sum = sum(grid[member] * member[1] for member in members)
        components.append((count, radius_sum, start[0], start))
    return sorted(components)
