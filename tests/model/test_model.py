import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import cup_model  # noqa: E402

SMALL = cup_model.config_value(width_words=1, height_pairs=3)


def flat_chroma(value, width=8, height=8):
    return [[value] * (width // 2) for _ in range(height // 2)]


def beats(luma, cb, cr, sof=True):
    width = len(luma[0])
    stream = []
    for row, samples in enumerate(luma):
        for position in range(width // 2):
            stream.append(cup_model.beat(sof and row == 0 and position == 0, position == width // 2 - 1,
                                         cb[row // 2][position], cr[row // 2][position],
                                         samples[2 * position], samples[2 * position + 1]))
    return stream


def records(values, kind="B"):
    return [f"{kind} {value:x}" for value in values]


def pixels(words):
    result = []
    for word in words:
        _, _, first, second = cup_model.output_fields(word)
        result += [first, second]
    return result


def expected(luma, cb, cr, config=SMALL):
    return [f"O {word:x}" for word in cup_model.frame_output(luma, cb, cr, config)]


class FieldTest(unittest.TestCase):

    def test_beat_layout(self):
        self.assertEqual(cup_model.beat(1, 0, 0x3ff, 0, 0, 0), (1 << 41) | (0x3ff << 20))
        self.assertEqual(cup_model.beat(0, 1, 0, 0x155, 0x2aa, 0x001), (1 << 40) | (0x155 << 30) | (1 << 10) | 0x2aa)

    def test_default_chain(self):
        value = cup_model.config_value()
        self.assertEqual((value >> 4) & 0x3ff, 1023)
        self.assertEqual((value >> 14) & 0xfff, 2159)
        self.assertEqual([(value >> (28 + 7 * level)) & 0x7f for level in range(3)], [16, 32, 48])
        self.assertEqual([(value >> (49 + 7 * level)) & 0x7f for level in range(4)], [0, 24, 44, 64])
        self.assertEqual([(value >> (77 + 8 * level)) & 0xff for level in range(4)], [8, 6, 4, 2])
        self.assertEqual(value >> 109, 0)

    def test_signed_gain(self):
        value = cup_model.config_value(gain_cr=(-1, 0, 0, -128))
        self.assertEqual((value >> 141) & 0xff, 0xff)
        self.assertEqual(value >> 165, 0x80)
        self.assertEqual(cup_model.Config.from_chain(value).gain_cr, (-1, 0, 0, -128))

    def test_geometry_floor(self):
        config = cup_model.Config.from_chain(cup_model.config_value(width_words=0, height_pairs=1))
        self.assertEqual((config.width, config.height), (8, 8))


class ClassifierTest(unittest.TestCase):

    def test_classes(self):
        self.assertEqual(cup_model.classify(100, 0, 0), (0, 3))
        self.assertEqual(cup_model.classify(0, 100, 0), (4, 3))
        self.assertEqual(cup_model.classify(50, 50, 10), (2, 0))
        self.assertEqual(cup_model.classify(50, 50, -10), (6, 0))
        self.assertEqual(cup_model.classify(0, 0, 0), (0, 0))

    def test_levels(self):
        # 64 m = 2560 equals T_0 s = 2560, and the test is strict
        self.assertEqual(cup_model.classify(100, 60, 0), (0, 0))
        self.assertEqual(cup_model.classify(100, 50, 0), (0, 1))
        self.assertEqual(cup_model.classify(100, 20, 10), (0, 2))


class PixelTest(unittest.TestCase):

    def test_flat_field(self):
        luma = [[300] * 8 for _ in range(8)]
        result = pixels(cup_model.frame_output(luma, flat_chroma(400), flat_chroma(600)))
        self.assertEqual(set(result), {(300, 400, 600)})

    def test_flat_luma_column_chroma(self):
        luma = [[300] * 8 for _ in range(8)]
        cb = [[100 + 11 * column for column in range(4)] for _ in range(4)]
        result = pixels(cup_model.frame_output(luma, cb, flat_chroma(600)))
        self.assertEqual([pixel[1] for pixel in result[:8]], [100, 106, 111, 117, 122, 128, 133, 133])

    def test_vertical_edge(self):
        luma = [[100] * 4 + [900] * 4 for _ in range(8)]
        cb = [[200 + 30 * column for column in range(4)] for _ in range(4)]
        cr = [[100 + 40 * row] * 4 for row in range(4)]
        result = pixels(cup_model.frame_output(luma, cb, cr))
        row = result[8 * 4:8 * 5]
        self.assertEqual(row[2], (100, 230, 171))
        self.assertEqual(row[3], (100, 260, 171))

    def test_gradient_truncates_toward_zero(self):
        # gx = -380 reduces to -11, and ax = -11 with ay = 11 gives pxy = 0, so both fields stay isotropic
        step = [[500] * 4 + [405] * 4 for _ in range(8)]
        diagonal = [[400 + 44 * (row - column) for column in range(8)] for row in range(8)]
        cb = [[100 + 11 * column for column in range(4)] for _ in range(4)]
        for luma in (step, diagonal):
            result = pixels(cup_model.frame_output(luma, cb, flat_chroma(600)))
            self.assertEqual([pixel[1] for pixel in result[32:40]], [100, 106, 111, 117, 122, 128, 133, 133])

    def test_diagonal_odd_row(self):
        luma = [[50 * (row + column) for column in range(8)] for row in range(8)]
        cb = [[100 + 10 * column + 30 * row for column in range(4)] for row in range(4)]
        result = pixels(cup_model.frame_output(luma, cb, flat_chroma(512)))
        self.assertEqual(result[8 * 5 + 4], (450, 185, 512))

    def test_horizontal_edge_at_line_edge(self):
        luma = [[100] * 8 for _ in range(4)] + [[900] * 8 for _ in range(4)]
        cb = [[100 + 20 * column for column in range(4)] for _ in range(4)]
        result = pixels(cup_model.frame_output(luma, cb, flat_chroma(512)))
        self.assertEqual(result[8 * 4:8 * 5], [(900, 148, 512)] * 8)

    def test_coring_and_gain(self):
        luma = [[200, 300] * 4 for _ in range(8)]
        config = cup_model.config_value(gain_cb=(32, 0, 0, 0), gain_cr=(-64, 0, 0, 0))
        result = pixels(cup_model.frame_output(luma, flat_chroma(500), flat_chroma(500), config))
        line = [(300 if column & 1 else 200, cb, cr) for column, (cb, cr) in
                enumerate([(492, 517), (527, 446), (479, 542), (521, 458),
                           (479, 542), (521, 458), (479, 542), (521, 458)])]
        self.assertEqual(result, line * 8)

    def test_lowpass_rows(self):
        luma = [[100 + 4 * row * row] * 8 for row in range(8)]
        config = cup_model.config_value(coring=(0, 0, 0, 0), gain_cb=(64, 64, 64, 64))
        result = pixels(cup_model.frame_output(luma, flat_chroma(500), flat_chroma(500), config))
        self.assertEqual(result[8 * 4:8 * 6], [(164, 497, 500)] * 8 + [(200, 497, 500)] * 8)

    def test_coring_threshold(self):
        # detail is -3 at row 4 of the rising profile and +3 of the falling one
        rising = [[100 + 4 * row * row] * 8 for row in range(8)]
        falling = [[500 - 4 * row * row] * 8 for row in range(8)]
        for luma, threshold, pixel in ((rising, 3, (164, 500, 500)), (rising, 2, (164, 499, 500)),
                                       (falling, 3, (436, 500, 500)), (falling, 2, (436, 501, 500))):
            config = cup_model.config_value(coring=(threshold, 0, 0, 0), gain_cb=(64, 64, 64, 64))
            result = pixels(cup_model.frame_output(luma, flat_chroma(500), flat_chroma(500), config))
            self.assertEqual(result[8 * 4], pixel)

    def test_detail_off_in_mode_3(self):
        luma = [[200, 300] * 4 for _ in range(8)]
        config = cup_model.config_value(mode=3, gain_cb=(32, 0, 0, 0), gain_cr=(-64, 0, 0, 0))
        result = pixels(cup_model.frame_output(luma, flat_chroma(500), flat_chroma(500), config))
        self.assertEqual({pixel[1:] for pixel in result}, {(500, 500)})

    def test_clipping(self):
        luma = [[0, 1023] * 4 for _ in range(8)]
        config = cup_model.config_value(gain_cb=(127, 0, 0, 0), gain_cr=(127, 0, 0, 0))
        result = pixels(cup_model.frame_output(luma, flat_chroma(900), flat_chroma(100), config))
        self.assertEqual(result[2], (0, 0, 0))
        self.assertEqual(result[3], (1023, 1023, 1023))


class StreamTest(unittest.TestCase):

    def setUp(self):
        self.luma = [[(37 * row + 11 * column * column) % 1024 for column in range(8)] for row in range(8)]
        self.cb = [[(100 + 70 * row + 29 * column) % 1024 for column in range(4)] for row in range(4)]
        self.cr = [[(900 - 50 * row - 13 * column) % 1024 for column in range(4)] for row in range(4)]
        self.stimulus = beats(self.luma, self.cb, self.cr)

    def run_stream(self, stimulus):
        return cup_model.process([f"C {SMALL:x}"] + stimulus + ["E"])

    def test_plain_frame(self):
        result = self.run_stream(records(self.stimulus))
        self.assertEqual(result, expected(self.luma, self.cb, self.cr) + ["E"])
        self.assertEqual(result[0][:3], "O 2")
        self.assertTrue(int(result[3][2:], 16) >> 60 & 1)

    def test_missing_sof(self):
        stray = [cup_model.beat(0, 1, 5, 5, 5, 5), cup_model.beat(0, 0, 6, 6, 6, 6)]
        result = self.run_stream(records(stray + self.stimulus))
        self.assertEqual(result, expected(self.luma, self.cb, self.cr) + ["E"])

    def test_short_line(self):
        stimulus = list(self.stimulus)
        stimulus[9] |= 1 << 40
        del stimulus[10:12]
        luma = [list(row) for row in self.luma]
        cb = [list(row) for row in self.cb]
        cr = [list(row) for row in self.cr]
        luma[2][4:8] = luma[2][2:4] * 2
        cb[1][2:4] = [cb[1][1]] * 2
        cr[1][2:4] = [cr[1][1]] * 2
        self.assertEqual(self.run_stream(records(stimulus)), expected(luma, cb, cr) + ["E"])

    def test_long_line(self):
        stimulus = list(self.stimulus)
        stimulus[7] &= ~(1 << 40)
        extra = [cup_model.beat(0, 0, 1, 2, 3, 4), cup_model.beat(0, 1, 5, 6, 7, 8)]
        stimulus[8:8] = extra
        self.assertEqual(self.run_stream(records(stimulus)), expected(self.luma, self.cb, self.cr) + ["E"])

    def test_early_sof_repeats_last_row(self):
        stimulus = self.stimulus[:14] + self.stimulus
        luma = [list(row) for row in self.luma]
        cb = [list(row) for row in self.cb]
        cr = [list(row) for row in self.cr]
        luma[3][4:8] = luma[3][2:4] * 2
        for row in range(4, 8):
            luma[row] = list(luma[3])
        cb[2] = cb[3] = list(cb[1])
        cr[2] = cr[3] = list(cr[1])
        result = self.run_stream(records(stimulus))
        self.assertEqual(result, expected(luma, cb, cr) + expected(self.luma, self.cb, self.cr) + ["E"])

    def test_configuration_applies_at_next_frame(self):
        wide = cup_model.config_value(width_words=3, height_pairs=3, mode=1)
        luma = [[(row * 16 + column * 5) % 1024 for column in range(16)] for row in range(8)]
        cb = [[(row * 40 + column * 9) for column in range(8)] for row in range(4)]
        cr = flat_chroma(300, 16)
        stimulus = ([f"C {wide:x}"] + records(beats(luma, cb, cr)[:3]) + [f"C {SMALL:x}"]
                    + records(beats(luma, cb, cr)[3:]) + records(self.stimulus) + ["E"])
        result = cup_model.process(stimulus)
        self.assertEqual(result, expected(luma, cb, cr, wide) + expected(self.luma, self.cb, self.cr) + ["E"])

    def test_core_reset_lists_accepted_pairs(self):
        wide = cup_model.config_value(width_words=3, height_pairs=3)
        luma = [[(row * 16 + column * 5) % 1024 for column in range(16)] for row in range(8)]
        cb = flat_chroma(200, 16)
        full = expected(luma, cb, cb, wide)
        # row 3 holds beats 0 to 4, so of output row 1 only pair 0 (needing beats up to 4) is complete
        stimulus = [f"C {wide:x}"] + records(beats(luma, cb, cb)[:3 * 8 + 5]) + ["X", "E"]
        self.assertEqual(cup_model.process(stimulus), full[:9] + ["X", "E"])

    def test_core_reset_keeps_pending_configuration(self):
        stream = cup_model.Stream()
        stream.commit(SMALL)
        stream.core_reset()
        self.assertEqual(stream.pending, cup_model.Config.from_chain(SMALL))
        stream.take_beat(self.stimulus[0])
        self.assertEqual(stream.frame.width, 8)
        stream.core_reset()
        self.assertEqual(stream.core, cup_model.DEFAULT_CONFIG)
        self.assertIsNone(stream.frame)

    def test_ring_reset_drops_pending_configuration(self):
        stream = cup_model.Stream()
        stream.commit(SMALL)
        stream.ring_reset()
        stream.take_beat(self.stimulus[0])
        self.assertEqual(stream.frame.width, 4096)

    def test_second_commit_is_refused(self):
        with self.assertRaises(ValueError):
            cup_model.process([f"C {SMALL:x}", f"C {SMALL:x}", "E"])

    def test_malformed_record(self):
        with self.assertRaises(ValueError):
            cup_model.process(["B", "E"])


if __name__ == "__main__":
    unittest.main()
