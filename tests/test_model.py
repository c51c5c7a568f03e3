"""Unit tests of the reference model in model/dtc_model.py."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dtc_model as model  # noqa: E402
import patterns  # noqa: E402
import queue_bounds  # noqa: E402
import worst_case  # noqa: E402


def config_with(**registers):
    config = model.ConfigSet()
    names = {
        "quality_min": model.QUALITY_MIN,
        "d0_cut": model.D0_CUT,
        "gain": model.RADIUS_GAIN,
        "offset": model.RADIUS_OFFSET,
        "shift": model.PHI_SHIFT,
        "threshold": model.TRACK_THRESHOLD,
        "veto": model.VETO_THRESHOLD,
    }
    for name, value in registers.items():
        address = names[name]
        config.write_packet(model.packet_word(address, value & 0xFFFF, 0))
    return config


def clusters_of(cells):
    clustering = model.Clustering(patterns.grid_from_cells(cells))
    return clustering, {label: value for label, value in clustering.clusters().items() if value[0]}


def flood_fill(cells):
    """Independent 8-connected components: sorted (count, radius sum, first row)."""
    return sorted(component[:3] for component in patterns.components(cells))


# Arithmetic

def test_d0_most_negative():
    config = config_with(gain=64, offset=1, shift=15)
    word = model.track_word(-32768, 100, -32768, 5)
    assert model.decode_track(word) == (-32768, 100, -32768, 5)
    # |d0| = 32768, radius = (32768 * 64 >> 16) - 1 = 31, phi = 100 + (2**30 >> 15)
    assert model.bin_track(word, config) == ("cell", (100 + 32768) >> 8, 31)


def test_d0_most_negative_is_displaced_at_the_widest_cut():
    config = config_with(d0_cut=32768, gain=64, offset=1)
    assert model.bin_track(model.track_word(0, 0, -32768, 5), config)[0] == "cell"
    assert model.bin_track(model.track_word(0, 0, 32767, 5), config) == ("prompt", 0)


def test_negative_gain_rounds_down():
    config = config_with(gain=-2048, offset=-40)
    # 300 * -2048 = -614400, floor(-9.375) = -10, so radius 30 (truncation would give 31)
    assert model.bin_track(model.track_word(0, 1000, 300, 5), config) == ("cell", 3, 30)
    assert model.bin_track(model.track_word(0, 1000, -300, 5), config) == ("cell", 3, 30)


def test_phi_correction_rounds_down():
    config = config_with()
    # -1 * 300 >> 12 = -1, so phi 256 lands in row 0
    assert model.bin_track(model.track_word(-1, 256, 300, 5), config) == ("cell", 0, 9)
    assert model.bin_track(model.track_word(1, 256, 300, 5), config) == ("cell", 1, 9)
    # negative d0 flips the sign of the product but not of the radius
    assert model.bin_track(model.track_word(1, 256, -300, 5), config) == ("cell", 0, 9)


def test_signed_products_at_full_range():
    config = config_with(shift=0, gain=2048)
    word = model.track_word(-32768, 65535, 400, 5)
    assert model.bin_track(word, config)[0] == "out"
    config = config_with(shift=15, gain=2048)
    word = model.track_word(-32768, 65535, 400, 5)
    # 65535 + (-13107200 >> 15) = 65535 - 400
    assert model.bin_track(word, config) == ("cell", (65535 - 400) >> 8, 12)


def test_grid_limits():
    config = config_with(offset=8)
    assert model.bin_track(model.track_word(0, 0, 256, 5), config) == ("cell", 0, 0)
    assert model.bin_track(model.track_word(0, 65535, 1279, 5), config) == ("cell", 255, 31)
    assert model.bin_track(model.track_word(0, 0, 1280, 5), config)[0] == "out"
    config = config_with(offset=9)
    assert model.bin_track(model.track_word(0, 0, 256, 5), config)[0] == "out"
    config = config_with(shift=0)
    assert model.bin_track(model.track_word(-1, 299, 300, 5), config) == ("out", 9, -1)
    assert model.bin_track(model.track_word(1, 65236, 300, 5), config) == ("out", 9, 65536)


def test_cuts_and_prompt_bins():
    config = config_with(quality_min=3, d0_cut=300)
    assert model.bin_track(model.track_word(0, 0, 500, 2), config) == ("cut",)
    assert model.bin_track(model.track_word(0, 4095, 299, 3), config) == ("prompt", 1)
    assert model.bin_track(model.track_word(0, 65535, -299, 3), config) == ("prompt", 31)
    assert model.bin_track(model.track_word(0, 0, -300, 3), config)[0] == "cell"


def test_register_widths_and_unknown_address():
    config = model.ConfigSet()
    config.write_packet(model.packet_word(model.RADIUS_OFFSET, 0xABF8, 7))
    assert config.radius_offset() == -8 and config.tag == 7
    config.write_packet(model.packet_word(model.QUALITY_MIN, 0x1F, 8))
    assert config.quality_min() == 15 and config.tag == 8
    config.write_packet(model.packet_word(7, 1, 9))
    assert config.error == 1 and config.tag == 8


def test_saturation():
    event = model.Event(config_with(offset=8))
    for _ in range(5):
        event.add_track(model.track_word(0, 10 * 256, 300, 5))
    for _ in range(20):
        event.add_track(model.track_word(0, 3 << 11, 0, 5))
    assert event.grid[10][1] == 3
    assert event.prompt[3] == 15
    assert event.tracks == 25


# Clustering rules

def test_y_counted_once():
    _, clusters = clusters_of(patterns.shape_y(10, 4))
    assert list(clusters.values()) == [(5, 20, 10)]


def test_ring_counted_once():
    cells = patterns.shape_ring(40, 10)
    clustering, clusters = clusters_of(cells)
    assert len(cells) == 10
    assert list(clusters.values()) == [(10, sum(cell[1] for cell in cells), 40)]
    assert clustering.trace.labels_issued == 1 and not any(clustering.trace.pairs)


def test_comb_counted_once():
    cells = patterns.shape_comb(80, 2, 8, 3) + patterns.shape_inverted_comb(150, 1, 9, 3)
    _, clusters = clusters_of(cells)
    assert sorted(value[0] for value in clusters.values()) == [8 * 3 + 15, 9 * 3 + 17]


# Label table against the cluster cap
# The requirements cap clusters, not labels, at the table's entry count. These
# events stay within the cap and lose clusters to merges, so the tests fail
# until the table reuses entries and retires finished clusters (a listed miss).

CAP_MISS = "the label table caps labels, not clusters"


def cap_events():
    input_a = patterns.merge_combs(11, 1) + patterns.merge_combs(31, 1) + patterns.merge_combs(51, 1)
    input_a += [(200, 10, 2), (201, 11, 2)]
    input_b = [(row, 16) for row in range(20, 61)]
    input_b += [(row, radius) for row in (22, 24, 26) for radius in range(0, 32, 2) if radius != 16]
    input_b += [(28, 0), (28, 2), (50, 10)] + [(51, radius) for radius in range(10, 16)]
    return {"a": (input_a, 48), "b": (input_b, 48),
            "combs_64": (patterns.merge_combs(200, 4, period=20) + [(10, 5), (11, 6), (12, 7)], 64)}


def test_cap_events_are_within_the_cap():
    for cells, entries in cap_events().values():
        assert len(flood_fill(cells)) <= entries
        assert sum(cell[2] if len(cell) > 2 else 1 for cell in cells) <= model.TRACK_CAP


@pytest.mark.xfail(strict=True, reason=CAP_MISS)
@pytest.mark.parametrize("name", ["a", "b", "combs_64"])
def test_events_within_the_cap_are_exact(name):
    cells, entries = cap_events()[name]
    clustering = model.Clustering(patterns.grid_from_cells(cells), label_entries=entries)
    found = sorted(value for value in clustering.clusters().values() if value[0])
    assert found == flood_fill(cells)


def test_edge_rows_not_adjacent():
    _, clusters = clusters_of([(0, 5), (255, 5), (0, 6), (255, 6)])
    assert sorted(clusters.values()) == [(2, 11, 0), (2, 11, 255)]


def test_leftmost_previous_run_gives_the_label():
    # Label 0 starts at radius 20 in row 5, label 1 at radius 2 in row 6; row 7 joins them.
    cells = [(5, 20), (6, 2), (6, 20)] + [(7, radius) for radius in range(2, 21)]
    clustering, clusters = clusters_of(cells)
    assert clustering.trace.pairs[7] == [(10, 1, 0)]
    assert clusters == {0: (22, sum(range(2, 21)) + 40 + 2, 5)}


def test_identical_pairs_of_a_row_are_pushed_once():
    cells = patterns.merge_wave(245, 255, 20)
    clustering, clusters = clusters_of(cells)
    pairs = [len(row) for row in clustering.trace.pairs]
    assert pairs[250:257] == [1, 1, 1, 1, 1, 1, 0]
    assert clustering.trace.pairs[252] == [(5, 11, 10)]
    assert len(clusters) == 2 and clusters[15] == (1, 0, 255)


def test_comb_groups_push_15_distinct_pairs():
    clustering, _ = clusters_of(patterns.merge_combs(255, 3))
    pairs = [len(row) for row in clustering.trace.pairs]
    assert pairs[249] == pairs[252] == pairs[255] == 15
    assert clustering.merges.after_flush == worst_case.WORST_MERGE_BACKLOG
    assert clustering.trace.labels_issued == model.LABEL_ENTRIES


def test_fork_and_join_deposit_once_per_blob():
    # Row 10 forks in row 11, the arms carry their own totals in row 12, row 13 joins them in
    # pairs and row 14 joins the pairs again.
    drawing = [
        "###########",
        "#.#.#.#.#.#",
        "#.#.#.#.#.#",
        ".#...#...#.",
        "###########",
    ]
    cells = patterns.cells_from_drawing(10, drawing)
    clustering, clusters = clusters_of(cells)
    deposits = clustering.trace.deposits
    assert [len(row) for row in deposits[10:17]] == [0, 0, 0, 3, 1, 1, 0]
    assert deposits[13] == [(0, 0, 1, 2), (2, 0, 1, 6), (4, 0, 1, 10)]
    assert deposits[14] == [(0, 0, 4, 26)]
    assert deposits[15] == [(0, 0, 30, 141)]
    assert not any(clustering.trace.pairs)
    assert list(clusters.values()) == [(37, 185, 10)] == flood_fill(cells)


def test_join_of_labels_deposits_to_the_blob_label():
    # Labels 0, 1 and 2 start apart and are joined by row 3; the pairs are unchanged.
    drawing = [
        "#...#...#",
        "#...#...#",
        "#########",
        ".........",
    ]
    cells = patterns.cells_from_drawing(0, drawing)
    clustering, clusters = clusters_of(cells)
    assert clustering.trace.pairs[2] == [(2, 0, 1), (4, 0, 2)]
    assert clustering.trace.deposits[2] == [(0, 0, 4, 24)]
    assert clustering.trace.deposits[3] == [(0, 0, 11, 36)]
    assert list(clusters.values()) == [(15, 60, 0)] == flood_fill(cells)


@pytest.mark.parametrize("name", ["fork join rows", "teeth joined", "fork chains", "fork tree", "ladder"])
def test_fork_and_join_patterns_match_flood_fill(name):
    cells = {
        "fork join rows": worst_case.fork_join_rows(255, 2),
        "teeth joined": patterns.fork_teeth(100, 16) + [(103, radius) for radius in range(0, 32, 2)]
        + [(104, radius) for radius in range(1, 32, 4)],
        "fork chains": worst_case.fork_chain(200, 230, 1) + worst_case.fork_chain(200, 230, 13),
        "fork tree": worst_case.fork_tree(30, 15, 4),
        "ladder": patterns.cells_from_drawing(60, ["#.#.#.#.#.#.#.#", ".#...#...#...#.", "#.#.#.#.#.#.#.#",
                                                   "#.#.#.#.#.#.#.#", "###.###.###.###", "#.#.#.#.#.#.#.#"]),
    }[name]
    clustering, clusters = clusters_of(cells)
    assert sum(len(row) for row in clustering.trace.deposits) > len(clusters)
    assert not clustering.trace.overflow and not clustering.drain_error
    assert sorted(clusters.values()) == flood_fill(cells)


@pytest.mark.parametrize("seed", range(40))
def test_clusters_match_flood_fill(seed):
    rng = random.Random(seed)
    cells = []
    for _ in range(rng.randint(1, 12)):
        row, radius = rng.randint(0, 255), rng.randint(0, 31)
        for _ in range(rng.randint(1, 25)):
            cells.append((row, radius, rng.randint(1, 3)))
            row = min(255, max(0, row + rng.choice((-1, 0, 1, 1))))
            radius = min(31, max(0, radius + rng.choice((-2, -1, 0, 1, 2))))
    clustering, clusters = clusters_of(cells)
    assert not clustering.trace.overflow and not clustering.drain_error
    assert sorted(clusters.values()) == flood_fill(cells)


def test_threshold_zero_with_empty_event():
    event = model.Event(config_with(threshold=0))
    clustering = model.Clustering(event.grid)
    assert model.resolve(event, clustering) == (0, None)
    assert model.unpack_word(model.trigger_word(event, clustering, 0))["accepted"] == 0


def test_leading_cluster_ties_and_mean_radius():
    event = model.Event(config_with(threshold=1, veto=0))
    event.grid[10][3] = 2
    event.grid[10][4] = 1
    event.grid[50][20] = 3
    clustering = model.Clustering(event.grid)
    fields = model.unpack_word(model.trigger_word(event, clustering, 5))
    assert fields["accepted"] == 2 and fields["lead_tracks"] == 3 and fields["lead_row"] == 10
    assert fields["lead_radius"] == 3 and fields["event_number"] == 5


def test_veto_uses_start_row_bin():
    event = model.Event(config_with(veto=2))
    event.prompt[5] = 2
    for row in (40, 41, 42):
        event.grid[row][7] = 1
    clustering = model.Clustering(event.grid)
    assert model.resolve(event, clustering)[0] == 0
    event.prompt[5] = 1
    assert model.resolve(event, clustering)[0] == 1


# Label overflow

def test_r6_pattern_needs_65_labels_for_5_clusters():
    cells = patterns.overflow_groups(20)
    clustering, clusters = clusters_of(cells)
    assert patterns.track_total(cells) == 125
    assert clustering.trace.overflow and clustering.trace.labels_issued == 48
    assert len(clusters) == 4
    assert sum(value[0] for value in clusters.values()) == 93
    clustering = model.Clustering(patterns.grid_from_cells(cells), label_entries=64)
    assert clustering.trace.overflow and clustering.trace.labels_issued == 64
    clustering = model.Clustering(patterns.grid_from_cells(cells), label_entries=96)
    assert not clustering.trace.overflow and clustering.trace.labels_issued == 65


def test_null_leftmost_run_drops_the_blob_and_keeps_the_arm():
    cells = [(row, radius) for row in (10, 12) for radius in range(0, 32, 2)]
    cells += [(14, radius) for radius in range(0, 30, 2)]
    cells += [(row, 20) for row in range(27, 35)]
    cells += [(31, 17), (32, 17), (32, 18), (32, 19)]
    clustering, clusters = clusters_of(cells)
    assert clustering.trace.null_leftmost_blobs == 3
    assert clustering.trace.deposits[32] == [(10, 47, 5, 100)]
    assert not any(clustering.trace.pairs)
    assert clusters[47] == (5, 100, 27)


def test_no_merge_with_null():
    cells = [(row, radius) for row in (10, 12, 14, 16) for radius in range(0, 32, 2)]
    cells += [(30, 4), (30, 8), (31, 4), (31, 5), (31, 6), (31, 7), (31, 8)]
    clustering, _ = clusters_of(cells)
    assert clustering.trace.overflow
    assert not any(clustering.trace.pairs[30:33])


# Queues and merge order

def test_queue_timing_and_drop_order():
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[0] = list(range(140))
    result = model.simulate_queue(pushes, 1)
    assert model.QUEUE_DEPTH == 128
    assert result.dropped == list(range(128, 140))
    assert result.popped[0] == (1, 0)
    assert result.peak == 128


def test_drain_check_counts_64_cycles():
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[model.FLUSH_ROW] = list(range(64))
    result = model.simulate_queue(pushes, 1)
    assert result.left_at_check == 0 and result.drain_cycles == 64
    pushes[model.FLUSH_ROW - 1] = [98, 99]
    result = model.simulate_queue(pushes, 1)
    assert result.after_flush == 65 and result.left_at_check == 1 and not result.dropped
    assert model.DRAIN_CHECK == 338


def test_drain_window_shrinks_with_the_lag():
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[model.FLUSH_ROW] = list(range(62))
    assert [model.simulate_queue(pushes, 1, lag=lag).left_at_check for lag in (0, 1, 2)] == [0, 0, 0]

    # The merge popped in the last cycle before the check at lag 1 is late at lag 2.
    pushes[model.FLUSH_ROW] = list(range(63))
    assert [model.simulate_queue(pushes, 1, lag=lag).left_at_check for lag in (0, 1, 2)] == [0, 0, 1]
    result = model.simulate_queue(pushes, 1, lag=1)
    assert result.popped[-1] == (model.FLUSH_ROW + model.DRAIN_CYCLES - 1, 62)

    # the worst merge backlog at every lag
    cells = patterns.merge_combs(255, 3)
    for lag in (0, 1, 2):
        clustering = model.Clustering(patterns.grid_from_cells(cells), lag=lag)
        assert clustering.last_cycle == model.FLUSH_ROW + model.DRAIN_CYCLES - lag
        assert not clustering.drain_error


def test_held_entries_wait_for_the_handover():
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[0] = ["a", "b"]
    pushes[5] = ["c"]
    result = model.simulate_queue(pushes, 1, handover=5, ahead=3)
    # The last event's three entries pop in cycles 0 to 2; ours wait, none pops at the
    # handover, and the first pops one cycle after it.
    assert result.ahead_popped == 3 and result.ahead_discarded == 0
    assert result.popped == [(6, "a"), (7, "b"), (8, "c")]
    assert result.held_pushes == 2

    # entries of the last event left at the handover are discarded
    result = model.simulate_queue(pushes, 2, handover=5, ahead=20)
    assert result.ahead_popped == 10 and result.ahead_discarded == 10
    assert result.popped[0] == (6, "a") and result.shared_peak == 20

    # without a handover after cycle 0 the last event's entries are gone
    result = model.simulate_queue(pushes, 1, handover=-6, ahead=20)
    assert result.ahead_popped == 0 and result.popped[0] == (1, "a")


def test_held_entries_share_the_depth():
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[0] = list(range(16))
    pushes[1] = list(range(16, 32))
    # 120 of the last event's entries, one pops a cycle, so cycle 0 has room for 9
    result = model.simulate_queue(pushes, 1, handover=40, ahead=120)
    assert result.dropped == list(range(9, 16)) + list(range(17, 32))
    assert result.held_pushes == 10 and result.shared_peak == model.QUEUE_DEPTH

    # The last event's entries left at the handover still fill their places in that cycle.
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[3] = list(range(16))
    result = model.simulate_queue(pushes, 1, depth=20, handover=3, ahead=10)
    assert result.ahead_popped == 3 and result.ahead_discarded == 7
    assert result.dropped == list(range(13, 16))


@pytest.mark.parametrize("entries", [48, 64, 96])
def test_worst_patterns_drain_in_time(entries):
    clustering = model.Clustering(patterns.grid_from_cells(worst_case.WORST_MERGE), label_entries=entries)
    assert clustering.merges.after_flush == worst_case.WORST_MERGE_BACKLOG and not clustering.drain_error
    clustering = model.Clustering(patterns.grid_from_cells(worst_case.WORST_DEPOSIT), label_entries=entries)
    assert clustering.deposits.after_flush >= worst_case.WORST_DEPOSIT_BACKLOG and not clustering.drain_error


def test_drain_error_when_the_merge_queue_overflows():
    pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
    pushes[model.FLUSH_ROW] = list(range(129))
    result = model.simulate_queue(pushes, 1)
    assert result.dropped == [128] and result.left_at_check == 64


def window_full(counts, pops, depth):
    """A window of rows first..last that pushes at least depth + 1 + pops * (last - first)."""
    pushed = 0
    best_start = 0
    for last, count in enumerate(counts):
        best_start = max(best_start, pops * last - pushed)
        pushed += count
        if pushed - pops * last + best_start >= depth + 1:
            return True
    return False


@pytest.mark.parametrize("depth", [64, model.QUEUE_DEPTH])
def test_queue_drops_exactly_when_a_window_is_full(depth):
    rng = random.Random(9)
    outcomes = set()
    for _ in range(1000):
        pushes = [[] for _ in range(model.FLUSH_ROW + 1)]
        for row in rng.sample(range(model.FLUSH_ROW + 1), rng.randint(1, 40)):
            pushes[row] = list(range(rng.randint(1, 16)))
        first = rng.randint(0, model.FLUSH_ROW)
        for row in range(first, min(model.FLUSH_ROW + 1, first + rng.randint(0, 16))):
            pushes[row] = list(range(rng.randint(8, 16)))
        for pops in (model.MERGE_POPS, model.DEPOSIT_POPS):
            full = window_full([len(row) for row in pushes], pops, depth)
            result = model.simulate_queue(pushes, pops, depth)
            assert bool(result.dropped) == full
            assert result.left_at_check == max(0, result.after_flush - pops * model.DRAIN_CYCLES)
            outcomes.add((pops, full))
    assert len(outcomes) == 4


def test_queue_bound_rules_hold_on_random_grids():
    rng = random.Random(5)
    for index in range(1000):
        cells = queue_bounds.random_cells(rng)
        entries = model.LABEL_ENTRIES if index % 2 else rng.choice((1, 2, 4, 8))
        grid = patterns.grid_from_cells(cells)
        trace = model.label_grid(grid, entries)
        pairs = sum(len(row) for row in trace.pairs)
        deposits = sum(len(row) for row in trace.deposits)
        assert 2 * pairs <= len(cells) and 2 * deposits <= len(cells) + trace.labels_issued, cells
        assert queue_bounds.check_grid(grid, entries) == [], cells
        if entries == model.LABEL_ENTRIES:
            assert not model.Clustering(grid).drain_error, cells


def test_queue_bounds_are_reached():
    comb = patterns.merge_combs(255, 4)
    trace = model.label_grid(patterns.grid_from_cells(comb), 96)
    assert len(comb) == 124 and [len(trace.pairs[row]) for row in (246, 249, 252, 255)] == [15] * 4

    # Six rows of isolated cells put 96 deposits into 11 rows, where 85 already overflow a queue
    # of 64. The queue of 128 takes them all.
    isolated = patterns.isolated_rows(range(200, 212, 2))
    clustering = model.Clustering(patterns.grid_from_cells(isolated), label_entries=96, queue_depth=64)
    assert [len(clustering.trace.deposits[row]) for row in range(201, 212, 2)] == [16] * 6
    assert sum(len(row) for row in clustering.trace.deposits) == (len(isolated) + clustering.trace.labels_issued) // 2
    assert len(clustering.deposits.dropped) == 12 and clustering.drain_error
    assert not model.Clustering(patterns.grid_from_cells(isolated), label_entries=96).drain_error
    assert not model.Clustering(patterns.grid_from_cells(isolated)).drain_error


def applied_entries(clustering):
    last = clustering.last_cycle
    merges = [("merge", entry) for cycle, entry in clustering.merges.popped if cycle <= last]
    deposits = [("deposit", entry) for cycle, entry in clustering.deposits.popped if cycle <= last]
    return merges + deposits


def totals_in_order(clustering, operations):
    table = model.LabelTable()
    for kind, entry in operations:
        if kind == "merge":
            table.merge(*entry)
        else:
            table.deposit(*entry)
    return {label: (table.count[label], table.radius_sum[label])
            for label in range(clustering.trace.labels_issued) if table.find(label) == label}


@pytest.mark.parametrize("name", ["wave", "full", "staircase", "shapes", "random"])
def test_merge_order_does_not_change_totals(name):
    rng = random.Random(7)
    cells = {
        "wave": worst_case.WORST_MERGE,
        "full": patterns.merge_combs(255, 4),
        "staircase": patterns.merge_staircase(100, 10),
        "shapes": patterns.shape_ring(10, 3) + patterns.shape_comb(50, 0, 10, 3)
        + patterns.shape_inverted_comb(100, 2, 8, 4),
        "random": [(rng.randint(100, 110), rng.randint(0, 31)) for _ in range(120)],
    }[name]
    clustering = model.Clustering(patterns.grid_from_cells(cells))
    operations = applied_entries(clustering)
    assert any(kind == "merge" for kind, _ in operations)
    reference = totals_in_order(clustering, operations)
    assert reference == {label: value[:2] for label, value in clustering.clusters().items()}
    for _ in range(20):
        rng.shuffle(operations)
        assert totals_in_order(clustering, operations) == reference
    assert totals_in_order(clustering, list(reversed(operations))) == reference


# Port behaviour

def stimulus_with(words, length):
    """words: {cycle: (valid, eoe, data)}; rst_n is low for cycles 0..3."""
    stimulus = []
    for cycle in range(length):
        if cycle < 4:
            stimulus.append((0, 0, 0, 0))
        else:
            valid, eoe, data = words.get(cycle, (0, 0, 0))
            stimulus.append((1, valid, eoe, data))
    return stimulus


FIRST_TAKE = 4 + model.CLEAR_CYCLES


def cell_track(row, radius):
    return model.track_word(0, row * 256 + 10, (radius + 8) * 32, 5)


def test_clear_window():
    words = {FIRST_TAKE - 1: (1, 1, cell_track(5, 5)), FIRST_TAKE: (1, 0, cell_track(5, 6)),
             FIRST_TAKE + 1: (0, 1, 0)}
    engine = model.run(stimulus_with(words, FIRST_TAKE + 400))
    assert engine.words() == [(FIRST_TAKE + 1 + model.LATENCY,
                               engine.records[0].word)]
    assert model.unpack_word(engine.records[0].word)["tracks"] == 1


def test_early_end_of_event():
    first = FIRST_TAKE + 5
    words = {first: (0, 1, 0), first + 254: (1, 1, cell_track(5, 5)), first + 382: (0, 1, 0),
             first + 383: (0, 1, 0), first + 764: (0, 1, 0)}
    engine = model.run(stimulus_with(words, first + 1200))
    cycles = [cycle for cycle, _ in engine.words()]
    assert cycles == [first + 350, first + 382 + 350, first + 764 + 350]
    fields = [model.unpack_word(word) for _, word in engine.words()]
    assert [field["early_eoe"] for field in fields] == [0, 1, 1]
    assert [field["tracks"] for field in fields] == [0, 1, 0]
    assert [field["event_number"] for field in fields] == [0, 1, 2]


def test_packet_in_end_of_event_word():
    first = FIRST_TAKE
    words = {
        first: (1, 1, model.packet_word(model.TRACK_THRESHOLD, 1, 0x21)),
        first + 1: (1, 0, model.packet_word(model.TRACK_THRESHOLD, 2, 0x22)),
        first + 382: (0, 1, 0),
        first + 764: (0, 1, 0),
    }
    engine = model.run(stimulus_with(words, first + 1200))
    tags = [model.unpack_word(word)["tag"] for _, word in engine.words()]
    assert tags == [0, 0x21, 0x22]


def test_config_error_follows_its_set():
    first = FIRST_TAKE
    words = {
        first: (1, 0, model.packet_word(0x30, 1, 0x21)),
        first + 1: (0, 1, 0),
        first + 383: (0, 1, 0),
        first + 765: (0, 1, 0),
    }
    engine = model.run(stimulus_with(words, first + 1200))
    errors = [model.unpack_word(word)["config_error"] for _, word in engine.words()]
    assert errors == [0, 1, 0]


def test_config_error_accepts_no_cluster():
    # Event 0 loads a set with a packet to an unknown address and a threshold of 2; event 1
    # uses it. Event 2 has the same tracks and the same set, without the error bit.
    first = FIRST_TAKE
    cluster = [cell_track(40, 6), cell_track(40, 7), cell_track(41, 7)]
    second = first + 2 + model.EVENT_PERIOD
    words = {
        first: (1, 0, model.packet_word(model.TRACK_THRESHOLD, 2, 0x22)),
        first + 1: (1, 0, model.packet_word(0x80, 1, 0x23)),
        first + 2: (0, 1, 0),
        second: (0, 1, 0),
        second + model.EVENT_PERIOD: (0, 1, 0),
    }
    for index, data in enumerate(cluster):
        words[first + 3 + index] = (1, 0, data)
        words[second + 1 + index] = (1, 0, data)
    engine = model.run(stimulus_with(words, second + model.EVENT_PERIOD + 400))
    sent = [word for _, word in engine.words()]
    assert len(sent) == 3
    errored, clean = model.unpack_word(sent[1]), model.unpack_word(sent[2])
    assert errored["config_error"] == 1 and clean["config_error"] == 0
    assert clean["accepted"] == 1 and clean["lead_tracks"] == 3 and clean["lead_row"] == 40
    assert clean["lead_radius"] == 14
    assert errored["accepted"] == 0 and errored["lead_tracks"] == 0
    assert errored["lead_radius"] == 0 and errored["lead_row"] == 0
    # Every other field is kept: tag, tracks, labels and the flags, bit for bit.
    assert errored["tag"] == clean["tag"] == 0x22 and errored["tracks"] == 3 and errored["labels"] == 1
    kept = ~((1 << 28) - 1 | 1 << 55 | 0xFF << 56)
    assert sent[1] & kept == sent[2] & kept
    assert sent[1] & ((1 << 28) - 1) == 0


# Close ends

def column_track(row, radius):
    return model.track_word(0, 256 * row, 32 * radius, 15)


def column_tracks(first_row, count):
    return [column_track(first_row + index // 8, 4 * (index % 8)) for index in range(count)]


STREAM_START = FIRST_TAKE + 1 + model.END_SPACING


def close_stream(events, length=1600, **options):
    """events: (edge, words) with the end on the last word, edges from STREAM_START, under
    the default set with D0_CUT = 0. Returns the engine and the sent words without the
    word of the set-up event."""
    setup = STREAM_START - model.END_SPACING
    words = {setup - 1: (1, 0, model.packet_word(model.D0_CUT, 0, 0x11)), setup: (0, 1, 0)}
    for edge, tracks in events:
        for index, data in enumerate(tracks):
            words[STREAM_START + edge + index] = (1, int(index == len(tracks) - 1), data)
    engine = model.run(stimulus_with(words, STREAM_START + length), **options)
    sent = [(cycle - STREAM_START, model.unpack_word(word)) for cycle, word in engine.words()]
    assert sent[0][0] == setup + model.LATENCY - STREAM_START
    return engine, sent[1:]


def column_fields(first_row, count, threshold=3):
    """accepted, lead_tracks and lead_row of count tracks laid by column_tracks."""
    columns = [count // 8 + (radius < count % 8) for radius in range(8)]
    accepted = sum(1 for tracks in columns if tracks >= threshold)
    lead = max(columns) if accepted else 0
    return {"accepted": accepted, "lead_tracks": lead, "lead_row": first_row if accepted else 0,
            "labels": sum(1 for tracks in columns if tracks)}


def test_three_events_of_the_fault_report():
    events = [(0, column_tracks(10, 128)), (382, [column_track(50, 0)]), (764, column_tracks(90, 64))]
    engine, sent = close_stream(events)
    assert [edge for edge, _ in sent] == [477, 732, 1177]
    assert [fields["tracks"] for _, fields in sent] == [128, 1, 64]
    assert not any(fields["early_eoe"] or fields["drain_error"] for _, fields in sent)
    for (_, fields), row, count in zip(sent, (10, 50, 90), (128, 1, 64)):
        assert {name: fields[name] for name in ("accepted", "lead_tracks", "lead_row", "labels")} \
            == column_fields(row, count)
    assert [record.lag for record in engine.records] == [0, 0, 2, 0]

    # the old rule's outcome: no word at 732, and 65 tracks and 9 labels at 1177
    assert not any(fields["tracks"] == 65 or fields["labels"] == 9 for _, fields in sent)


def test_ten_events_382_cycles_apart():
    counts = (100, 20, 128, 1, 64, 64, 10, 120, 5, 90)
    events = [(index * model.EVENT_PERIOD, column_tracks(24 * index, count)) for index, count in enumerate(counts)]
    engine, sent = close_stream(events, length=4200)
    ends = [edge + count - 1 for (edge, _), count in zip(events, counts)]
    assert len(sent) == 10
    assert [edge for edge, _ in sent] == [end + model.LATENCY for end in ends]
    assert [fields["tracks"] for _, fields in sent] == list(counts)
    assert not any(fields["early_eoe"] for _, fields in sent)
    for (_, fields), index, count in zip(sent, range(10), counts):
        assert {name: fields[name] for name in ("accepted", "lead_tracks", "lead_row", "labels")} \
            == column_fields(24 * index, count)
    assert [fields["event_number"] for _, fields in sent] == list(range(1, 11))
    assert [record.lag for record in engine.records[1:]] == [0, 0, 0, 2, 0, 0, 0, 0, 0, 0]


@pytest.mark.parametrize("lag", [1, 2])
def test_end_spacing_limit(lag):
    # Ends 256 apart from a lag 0 end give lag 1, then lag 2.
    first = FIRST_TAKE + 3
    ends = [first, first + 256] + ([first + 512] if lag == 2 else [])
    words = {end: (0, 1, 0) for end in ends}
    last = ends[-1]
    words[last + 254 + lag] = (0, 1, 0)
    words[last + 255 + lag] = (0, 1, 0)
    engine = model.run(stimulus_with(words, last + 700))
    assert [record.lag for record in engine.records] == list(range(lag + 1)) + [min(2, lag + 1)]
    assert [record.eoe_cycle for record in engine.records] == ends + [last + 255 + lag]
    assert model.unpack_word(engine.records[-1].word)["early_eoe"] == 1
    assert [cycle for cycle, _ in engine.words()][-1] == last + 255 + lag + model.LATENCY


@pytest.mark.parametrize("kind", ["track", "eoe", "packet"])
@pytest.mark.parametrize("lag", [0, 1, 2])
def test_window_limit(kind, lag):
    first = FIRST_TAKE + 3
    second = first + 257 - lag
    third = second + 382
    words = {first: (0, 1, 0), second: (0, 1, 0), third: (0, 1, 0), third + 382: (0, 1, 0)}
    limit = first + model.EVENT_PERIOD
    if kind == "track":
        words[limit - 1] = (1, 0, cell_track(60, 4))
        words[limit] = (1, 0, cell_track(62, 8))
    elif kind == "eoe":
        words[limit - 1] = (1, 1, cell_track(60, 4))
    else:
        words[limit - 1] = (1, 0, model.packet_word(0x80, 1, 0x31))
        words[limit] = (1, 0, model.packet_word(model.TRACK_THRESHOLD, 3, 0x32))
    engine = model.run(stimulus_with(words, third + 382 + 400))
    assert [record.lag for record in engine.records] == [0, lag, 0, 0]
    assert limit - 1 not in engine.taken and limit in engine.taken
    fields = [model.unpack_word(word) for _, word in engine.words()]
    if kind == "track":
        assert fields[2]["tracks"] == 1 and engine.records[2].event.track_words == [cell_track(62, 8)]
    elif kind == "eoe":
        assert fields[2]["tracks"] == 0 and fields[2]["early_eoe"] == 0

        # the same word one cycle later is taken, and early
        del words[limit - 1]
        words[limit] = (1, 1, cell_track(60, 4))
        fields = [model.unpack_word(word) for _, word in model.run(stimulus_with(words, third + 800)).words()]
        assert fields[2]["tracks"] == 1 and fields[2]["early_eoe"] == 1
    else:
        assert fields[3]["tag"] == 0x32 and fields[3]["config_error"] == 0


SHARED_LATER = patterns.merge_combs(7, 2)


def shared_queues(**options):
    """The worst merge backlog, then an event 255 cycles on whose first rows push merges."""
    worst = [column_track(row, radius) for row, radius in worst_case.WORST_MERGE]
    later = [column_track(row, radius) for row, radius in SHARED_LATER]
    backlog_end = len(worst) - 1
    return close_stream([(0, worst), (backlog_end + model.END_SPACING - len(later) + 1, later)], 900, **options)


def test_shared_queues_keep_each_event_apart():
    engine, sent = shared_queues()
    backlog, shared = engine.records[1], engine.records[2]
    assert shared.lag == 2
    assert shared.clustering.schedule["handover"] == model.RELEASE - model.END_SPACING - model.ROW_PUSH - 2
    assert shared.clustering.schedule["ahead"] == (worst_case.WORST_MERGE_BACKLOG, 1)
    assert shared.clustering.merges.held_pushes == 30 and shared.clustering.merges.ahead_discarded == 0
    assert backlog.clustering.merges.after_flush == worst_case.WORST_MERGE_BACKLOG
    assert all(cycle > shared.clustering.schedule["handover"] for cycle, _ in shared.clustering.merges.popped)
    assert not backlog.clustering.drain_error and not shared.clustering.drain_error

    # Each word has the clusters of its own event alone.
    for record, cells in ((backlog, worst_case.WORST_MERGE), (shared, SHARED_LATER)):
        assert record.clustering.clusters() == model.Clustering(patterns.grid_from_cells(cells)).clusters()
    assert [(fields["accepted"], fields["lead_tracks"], fields["lead_row"]) for _, fields in sent] \
        == [(3, 31, 248), (2, 31, 3)]


def test_shared_queues_drop_the_next_event_at_a_smaller_depth():
    # At a depth of 48 the 15 merges held in cycle 4 fit beside 33 of the last event's. In
    # cycle 7 it still has 31, one pops, so 3 of the next 15 fit.
    engine, sent = shared_queues(queue_depth=48)
    backlog, shared = engine.records[1], engine.records[2]
    assert not backlog.clustering.drain_error
    assert len(shared.clustering.merges.dropped) == 12 and shared.clustering.drain_error
    assert shared.clustering.merges.held_pushes == 18 and shared.clustering.merges.shared_peak == 48
    assert [fields["drain_error"] for _, fields in sent] == [0, 1]


def test_queue_places_run_on_across_events():
    engine, _ = shared_queues()
    places = [record.clustering.schedule["places"] for record in engine.records]
    merges = [len(record.clustering.merges.popped) for record in engine.records]
    deposits = [len(record.clustering.deposits.popped) for record in engine.records]
    assert places[0] == (0, 0)
    for index in (1, 2):
        assert places[index] == (sum(merges[:index]) % model.QUEUE_DEPTH, sum(deposits[:index]) % model.QUEUE_DEPTH)
    assert places[2][0] > 0


def test_track_cap():
    words = {FIRST_TAKE + index: (1, 0, cell_track(index, 3)) for index in range(128)}
    words[FIRST_TAKE + 128] = (1, 0, model.packet_word(model.TRACK_THRESHOLD, 1, 1))
    words[FIRST_TAKE + 129] = (1, 1, cell_track(200, 20))
    engine = model.run(stimulus_with(words, FIRST_TAKE + 500))
    fields = model.unpack_word(engine.words()[0][1])
    assert fields["tracks"] == 128 and fields["track_cap"] == 1 and fields["lead_tracks"] == 128


def test_reset_starts_the_spacing_again():
    first = FIRST_TAKE
    words = {first: (0, 1, 0), first + 256: (0, 1, 0)}
    stimulus = stimulus_with(words, first + 2000)
    reset = first + 300
    stimulus[reset] = (0, 0, 0, 0)
    take = reset + 1 + model.CLEAR_CYCLES
    stimulus[take] = (1, 0, 1, 0)
    stimulus[take + 1] = (1, 1, 0, cell_track(5, 5))
    stimulus[take + 255] = (1, 0, 1, 0)
    engine = model.run(stimulus)
    assert [(record.eoe_cycle, record.lag) for record in engine.records] == [(first, 0), (first + 256, 1),
                                                                            (take, 0), (take + 255, 2)]
    assert model.unpack_word(engine.records[-1].word)["tracks"] == 1
    assert engine.records[2].clustering.schedule["places"] == (0, 0)


def test_reset_discards_pending_word():
    eoe = FIRST_TAKE
    words = {eoe: (0, 1, 0)}
    stimulus = stimulus_with(words, eoe + 400)
    stimulus[eoe + 348] = (0, 0, 0, 0)
    assert model.run(stimulus).words() == []
    stimulus = stimulus_with(words, eoe + 400)
    stimulus[eoe + 349] = (0, 0, 0, 0)
    assert [cycle for cycle, _ in model.run(stimulus).words()] == [eoe + model.LATENCY]
    stimulus = stimulus_with(words, eoe + 400)
    stimulus[eoe + 1] = (0, 0, 0, 0)
    assert model.run(stimulus).words() == []


def test_reset_acts_one_cycle_after_it_is_sampled():
    first = FIRST_TAKE
    second = first + model.EVENT_PERIOD
    words = {first: (1, 1, cell_track(5, 5)), second: (0, 1, 0)}
    length = second + 600
    stimulus = stimulus_with(words, length)
    reset = second + 349
    stimulus[reset] = (0, 1, 1, cell_track(6, 6))
    engine = model.run(stimulus)
    outputs = engine.outputs(length)
    sent = engine.words()
    assert [cycle for cycle, _ in sent] == [first + model.LATENCY, second + model.LATENCY]
    assert outputs[first + model.LATENCY] == (1, sent[0][1])
    assert outputs[reset] == (0, sent[0][1])
    assert outputs[reset + 1] == (1, sent[1][1])
    assert outputs[reset + 2] == (0, 0)
    assert all(value == (0, 0) for value in outputs[reset + 2:])
    assert not any(reset <= cycle <= reset + model.CLEAR_CYCLES for cycle in engine.taken)
    assert len(engine.records) == 2

    # one low edge, then the clear counts from the next edge
    stimulus = stimulus_with(words, length)
    reset = first + 100
    stimulus[reset] = (0, 0, 0, 0)
    stimulus[reset + 1 + model.CLEAR_CYCLES - 1] = (1, 1, 1, cell_track(7, 7))
    stimulus[reset + 1 + model.CLEAR_CYCLES] = (1, 1, 1, cell_track(8, 8))
    engine = model.run(stimulus)
    outputs = engine.outputs(length)
    assert outputs[reset + 1] == (0, 0) and outputs[reset + 2] == (0, 0)
    assert min(cycle for cycle in engine.taken if cycle > reset) == reset + 1 + model.CLEAR_CYCLES
    assert [record.eoe_cycle for record in engine.records if record.sent] == [reset + 1 + model.CLEAR_CYCLES]
    assert model.unpack_word(engine.words()[0][1])["event_number"] == 0


def test_case_files_match_the_model():
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    names = sorted(name[:-len(".stim.hex")] for name in os.listdir(directory) if name.endswith(".stim.hex"))
    assert len(names) == 12
    for name in names:
        stimulus = model.read_stimulus(os.path.join(directory, name + ".stim.hex"))
        expected = model.read_expect(os.path.join(directory, name + ".expect.hex"))
        assert [word for word in model.run(stimulus).words() if word[0] < len(stimulus)] == expected, name


# Listed misses of the bench

MISS_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "misses")
MISS_FIELDS = {"accepted": 0x7F, "lead_tracks": 0xFF << 7, "lead_radius": 0x1F << 15}


def listed_misses():
    with open(os.path.join(MISS_DIRECTORY, "misses.txt")) as handle:
        lines = [line.split("//")[0].split() for line in handle]
    return {line[0]: line[1:] for line in lines if line}


def miss_words(name):
    path = os.path.join(MISS_DIRECTORY, name)
    stimulus = model.read_stimulus(path + ".stim.hex")
    expected = model.read_expect(path + ".expect.hex")
    masks = model.read_hex(path + ".mask.hex")
    assert masks[0] == len(expected) == len(masks) - 1
    words = [word for word in model.run(stimulus).words() if word[0] < len(stimulus)]
    return expected, words, masks[1:]


def test_bench_misses_differ_only_in_their_listed_fields():
    misses = listed_misses()
    assert sorted(misses) == ["label_cap_combs", "label_cap_line"]
    for name, fields in misses.items():
        expected, words, masks = miss_words(name)
        listed = sum(MISS_FIELDS[field] for field in fields)
        assert [cycle for cycle, _ in words] == [cycle for cycle, _ in expected], name
        assert [word & mask & ~listed for (_, word), mask in zip(words, masks)] \
            == [word & mask & ~listed for (_, word), mask in zip(expected, masks)], name


@pytest.mark.xfail(strict=True, reason=CAP_MISS)
@pytest.mark.parametrize("name", ["label_cap_combs", "label_cap_line"])
def test_bench_misses_match_the_model(name):
    expected, words, masks = miss_words(name)
    assert [(cycle, word & mask) for (cycle, word), mask in zip(words, masks)] \
        == [(cycle, word & mask) for (cycle, word), mask in zip(expected, masks)]
