"""Output pixels of one frame, transcribed from the specification, section Processing of one output pixel."""
import math

EVEN_WEIGHTS = (-2, 15, 55, -4)
ODD_WEIGHTS = (-4, 55, 15, -2)


def clamp(value, low, high):
    return min(max(value, low), high)


def sign(value):
    return (value > 0) - (value < 0)


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def boundaries(directions):
    result = []
    for k in range(directions):
        angle = math.radians((k + 0.5) * 360.0 / directions)
        result.append((round_away(64.0 * math.cos(angle)), round_away(64.0 * math.sin(angle))))
    return result


def file_span(directions):
    left = -((directions - 1) // 2)
    return left, left + directions - 1


def offset(directions, lane, odd, direction, row):
    if odd and row == 3:
        row = 2
    left, right = file_span(directions)
    distance = row - (1.25 if odd else 1.75)
    degrees = direction * 180.0 / directions
    if degrees == 90.0:
        return left if distance < 0 else right
    step = -math.tan(math.radians(degrees))
    return clamp(math.floor(0.5 * lane + distance * step + 0.5), left, right)


def classify(u, v, trace, thresholds, directions):
    """Direction class and coherence level of the doubled-angle vector (u, v)."""
    tests = [(c * v - s * u) > 0 for c, s in boundaries(directions)]
    direction = 0
    for j in range(directions):
        if tests[(j - 1) % directions] and not tests[j]:
            direction = j
            break
    strength = max(abs(u), abs(v)) + (min(abs(u), abs(v)) >> 1)
    level = sum(1 for t in thresholds if 64 * strength > t * trace)
    return direction, level


class Frame:
    def __init__(self, luma, chroma, settings, directions):
        self.luma = luma
        self.chroma = chroma
        self.height = len(luma)
        self.width = len(luma[0])
        self.settings = settings
        self.directions = directions

    def sample(self, row, column):
        return self.luma[clamp(row, 0, self.height - 1)][clamp(column, 0, self.width - 1)]

    def site(self, row, column):
        p = self.sample
        gx = (p(row - 1, column + 1) + 2 * p(row, column + 1) + p(row + 1, column + 1)) \
            - (p(row - 1, column - 1) + 2 * p(row, column - 1) + p(row + 1, column - 1))
        gy = (p(row + 1, column - 1) + 2 * p(row + 1, column) + p(row + 1, column + 1)) \
            - (p(row - 1, column - 1) + 2 * p(row - 1, column) + p(row - 1, column + 1))
        ax = sign(gx) * min(abs(gx) >> 5, 127)
        ay = sign(gy) * min(abs(gy) >> 5, 127)
        return (ax * ax) >> 7, (ay * ay) >> 7, sign(ax * ay) * (abs(ax * ay) >> 7)

    def tensor(self, x, y):
        sxx = syy = sxy = 0
        for row in (y - 1, y, y + 1):
            for d in (-1, 0, 1):
                pxx, pyy, pxy = self.site(row, clamp(x + d, 1, self.width - 2))
                sxx += pxx
                syy += pyy
                sxy += pxy
        return sxx, syy, sxy

    def classify(self, x, y):
        sxx, syy, sxy = self.tensor(x, y)
        return classify(sxx - syy, 2 * sxy, sxx + syy, self.settings["coh_threshold"], self.directions)

    def file_rows(self, y):
        r = y >> 1
        rows = [r - 2, r - 1, r, r + 1] if y % 2 == 0 else [r - 1, r, r + 1, r + 1]
        return [clamp(q, 0, self.height // 2 - 1) for q in rows]

    def horizontal(self, row, m):
        return self.sample(row, 2 * m - 1) + 2 * self.sample(row, 2 * m) + self.sample(row, 2 * m + 1)

    def lowpass(self, y, f, m):
        if y % 2 == 0:
            pairs = [(y - 2,), (y - 2, y - 1), (y, y + 1), (y + 2,)]
        else:
            pairs = [(y - 2,), (y - 1, y), (y + 1, y + 2), (y + 1, y + 2)]
        rows = [clamp(a, 0, self.height - 1) for a in pairs[f]]
        if len(rows) == 1:
            return (self.horizontal(rows[0], m) + 2) >> 2
        return (self.horizontal(rows[0], m) + self.horizontal(rows[1], m) + 4) >> 3

    def entry(self, y, f, m):
        m = clamp(m, 0, self.width // 2 - 1)
        cb, cr = self.chroma[self.file_rows(y)[f]][m]
        return cb, cr, self.lowpass(y, f, m)

    def pixel(self, x, y):
        s = self.settings
        n = x >> 1
        lane = x & 1
        odd = y & 1
        direction, level = self.classify(x, y)
        weights = ODD_WEIGHTS if odd else EVEN_WEIGHTS
        last = self.width // 2 - 1
        steered = [0, 0, 0]
        iso = [0, 0, 0]
        for f in range(4):
            e = clamp(offset(self.directions, lane, odd, direction, f), -n, last - n)
            tap = self.entry(y, f, n + e)
            centre = self.entry(y, f, n)
            right = self.entry(y, f, min(n + 1, last))
            for c in range(3):
                steered[c] += weights[f] * tap[c]
                iso[c] += weights[f] * (2 * centre[c] if lane == 0 else centre[c] + right[c])
        b = min(s["blend_weight"][level], 64)
        if s["mode"] == 1:
            b = 0
        elif s["mode"] == 2:
            b = 64
        mix = [b * 2 * steered[c] + (64 - b) * iso[c] for c in range(3)]
        luma = self.luma[y][x]
        detail = luma - ((mix[2] + 4096) >> 13)
        threshold = s["coring"][level]
        if detail > threshold:
            cored = detail - threshold
        elif detail < -threshold:
            cored = detail + threshold
        else:
            cored = 0
        gains = (s["gain_cb"][level], s["gain_cr"][level]) if s["mode"] != 3 else (0, 0)
        cb = clamp((mix[0] + 128 * gains[0] * cored + 4096) >> 13, 0, 1023)
        cr = clamp((mix[1] + 128 * gains[1] * cored + 4096) >> 13, 0, 1023)
        return luma, cb, cr

    def output(self):
        return [[self.pixel(x, y) for x in range(self.width)] for y in range(self.height)]
