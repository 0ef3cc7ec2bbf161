#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys
from dataclasses import dataclass, field

# the model uses no BLAS call, so the pool that numpy starts on import is held to one thread
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import gen_tables  # noqa: E402

CHAIN_BITS = 173
WEIGHTS = ((-2, 15, 55, -4), (-4, 55, 15, -2))

# name, lowest bit, width, levels
FIELDS = (
    ("width_words", 4, 10, 1),
    ("height_pairs", 14, 12, 1),
    ("mode", 26, 2, 1),
    ("coh_threshold", 28, 7, 3),
    ("blend_weight", 49, 7, 4),
    ("coring", 77, 8, 4),
    ("gain_cb", 109, 8, 4),
    ("gain_cr", 141, 8, 4),
)
SIGNED_FIELDS = ("gain_cb", "gain_cr")


@dataclass(frozen=True)
class Config:
    width_words: int = 1023
    height_pairs: int = 2159
    mode: int = 0
    coh_threshold: tuple = (16, 32, 48)
    blend_weight: tuple = (0, 24, 44, 64)
    coring: tuple = (8, 6, 4, 2)
    gain_cb: tuple = (0, 0, 0, 0)
    gain_cr: tuple = (0, 0, 0, 0)

    @property
    def width(self):
        return 4 * (max(self.width_words, 1) + 1)

    @property
    def height(self):
        return 2 * (max(self.height_pairs, 3) + 1)

    @classmethod
    def from_chain(cls, value):
        """Decode a 173-bit chain value. Bits 3:0 (status) are ignored."""
        if not 0 <= value < 1 << CHAIN_BITS:
            raise ValueError(f"chain value {value:x} is wider than {CHAIN_BITS} bits")
        fields = {}
        for name, low, width, count in FIELDS:
            items = []
            for index in range(count):
                item = (value >> (low + index * width)) & ((1 << width) - 1)
                if name in SIGNED_FIELDS and item >= 1 << (width - 1):
                    item -= 1 << width
                items.append(item)
            fields[name] = items[0] if count == 1 else tuple(items)
        return cls(**fields)

    def chain(self):
        """Encode as a chain value with the status bits 0."""
        value = 0
        for name, low, width, count in FIELDS:
            items = getattr(self, name)
            items = (items,) if count == 1 else tuple(items)
            if len(items) != count:
                raise ValueError(f"{name} needs {count} values")
            for index, item in enumerate(items):
                if name in SIGNED_FIELDS:
                    if not -(1 << (width - 1)) <= item < 1 << (width - 1):
                        raise ValueError(f"{name}[{index}] = {item} does not fit {width} bits signed")
                elif not 0 <= item < 1 << width:
                    raise ValueError(f"{name}[{index}] = {item} does not fit {width} bits")
                value |= (item & ((1 << width) - 1)) << (low + index * width)
        return value


DEFAULT_CONFIG = Config()


def config_value(**fields):
    """Chain value from named fields (cup_pkg names), defaults for the rest.

    List fields take all their levels, for example coring=(8, 6, 4, 2).
    Gains are signed integers from -128 to 127.
    """
    for name in fields:
        if name not in Config.__dataclass_fields__:
            raise ValueError(f"unknown configuration field {name}")
    fixed = {name: tuple(item) if isinstance(item, (list, tuple)) else item for name, item in fields.items()}
    return Config(**fixed).chain()


def as_config(config):
    if isinstance(config, Config):
        return config
    if isinstance(config, dict):
        return Config.from_chain(config_value(**config))
    return Config.from_chain(config)


def beat(sof, eol, cb, cr, luma0, luma1):
    """Input beat {sof, eol, cr, cb, luma1, luma0} as an integer of 42 bits."""
    for name, item in (("cb", cb), ("cr", cr), ("luma0", luma0), ("luma1", luma1)):
        if not 0 <= item < 1024:
            raise ValueError(f"{name} = {item} is not a 10-bit code")
    return (int(bool(sof)) << 41) | (int(bool(eol)) << 40) | (cr << 30) | (cb << 20) | (luma1 << 10) | luma0


def output_fields(value):
    """Split an output beat into (sof, eol, pixel 0, pixel 1), each pixel (Y, Cb, Cr)."""
    pixels = []
    for lane in range(2):
        word = value >> (30 * lane)
        pixels.append((word & 1023, (word >> 10) & 1023, (word >> 20) & 1023))
    return (value >> 61) & 1, (value >> 60) & 1, pixels[0], pixels[1]


class Tables:
    def __init__(self, directions):
        if directions not in gen_tables.SIZES:
            raise ValueError(f"{directions} directions is outside 6 to 12")
        self.directions = directions
        self.right = gen_tables.file_span(directions)[1]
        constants = gen_tables.boundary_constants(directions)
        self.cosine = np.array([cosine for cosine, _ in constants], dtype=np.int64)
        self.sine = np.array([sine for _, sine in constants], dtype=np.int64)
        offsets = np.zeros((2, 2, directions, 4), dtype=np.int64)
        for lane in range(2):
            for parity in range(2):
                for direction in range(directions):
                    for row in range(4):
                        offsets[lane, parity, direction, row] = gen_tables.tap_offset(
                            directions, lane, parity, direction, row)
        self.offsets = offsets


_TABLES = {}


def tables(directions):
    if directions not in _TABLES:
        _TABLES[directions] = Tables(directions)
    return _TABLES[directions]


def _classify(u, v, table):
    tests = [(table.cosine[k] * v - table.sine[k] * u) > 0 for k in range(table.directions)]
    direction = np.zeros(u.shape, dtype=np.int64)
    found = np.zeros(u.shape, dtype=bool)
    for j in range(table.directions):
        hit = tests[j - 1] & ~tests[j] & ~found
        direction[hit] = j
        found |= hit
    return direction


def _direction_and_level(sxx, syy, sxy, thresholds, table):
    u = sxx - syy
    v = 2 * sxy
    direction = _classify(u, v, table)
    magnitude = np.maximum(abs(u), abs(v)) + (np.minimum(abs(u), abs(v)) >> 1)
    trace = sxx + syy
    level = sum((64 * magnitude > threshold * trace).astype(np.int64) for threshold in thresholds)
    return direction, level


def classify(sxx, syy, sxy, thresholds=(16, 32, 48), directions=8):
    """Direction class and coherence level of one tensor (Sxx, Syy, Sxy)."""
    direction, level = _direction_and_level(np.array(sxx, dtype=np.int64), np.array(syy, dtype=np.int64),
                                            np.array(sxy, dtype=np.int64), thresholds, tables(directions))
    return int(direction), int(level)


def _band(luma, cb, cr, rows, config, table):
    height, width = luma.shape
    pairs = width // 2

    def luma_rows(offset):
        return luma[np.clip(rows + offset, 0, height - 1)]

    # gradients and products
    window = {offset: luma_rows(offset) for offset in range(-2, 3)}
    sums = {}
    for site in (-1, 0, 1):
        top, middle, bottom = window[site - 1], window[site], window[site + 1]
        vertical = top + 2 * middle + bottom
        gx = vertical[:, 2:] - vertical[:, :-2]
        gy = (bottom[:, :-2] + 2 * bottom[:, 1:-1] + bottom[:, 2:]) - (top[:, :-2] + 2 * top[:, 1:-1] + top[:, 2:])
        ax = np.sign(gx) * np.minimum(abs(gx) >> 5, 127)
        ay = np.sign(gy) * np.minimum(abs(gy) >> 5, 127)
        cross = ax * ay
        products = {"xx": (ax * ax) >> 7, "yy": (ay * ay) >> 7, "xy": np.sign(cross) * (abs(cross) >> 7)}
        for name, product in products.items():
            sums[name] = sums.get(name, 0) + product

    # tensor with site columns clamped to [1, W - 2]
    columns = np.arange(width)
    tensor = {}
    for name, product in sums.items():
        total = 0
        for step in (-1, 0, 1):
            total = total + product[:, np.clip(columns + step, 1, width - 2) - 1]
        tensor[name] = total

    direction, level = _direction_and_level(tensor["xx"], tensor["yy"], tensor["xy"], config.coh_threshold, table)

    # tap file rows
    parity = rows & 1
    half = rows >> 1
    chroma_index = np.where(parity[:, None] == 0,
                            half[:, None] + np.array([-2, -1, 0, 1]),
                            half[:, None] + np.array([-1, 0, 1, 1]))
    chroma_index = np.clip(chroma_index, 0, height // 2 - 1)
    file_cb = cb[chroma_index]
    file_cr = cr[chroma_index]

    # low-pass luma of the file entries
    chroma_columns = np.arange(pairs)
    left = np.clip(2 * chroma_columns - 1, 0, width - 1)

    def horizontal(offset):
        samples = window[offset]
        return samples[:, left] + 2 * samples[:, 2 * chroma_columns] + samples[:, 2 * chroma_columns + 1]

    sum_rows = {offset: horizontal(offset) for offset in range(-2, 3)}
    single = {offset: (sum_rows[offset] + 2) >> 2 for offset in range(-2, 3)}

    def double(first, second):
        return (sum_rows[first] + sum_rows[second] + 4) >> 3

    even_file = (single[-2], double(-2, -1), double(0, 1), single[2])
    odd_file = (single[-2], double(-1, 0), double(1, 2), double(1, 2))
    file_lowpass = np.stack([np.where(parity[:, None] == 0, even, odd) for even, odd in zip(even_file, odd_file)],
                            axis=1)

    # tap columns
    lane = columns & 1
    pair = columns >> 1
    offsets = table.offsets[lane[None, :], parity[:, None], direction]
    steered_columns = np.clip(pair[None, :, None] + offsets, 0, pairs - 1).transpose(0, 2, 1)
    neighbour = np.where(lane == 1, np.minimum(pair + 1, pairs - 1), pair)
    weights = np.array(WEIGHTS, dtype=np.int64)[parity][:, :, None]

    # blend weight per level and mode
    blend = np.minimum(np.array(config.blend_weight, dtype=np.int64), 64)[level]
    if config.mode == 1:
        blend = np.zeros_like(blend)
    elif config.mode == 2:
        blend = np.full_like(blend, 64)

    mixes = []
    for entries in (file_lowpass, file_cb, file_cr):
        steered = (weights * np.take_along_axis(entries, steered_columns, axis=2)).sum(axis=1)
        isotropic = (weights * (entries[:, :, pair] + entries[:, :, neighbour])).sum(axis=1)
        mixes.append(blend * 2 * steered + (64 - blend) * isotropic)
    mix_lowpass, mix_cb, mix_cr = mixes

    # detail and coring
    centre = window[0]
    lowpass = (mix_lowpass + 4096) >> 13
    detail = centre - lowpass
    coring = np.array(config.coring, dtype=np.int64)[level]
    cored = np.where(detail > coring, detail - coring, np.where(detail < -coring, detail + coring, 0))

    # gains, rounding and clipping
    if config.mode == 3:
        gain_cb = gain_cr = np.zeros_like(level)
    else:
        gain_cb = np.array(config.gain_cb, dtype=np.int64)[level]
        gain_cr = np.array(config.gain_cr, dtype=np.int64)[level]
    out_cb = np.clip((mix_cb + 128 * gain_cb * cored + 4096) >> 13, 0, 1023)
    out_cr = np.clip((mix_cr + 128 * gain_cr * cored + 4096) >> 13, 0, 1023)

    pixel = centre | (out_cb << 10) | (out_cr << 20)
    words = pixel[:, 0::2] | (pixel[:, 1::2] << 30)
    words[:, -1] |= 1 << 60
    words[rows == 0, 0] |= 1 << 61
    return words


def _frame_words(luma, cb, cr, config, directions, last_row=None):
    height, width = luma.shape
    table = tables(directions)
    last_row = height - 1 if last_row is None else last_row
    band = max(1, (1 << 18) // width)
    parts = []
    for first in range(0, last_row + 1, band):
        rows = np.arange(first, min(first + band, last_row + 1), dtype=np.int64)
        parts.append(_band(luma, cb, cr, rows, config, table))
    if not parts:
        return np.zeros((0, width // 2), dtype=np.int64)
    return np.concatenate(parts)


def _check_geometry(height, width):
    if width % 4 or not 8 <= width <= 4096:
        raise ValueError(f"width {width} is not a multiple of 4 from 8 to 4096")
    if height % 2 or not 8 <= height <= 8192:
        raise ValueError(f"height {height} is not even from 8 to 8192")


def frame_output(luma, cb, cr, config=None, directions=8):
    """Output beats of one complete frame, in raster order.

    luma holds H rows of W samples, cb and cr hold H / 2 rows of W / 2
    samples. The frame size is taken from these lists, so the width and
    height fields of config are not used. config is a chain value, a dict
    of fields or a Config, and None selects the defaults.
    """
    config = DEFAULT_CONFIG if config is None else as_config(config)
    luma = np.array(luma, dtype=np.int64)
    cb = np.array(cb, dtype=np.int64)
    cr = np.array(cr, dtype=np.int64)
    if luma.ndim != 2:
        raise ValueError("luma must be a list of rows")
    height, width = luma.shape
    _check_geometry(height, width)
    if cb.shape != (height // 2, width // 2) or cr.shape != cb.shape:
        raise ValueError(f"chroma must be {height // 2} rows of {width // 2} samples")
    for name, samples in (("luma", luma), ("cb", cb), ("cr", cr)):
        if samples.min() < 0 or samples.max() > 1023:
            raise ValueError(f"{name} holds a value outside 0 to 1023")
    return [int(word) for word in _frame_words(luma, cb, cr, config, directions).ravel()]


@dataclass
class Frame:
    config: Config
    width: int
    height: int
    luma: np.ndarray = field(init=False)
    cb: np.ndarray = field(init=False)
    cr: np.ndarray = field(init=False)
    row: int = 0
    position: int = 0
    dropping: bool = False
    last_beat: int = 0

    def __post_init__(self):
        self.luma = np.zeros((self.height, self.width), dtype=np.int64)
        self.cb = np.zeros((self.height // 2, self.width // 2), dtype=np.int64)
        self.cr = np.zeros((self.height // 2, self.width // 2), dtype=np.int64)

    @property
    def pairs(self):
        return self.width // 2

    @property
    def complete(self):
        return self.row == self.height

    def fill(self, first, last, value):
        self.luma[self.row, 2 * first:2 * last + 2:2] = value & 1023
        self.luma[self.row, 2 * first + 1:2 * last + 2:2] = (value >> 10) & 1023
        if self.row % 2 == 0:
            self.cb[self.row // 2, first:last + 1] = (value >> 20) & 1023
            self.cr[self.row // 2, first:last + 1] = (value >> 30) & 1023

    def take(self, value):
        if self.dropping:
            if (value >> 40) & 1:
                self.dropping = False
            return
        eol = (value >> 40) & 1
        last = self.pairs - 1
        if eol and self.position < last:
            self.fill(self.position, last, value)
        else:
            self.fill(self.position, self.position, value)
        if eol or self.position == last:
            self.dropping = not eol
            self.row += 1
            self.position = 0
        else:
            self.position += 1
        self.last_beat = value

    def finish_early(self):
        if self.position > 0:
            self.fill(self.position, self.pairs - 1, self.last_beat)
            self.row += 1
            self.position = 0
        source = self.row - 1
        self.luma[self.row:] = self.luma[source]
        self.cb[(self.row + 1) // 2:] = self.cb[source // 2]
        self.cr[(self.row + 1) // 2:] = self.cr[source // 2]
        self.row = self.height
        self.dropping = False

    def words(self, directions):
        return _frame_words(self.luma, self.cb, self.cr, self.config, directions)

    def partial_words(self, directions):
        # pairs whose input beats have all been accepted, for a frame cut short
        table = tables(directions)
        last_output = self.row - 2
        if last_output < 0:
            return []
        words = _frame_words(self.luma, self.cb, self.cr, self.config, directions, last_row=last_output)
        listed = [int(word) for word in words[:-1].ravel()]
        for pair in range(self.pairs):
            if pair + table.right < self.position:
                listed.append(int(words[-1, pair]))
        return listed


class Stream:
    def __init__(self, directions=8):
        tables(directions)
        self.directions = directions
        self.core = DEFAULT_CONFIG
        self.pending = None
        self.frame = None
        self.records = []

    def emit(self, words):
        self.records.extend(f"O {word:x}" for word in words)

    def close_frame(self):
        self.emit(int(word) for word in self.frame.words(self.directions).ravel())
        self.frame = None

    def take_beat(self, value):
        if not 0 <= value < 1 << 42:
            raise ValueError(f"beat {value:x} is wider than 42 bits")
        if (value >> 41) & 1:
            if self.frame is not None:
                self.frame.finish_early()
                self.close_frame()
            if self.pending is not None:
                self.core = self.pending
                self.pending = None
            self.frame = Frame(self.core, self.core.width, self.core.height)
        elif self.frame is None:
            return
        self.frame.take(value)

        # a complete frame can run out before the next start of frame arrives, so all of it is listed now
        if self.frame.complete:
            self.close_frame()

    def commit(self, value):
        # a second commit before a frame start is ignored by the ring, so a stimulus with one is malformed
        if self.pending is not None:
            raise ValueError("configuration committed while another is pending")
        self.pending = Config.from_chain(value & ~0xF)

    def cut(self):
        if self.frame is not None:
            self.emit(self.frame.partial_words(self.directions))

    def core_reset(self):
        self.cut()
        self.records.append("X")
        self.frame = None
        self.core = DEFAULT_CONFIG

    def ring_reset(self):
        self.pending = None

    def end(self):
        self.cut()
        self.frame = None
        self.records.append("E")


def parse_record(record):
    if isinstance(record, tuple):
        kind, *rest = record
        argument = rest[0] if rest else None
    else:
        kind, *rest = record.split(" ")
        if kind in ("C", "B") and len(rest) == 1:
            argument = int(rest[0], 16)
        elif kind == "P" and len(rest) == 1:
            argument = int(rest[0], 10)
        elif kind in ("X", "Y", "E") and not rest:
            argument = None
        else:
            raise ValueError(f"malformed record {record!r}")
    if kind not in ("C", "B", "P", "X", "Y", "E") or (kind in ("C", "B", "P")) != (argument is not None):
        raise ValueError(f"malformed record {record!r}")
    return kind, argument


def process(records, directions=8):
    """Expected output records of a stimulus.

    records are lines of a case stimulus ("B 3ff...", "X") or tuples
    (kind, value) with the value as an integer. The result is a list of
    lines without newlines ("O <hex>", "X", "E"). The stimulus ends at E or
    at the end of the list.
    """
    stream = Stream(directions)
    ended = False
    for record in records:
        kind, argument = parse_record(record)
        if ended:
            raise ValueError(f"record {record!r} after E")
        if kind == "B":
            stream.take_beat(argument)
        elif kind == "C":
            stream.commit(argument)
        elif kind == "X":
            stream.core_reset()
        elif kind == "Y":
            stream.ring_reset()
        elif kind == "E":
            ended = True
    stream.end()
    return stream.records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--directions", type=int, default=8)
    parser.add_argument("stimulus", type=pathlib.Path)
    parser.add_argument("expected", type=pathlib.Path)
    arguments = parser.parse_args()
    lines = arguments.stimulus.read_text().splitlines()
    if not lines or lines[-1] != "E":
        sys.exit(f"{arguments.stimulus}: the stimulus does not end with E")
    try:
        records = process(lines, arguments.directions)
    except ValueError as error:
        sys.exit(f"{arguments.stimulus}: {error}")
    arguments.expected.write_text("\n".join(records) + "\n")


if __name__ == "__main__":
    main()
