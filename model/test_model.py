#!/usr/bin/env python3
"""Unit tests of the reference model and of the generated testbench cases."""

import itertools
import os
import random
import struct
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gazelle_model as gm
import gen_cases


def check_round_trip(beats, coded, tail):
    try:
        decoded = gm.decode_brick(coded, tail)
    except ValueError as error:
        raise AssertionError("decode failed: %s" % error)
    if decoded != beats:
        first = next(b for b in range(min(len(beats), len(decoded))) if beats[b] != decoded[b]) \
            if len(beats) == len(decoded) else None
        raise AssertionError("decoded brick differs (beats %d/%d, first difference at %s)"
                             % (len(decoded), len(beats), first))


def round_trip(test, beats):
    encoder = gm.BrickEncoder(beats, trace=True)
    check_round_trip(beats, encoder.coded, encoder.tail)
    return encoder


def float_bits(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line[0] in "fF":
                break
            lines.append(line)
    return lines


def reassemble(words_of_tid):
    """Splits one tid's words into substreams at TLAST, keeping the tkeep bytes."""
    streams = []
    current = bytearray()
    for keep, last, data in words_of_tid:
        width = bin(keep).count("1")
        assert keep == (1 << width) - 1 and width >= 1
        assert last or width == 16
        current += data.to_bytes(16, "little")[:width]
        if last:
            streams.append(bytes(current))
            current = bytearray()
    assert not current, "words after the last TLAST"
    return streams


class ArithmeticTest(unittest.TestCase):
    def test_map_keeps_float_order(self):
        ordered = [0xFF80_0000, 0xFF7F_FFFF, float_bits(-1.0), 0x8080_0000, 0x807F_FFFF,
                   0x8000_0001, 0x8000_0000, 0x0000_0000, 0x0000_0001, 0x007F_FFFF,
                   0x0080_0000, float_bits(1e-3), float_bits(1.0), 0x7F7F_FFFF, 0x7F80_0000]
        mapped = [gm.map_float(bits) for bits in ordered]
        self.assertEqual(mapped, sorted(mapped))
        self.assertEqual(len(set(mapped)), len(mapped))
        for bits in ordered + [0x7FC0_0001, 0xFFFF_FFFF, 0x7F80_0001]:
            self.assertEqual(gm.unmap_float(gm.map_float(bits)), bits)

    def test_classify(self):
        self.assertEqual(gm.classify(0), (0, 0, 0))
        self.assertEqual(gm.classify(1), (1, 0, 0))
        self.assertEqual(gm.classify(gm.MASK32), (1, 1, 0))
        self.assertEqual(gm.classify(6), (3, 0, 2))
        self.assertEqual(gm.classify((-6) & gm.MASK32), (3, 1, 2))
        self.assertEqual(gm.classify(0x7FFF_FFFF), (31, 0, 0x3FFF_FFFF))
        self.assertEqual(gm.classify(0x8000_0000), (32, 1, 0))
        for d in (0, 1, 5, 0x8000_0000, 0x7FFF_FFFF, 0x8000_0001, gm.MASK32):
            self.assertEqual(gm.residual_of(*gm.classify(d)), d)

    def test_predictor_outside_brick_is_zero(self):
        u = list(range(1, 2 * gm.PLANE_VALUES + 1))
        self.assertEqual(gm.predict(u, 0), 0)
        self.assertEqual(gm.predict(u, 5), u[4])
        self.assertEqual(gm.predict(u, 64), u[0])
        i = gm.PLANE_VALUES + 64 + 1
        expected = (u[i - 1] + u[i - 64] + u[i - 4096] - u[i - 65] - u[i - 4097] - u[i - 4160]
                    + u[i - 4161]) & gm.MASK32
        self.assertEqual(gm.predict(u, i), expected)

    def test_frequency_halving(self):
        model = gm.FrequencyModel()
        for n in range(126):
            model.update(5)
        self.assertEqual(model.total, 33 + 126 * 32)
        self.assertEqual(model.halvings, 0)
        model.update(5)
        self.assertEqual(model.halvings, 1)
        self.assertEqual(model.counts[5], (1 + 127 * 32 + 1) // 2)
        self.assertEqual(model.counts[0], 1)
        self.assertEqual(model.total, sum(model.counts))

    def test_frequency_zero_is_asserted(self):
        model = gm.FrequencyModel()
        model.counts[7] = 0
        model.total -= 1
        with self.assertRaises(AssertionError):
            model.lookup(7)

    def test_words(self):
        self.assertEqual(gm.words(b"\x00"), [(1, 1, 0)])
        self.assertEqual(gm.words(bytes(range(16))),
                         [(0xFFFF, 1, int.from_bytes(bytes(range(16)), "little"))])
        packed = gm.words(bytes(range(17)))
        self.assertEqual([(keep, last) for keep, last, _ in packed], [(0xFFFF, 0), (0x0001, 1)])
        self.assertEqual(packed[0][2] & 0xFF, 0)
        self.assertEqual(packed[0][2] >> 120, 15)
        self.assertEqual(packed[1][2], 16)

    def test_coded_bytes_equal_exact_low(self):
        # The emitted bytes must equal the infinite-precision low, which is tracked here
        # without cache, pending count or carry handling.
        for beats in (gen_cases.field_brick(0, 700, 0, 1), gen_cases.long_run_brick(2, 300),
                      gen_cases.top_class_brick(64)):
            values = gm.beats_to_values(beats)
            u = [gm.map_float(v) for v in values]
            model = gm.FrequencyModel()
            exact_low = 0
            range_ = gm.MASK32
            shifts = 0
            for i in range(len(u)):
                k = gm.classify((u[i] - gm.predict(u, i)) & gm.MASK32)[0]
                cum, freq, _ = model.lookup(k)
                step = (range_ >> 20) << 8
                exact_low += step * cum
                range_ = range_ - step * cum if k == 32 else step * freq
                model.update(k)
                while range_ < 1 << 24:
                    range_ <<= 8
                    exact_low <<= 8
                    shifts += 1
            exact_low <<= 40
            shifts += 5
            coded = gm.encode_brick(beats)[0][:-6]
            self.assertEqual(len(coded), shifts)
            self.assertEqual(exact_low & ((1 << 40) - 1), 0)
            self.assertEqual(int.from_bytes(coded, "big"), exact_low >> 40)


class ReviewCaseTest(unittest.TestCase):
    def test_unseen_class_after_first_halving(self):
        beats = gen_cases.crossing_brick(220)
        encoder = round_trip(self, beats)
        symbols = encoder.symbols
        first_halving = next(i for i in range(1, len(symbols))
                             if symbols[i][5] < symbols[i - 1][5])
        first_seen = {}
        for i, symbol in enumerate(symbols):
            first_seen.setdefault(symbol[0], i)
        late = [k for k, i in first_seen.items() if i > first_halving]
        self.assertTrue(late, "no class appears first after the first halving")
        for k in late:
            self.assertEqual(symbols[first_seen[k]][4], 1)
        self.assertGreaterEqual(encoder.halvings, 1)

    def test_zero_crossing_in_later_plane(self):
        beats = gen_cases.crossing_brick(220)
        values = gm.beats_to_values(beats)
        i = 12 * 64 + 12
        self.assertEqual(values[i + gm.PLANE_VALUES], float_bits(1e-3))
        self.assertEqual(values[i + 2 * gm.PLANE_VALUES], float_bits(-1e-3))
        encoder = round_trip(self, beats)
        self.assertGreaterEqual(encoder.symbols[8 * 64 + 8 + 2 * gm.PLANE_VALUES][0], 31)

    def test_all_ones_brick_then_normal_brick(self):
        ones = gen_cases.all_ones_brick()
        normal = gen_cases.field_brick(1, gm.PLANE_BEATS, 0, 210)
        first = round_trip(self, ones)
        self.assertEqual(set(symbol[0] for symbol in first.symbols), {0})
        self.assertEqual(first.tail, b"\x00")
        self.assertEqual(gm.words(first.tail), [(1, 1, 0)])
        second = round_trip(self, normal)

        coded_words = gm.words(first.coded) + gm.words(second.coded)
        tail_words = gm.words(first.tail) + gm.words(second.tail)
        coded_streams = reassemble(coded_words)
        tail_streams = reassemble(tail_words)
        self.assertEqual(len(coded_streams), 2)
        self.assertEqual(len(tail_streams), 2)
        self.assertEqual(gm.decode_brick(coded_streams[0], tail_streams[0]), ones)
        self.assertEqual(gm.decode_brick(coded_streams[1], tail_streams[1]), normal)

    def test_long_pending_run(self):
        encoder = round_trip(self, gen_cases.long_run_brick(230))
        self.assertGreaterEqual(encoder.longest_run, 100)

    def test_top_class_brick(self):
        # With class 32 on top of the range and absorbing the remainder, a brick of class 32
        # alone costs about 0.01 bit a value and pins the top of the range, so its pending run
        # stays short. The long run comes from the steered brick above.
        encoder = round_trip(self, gen_cases.top_class_brick())
        self.assertEqual(set(symbol[0] for symbol in encoder.symbols), {32})
        self.assertEqual(set(symbol[1] for symbol in encoder.symbols), {1})
        self.assertLess(len(encoder.coded), 32)

    def test_special_floats(self):
        round_trip(self, gen_cases.specials_brick(200))
        specials = gen_cases.SPECIAL_FLOATS
        values = [specials[(7 * i) % len(specials)] for i in range(4 * 300)]
        round_trip(self, gm.values_to_beats(values))
        for bits in specials:
            round_trip(self, gm.values_to_beats([bits] * 4 * 20))

    def test_partial_last_plane(self):
        for count in (1500, 1025, 2047):
            beats = gen_cases.field_brick(3, count, 0, count)
            encoder = round_trip(self, beats)
            planes = (count + 1023) // 1024
            self.assertEqual(encoder.coded[-6:],
                             planes.to_bytes(4, "little")
                             + (count - 1024 * (planes - 1)).to_bytes(2, "little"))

    def test_one_beat_bricks(self):
        rnd = random.Random(7)
        for n in range(50):
            beat = rnd.getrandbits(128) if n % 2 else gen_cases.field_brick(n % 4, 1, 0, n)[0]
            encoder = round_trip(self, [beat])
            self.assertEqual(encoder.coded[-6:], bytes([1, 0, 0, 0, 1, 0]))
        round_trip(self, [0])
        round_trip(self, [(1 << 128) - 1])

    def test_random_bricks(self):
        rnd = random.Random(11)
        for n in range(4):
            count = rnd.randint(1, 1100)
            round_trip(self, [rnd.getrandbits(128) for _ in range(count)])

    def test_corrupt_coded_byte_fails(self):
        beats = gen_cases.field_brick(0, 300, 0, 9)
        coded, tail = gm.encode_brick(beats)
        check_round_trip(beats, coded, tail)
        damaged = bytearray(coded)
        damaged[len(coded) // 2] ^= 0x10
        with self.assertRaises(AssertionError):
            check_round_trip(beats, bytes(damaged), tail)
        damaged_tail = bytearray(tail)
        damaged_tail[3] ^= 0x01
        with self.assertRaises(AssertionError):
            check_round_trip(beats, coded, bytes(damaged_tail))


def case_lane_bricks(name):
    lane_bricks = {}
    current = {}
    for line in read_hex(os.path.join(gen_cases.CASES, name, "beats.hex")):
        lane = int(line[0], 16)
        current.setdefault(lane, []).append(int(line[2:], 16))
        if int(line[1], 16) & 1:
            lane_bricks.setdefault(lane, []).append(current.pop(lane))
    return lane_bricks


# W, N, B, NW, WB, NB, NWB as distances back in brick order
NEIGHBOR_NAMES = ("W", "N", "B", "NW", "WB", "NB", "NWB")
NEIGHBOR_DISTANCES = (1, gm.ROW_VALUES, gm.PLANE_VALUES, gm.ROW_VALUES + 1, gm.PLANE_VALUES + 1,
                      gm.PLANE_VALUES + gm.ROW_VALUES, gm.PLANE_VALUES + gm.ROW_VALUES + 1)
TRIPLES = list(itertools.combinations(range(len(NEIGHBOR_NAMES)), 3))


def unseen_neighbor_patterns(bricks):
    """Bit patterns of three neighbors that no value with all seven neighbors inside its brick
    shows, as (triple, pattern, bit mask) for each triple of neighbors and each of the eight
    patterns that some bit position lacks."""
    seen = {(triple, pattern): 0 for triple in TRIPLES for pattern in range(8)}
    for brick in bricks:
        u = [gm.map_float(value) for value in gm.beats_to_values(brick)]
        for i in range(gm.PLANE_VALUES, len(u)):
            if i % gm.ROW_VALUES == 0 or (i // gm.ROW_VALUES) % gm.ROW_VALUES == 0:
                continue
            neighbors = [u[i - distance] for distance in NEIGHBOR_DISTANCES]
            for triple in TRIPLES:
                a, b, c = (neighbors[n] for n in triple)
                for pattern in range(8):
                    bits = ((a if pattern & 1 else ~a) & (b if pattern & 2 else ~b)
                            & (c if pattern & 4 else ~c))
                    seen[(triple, pattern)] |= bits & gm.MASK32
            if i % gm.ROW_VALUES == 1 and all(mask == gm.MASK32 for mask in seen.values()):
                return []
    return [("/".join(NEIGHBOR_NAMES[n] for n in triple), pattern, ~mask & gm.MASK32)
            for (triple, pattern), mask in seen.items() if mask != gm.MASK32]


class CaseFileTest(unittest.TestCase):
    def test_cases_round_trip(self):
        names = sorted(os.listdir(gen_cases.CASES))
        self.assertEqual(set(names), {"workload", "specials", "serial", "short", "stall_spacing",
                                      "tail_boundary"})
        for name in names:
            folder = os.path.join(gen_cases.CASES, name)
            with self.subTest(case=name):
                lane_bricks = {}
                current = {}
                for line in read_hex(os.path.join(folder, "beats.hex")):
                    self.assertEqual(len(line), 34)
                    lane = int(line[0], 16)
                    flags = int(line[1], 16)
                    current.setdefault(lane, []).append(int(line[2:], 16))
                    if flags & 1:
                        lane_bricks.setdefault(lane, []).append(current.pop(lane))
                self.assertEqual(current, {})

                words_by_tid = {}
                for line in read_hex(os.path.join(folder, "expect.hex")):
                    self.assertEqual(len(line), 38)
                    tid = int(line[0], 16)
                    words_by_tid.setdefault(tid, []).append(
                        (int(line[2:6], 16), int(line[1], 16) & 1, int(line[6:], 16)))

                for lane, bricks in lane_bricks.items():
                    expected_coded = []
                    expected_tail = []
                    for brick in bricks:
                        coded, tail = gm.encode_brick(brick)
                        expected_coded += gm.words(coded)
                        expected_tail += gm.words(tail)
                    self.assertEqual(words_by_tid.pop(2 * lane), expected_coded)
                    self.assertEqual(words_by_tid.pop(2 * lane + 1), expected_tail)

                    coded_streams = reassemble(expected_coded)
                    tail_streams = reassemble(expected_tail)
                    self.assertEqual(len(coded_streams), len(bricks))
                    self.assertEqual(len(tail_streams), len(bricks))
                    for brick, coded, tail in zip(bricks, coded_streams, tail_streams):
                        check_round_trip(brick, coded, tail)
                self.assertEqual(words_by_tid, {})

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            saved = gen_cases.CASES
            gen_cases.CASES = folder
            try:
                with open(os.devnull, "w") as quiet:
                    stdout = sys.stdout
                    sys.stdout = quiet
                    try:
                        gen_cases.main()
                    finally:
                        sys.stdout = stdout
            finally:
                gen_cases.CASES = saved
            for name in sorted(os.listdir(folder)):
                for file_name in ("beats.hex", "expect.hex", "info.txt"):
                    with open(os.path.join(folder, name, file_name)) as fresh, \
                            open(os.path.join(gen_cases.CASES, name, file_name)) as kept:
                        self.assertEqual(fresh.read(), kept.read(), "%s/%s" % (name, file_name))

    # Every bit of every adder in the predictor needs values whose neighbors in the previous
    # plane disagree, on each lane. Smooth fields agree in their upper bits, so they leave
    # patterns out.
    def test_specials_toggle_neighbor_bits(self):
        lane_bricks = case_lane_bricks("specials")
        self.assertEqual(sorted(lane_bricks), list(range(gen_cases.LANES)))
        for lane, bricks in sorted(lane_bricks.items()):
            with self.subTest(lane=lane):
                self.assertEqual(unseen_neighbor_patterns(bricks), [])
        smooth = case_lane_bricks("workload")[0]
        self.assertNotEqual(unseen_neighbor_patterns(smooth), [])

    def test_output_port_cases(self):
        row = case_lane_bricks("stall_spacing")[0][0]
        encoder = gm.BrickEncoder(row, trace=True)
        self.assertEqual(len(row), 16)
        self.assertEqual({(symbol.k, symbol.sign) for symbol in encoder.symbols}, {(32, 1)})
        self.assertEqual(len(encoder.tail), 16 * gm.WORD_BYTES)
        self.assertEqual(len(encoder.coded), 11)

        for lane, bricks in sorted(case_lane_bricks("tail_boundary").items()):
            with self.subTest(lane=lane):
                ends = [gen_cases.tail_word_end(brick) for brick in bricks]
                self.assertEqual(ends, [3, 31, 9, 63, 6, None, None, None])
                first_tail = gm.encode_brick(bricks[0])[1]
                self.assertEqual([(keep, last) for keep, last, _ in gm.words(first_tail)],
                                 [(0xFFFF, 1)])
                residues = [len(gm.encode_brick(brick)[0]) % gm.WORD_BYTES for brick in bricks[5:]]
                self.assertEqual(residues, [11, 6, 0])

    def test_case_sizes(self):
        serial = gen_cases.serial_bricks()
        self.assertTrue(all(len(bricks) == 1 and len(bricks[0]) == gm.PLANE_BEATS
                            for bricks in serial))
        order = gen_cases.interleave(gen_cases.workload_bricks())
        lanes = list(range(gen_cases.LANES))
        self.assertEqual([lane for lane, _, _ in order[:2 * len(lanes)]], lanes + lanes)
        self.assertTrue(all(16 <= len(brick) <= 80
                            for bricks in gen_cases.short_bricks() for brick in bricks))


if __name__ == "__main__":
    unittest.main(verbosity=2)
