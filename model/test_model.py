import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vfe_model import (  # noqa: E402
    CIRCLE,
    PAIR_TABLE,
    Frame,
    Record,
    descriptor,
    fast_score,
    harris,
    image_beats,
    is_keypoint,
    read_case,
    check_case,
    stream,
)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def canvas(width, height, value):
    return [[value] * width for _ in range(height)]


def arc(image, y, x, start, values):
    for offset, value in enumerate(values):
        dy, dx = CIRCLE[(start + offset) % 16]
        image[y + dy][x + dx] = value


# fast score

def test_weak_corner_scores_one():
    image = canvas(64, 16, 100)
    arc(image, 8, 20, 0, [121] * 9)
    assert fast_score(image, 8, 20, 20) == 1
    assert is_keypoint(image, 8, 20, 20)


def test_rounding_of_excess():
    for extra, score in ((0, 1), (6, 1), (7, 1), (8, 2)):
        image = canvas(64, 16, 100)
        arc(image, 8, 20, 3, [121] * (9 - extra) + [122] * extra)
        assert fast_score(image, 8, 20, 20) == score, extra


def test_eight_pixel_arc_is_no_corner():
    image = canvas(64, 16, 100)
    arc(image, 8, 20, 5, [200] * 8)
    assert fast_score(image, 8, 20, 20) == 0
    assert not is_keypoint(image, 8, 20, 20)


def test_arc_wraps_from_p15_to_p0():
    image = canvas(64, 16, 100)
    arc(image, 8, 20, 12, [60] * 9)
    assert fast_score(image, 8, 20, 20) == (9 * 20 + 15) >> 4
    broken = canvas(64, 16, 100)
    arc(broken, 8, 20, 12, [60] * 4 + [100] + [60] * 4)
    assert fast_score(broken, 8, 20, 20) == 0


def test_every_passing_pixel_counts():
    image = canvas(64, 16, 100)
    arc(image, 8, 20, 0, [130] * 9)
    image[8 + CIRCLE[11][0]][20 + CIRCLE[11][1]] = 200
    assert fast_score(image, 8, 20, 20) == (9 * 10 + 80 + 15) >> 4


def test_square_corners_have_distinct_scores():
    image = canvas(32, 32, 50)
    for y in range(10, 22):
        for x in range(10, 22):
            image[y][x] = 200

    # 11 dark pixels at the corner, 10 along the edges, 9 on the diagonal, 130 each
    expected = {(0, 0): 90, (0, 1): 82, (1, 0): 82, (1, 1): 74}
    for corner_y, corner_x, step_y, step_x in ((10, 10, 1, 1), (10, 21, 1, -1), (21, 10, -1, 1), (21, 21, -1, -1)):
        assert is_keypoint(image, corner_y, corner_x, 20)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                score = fast_score(image, corner_y + step_y * dy, corner_x + step_x * dx, 20)
                assert score == expected.get((dy, dx), 0), (corner_y, corner_x, dy, dx)


def test_dark_corner():
    image = canvas(32, 32, 200)
    for y in range(10, 22):
        for x in range(10, 22):
            image[y][x] = 50
    assert fast_score(image, 21, 21, 20) == 90
    assert is_keypoint(image, 21, 21, 20)


def test_keypoint_range():
    image = canvas(64, 16, 100)
    image[6][20] = 200
    image[9][30] = 200
    image[8][56] = 200
    image[8][57] = 200
    assert fast_score(image, 6, 20, 20) > 0
    assert not is_keypoint(image, 6, 20, 20)
    assert not is_keypoint(image, 9, 30, 20)
    assert not is_keypoint(image, 8, 57, 20)


# harris

def vertical_edge():
    image = canvas(16, 16, 0)
    for row in image:
        row[8:] = [80] * 8
    return image


def test_harris_vertical_edge():
    # gx is 40 in columns 7 and 8 and 0 elsewhere, gy is 0: A = (5 * 2 * 1600) >> 4 = 1000
    # R = -((10 * 1000 * 1000) >> 8) = -39062, and -39062 >> 4 = -2442
    assert harris(vertical_edge(), 8, 8, 10, 5) == (-2442, False)
    assert harris(vertical_edge(), 8, 8, 0, 5) == (0, False)


def test_harris_vertical_edge_size_three():
    # three rows of columns 7 and 8: A = (3 * 2 * 1600) >> 4 = 600
    # R = -((10 * 600 * 600) >> 8) = -14062, and -14062 >> 2 = -3516
    assert harris(vertical_edge(), 8, 8, 10, 3) == (-3516, False)
    assert harris(vertical_edge(), 8, 8, 10) == (-3516, False)


def test_harris_corner_is_positive():
    image = canvas(16, 16, 0)
    for y in range(8, 16):
        image[y][8:] = [200] * 8
    response, saturated = harris(image, 8, 8, 10)
    assert response > 0
    assert not saturated


def test_harris_clips_on_strong_edges():
    # columns 0, 0, 255, 255 repeated give |gx| of 127 or 128 at every column
    image = [[255 if x % 4 >= 2 else 0 for x in range(16)] for _ in range(16)]
    assert harris(image, 8, 8, 255, 7) == (-(1 << 23), True)
    assert harris(image, 8, 8, 255, 5) == (-(1 << 23), True)
    assert harris(image, 8, 8, 255, 3) == (-(1 << 23), True)
    response, saturated = harris(image, 8, 8, 10, 5)
    assert not saturated
    assert -(1 << 23) < response < -(1 << 20)


# descriptor

def test_descriptor_bit():
    assert PAIR_TABLE[0] == ((5, 4), (4, -4))
    image = canvas(32, 32, 100)
    assert descriptor(image, 10, 10) == 0
    image[15][14] = 99
    bits = descriptor(image, 10, 10)
    assert bits & 1
    expected = 0
    for index, (first, _) in enumerate(PAIR_TABLE):
        if first == (5, 4):
            expected |= 1 << index
    assert bits == expected


# records and the pixel port

def dots(width, height, points, value=200):
    image = canvas(width, height, 80)
    for y, x in points:
        image[y][x] = value
    return image


def test_record_fields():
    record = Record(frame=3, y=8, x=1234 & 0x7FF, score=90, harris=-2, saturated=True, descriptor=1 << 255 | 5)
    assert record.info == (1234 & 0x7FF) | 1 << 11 | 8 << 12 | 90 << 24 | 3 << 32 | 0xFFFFFE << 40
    assert record.word >> 64 == 1 << 255 | 5
    assert record.beats()[1] == 5
    assert record.beats()[2] == 1 << 127


def test_full_frame_records_in_raster_order():
    image = dots(64, 16, [(8, 40), (7, 30), (7, 10)])
    found = stream([Frame(64, 16, 20, 10, image_beats(image))]).records
    assert [(record.frame, record.y, record.x) for record in found] == [(1, 7, 10), (1, 7, 30), (1, 8, 40)]
    assert found[0].score == (16 * 100 + 15) >> 4


def test_cut_frame_keeps_centres_completed_before_the_cut():
    image = dots(64, 16, [(8, 24), (8, 26)])
    beats = image_beats(image)[:15 * 8 + 4]
    result = stream([Frame(64, 16, beats=beats), Frame(64, 16, beats=image_beats(image))])
    assert [(record.frame, record.x) for record in result.records] == [(1, 24), (2, 24), (2, 26)]
    assert result.frames[0].pixels == 992
    assert result.frames[1].frame_errors == 1


def test_discarded_beats_and_status_counts():
    image = dots(64, 16, [(8, 30)])
    beats = image_beats(image)
    junk = [(0, 0, 0xFF00FF00FF00FF00)] * 3
    first = junk + beats
    first[3 + 2 * 8 + 3] = (0, 1, first[3 + 2 * 8 + 3][2])
    first[3 + 5 * 8 + 7] = (0, 0, first[3 + 5 * 8 + 7][2])
    second = [(1, 1, beats[0][2])] + beats[1:] + junk
    result = stream([Frame(64, 16, beats=first), Frame(64, 16, beats=second)])
    assert [(frame.records, frame.row_length_errors, frame.frame_errors) for frame in result.frames] == [(1, 2, 0), (1, 1, 3)]


def test_settings_apply_per_frame():
    image = dots(64, 16, [(8, 30)], value=110)
    result = stream([Frame(64, 16, 20, 10, image_beats(image)), Frame(64, 16, 40, 10, image_beats(image))])
    assert [frame.records for frame in result.frames] == [1, 0]


def test_frame_tag_wraps():
    image = dots(64, 16, [(8, 30)])
    beats = image_beats(image)
    frames = [Frame(64, 16, beats=beats[:1]) for _ in range(256)]
    frames.append(Frame(64, 16, beats=beats))
    result = stream(frames)
    assert result.frames[255].tag == 0
    assert [record.frame for record in result.records] == [1]


def test_case_files_match_model():
    for folder in sorted(path for path in CASES.iterdir() if (path / "frames.hex").exists()):
        assert check_case(folder, stream(read_case(folder))) == [], folder.name


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} passed, 0 failed")
