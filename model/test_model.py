#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py    reference model self-test on every case
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tcc_model as model
from gen_cases import CASES_FOLDER

failures = []


def fail(case, message):
    failures.append("%s: %s" % (case, message))


# ---------------------------------------------------------------------------
# Coder tables
# ---------------------------------------------------------------------------

def check_tables():
    table = model.RANGE_TAB_LPS
    if len(table) != 64 or len(model.TRANS_IDX_LPS) != 64:
        fail("tables", "wrong table size")
    for state in range(63):
        row = table[state]
        if list(row) != sorted(row) or (state < 62 and any(a < b for a, b in zip(row, table[state + 1]))):
            fail("tables", "rangeTabLPS not monotonic at state %d" % state)
        if model.TRANS_IDX_LPS[state] > state:
            fail("tables", "transIdxLPS(%d) above its state" % state)


# ---------------------------------------------------------------------------
# Decoder against the input clusters
# ---------------------------------------------------------------------------

def compare_decoded(name, result, decoded, label):
    if len(decoded) != len(result.frames):
        fail(name, "%s: %d frames decoded, %d sent" % (label, len(decoded), len(result.frames)))
        return
    for sent, frame in zip(result.frames, decoded):
        if (frame.number, frame.loads, frame.closed) != (sent.number, sent.loads & 0xFFFF, sent.closed):
            fail(name, "%s: frame %d header or trailer differs" % (label, sent.index))
        if len(frame.clusters) != len(sent.clusters):
            fail(name, "%s: frame %d has %d clusters, %d sent"
                 % (label, sent.index, len(frame.clusters), len(sent.clusters)))
            continue
        for position, (coded, cluster, mode) in enumerate(zip(sent.clusters, frame.clusters, frame.modes)):
            source = coded.cluster
            exact = ("tagged", "row", "qtot", "qmax", "sigma_pad", "sigma_time")
            wrong = [field for field in exact if getattr(source, field) != getattr(cluster, field)]
            if cluster.track != (source.track if source.tagged else 0):
                wrong.append("track")
            if mode != coded.mode:
                wrong.append("mode")
            if coded.mode == model.MODE_P:
                expected_pad, expected_time = coded.pad, coded.time
            else:
                expected_pad, expected_time = source.pad, source.time
            if (cluster.pad, cluster.time) != (expected_pad, expected_time):
                wrong.append("pad/time")
            if wrong:
                fail(name, "%s: frame %d cluster %d: %s differ (%r against %r)"
                     % (label, sent.index, position, ", ".join(wrong), cluster, source))
                return


def check_case(name, corrupt=False):
    folder = os.path.join(CASES_FOLDER, name)
    words, error_table, updates, expect, meta = model.read_case(folder)
    result = model.encode(words, error_table, updates, meta[6])

    if result.expect_lines() != expect:
        fail(name, "expect.hex differs from the model's output")
    figures = [len(words), len(expect), len(result.frames), result.clusters(), result.bins,
               result.context_bins, meta[6], len(updates)]
    if figures != meta:
        fail(name, "meta.hex %s, model %s" % (meta, figures))

    for label, stream in (("ascending chunks of 8", result.framed_words()),
                          ("interleaved chunks of 1 to 8", result.framed_words(8, interleave=True))):
        if corrupt:
            stream = corrupted(stream)
        try:
            decoded = model.decode(stream, error_table, updates, meta[6])
        except model.CodingError as error:
            fail(name, "%s: decoder stopped: %s" % (label, error))
            continue
        compare_decoded(name, result, decoded, label)
    return result


def corrupted(stream):
    # Flip one bit in the middle of the first payload word.
    stream = list(stream)
    for position, (word, last) in enumerate(stream):
        if word >> 60 == 0xC:
            stream[position + 1] = (stream[position + 1][0] ^ (1 << 40), 0)
            break
    return stream


# ---------------------------------------------------------------------------
# Properties of single cases
# ---------------------------------------------------------------------------

def check_frame_halves(result):
    # Frames 0 to 4 carry identical traffic: context loads reach frames 1 and 2 only,
    # and the error table change before frame 2 stays.
    payload = [frame.lane_words for frame in result.frames]
    if payload[3] != payload[4]:
        fail("tables", "frames 3 and 4 differ, so loaded contexts outlived their frame")
    if payload[0] == payload[1] or payload[1] == payload[3] or payload[2] == payload[3]:
        fail("tables", "a context load left no trace in its frame")
    if payload[0] == payload[3]:
        fail("tables", "the error table change left no trace")


def check_lane_case(name, corrupt=False):
    # Bins straight into one lane, decoded with the contexts that the file names.
    folder = os.path.join(CASES_FOLDER, name)
    bins = model.read_hex(os.path.join(folder, "bins.hex"))
    words = model.read_hex(os.path.join(folder, "expect.hex"))
    meta = model.read_hex(os.path.join(folder, "meta.hex"))
    if corrupt:
        words[0] ^= 1 << 40
    if meta != [len(bins), len(words), 1, sum(1 for line in bins if not line >> 14 & 1)] or not bins[-1] >> 15:
        fail(name, "meta.hex or the last-bin flag does not match bins.hex")
    decoder = model.ArithmeticDecoder(words)
    contexts = [0] * 1024
    try:
        for position, line in enumerate(bins):
            bypass, value, address = (line >> 14) & 1, (line >> 13) & 1, line & 0x3FF
            decoded = decoder.decode_bypass() if bypass else decoder.decode_decision(contexts, address)
            if decoded != value:
                fail(name, "bin %d decoded as %d" % (position, decoded))
                return
        decoder.finish()
    except model.CodingError as error:
        fail(name, "decoder stopped: %s" % error)
    print("%-10s %5d bins, %d payload words" % (name, len(bins), len(words)))


def check_detection():
    # A flipped payload bit must be caught, by the decoder or by the comparison.
    folder = os.path.join(CASES_FOLDER, "workload")
    words, error_table, updates, _, meta = model.read_case(folder)
    result = model.encode(words, error_table, updates, meta[6])
    stream = corrupted(result.framed_words())
    try:
        decoded = model.decode(stream, error_table, updates, meta[6])
    except model.CodingError:
        return
    before = len(failures)
    compare_decoded("detection", result, decoded, "corrupted")
    if len(failures) == before:
        fail("detection", "a corrupted stream decoded to the sent clusters")
    else:
        del failures[before:]


def made_here(folder):
    # Unit benches keep cases of their own generators beside these.
    readme = os.path.join(folder, "README")
    return os.path.isfile(readme) and "model/gen_cases.py" in open(readme).read()


def main():
    parser = argparse.ArgumentParser(description="Encodes and decodes every case and checks the reconstruction.")
    parser.add_argument("--corrupt", action="store_true", help="flip one payload bit before decoding")
    arguments = parser.parse_args()

    check_tables()
    names = sorted(name for name in os.listdir(CASES_FOLDER) if made_here(os.path.join(CASES_FOLDER, name)))
    if not names:
        fail("cases", "no case in %s" % CASES_FOLDER)
    for name in names:
        if os.path.exists(os.path.join(CASES_FOLDER, name, "bins.hex")):
            check_lane_case(name, arguments.corrupt)
            continue
        try:
            result = check_case(name, arguments.corrupt)
        except (OSError, ValueError, IndexError) as error:
            fail(name, "cannot run: %s" % error)
            continue
        if name == "tables":
            check_frame_halves(result)
        print("%-10s %5d clusters %7d bins %5.1f%% context %5.1f bins per cluster"
              % (name, result.clusters(), result.bins,
                 100.0 * result.context_bins / max(result.bins, 1), result.bins / max(result.clusters(), 1)))
    check_detection()

    for failure in failures:
        print("FAIL " + failure)
    print("MODEL %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
