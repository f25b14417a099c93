#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py    test vector generator for tests/cases
# ---------------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tcc_model as model

LANES        = 3
ROWS         = 152
MIN_SPACING  = 3
CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# ---------------------------------------------------------------------------
# Random numbers
# ---------------------------------------------------------------------------

class Random:
    """splitmix64, so that the cases do not depend on the Python release."""

    def __init__(self, seed):
        self.state = seed & model.MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & model.MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & model.MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & model.MASK64
        return value ^ (value >> 31)

    def uniform(self, low=0.0, high=1.0):
        return low + (high - low) * (self.next64() >> 11) / float(1 << 53)

    def integer(self, low, high):
        return low + self.next64() % (high - low + 1)

    def chance(self, probability):
        return self.uniform() < probability

    def gauss(self, mean, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.uniform()))
        return mean + sigma * radius * math.cos(2.0 * math.pi * self.uniform())

    def exponential(self, mean):
        return -mean * math.log(1.0 - self.uniform())

    def choice(self, items):
        return items[self.next64() % len(items)]

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.next64() % (i + 1)
            items[i], items[j] = items[j], items[i]


# ---------------------------------------------------------------------------
# Error table
# ---------------------------------------------------------------------------

def table_entry(step_pad, step_time):
    recip_pad = min(255, int(256.0 / step_pad + 0.5))
    recip_time = min(255, int(256.0 / step_time + 0.5))
    return (recip_pad << 24) | (step_pad << 16) | (recip_time << 8) | step_time


def default_error_table():
    # Steps grow with crossing angle and a little toward the outer rows.
    table = []
    for group in range(16):
        for bucket in range(16):
            step_pad = 14 + 2 * bucket + (group >> 2)
            step_time = 16 + bucket + (group >> 2)
            table.append(table_entry(step_pad, step_time))
    return table


# ---------------------------------------------------------------------------
# Physical traffic
# ---------------------------------------------------------------------------

def pads_in_row(row):
    return 66 + row // 2


def charges(rng):
    qtot = min(4095, 20 + int(rng.exponential(40.0)))
    qmax = min(1023, max(1, int(qtot * rng.uniform(0.18, 0.32))))
    sigma_pad = rng.choice((1, 1, 2, 2, 2, 3, 3, 4))
    sigma_time = rng.choice((1, 2, 2, 2, 3, 3, 4, 5))
    return qtot, qmax, sigma_pad, sigma_time


class Helix:
    """Track crossing the pad rows with a small curvature, in 1/64 pad and 1/64 time bin units."""

    def __init__(self, rng, track, tagged=True, first_row=None, last_row=ROWS - 1):
        self.rng = rng
        self.track = track
        self.tagged = tagged
        if first_row is None:
            first_row = 0 if rng.chance(0.7) else rng.integer(0, 100)
        self.first_row = first_row
        self.last_row = last_row
        self.pad0 = rng.uniform(10, pads_in_row(first_row) - 10) * 64
        self.slope_pad = max(-100.0, min(100.0, rng.gauss(0, 30)))
        self.curvature = rng.gauss(0, 0.05)
        self.time0 = rng.uniform(50, 900) * 64
        self.slope_time = max(-60.0, min(60.0, rng.gauss(0, 20)))
        self.next_row = first_row

    def position(self, row):
        step = row - self.first_row
        pad = self.pad0 + self.slope_pad * step + self.curvature * step * step + self.rng.gauss(0, 5)
        time = self.time0 + self.slope_time * step + self.rng.gauss(0, 6)
        return int(round(pad)), int(round(time))

    def next_cluster(self, skip=0.03):
        while self.next_row <= self.last_row:
            row = self.next_row
            self.next_row += 1
            if self.rng.chance(skip):
                continue
            pad, time = self.position(row)
            if not (0 <= pad < pads_in_row(row) * 64 and 0 <= time <= 0xFFFF):
                self.next_row = self.last_row + 1
                return None
            return model.Cluster(int(self.tagged), self.track if self.tagged else 0, row, pad, time,
                                 *charges(self.rng))
        return None

    def clusters(self):
        result = []
        while True:
            cluster = self.next_cluster()
            if cluster is None:
                return result
            result.append(cluster)


def noise_cluster(rng, row=None):
    if row is None:
        row = rng.integer(0, ROWS - 1)
    pad = rng.integer(0, pads_in_row(row) * 64 - 1)
    time = rng.integer(0, 60000)
    return model.Cluster(0, 0, row, pad, time, *charges(rng))


def spread_tracks(clusters, rng, spacing=MIN_SPACING):
    """Reorders clusters so that two of one track stand at least `spacing` places apart, keeping each track's order.

    Where no cluster is eligible, an untagged noise cluster on the same row fills the gap.
    """
    pending = list(clusters)
    result = []
    inserted = 0
    while pending:
        recent = {cluster.track for cluster in result[-(spacing - 1):] if cluster.tagged}
        for i, cluster in enumerate(pending):
            if not cluster.tagged or cluster.track not in recent:
                result.append(pending.pop(i))
                break
        else:
            result.append(noise_cluster(rng, pending[0].row))
            inserted += 1
    return result, inserted


def physical_frame(rng, target, tracks_in_use, untagged_share=0.10):
    clusters = []
    while len(clusters) < target:
        track = rng.integer(0, 511)
        while track in tracks_in_use:
            track = rng.integer(0, 511)
        tracks_in_use.add(track)
        clusters.extend(Helix(rng, track, tagged=not rng.chance(0.08)).clusters())
    noise = int(len(clusters) * untagged_share)
    clusters.extend(noise_cluster(rng) for _ in range(noise))
    clusters.sort(key=lambda cluster: (cluster.row, cluster.pad))
    return spread_tracks(clusters, rng)


def min_track_spacing(clusters):
    last = {}
    spacing = None
    for position, cluster in enumerate(clusters):
        if cluster.tagged:
            if cluster.track in last:
                gap = position - last[cluster.track]
                spacing = gap if spacing is None else min(spacing, gap)
            last[cluster.track] = position
    return spacing


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.words = []
        self.error_table = default_error_table()
        self.updates = []
        self.frame_number = 0

    def marker(self, number=None, upper=0):
        if number is None:
            number = self.frame_number
        self.frame_number = number + 1
        self.words.append((1, (upper << 32) | (number & model.MASK32)))

    def cluster(self, cluster, track_bits=None):
        data = model.pack_cluster(cluster)
        if track_bits is not None:
            data |= (track_bits & 0x1FF) << 70
        self.words.append((0, data))

    def clusters(self, clusters):
        for cluster in clusters:
            self.cluster(cluster)


def case_basic():
    case = Case("basic", 1)
    rng = Random(case.seed)
    case.marker(0x100)
    for frame in range(2):
        helices = [Helix(rng, 10 + 3 * frame + i, first_row=60 + 2 * i, last_row=75) for i in range(3)]
        clusters = []
        for helix in helices:
            clusters.extend(helix.clusters())
        clusters.extend(noise_cluster(rng, row=rng.integer(60, 75)) for _ in range(4))
        clusters.sort(key=lambda cluster: (cluster.row, cluster.pad))
        case.clusters(spread_tracks(clusters, rng)[0])
        case.marker()
    return case


def case_workload():
    case = Case("workload", 2)
    rng = Random(case.seed)
    case.marker(0x10000)
    for frame in range(6):
        clusters, _ = physical_frame(rng, 360, set())
        case.clusters(clusters)
        case.marker()
    return case


def case_spacing():
    case = Case("spacing", 3)
    rng = Random(case.seed)
    filler_tracks = [Helix(rng, 300 + i, first_row=0) for i in range(16)]
    counters = [0, 0]

    def filler():
        # Two of three fillers come from sixteen other tracks in rotation, the rest are untagged.
        counters[0] += 1
        if counters[0] % 3 == 0:
            return noise_cluster(rng)
        counters[1] += 1
        slot = counters[1] % len(filler_tracks)
        cluster = filler_tracks[slot].next_cluster(skip=0.0)
        if cluster is None:
            filler_tracks[slot] = Helix(rng, 300 + slot, first_row=0)
            cluster = filler_tracks[slot].next_cluster(skip=0.0)
        return cluster

    case.marker(0x200)
    for spacing in range(1, 14):
        single = Helix(rng, 1, first_row=20)
        pair = (Helix(rng, 7, first_row=40), Helix(rng, 9, first_row=40))
        stream = []
        for count in range(6):
            stream.append(single.next_cluster(skip=0.0))
            stream.extend(filler() for _ in range(spacing - 1))
        for count in range(12):
            stream.append(pair[count % 2].next_cluster(skip=0.0))
            stream.extend(filler() for _ in range(spacing - 1))
        case.clusters(stream)
        case.marker()
    return case


def minimal_cluster(tagged, track, row, pad, time, sigma_pad=0, sigma_time=0):
    return model.Cluster(tagged, track, row, pad, time, 9, 5, sigma_pad, sigma_time)


def case_contexts():
    # Prefix bins from the fourth on, and pad against time, share contexts, so short
    # clusters in one lane reuse contexts one and three cycles apart.
    case = Case("contexts", 4)
    rng = Random(case.seed)

    case.marker(0x300)
    case.clusters([minimal_cluster(0, 0, 100, 4000, 20000) for _ in range(48)])

    case.marker()
    tracks = list(range(64, 72))
    stream = [minimal_cluster(1, track, 100, 4000 + 64 * track, 20000) for track in tracks]
    for _ in range(6):
        stream.extend(minimal_cluster(1, track, 100, 4000 + 64 * track, 20000) for track in tracks)
    case.clusters(stream)

    case.marker()
    stream = []
    for i in range(64):
        extra = rng.integer(0, 4)
        stream.append(minimal_cluster(0, 0, 100, 4000, 20000, sigma_pad=(1 << extra) - 1 if extra else 0))
    case.clusters(stream)

    case.marker()
    stream = []
    for i in range(64):
        row = 127 if (i // 4) % 3 == 2 else 128
        stream.append(minimal_cluster(0, 0, row, 4000, 20000))
    case.clusters(stream)

    case.marker()
    stream = [minimal_cluster(1, 80 + i, 100, 4000 + 64 * i, 20000) for i in range(8)]
    for i in range(64):
        if i % 3 == 2:
            stream.append(minimal_cluster(0, 0, 100, 4000, 20000, sigma_time=rng.integer(0, 3)))
        else:
            track = 80 + (i * 5) % 8
            stream.append(minimal_cluster(1, track, 100, 4000 + 64 * (track - 80), 20000))
    case.clusters(spread_tracks(stream, rng)[0])
    case.marker()
    return case


def case_reference():
    case = Case("reference", 5)
    rng = Random(case.seed)

    def untagged(row, pad=None, time=None):
        cluster = noise_cluster(rng, row)
        if pad is not None:
            cluster.pad = pad
        if time is not None:
            cluster.time = time
        return cluster

    # discarded before the first marker
    case.cluster(untagged(40, 3000, 9000))
    case.cluster(Helix(rng, 21, first_row=40).next_cluster(skip=0.0))

    # frame 0: first lossless cluster after reset, then U1, U2, U3
    case.marker(0x400)
    case.cluster(untagged(40, 3010, 9010), track_bits=0x155)
    case.cluster(untagged(40, 3100, 9200))
    case.cluster(untagged(41, 3200, 9400), track_bits=0x1FF)
    case.cluster(untagged(40, 3300, 9600))

    # same row twice, tagged first cluster as reference, predicted cluster in between
    case.cluster(untagged(40, 3310, 9610))
    track = Helix(rng, 21, first_row=40)
    case.cluster(track.next_cluster(skip=0.0))
    case.cluster(untagged(41, 3400, 9700))
    case.cluster(untagged(41, 3390, 9720))
    case.cluster(model.Cluster(1, 21, 41, 3500, 9800, 50, 12, 2, 2))
    case.cluster(untagged(41, 3395, 9725))

    # lossless limits: wrap of the difference, magnitude 32768, row symbols of +-255
    case.cluster(untagged(90, 60000, 100))
    case.cluster(untagged(90, 100, 60000))
    case.cluster(untagged(90, 100 + 0x8000, 60000 - 0x8000))
    case.cluster(untagged(90, 100, 60000))
    case.cluster(untagged(255, 0, 0xFFFF))
    case.cluster(untagged(0, 0xFFFF, 0))
    case.cluster(model.Cluster(0, 0, 0, 0x8000, 0x8000, 4095, 1023, 15, 15), track_bits=0x0AA)
    case.cluster(model.Cluster(0, 0, 0, 0, 0, 0, 0, 0, 0))
    last_row = 77
    case.cluster(untagged(last_row, 5000, 30000))

    # frame 1: same row as the last lossless cluster, reference must be invalid
    case.marker()
    case.cluster(untagged(last_row, 5000, 30000))
    case.cluster(untagged(last_row, 5000, 30000))
    case.cluster(model.Cluster(1, 21, 42, 3600, 9900, 60, 15, 2, 3))

    # prediction limits on one track: saturating slopes and curvature, row jumps of 255
    for index in range(256):
        if index >> 4 in (0, 15):
            case.error_table[index] = 0xFFFFFFFF if index & 1 else 0x01FF01FF
    edge = 500
    for row, pad, time in ((0, 0, 0), (255, 0x7FFF, 0x8000), (0, 0xFFFF, 0x7FFF), (255, 0, 0),
                           (0, 0x8000, 0xFFFF), (255, 0x7FFF, 0), (255, 0x1234, 0x4321), (0, 0, 0)):
        case.cluster(model.Cluster(1, edge, row, pad, time, 1, 1, 0, 0))
        case.cluster(untagged(row))
        case.cluster(untagged(row))
    case.marker()

    # frame 2: first cluster after the marker untagged on the last reference row
    case.cluster(untagged(0, 0, 0))
    case.marker()

    # frame 3: one track long enough for its hit count to saturate at 255 and stay there
    for index in range(264):
        case.cluster(minimal_cluster(1, 77, 20 + index % 200, 20000 + 3 * index + rng.integer(0, 80),
                                     30000 + rng.integer(0, 80)))
    case.marker()
    return case


def case_markers():
    case = Case("markers", 6)
    rng = Random(case.seed)
    helix = Helix(rng, 33, first_row=10)

    case.cluster(noise_cluster(rng))
    case.cluster(helix.next_cluster(skip=0.0))
    case.cluster(noise_cluster(rng))
    case.marker(0x500, upper=0xDEADBEEFCAFE)

    case.clusters([helix.next_cluster(skip=0.0), noise_cluster(rng), noise_cluster(rng),
                   helix.next_cluster(skip=0.0), noise_cluster(rng)])
    case.marker(0xFFFFFFFF, upper=0xFFFFFFFFFFFF)
    case.marker(0x7)
    case.marker(0x6)
    case.marker(0x6)
    case.cluster(helix.next_cluster(skip=0.0))
    case.marker(0x12345678, upper=0x1)
    stream = [helix.next_cluster(skip=0.0)]
    stream.extend(noise_cluster(rng) for _ in range(LANES))
    case.clusters(stream)
    case.marker()
    case.clusters([noise_cluster(rng), helix.next_cluster(skip=0.0)])
    case.marker()
    case.marker()

    # clusters with every field drawn, until a lane flushes with its low register at 1016 or above
    while True:
        trial = [model.Cluster(rng.integer(0, 1), rng.integer(0, 511), rng.integer(0, 255), rng.integer(0, 0xFFFF),
                               rng.integer(0, 0xFFFF), rng.integer(0, 0xFFF), rng.integer(0, 0x3FF),
                               rng.integer(0, 15), rng.integer(0, 15)) for _ in range(2 * LANES)]
        words = case.words + [(0, model.pack_cluster(cluster)) for cluster in trial] + [(1, case.frame_number)]
        frame = model.encode(words, case.error_table, case.updates, LANES, trace=True).frames[-2]
        if max(flush_low(trace) for trace in frame.traces) >= 1016:
            break
    case.clusters(trial)
    case.marker()
    return case


def flush_low(trace):
    """Low register of a lane's coder when its flush starts, ten bits with the carries gone, from zero contexts."""
    contexts = {}
    coder_range = 510
    low = 0
    for bypass, value, address in trace:
        if bypass:
            low = ((low << 1) + (coder_range if value else 0)) & 0x3FF
            continue
        word = contexts.get(address, 0)
        state = word & 0x3F
        mps = (word >> 6) & 1
        range_lps = model.RANGE_TAB_LPS[state][(coder_range >> 6) & 3]
        coder_range -= range_lps
        if value != mps:
            low += coder_range
            coder_range = range_lps
            if state == 0:
                mps = 1 - mps
            state = model.TRANS_IDX_LPS[state]
        else:
            state = model.trans_idx_mps(state)
        contexts[address] = (mps << 6) | state
        while coder_range < 256:
            coder_range <<= 1
            low <<= 1
        low &= 0x3FF
    return low


def case_tables():
    case = Case("tables", 7)
    rng = Random(case.seed)
    tracks = [Helix(rng, 40 + i, first_row=0, last_row=20) for i in range(4)]
    traffic = []
    for helix in tracks:
        traffic.extend(helix.clusters())
    traffic.extend(noise_cluster(rng, row=rng.integer(0, 20)) for _ in range(8))
    traffic.sort(key=lambda cluster: (cluster.row, cluster.pad))
    traffic, _ = spread_tracks(traffic, rng)

    # Identical traffic in every frame, so each table change shows in the payload.
    case.updates.append((0, 0x00, table_entry(20, 20)))
    case.updates.append((0, 0xFF, table_entry(9, 9)))
    for lane in range(LANES):
        for kind in range(12):
            for bin_index in range(3):
                state = rng.integer(0, 62)
                value = (rng.integer(0, 1) << 7) | (rng.integer(0, 1) << 6) | state
                case.updates.append((1, 0x8000 + 512 * lane + (kind << 4) + bin_index, value))
    for index in range(0, 32):
        case.updates.append((2, index, table_entry(24 + index % 5, 30)))
    for lane in range(LANES):
        case.updates.append((2, 0x8000 + 512 * lane, 0x40 | 30))
        case.updates.append((2, 0x8000 + 512 * lane + (3 << 4), 0x7E))
    case.updates.sort(key=lambda update: update[0])

    for frame in range(5):
        case.marker(0x600 + frame)
        case.clusters(traffic)

    # Every track starts and is then predicted once, so each valid flag is set and read.
    case.marker(0x605)
    every_track = [minimal_cluster(1, track, 60 + track % 32, 3000 + 8 * track, 18000) for track in range(512)]
    case.clusters(every_track + every_track)
    case.marker()
    return case


def case_state_limit():
    # The coder never reaches pStateIdx 63, so only a loaded context holds it.
    # Frame 0 codes an LPS from state 63, frame 1 an MPS, whose next state is 62.
    case = Case("state_limit", 9)
    case.updates.append((0, 0x8000, 0x3F))
    case.marker(0xF2)
    case.cluster(model.Cluster(1, 3, 0, 0, 0, 0, 0, 0, 0))

    case.updates.append((1, 0x8000, 0x7F))
    case.marker()
    case.cluster(model.Cluster(1, 9, 0, 0, 0, 0, 0, 0, 0))
    case.clusters([model.Cluster(0, 0, 0, 0, 0, 0, 0, 0, 0) for _ in range(LANES - 1)])
    case.cluster(model.Cluster(1, 10, 0, 0, 0, 0, 0, 0, 0))
    case.marker()
    return case


CASES = (case_basic, case_workload, case_spacing, case_contexts, case_reference, case_markers, case_tables,
         case_state_limit)


# ---------------------------------------------------------------------------
# Lane case
# ---------------------------------------------------------------------------

def lane_bins():
    """Bins for one coder lane with context reuse at distances 1 to 5 and the pattern A, B, C, A.

    Whole clusters reuse contexts one, three and five or more cycles apart; distances of
    two and four cycles are reached only by driving a lane with bins directly.
    """
    rng = Random(8)
    addresses = [0x010, 0x123, 0x2F5, 0x3A0, 0x1FF, 0x200]
    bias = {address: (0.85 if i % 2 == 0 else 0.2) for i, address in enumerate(addresses)}
    bins = []

    def context_bin(address):
        bins.append((0, int(rng.chance(bias[address])), address))

    def bypass_bins(count):
        bins.extend((1, rng.integer(0, 1), 0) for _ in range(count))

    for distance in range(1, 6):
        for repeat in range(24):
            for address in addresses[:distance]:
                context_bin(address)
    for repeat in range(24):
        for address in (addresses[0], addresses[1], addresses[2], addresses[0]):
            context_bin(address)
        first = addresses[(repeat + 3) % 6]
        context_bin(first)
        context_bin(addresses[(repeat + 4) % 6])
        context_bin(addresses[(repeat + 5) % 6])
        context_bin(first)
    for distance in range(1, 6):
        for repeat in range(12):
            for address in addresses[:distance]:
                context_bin(address)
                bypass_bins(rng.integer(0, 3))
    for _ in range(600):
        if rng.chance(0.3):
            bypass_bins(1)
        else:
            context_bin(rng.choice(addresses[:rng.integer(1, 6)]))
    return bins


def write_lane_case(folder):
    bins = lane_bins()
    coder = model.ArithmeticEncoder()
    contexts = [0] * 1024
    for bypass, value, address in bins:
        if bypass:
            coder.encode_bypass(value)
        else:
            coder.encode_decision(contexts, address, value)
    coder.flush()
    words = coder.words()
    path = os.path.join(folder, "lane_contexts")
    os.makedirs(path, exist_ok=True)
    write_lines(os.path.join(path, "README"),
                ["Generated by model/gen_cases.py from seed 8 (coder lane bins); rebuild with make cases."])
    lines = []
    for position, (bypass, value, address) in enumerate(bins):
        last = int(position == len(bins) - 1)
        lines.append("%04x" % ((last << 15) | (bypass << 14) | (value << 13) | address))
    write_lines(os.path.join(path, "bins.hex"), lines)
    write_lines(os.path.join(path, "expect.hex"), ["%016x" % word for word in words])
    context_bins = sum(1 for bypass, _, _ in bins if not bypass)
    write_lines(os.path.join(path, "meta.hex"), ["%08x" % value for value in (len(bins), len(words), 1, context_bins)])
    return len(bins), context_bins, len(words)


# ---------------------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------------------

def lane_cycles_per_cluster(result):
    # Busiest lane of each frame, at one context bin or two bypass bins per cycle.
    busiest = 0
    for frame in result.frames:
        per_lane = [0] * result.lanes
        for coded in frame.clusters:
            per_lane[coded.lane] += coded.cycles
        busiest += max(per_lane) if frame.clusters else 0
    clusters = result.clusters()
    return busiest / clusters if clusters else 0.0


def context_reuse(result):
    """Shortest distance, in context bins and in lane cycles, between two uses of one context in a lane."""
    best_bins = None
    best_cycles = None
    result.reuse_histogram = [0] * 6
    for frame in result.frames:
        for trace in frame.traces or ():
            last = {}
            bins = 0
            cycles = 0
            pair_open = False
            for bypass, _, address in trace:
                if bypass:
                    if pair_open:
                        pair_open = False
                    else:
                        cycles += 1
                        pair_open = True
                    continue
                pair_open = False
                if address in last:
                    distance_bins = bins - last[address][0]
                    distance_cycles = cycles - last[address][1]
                    best_bins = distance_bins if best_bins is None else min(best_bins, distance_bins)
                    best_cycles = distance_cycles if best_cycles is None else min(best_cycles, distance_cycles)
                    if distance_cycles <= 5:
                        result.reuse_histogram[distance_cycles] += 1
                last[address] = (bins, cycles)
                bins += 1
                cycles += 1
    return best_bins, best_cycles


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(case, folder):
    result = model.encode(case.words, case.error_table, case.updates, LANES, trace=True)
    expect = result.expect_lines()
    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)

    write_lines(os.path.join(path, "README"),
                ["Generated by model/gen_cases.py from seed %d (case %s); rebuild with make cases." % (case.seed, case.name)])
    write_lines(os.path.join(path, "input.hex"), ["%021x" % ((flag << 80) | data) for flag, data in case.words])
    write_lines(os.path.join(path, "errtab.hex"), ["%08x" % entry for entry in case.error_table])
    write_lines(os.path.join(path, "expect.hex"), ["%017x" % ((tag << 64) | word) for tag, word in expect])
    if case.updates:
        write_lines(os.path.join(path, "updates.hex"),
                    ["%04x%04x%08x" % (frame, index, value) for frame, index, value in case.updates])
    else:
        write_lines(os.path.join(path, "updates.hex"), ["0000000000000000"])
    meta = [len(case.words), len(expect), len(result.frames), result.clusters(), result.bins,
            result.context_bins, LANES, len(case.updates)]
    write_lines(os.path.join(path, "meta.hex"), ["%08x" % value for value in meta])
    return result


def report(case, result):
    clusters = result.clusters()
    share = result.context_bins / result.bins if result.bins else 0.0
    per_cluster = result.bins / clusters if clusters else 0.0
    coded_all = [coded for frame in result.frames for coded in frame.clusters]
    modes = [sum(1 for coded in coded_all if coded.mode == mode) for mode in range(3)]
    gaps = [min_track_spacing([coded.cluster for coded in frame.clusters]) for frame in result.frames]
    gaps = [gap for gap in gaps if gap is not None]
    spacing = min(gaps) if gaps else "-"
    reuse_bins, reuse_cycles = context_reuse(result)
    print("%-10s %6d %7d %8.1f%% %8.1f %8.1f   %4d/%4d/%4d %7s %5s %5s %3d"
          % (case.name, clusters, result.bins, 100.0 * share, per_cluster, lane_cycles_per_cluster(result),
             modes[0], modes[1], modes[2], spacing, reuse_bins, reuse_cycles, result.discarded))
    print("%-10s context reuses 1 to 5 cycles apart: %s" % ("", " ".join(str(n) for n in result.reuse_histogram[1:])))


def generate(folder, quiet=False):
    if not quiet:
        print("%-10s %6s %7s %9s %8s %8s   %14s %7s %5s %5s %3s"
              % ("case", "clus", "bins", "context", "bins/cl", "cyc/cl", "U/F/P", "spacing", "reuse", "cyc", "disc"))
    for make in CASES:
        case = make()
        result = write_case(case, folder)
        if not quiet:
            report(case, result)
    bins, context_bins, words = write_lane_case(folder)
    if not quiet:
        print("%-10s %6s %7d %8.1f%%   lane bins, %d payload words" % ("lane_contexts", "", bins, 100.0 * context_bins / bins, words))


def made_here(folder):
    # Unit benches keep cases of their own generators beside these.
    readme = os.path.join(folder, "README")
    return os.path.isfile(readme) and "model/gen_cases.py" in open(readme).read()


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, quiet=True)
        expected = sorted(os.listdir(scratch))
        present = sorted(name for name in os.listdir(folder) if made_here(os.path.join(folder, name)))
        failures = []
        for name in sorted(set(expected) | set(present)):
            if name not in expected:
                failures.append("%s: not made by the generator" % name)
                continue
            if name not in present:
                failures.append("%s: missing" % name)
                continue
            files = sorted(os.listdir(os.path.join(scratch, name)))
            if sorted(os.listdir(os.path.join(folder, name))) != files:
                failures.append("%s: file list differs" % name)
            for file in files:
                ours = os.path.join(folder, name, file)
                if not os.path.exists(ours) or not filecmp.cmp(os.path.join(scratch, name, file), ours, shallow=False):
                    failures.append("%s/%s: differs from the generator's output" % (name, file))
    for failure in failures:
        print("FAIL " + failure)
    print("CASES %s (%d cases)" % ("FAIL" if failures else "PASS", len(expected)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Writes the test vectors from fixed seeds.")
    parser.add_argument("--out", default=CASES_FOLDER, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="regenerate in a scratch folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(0 if check(arguments.out) else 1)
    generate(arguments.out)


if __name__ == "__main__":
    main()
