# Salalah-EVR reference model

import os

MASK32 = 0xFFFFFFFF

KIND_WIRE = 0
KIND_STRIP = 1
KIND_MARKER = 2
KIND_PULSE = 3

CASSETTES = 8


def build_slots():
    """SLOTS of this build, from rtl/evr_params.vh as the partition description says."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "evr_params.vh")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "`define" and words[1] == "EVR_SLOTS":
                return int(words[2])
    raise ValueError("no EVR_SLOTS in " + path)


SLOTS = build_slots()
STORE = SLOTS + 4
BINS = 4096
BIN_MAX = 0xFFFFFFFF

# ambiguity flags that the scoreboard can absorb
ORDER_FREE_FLAGS = {"holder_free", "same_start"}

# event word field of the candidate wire
WIRE_FIELD = 0xFF << 46


def time_difference(a, b):
    difference = (a - b) & MASK32
    if difference & 0x80000000:
        return difference - (1 << 32)
    return difference


def hit_word(time, kind, channel=0, amplitude=0):
    word = time & MASK32
    word |= (channel & 0x1F) << 32
    word |= ((channel >> 5) & 1) << 37
    word |= (kind & 3) << 38
    word |= (amplitude & 0xFFF) << 40
    return word


def wire_word(time, channel, amplitude=0):
    return hit_word(time, KIND_WIRE, channel, amplitude)


def strip_word(time, channel, amplitude=0):
    return hit_word(time, KIND_STRIP, channel, amplitude)


def marker_word(time):
    return hit_word(time, KIND_MARKER)


def pulse_word(time):
    return hit_word(time, KIND_PULSE)


def decode_hit(word):
    time = word & MASK32
    kind = (word >> 38) & 3
    if kind == KIND_STRIP:
        channel = (word >> 32) & 0x3F
    else:
        channel = (word >> 32) & 0x1F
    return time, kind, channel


class Config:
    def __init__(self, window=8, longest=32, angle_div=8, tof_div=0x10000):
        self.window = window
        self.longest = longest
        self.angle_div = angle_div
        self.tof_div = tof_div

    @property
    def angle_mu(self):
        return (1 << 16) // self.angle_div

    @property
    def tof_mu(self):
        return (1 << 24) // self.tof_div


def earlier(a, b):
    """Compare (time, channel) pairs by time; None when the times tie."""
    difference = time_difference(a[0], b[0])
    if difference < 0:
        return True
    if difference > 0:
        return False
    return None


class Cluster:
    def __init__(self, cassette, serial, time):
        self.cassette = cassette
        self.serial = serial
        self.start = time
        self.last = time
        self.end = time
        self.wire_low = None
        self.wire_high = None
        self.strip_low = None
        self.strip_high = None
        self.hits = 0
        self.last_wire = None
        self.paired = None
        self.earliest = None
        self.flags = set()
        self.is_open = True
        self.tof = 0
        self.tof_valid = False
        self.epoch = 0
        self.gone = False
        self.pair_choices = None
        # boundaries at which a disable or flush met this cluster in a store
        self.cut_boundaries = set()

    def has_kind(self, kind):
        if kind == KIND_WIRE:
            return self.wire_low is not None
        return self.strip_low is not None

    def touches(self, kind, channel):
        if kind == KIND_WIRE:
            if self.wire_low is None:
                return False
            return self.wire_low - 1 <= channel <= self.wire_high + 1
        if self.strip_low is None:
            return False
        return self.strip_low - 1 <= channel <= self.strip_high + 1

    def candidate(self):
        """Return (time, channel, paired) or None."""
        return self.candidate_with(self.paired)

    def candidate_with(self, paired):
        if paired is not None:
            return (paired[0], paired[1], True)
        if self.earliest is not None:
            return (self.earliest[0], self.earliest[1], False)
        return None

    def low_edge(self):
        return self.wire_low == 0

    def high_edge(self):
        return self.wire_high == 31 and self.wire_low != 0


def better_pair(current, offered, flags, tie_flag):
    if current is None:
        return offered
    if offered is None:
        return current
    order = earlier(offered, current)
    if order is None:
        if offered[1] != current[1]:
            flags.add(tie_flag)
        return current
    if order:
        return offered
    return current


def pair_from(last_wire, time, channel, window):
    """Paired candidate formed by a new wire hit with a cluster's last wire."""
    if last_wire is None:
        return None
    if time_difference(time, last_wire[0]) > window:
        return None
    if abs(channel - last_wire[1]) != 1:
        return None
    if time_difference(last_wire[0], time) < 0:
        return last_wire
    return (time, min(channel, last_wire[1]))


class CassetteModel:
    """Cluster engine of one cassette, word by word."""

    def __init__(self, index, config, drain_lag=600):
        self.index = index
        self.config = config
        self.drain_lag = drain_lag
        self.open = []
        self.closed = []
        self.t0_current = None
        self.t0_previous = None
        self.drop_slot = 0
        self.drop_store = 0
        self.drop_late = 0
        self.words = 0
        self.serial = 0
        self.enabled = True
        self.join_time = None
        # latest start of a record that may have reached the time order before the join
        self.join_limit = None
        # joining time of an enable that waits for the cassette's records to leave the time order
        self.pending_join = None
        self.enable_pending = False
        self.epoch = 0
        self.flags = []
        self.merged_away = []
        self.last_time = None

    # lifetime

    def reset(self):
        self.open = []
        self.t0_current = None
        self.t0_previous = None
        self.drop_slot = 0
        self.drop_store = 0
        self.drop_late = 0
        self.words = 0
        self.enabled = False
        self.join_time = None
        self.join_limit = None
        self.pending_join = None
        self.enable_pending = False
        self.last_time = None
        self.epoch += 1
        self.merged_away = []
        for cluster in self.closed:
            cluster.gone = True

    def disable(self):
        for cluster in list(self.open):
            self.close(cluster)
        self.enabled = False
        self.enable_pending = False
        self.pending_join = None

    def enable(self, join_time=None, join_limit=None):
        # An enable takes effect with an empty store, so no cluster from before it holds an entry,
        # even where the front-end's times restart lower.
        for cluster in self.closed:
            cluster.gone = True
        self.enabled = True
        self.join_time = join_time
        self.join_limit = join_limit

    def flush(self):
        for cluster in list(self.open):
            self.close(cluster)

    def drain(self):
        """Mark closed clusters as left the store (the bench waited for them)."""
        for cluster in self.closed:
            if self.blocked(cluster):
                continue
            cluster.gone = True

    # store occupancy

    def blocked(self, cluster):
        for other in self.open:
            if time_difference(other.start, cluster.start) <= 0:
                return True
        return False

    def possibly_stored(self):
        """Open clusters, and closed ones that may not have left the store by the last word's time."""
        stored = [cluster for cluster in self.closed
                  if not cluster.gone and not getattr(cluster, "finished", False) and cluster.epoch == self.epoch]
        stored.sort(key=lambda cluster: cluster.serial)
        result = list(self.open)
        held = False
        for cluster in stored:
            if self.last_time is None or self.blocked(cluster):
                held = True
            elif time_difference(self.last_time, cluster.end) <= self.drain_lag:
                held = True
            if held:
                result.append(cluster)
        return result

    def store_bounds(self, time):
        sure = len(self.open)
        possible = len(self.open)
        present = [cluster.serial for cluster in self.open]
        stored = [cluster for cluster in self.closed if not cluster.gone and cluster.epoch == self.epoch]
        stored.sort(key=lambda cluster: (time_difference(cluster.start, time), cluster.serial))
        # Clusters leave in start order, so one that may still be stored holds every later one.
        held = False
        for cluster in stored:
            if self.blocked(cluster):
                sure += 1
            elif held or time_difference(time, cluster.end) <= self.drain_lag:
                held = True
            else:
                cluster.gone = True
                continue
            possible += 1
            present.append(cluster.serial)
        # The specification does not say when the entry of a cluster merged into another one becomes free.
        # Such an entry counts as possibly held while any cluster opened before it may still be stored.
        oldest = min(present) if present else None
        self.merged_away = [serial for serial in self.merged_away if oldest is not None and oldest < serial]
        possible += len(self.merged_away)
        return sure, possible

    # words

    def close(self, cluster):
        cluster.is_open = False
        self.open.remove(cluster)
        start = cluster.start
        t0 = None
        if self.t0_current is not None and time_difference(self.t0_current, start) <= 0:
            t0 = self.t0_current
        else:
            t0 = self.t0_previous
        cluster.tof_valid = False
        cluster.tof = 0
        if t0 is not None and time_difference(t0, start) <= 0:
            difference = (start - t0) & MASK32
            if difference < (1 << 24):
                cluster.tof_valid = True
                cluster.tof = difference
        self.closed.append(cluster)

    def process(self, word):
        self.words += 1
        time, kind, channel = decode_hit(word)
        window = self.config.window
        longest = self.config.longest

        # join rule
        if self.join_time is not None and time_difference(time, self.join_time) < 0:
            self.drop_late += 1
            return
        # a record that may or may not have reached the time order decides this word
        if self.join_limit is not None and time_difference(time, self.join_limit) < 0:
            self.flags.append(("join_unsure", time))
        self.join_time = None
        self.join_limit = None
        self.last_time = time

        # expiry by own hits
        for cluster in list(self.open):
            if time_difference(time, cluster.last) > window or time_difference(time, cluster.start) > longest:
                self.close(cluster)

        if kind == KIND_MARKER:
            return
        if kind == KIND_PULSE:
            self.t0_previous = self.t0_current
            self.t0_current = time
            return

        touched = [cluster for cluster in self.open if cluster.touches(kind, channel)]
        if touched:
            base = self.oldest(touched, None)
            others = [cluster for cluster in touched if cluster is not base]
            self.add_hit(base, kind, channel, time, others)
            return

        free = [cluster for cluster in self.open if not cluster.has_kind(kind)]
        if free:
            base = self.oldest(free, "step5_tie")
            self.add_hit(base, kind, channel, time, [])
            return

        sure, possible = self.store_bounds(time)
        if len(self.open) >= SLOTS:
            if possible >= STORE:
                self.flags.append(("slot_and_store", time))
            self.drop_slot += 1
            return
        if sure >= STORE:
            self.drop_store += 1
            return
        if possible >= STORE:
            self.flags.append(("store_free", time))
        cluster = Cluster(self.index, self.serial, time)
        cluster.epoch = self.epoch
        self.serial += 1
        self.open.append(cluster)
        self.add_hit(cluster, kind, channel, time, [])

    def oldest(self, clusters, tie_flag):
        best = clusters[0]
        for cluster in clusters[1:]:
            if time_difference(cluster.start, best.start) < 0:
                best = cluster
        if tie_flag is not None:
            for cluster in clusters:
                if cluster is not best and time_difference(cluster.start, best.start) == 0:
                    best.flags.add(tie_flag)
        return best

    def add_hit(self, base, kind, channel, time, others):
        window = self.config.window
        # An open pairing choice stays exact only while no later wire hit or merge builds on it.
        if any(cluster.pair_choices is not None for cluster in others) or (
                base.pair_choices is not None and (kind == KIND_WIRE or others)):
            base.flags.add("merge_pair_late")
        # keep the last wires from before the merge
        touched_last_wires = [base.last_wire] + [other.last_wire for other in others]
        base_last_wire = base.last_wire

        for other in others:
            merge_clusters(base, other)
            self.open.remove(other)
            self.merged_away.append(other.serial)

        base.hits += 1
        if time_difference(time, base.last) > 0:
            base.last = time
        if time_difference(time, base.end) > 0:
            base.end = time

        if kind == KIND_STRIP:
            if base.strip_low is None:
                base.strip_low = channel
                base.strip_high = channel
            else:
                base.strip_low = min(base.strip_low, channel)
                base.strip_high = max(base.strip_high, channel)
            return

        if base.wire_low is None:
            base.wire_low = channel
            base.wire_high = channel
        else:
            base.wire_low = min(base.wire_low, channel)
            base.wire_high = max(base.wire_high, channel)

        # choose the first-converting wire
        merged_pair = pair_from(base.last_wire, time, channel, window)
        outcome = better_pair(base.paired, merged_pair, base.flags, "pair_tie")
        # The specification does not say whose last wire a merging hit pairs with, so flag the case when it matters.
        if others:
            alternative_base = better_pair(base.paired, pair_from(base_last_wire, time, channel, window), set(), "pair_tie")
            alternative_any = base.paired
            for last_wire in touched_last_wires:
                alternative_any = better_pair(alternative_any, pair_from(last_wire, time, channel, window), set(), "pair_tie")
            if alternative_base != outcome or alternative_any != outcome:
                base.flags.add("merge_pair")
                base.pair_choices = []
                for choice in (alternative_base, alternative_any):
                    if choice != outcome and choice not in base.pair_choices:
                        base.pair_choices.append(choice)
        base.paired = outcome

        if base.earliest is None:
            base.earliest = (time, channel)
        else:
            order = earlier((time, channel), base.earliest)
            if order is None and channel != base.earliest[1]:
                base.flags.add("earliest_tie")
            elif order:
                base.earliest = (time, channel)

        base.last_wire = (time, channel)


def merge_clusters(base, other):
    if time_difference(other.start, base.start) < 0:
        base.start = other.start
    if time_difference(other.last, base.last) > 0:
        base.last = other.last
    if time_difference(other.end, base.end) > 0:
        base.end = other.end
    base.hits += other.hits
    if other.wire_low is not None:
        if base.wire_low is None:
            base.wire_low = other.wire_low
            base.wire_high = other.wire_high
        else:
            base.wire_low = min(base.wire_low, other.wire_low)
            base.wire_high = max(base.wire_high, other.wire_high)
    if other.strip_low is not None:
        if base.strip_low is None:
            base.strip_low = other.strip_low
            base.strip_high = other.strip_high
        else:
            base.strip_low = min(base.strip_low, other.strip_low)
            base.strip_high = max(base.strip_high, other.strip_high)
    base.paired = better_pair(base.paired, other.paired, base.flags, "pair_tie")
    if other.earliest is not None:
        if base.earliest is None:
            base.earliest = other.earliest
        else:
            order = earlier(other.earliest, base.earliest)
            if order is None and other.earliest[1] != base.earliest[1]:
                base.flags.add("earliest_tie")
            elif order:
                base.earliest = other.earliest
    if other.last_wire is not None:
        if base.last_wire is None:
            base.last_wire = other.last_wire
        else:
            order = earlier(other.last_wire, base.last_wire)
            if order is None and other.last_wire[1] != base.last_wire[1]:
                base.flags.add("last_wire_tie")
            elif order is False:
                base.last_wire = other.last_wire
    base.flags |= other.flags


class Record:
    """A released cluster, possibly linked across a boundary."""

    def __init__(self, cluster):
        self.holder = cluster.cassette
        self.start = cluster.start
        self.hits = min(7, cluster.hits)
        self.candidate = cluster.candidate()
        self.candidate_cassette = cluster.cassette
        self.strip = cluster.strip_low
        self.tof = cluster.tof
        self.tof_valid = cluster.tof_valid
        self.flags = set(cluster.flags)
        if cluster.paired is not None:
            # drop a tie between unpaired wires, which matters only without a pair
            self.flags.discard("earliest_tie")
        self.epoch = cluster.epoch
        # candidates that an open pairing choice would give instead
        self.other_candidates = []
        if cluster.pair_choices is not None:
            self.other_candidates = [cluster.candidate_with(choice) for choice in cluster.pair_choices]
        # the two records of a linked pair that may leave apart
        self.split = None


def better_candidate(a, b):
    """Return 0 when candidate a wins, 1 when b wins, None on a tie."""
    if a is None and b is None:
        return 0
    if b is None:
        return 0
    if a is None:
        return 1
    if a[2] != b[2]:
        return 0 if a[2] else 1
    order = earlier(a, b)
    if order is None:
        return None
    return 0 if order else 1


def link_pair(low_side, high_side, boundary=None):
    """low_side is the high-edge cluster of cassette C, high_side the low-edge cluster of C + 1."""
    record = Record(low_side)
    other = Record(high_side)
    # A pair that a disable or flush met in a store may leave as one event or as two.
    if boundary in low_side.cut_boundaries or boundary in high_side.cut_boundaries:
        record.split = (Record(low_side), other)
    record.flags |= other.flags
    # a pairing choice on either side may also change which side wins the link
    if low_side.pair_choices is not None or high_side.pair_choices is not None:
        record.flags.add("merge_pair_linked")
    record.other_candidates = []
    difference = time_difference(high_side.start, low_side.start)
    if difference < 0:
        record.holder = high_side.cassette
        record.start = high_side.start
        record.tof = other.tof
        record.tof_valid = other.tof_valid
    elif difference == 0:
        record.flags.add("holder_free")
        if other.tof != record.tof or other.tof_valid != record.tof_valid:
            record.flags.add("tof_free")
    record.hits = min(7, low_side.hits + high_side.hits)
    global_low = low_side.candidate()
    global_high = high_side.candidate()
    choice = better_candidate(global_low, global_high)
    if choice is None:
        if low_side.cassette * 32 + global_low[1] != high_side.cassette * 32 + global_high[1]:
            record.flags.add("link_candidate_tie")
        choice = 0
    if choice == 0:
        record.candidate = global_low
        record.candidate_cassette = low_side.cassette
        record.strip = low_side.strip_low if low_side.strip_low is not None else high_side.strip_low
    else:
        record.candidate = global_high
        record.candidate_cassette = high_side.cassette
        record.strip = high_side.strip_low if high_side.strip_low is not None else low_side.strip_low
    return record


def near(a, b, window):
    return time_difference(a.start, b.end) <= window and time_difference(b.start, a.end) <= window


def link_boundary(lower_clusters, upper_clusters, window, boundary=None):
    """Pair edge clusters across one boundary; returns (records, consumed clusters, flags)."""
    low = [cluster for cluster in lower_clusters if cluster.high_edge()]
    high = [cluster for cluster in upper_clusters if cluster.low_edge()]
    members = [(cluster, 0) for cluster in low] + [(cluster, 1) for cluster in high]
    parent = list(range(len(members)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(len(members)):
        for j in range(i + 1, len(members)):
            if near(members[i][0], members[j][0], window):
                parent[find(i)] = find(j)
    groups = {}
    for i in range(len(members)):
        groups.setdefault(find(i), []).append(members[i])
    records = []
    consumed = set()
    for group in groups.values():
        sides = [side for _, side in group]
        if len(group) == 2 and sides[0] != sides[1]:
            low_cluster = group[0][0] if group[0][1] == 0 else group[1][0]
            high_cluster = group[0][0] if group[0][1] == 1 else group[1][0]
            records.append(link_pair(low_cluster, high_cluster, boundary))
            consumed.add(id(low_cluster))
            consumed.add(id(high_cluster))
        elif len(group) > 2 and 0 in sides and 1 in sides:
            for cluster, _ in group:
                cluster.flags.add("link_group")
    return records, consumed


class Event:
    def __init__(self, word, holder, flags, other_words=(), split_words=None):
        self.word = word
        self.holder = holder
        self.flags = flags
        self.other_words = [other for other in other_words if other != word]
        # the words of the two clusters alone, low side first, when the pair may leave apart
        self.split_words = split_words

    def wire_choice(self):
        """The other wire field that the scoreboard may accept, or None."""
        if len(set(self.other_words)) != 1:
            return None
        other = self.other_words[0]
        if (other ^ self.word) & ~WIRE_FIELD:
            return None
        return (other >> 46) & 0xFF

    @property
    def start(self):
        return self.word & MASK32

    @property
    def unbinned(self):
        return (self.word >> 44) & 1

    @property
    def strip_valid(self):
        return (self.word >> 60) & 1

    @property
    def bin(self):
        if self.unbinned:
            return None
        tof_bin = (self.word >> 32) & 0x7F
        angle_bin = (self.word >> 39) & 0x1F
        return angle_bin * 128 + tof_bin


def map_record(record, config):
    candidate = record.candidate
    wire_valid = candidate is not None
    if wire_valid:
        wire = record.candidate_cassette * 32 + candidate[1]
    else:
        wire = record.holder * 32
    unbinned = (not wire_valid) or (not record.tof_valid)
    tof_bin = 0
    angle_bin = 0
    if not unbinned:
        angle_bin = wire // config.angle_div
        tof_bin = record.tof // config.tof_div
        if angle_bin >= 32 or tof_bin >= 128:
            unbinned = True
    if unbinned:
        tof_bin = 0
        angle_bin = 0
    strip_valid = record.strip is not None
    strip = record.strip if strip_valid else 0
    word = record.start & MASK32
    word |= tof_bin << 32
    word |= angle_bin << 39
    word |= int(unbinned) << 44
    word |= int(wire_valid) << 45
    word |= (wire & 0xFF) << 46
    word |= (strip & 0x3F) << 54
    word |= int(strip_valid) << 60
    word |= (record.hits & 7) << 61
    return word


class EvrModel:
    """Whole chip: eight cassettes, edge links, time order, mapping and histogram."""

    def __init__(self, config=None, drain_lag=600):
        self.config = config if config is not None else Config()
        self.cassettes = [CassetteModel(index, self.config, drain_lag) for index in range(CASSETTES)]
        self.histogram = [0] * BINS
        self.events_total = 0
        self.unbinned_total = 0
        self.emitted = []
        self.epoch_base = None
        self.split_events = 0
        self.split_bins = set()

    # operations in stream order

    def word(self, cassette, word):
        model = self.cassettes[cassette]
        if self.epoch_base is None:
            self.epoch_base = word & MASK32
        # A disabled cassette, also one whose enable still waits, counts the word in HITS and discards it.
        if model.enable_pending or not model.enabled:
            model.words += 1
            return
        model.process(word)

    def disable(self, cassette):
        self.mark_cut(cassette)
        self.cassettes[cassette].disable()

    def enable(self, cassette, join_time=None, held=False):
        """Enable a cassette. The enable waits while records of the cassette may still be in the time order.

        join_time is the output horizon at the moment the enable takes effect, which the case must fix, or
        None when no horizon is known. With held set, every word given so far came before the enable, and
        the records that have left their stores and not left as events are held in the time order. The
        cassette then joins no earlier than the latest start among them.
        """
        model = self.cassettes[cassette]
        if self.holds_records(cassette):
            model.enable_pending = True
            model.pending_join = join_time
            return
        if not held:
            model.enable(join_time)
            return
        sure, possible = self.released_starts(cassette)
        join_time = latest_time([join_time] + sure)
        join_limit = latest_time([join_time] + possible)
        if join_limit == join_time:
            join_limit = None
        model.enable(join_time, join_limit)

    def released_starts(self, joining):
        """Starts of the other cassettes' records that have surely, or possibly, left their stores
        and not yet left as events."""
        sure = []
        possible = []
        for model in self.cassettes:
            if model.index == joining:
                continue
            stored = set(id(cluster) for cluster in model.possibly_stored())
            for cluster in model.closed:
                if getattr(cluster, "finished", False) or cluster.epoch != model.epoch:
                    continue
                if id(cluster) in stored:
                    possible.append(cluster.start)
                else:
                    sure.append(cluster.start)
        return sure, possible

    def holds_records(self, cassette):
        """Closed clusters of the cassette that have not yet left as events."""
        model = self.cassettes[cassette]
        return any(not getattr(cluster, "finished", False) and cluster.epoch == model.epoch for cluster in model.closed)

    def enables_in_effect(self):
        """The enables in effect, as STATUS shows them."""
        mask = 0
        for model in self.cassettes:
            if model.enabled:
                mask |= 1 << model.index
        return mask

    def flush(self, cassette):
        self.mark_cut(cassette)
        self.cassettes[cassette].flush()

    def mark_cut(self, cassette):
        """Note the clusters still in the stores at both boundaries of a cassette that is disabled or flushed."""
        for neighbour, boundaries in ((cassette, (cassette - 1, cassette)), (cassette - 1, (cassette - 1,)),
                                      (cassette + 1, (cassette,))):
            if not 0 <= neighbour < CASSETTES:
                continue
            for cluster in self.cassettes[neighbour].possibly_stored():
                cluster.cut_boundaries.update(boundary for boundary in boundaries if 0 <= boundary < CASSETTES - 1)

    def drain(self, cassette):
        self.cassettes[cassette].drain()

    def set_config(self, config):
        self.config = config
        for cassette in self.cassettes:
            cassette.config = config

    def finish_epoch(self):
        """Link, order and map every cluster closed so far; returns the new events."""
        window = self.config.window
        pending = []
        for cassette in self.cassettes:
            pending.append([cluster for cluster in cassette.closed if not getattr(cluster, "finished", False)])
        records = []
        consumed = set()
        for boundary in range(CASSETTES - 1):
            linked, used = link_boundary(pending[boundary], pending[boundary + 1], window, boundary)
            records.extend(linked)
            consumed |= used
        for clusters in pending:
            for cluster in clusters:
                cluster.finished = True
                if id(cluster) in consumed:
                    continue
                records.append(Record(cluster))
        base = self.epoch_base if self.epoch_base is not None else 0
        records.sort(key=lambda record: (time_difference(record.start, base), record.holder))
        events = []
        for record in records:
            word = map_record(record, self.config)
            other_words = []
            for candidate in record.other_candidates:
                chosen = record.candidate
                record.candidate = candidate
                other_words.append(map_record(record, self.config))
                record.candidate = chosen
            split_words = None
            if record.split is not None:
                split_words = [map_record(part, self.config) for part in record.split]
            events.append(Event(word, record.holder, set(record.flags), other_words, split_words))
        mark_free_groups(events)
        # every record has left the time order, so the enables that waited for them take effect
        for cassette in self.cassettes:
            if cassette.enable_pending:
                cassette.enable_pending = False
                cassette.enable(cassette.pending_join)
                cassette.pending_join = None
        for event in events:
            self.events_total += 1
            if event.unbinned:
                self.unbinned_total += 1
            else:
                bin_index = event.bin
                if self.histogram[bin_index] < BIN_MAX:
                    self.histogram[bin_index] += 1
            # count the pair as one event, and leave its bins and the event counters unchecked
            if event.split_words is not None:
                self.split_events += 1
                for word in [event.word] + event.split_words:
                    part = Event(word, event.holder, set())
                    if not part.unbinned:
                        self.split_bins.add(part.bin)
        self.emitted.extend(events)
        return events

    def reset(self):
        for cassette in self.cassettes:
            cassette.reset()
        self.histogram = [0] * BINS
        self.events_total = 0
        self.unbinned_total = 0
        self.epoch_base = None
        self.split_events = 0
        self.split_bins = set()

    def clear_histogram(self):
        self.histogram = [0] * BINS
        self.split_bins = set()

    def hard_flags(self):
        """Ambiguities that the scoreboard cannot absorb."""
        hard = []
        for cassette in self.cassettes:
            for flag in cassette.flags:
                hard.append((cassette.index,) + flag)
        for event in self.emitted:
            for flag in event.flags:
                if flag in ORDER_FREE_FLAGS:
                    continue
                # the scoreboard accepts either wire when nothing else differs
                if flag == "merge_pair" and (not event.other_words or event.wire_choice() is not None):
                    continue
                hard.append((event.holder, flag, event.start))
        return hard


def latest_time(times):
    """The latest of the given times by the sign rule, None for none."""
    latest = None
    for time in times:
        if time is not None and (latest is None or time_difference(time, latest) > 0):
            latest = time
    return latest


def mark_free_groups(events):
    """Equal starts whose order the specification leaves free."""
    index = 0
    while index < len(events):
        end = index
        while end + 1 < len(events) and events[end + 1].start == events[index].start:
            end += 1
        group = events[index:end + 1]
        free = any("holder_free" in event.flags for event in group)
        holders = [event.holder for event in group]
        if len(set(holders)) != len(holders):
            free = True
        if free and len(group) > 1:
            for event in group:
                event.flags.add("same_start")
        index = end + 1
