import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpa_model import COLUMNS, ROWS, Config, run


def frame_of(pixels):
    frame = [[0] * COLUMNS for _ in range(ROWS)]
    for (row, column), charge in pixels.items():
        frame[row][column] = charge
    return frame


def nonzero(counts):
    return {(row, column): counts[row][column]
            for row in range(ROWS) for column in range(COLUMNS) if counts[row][column]}


def test_single_pixel_rounding():
    # 500 x 1049 + 2^19 = 1,048,788 is just over 2^20, and 499 falls just under
    config = Config(threshold=100, energy=1000, recip=1049)
    result = run(frame_of({(10, 20): 500, (10, 40): 499, (10, 60): 100}), config)
    assert nonzero(result.counts) == {(10, 20): 1}
    assert len(result.droplets) == 2


def test_rounding_tie_goes_up():
    # with R = 1024 the count is (Q + 512) >> 10, so 1536 is exactly 1.5
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of({(0, 0): 1536, (0, 8): 1535, (0, 16): 512, (0, 24): 511}), config)
    assert nonzero(result.counts) == {(0, 0): 2, (0, 8): 1, (0, 16): 1}


def test_single_saturates():
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of({(5, 5): 20000}), config)
    assert nonzero(result.counts) == {(5, 5): 15}


def test_overflow_at_seventeen_pixels():
    pixels = {(row, column): 1000 for row in range(4) for column in range(4)}
    pixels[(3, 4)] = 5000
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # 16 pixels of 1000 give 16 photons, cut to 15 on the first pixel of the tie
    assert nonzero(result.counts) == {(0, 0): 15, (3, 4): 5}
    sizes = sorted((droplet.size, droplet.overflow, droplet.tainted) for droplet in result.droplets)
    assert sizes == [(1, False, True), (16, True, False)]


def test_sixteen_pixels_are_placed():
    pixels = {(row, column): 1000 for row in range(4) for column in range(4)}
    pixels[(2, 1)] = 1600
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # Q = 16,600 gives 16 photons: 1600 takes the first, then each 1000 takes one
    assert nonzero(result.counts) == {pixel: 1 for pixel in pixels}


def test_overflow_closes_count_droplets():
    # one pixel refuses to join roots of 9 and 8 pixels, which close, and the tainted
    # droplet that it starts is not counted
    pixels = {(0, column): 500 for column in range(4)}
    pixels.update({(1, column): 500 for column in range(4)})
    pixels.update({(0, column): 600 for column in range(5, 10)})
    pixels.update({(1, column): 600 for column in range(5, 9)})
    pixels[(2, 4)] = 650
    pixels[(3, 4)] = 700
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    assert result.overflow_closes == 2
    assert sorted((droplet.size, droplet.overflow) for droplet in result.droplets) == [
        (2, False), (8, True), (9, True)]


def test_overflow_at_five_rows():
    pixels = {(0, 1): 600, (1, 1): 700, (2, 1): 800, (3, 1): 900, (4, 1): 1000}
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # rows 0 to 3 hold 3000, so 3 photons go on their peak, and row 4 starts its own droplet
    assert nonzero(result.counts) == {(3, 1): 3, (4, 1): 1}


def test_taint_keeps_count_on_own_peak():
    pixels = {(0, column): 400 for column in range(4, 19)}
    pixels[(0, 19)] = 3000
    pixels[(0, 20)] = 600
    pixels[(1, 19)] = 500
    config = Config(threshold=300, energy=1000, recip=1049)
    result = run(frame_of(pixels), config)

    # 9000 x 1049 + 2^19 = 9,965,288, which is 9.50 x 2^20; 1100 gives 1,678,188
    assert nonzero(result.counts) == {(0, 19): 9, (0, 20): 1}


def test_taint_by_later_segment():
    pixels = {(0, 4): 500, (1, 4): 500, (2, 4): 500, (3, 4): 500, (3, 5): 500,
              (3, 7): 1000, (4, 4): 2000, (4, 6): 900}
    config = Config(threshold=300, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # (4, 4) closes the five pixels of 500 above it for overflow, 2 photons on
    # (0, 4). (4, 6) then joins (3, 7) and also touches (3, 5), so the pair
    # is tainted and its 2 photons go to (3, 7) alone
    assert nonzero(result.counts) == {(0, 4): 2, (4, 4): 2, (3, 7): 2}


def test_three_droplets_meet_in_one_beat():
    pixels = {(0, 3): 800, (0, 5): 900, (0, 7): 700,
              (1, 4): 400, (1, 5): 400, (1, 6): 400, (1, 7): 400}
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # one droplet of 4000: 900, 800, 700 take a photon each, then the first 400
    assert [droplet.size for droplet in result.droplets] == [7]
    assert nonzero(result.counts) == {(0, 3): 1, (0, 5): 1, (0, 7): 1, (1, 4): 1}


def test_placement_tie_takes_lowest_raster_index():
    pixels = {(0, 0): 1500, (0, 1): 1500, (4, 2): 1500, (5, 1): 1500}
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # each pair holds 3000, so 3 photons: first, second, first again
    assert nonzero(result.counts) == {(0, 0): 2, (0, 1): 1, (4, 2): 2, (5, 1): 1}


def test_peak_tie_takes_lowest_raster_index():
    left = {(0, 1): 400, (0, 2): 400, (0, 3): 900, (1, 0): 900, (1, 1): 400,
            (2, 0): 400, (3, 0): 400, (4, 0): 400}
    right = {(row, 20): 500 for row in range(4)}
    right.update({(4, 20): 900, (3, 23): 600, (4, 23): 900})
    right.update({(5, column): 400 for column in range(20, 24)})
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of({**left, **right}), config)

    # on the left, rows 0 to 3 close for overflow with 3800, and (0, 3) wins
    # its tie with (1, 0). On the right, the tainted droplet started at (4, 20)
    # merges into the older one at (3, 23), and its own 900 still wins the tie
    assert nonzero(result.counts) == {(0, 3): 4, (0, 20): 2, (4, 20): 4}


def test_droplet_ends_after_an_empty_row():
    pixels = {(0, 9): 1200, (1, 10): 900, (3, 10): 1500, (255, 100): 700, (255, 101): 700}
    config = Config(threshold=100, energy=1000, recip=1024)
    result = run(frame_of(pixels), config)

    # row 2 is empty, so (3, 10) is a droplet of its own, and the pair on row 255 still closes
    assert sorted(droplet.size for droplet in result.droplets) == [1, 2, 2]
    assert nonzero(result.counts) == {(0, 9): 1, (1, 10): 1, (3, 10): 1, (255, 100): 1}


def test_chained_singles_close_for_overflow():
    pixels = {(40, column): 1000 for column in range(0, COLUMNS, 2)}
    pixels.update({(41, column): 1000 for column in range(1, COLUMNS, 2)})
    config = Config(threshold=100, energy=1000, recip=1049)
    result = run(frame_of(pixels), config)

    # (41, 15) would make 17 pixels, so the chain of 15 and the single at (40, 16) close and
    # (41, 15) starts a droplet of its own. The next chain holds 16 pixels from column 17 on,
    # and the pattern repeats every 18 columns.
    counts = nonzero(result.counts)
    assert {pixel: count for pixel, count in counts.items() if pixel[1] < 36} == {
        (40, 0): 15, (40, 16): 1, (41, 15): 1, (40, 18): 15, (40, 34): 1, (41, 33): 1}
    assert result.overflow_closes == 28
    assert counts[(40, 252)] == 5


def test_case_counts_are_current():
    from dpa_model import counts_text, read_frame

    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = sorted(name[:-len(".frame")] for name in os.listdir(cases) if name.endswith(".frame"))
    assert len(names) == 33
    for name in names:
        frame, config = read_frame(os.path.join(cases, name + ".frame"))
        with open(os.path.join(cases, name + ".counts")) as handle:
            expected = [line for line in handle if not line.startswith("#")]
        result = run(frame, config)
        produced = counts_text(result.counts, "", result.overflow_closes).splitlines(keepends=True)[1:]
        assert produced == expected, name
