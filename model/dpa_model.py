"""Reference model of the Madtom-DPA function.

    python3 model/dpa_model.py FRAMEFILE

prints the counts of a case frame in the format of tests/cases/*.counts, after a line that
gives the number of droplets closed for overflow.
"""

import os
import sys
from dataclasses import dataclass, field

ROWS = 256
COLUMNS = 256
BEAT_PIXELS = 4
MAX_PIXELS = 16
MAX_ROWS = 4
MAX_COUNT = 15
MAX_PHOTONS = 255
CHARGE_LIMIT = (1 << 20) - 1
RESIDUAL_FLOOR = -(1 << 19)
FRACTION_BITS = 20


@dataclass
class Config:
    threshold: int
    energy: int
    recip: int


@dataclass
class Segment:
    row: int
    first: int
    last: int
    live_neighbours: int
    overflow_neighbour: bool
    outcome: str
    droplet: int


@dataclass
class Droplet:
    index: int
    pixels: list = field(default_factory=list)
    first_row: int = 0
    tainted: bool = False
    overflow: bool = False
    close_row: int = -1
    charge: int = 0
    last_row: int = 0
    first_column: int = 0
    last_column: int = 0
    peak: tuple = (0, 0)
    photons: int = 0
    assignment: str = ""
    written: dict = field(default_factory=dict)

    @property
    def size(self):
        return len(self.pixels)


@dataclass
class Result:
    counts: list
    droplets: list
    segments: list

    @property
    def overflow_closes(self):
        return sum(droplet.overflow for droplet in self.droplets)


def raster(pixel):
    return pixel[0] * COLUMNS + pixel[1]


def beat_segments(hits, beat):
    segments = []
    start = None
    for column in range(beat * BEAT_PIXELS, (beat + 1) * BEAT_PIXELS):
        if hits[column] and start is None:
            start = column
        if not hits[column] and start is not None:
            segments.append((start, column - 1))
            start = None
    if start is not None:
        segments.append((start, (beat + 1) * BEAT_PIXELS - 1))
    return segments


def neighbours(row, first, last):
    pixels = []
    if row > 0:
        for column in range(max(0, first - 1), min(COLUMNS - 1, last + 1) + 1):
            pixels.append((row - 1, column))
    if first % BEAT_PIXELS == 0 and first > 0:
        pixels.append((row, first - 1))
    return pixels


def label(frame, threshold):
    hits = [[charge > threshold for charge in line] for line in frame]
    owner = [[None] * COLUMNS for _ in range(ROWS)]
    parent = []
    droplets = []
    segments = []
    live = set()

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    def start_droplet(row, tainted):
        droplet = Droplet(index=len(droplets), first_row=row, tainted=tainted)
        droplets.append(droplet)
        parent.append(droplet.index)
        live.add(droplet.index)
        return droplet

    for row in range(ROWS):
        for beat in range(COLUMNS // BEAT_PIXELS):
            for first, last in beat_segments(hits[row], beat):
                pixels = [(row, column) for column in range(first, last + 1)]

                touched = set()
                for neighbour in neighbours(row, first, last):
                    if hits[neighbour[0]][neighbour[1]]:
                        touched.add(root(owner[neighbour[0]][neighbour[1]]))
                joined = sorted(index for index in touched if index in live)
                overflow_neighbour = any(droplets[index].overflow for index in touched)
                assert all(index in live or droplets[index].overflow for index in touched)

                if not joined:
                    target = start_droplet(row, overflow_neighbour)
                    outcome = "new"
                else:
                    total = sum(droplets[index].size for index in joined) + len(pixels)
                    earliest = min(droplets[index].first_row for index in joined)
                    if total <= MAX_PIXELS and row - earliest <= MAX_ROWS - 1:
                        target = droplets[joined[0]]
                        for index in joined[1:]:
                            other = droplets[index]
                            parent[index] = target.index
                            live.discard(index)
                            target.pixels.extend(other.pixels)
                            target.first_row = min(target.first_row, other.first_row)
                            target.tainted = target.tainted or other.tainted
                        target.tainted = target.tainted or overflow_neighbour
                        outcome = "merge"
                    else:
                        for index in joined:
                            droplets[index].overflow = True
                            droplets[index].close_row = row
                            live.discard(index)
                        target = start_droplet(row, True)
                        outcome = "overflow"

                target.pixels.extend(pixels)
                target.last_row = row
                for pixel in pixels:
                    owner[row][pixel[1]] = target.index
                segments.append(Segment(row, first, last, len(joined), overflow_neighbour, outcome, target.index))

        # close droplets that gained nothing in this row
        for index in sorted(live):
            if droplets[index].last_row < row:
                droplets[index].close_row = row
                live.discard(index)

    # the empty pass after the last row
    for index in sorted(live):
        droplets[index].close_row = ROWS
    live.clear()

    closed = [droplet for droplet in droplets if parent[droplet.index] == droplet.index]
    for droplet in closed:
        droplet.pixels.sort(key=raster)
    return hits, closed, segments


def summarize(droplet, frame, config):
    charges = [frame[r][c] for r, c in droplet.pixels]
    droplet.charge = min(sum(charges), CHARGE_LIMIT)
    droplet.first_row = min(r for r, _ in droplet.pixels)
    droplet.last_row = max(r for r, _ in droplet.pixels)
    droplet.first_column = min(c for _, c in droplet.pixels)
    droplet.last_column = max(c for _, c in droplet.pixels)
    droplet.peak = max(droplet.pixels, key=lambda pixel: (frame[pixel[0]][pixel[1]], -raster(pixel)))
    scaled = (droplet.charge * config.recip + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS
    droplet.photons = min(MAX_PHOTONS, scaled)


def engine_pixels(droplet, hits):
    def inside(pixel):
        return (droplet.first_row <= pixel[0] <= droplet.last_row
                and droplet.first_column <= pixel[1] <= droplet.last_column)

    found = {droplet.peak}
    pending = [droplet.peak]
    while pending:
        row, column = pending.pop()
        for step_row in (-1, 0, 1):
            for step_column in (-1, 0, 1):
                pixel = (row + step_row, column + step_column)
                if pixel not in found and inside(pixel) and hits[pixel[0]][pixel[1]]:
                    found.add(pixel)
                    pending.append(pixel)
    return sorted(found, key=raster)[:MAX_PIXELS]


def place(pixels, frame, photons, energy):
    residuals = [frame[r][c] for r, c in pixels]
    counts = [0] * len(pixels)
    for _ in range(photons):
        best = 0
        for position in range(1, len(pixels)):
            if residuals[position] > residuals[best]:
                best = position
        counts[best] = min(MAX_COUNT, counts[best] + 1)
        residuals[best] = max(RESIDUAL_FLOOR, residuals[best] - energy)
    return {pixel: count for pixel, count in zip(pixels, counts) if count}


def assign(droplet, frame, hits, config):
    if droplet.size == 1:
        droplet.assignment = "single"
    elif droplet.overflow:
        droplet.assignment = "overflow"
    elif droplet.tainted:
        droplet.assignment = "tainted"
    else:
        droplet.assignment = "engine"

    if droplet.photons == 0:
        droplet.written = {}
    elif droplet.assignment == "engine":
        droplet.written = place(engine_pixels(droplet, hits), frame, droplet.photons, config.energy)
    else:
        droplet.written = {droplet.peak: min(MAX_COUNT, droplet.photons)}


def run(frame, config):
    hits, droplets, segments = label(frame, config.threshold)
    counts = [[0] * COLUMNS for _ in range(ROWS)]
    for droplet in droplets:
        summarize(droplet, frame, config)
        assign(droplet, frame, hits, config)
        for (row, column), count in droplet.written.items():
            assert counts[row][column] == 0
            counts[row][column] = count
    return Result(counts, droplets, segments)


def read_frame(path):
    frame = [[0] * COLUMNS for _ in range(ROWS)]
    config = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "config":
                config = Config(*(int(value) for value in fields[1:4]))
                continue
            if len(fields) != 3 or config is None:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
            row, column, charge = (int(value) for value in fields)
            if not (0 <= row < ROWS and 0 <= column < COLUMNS and 0 <= charge < (1 << 16)):
                raise ValueError(f"{path}:{number}: pixel out of range")
            frame[row][column] = charge
    if config is None:
        raise ValueError(f"{path}: no config line")
    return frame, config


def frame_text(frame, config, comment):
    lines = [f"# {comment}", f"config {config.threshold} {config.energy} {config.recip}"]
    for row in range(ROWS):
        for column in range(COLUMNS):
            if frame[row][column]:
                lines.append(f"{row} {column} {frame[row][column]}")
    return "\n".join(lines) + "\n"


def counts_text(counts, comment, overflow_closes):
    lines = [f"# {comment}", f"overflow {overflow_closes}"]
    for row in range(ROWS):
        for column in range(COLUMNS):
            if counts[row][column]:
                lines.append(f"{row} {column} {counts[row][column]}")
    return "\n".join(lines) + "\n"


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: dpa_model.py FRAMEFILE")
    frame, config = read_frame(arguments[0])
    result = run(frame, config)
    name = os.path.basename(arguments[0])
    sys.stdout.write(counts_text(result.counts, f"counts of {name} from model/dpa_model.py",
                                 result.overflow_closes))


if __name__ == "__main__":
    main(sys.argv[1:])
