#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import cup_model  # noqa: E402

CASES = ROOT / "tests" / "cases"
SETTLE_BEATS = 4
LONG_PAUSE = 1000


def config(width, height, **fields):
    return cup_model.config_value(width_words=width // 4 - 1, height_pairs=height // 2 - 1, **fields)


def clip(value):
    return max(0, min(1023, int(value)))


class Picture:
    def __init__(self, width, height, luma, cb, cr):
        self.width = width
        self.height = height
        self.luma = luma
        self.cb = cb
        self.cr = cr


def picture(width, height, pattern, seed):
    generator = random.Random(seed)
    luma = [[0] * width for _ in range(height)]
    cb = [[0] * (width // 2) for _ in range(height // 2)]
    cr = [[0] * (width // 2) for _ in range(height // 2)]

    # straight edges at random angles, each with its own chroma step
    edges = []
    for _ in range(generator.randint(2, 4)):
        angle = generator.uniform(0, math.pi)
        edges.append((math.cos(angle), math.sin(angle), generator.uniform(0, width), generator.uniform(0, height),
                      generator.randint(-300, 300), generator.randint(-200, 200), generator.randint(-200, 200)))
    frequency = generator.uniform(0.02, 0.2)
    base_cb = generator.randint(200, 800)
    base_cr = generator.randint(200, 800)

    def sample(x, y):
        if pattern == "flat":
            return 512, base_cb, base_cr
        if pattern == "noise":
            return generator.randint(0, 1023), generator.randint(0, 1023), generator.randint(0, 1023)
        if pattern == "zone":
            radius = (x - width / 2) ** 2 + (y - height / 2) ** 2
            value = 512 + 450 * math.cos(frequency * radius / 4)
            return value, base_cb + 200 * math.sin(x / 7), base_cr + 200 * math.cos(y / 5)
        luma_value, cb_value, cr_value = 500, base_cb, base_cr
        for cosine, sine, x0, y0, step, cb_step, cr_step in edges:
            if (x - x0) * cosine + (y - y0) * sine > 0:
                luma_value += step
                cb_value += cb_step
                cr_value += cr_step
        # strong edges at the first and last columns of every line
        if x < 2 or x >= width - 2:
            luma_value = 1023 - luma_value
            cb_value = 1023 - cb_value
        luma_value += 60 * math.sin(frequency * (x + 2 * y))
        if pattern == "natural":
            luma_value += generator.randint(-40, 40)
            cb_value += generator.randint(-20, 20)
            cr_value += generator.randint(-20, 20)
        return luma_value, cb_value, cr_value

    for y in range(height):
        for x in range(width):
            value, chroma_b, chroma_r = sample(x, y)
            luma[y][x] = clip(value)
            if y % 2 == 0 and x % 2 == 0:
                cb[y // 2][x // 2] = clip(chroma_b)
                cr[y // 2][x // 2] = clip(chroma_r)
    return Picture(width, height, luma, cb, cr)


class Stimulus:
    def __init__(self, seed):
        self.records = []
        self.random = random.Random(seed)

    def config(self, value):
        self.records.append(f"C {value:x}")

    def pause(self, cycles):
        self.records.append(f"P {cycles}")

    def core_reset(self):
        self.records.append("X")

    def ring_reset(self):
        self.records.append("Y")

    def beat(self, value):
        self.records.append(f"B {value:x}")

    def beats(self, values):
        for value in values:
            self.beat(value)

    def frame_beats(self, image, sof=True):
        """Raster beats of a picture. Odd rows carry random chroma, which the block must ignore."""
        values = []
        for row in range(image.height):
            for position in range(image.width // 2):
                if row % 2 == 0:
                    chroma_b = image.cb[row // 2][position]
                    chroma_r = image.cr[row // 2][position]
                else:
                    chroma_b = self.random.randint(0, 1023)
                    chroma_r = self.random.randint(0, 1023)
                values.append(cup_model.beat(sof and row == 0 and position == 0, position == image.width // 2 - 1,
                                             chroma_b, chroma_r, image.luma[row][2 * position],
                                             image.luma[row][2 * position + 1]))
        return values

    def frame(self, image, inserts=None):
        """A whole frame, with records placed before the given beat numbers."""
        inserts = inserts or {}
        for index, value in enumerate(self.frame_beats(image)):
            for record in inserts.get(index, ()):
                record()
            self.beat(value)

    def end(self):
        self.records.append("E")


def check_rules(records):
    """Rules of the testbench's stimulus driver, which would otherwise hang or race."""
    last_sof = None
    for index, record in enumerate(records):
        kind = record[0]
        if kind == "X":
            last_sof = None
        elif kind == "B" and (int(record[2:], 16) >> 41) & 1:
            last_sof = index
        elif kind in "CY" and last_sof is not None:
            following = 0
            for later in records[last_sof + 1:]:
                if later[0] == "B":
                    if (int(later[2:], 16) >> 41) & 1:
                        break
                    following += 1
                elif later[0] == "X":
                    following = SETTLE_BEATS
                    break
            if following < SETTLE_BEATS:
                raise ValueError(f"record {index} ({kind}) has fewer than {SETTLE_BEATS} beats after its frame start")


def gains(cb, cr):
    return {"gain_cb": tuple(cb), "gain_cr": tuple(cr)}


# cases

def workload():
    stimulus = Stimulus(1)
    stimulus.config(config(512, 16, **gains((4, 8, 16, 24), (-4, -8, -12, -20))))
    for number in range(4):
        stimulus.frame(picture(512, 16, "natural", 100 + number))
    stimulus.end()
    return stimulus


def stalls():
    stimulus = Stimulus(2)
    stimulus.config(config(1088, 8, **gains((10, 20, 30, 40), (5, 5, 5, 5))))
    stimulus.frame(picture(1088, 8, "natural", 200))
    stimulus.frame(picture(1088, 8, "edges", 201))
    stimulus.config(config(64, 16, mode=0, **gains((20, 20, 20, 20), (-20, -20, -20, -20))))
    stimulus.frame(picture(64, 16, "zone", 202))
    stimulus.frame(picture(64, 16, "noise", 203))
    stimulus.end()
    return stimulus


def widths():
    stimulus = Stimulus(3)

    # shortest frames, with width and height fields below their minimum
    stimulus.config(cup_model.config_value(width_words=0, height_pairs=1, **gains((30, 30, 30, 30), (0, 0, 0, 0))))
    for number in range(3):
        stimulus.frame(picture(8, 8, "edges" if number != 1 else "noise", 300 + number))
    stimulus.config(config(8, 16))
    stimulus.frame(picture(8, 16, "natural", 303))
    stimulus.frame(picture(8, 16, "zone", 304))

    # one bank exactly
    stimulus.config(config(1024, 8, **gains((8, 8, 8, 8), (8, 8, 8, 8))))
    stimulus.frame(picture(1024, 8, "natural", 305))

    # width changes between frames that follow directly, both ways
    stimulus.config(config(2048, 8))
    stimulus.frame(picture(2048, 8, "edges", 306), {8: [lambda: stimulus.config(config(4096, 8, mode=3))]})
    stimulus.frame(picture(4096, 8, "natural", 307), {8: [lambda: stimulus.config(config(2048, 8, mode=2))]})
    stimulus.frame(picture(2048, 8, "zone", 308))
    stimulus.end()
    return stimulus


def frames():
    stimulus = Stimulus(4)
    stimulus.config(config(64, 16, **gains((12, 12, 12, 12), (-12, -12, -12, -12))))

    # back to back, with very different chroma on either side of each boundary
    dark = picture(64, 16, "edges", 400)
    bright = picture(64, 16, "edges", 401)
    for row in range(8):
        for column in range(32):
            dark.cb[row][column] = dark.cr[row][column] = 40 + (row + column) % 8
            bright.cb[row][column] = bright.cr[row][column] = 980 - (row + column) % 8
    stimulus.frame(dark)
    stimulus.frame(bright)
    stimulus.frame(dark)

    # pauses: the last rows run out, and the next frame starts alone
    stimulus.pause(LONG_PAUSE + 200)
    stimulus.frame(picture(64, 16, "natural", 402))
    stimulus.pause(1)
    stimulus.frame(picture(64, 16, "zone", 403))
    stimulus.pause(LONG_PAUSE)

    # height change with the same width follows directly, width change runs out
    stimulus.frame(picture(64, 16, "natural", 404), {20: [lambda: stimulus.config(config(64, 8))]})
    stimulus.frame(picture(64, 8, "edges", 405), {20: [lambda: stimulus.config(config(48, 8))]})
    stimulus.frame(picture(48, 8, "noise", 406))
    stimulus.frame(picture(48, 8, "flat", 407))
    stimulus.pause(LONG_PAUSE)
    stimulus.frame(picture(48, 8, "edges", 408))
    stimulus.end()
    return stimulus


def settings(number):
    generator = random.Random(500 + number)
    return {
        "mode": number % 4,
        "coh_threshold": tuple(generator.randint(0, 127) for _ in range(3)),
        "blend_weight": tuple(generator.choice((0, 7, 16, 23, 45, 63, 64, 100, 127)) for _ in range(4)),
        "coring": tuple(generator.randint(0, 255) if generator.random() < 0.2 else generator.randint(0, 12)
                        for _ in range(4)),
        "gain_cb": tuple(generator.randint(-128, 127) for _ in range(4)),
        "gain_cr": tuple(generator.randint(-128, 127) for _ in range(4)),
    }


def configuration():
    stimulus = Stimulus(5)
    width = 256

    # every frame has its own settings, committed in its predecessor's first rows, frames back to back
    stimulus.config(config(width, 16, **settings(0)))
    stimulus.frame(picture(width, 16, "natural", 500), {8: [lambda: stimulus.config(config(width, 16, **settings(1)))]})
    stimulus.frame(picture(width, 16, "edges", 501), {8: [lambda: stimulus.config(config(width, 8, **settings(2)))]})
    stimulus.frame(picture(width, 8, "zone", 502), {8: [lambda: stimulus.config(config(width, 16, **settings(3)))]})
    stimulus.frame(picture(width, 16, "natural", 503))

    # a ring reset after the input unit took the settings, then a new commit
    stimulus.frame(picture(width, 16, "edges", 504), {
        4: [lambda: stimulus.config(config(width, 16, **settings(4)))]})
    stimulus.frame(picture(width, 16, "natural", 505), {
        10: [stimulus.ring_reset],
        12: [lambda: stimulus.config(config(width, 8, **settings(5)))]})
    stimulus.frame(picture(width, 8, "zone", 506))
    stimulus.frame(picture(width, 8, "edges", 507))
    stimulus.end()
    return stimulus


def transfer():
    stimulus = Stimulus(6)
    width = 64
    number = [10]

    def next_config():
        number[0] += 1
        return config(width, 8, **settings(number[0]))

    stimulus.config(next_config())
    stimulus.frame(picture(width, 8, "natural", 600))

    # ring reset in each ring cycle of the handshake after the frame start has taken the settings
    for step in range(8):
        stimulus.pause(2400)
        stimulus.frame(picture(width, 8, "edges", 610 + step), {8: [lambda: stimulus.config(next_config())]})
        stimulus.frame(picture(width, 8, "natural", 620 + step), {5 + 11 * step: [stimulus.ring_reset]})

    # ring reset between the commit and the next frame start: the settings are never applied
    for step, distance in enumerate((0, 3, 6, 11, 17, 23)):
        stimulus.pause(2400)
        stimulus.frame(picture(width, 8, "zone", 630 + step), {
            8: [lambda: stimulus.config(next_config())] + ([stimulus.ring_reset] if distance == 0 else []),
            8 + distance: [stimulus.ring_reset] if distance else []})
        stimulus.frame(picture(width, 8, "natural", 640 + step))
    stimulus.end()
    return stimulus


def malformed():
    stimulus = Stimulus(7)
    width, height = 32, 8
    pairs = width // 2
    stimulus.config(config(width, height, **gains((16, 16, 16, 16), (-16, -16, -16, -16))))

    def line(values, row):
        return values[row * pairs:(row + 1) * pairs]

    def with_eol(value, eol=True):
        return value | (1 << 40) if eol else value & ~(1 << 40)

    # beats before the first frame start
    loose = stimulus.frame_beats(picture(width, height, "noise", 700))
    stimulus.beats(value & ~(3 << 40) for value in loose[:5])
    stimulus.frame(picture(width, height, "natural", 701))

    # short lines, an end of line at a column of 4k + 2, a long line, a one-beat line
    values = stimulus.frame_beats(picture(width, height, "edges", 702))
    rows = [line(values, row) for row in range(height)]
    rows[1] = rows[1][:5] + [with_eol(rows[1][5])]
    rows[2] = rows[2][:6] + [with_eol(rows[2][6])]
    rows[3] = [with_eol(value, False) for value in rows[3]] + rows[4][:3] + [with_eol(rows[4][3])]
    rows[4] = [with_eol(rows[4][0])]
    for row in rows:
        stimulus.beats(row)

    # early frame start in the middle of a line, with chroma row repeat on an odd row
    values = stimulus.frame_beats(picture(width, height, "zone", 703))
    stimulus.beats(values[:5 * pairs + 7])

    # early frame start at a line start after an odd number of rows
    values = stimulus.frame_beats(picture(width, height, "natural", 704))
    stimulus.beats(values[:3 * pairs])

    # a frame of one beat
    values = stimulus.frame_beats(picture(width, height, "edges", 705))
    stimulus.beats(values[:1])

    # a long last line, then rows after the frame and a frame start inside the dropped beats
    values = stimulus.frame_beats(picture(width, height, "noise", 706))
    stimulus.beats(values[:-1])
    stimulus.beat(with_eol(values[-1], False))
    stimulus.beats(stimulus.frame_beats(picture(width, height, "flat", 707))[1:20])

    # a long line inside a frame cut by a frame start, so the dropping ends at once
    values = stimulus.frame_beats(picture(width, height, "natural", 708))
    stimulus.beats(values[:2 * pairs])
    stimulus.beats(with_eol(value, False) for value in values[2 * pairs:3 * pairs])
    stimulus.beats(values[3 * pairs:3 * pairs + 4])
    stimulus.frame(picture(width, height, "edges", 709))
    stimulus.frame(picture(width, height, "zone", 710))
    stimulus.pause(LONG_PAUSE)
    stimulus.end()
    return stimulus


def resets():
    stimulus = Stimulus(8)
    width, height = 32, 8
    names = iter(range(800, 900))

    def image(pattern="natural"):
        return picture(width, height, pattern, next(names))

    def commit(**fields):
        return lambda: stimulus.config(config(width, height, **fields))

    stimulus.config(config(width, height, **settings(20)))
    stimulus.frame(image())

    # core reset in mid-frame with a commit waiting, next frame offered as the reset ends
    values = stimulus.frame_beats(image("edges"))
    stimulus.beats(values[:8])
    stimulus.config(config(width, height, **settings(21)))
    stimulus.beats(values[8:40])
    stimulus.core_reset()
    stimulus.frame(image())

    # ring reset alone in mid-frame, with no transfer in flight
    stimulus.frame(image("zone"), {60: [stimulus.ring_reset]})
    stimulus.frame(image(), {8: [commit(**settings(22))]})

    # core reset alone after a completed transfer, then a commit in the first cycle after it
    values = stimulus.frame_beats(image("edges"))
    stimulus.beats(values[:70])
    stimulus.core_reset()
    stimulus.pause(1)
    stimulus.config(config(width, height, **settings(23)))
    stimulus.frame(image())
    stimulus.frame(image("noise"))

    # both resets together with a commit waiting, which the ring reset cancels
    values = stimulus.frame_beats(image())
    stimulus.beats(values[:8])
    stimulus.config(config(width, height, **settings(24)))
    stimulus.beats(values[8:30])
    stimulus.core_reset()
    stimulus.ring_reset()
    stimulus.config(config(width, height, **settings(25)))
    stimulus.frame(image("zone"))

    # core reset right after the last beat of a frame, with its last rows inside
    stimulus.frame(image("edges"), {8: [commit(**settings(26))]})
    stimulus.core_reset()
    stimulus.frame(image())

    # ring reset and core reset the other way round, at a frame boundary with nothing pending
    stimulus.frame(image("natural"))
    stimulus.ring_reset()
    stimulus.core_reset()
    stimulus.config(config(width, height, **settings(27)))
    stimulus.frame(image("edges"))
    stimulus.frame(image("zone"))
    stimulus.pause(LONG_PAUSE)
    stimulus.end()
    return stimulus


def random_frames():
    stimulus = Stimulus(9)
    generator = random.Random(900)

    def size():
        return 4 * generator.randint(2, 24), 2 * generator.randint(4, 8)

    width, height = size()
    stimulus.config(config(width, height, **settings(40)))
    for number in range(24):
        image = picture(width, height, generator.choice(("natural", "edges", "zone", "noise", "flat")), 910 + number)
        inserts = {}
        waiting = generator.random() < 0.6
        if waiting:
            width, height = size() if generator.random() < 0.5 else (width, height)
            value = config(width, height, **settings(41 + number))
            inserts[generator.randint(1, image.width * image.height // 2 - 1)] = [
                lambda value=value: stimulus.config(value)]
        stimulus.frame(image, inserts)
        if generator.random() < 0.2:
            stimulus.pause(LONG_PAUSE + 4 * image.width)
        if number == 11:
            stimulus.core_reset()
            if not waiting:
                stimulus.config(config(width, height, **settings(70)))
    stimulus.end()
    return stimulus


CASE_BUILDERS = {
    "workload": workload,
    "stalls": stalls,
    "widths": widths,
    "frames": frames,
    "config": configuration,
    "transfer": transfer,
    "malformed": malformed,
    "resets": resets,
    "random": random_frames,
}


def package_directions():
    text = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "cup_pkg.sv").read_text()
    return int(re.search(r"parameter int NUM_DIRECTIONS = (\d+);", text).group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases with the reference model.")
    parser.add_argument("--directions", type=int, default=package_directions())
    parser.add_argument("names", nargs="*", default=sorted(CASE_BUILDERS))
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for name in arguments.names:
        records = CASE_BUILDERS[name]().records
        check_rules(records)
        expected = cup_model.process(records, arguments.directions)
        (CASES / f"{name}.in").write_text("\n".join(records) + "\n")
        (CASES / f"{name}.out").write_text("\n".join(expected) + "\n")
        beats = sum(record[0] == "O" for record in expected)
        print(f"{name}: {len(records)} stimulus records, {beats} output beats")


if __name__ == "__main__":
    main()
