#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))

from descriptor_pairs import pairs  # noqa: E402

CIRCLE = (
    (-3, 0), (-3, 1), (-2, 2), (-1, 3), (0, 3), (1, 3), (2, 2), (3, 1),
    (3, 0), (3, -1), (2, -2), (1, -3), (0, -3), (-1, -3), (-2, -2), (-3, -1),
)
ARC = 9
BORDER = 7
HARRIS_SIZE = 3
PAIR_TABLE = pairs()
RESPONSE_MIN = -(1 << 23)
RESPONSE_MAX = (1 << 23) - 1
LANES = 8


# pixel function

def _has_arc(flags):
    run = 0
    for flag in flags + flags[:ARC - 1]:
        run = run + 1 if flag else 0
        if run >= ARC:
            return True
    return False


def fast_score(image, y, x, t):
    height = len(image)
    width = len(image[0])
    if not (3 <= y <= height - 4 and 3 <= x <= width - 4):
        return 0
    centre = image[y][x]
    circle = [image[y + dy][x + dx] for dy, dx in CIRCLE]

    bright = [pixel > centre + t for pixel in circle]
    if _has_arc(bright):
        excess = sum(pixel - centre - t for pixel in circle if pixel > centre + t)
        return (excess + 15) >> 4

    dark = [pixel < centre - t for pixel in circle]
    if _has_arc(dark):
        excess = sum(centre - t - pixel for pixel in circle if pixel < centre - t)
        return (excess + 15) >> 4

    return 0


def in_keypoint_range(image, y, x):
    height = len(image)
    width = len(image[0])
    return BORDER <= y <= height - 1 - BORDER and BORDER <= x <= width - 1 - BORDER


def is_keypoint(image, y, x, t, scores=None):
    if not in_keypoint_range(image, y, x):
        return False
    score = scores[y][x] if scores is not None else fast_score(image, y, x, t)
    if score == 0:
        return False
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy == 0 and dx == 0:
                continue
            neighbour = scores[y + dy][x + dx] if scores is not None else fast_score(image, y + dy, x + dx, t)
            if neighbour >= score:
                return False
    return True


def gradients(image, v, u):
    p = image
    gx = (p[v - 1][u + 1] + 2 * p[v][u + 1] + p[v + 1][u + 1]
          - p[v - 1][u - 1] - 2 * p[v][u - 1] - p[v + 1][u - 1]) >> 3
    gy = (p[v + 1][u - 1] + 2 * p[v + 1][u] + p[v + 1][u + 1]
          - p[v - 1][u - 1] - 2 * p[v - 1][u] - p[v - 1][u + 1]) >> 3
    return gx, gy


def harris_sums(image, y, x, size=HARRIS_SIZE):
    half = (size - 1) // 2
    sum_xx = 0
    sum_yy = 0
    sum_xy = 0
    for v in range(y - half, y + half + 1):
        for u in range(x - half, x + half + 1):
            gx, gy = gradients(image, v, u)
            sum_xx += gx * gx
            sum_yy += gy * gy
            sum_xy += gx * gy
    return sum_xx >> 4, sum_yy >> 4, sum_xy >> 4


def harris(image, y, x, k, size=HARRIS_SIZE):
    if size not in (3, 5, 7):
        raise ValueError(f"HARRIS_SIZE {size} is not 3, 5 or 7")
    a, b, c = harris_sums(image, y, x, size)
    trace = a + b
    full = a * b - c * c - ((k * trace * trace) >> 8)
    response = full >> (size - 1)
    clipped = min(max(response, RESPONSE_MIN), RESPONSE_MAX)
    return clipped, clipped != response


def descriptor(image, y, x):
    bits = 0
    for index, (first, second) in enumerate(PAIR_TABLE):
        if image[y + first[0]][x + first[1]] < image[y + second[0]][x + second[1]]:
            bits |= 1 << index
    return bits


# records

@dataclass
class Record:
    frame: int
    y: int
    x: int
    score: int
    harris: int
    saturated: bool
    descriptor: int

    @property
    def info(self):
        return (
            self.x
            | int(self.saturated) << 11
            | self.y << 12
            | self.score << 24
            | self.frame << 32
            | (self.harris & 0xFFFFFF) << 40
        )

    @property
    def word(self):
        return self.descriptor << 64 | self.info

    def beats(self):
        mask = (1 << 128) - 1
        return [self.info, self.descriptor & mask, self.descriptor >> 128]

    def __str__(self):
        return (
            f"frame {self.frame:3d}  y {self.y:4d}  x {self.x:4d}  score {self.score:3d}  "
            f"harris {self.harris:9d}{' sat' if self.saturated else '    '}  "
            f"descriptor {self.descriptor:064x}"
        )


def frame_records(image, t, k, tag, size=HARRIS_SIZE, pixels=None):
    height = len(image)
    width = len(image[0])
    if pixels is None:
        pixels = width * height

    scores = [[0] * width for _ in range(height)]
    for y in range(BORDER - 1, height - BORDER + 1):
        for x in range(BORDER - 1, width - BORDER + 1):
            scores[y][x] = fast_score(image, y, x, t)

    found = []
    for y in range(BORDER, height - BORDER):
        for x in range(BORDER, width - BORDER):
            if (y + BORDER) * width + x + BORDER >= pixels:
                return found
            if not is_keypoint(image, y, x, t, scores):
                continue
            response, saturated = harris(image, y, x, k, size)
            found.append(Record(tag, y, x, scores[y][x], response, saturated, descriptor(image, y, x)))
    return found


# pixel port

@dataclass
class Frame:
    width: int
    height: int
    threshold: int = 20
    harris_k: int = 10
    beats: list = field(default_factory=list)
    harris_size: int = HARRIS_SIZE

    def check(self):
        if self.width % LANES or not 64 <= self.width <= 2048:
            raise ValueError(f"WIDTH {self.width} is not a multiple of 8 from 64 to 2048")
        if not 16 <= self.height <= 4095:
            raise ValueError(f"HEIGHT {self.height} is not from 16 to 4095")
        if not (0 <= self.threshold <= 255 and 0 <= self.harris_k <= 255):
            raise ValueError("THRESHOLD and HARRIS_K are 8-bit values")


@dataclass
class FrameResult:
    tag: int = 0
    pixels: int = 0
    records: int = 0
    row_length_errors: int = 0
    frame_errors: int = 0


@dataclass
class Result:
    records: list
    frames: list


def pack_beat(pixels):
    data = 0
    for lane, pixel in enumerate(pixels):
        data |= (pixel & 0xFF) << (LANES * lane)
    return data


def unpack_beat(data):
    return [(data >> (LANES * lane)) & 0xFF for lane in range(LANES)]


def image_beats(image):
    width = len(image[0])
    per_row = width // LANES
    beats = []
    for y, row in enumerate(image):
        for index in range(per_row):
            data = pack_beat(row[index * LANES:(index + 1) * LANES])
            beats.append((y == 0 and index == 0, index == per_row - 1, data))
    return beats


class _Capture:
    def __init__(self, frame, tag, owner):
        self.frame = frame
        self.tag = tag
        self.owner = owner
        self.pixels = 0
        self.image = [[0] * frame.width for _ in range(frame.height)]

    @property
    def complete(self):
        return self.pixels == self.frame.width * self.frame.height

    def place(self, tlast, data):
        width = self.frame.width
        per_row = width // LANES
        beat = self.pixels // LANES
        row, index = divmod(beat, per_row)
        self.image[row][index * LANES:(index + 1) * LANES] = unpack_beat(data)
        self.pixels += LANES
        return bool(tlast) != (index == per_row - 1)

    def records(self):
        frame = self.frame
        return frame_records(self.image, frame.threshold, frame.harris_k, self.tag, frame.harris_size, self.pixels)


def stream(frames):
    results = [FrameResult() for _ in frames]
    records = []
    frame_count = 0
    capture = None

    def close(capture):
        found = capture.records()
        records.extend(found)
        results[capture.owner].records += len(found)
        results[capture.owner].pixels = capture.pixels

    for group, frame in enumerate(frames):
        frame.check()
        result = results[group]
        for tuser, tlast, data in frame.beats:
            if tuser:
                if capture is not None:
                    if not capture.complete:
                        result.frame_errors += 1
                    close(capture)
                frame_count += 1
                capture = _Capture(frame, frame_count & 0xFF, group)
                result.tag = capture.tag
            elif capture is None:
                continue
            elif capture.complete:
                result.frame_errors += 1
                continue
            if capture.place(tlast, data):
                result.row_length_errors += 1

    if capture is not None:
        close(capture)
    return Result(records, results)


def records(frames):
    return stream(frames).records


# case files

def _read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    settings = _read_hex(folder / "frames.hex")
    beats = _read_hex(folder / "pixels.hex")
    frames = []
    start = 0
    for word in settings:
        count = word >> 48
        frame = Frame(
            width=(word >> 36) & 0xFFF,
            height=(word >> 24) & 0xFFF,
            threshold=(word >> 16) & 0xFF,
            harris_k=(word >> 8) & 0xFF,
        )
        for beat in beats[start:start + count]:
            frame.beats.append((beat >> 65 & 1, beat >> 64 & 1, beat & ((1 << 64) - 1)))
        start += count
        frames.append(frame)
    if start != len(beats):
        raise ValueError(f"{folder}: frames.hex counts {start} beats, pixels.hex holds {len(beats)}")
    return frames


def check_case(folder, result):
    folder = Path(folder)
    problems = []
    expected = _read_hex(folder / "records.hex")
    produced = [record.word for record in result.records]
    if expected != produced:
        problems.append(f"records.hex holds {len(expected)} records, the model gives {len(produced)} or differs")
    counts = _read_hex(folder / "counts.hex")
    produced = [frame.records << 32 | frame.row_length_errors << 16 | frame.frame_errors for frame in result.frames]
    if counts != produced:
        problems.append("counts.hex differs from the model")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Reference model of the vision feature extension unit.")
    parser.add_argument("case", help="case folder holding frames.hex and pixels.hex")
    parser.add_argument("--check", action="store_true", help="compare with records.hex and counts.hex")
    args = parser.parse_args()

    frames = read_case(args.case)
    result = stream(frames)
    for index, (frame, outcome) in enumerate(zip(frames, result.frames)):
        print(
            f"frame entry {index}: tag {outcome.tag}, {frame.width} x {frame.height}, "
            f"threshold {frame.threshold}, harris_k {frame.harris_k}, {len(frame.beats)} beats, "
            f"{outcome.pixels} pixels, {outcome.records} records, "
            f"{outcome.row_length_errors} row length errors, {outcome.frame_errors} frame errors"
        )
    for record in result.records:
        print(record)

    if args.check:
        problems = check_case(args.case, result)
        for problem in problems:
            print(f"error: {problem}")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
