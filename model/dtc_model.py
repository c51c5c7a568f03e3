"""Bit-exact, cycle-level reference model of dtc_engine as seen at its ports."""

import sys

LATENCY = 350
EVENT_PERIOD = 382
END_SPACING = 255
CLEAR_CYCLES = 130
RESET_DELAY = 1
TRACK_CAP = 128
LABEL_ENTRIES = 48
QUEUE_DEPTH = 128
DRAIN_CYCLES = 64
MERGE_POPS = 1
DEPOSIT_POPS = 2
ROWS = 256
RADIUS_BINS = 32
FLUSH_ROW = ROWS
SCAN_CYCLES = ROWS + 1
CELL_MAX = 3
PROMPT_MAX = 15

# cycles after an accepted end; the scan start and the pushes move on by the lag
SCAN_START = 11
ROW_PUSH = 17
DRAIN_CHECK = ROW_PUSH + FLUSH_ROW + DRAIN_CYCLES + 1
RELEASE = 348

QUALITY_MIN = 0x00
D0_CUT = 0x01
RADIUS_GAIN = 0x02
RADIUS_OFFSET = 0x03
PHI_SHIFT = 0x04
TRACK_THRESHOLD = 0x05
VETO_THRESHOLD = 0x06

REGISTER_WIDTHS = {
    QUALITY_MIN: 4,
    D0_CUT: 16,
    RADIUS_GAIN: 16,
    RADIUS_OFFSET: 8,
    PHI_SHIFT: 4,
    TRACK_THRESHOLD: 8,
    VETO_THRESHOLD: 4,
}

REGISTER_DEFAULTS = {
    QUALITY_MIN: 1,
    D0_CUT: 256,
    RADIUS_GAIN: 2048,
    RADIUS_OFFSET: 0,
    PHI_SHIFT: 12,
    TRACK_THRESHOLD: 3,
    VETO_THRESHOLD: 4,
}

TYPE_TRACK = 0
TYPE_PACKET = 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Configuration sets

class ConfigSet:
    def __init__(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.tag = 0
        self.error = 0

    def copy(self):
        other = ConfigSet()
        other.registers = dict(self.registers)
        other.tag = self.tag
        other.error = self.error
        return other

    def write_packet(self, data):
        value = data & 0xFFFF
        address = (data >> 16) & 0xFF
        tag = (data >> 24) & 0xFF
        if address in REGISTER_WIDTHS:
            self.registers[address] = value & ((1 << REGISTER_WIDTHS[address]) - 1)
            self.tag = tag
        else:
            self.error = 1

    def quality_min(self):
        return self.registers[QUALITY_MIN]

    def d0_cut(self):
        return self.registers[D0_CUT]

    def radius_gain(self):
        return to_signed(self.registers[RADIUS_GAIN], 16)

    def radius_offset(self):
        return to_signed(self.registers[RADIUS_OFFSET], 8)

    def phi_shift(self):
        return self.registers[PHI_SHIFT]

    def track_threshold(self):
        return self.registers[TRACK_THRESHOLD]

    def veto_threshold(self):
        return self.registers[VETO_THRESHOLD]


# Word fields

def track_word(curv, phi, d0, quality):
    return ((curv & 0xFFFF)
            | ((phi & 0xFFFF) << 16)
            | ((d0 & 0xFFFF) << 32)
            | ((quality & 0xF) << 48))


def packet_word(address, value, tag):
    return ((value & 0xFFFF)
            | ((address & 0xFF) << 16)
            | ((tag & 0xFF) << 24)
            | (TYPE_PACKET << 94))


def word_type(data):
    return (data >> 94) & 0x3


def decode_track(data):
    curv = to_signed(data & 0xFFFF, 16)
    phi = (data >> 16) & 0xFFFF
    d0 = to_signed((data >> 32) & 0xFFFF, 16)
    quality = (data >> 48) & 0xF
    return curv, phi, d0, quality


# Track processing

def bin_track(data, config):
    """Return ('cut',), ('prompt', bin), ('out', radius, phi_estimate) or ('cell', row, radius)."""
    curv, phi, d0, quality = decode_track(data)
    if quality < config.quality_min():
        return ("cut",)

    abs_d0 = -d0 if d0 < 0 else d0
    if abs_d0 < config.d0_cut():
        return ("prompt", phi >> 11)

    radius = ((abs_d0 * config.radius_gain()) >> 16) - config.radius_offset()
    phi_estimate = phi + ((curv * d0) >> config.phi_shift())
    if radius < 0 or radius >= RADIUS_BINS or phi_estimate < 0 or phi_estimate > 0xFFFF:
        return ("out", radius, phi_estimate)
    return ("cell", phi_estimate >> 8, radius)


class Event:
    def __init__(self, config):
        self.config = config
        self.grid = [[0] * RADIUS_BINS for _ in range(ROWS)]
        self.prompt = [0] * 32
        self.tracks = 0
        self.track_cap = False
        self.early_eoe = False
        self.track_words = []

    def add_track(self, data):
        if self.tracks >= TRACK_CAP:
            self.track_cap = True
            return
        self.tracks += 1
        self.track_words.append(data)
        result = bin_track(data, self.config)
        if result[0] == "prompt":
            self.prompt[result[1]] = min(PROMPT_MAX, self.prompt[result[1]] + 1)
        elif result[0] == "cell":
            row, radius = result[1], result[2]
            self.grid[row][radius] = min(CELL_MAX, self.grid[row][radius] + 1)


# Row labeler

class Run:
    def __init__(self, start, end, label, count, radius_sum):
        self.start = start
        self.end = end
        self.label = label
        self.count = count
        self.radius_sum = radius_sum


def find_runs(occupied):
    runs = []
    start = None
    for radius in range(RADIUS_BINS + 1):
        filled = radius < RADIUS_BINS and occupied[radius]
        if filled and start is None:
            start = radius
        if not filled and start is not None:
            runs.append((start, radius - 1))
            start = None
    return runs


class LabelTrace:
    def __init__(self):
        self.pairs = [[] for _ in range(ROWS + 1)]
        self.deposits = [[] for _ in range(ROWS + 1)]
        self.labels_issued = 0
        self.overflow = False
        self.start_rows = {}
        self.null_leftmost_blobs = 0


def label_grid(grid, label_entries=LABEL_ENTRIES):
    """Scan rows 0..255 and the flush row; return the pushes of every row.

    A pair is (slot, blob label, other label) and a deposit (slot, label, count, radius sum),
    each list in slot order. The null label is None.
    """
    trace = LabelTrace()
    previous = []
    empty = [0] * RADIUS_BINS

    for row in range(ROWS + 1):
        cells = grid[row] if row < ROWS and grid[row] is not None else empty
        if not previous and not any(cells):
            continue

        previous_occupied = [False] * RADIUS_BINS
        for run in previous:
            for radius in range(run.start, run.end + 1):
                previous_occupied[radius] = True
        current_occupied = [count > 0 for count in cells]
        union = [a or b for a, b in zip(previous_occupied, current_occupied)]
        current_runs = find_runs(current_occupied)

        next_previous = []
        row_pairs = set()
        for blob_start, blob_end in find_runs(union):
            blob_previous = [run for run in previous if blob_start <= run.start <= blob_end]
            blob_current = [run for run in current_runs if blob_start <= run[0] <= blob_end]

            # ended runs
            if not blob_current:
                for run in blob_previous:
                    if run.count:
                        trace.deposits[row].append((run.start // 2, run.label, run.count, run.radius_sum))
                continue

            # blob label
            if blob_previous:
                label = blob_previous[0].label
                if label is None:
                    trace.null_leftmost_blobs += 1
            elif trace.labels_issued < label_entries:
                label = trace.labels_issued
                trace.labels_issued += 1
                trace.start_rows[label] = row
            else:
                label = None
                trace.overflow = True

            # merges and deposits of the previous runs
            count = 0
            radius_sum = 0
            other_count = 0
            other_radius_sum = 0
            for index, run in enumerate(blob_previous):
                if label is None:
                    if run.label is not None and run.count:
                        trace.deposits[row].append((run.start // 2, run.label, run.count, run.radius_sum))
                    continue
                if index == 0:
                    count = run.count
                    radius_sum = run.radius_sum
                else:
                    other_count += run.count
                    other_radius_sum += run.radius_sum
                # A pair already pushed in this row from a lower slot is not pushed again.
                if index > 0 and run.label is not None and run.label != label and (label, run.label) not in row_pairs:
                    row_pairs.add((label, run.label))
                    trace.pairs[row].append((run.start // 2, label, run.label))

            # The other previous runs of the blob share one deposit to the blob label, pushed in
            # the leftmost previous run's slot, so the row loop only selects that run's totals.
            if other_count:
                trace.deposits[row].append((blob_previous[0].start // 2, label, other_count, other_radius_sum))

            # totals ride on the leftmost current run
            if label is not None:
                for start, end in blob_current:
                    for radius in range(start, end + 1):
                        count += cells[radius]
                        radius_sum += cells[radius] * radius
            for index, (start, end) in enumerate(blob_current):
                if index == 0 and label is not None:
                    next_previous.append(Run(start, end, label, count, radius_sum))
                else:
                    next_previous.append(Run(start, end, label, 0, 0))

        previous = next_previous

    return trace


# Operation queues

class QueueResult:
    def __init__(self):
        self.popped = []
        self.dropped = []
        self.levels = []
        self.peak = 0
        self.shared_peak = 0
        self.held_pushes = 0
        self.after_flush = 0
        self.left_at_check = 0
        self.drain_cycles = 0
        self.ahead_popped = 0
        self.ahead_discarded = 0
        self.first_place = 0

    def level_at(self, cycle):
        """Entries of this event queued at the start of cycle, before its pops."""
        if 0 <= cycle < len(self.levels):
            return self.levels[cycle]
        return 0


def simulate_queue(pushes, pops_per_cycle, depth=QUEUE_DEPTH, drain_cycles=DRAIN_CYCLES,
                   lag=0, handover=0, ahead=0, place=0):
    """Run one queue over the scan; pushes[r] enters in cycle r (r = 0..256), in slot order.

    popped holds (cycle, entry) and depth None models an unbounded queue. The drain check
    is made at the start of cycle 256 + drain_cycles + 1 - lag. result.drain_cycles counts
    the cycles after the flush row until the queue is empty.

    The last event still has ahead entries queued at the start of cycle 0. They pop ahead of
    ours until the handover cycle, and our entries pushed before it are held behind them.
    place is the buffer place of our first push, so popped entry n sat in place + n.
    """
    result = QueueResult()
    result.first_place = place
    queue = []
    drained = False
    check = FLUSH_ROW + drain_cycles + 1 - lag
    if handover < 0:
        ahead = 0
    cycle = 0
    while cycle < check or queue:
        result.levels.append(len(queue))
        if cycle == check:
            result.left_at_check = len(queue)

        # pops, the last event's entries first
        if cycle < handover:
            taken = []
            popped = min(pops_per_cycle, ahead)
            ahead -= popped
            result.ahead_popped += popped
        elif cycle == handover:
            taken = []
        else:
            taken = queue[:pops_per_cycle]
            del queue[:pops_per_cycle]
        for entry in taken:
            result.popped.append((cycle, entry))

        # The last event's entries left at the handover still take their places in that
        # cycle, and are discarded at its end.
        if cycle <= FLUSH_ROW:
            entries = pushes[cycle]
            space = len(entries) if depth is None else max(0, depth - ahead - len(queue))
            queue.extend(entries[:space])
            result.dropped.extend(entries[space:])
            if cycle < handover:
                result.held_pushes += len(entries[:space])
        result.shared_peak = max(result.shared_peak, ahead + len(queue))
        if cycle == handover:
            result.ahead_discarded = ahead
            ahead = 0
        result.peak = max(result.peak, len(queue))

        if cycle == FLUSH_ROW:
            result.after_flush = len(queue)
        if cycle >= FLUSH_ROW and not queue and not drained:
            result.drain_cycles = cycle - FLUSH_ROW
            drained = True
        cycle += 1
    return result


# Label table

class LabelTable:
    def __init__(self, entries=LABEL_ENTRIES):
        self.root = list(range(entries))
        self.count = [0] * entries
        self.radius_sum = [0] * entries

    def find(self, label):
        while self.root[label] != label:
            label = self.root[label]
        return label

    def merge(self, a, b):
        """Return (winner, loser), or None when both already share a root."""
        root_a = self.find(a)
        root_b = self.find(b)
        if root_a == root_b:
            return None
        winner = min(root_a, root_b)
        loser = max(root_a, root_b)
        self.root[loser] = winner
        self.count[winner] += self.count[loser]
        self.radius_sum[winner] += self.radius_sum[loser]
        self.count[loser] = 0
        self.radius_sum[loser] = 0
        return winner, loser

    def deposit(self, label, count, radius_sum):
        root = self.find(label)
        self.count[root] += count
        self.radius_sum[root] += radius_sum


class Clustering:
    """Labeler, queues and table of one event."""

    def __init__(self, grid, label_entries=LABEL_ENTRIES, queue_depth=QUEUE_DEPTH, lag=0, handover=0,
                 ahead=(0, 0), places=(0, 0)):
        """Cycles count from the push of row 0. handover is the cycle at which the table passes
        to this event, ahead the last event's merges and deposits queued at cycle 0 and places
        the buffer places of this event's first merge and deposit."""
        self.trace = label_grid(grid, label_entries)
        self.schedule = {"lag": lag, "handover": handover, "ahead": ahead, "places": places}
        pair_pushes = [[(pair[1], pair[2]) for pair in row] for row in self.trace.pairs]
        deposit_pushes = [[deposit[1:] for deposit in row] for row in self.trace.deposits]
        self.merges = simulate_queue(pair_pushes, MERGE_POPS, queue_depth, DRAIN_CYCLES, lag, handover, ahead[0],
                                     places[0])
        self.deposits = simulate_queue(deposit_pushes, DEPOSIT_POPS, queue_depth, DRAIN_CYCLES, lag, handover,
                                       ahead[1], places[1])

        self.drain_error = bool(self.merges.dropped or self.deposits.dropped
                                or self.merges.left_at_check or self.deposits.left_at_check)
        self.drain_cycles = max(self.merges.drain_cycles, self.deposits.drain_cycles)

        # Entries still queued at the drain check never reach the table.
        self.last_cycle = FLUSH_ROW + DRAIN_CYCLES - lag
        last_cycle = self.last_cycle
        self.table = LabelTable(label_entries)
        self.merge_log = []
        operations = [(cycle, 0, entry) for cycle, entry in self.merges.popped if cycle <= last_cycle]
        operations += [(cycle, 1, entry) for cycle, entry in self.deposits.popped if cycle <= last_cycle]
        operations.sort(key=lambda item: (item[0], item[1]))
        for cycle, kind, entry in operations:
            if kind == 0:
                outcome = self.table.merge(*entry)
                if outcome is not None:
                    self.merge_log.append((cycle, outcome[0], outcome[1]))
            else:
                self.table.deposit(*entry)

    def chained_merges(self):
        """Merges in consecutive cycles where the winner of the first loses the second."""
        chains = []
        for first, second in zip(self.merge_log, self.merge_log[1:]):
            if second[0] == first[0] + 1 and second[2] == first[1]:
                chains.append((first, second))
        return chains

    def clusters(self):
        """Return {label: (count, radius sum, start row)} for every root label issued."""
        result = {}
        for label in range(self.trace.labels_issued):
            if self.table.find(label) == label:
                result[label] = (self.table.count[label], self.table.radius_sum[label],
                                 self.trace.start_rows[label])
        return result


# Resolve and trigger word

def resolve(event, clustering):
    config = event.config
    threshold = config.track_threshold()
    veto = config.veto_threshold()
    accepted = 0
    lead = None
    for label, (count, radius_sum, start_row) in sorted(clustering.clusters().items()):
        if count == 0 or count < threshold:
            continue
        if veto != 0 and event.prompt[start_row >> 3] >= veto:
            continue
        accepted += 1
        if lead is None or count > lead[0]:
            lead = (count, radius_sum // count, start_row)
    return accepted, lead


def trigger_word(event, clustering, event_number):
    accepted, lead = resolve(event, clustering)
    # An event whose set carries the configuration-error bit accepts no cluster.
    if event.config.error:
        accepted, lead = 0, None
    lead_tracks, lead_radius, lead_row = lead if lead is not None else (0, 0, 0)
    word = accepted & 0x7F
    word |= (lead_tracks & 0xFF) << 7
    word |= (lead_radius & 0x1F) << 15
    word |= (lead_row & 0xFF) << 20
    word |= (event.config.tag & 0xFF) << 28
    word |= (event.tracks & 0xFF) << 36
    word |= (clustering.trace.labels_issued & 0x7F) << 44
    word |= int(clustering.trace.overflow) << 51
    word |= int(event.track_cap) << 52
    word |= int(event.early_eoe) << 53
    word |= int(clustering.drain_error) << 54
    word |= (event.config.error & 1) << 55
    word |= (event_number & 0xFF) << 56
    return word


def unpack_word(word):
    return {
        "accepted": word & 0x7F,
        "lead_tracks": (word >> 7) & 0xFF,
        "lead_radius": (word >> 15) & 0x1F,
        "lead_row": (word >> 20) & 0xFF,
        "tag": (word >> 28) & 0xFF,
        "tracks": (word >> 36) & 0xFF,
        "labels": (word >> 44) & 0x7F,
        "label_overflow": (word >> 51) & 1,
        "track_cap": (word >> 52) & 1,
        "early_eoe": (word >> 53) & 1,
        "drain_error": (word >> 54) & 1,
        "config_error": (word >> 55) & 1,
        "event_number": (word >> 56) & 0xFF,
    }


# Port-level engine

class EventRecord:
    """What one accepted end-of-event produced, for the case generator's checks."""

    def __init__(self, eoe_cycle, lag, event, clustering, word):
        self.eoe_cycle = eoe_cycle
        self.lag = lag
        self.word_cycle = eoe_cycle + LATENCY
        self.event = event
        self.clustering = clustering
        self.word = word
        self.sent = True

    def push_cycle(self):
        """Cycle of the push of row 0."""
        return self.eoe_cycle + ROW_PUSH + self.lag


class Engine:
    def __init__(self, label_entries=LABEL_ENTRIES, queue_depth=QUEUE_DEPTH):
        self.label_entries = label_entries
        self.queue_depth = queue_depth
        self.in_reset = None
        self.records = []
        self.taken = []
        self.reset_cycles = []
        self.reset_starts = []

    def reset(self, cycle):
        # rst_n is registered at the pin, so a reset sampled at edge t clears the output flops
        # at edge t+1 and the word of an end-of-event at E survives a reset sampled at E+349.
        for record in self.records:
            if record.word_cycle >= cycle + RESET_DELAY + 1:
                record.sent = False
        if not self.reset_cycles or self.reset_cycles[-1] != cycle - 1:
            self.reset_starts.append(cycle)
        self.reset_cycles.append(cycle)
        self.in_reset = True
        self.shadow = ConfigSet()
        self.active = ConfigSet()
        self.event = None
        self.first_take = None
        self.last_record = None
        self.before_last = None
        self.words_sent = 0

    def step(self, cycle, rst_n, valid, eoe, data):
        if not rst_n:
            self.reset(cycle)
            return
        if self.in_reset is None:
            raise ValueError("the stimulus must start with rst_n low")
        if self.in_reset:
            self.in_reset = False
            self.first_take = cycle + CLEAR_CYCLES
            self.event = Event(self.active.copy())
        if cycle < self.first_take:
            return

        # words within an event period of the end before last, ignored as in the clear
        if self.before_last is not None and cycle - self.before_last < EVENT_PERIOD:
            return
        self.taken.append(cycle)

        if valid:
            kind = word_type(data)
            if kind == TYPE_TRACK:
                self.event.add_track(data)
            elif kind == TYPE_PACKET:
                self.shadow.write_packet(data)

        if eoe:
            last = self.last_record
            if last is None or cycle - last.eoe_cycle >= END_SPACING + last.lag:
                self.accept(cycle)
            else:
                self.event.early_eoe = True

    def accept(self, cycle):
        last = self.last_record
        lag = 0 if last is None else max(0, last.lag + SCAN_CYCLES - (cycle - last.eoe_cycle))

        # table and queue handover from the last event
        push_cycle = cycle + ROW_PUSH + lag
        scan_start = cycle + SCAN_START + lag
        handover = scan_start - push_cycle
        ahead = (0, 0)
        places = (0, 0)
        if last is not None:
            handover = max(scan_start, last.eoe_cycle + RELEASE) - push_cycle
            offset = push_cycle - last.push_cycle()
            queues = (last.clustering.merges, last.clustering.deposits)
            ahead = tuple(queue.level_at(offset) for queue in queues)
            if self.queue_depth is not None:
                places = tuple((queue.first_place + len(queue.popped)) % self.queue_depth for queue in queues)

        clustering = Clustering(self.event.grid, self.label_entries, self.queue_depth, lag, handover, ahead,
                                places)
        word = trigger_word(self.event, clustering, self.words_sent)
        self.words_sent += 1
        record = EventRecord(cycle, lag, self.event, clustering, word)
        self.records.append(record)

        self.active = self.shadow.copy()
        self.shadow.error = 0
        self.event = Event(self.active.copy())
        self.before_last = None if last is None else last.eoe_cycle
        self.last_record = record

    def words(self):
        return [(record.word_cycle, record.word) for record in self.records if record.sent]

    def outputs(self, length):
        """(trig_valid, trig_data) sampled at edges 0..length-1; None before the reset has acted."""
        changes = {}
        for start in self.reset_starts:
            changes[start + RESET_DELAY + 1] = (0, 0)
        for cycle, word in self.words():
            changes[cycle] = (1, word)
        sampled = []
        value = None
        for cycle in range(length):
            if cycle in changes:
                value = changes[cycle]
            elif value is not None:
                value = (0, value[1])
            sampled.append(value)
        return sampled


def run(stimulus, label_entries=LABEL_ENTRIES, queue_depth=QUEUE_DEPTH):
    """stimulus: one (rst_n, trk_valid, trk_eoe, trk_data) per cycle; returns the engine."""
    engine = Engine(label_entries, queue_depth)
    for cycle, (rst_n, valid, eoe, data) in enumerate(stimulus):
        engine.step(cycle, rst_n, valid, eoe, data)
    return engine


def expected_words(stimulus):
    return run(stimulus).words()


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_stimulus(path):
    entries = read_hex(path)
    cycles = entries[0] >> 96
    count = entries[0] & 0xFFFFFFFF
    if count != len(entries) - 1:
        raise ValueError(f"{path}: header says {count} entries, file has {len(entries) - 1}")
    stimulus = []
    rst_n = 1
    for entry in entries[1:]:
        cycle = entry >> 100
        if cycle < len(stimulus):
            raise ValueError(f"{path}: cycle {cycle} out of order")
        while len(stimulus) < cycle:
            stimulus.append((rst_n, 0, 0, 0))
        rst_n = (entry >> 98) & 1
        stimulus.append((rst_n, (entry >> 97) & 1, (entry >> 96) & 1, entry & ((1 << 96) - 1)))
    while len(stimulus) < cycles:
        stimulus.append((rst_n, 0, 0, 0))
    return stimulus[:cycles]


def read_expect(path):
    entries = read_hex(path)
    count = entries[0] & 0xFFFFFFFF
    if count != len(entries) - 1:
        raise ValueError(f"{path}: header says {count} words, file has {len(entries) - 1}")
    return [(entry >> 64, entry & ((1 << 64) - 1)) for entry in entries[1:]]


def main(arguments):
    if len(arguments) != 1:
        print("usage: dtc_model.py CASE.stim.hex", file=sys.stderr)
        return 2
    stimulus = read_stimulus(arguments[0])
    for cycle, word in expected_words(stimulus):
        fields = " ".join(f"{name}={value}" for name, value in unpack_word(word).items())
        print(f"{cycle:6d} {word:016x} {fields}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
