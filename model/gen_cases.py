"""Writes the case frames of tests/cases and the counts that the model gives for them.

    python3 model/gen_cases.py
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpa_model import COLUMNS, ROWS, Config, counts_text, frame_text, run

ENGINES = 3

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
STANDARD = Config(threshold=300, energy=1000, recip=1049)
MAX_CHARGE = 65535
BEATS = ROWS * COLUMNS // 4


def photon_window(photons, config):
    half = 1 << 19
    low = max(0, -(-(photons * (1 << 20) - half) // config.recip))
    high = -(-((photons + 1) * (1 << 20) - half) // config.recip) - 1
    return low, high


def least_photons(size, config):
    photons = 1
    while photon_window(photons, config)[1] < size * (config.threshold + 2):
        photons += 1
    return photons


def relative(pixels, origin):
    return {(row - origin[0], column - origin[1]) for row, column in pixels}


class Canvas:
    def __init__(self, config):
        self.config = config
        self.frame = [[0] * COLUMNS for _ in range(ROWS)]
        self.group = {}

    def inside(self, row, column):
        return 0 <= row < ROWS and 0 <= column < COLUMNS

    def fits(self, pixels, group=None):
        for row, column in pixels:
            if not self.inside(row, column) or self.frame[row][column]:
                return False
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    other = self.group.get((row + step_row, column + step_column))
                    if other is not None and other != group:
                        return False
        return True

    def hit(self, row, column, charge, group):
        assert self.config.threshold < charge <= MAX_CHARGE, (row, column, charge)
        assert self.fits([(row, column)], group), (row, column, group)
        self.frame[row][column] = charge
        self.group[(row, column)] = group

    def quiet(self, row, column, charge):
        assert 0 < charge <= self.config.threshold and self.frame[row][column] == 0
        self.frame[row][column] = charge

    def ring(self, pixels):
        around = set()
        for row, column in pixels:
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    pixel = (row + step_row, column + step_column)
                    if self.inside(*pixel) and self.frame[pixel[0]][pixel[1]] == 0:
                        around.add(pixel)
        return sorted(around)


def split_charge(rng, pixels, total, threshold, spread=0.8):
    base = threshold + 1
    assert base * len(pixels) <= total <= MAX_CHARGE * len(pixels)
    centre_row = rng.uniform(min(r for r, _ in pixels), max(r for r, _ in pixels))
    centre_column = rng.uniform(min(c for _, c in pixels), max(c for _, c in pixels))
    weights = [math.exp(-((r - centre_row) ** 2 + (c - centre_column) ** 2) / (2 * spread ** 2))
               for r, c in pixels]
    spare = total - base * len(pixels)
    shares = [base + int(spare * weight / sum(weights)) for weight in weights]
    shares[weights.index(max(weights))] += total - sum(shares)

    # move charge above the 16-bit limit to the smallest pixels
    while max(shares) > MAX_CHARGE:
        high = shares.index(max(shares))
        low = shares.index(min(shares))
        moved = min(shares[high] - MAX_CHARGE, MAX_CHARGE - shares[low])
        shares[high] -= moved
        shares[low] += moved
    return dict(zip(pixels, shares))


def random_shape(rng, size, max_rows, max_columns):
    assert size <= max_rows * max_columns
    steps = ((0, 1), (0, -1), (1, 0), (-1, 0), (0, 1), (1, 0), (1, 1), (1, -1))
    while True:
        cells = {(0, 0)}
        for _ in range(200):
            if len(cells) == size:
                break
            row, column = rng.choice(sorted(cells))
            step = rng.choice(steps)
            cell = (row + step[0], column + step[1])
            grown = cells | {cell}
            if (max(r for r, _ in grown) - min(r for r, _ in grown) < max_rows
                    and max(c for _, c in grown) - min(c for _, c in grown) < max_columns):
                cells = grown
        if len(cells) == size:
            top = min(r for r, _ in cells)
            left = min(c for _, c in cells)
            return sorted((r - top, c - left) for r, c in cells)


def add_droplet(rng, canvas, pixels, photons, group, quiet_pixels=0):
    config = canvas.config
    low, high = photon_window(photons, config)
    low = max(low, len(pixels) * (config.threshold + 1) + len(pixels))
    high = min(high, len(pixels) * MAX_CHARGE)
    assert low <= high, (photons, len(pixels))
    total = min(high, max(low, round(rng.gauss(photons * config.energy, 0.1 * config.energy))))
    for (row, column), charge in split_charge(rng, pixels, total, config.threshold).items():
        canvas.hit(row, column, charge, group)
    add_quiet(rng, canvas, pixels, quiet_pixels)


def add_quiet(rng, canvas, pixels, count):
    around = canvas.ring(pixels)
    for pixel in rng.sample(around, min(count, len(around))):
        if rng.random() < 0.15:
            charge = canvas.config.threshold
        else:
            charge = rng.randint(10, canvas.config.threshold)
        canvas.quiet(pixel[0], pixel[1], charge)


def scatter(rng, canvas, rows, count, sizes, photons, first_group):
    placed = []
    while len(placed) < count:
        size = rng.choice(sizes)
        shape = random_shape(rng, size, min(3, size), 4)
        row = rng.randint(rows[0], rows[1] - max(r for r, _ in shape))
        column = rng.randint(0, COLUMNS - 1 - max(c for _, c in shape))
        pixels = [(row + r, column + c) for r, c in shape]
        group = first_group + len(placed)
        if not canvas.fits(pixels, group):
            continue
        least = least_photons(len(pixels), canvas.config)
        add_droplet(rng, canvas, pixels, max(least, rng.choice(photons)), group, rng.choice((0, 1, 2)))
        placed.append(pixels)
    return placed


def droplets_by_group(canvas, result):
    groups = {}
    for droplet in result.droplets:
        owners = {canvas.group[pixel] for pixel in droplet.pixels}
        assert len(owners) == 1, owners
        groups.setdefault(owners.pop(), []).append(droplet)
    return groups


def summary(name, result):
    kinds = {}
    for droplet in result.droplets:
        kinds[droplet.assignment] = kinds.get(droplet.assignment, 0) + 1
    photons = sum(droplet.photons for droplet in result.droplets)
    overflow = sum(droplet.overflow for droplet in result.droplets)
    tainted = sum(droplet.tainted for droplet in result.droplets)
    placed = ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds))
    return (f"{name:11} {len(result.droplets):6} droplets {photons:6} photons "
            f"{overflow:4} overflow {tainted:4} tainted ({placed})")


# workload at the rated load

def workload(index):
    seed = 1000 + index
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)

    # pack candidates densely, then keep a random subset in each band of 4 rows
    sizes = (2, 2, 2, 3, 3, 3, 4, 4, 5, 6)
    candidates = []
    probe = Canvas(STANDARD)
    for row in range(ROWS):
        for column in range(COLUMNS):
            size = rng.choice(sizes)
            shape = random_shape(rng, size, rng.randint((size + 3) // 4, min(3, size)), 4)
            pixels = [(row + r, column + c) for r, c in shape]
            if probe.fits(pixels, len(candidates)):
                for pixel in pixels:
                    probe.hit(pixel[0], pixel[1], STANDARD.threshold + 1, len(candidates))
                candidates.append(pixels)

    band_rows = 4
    band_photons = round(0.99 * BEATS * ENGINES / 4 / (ROWS // band_rows))
    bands = [[] for _ in range(ROWS // band_rows)]
    for pixels in candidates:
        bands[pixels[0][0] // band_rows].append(pixels)

    plan = []
    for band in bands:
        rng.shuffle(band)
        chosen = []
        total = 0
        for pixels in band:
            if total == band_photons:
                break
            least = least_photons(len(pixels), STANDARD)
            photons = rng.choice((1, 2, 2, 3, 3, 4, 4))
            photons = min(max(photons, least), band_photons - total)
            if photons < least:
                continue
            chosen.append([pixels, photons])
            total += photons
        while total < band_photons:
            entry = rng.choice([entry for entry in chosen if entry[1] < 4])
            entry[1] += 1
            total += 1
        plan.extend((pixels, photons) for pixels, photons in chosen)

    plan.sort()
    for group, (pixels, photons) in enumerate(plan):
        add_droplet(rng, canvas, pixels, photons, group, rng.choice((0, 0, 1, 1, 2)))

    def check(result):
        assert len(result.droplets) == len(plan)
        groups = droplets_by_group(canvas, result)
        per_band = [0] * len(bands)
        for group, (pixels, photons) in enumerate(plan):
            droplet, = groups[group]
            assert droplet.assignment == "engine" and not droplet.tainted
            assert sorted(droplet.pixels) == sorted(pixels)
            assert 2 <= droplet.size <= 6 and droplet.last_row - droplet.first_row < 3
            assert droplet.photons == photons
            per_band[droplet.first_row // band_rows] += photons
        assert per_band == [band_photons] * len(bands)
        assert sum(per_band) >= 0.97 * BEATS * ENGINES / 4

    return canvas, f"seed {seed}, droplets of 2 to 6 pixels, {band_photons} photons in every 4 rows", check


# one-photon singles on every other column of every other row

def singles():
    seed = 2000
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)
    for row in range(1, ROWS, 2):
        for column in range(0, COLUMNS, 2):
            charge = min(1150, max(850, round(rng.gauss(1000, 60))))
            canvas.hit(row, column, charge, (row, column))

    def check(result):
        assert len(result.droplets) == ROWS * COLUMNS // 4
        assert all(droplet.size == 1 and droplet.photons == 1 for droplet in result.droplets)

    return canvas, f"seed {seed}, one-photon singles on odd rows and even columns", check


# 4x4 blocks over the first half, vertical droplets over the second

def blocks():
    seed = 2100
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)
    pitch = 5
    block_pitch = 6

    # 99% of the rated ENGINES / 16 photons per pixel over each band of 6 rows
    band_photons = round(0.99 * ENGINES / 16 * block_pitch * COLUMNS)
    block_rows = range(0, ROWS // 2 - 3, block_pitch)
    block_columns = range(0, COLUMNS - 3, block_pitch)
    block_plan = {}
    for top in block_rows:
        extra = set(rng.sample(list(block_columns), band_photons - 6 * len(block_columns)))
        for left in block_columns:
            pixels = [(top + r, left + c) for r in range(4) for c in range(4)]
            photons = 7 if left in extra else 6
            add_droplet(rng, canvas, pixels, photons, (top, left))
            block_plan[(top, left)] = photons

    strip_rows = range(ROWS - 4, ROWS // 2 + 3, -pitch)
    strip_plan = []
    for top in strip_rows:
        for column in range(0, COLUMNS, 2):
            pixels = [(top + r, column) for r in range(4)]
            add_droplet(rng, canvas, pixels, 1, (top, column))
            strip_plan.append((top, column))

    def check(result):
        groups = droplets_by_group(canvas, result)
        assert len(groups) == len(block_plan) + len(strip_plan)
        for key, photons in block_plan.items():
            droplet, = groups[key]
            assert droplet.size == 16 and droplet.assignment == "engine" and droplet.photons == photons
        for key in strip_plan:
            droplet, = groups[key]
            assert droplet.size == 4 and droplet.assignment == "engine" and droplet.photons == 1
        for top in block_rows:
            assert sum(block_plan[(top, left)] for left in block_columns) == band_photons

    return canvas, (f"seed {seed}, 4x4 blocks at {band_photons} photons in every {block_pitch} rows above row 128, "
                    "vertical one-photon droplets on even columns below"), check


# directed shapes

class Layout:
    def __init__(self, top, bottom, left, right, gap=2):
        self.top, self.bottom, self.left, self.right, self.gap = top, bottom, left, right, gap
        self.row = top
        self.column = left
        self.height = 0

    def place(self, height, width, phase=None, column=None):
        start = self.column
        if column is not None:
            if start > column:
                self.next_band()
            start = column
        elif phase is not None:
            start += (phase - start) % 4
        if start + width > self.right:
            self.next_band()
            start = self.left if phase is None else self.left + (phase - self.left) % 4
        assert self.row + height <= self.bottom, "shapes frame is full"
        self.column = start + width + self.gap
        self.height = max(self.height, height)
        return self.row, start

    def next_band(self):
        self.row += self.height + self.gap
        self.column = self.left
        self.height = 0


def shapes():
    # R = 1024 makes the count (Q + 512) >> 10, so exact rounding ties are easy to build
    config = Config(threshold=300, energy=1000, recip=1024)
    canvas = Canvas(config)
    layout = Layout(top=6, bottom=249, left=3, right=253)
    checks = []

    def draw(name, pixels, origin):
        for (r, c), charge in pixels.items():
            if charge > config.threshold:
                canvas.hit(origin[0] + r, origin[1] + c, charge, name)
            else:
                canvas.quiet(origin[0] + r, origin[1] + c, charge)

    def shape(name, pixels, phase=None, column=None, at=None):
        height = max(r for r, _ in pixels) + 1
        width = max(c for _, c in pixels) + 1
        origin = at if at is not None else layout.place(height, width, phase, column)
        draw(name, pixels, origin)

        def register(test):
            checks.append((name, origin, test))
            return test
        return register

    def written(droplets, origin):
        counts = {}
        for droplet in droplets:
            for pixel, count in droplet.written.items():
                counts[(pixel[0] - origin[0], pixel[1] - origin[1])] = count
        return counts

    # singles across the rounding points, with N = (Q + 512) >> 10
    single_charges = [301, 511, 512, 1000, 1535, 1536, 2559, 2560, 15871, 15872, 20000, 65535]
    expected_photons = [0, 0, 1, 1, 1, 2, 2, 3, 15, 16, 20, 64]
    pixels = {(0, 3 * k): charge for k, charge in enumerate(single_charges)}
    pixels[(0, 3 * len(single_charges))] = 300

    @shape("singles", pixels)
    def _(droplets, origin):
        assert [d.photons for d in droplets] == expected_photons
        assert all(d.assignment == "single" for d in droplets)
        assert written(droplets, origin) == {(0, 3 * k): min(15, n)
                                             for k, n in enumerate(expected_photons) if n}

    # a pixel exactly at the threshold keeps two singles apart
    @shape("threshold_gap", {(0, 0): 800, (0, 1): 300, (0, 2): 900})
    def _(droplets, origin):
        assert [d.size for d in droplets] == [1, 1]

    # droplets of 2 to 16 pixels, some starting mid-beat
    for size in range(2, 17):
        pixels = {(k // 4, k % 4): 400 + (97 * k + 31 * size) % 700 for k in range(size)}

        @shape(f"size_{size}", pixels, phase=(0, 2, 1, 3)[size % 4])
        def _(droplets, origin, size=size):
            droplet, = droplets
            assert droplet.size == size and droplet.assignment == "engine"

    pixels = {(r, c): 500 + 37 * (8 * r + c) for r in range(2) for c in range(8)}

    @shape("sixteen_wide", pixels, phase=2)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.size == 16 and droplet.assignment == "engine"

    # 16 pixels are placed, a 17th closes the droplet for overflow
    pixels = {(r, c): 600 for r in range(4) for c in range(4)}
    pixels[(3, 4)] = 1000

    @shape("seventeen", pixels, phase=0)
    def _(droplets, origin):
        block, extra = droplets
        assert block.size == 16 and block.overflow and block.photons == 9
        assert written([block], origin) == {(0, 0): 9}
        assert extra.size == 1 and extra.tainted and written([extra], origin) == {(3, 4): 1}

    pixels = {(0, c): 450 for c in range(6)}
    pixels.update({(1, c): 450 for c in range(5)})
    pixels.update({(2, c): 450 for c in range(5)})
    pixels[(1, 2)] = 2000
    pixels[(3, 2)] = 700

    @shape("seventeen_in_three_rows", pixels, phase=0)
    def _(droplets, origin):
        block, extra = droplets
        assert block.size == 16 and block.overflow and block.last_row - block.first_row == 2
        assert written([block], origin) == {(1, 2): 9}
        assert extra.tainted and written([extra], origin) == {(3, 2): 1}

    # 4 rows are placed, a 5th closes the droplet for overflow
    @shape("four_rows", {(r, 0): 700 + 100 * r for r in range(4)})
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.assignment == "engine" and droplet.photons == 3

    pixels = {(r, c): 500 for r in range(4) for c in range(2)}
    pixels.update({(4, 0): 700, (4, 1): 1300})

    @shape("five_rows", pixels, phase=1)
    def _(droplets, origin):
        top, bottom = droplets
        assert top.size == 8 and top.overflow and written([top], origin) == {(0, 0): 4}
        assert bottom.size == 2 and bottom.assignment == "tainted"
        assert written([bottom], origin) == {(4, 1): 2}

    # taint from a later segment, and by a merge
    pixels = {(0, 0): 500, (1, 0): 500, (2, 0): 500, (3, 0): 500, (3, 1): 500,
              (3, 3): 1000, (4, 0): 2000, (4, 2): 900}

    @shape("taint_later_segment", pixels, phase=0)
    def _(droplets, origin):
        column, pair, single = sorted(droplets, key=lambda d: d.index)
        assert column.overflow and column.size == 5
        assert pair.tainted and pair.size == 2 and written([pair], origin) == {(3, 3): 2}
        assert single.tainted and written([single], origin) == {(4, 0): 2}

    pixels = {(r, 0): 500 for r in range(4)}
    pixels.update({(4, 0): 600, (4, 2): 1400, (5, 1): 500})

    @shape("taint_by_merge", pixels, phase=0)
    def _(droplets, origin):
        column, merged = droplets
        assert column.overflow and column.size == 4
        assert merged.size == 3 and merged.assignment == "tainted"
        assert written([merged], origin) == {(4, 2): 2}

    # U and W shapes
    @shape("u_in_beat", {(0, 0): 600, (1, 0): 700, (0, 3): 800, (1, 3): 900,
                         (2, 0): 400, (2, 1): 400, (2, 2): 400, (2, 3): 400}, phase=0)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.size == 8 and droplet.assignment == "engine"

    @shape("u_across_beats", {(0, 0): 900, (0, 3): 800, (1, 0): 500, (1, 1): 500,
                              (1, 2): 500, (1, 3): 500}, phase=2)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.size == 6

    pixels = {(r, c): 500 + 150 * r + 40 * c for r in range(2) for c in (2, 4, 6)}
    pixels.update({(2, c): 450 + 20 * c for c in range(6)})

    @shape("w_from_left", pixels, phase=2)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.size == 12
        assert max(s.live_neighbours for s in segments_in(droplet)) == 3

    for copy in range(4):
        pixels = {(0, 0): 700 + 50 * copy, (0, 2): 800, (0, 4): 900 - 50 * copy}
        pixels.update({(1, c): 400 for c in range(1, 5)})

        @shape(f"w_same_parity_{copy}", pixels, phase=3)
        def _(droplets, origin):
            droplet, = droplets
            assert droplet.size == 7
            assert max(s.live_neighbours for s in segments_in(droplet)) == 3

    for copy in range(4):
        for spare in range(copy):
            shape(f"pair_spare_{copy}_{spare}", {(0, 0): 900})(lambda droplets, origin: None)

        @shape(f"pair_{copy}", {(0, 0): 800, (0, 3): 700, (1, 0): 400, (1, 1): 400,
                                (1, 2): 400, (1, 3): 400}, phase=0)
        def _(droplets, origin):
            droplet, = droplets
            assert max(s.live_neighbours for s in segments_in(droplet)) == 2

    # segments across beat boundaries
    @shape("run_over_three_beats", {(0, c): 500 + 60 * c for c in range(8)}, phase=2)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.size == 8

    @shape("diagonal_over_beats", {(0, 0): 900, (1, 1): 800, (2, 2): 700, (3, 3): 600}, phase=2)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.size == 4

    # peak ties, lowest raster index wins
    pixels = {(0, 1): 400, (0, 2): 400, (0, 3): 900, (1, 0): 900, (1, 1): 400,
              (2, 0): 400, (3, 0): 400, (4, 0): 400}

    @shape("peak_tie_rows", pixels, phase=0)
    def _(droplets, origin):
        top = droplets[0]
        assert top.overflow and written([top], origin) == {(0, 3): 4}

    pixels = {(r, 0): 500 for r in range(4)}
    pixels.update({(4, 0): 900, (3, 3): 600, (4, 3): 900})
    pixels.update({(5, c): 400 for c in range(4)})

    @shape("peak_tie_merge", pixels, phase=0)
    def _(droplets, origin):
        column, merged = droplets
        assert column.overflow and merged.tainted and merged.size == 7
        assert written([merged], origin) == {(4, 0): 4}

    # rounding ties on several pixels
    for name, charges, photons in (("tie_two", (768, 768), 2), ("below_tie_two", (767, 768), 1),
                                   ("tie_three", (853, 853, 854), 3), ("below_tie_three", (853, 853, 853), 2)):
        @shape(name, {(0, c): charge for c, charge in enumerate(charges)})
        def _(droplets, origin, photons=photons):
            droplet, = droplets
            assert droplet.photons == photons and sum(droplet.written.values()) == photons

    # many photons on a single pixel and spread over pixels
    @shape("spread_35", {(0, 0): 9000, (0, 1): 9000, (1, 0): 9000, (1, 1): 9000})
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.photons == 35
        assert written(droplets, origin) == {(0, 0): 9, (0, 1): 9, (1, 0): 9, (1, 1): 8}

    @shape("spread_saturated", {(0, 0): 20000, (0, 1): 20000})
    def _(droplets, origin):
        assert droplets[0].photons == 39 and written(droplets, origin) == {(0, 0): 15, (0, 1): 15}

    @shape("photon_limit", {(r, c): 17000 for r in range(4) for c in range(4)}, phase=0)
    def _(droplets, origin):
        droplet, = droplets
        assert droplet.photons == 255 and droplet.assignment == "engine"
        assert set(written(droplets, origin).values()) == {15}

    # placement ties on residuals
    @shape("placement_tie", {(0, 0): 1500, (0, 1): 1500})
    def _(droplets, origin):
        assert written(droplets, origin) == {(0, 0): 2, (0, 1): 1}

    @shape("placement_tie_rows", {(0, 1): 1500, (1, 0): 1500})
    def _(droplets, origin):
        assert written(droplets, origin) == {(0, 1): 2, (1, 0): 1}

    @shape("placement_tie_after_photon", {(0, 0): 1000, (0, 1): 2000})
    def _(droplets, origin):
        assert written(droplets, origin) == {(0, 0): 1, (0, 1): 2}

    @shape("placement_even", {(0, 0): 1000, (0, 1): 1000, (0, 2): 1000})
    def _(droplets, origin):
        assert written(droplets, origin) == {(0, 0): 1, (0, 1): 1, (0, 2): 1}

    # a 17th pixel on row 0 taints the droplet that row 1 then joins
    pixels = {(0, c): 400 for c in range(15)}
    pixels.update({(0, 15): 3000, (0, 16): 600, (1, 15): 500})

    @shape("seventeenth_taints_next_row", pixels, column=4)
    def _(droplets, origin):
        assert origin[1] == 4
        closed, late = droplets
        assert closed.overflow and closed.size == 16 and written([closed], origin) == {(0, 15): 9}
        assert late.tainted and late.size == 2 and written([late], origin) == {(0, 16): 1}

    # four droplets side by side, at the top edge and at both beat phases
    pixels = {(0, 0): 900, (0, 40): 900, (1, 0): 700, (1, 2): 800, (1, 44): 900,
              (2, 0): 600, (2, 2): 700, (2, 4): 800, (2, 48): 900,
              (3, 0): 500, (3, 2): 600, (3, 4): 700, (3, 6): 800, (4, 6): 900}

    def side_by_side(droplets, origin):
        sizes = sorted((min(relative(d.pixels, origin)), d.size) for d in droplets)
        assert sizes == [((0, 0), 4), ((0, 40), 1), ((1, 2), 3), ((1, 44), 1),
                         ((2, 4), 2), ((2, 48), 1), ((3, 6), 2)]
        assert not any(d.overflow or d.tainted for d in droplets)

    shape("side_by_side_top", pixels, at=(0, 8))(side_by_side)
    shape("side_by_side_phase_0", pixels, phase=0)(side_by_side)
    shape("side_by_side_phase_2", pixels, phase=2)(side_by_side)

    # one pixel joins roots of 9 and 8 pixels, and 4 more follow in the next beat
    pixels = {(0, c): 500 for c in range(4)}
    pixels.update({(1, c): 500 for c in range(4)})
    pixels.update({(0, c): 600 for c in range(5, 10)})
    pixels.update({(1, c): 600 for c in range(5, 9)})
    pixels[(2, 4)] = 650
    pixels.update({(2, c): 400 + 100 * (c - 5) for c in range(5, 9)})

    @shape("refused_join", pixels, phase=3)
    def _(droplets, origin):
        left, right, joined = droplets
        assert left.overflow and left.size == 8 and right.overflow and right.size == 9
        assert joined.tainted and joined.size == 5 and joined.assignment == "tainted"
        assert written([joined], origin) == {(2, 8): 3}
        join = [s for s in segments_in(joined) if s.first == origin[1] + 4]
        assert join[0].outcome == "overflow" and join[0].live_neighbours == 2

    # edges of the frame
    edge = [
        ("corner_top_left", {(0, 0): 900, (0, 1): 700, (1, 0): 600}, (0, 0)),
        ("top_single", {(0, 0): 1200}, (0, 70)),
        ("top_pair", {(0, 0): 800, (1, 1): 900}, (0, 100)),
        ("top_run", {(0, c): 500 + 100 * c for c in range(5)}, (0, 150)),
        ("corner_top_right", {(0, 1): 1800, (1, 0): 900, (1, 1): 600}, (0, 254)),
        ("left_edge", {(0, 0): 700, (1, 0): 1700, (1, 1): 800}, (60, 0)),
        ("left_single", {(0, 0): 1100}, (140, 0)),
        ("right_edge", {(0, 1): 900, (1, 0): 800, (1, 1): 1700}, (100, 254)),
        ("right_single", {(0, 1): 2100}, (200, 254)),
        ("corner_bottom_left", {(0, 0): 700, (1, 0): 1600}, (254, 0)),
        ("bottom_run", {(1, c): 600 + 80 * c for c in range(6)}, (254, 60)),
        ("bottom_block", {(r, c): 500 + 90 * r for r in range(4) for c in range(2)}, (252, 120)),
        ("bottom_single", {(1, 0): 1300}, (254, 200)),
        ("corner_bottom_right", {(0, 1): 1400, (1, 0): 900, (1, 1): 1900}, (254, 254)),
    ]
    for name, pixels, at in edge:
        @shape(name, pixels, at=at)
        def _(droplets, origin, pixels=pixels):
            droplet, = droplets
            assert relative(droplet.pixels, origin) == set(pixels)

    def segments_in(droplet):
        return [s for s in found.segments if (s.row, s.first) in droplet.pixels]

    found = None

    def check(result):
        nonlocal found
        found = result
        groups = droplets_by_group(canvas, result)
        assert len(groups) == len(checks)
        for name, origin, test in checks:
            test(sorted(groups[name], key=lambda d: d.pixels[0]), origin)

    return canvas, "directed shapes", check


# frames with droplets on the last rows, then on the first rows at the same columns

EDGE_KINDS = [
    [(3, 0)],
    [(2, 0), (3, 0)],
    [(2, 0), (2, 1), (3, 0), (3, 1)],
    [(0, 0), (1, 0), (1, 1), (2, 0), (3, 0)],
    [(3, 0), (3, 1), (3, 2)],
    [(1, 0), (2, 0), (3, 0), (3, 1)],
    [(2, 1), (3, 0)],
]


def edge_plan():
    plan = [(0, [(2, 0), (3, 0)])]
    for k in range(35):
        plan.append((4 + 7 * k, EDGE_KINDS[k % len(EDGE_KINDS)]))
    plan.append((253, [(3, 0), (3, 1), (3, 2)]))
    return plan


def edges_a():
    seed = 2200
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)
    bottom = []
    for left, cells in edge_plan():
        pixels = [(ROWS - 4 + r, left + c) for r, c in cells]
        photons = max(least_photons(len(pixels), STANDARD), rng.randint(1, 3))
        add_droplet(rng, canvas, pixels, photons, ("bottom", left), rng.choice((0, 1, 2)))
        bottom.append(("bottom", left))
    others = scatter(rng, canvas, (244, 251), 15, (1, 2, 3, 4), (1, 2), 1000)
    others += scatter(rng, canvas, (100, 200), 40, (1, 2, 3, 4, 5, 6), (1, 2, 3), 2000)

    def check(result):
        groups = droplets_by_group(canvas, result)
        for key in bottom:
            droplet, = groups[key]
            assert droplet.last_row == ROWS - 1 and droplet.close_row == ROWS
        assert len(groups) == len(bottom) + len(others)

    return canvas, f"seed {seed}, {len(bottom)} droplets on row 255, more above them", check


def edges_b():
    seed = 2300
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)
    top = {}
    for number, (left, cells) in enumerate(edge_plan()):
        columns = sorted({left + c for r, c in cells if r == 3})
        pixels = [(0, column) for column in columns]
        if number % 2:
            pixels += [(1, columns[0]), (2, columns[0])]
        photons = max(least_photons(len(pixels), STANDARD), rng.randint(1, 3))
        add_droplet(rng, canvas, pixels, photons, ("top", left), rng.choice((0, 1, 2)))
        top[("top", left)] = columns
    others = scatter(rng, canvas, (60, 180), 40, (1, 2, 3, 4, 5, 6), (1, 2, 3), 1000)

    def check(result):
        groups = droplets_by_group(canvas, result)
        for key, columns in top.items():
            droplet, = groups[key]
            assert sorted(c for r, c in droplet.pixels if r == 0) == columns
        assert len(groups) == len(top) + len(others)

    return canvas, f"seed {seed}, droplets on row 0 at the columns of row 255 in edges_a", check


# more live droplets than the label table holds

def exhaust():
    seed = 2400
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)
    bands = (24, 88, 152, 216)
    for top in bands:
        for k in range(COLUMNS // 4):
            canvas.hit(top, 4 * k, rng.randint(450, 700), ("pair", top, k))
            canvas.hit(top, 4 * k + 2, rng.randint(450, 700), ("pair", top, k))
            canvas.hit(top + 1, 4 * k + 1, rng.randint(350, 600), ("pair", top, k))
            canvas.hit(top + 2, 4 * k + 3, rng.randint(700, 1400), ("late", top, k))
    ranges = [(0, bands[0] - 4)]
    ranges += [(bands[n] + 6, bands[n + 1] - 4) for n in range(len(bands) - 1)]
    ranges.append((bands[-1] + 6, ROWS - 1))
    for number, rows in enumerate(ranges):
        scatter(rng, canvas, rows, 80, (1, 1, 2, 3, 4, 5, 6), (1, 1, 2, 3), 1000 * (number + 1))

    def check(result):
        groups = droplets_by_group(canvas, result)
        for top in bands:
            for k in range(COLUMNS // 4):
                pair, = groups[("pair", top, k)]
                late, = groups[("late", top, k)]
                assert pair.size == 3 and late.size == 1
            late_segments = [s for s in result.segments if s.row == top + 2]
            assert len(late_segments) == COLUMNS // 4 and all(s.outcome == "new" for s in late_segments)
        assert len(groups) == len(bands) * COLUMNS // 2 + 80 * len(ranges)

    return canvas, (f"seed {seed}, 128 singles, 64 joins and 64 new droplets in rows {bands} and the next two, "
                    "small droplets elsewhere"), check


# more photons than the engines can place in time

def deadline():
    seed = 2500
    rng = random.Random(seed)
    canvas = Canvas(STANDARD)
    band = (96, 127)
    heavy = []
    for row in range(band[0], band[1] + 1):
        for column in range(COLUMNS):
            shape = random_shape(rng, rng.randint(4, 16), 4, 5)
            pixels = [(row + r, column + c) for r, c in shape]
            if max(r for r, _ in pixels) > band[1] or not canvas.fits(pixels, ("heavy", len(heavy))):
                continue
            add_droplet(rng, canvas, pixels, rng.randint(40, 200), ("heavy", len(heavy)))
            heavy.append(pixels)
    scatter(rng, canvas, (0, band[0] - 6), 150, (1, 2, 3, 4, 5, 6), (1, 1, 2, 3), 1000)
    scatter(rng, canvas, (band[1] + 6, ROWS - 1), 250, (1, 2, 3, 4, 5, 6), (1, 1, 2, 3), 2000)

    rated = ENGINES / 4 * (band[1] - band[0] + 1) * COLUMNS // 4

    def check(result):
        groups = droplets_by_group(canvas, result)
        photons = 0
        for number in range(len(heavy)):
            droplet, = groups[("heavy", number)]
            assert droplet.assignment == "engine" and 40 <= droplet.photons <= 200
            photons += droplet.photons
        assert photons > 4 * rated

    return canvas, f"seed {seed}, {len(heavy)} droplets of 40 to 200 photons in rows {band[0]} to {band[1]}", check


# a change of configuration between back-to-back frames

CONFIG_A = Config(threshold=300, energy=1000, recip=1049)
CONFIG_B = Config(threshold=500, energy=2000, recip=524)


def config_frame(seed, config):
    rng = random.Random(seed)
    canvas = Canvas(config)
    edge_groups = []
    for left in range(3, COLUMNS - 6, 12):
        for key in ("bottom", "top"):
            start = left + (6 if key == "top" else 0)
            shape = random_shape(rng, rng.randint(1, 5), 4, 3)
            height = max(r for r, _ in shape) + 1
            row = ROWS - height if key == "bottom" else 0
            pixels = [(row + r, start + c) for r, c in shape]
            main = rng.choice(pixels)
            for pixel in pixels:
                if pixel == main:
                    charge = rng.randint(3, 12) * config.energy // 2
                elif config.threshold < 310 and rng.random() < 0.5:
                    charge = rng.randint(310, 500)
                else:
                    charge = rng.randint(max(config.threshold, 500) + 1, 1700)
                canvas.hit(pixel[0], pixel[1], charge, (key, start))

            # pixels from 310 to 500 are hits under one configuration only
            for pixel in canvas.ring(pixels)[::3]:
                if config.threshold >= 500:
                    canvas.quiet(pixel[0], pixel[1], rng.randint(310, 500))
                else:
                    canvas.quiet(pixel[0], pixel[1], rng.randint(50, config.threshold))
            edge_groups.append((key, start))
    scatter(rng, canvas, (20, 230), 60, (1, 2, 3, 4, 5, 6), (1, 2, 3), 1000)
    return canvas, edge_groups


def config_a():
    canvas, edge_groups = config_frame(2600, CONFIG_A)

    def check(result):
        swapped = run(canvas.frame, CONFIG_B).counts
        changed = [row for row in range(ROWS - 4, ROWS) if result.counts[row] != swapped[row]]
        assert changed == list(range(ROWS - 4, ROWS))
        assert len(droplets_by_group(canvas, result)) == len(edge_groups) + 60

    return canvas, "seed 2600, droplets on rows 0 to 3 and 252 to 255 whose counts differ under config_b", check


def config_b():
    canvas, edge_groups = config_frame(2700, CONFIG_B)

    # with R = 524 a sum of 131,072 lies exactly on a rounding tie
    ties = {("tie", 66): (43690, 43691, 43691), ("tie", 65): (43690, 43690, 43691)}
    for number, (key, charges) in enumerate(ties.items()):
        for column, charge in enumerate(charges):
            canvas.hit(128, 100 + 10 * number + column, charge, key)

    def check(result):
        swapped = run(canvas.frame, CONFIG_A).counts
        changed = [row for row in range(4) if result.counts[row] != swapped[row]]
        assert changed == list(range(4))
        groups = droplets_by_group(canvas, result)
        for key in ties:
            droplet, = groups[key]
            assert droplet.photons == key[1] and droplet.assignment == "engine"
        assert len(groups) == len(edge_groups) + 60 + len(ties)

    return canvas, "seed 2700, droplets on rows 0 to 3 and 252 to 255 whose counts differ under config_a", check


# random droplets from photon clouds

def deposit(charge, row, column, energy, spread):
    def share(low, centre):
        return 0.5 * (math.erf((low + 1 - centre) / (spread * math.sqrt(2)))
                      - math.erf((low - centre) / (spread * math.sqrt(2))))

    for pixel_row in range(int(row) - 2, int(row) + 3):
        for pixel_column in range(int(column) - 2, int(column) + 3):
            if 0 <= pixel_row < ROWS and 0 <= pixel_column < COLUMNS:
                charge[pixel_row][pixel_column] += energy * share(pixel_row, row) * share(pixel_column, column)


def random_frame(index):
    seed = 3000 + index
    rng = random.Random(seed)
    energy = rng.randint(500, 3000)
    threshold = rng.randint(100, min(800, energy * 4 // 10))
    config = Config(threshold, energy, round((1 << 20) / energy))
    canvas = Canvas(config)

    cluster_sizes = [1] * 55 + [2] * 22 + [3] * 11 + [4] * 6 + [5] * 3 + [6] * 2 + [10]
    charge = [[0.0] * COLUMNS for _ in range(ROWS)]
    photons = 0
    while photons < 0.11 * ROWS * COLUMNS:
        size = rng.choice(cluster_sizes)
        centre_row = rng.uniform(0, ROWS)
        centre_column = rng.uniform(0, COLUMNS)
        scatter_width = 0.3 + 0.25 * math.sqrt(size - 1)
        for _ in range(size):
            deposit(charge,
                    centre_row + rng.gauss(0, scatter_width),
                    centre_column + rng.gauss(0, scatter_width),
                    energy * rng.gauss(1, 0.03),
                    rng.uniform(0.15, 0.35))
        photons += size

    # electronic noise on charged pixels, and the smallest values dropped
    for row in range(ROWS):
        for column in range(COLUMNS):
            if charge[row][column] > 0.04 * energy:
                value = round(charge[row][column] + rng.gauss(0, 0.015 * energy))
                if 0 < value < 0.05 * energy and rng.random() < 0.1:
                    value = threshold
                canvas.frame[row][column] = min(MAX_CHARGE, max(0, value))

    def check(result):
        density = sum(droplet.photons for droplet in result.droplets) / (ROWS * COLUMNS)
        assert 0.08 < density < 0.12, density
        kinds = {droplet.assignment for droplet in result.droplets}
        assert {"single", "engine"} <= kinds

    return canvas, f"seed {seed}, {photons} photons in clouds at T {threshold} and E {energy}", check


# rings every 8 columns, each absorbing a single, so that rows of rings load the label table
# with about two operations a beat

MERGE = Config(threshold=100, energy=1000, recip=1049)


def merge_rate():
    seed = 2800
    rng = random.Random(seed)
    canvas = Canvas(MERGE)
    ring = ((0, 6), (0, 7), (0, 8), (1, 5), (1, 9), (2, 5), (2, 7), (2, 8), (3, 4))
    rings = []
    for band in range(31):
        top = 8 * band + 1
        for unit in range(31):
            base = 8 * unit
            group = ("ring", band, unit)

            # (1, 9) absorbs the single at (0, 10), and (2, 8) the droplet started at (2, 7)
            canvas.hit(top, base + 10, rng.randint(500, 700), group)
            for r, c in ring:
                charge = 2600 if (r, c) == (3, 4) else rng.randint(150, 399)
                canvas.hit(top + r, base + c, charge, group)
            rings.append(group)

    def check(result):
        groups = droplets_by_group(canvas, result)
        assert len(groups) == len(rings)
        for group in rings:
            droplet, = groups[group]
            assert droplet.size == 10 and droplet.assignment == "engine" and not droplet.tainted
        merges = [s for s in result.segments if s.live_neighbours == 2]
        assert len(merges) == 2 * len(rings)

    return canvas, f"seed {seed}, 31 rows of 31 rings 8 columns apart, each absorbing a single", check


# Sparse rows in which beats merge two or three droplets, every other beat or every beat.
# Rows 60 and 61: a run of 3 pixels under every other beat from 30 to 60 joins the three
# singles above it. Rows 100 and 101: the same under every even beat. Rows 140 and 141: two
# single hits a beat, each joining two singles of the row above, under every other beat from
# 30 to 60. Rows 180 and 181: the same under every beat from 30 to 60, which chains the
# singles into droplets that close for overflow.
def merge_pairs():
    seed = 3000
    rng = random.Random(seed)
    canvas = Canvas(MERGE)
    joined = []

    def single(row, column, group):
        canvas.hit(row, column, rng.randint(950, 1050), group)

    for top, beats in ((60, range(30, 61, 2)), (100, range(0, 63, 2))):
        runs = set(beats)
        for column in range(0, COLUMNS, 2):
            beat = column // 4
            if column % 4 == 0 and beat in runs:
                owner = ("three", top, beat)
            elif column % 4 == 2 and beat in runs:
                owner = ("three", top, beat)
            elif column % 4 == 0 and beat - 1 in runs:
                owner = ("three", top, beat - 1)
            else:
                owner = ("single", top, column)
            single(top, column, owner)
        for beat in beats:
            for column in range(4 * beat + 1, 4 * beat + 4):
                canvas.hit(top + 1, column, rng.randint(101, 250), ("three", top, beat))
            joined.append(("three", top, beat))

    for top, beats in ((140, range(30, 61, 2)), (180, range(30, 61))):
        chained = beats.step == 1
        for column in range(1, COLUMNS, 2):
            touching = [beat for beat in beats if 4 * beat - 1 <= column <= 4 * beat + 3]
            if chained and touching:
                owner = ("chain", top)
            elif touching:
                owner = ("two", top, touching[0])
            else:
                owner = ("single", top, column)
            single(top, column, owner)
        for beat in beats:
            owner = ("chain", top) if chained else ("two", top, beat)
            for column in (4 * beat, 4 * beat + 2):
                canvas.hit(top + 1, column, rng.randint(101, 250), owner)
            if not chained:
                joined.append(owner)

    def check(result):
        groups = droplets_by_group(canvas, result)
        for group in joined:
            droplet, = groups[group]
            assert droplet.size == (6 if group[0] == "three" else 5) and not droplet.tainted
        assert all(len(groups[group]) == 1 for group in groups if group[0] == "single")
        assert len(groups[("chain", 180)]) > 2
        assert result.overflow_closes > 2

    return canvas, f"seed {seed}, beats that join two or three singles along sparse rows", check


# Sparse rows whose next row chains singles into droplets that close for overflow, each band
# far enough below the last that every label is free again when it starts.
# Rows 40 and 41: 128 singles on the even columns, and a one-photon hit on every odd column
# of the next row, so every beat joins four singles in two segments.
# Rows 100 and 101: the same singles, and a run of 3 at columns 4b + 1 to 4b + 3 of every beat.
# Rows 180 and 181: 64 singles on the even columns 0 to 126, a hit on every odd column up to 127,
# then two new single-pixel droplets a beat (columns 4b and 4b + 2) from beat 32.
# Rows 140 and 141: the same, with runs of 2 at columns 3k + 1 and 3k + 2 up to column 126 in
# place of the odd hits. Each run joins two singles, but only every other run shares one with
# the next, so the droplets hold 4 and 7 pixels.
# Rows 220 and 221: the runs of 2 of rows 140 and 141 under singles on every third column, so
# that each run shares a single with the next and the chain closes for overflow.
def label_chains():
    seed = 3200
    rng = random.Random(seed)
    canvas = Canvas(MERGE)

    def photon():
        return rng.randint(950, 1050)

    def faint():
        return rng.randint(101, 160)

    for column in range(0, COLUMNS, 2):
        canvas.hit(40, column, photon(), ("odd", 40))
    for column in range(1, COLUMNS, 2):
        canvas.hit(41, column, photon(), ("odd", 40))

    for column in range(0, COLUMNS, 2):
        canvas.hit(100, column, photon(), ("three", 100))
    for column in range(COLUMNS):
        if column % 4:
            canvas.hit(101, column, rng.randint(101, 250), ("three", 100))

    half = COLUMNS // 2
    pairs = [c for k in range(half // 3) for c in (3 * k + 1, 3 * k + 2)]
    bands = ((140, range(0, half, 2), pairs), (180, range(0, half, 2), range(1, half, 2)),
             (220, range(0, half, 3), pairs))
    for top, singles, columns in bands:
        for column in singles:
            canvas.hit(top, column, photon(), ("chain", top))
        for column in columns:
            canvas.hit(top + 1, column, faint(), ("chain", top))
        for beat in range(half // 4, COLUMNS // 4):
            for column in (4 * beat, 4 * beat + 2):
                canvas.hit(top + 1, column, faint(), ("chain", top))

    def check(result):
        groups = droplets_by_group(canvas, result)
        assert sorted(groups) == [("chain", 140), ("chain", 180), ("chain", 220), ("odd", 40),
                                  ("three", 100)]
        for group, droplets in groups.items():
            rows = {row for droplet in droplets for row, _ in droplet.pixels}
            assert rows == {group[1], group[1] + 1}
            closes = sum(droplet.overflow for droplet in droplets)
            assert closes == 0 if group == ("chain", 140) else closes >= 4, group
        for top in (140, 180, 220):
            fresh = [s for s in result.segments if s.row == top + 1 and s.first > half]
            assert len(fresh) == half // 2 - 1 and all(s.outcome == "new" for s in fresh)
        assert {droplet.size for droplet in groups[("chain", 140)]} == {1, 4, 7}
        photons = sum(droplet.photons for droplet in result.droplets)
        assert photons < 0.01 * ROWS * COLUMNS

    return canvas, (f"seed {seed}, rows of singles chained by the next row into droplets that close "
                    "for overflow, three of them followed by two new droplets a beat"), check


# The bands of rows 180 and 181 and of rows 40 and 41 of label_chains, each alone in a frame,
# which the bench plays at every start cycle modulo 32.

def chain_a():
    seed = 3300
    rng = random.Random(seed)
    canvas = Canvas(MERGE)
    half = COLUMNS // 2
    for column in range(0, half, 2):
        canvas.hit(180, column, rng.randint(950, 1050), ("chain", 180))
    for column in range(1, half, 2):
        canvas.hit(181, column, rng.randint(101, 160), ("chain", 180))
    for beat in range(half // 4, COLUMNS // 4):
        for column in (4 * beat, 4 * beat + 2):
            canvas.hit(181, column, rng.randint(101, 160), ("chain", 180))

    def check(result):
        groups = droplets_by_group(canvas, result)
        assert sorted(groups) == [("chain", 180)]
        droplets = groups[("chain", 180)]
        assert {row for droplet in droplets for row, _ in droplet.pixels} == {180, 181}
        assert result.overflow_closes == 14
        assert max(droplet.size for droplet in droplets) == 16
        fresh = [s for s in result.segments if s.row == 181 and s.first > half]
        assert len(fresh) == half // 2 - 1 and all(s.outcome == "new" for s in fresh)
        photons = sum(droplet.photons for droplet in result.droplets)
        assert photons < 0.01 * ROWS * COLUMNS

    return canvas, (f"seed {seed}, 64 singles on row 180 chained by row 181 into droplets that close "
                    "for overflow, then two new droplets a beat"), check


def chain_b():
    seed = 3301
    rng = random.Random(seed)
    canvas = Canvas(MERGE)
    for column in range(0, COLUMNS, 2):
        canvas.hit(40, column, rng.randint(950, 1050), ("odd", 40))
    for column in range(1, COLUMNS, 2):
        canvas.hit(41, column, rng.randint(950, 1050), ("odd", 40))

    def check(result):
        groups = droplets_by_group(canvas, result)
        assert sorted(groups) == [("odd", 40)]
        droplets = groups[("odd", 40)]
        assert {row for droplet in droplets for row, _ in droplet.pixels} == {40, 41}
        assert result.overflow_closes == 28
        assert max(droplet.size for droplet in droplets) == 16
        joins = [s for s in result.segments if s.row == 41]
        assert len(joins) == COLUMNS // 2 and all(s.outcome in ("merge", "overflow") for s in joins)
        photons = sum(droplet.photons for droplet in result.droplets)
        assert photons < 0.01 * ROWS * COLUMNS

    return canvas, (f"seed {seed}, 128 singles on row 40 chained by a one-photon hit on every odd column "
                    "of row 41 into droplets that close for overflow"), check


# four hazards in one frame at T = 100

# Rows 0 to 63 hold vertical droplets on every even column, rows 65 to 127 boxes over 5 words
# with another droplet's hit in the fifth, rows 129 to 175 overflow closes made by the second
# segment of a beat, and rows 178 to 255 two or three long droplets that close together.

# Peak rows repeat every 16 droplets along a band. The listed patterns are random draws,
# kept because they fill the write queues of the close lanes, and the bands after them draw
# their own.
PEAK_PATTERNS = ("2120331220132033", "1100223021001231", "2301301101332312", "1001133220031332",
                 "2322120010230332", "0011213030131320", "0121302030213212", "1113231021032203",
                 "3132102212030032")


def vertical_bands(rng, canvas, tops):
    droplets = []
    for number, top in enumerate(tops):
        if number < len(PEAK_PATTERNS):
            pattern = [int(digit) for digit in PEAK_PATTERNS[number]]
        else:
            pattern = [rng.randrange(4) for _ in range(16)]
        for column in range(0, COLUMNS, 2):
            peak = top + pattern[(column // 2) % 16]
            for row in range(top, top + 4):
                charge = rng.randint(700, 900) if row == peak else rng.randint(101, 150)
                canvas.hit(row, column, charge, ("vertical", top, column))
            droplets.append((("vertical", top, column), (peak, column)))
    return droplets


def box_neighbours(rng, canvas, tops):
    plan = []
    for top in tops:
        for unit in range(10):
            phase = rng.choice((1, 2, 3))
            left = 25 * unit + 1
            left += (phase - left) % 4
            width = rng.choice({1: (16,), 2: (15, 16), 3: (14, 15)}[phase])
            fifth = left - phase + 16
            right = left + width - 1
            reach = rng.randint(max(right + 2, left + 16), fifth + 3)

            # a path over every column of the box, then spare pixels up to 16
            rows = rng.randint(1, 4)
            line = rng.randrange(rows)
            pixels = []
            for offset in range(width):
                pixels.append((top + line, left + offset))
                line = min(rows - 1, max(0, line + rng.choice((-1, 0, 1))))
            while len(pixels) < 16 and rng.random() < 0.6:
                row, column = rng.choice(pixels)
                pixel = (min(top + rows - 1, max(top, row + rng.choice((-1, 1)))), column)
                if pixel not in pixels:
                    pixels.append(pixel)
            group = ("box", top, unit)
            for row, column in pixels:
                canvas.hit(row, column, rng.randint(150, 1500), group)

            # the neighbour's hit shares a row with the box's first column
            row = min(r for r, c in pixels if c == left)
            neighbour = [(row, reach)]
            if rng.random() < 0.5:
                neighbour.append((row, reach + 1))
            for pixel in neighbour:
                canvas.hit(pixel[0], pixel[1], rng.randint(1600, 4000), ("neighbour", top, unit))
            plan.append((group, ("neighbour", top, unit), left, right))
    return plan


def second_segment_closes(rng, canvas, tops):
    # Droplet A lies on the row above. The beat's first segment brings A to 16 pixels and its
    # second would make 17, so A closes and the second starts B, which runs on under A past
    # the next two beats.
    plan = []
    layouts = (((1,), 3), ((0,), 2), ((0,), 3), ((0, 1), 3))
    for top in tops:
        for unit in range(7):
            row = top + 2
            if unit == 0:
                base = 200
                above = [(row - 1, c) for c in range(200, 215)]
                first = [(row, 201)]
                second = [(row, c) for c in range(203, 214)]
                below = ([(row + 1, 201)] + [(row + 1, c) for c in range(206, 213)]
                         + [(row + 2, 206)] + [(row + 2, c) for c in range(208, 213)]
                         + [(row + 3, 209), (row + 3, 211), (row + 4, 208)])
            else:
                base = 32 * (unit - 1) + 4 * rng.randrange(3)
                offsets, start = rng.choice(layouts)
                first = [(row, base + k) for k in offsets]
                end = base + rng.randint(9, 13)
                second = [(row, c) for c in range(base + start, end + 1)]
                span = rng.randint(max(9, end - base), 16 - len(first))
                begin = base + min(offsets) - rng.randint(0, 1) if min(offsets) else base
                above = [(row - 1, c) for c in range(begin, begin + span)]
                extra = 16 - len(first) - len(above)
                columns = rng.sample(range(begin, begin + span), extra)
                above += [(row - 2, c) for c in sorted(columns)]
                below = [(row + 1, c) for c in range(base + 6, base + 6 + rng.randint(0, 5))]
            # one group, since the droplets of a structure touch
            group = ("overflow", top, unit)
            for pixel in above + first + second + below:
                canvas.hit(pixel[0], pixel[1], rng.randint(531, 1200), group)
            plan.append((group, row, base, above[0]))
    return plan


def long_droplets(rng, canvas, tops):
    plan = []
    for number, top in enumerate(tops):
        row = top + 1
        if number == 0:
            droplets = [((row, 40), (row, 41)), ((row, 52), (row, 53))]
            charges = [(50000, 50000), (50000, 50000)]
        else:
            count = 2 + number % 2
            starts = sorted(rng.sample(range(0, COLUMNS - 8, 12), count))
            droplets = []
            charges = []
            for start in starts:
                photons = rng.randint(120, 180)
                low, high = photon_window(photons, canvas.config)
                total = rng.randint(low, high)
                size = rng.randint(max(2, -(-total // MAX_CHARGE)), 4)
                droplets.append(tuple((row, start + k) for k in range(size)))
                shares = [total // size + (k < total % size) for k in range(size)]
                charges.append(tuple(shares))
        for index, (pixels, shares) in enumerate(zip(droplets, charges)):
            for pixel, charge in zip(pixels, shares):
                canvas.hit(pixel[0], pixel[1], charge, ("long", top, index))
            plan.append(("long", top, index))
    return plan


def hazards():
    seed = 2900
    rng = random.Random(seed)
    canvas = Canvas(MERGE)
    verticals = vertical_bands(rng, canvas, range(0, 64, 5))
    boxes = box_neighbours(rng, canvas, range(66, 124, 6))
    closes = second_segment_closes(rng, canvas, range(129, 170, 8))
    longs = long_droplets(rng, canvas, range(178, 252, 16))

    def check(result):
        groups = droplets_by_group(canvas, result)
        for group, peak in verticals:
            droplet, = groups[group]
            assert droplet.size == 4 and droplet.photons == 1 and droplet.written == {peak: 1}
        for group, neighbour, left, right in boxes:
            droplet, = groups[group]
            assert droplet.assignment == "engine" and not droplet.tainted
            assert (droplet.first_column, droplet.last_column) == (left, right)
            assert droplet.last_column // 4 - droplet.first_column // 4 == 4
            assert all(d.assignment in ("single", "engine") for d in groups[neighbour])
        for group, row, base, corner in closes:
            beat = [s for s in result.segments if s.row == row and s.first // 4 == base // 4]
            assert [s.outcome for s in beat] == ["merge", "overflow"], group
            closed = next(d for d in groups[group] if corner in d.pixels)
            assert closed.overflow and closed.size == 16 and closed.close_row == row
        for group in longs:
            droplet, = groups[group]
            assert droplet.assignment == "engine" and 100 <= droplet.photons <= 185

    return canvas, (f"seed {seed}, vertical droplets with peaks at random rows, boxes over 5 words with a "
                    "neighbour in the fifth, overflow closes by a second segment, long droplets side by side"), check


# the folded additions of the table queue, at every column offset of an 8-column pitch

def fold():
    seed = 2900
    rng = random.Random(seed)
    canvas = Canvas(MERGE)
    units = []
    for offset in range(8):
        top = 16 * offset + 6
        for k in range(31):
            left = 8 * k + offset
            group = ("fold", offset, k)

            # at offsets 2 and 6 the run's last pixel shares a beat with the next unit's run
            pixels = [(top, left), (top, left + 6)] + [(top + 1, left + c) for c in range(1, 7)]
            for row, column in pixels:
                canvas.hit(row, column, rng.randint(101, 250), group)
            units.append(group)

    def check(result):
        groups = droplets_by_group(canvas, result)
        assert len(groups) == len(units)
        for group in units:
            droplet, = groups[group]
            assert droplet.size == 8 and not droplet.tainted and 1 <= droplet.photons <= 2
        merges = [s for s in result.segments if s.live_neighbours == 2]
        assert len(merges) == len(units)

    return canvas, f"seed {seed}, 31 two-row droplets 8 columns apart at each of the 8 offsets", check


# frames far above the rated load, in which every pixel is a hit with a given probability

DENSE = Config(threshold=100, energy=1000, recip=1049)
DENSE_FRAMES = 7


def noise(seed, probability):
    rng = random.Random(seed)
    canvas = Canvas(DENSE)
    for row in range(ROWS):
        for column in range(COLUMNS):
            if rng.random() < probability:
                canvas.frame[row][column] = rng.randint(DENSE.threshold + 1, MAX_CHARGE)
    return canvas


def dense(index):
    seed = 3100 + index
    probability = 0.6 + 0.025 * index
    canvas = noise(seed, probability)

    def check(result):
        hits = sum(droplet.size for droplet in result.droplets)
        assert abs(hits / (ROWS * COLUMNS) - probability) < 0.01
        assert sum(droplet.overflow for droplet in result.droplets) > 1000

    return canvas, f"seed {seed}, every pixel a hit with probability {probability:.3f}", check


# Checkerboards at T = 100, in which every pixel of a row joins two of the row above, so the
# droplets merge in every beat and close for overflow at 16 pixels

def checker(canvas, rows, charge):
    for row in rows:
        for column in range(row % 2, COLUMNS, 2):
            canvas.frame[row][column] = charge(row, column)


def checker_band():
    canvas = Canvas(DENSE)
    checker(canvas, range(8), lambda row, column: 1000)

    def check(result):
        right = {column: result.counts[0][column] for column in range(176, COLUMNS) if result.counts[0][column]}
        assert right == {178: 1, 196: 1, 214: 1, 232: 1, 250: 1, 180: 15, 198: 15, 216: 15, 234: 15, 252: 10}
        assert result.overflow_closes > 100

    return canvas, "charge 1000 on every pixel of rows 0 to 7 whose row + column is even", check


def checker_frame():
    seed = 3200
    rng = random.Random(seed)
    canvas = Canvas(DENSE)
    checker(canvas, range(ROWS), lambda row, column: rng.randint(DENSE.threshold + 1, 2000))

    def check(result):
        assert sum(droplet.size for droplet in result.droplets) == ROWS * COLUMNS // 2
        assert result.overflow_closes > 2000

    return canvas, f"seed {seed}, charges of 101 to 2000 on every pixel whose row + column is even", check


# Dense noise that the bench plays as the first frame after a core reset. Most seeds label
# such a frame exactly, and this one takes the labels in an order in which a merged root is
# absorbed while its own members wait.

def dense_reset():
    seed = 3439
    canvas = noise(seed, 0.6)

    def check(result):
        hits = sum(droplet.size for droplet in result.droplets)
        assert abs(hits / (ROWS * COLUMNS) - 0.6) < 0.01

    return canvas, f"seed {seed}, every pixel a hit with probability 0.600", check


def main():
    os.makedirs(CASES, exist_ok=True)
    builders = [(f"workload_{k}", lambda k=k: workload(k)) for k in range(3)]
    builders += [("shapes", shapes), ("singles", singles), ("blocks", blocks),
                 ("edges_a", edges_a), ("edges_b", edges_b), ("exhaust", exhaust), ("deadline", deadline),
                 ("config_a", config_a), ("config_b", config_b)]
    builders += [("merge_rate", merge_rate), ("fold", fold), ("merge_pairs", merge_pairs), ("hazards", hazards)]
    builders += [("label_chains", label_chains), ("chain_a", chain_a), ("chain_b", chain_b)]
    builders += [(f"dense_{k}", lambda k=k: dense(k)) for k in range(DENSE_FRAMES)]
    builders += [("checker_band", checker_band), ("checker_frame", checker_frame), ("dense_reset", dense_reset)]
    builders += [(f"random_{k}", lambda k=k: random_frame(k)) for k in range(4)]
    for name, build in builders:
        canvas, pattern, check = build()
        result = run(canvas.frame, canvas.config)
        check(result)
        with open(os.path.join(CASES, name + ".frame"), "w") as handle:
            handle.write(frame_text(canvas.frame, canvas.config, f"generated by model/gen_cases.py, {pattern}"))
        with open(os.path.join(CASES, name + ".counts"), "w") as handle:
            handle.write(counts_text(result.counts, f"generated by model/gen_cases.py from {name}.frame",
                                     result.overflow_closes))
        print(summary(name, result))


if __name__ == "__main__":
    main()
