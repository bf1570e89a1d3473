#!/usr/bin/env python3
import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
ROOT = CASES.parents[1]
sys.path.insert(0, str(ROOT / "model"))

from vfe_model import CIRCLE, Frame, fast_score, image_beats, is_keypoint, pack_beat, stream  # noqa: E402


# images

def canvas(width, height, value):
    return [[value] * width for _ in range(height)]


def fill(image, top, left, bottom, right, value):
    for y in range(max(top, 0), min(bottom, len(image))):
        for x in range(max(left, 0), min(right, len(image[0]))):
            image[y][x] = value


def add_noise(image, rng, amplitude):
    for row in image:
        for x, pixel in enumerate(row):
            row[x] = min(255, max(0, pixel + rng.randint(-amplitude, amplitude)))


def smooth(width, height, rng, cell, low, high):
    columns = width // cell + 2
    rows = height // cell + 2
    grid = [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]
    image = canvas(width, height, 0)
    for y in range(height):
        gy, fy = divmod(y, cell)
        for x in range(width):
            gx, fx = divmod(x, cell)
            top = grid[gy][gx] * (cell - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (cell - fx) + grid[gy + 1][gx + 1] * fx
            image[y][x] = (top * (cell - fy) + bottom * fy) // (cell * cell)
    return image


def frame(image, threshold=20, harris_k=10):
    return Frame(len(image[0]), len(image), threshold, harris_k, image_beats(image))


# cases

def workload():
    rng = random.Random(0x5646_0001)
    width = 2048
    height = 16
    background = 70
    image = canvas(width, height, background)
    x = 8
    while x < width - 24:
        kind = rng.randrange(5)
        contrast = rng.choice((30, 45, 60, 90, 120, 150))
        if kind == 0:
            size = rng.choice((4, 6, 9, 13))
            fill(image, 7, x, height, x + size, min(255, background + contrast))
            x += size + rng.randint(4, 8)
        elif kind == 1:
            size = rng.choice((4, 6, 9, 13))
            fill(image, 0, x, 9, x + size, max(0, background - contrast // 2))
            x += size + rng.randint(4, 8)
        elif kind == 2:
            for _ in range(rng.randint(2, 5)):
                image[rng.choice((7, 8))][x] = min(255, background + contrast)
                x += rng.choice((2, 3, 4))
            x += 3
        elif kind == 3:
            image[7][x] = max(0, background - contrast // 2)
            image[8][x + 3] = min(255, background + contrast)
            x += 7
        else:
            size = rng.choice((3, 5))
            fill(image, 5, x, 5 + size, x + size, min(255, background + contrast))
            x += size + rng.randint(4, 8)
    add_noise(image, rng, 3)
    return [frame(image)]


def squares():
    first = canvas(64, 16, 50)
    fill(first, 0, 32, 16, 64, 200)
    fill(first, 7, 7, 16, 21, 200)
    fill(first, 0, 44, 9, 57, 50)

    second = canvas(64, 32, 50)
    fill(second, 16, 32, 32, 64, 200)
    fill(second, 8, 10, 21, 25, 200)
    fill(second, 19, 42, 25, 57, 50)
    return [frame(first), frame(second)]


def weak_corners():
    image = canvas(128, 32, 100)
    features = [
        (0, [21] * 9),
        (3, [21] * 8 + [22]),
        (5, [21] * 7 + [22] * 2),
        (7, [21] * 6 + [22] * 3),
        (9, [21] * 5 + [22] * 4),
        (11, [21] * 4 + [22] * 5),
        (13, [21] * 3 + [22] * 6),
        (14, [21] * 2 + [22] * 7),
        (12, [-21] * 9),
        (2, [-21] * 4 + [-22] * 5),
        (15, [22] * 8 + [21]),
        (4, [22] * 8 + [23]),
        (6, [21] * 8),
        (1, [21] * 4 + [0] + [21] * 4),
    ]
    columns = (10, 26, 42, 58, 74, 90, 106)
    for index, (start, steps) in enumerate(features):
        y = 8 if index < len(columns) else 20
        x = columns[index % len(columns)]
        for offset, step in enumerate(steps):
            dy, dx = CIRCLE[(start + offset) % 16]
            image[y + dy][x + dx] = 100 + step
    return [frame(image)]


def _settings_image(seed):
    rng = random.Random(seed)
    image = canvas(128, 24, 100)
    for y in (9, 15):
        for x in range(10, 118, 9):
            height = rng.randint(1, 3)
            width = rng.randint(1, 3)
            value = 100 + rng.choice((-1, 1)) * rng.randint(25, 100)
            fill(image, y, x, y + height, x + width, value)
            if rng.random() < 0.6:
                image[y + rng.randint(-1, height)][x + rng.randint(-1, width)] = 100 + rng.randint(-60, 60)
    return image


def _flips(image, low, high):
    keep_low = set()
    keep_high = set()
    for y in range(7, len(image) - 7):
        for x in range(7, len(image[0]) - 7):
            if is_keypoint(image, y, x, low) and fast_score(image, y, x, high):
                keep_low.add((y, x))
            if is_keypoint(image, y, x, high) and fast_score(image, y, x, low):
                keep_high.add((y, x))
    return keep_low - keep_high, keep_high - keep_low


def settings():
    # take the first seed whose image keeps a scored centre at one threshold and suppresses it at the other, both ways
    seed = 0x5646_0100
    while True:
        image = _settings_image(seed)
        kept_at_20, kept_at_40 = _flips(image, 20, 40)
        if kept_at_20 and kept_at_40:
            break
        seed += 1
    return [frame(image, 20, 10), frame(image, 40, 20)]


def back_to_back():
    rng = random.Random(0x5646_0200)
    frames = []
    for index in range(5):
        image = canvas(64, 16, 90)
        fill(image, 0, 12 + 2 * index, 9, 20 + 2 * index, 30)
        for x in range(36 + index % 2, 57, 2 + index % 3):
            image[8][x] = 90 + rng.randint(40, 160)
        image[7][30 + index] = 90 + rng.randint(40, 160)
        frames.append(frame(image))
    return frames


def dense():
    rng = random.Random(0x5646_0300)
    image = canvas(256, 40, 80)
    for y in range(1, 40, 3):
        offset = (y // 3) % 4
        for x in range(offset, 256, 4):
            image[y][x] = 80 + rng.choice((-1, 1)) * rng.randint(40, 75)
    return [frame(image)]


def burst():
    image = canvas(128, 16, 60)
    for x, value in ((10, 150), (12, 170), (14, 190), (16, 210)):
        image[7][x] = value
    for x in (30, 32, 50, 52, 54, 56, 58, 60, 62, 64):
        image[8][x] = 180 + x % 7
    for x in (90, 92, 94, 96, 98, 100):
        image[7][x] = 20
    return [frame(image)]


def errors():
    rng = random.Random(0x5646_0400)

    def corners(height):
        image = canvas(64, height, 70)
        fill(image, 7, 12, height, 20, 170)
        for x in range(30, 57, rng.choice((3, 4, 5))):
            image[rng.choice((7, 8))][x] = 150 + rng.randint(0, 90)
        return image

    # misplaced and missing tlast, after beats that come before any tuser
    image = corners(16)
    beats = [(0, 0, pack_beat([250, 0] * 4)) for _ in range(3)]
    body = image_beats(image)
    row = 8
    body[2 * row + 3] = (0, 1, body[2 * row + 3][2])
    body[5 * row + 7] = (0, 0, body[5 * row + 7][2])
    first = Frame(64, 16, 20, 10, beats + body)

    # tuser with tlast, then beats after the last row
    image = corners(16)
    body = image_beats(image)
    body[0] = (1, 1, body[0][2])
    extra = [(0, 0, pack_beat([rng.randint(0, 255) for _ in range(8)])) for _ in range(3)]
    second = Frame(64, 16, 25, 30, body + extra)

    # cut in row 15: the dot at (8, 24) is completed by the last pixel taken, the one at (8, 26) is not
    image = corners(16)
    fill(image, 8, 22, 9, 29, 70)
    image[8][24] = 220
    image[8][26] = 220
    third = Frame(64, 16, 20, 10, image_beats(image)[:15 * row + 4])

    fourth = frame(corners(24), 30, 60)
    return [first, second, third, fourth]


def random_frames():
    rng = random.Random(0x5646_0500)
    frames = []
    for index in range(3):
        width = rng.randrange(64, 257, 8)
        height = rng.randint(16, 40)
        image = smooth(width, height, rng, 16, 40, 210)
        add_noise(image, rng, rng.randint(1, 6))
        edges = index == 2
        for _ in range(width * height // (150 if edges else 250)):
            top = rng.randrange(height)
            left = rng.randrange(width)
            if edges:
                fill(image, top, left, top + rng.randint(2, 8), left + rng.randint(2, 8), rng.choice((0, 255)))
            else:
                fill(image, top, left, top + rng.randint(2, 12), left + rng.randint(2, 16), rng.randint(0, 255))
        for _ in range(width * height // 80):
            image[rng.randrange(height)][rng.randrange(width)] = rng.randint(0, 255)
        threshold = rng.randint(5, 60)
        harris_k = 255 if edges else rng.randint(0, 255)
        frames.append(frame(image, threshold, harris_k))

    # a bar meeting a square edge: K of 255 drives the response past the clip
    image = canvas(64, 24, 0)
    fill(image, 12, 30, 24, 64, 255)
    fill(image, 0, 28, 12, 30, 255)
    frames.append(frame(image, 20, 255))

    # keypoints next to a position on the other side of the clip, so that a
    # response read from the neighbouring slot shows
    image = canvas(64, 24, 0)
    fill(image, 8, 25, 12, 34, 255)
    fill(image, 2, 33, 16, 35, 255)
    fill(image, 12, 5, 19, 6, 200)
    frames.append(frame(image, 20, 255))
    return frames


CASE_LIST = (
    ("workload", workload),
    ("squares", squares),
    ("weak_corner", weak_corners),
    ("settings", settings),
    ("back_to_back", back_to_back),
    ("dense", dense),
    ("burst", burst),
    ("errors", errors),
    ("random", random_frames),
)


# case files

def write_case(name, frames):
    folder = CASES / name
    folder.mkdir(exist_ok=True)
    result = stream(frames)

    lines = []
    for item in frames:
        lines.append(f"{len(item.beats):04x}{item.width:03x}{item.height:03x}{item.threshold:02x}{item.harris_k:02x}00")
    (folder / "frames.hex").write_text("\n".join(lines) + "\n")

    lines = [f"{tuser << 65 | tlast << 64 | data:017x}" for item in frames for tuser, tlast, data in item.beats]
    (folder / "pixels.hex").write_text("\n".join(lines) + "\n")

    lines = [f"{record.word:080x}" for record in result.records]
    (folder / "records.hex").write_text("\n".join(lines) + "\n")

    lines = [f"{item.records << 32 | item.row_length_errors << 16 | item.frame_errors:016x}" for item in result.frames]
    (folder / "counts.hex").write_text("\n".join(lines) + "\n")

    return sum(len(item.beats) for item in frames), len(result.records)


def main():
    total = 0
    for name, build in CASE_LIST:
        beats, count = write_case(name, build())
        total += beats
        print(f"{name:14s} {beats:6d} beats {count:5d} records")
    print(f"{'total':14s} {total:6d} beats")


if __name__ == "__main__":
    main()
