# ---------------------------------------------------------------------------
# tcc_model.py    bit-exact reference encoder and decoder
# ---------------------------------------------------------------------------

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# ---------------------------------------------------------------------------
# Arithmetic coder tables (ITU-T H.264, tables 9-44 and 9-45)
# ---------------------------------------------------------------------------

RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158),  (90, 110, 130, 150),  (85, 104, 123, 142),  (81, 99, 117, 135),
    (77, 94, 111, 128),   (73, 89, 105, 122),   (69, 85, 100, 116),   (66, 80, 95, 110),
    (62, 76, 90, 104),    (59, 72, 86, 99),     (56, 69, 81, 94),     (53, 65, 77, 89),
    (51, 62, 73, 85),     (48, 59, 69, 80),     (46, 56, 66, 76),     (43, 53, 63, 72),
    (41, 50, 59, 69),     (39, 48, 56, 65),     (37, 45, 54, 62),     (35, 43, 51, 59),
    (33, 41, 48, 56),     (32, 39, 46, 53),     (30, 37, 43, 50),     (29, 35, 41, 48),
    (27, 33, 39, 45),     (26, 31, 37, 43),     (24, 30, 35, 41),     (23, 28, 33, 39),
    (22, 27, 32, 37),     (21, 26, 30, 35),     (20, 24, 29, 33),     (19, 23, 27, 31),
    (18, 22, 26, 30),     (17, 21, 25, 28),     (16, 20, 23, 27),     (15, 19, 22, 25),
    (14, 18, 21, 24),     (14, 17, 20, 23),     (13, 16, 19, 22),     (12, 15, 18, 21),
    (12, 14, 17, 20),     (11, 14, 16, 19),     (11, 13, 15, 18),     (10, 12, 15, 17),
    (10, 12, 14, 16),     (9, 11, 13, 15),      (9, 11, 12, 14),      (8, 10, 12, 14),
    (8, 9, 11, 13),       (7, 9, 11, 12),       (7, 9, 10, 12),       (7, 8, 10, 11),
    (6, 8, 9, 11),        (6, 7, 9, 10),        (6, 7, 8, 9),         (2, 2, 2, 2),
)

TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)


def trans_idx_mps(state):
    return min(state + 1, 62)


# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------

def wrap16(value):
    return value & MASK16


def s16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


class CodingError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cluster word
# ---------------------------------------------------------------------------

class Cluster:
    __slots__ = ("tagged", "track", "row", "pad", "time", "qtot", "qmax", "sigma_pad", "sigma_time")

    def __init__(self, tagged, track, row, pad, time, qtot, qmax, sigma_pad, sigma_time):
        self.tagged = tagged
        self.track = track
        self.row = row
        self.pad = pad
        self.time = time
        self.qtot = qtot
        self.qmax = qmax
        self.sigma_pad = sigma_pad
        self.sigma_time = sigma_time

    def fields(self):
        return tuple(getattr(self, name) for name in self.__slots__)

    def __repr__(self):
        return "Cluster(" + ", ".join("%s=%d" % (name, getattr(self, name)) for name in self.__slots__) + ")"


def pack_cluster(cluster):
    return ((cluster.tagged & 1) << 79
            | (cluster.track & 0x1FF) << 70
            | (cluster.row & 0xFF) << 62
            | (cluster.pad & MASK16) << 46
            | (cluster.time & MASK16) << 30
            | (cluster.qtot & 0xFFF) << 18
            | (cluster.qmax & 0x3FF) << 8
            | (cluster.sigma_pad & 0xF) << 4
            | (cluster.sigma_time & 0xF))


def unpack_cluster(data):
    return Cluster(
        tagged=(data >> 79) & 1,
        track=(data >> 70) & 0x1FF,
        row=(data >> 62) & 0xFF,
        pad=(data >> 46) & MASK16,
        time=(data >> 30) & MASK16,
        qtot=(data >> 18) & 0xFFF,
        qmax=(data >> 8) & 0x3FF,
        sigma_pad=(data >> 4) & 0xF,
        sigma_time=data & 0xF,
    )


# ---------------------------------------------------------------------------
# Binary arithmetic encoder
# ---------------------------------------------------------------------------

class ArithmeticEncoder:
    def __init__(self):
        self.range = 510
        self.low = 0
        self.first_bit = True
        self.outstanding = 0
        self.bits = []

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def encode_decision(self, contexts, address, bin_value):
        word = contexts[address]
        state = word & 0x3F
        mps = (word >> 6) & 1
        range_lps = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= range_lps
        if bin_value != mps:
            self.low += self.range
            self.range = range_lps
            if state == 0:
                mps = 1 - mps
            state = TRANS_IDX_LPS[state]
        else:
            state = trans_idx_mps(state)
        contexts[address] = (mps << 6) | state
        self.renormalize()

    def encode_bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def flush(self):
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)

    def words(self):
        bits = self.bits + [0] * (-len(self.bits) % 64)
        result = []
        for start in range(0, len(bits), 64):
            word = 0
            for bit in bits[start:start + 64]:
                word = (word << 1) | bit
            result.append(word)
        return result


# ---------------------------------------------------------------------------
# Binary arithmetic decoder
# ---------------------------------------------------------------------------

class ArithmeticDecoder:
    def __init__(self, words):
        self.bits = []
        for word in words:
            self.bits.extend((word >> (63 - i)) & 1 for i in range(64))
        self.position = 0
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.read_bit()

    def read_bit(self):
        # Reads past the substream return zero, as the padding does.
        bit = self.bits[self.position] if self.position < len(self.bits) else 0
        self.position += 1
        return bit

    def decode_decision(self, contexts, address):
        word = contexts[address]
        state = word & 0x3F
        mps = (word >> 6) & 1
        range_lps = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= range_lps
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = range_lps
            if state == 0:
                mps = 1 - mps
            state = TRANS_IDX_LPS[state]
        else:
            bin_value = mps
            state = trans_idx_mps(state)
        contexts[address] = (mps << 6) | state
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return bin_value

    def decode_bypass(self):
        self.offset = (self.offset << 1) | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def finish(self):
        # After the last bin the decoder has read exactly up to the flush's final 1 bit.
        end = self.position
        if end > len(self.bits) or self.bits[end - 1] != 1:
            raise CodingError("substream does not end in the flush stop bit")
        if any(self.bits[end:]):
            raise CodingError("nonzero bits after the flush")
        if len(self.bits) != end + (-end % 64):
            raise CodingError("substream length %d does not match its end at bit %d" % (len(self.bits), end))


# ---------------------------------------------------------------------------
# Bin interfaces
# ---------------------------------------------------------------------------

class BinWriter:
    def __init__(self, coder, contexts, half):
        self.coder = coder
        self.contexts = contexts
        self.half = half
        self.context_bins = 0
        self.bypass_bins = 0
        self.cycles = 0
        self.pair_open = False
        self.trace = None

    def context(self, context, value):
        address = (self.half << 9) | context
        if self.trace is not None:
            self.trace.append((0, value, address))
        self.coder.encode_decision(self.contexts, address, value)
        self.context_bins += 1
        self.cycles += 1
        self.pair_open = False
        return value

    def bypass(self, value):
        if self.trace is not None:
            self.trace.append((1, value, 0))
        self.coder.encode_bypass(value)
        self.bypass_bins += 1
        if self.pair_open:
            self.pair_open = False
        else:
            self.cycles += 1
            self.pair_open = True
        return value


class BinReader:
    def __init__(self, coder, contexts, half):
        self.coder = coder
        self.contexts = contexts
        self.half = half

    def context(self, context, value=None):
        return self.coder.decode_decision(self.contexts, (self.half << 9) | context)

    def bypass(self, value=None):
        return self.coder.decode_bypass()


# ---------------------------------------------------------------------------
# Binarization
# ---------------------------------------------------------------------------

KIND_TAGGED     = 0
KIND_FIRST      = 1
KIND_TRACK      = 2
KIND_ROW        = 3
KIND_PAD_P      = 4
KIND_TIME_P     = 5
KIND_PAD_L      = 6
KIND_TIME_L     = 7
KIND_QTOT       = 8
KIND_QMAX       = 9
KIND_SIGMA_PAD  = 10
KIND_SIGMA_TIME = 11

MAX_PREFIX = 40


# Time shares the pad contexts and sigma time the sigma pad contexts, and
# prefix bins from the fourth on share one context.
CONTEXT_KIND = {KIND_TIME_P: KIND_PAD_P, KIND_TIME_L: KIND_PAD_L, KIND_SIGMA_TIME: KIND_SIGMA_PAD}
LAST_PREFIX_CONTEXT = 3


def context_index(region, kind, bin_index):
    return (region << 8) | (CONTEXT_KIND.get(kind, kind) << 4) | min(bin_index, LAST_PREFIX_CONTEXT)


def unsigned_exp_golomb(io, region, kind, order, value=None):
    # One routine serves both directions: value None means decode.
    remaining = value
    result = 0
    bin_index = 0
    while True:
        wanted = None if value is None else int(remaining >= (1 << order))
        bit = io.context(context_index(region, kind, bin_index), wanted)
        bin_index += 1
        if not bit:
            break
        if bin_index > MAX_PREFIX:
            raise CodingError("Exp-Golomb prefix too long")
        result += 1 << order
        if value is not None:
            remaining -= 1 << order
        order += 1
    suffix = 0
    while order > 0:
        order -= 1
        wanted = None if value is None else (remaining >> order) & 1
        suffix = (suffix << 1) | io.bypass(wanted)
    return result + suffix


def signed_exp_golomb(io, region, kind, order, value=None):
    magnitude = unsigned_exp_golomb(io, region, kind, order, None if value is None else abs(value))
    if magnitude == 0:
        return 0
    negative = io.bypass(None if value is None else int(value < 0))
    return -magnitude if negative else magnitude


def code_flag(io, kind, value=None):
    return io.context(context_index(0, kind, 0), value)


def code_track(io, value=None):
    track = 0
    for bit in range(8, -1, -1):
        track = (track << 1) | io.bypass(None if value is None else (value >> bit) & 1)
    return track


# ---------------------------------------------------------------------------
# Track state and prediction
# ---------------------------------------------------------------------------

class TrackState:
    __slots__ = ("pos_pad", "pos_time", "slope_pad", "slope_time", "curv", "row", "hits")

    def __init__(self, pos_pad, pos_time, slope_pad, slope_time, curv, row, hits):
        self.pos_pad = pos_pad
        self.pos_time = pos_time
        self.slope_pad = slope_pad
        self.slope_time = slope_time
        self.curv = curv
        self.row = row
        self.hits = hits

    def words(self):
        return (
            (self.pos_pad << 16) | self.pos_time,
            (wrap16(self.slope_pad) << 16) | wrap16(self.slope_time),
            (wrap16(self.curv) << 16) | (self.row << 8) | self.hits,
        )


def start_state(row, pad, time):
    return TrackState(pad, time, 0, 0, 0, row, 1)


def predict(state, row):
    distance = row - state.row
    distance_squared = distance * distance
    pad_pred = wrap16(state.pos_pad
                      + wrap16((state.slope_pad * distance) >> 4)
                      + wrap16((state.curv * distance_squared) >> 12))
    time_pred = wrap16(state.pos_time + wrap16((state.slope_time * distance) >> 4))
    return distance, pad_pred, time_pred


def error_table_index(state, row):
    magnitude = min(abs(state.slope_pad), 32767)
    bucket = min(magnitude >> 9, 15)
    return (((row >> 4) & 0xF) << 4) | bucket


def quantize(residual, recip):
    return (residual * recip + 128) >> 8


def dequantize(quantized, step):
    return s16(quantized * step)


def update_state(state, row, pad_pred, time_pred, rq_pad, rq_time):
    gain = 3 if state.hits < 4 else 1
    return TrackState(
        pos_pad=wrap16(pad_pred + rq_pad),
        pos_time=wrap16(time_pred + rq_time),
        slope_pad=sat16(state.slope_pad + (rq_pad << gain)),
        slope_time=sat16(state.slope_time + (rq_time << gain)),
        curv=sat16(state.curv + rq_pad),
        row=row,
        hits=min(state.hits + 1, 255),
    )


def entry_fields(entry):
    return (entry >> 24) & 0xFF, (entry >> 16) & 0xFF, (entry >> 8) & 0xFF, entry & 0xFF


MODE_U = 0
MODE_F = 1
MODE_P = 2
MODE_NAMES = "UFP"


# ---------------------------------------------------------------------------
# Frame state shared by encoder and decoder
# ---------------------------------------------------------------------------

class FrameContext:
    def __init__(self):
        self.valid = set()
        self.states = {}
        self.ref_valid = False
        self.ref_row = 0
        self.ref_pad = 0
        self.ref_time = 0

    def lossless_reference(self, row):
        if self.ref_valid and self.ref_row == row:
            return self.ref_pad, self.ref_time
        return 0, 0

    def row_symbol(self, row):
        return row - self.ref_row if self.ref_valid else row

    def set_reference(self, row, pad, time):
        self.ref_valid = True
        self.ref_row = row
        self.ref_pad = pad
        self.ref_time = time


class CodedCluster:
    __slots__ = ("cluster", "mode", "lane", "pad", "time", "bins", "context_bins", "cycles")

    def __init__(self, cluster, mode, lane, pad, time):
        self.cluster = cluster
        self.mode = mode
        self.lane = lane
        self.pad = pad
        self.time = time
        self.bins = 0
        self.context_bins = 0
        self.cycles = 0

    def reconstructed(self):
        source = self.cluster
        return Cluster(source.tagged, source.track if source.tagged else 0, source.row, self.pad, self.time,
                       source.qtot, source.qmax, source.sigma_pad, source.sigma_time)


class Frame:
    def __init__(self, index, number, loads, lanes):
        self.index = index
        self.number = number
        self.loads = loads
        self.lanes = lanes
        self.clusters = []
        self.lane_words = [[] for _ in range(lanes)]
        self.traces = None
        self.closed = False

    def header(self):
        return (0xA << 60) | ((self.lanes & 0xF) << 56) | ((self.loads & MASK16) << 40) | (self.number & MASK32)

    def trailer(self):
        return (0xE << 60) | (len(self.clusters) & MASK32)


def chunk_header(lane, count, sequence):
    return (0xC << 60) | ((lane & 0xF) << 56) | ((count & 0xFF) << 48) | ((sequence & MASK16) << 32)


def apply_updates(updates, frame_index, error_table, contexts):
    count = 0
    for frame, index, value in updates:
        if frame != frame_index:
            continue
        if index < 256:
            error_table[index] = value & MASK32
        elif 0x8000 <= index < 0x8000 + 512 * len(contexts):
            lane, entry = divmod(index - 0x8000, 512)
            contexts[lane][((frame_index & 1) << 9) | entry] = value & 0xFF
        else:
            raise ValueError("update index %#x is outside the tables" % index)
        count += 1
    return count


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

class EncodeResult:
    def __init__(self, lanes):
        self.lanes = lanes
        self.frames = []
        self.discarded = 0
        self.bins = 0
        self.context_bins = 0
        self.lane_cycles = 0

    def clusters(self):
        return sum(len(frame.clusters) for frame in self.frames)

    def expect_lines(self):
        lines = []
        for frame in self.frames:
            lines.append((0, frame.header()))
            for lane in range(self.lanes):
                lines.extend((lane + 1, word) for word in frame.lane_words[lane])
            if frame.closed:
                lines.append((15, frame.trailer()))
        return lines

    def framed_words(self, chunk_words=8, interleave=False):
        """Legal output stream as (word, last) pairs.

        By default every lane in ascending order sends chunks of chunk_words. With interleave set,
        the lanes take turns and the chunk length cycles through 1 to chunk_words.
        """
        stream = []
        for frame in self.frames:
            stream.append((frame.header(), 0))
            chunks = []
            for lane in range(self.lanes):
                payload = frame.lane_words[lane]
                lane_chunks = []
                start = 0
                while start < len(payload):
                    length = (len(lane_chunks) % chunk_words) + 1 if interleave else chunk_words
                    lane_chunks.append(payload[start:start + length])
                    start += length
                chunks.append(lane_chunks)
            if interleave:
                order = []
                for turn in range(max(len(lane_chunks) for lane_chunks in chunks)):
                    order.extend((lane, turn) for lane in range(self.lanes) if turn < len(chunks[lane]))
            else:
                order = [(lane, turn) for lane in range(self.lanes) for turn in range(len(chunks[lane]))]
            for lane, turn in order:
                chunk = chunks[lane][turn]
                stream.append((chunk_header(lane, len(chunk), turn), 0))
                stream.extend((word, 0) for word in chunk)
            if frame.closed:
                stream.append((frame.trailer(), 1))
        return stream


class Encoder:
    def __init__(self, lanes=4, error_table=None, updates=(), trace=False):
        self.lanes = lanes
        self.error_table = list(error_table) if error_table is not None else [0] * 256
        self.updates = list(updates)
        self.loads = len(self.error_table) if error_table is not None else 0
        self.contexts = [[0] * 1024 for _ in range(lanes)]
        self.trace = trace
        self.result = EncodeResult(lanes)
        self.frame = None
        self.frame_count = 0

    # frame control
    def open_frame(self, number):
        index = self.frame_count
        self.loads += apply_updates(self.updates, index, self.error_table, self.contexts)
        other = ((index + 1) & 1) << 9
        for memory in self.contexts:
            memory[other:other + 512] = [0] * 512
        self.frame = Frame(index, number, self.loads, self.lanes)
        self.frame.traces = [[] for _ in range(self.lanes)] if self.trace else None
        self.frame_count += 1
        self.state = FrameContext()
        self.coders = [None] * self.lanes
        self.writers = [None] * self.lanes
        self.result.frames.append(self.frame)

    def close_frame(self):
        for lane in range(self.lanes):
            if self.coders[lane] is not None:
                self.coders[lane].flush()
                self.frame.lane_words[lane] = self.coders[lane].words()
        self.frame.closed = True

    def push(self, frame_flag, data):
        if frame_flag:
            if self.frame is not None:
                self.close_frame()
            self.open_frame(data & MASK32)
        elif self.frame is None:
            self.result.discarded += 1
        else:
            self.code_cluster(unpack_cluster(data))

    def run(self, words):
        for frame_flag, data in words:
            self.push(frame_flag, data)
        if self.frame is not None and self.frame.clusters:
            raise ValueError("the input must end with a marker, or the last frame's clusters are never flushed")
        return self.result

    # cluster coding
    def code_cluster(self, cluster):
        frame = self.frame
        state = self.state
        lane = len(frame.clusters) % self.lanes
        if self.coders[lane] is None:
            self.coders[lane] = ArithmeticEncoder()
            self.writers[lane] = BinWriter(self.coders[lane], self.contexts[lane], frame.index & 1)
            if frame.traces is not None:
                self.writers[lane].trace = frame.traces[lane]
        io = self.writers[lane]
        start = (io.context_bins, io.bypass_bins, io.cycles)
        io.pair_open = False
        row = cluster.row
        region = (row >> 7) & 1

        if not cluster.tagged:
            mode = MODE_U
        elif cluster.track in state.valid:
            mode = MODE_P
        else:
            mode = MODE_F

        code_flag(io, KIND_TAGGED, cluster.tagged)
        if cluster.tagged:
            code_flag(io, KIND_FIRST, int(mode == MODE_F))
            code_track(io, cluster.track)

        if mode == MODE_P:
            track_state = state.states[cluster.track]
            distance, pad_pred, time_pred = predict(track_state, row)
            recip_pad, step_pad, recip_time, step_time = entry_fields(
                self.error_table[error_table_index(track_state, row)])
            q_pad = quantize(s16(cluster.pad - pad_pred), recip_pad)
            q_time = quantize(s16(cluster.time - time_pred), recip_time)
            rq_pad = dequantize(q_pad, step_pad)
            rq_time = dequantize(q_time, step_time)
            signed_exp_golomb(io, 0, KIND_ROW, 0, distance)
            signed_exp_golomb(io, region, KIND_PAD_P, 0, q_pad)
            signed_exp_golomb(io, region, KIND_TIME_P, 0, q_time)
            new_state = update_state(track_state, row, pad_pred, time_pred, rq_pad, rq_time)
            state.states[cluster.track] = new_state
            pad, time = new_state.pos_pad, new_state.pos_time
        else:
            pad_pred, time_pred = state.lossless_reference(row)
            signed_exp_golomb(io, 0, KIND_ROW, 0, state.row_symbol(row))
            signed_exp_golomb(io, region, KIND_PAD_L, 3, s16(cluster.pad - pad_pred))
            signed_exp_golomb(io, region, KIND_TIME_L, 3, s16(cluster.time - time_pred))
            state.set_reference(row, cluster.pad, cluster.time)
            if mode == MODE_F:
                state.valid.add(cluster.track)
                state.states[cluster.track] = start_state(row, cluster.pad, cluster.time)
            pad, time = cluster.pad, cluster.time

        unsigned_exp_golomb(io, region, KIND_QTOT, 4, cluster.qtot)
        unsigned_exp_golomb(io, region, KIND_QMAX, 3, cluster.qmax)
        unsigned_exp_golomb(io, region, KIND_SIGMA_PAD, 0, cluster.sigma_pad)
        unsigned_exp_golomb(io, region, KIND_SIGMA_TIME, 0, cluster.sigma_time)

        coded = CodedCluster(cluster, mode, lane, pad, time)
        coded.context_bins = io.context_bins - start[0]
        coded.bins = coded.context_bins + io.bypass_bins - start[1]
        coded.cycles = io.cycles - start[2]
        frame.clusters.append(coded)
        self.result.bins += coded.bins
        self.result.context_bins += coded.context_bins
        self.result.lane_cycles += coded.cycles


def encode(words, error_table, updates=(), lanes=4, trace=False):
    return Encoder(lanes, error_table, updates, trace).run(words)


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

class DecodedFrame:
    def __init__(self, index, number, loads, lanes):
        self.index = index
        self.number = number
        self.loads = loads
        self.lanes = lanes
        self.clusters = []
        self.modes = []
        self.closed = False


class Decoder:
    def __init__(self, lanes=4, error_table=None, updates=()):
        self.lanes = lanes
        self.error_table = list(error_table) if error_table is not None else [0] * 256
        self.updates = list(updates)
        self.loads = len(self.error_table) if error_table is not None else 0
        self.contexts = [[0] * 1024 for _ in range(lanes)]
        self.frames = []

    def run(self, words):
        """Decodes a framed word stream, given as words or (word, last) pairs."""
        stream = [item if isinstance(item, tuple) else (item, None) for item in words]
        position = 0
        frame = None
        payload = None
        while position < len(stream):
            word, last = stream[position]
            position += 1
            tag = word >> 60
            if tag == 0xA:
                if frame is not None and not frame.closed:
                    raise CodingError("header of a new frame before the trailer of frame %d" % frame.index)
                if last:
                    raise CodingError("header marked last")
                if (word >> 56) & 0xF != self.lanes or (word >> 32) & 0xFF:
                    raise CodingError("malformed header %016x" % word)
                index = len(self.frames)
                self.loads += apply_updates(self.updates, index, self.error_table, self.contexts)
                if ((word >> 40) & MASK16) != (self.loads & MASK16):
                    raise CodingError("frame %d header counts %d table loads, expected %d"
                                      % (index, (word >> 40) & MASK16, self.loads & MASK16))
                frame = DecodedFrame(index, word & MASK32, (word >> 40) & MASK16, self.lanes)
                self.frames.append(frame)
                payload = [[] for _ in range(self.lanes)]
                sequences = [0] * self.lanes
            elif frame is None or frame.closed:
                raise CodingError("word %016x outside a frame" % word)
            elif tag == 0xC:
                lane = (word >> 56) & 0xF
                count = (word >> 48) & 0xFF
                sequence = (word >> 32) & MASK16
                if lane >= self.lanes or not 1 <= count <= 8 or word & MASK32 or last:
                    raise CodingError("malformed chunk header %016x" % word)
                if sequence != sequences[lane]:
                    raise CodingError("lane %d chunk %d arrived as number %d" % (lane, sequences[lane], sequence))
                sequences[lane] += 1
                if position + count > len(stream):
                    raise CodingError("chunk runs past the end of the stream")
                for word, last in stream[position:position + count]:
                    if last:
                        raise CodingError("payload word marked last")
                    payload[lane].append(word)
                position += count
            elif tag == 0xE:
                if (word >> 32) & 0xFFFFFFF or last == 0:
                    raise CodingError("malformed trailer %016x" % word)
                self.decode_frame(frame, payload, word & MASK32)
                frame.closed = True
            else:
                raise CodingError("unexpected word %016x" % word)
        return self.frames

    def decode_frame(self, frame, payload, count):
        half = frame.index & 1
        other = (1 - half) << 9
        for memory in self.contexts:
            memory[other:other + 512] = [0] * 512
        coders = []
        readers = []
        for lane in range(self.lanes):
            dealt = len(range(lane, count, self.lanes))
            if dealt == 0:
                if payload[lane]:
                    raise CodingError("lane %d sent payload without clusters" % lane)
                coders.append(None)
                readers.append(None)
                continue
            if not payload[lane]:
                raise CodingError("lane %d sent no payload for %d clusters" % (lane, dealt))
            coder = ArithmeticDecoder(payload[lane])
            coders.append(coder)
            readers.append(BinReader(coder, self.contexts[lane], half))
        state = FrameContext()
        for number in range(count):
            cluster, mode = self.decode_cluster(readers[number % self.lanes], state)
            frame.clusters.append(cluster)
            frame.modes.append(mode)
        for coder in coders:
            if coder is not None:
                coder.finish()

    def decode_cluster(self, io, state):
        tagged = code_flag(io, KIND_TAGGED)
        track = 0
        mode = MODE_U
        if tagged:
            mode = MODE_F if code_flag(io, KIND_FIRST) else MODE_P
            track = code_track(io)
            if (mode == MODE_P) != (track in state.valid):
                raise CodingError("track %d coded as %s against its valid flag" % (track, MODE_NAMES[mode]))

        if mode == MODE_P:
            track_state = state.states[track]
            distance = signed_exp_golomb(io, 0, KIND_ROW, 0)
            row = track_state.row + distance
            if not 0 <= row <= 255:
                raise CodingError("row %d out of range" % row)
            region = (row >> 7) & 1
            _, pad_pred, time_pred = predict(track_state, row)
            _, step_pad, _, step_time = entry_fields(self.error_table[error_table_index(track_state, row)])
            q_pad = signed_exp_golomb(io, region, KIND_PAD_P, 0)
            q_time = signed_exp_golomb(io, region, KIND_TIME_P, 0)
            new_state = update_state(track_state, row, pad_pred, time_pred,
                                     dequantize(q_pad, step_pad), dequantize(q_time, step_time))
            state.states[track] = new_state
            pad, time = new_state.pos_pad, new_state.pos_time
        else:
            symbol = signed_exp_golomb(io, 0, KIND_ROW, 0)
            row = state.ref_row + symbol if state.ref_valid else symbol
            if not 0 <= row <= 255:
                raise CodingError("row %d out of range" % row)
            region = (row >> 7) & 1
            pad_pred, time_pred = state.lossless_reference(row)
            pad = wrap16(pad_pred + signed_exp_golomb(io, region, KIND_PAD_L, 3))
            time = wrap16(time_pred + signed_exp_golomb(io, region, KIND_TIME_L, 3))
            state.set_reference(row, pad, time)
            if mode == MODE_F:
                state.valid.add(track)
                state.states[track] = start_state(row, pad, time)

        qtot = unsigned_exp_golomb(io, region, KIND_QTOT, 4)
        qmax = unsigned_exp_golomb(io, region, KIND_QMAX, 3)
        sigma_pad = unsigned_exp_golomb(io, region, KIND_SIGMA_PAD, 0)
        sigma_time = unsigned_exp_golomb(io, region, KIND_SIGMA_TIME, 0)
        if qtot > 0xFFF or qmax > 0x3FF or sigma_pad > 0xF or sigma_time > 0xF:
            raise CodingError("field out of range")
        return Cluster(tagged, track, row, pad, time, qtot, qmax, sigma_pad, sigma_time), mode


def decode(words, error_table, updates=(), lanes=4):
    return Decoder(lanes, error_table, updates).run(words)


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    import os
    inputs = read_hex(os.path.join(folder, "input.hex"))
    words = [((value >> 80) & 1, value & ((1 << 80) - 1)) for value in inputs]
    error_table = read_hex(os.path.join(folder, "errtab.hex"))
    meta = read_hex(os.path.join(folder, "meta.hex"))
    update_lines = read_hex(os.path.join(folder, "updates.hex"))[:meta[7]]
    updates = [((value >> 48) & MASK16, (value >> 32) & MASK16, value & MASK32) for value in update_lines]
    expect = [((value >> 64) & 0xF, value & MASK64) for value in read_hex(os.path.join(folder, "expect.hex"))]
    return words, error_table, updates, expect, meta
