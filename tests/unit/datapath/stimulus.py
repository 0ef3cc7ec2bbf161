#!/usr/bin/env python3
"""Beats at the window input for a few frames, and the pixels that the lanes must give.

The line buffer is emulated at row level: slot s of input row y holds the row
written s + 1 rows before it, chroma slots move on even input rows, and every
row is written, run-out and flush rows too.
"""
import argparse
import math
import random

from reference import Frame

CONFIG_LEAD = 2
FLUSH_BEATS = 24


def random_settings(generator, mode=-1):
    return {
        "mode": generator.randrange(4) if mode < 0 else mode,
        "coh_threshold": [generator.randrange(128) for _ in range(3)],
        "blend_weight": [generator.randrange(128) if generator.random() < 0.3 else generator.randrange(65) for _ in range(4)],
        "coring": [generator.randrange(256) if generator.random() < 0.2 else generator.randrange(16) for _ in range(4)],
        "gain_cb": [generator.randrange(-128, 128) for _ in range(4)],
        "gain_cr": [generator.randrange(-128, 128) for _ in range(4)],
    }


def pack(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_settings(s):
    fields = []
    for name, width in (("gain_cr", 8), ("gain_cb", 8), ("coring", 8), ("blend_weight", 7)):
        fields += [(width, v) for v in reversed(s[name])]
    fields += [(7, v) for v in reversed(s["coh_threshold"])]
    fields.append((2, s["mode"]))
    return pack(fields)


def random_plane(generator, height, width, style):
    if style == "noise":
        return [[generator.randrange(1024) for _ in range(width)] for _ in range(height)]
    if style == "extreme":
        return [[generator.choice((0, 1023)) for _ in range(width)] for _ in range(height)]
    angle = generator.uniform(0, 3.1416)
    plane = []
    for row in range(height):
        line = []
        for column in range(width):
            edge = (column - width / 2) * math.cos(angle) + (row - height / 2) * math.sin(angle)
            line.append(max(0, min(1023, (900 if edge > 0 else 100) + generator.randrange(-40, 41))))
        plane.append(line)
    return plane


def make_frame(generator, width, height, directions, style, mode):
    luma = random_plane(generator, height, width, style)
    chroma = [[(generator.randrange(1024), generator.randrange(1024)) for _ in range(width // 2)]
              for _ in range(height // 2)]
    return Frame(luma, chroma, random_settings(generator, mode), directions)


def build(frames, direct):
    """Input rows as (frame, y, luma, chroma or None, repeat, output frame, output row)."""
    rows = []
    for index, frame in enumerate(frames):
        follows = index > 0 and direct[index - 1]
        for y in range(frame.height):
            out = None
            if y >= 2:
                out = (frame, y - 2)
            elif follows:
                previous = frames[index - 1]
                out = (previous, previous.height - 2 + y)
            rows.append((frame, y, frame.luma[y], frame.chroma[y // 2] if y % 2 == 0 else None, False, out))
        if index == len(frames) - 1 or not direct[index]:
            for extra in range(2):
                y = frame.height + extra
                rows.append((frame, y, None, None, True, (frame, frame.height - 2 + extra)))
            beats = 0
            while beats < FLUSH_BEATS:
                rows.append((frame, frame.height + 2, None, None, True, None))
                beats += frame.width // 2
    return rows


def beats(rows):
    luma_history = []
    chroma_history = []
    result = []
    for frame, y, luma, chroma, repeat, out in rows:
        width = frame.width
        if repeat:
            luma = luma_history[-1]
        chroma_row = y % 2 == 0
        new_chroma = chroma if chroma is not None else (chroma_history[-1] if chroma_history else [(0, 0)] * (width // 2))
        if repeat and chroma_row:
            new_chroma = chroma_history[-1]
        old_luma = [luma_history[-1 - s] if len(luma_history) > s else [0] * width for s in range(4)]
        old_chroma = [chroma_history[-1 - s] if len(chroma_history) > s else [(0, 0)] * (width // 2) for s in range(3)]
        for b in range(width // 2):
            tags = {"output_en": 0, "out_frame_start": 0, "row_odd": 0,
                    "luma_top": 0, "luma_bottom": 0, "chroma_top": 0, "chroma_bottom": 0}
            marker = None
            if out is not None:
                target, output_row = out
                height = target.height
                r = output_row >> 1
                indices = [r - 2, r - 1, r, r + 1] if output_row % 2 == 0 else [r - 1, r, r + 1, r + 1]
                tags.update(output_en=1, out_frame_start=int(output_row == 0 and b == 0),
                            row_odd=output_row & 1,
                            luma_top=max(0, 2 - output_row), luma_bottom=max(0, output_row + 3 - height),
                            chroma_top=sum(1 for q in indices if q < 0),
                            chroma_bottom=sum(1 for q in indices if q > height // 2 - 1))
                if output_row == 0 and b == 0:
                    marker = target.settings
            fields = [
                (1, int(y == 0 and b == 0 and not repeat)), (1, int(repeat)), (1, int(chroma_row)),
                (1, tags["output_en"]), (1, tags["out_frame_start"]), (1, tags["row_odd"]),
                (2, tags["luma_top"]), (2, tags["luma_bottom"]), (2, tags["chroma_top"]), (2, tags["chroma_bottom"]),
                (1, int(b == 0)), (1, int(b == width // 2 - 1)), (1, int((b >> 1) == width // 4 - 1)),
                (11, b), (4, min(b, 15)), (4, min(width // 2 - 1 - b, 15)),
            ]
            for s in (2, 1, 0):
                fields += [(10, old_chroma[s][b][1]), (10, old_chroma[s][b][0])]
            fields += [(10, new_chroma[b][1]), (10, new_chroma[b][0])]
            for s in (3, 2, 1, 0):
                fields += [(10, old_luma[s][2 * b + 1]), (10, old_luma[s][2 * b])]
            fields += [(10, luma[2 * b + 1]), (10, luma[2 * b])]
            result.append((pack(fields), marker))
        luma_history.append(luma)
        if chroma_row:
            chroma_history.append(new_chroma)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--heights", default="8,10,8")
    parser.add_argument("--direct", default="1,0")
    parser.add_argument("--directions", type=int, default=8)
    parser.add_argument("--mode", type=int, default=-1)
    parser.add_argument("--beats", required=True)
    parser.add_argument("--expected", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    heights = [int(h) for h in arguments.heights.split(",")]
    direct = [d == "1" for d in arguments.direct.split(",")] if len(heights) > 1 else []
    styles = ["edges", "noise", "extreme"]
    frames = [make_frame(generator, arguments.width, h, arguments.directions, styles[i % 3], arguments.mode)
              for i, h in enumerate(heights)]

    stream = beats(build(frames, direct))
    settings = [None] * len(stream)
    current = random_settings(generator, arguments.mode)
    markers = {i: m for i, (_, m) in enumerate(stream) if m is not None}
    for i in range(len(stream)):
        if i + CONFIG_LEAD in markers:
            current = markers[i + CONFIG_LEAD]
        settings[i] = current
    with open(arguments.beats, "w") as handle:
        for (word, _), s in zip(stream, settings):
            handle.write(f"{word:054x} {pack_settings(s):037x}\n")

    with open(arguments.expected, "w") as handle:
        for frame in frames:
            picture = frame.output()
            for y, line in enumerate(picture):
                for n in range(frame.width // 2):
                    pixels = 0
                    for lane in (1, 0):
                        luma, cb, cr = line[2 * n + lane]
                        pixels = (pixels << 30) | (cr << 20) | (cb << 10) | luma
                    sof = int(y == 0 and n == 0)
                    eol = int(n == frame.width // 2 - 1)
                    handle.write(f"{sof} {eol} {pixels:015x}\n")


if __name__ == "__main__":
    main()
