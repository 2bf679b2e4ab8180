"""Reference model of Tillite-MVR: the refinement function and the block schedule."""

import argparse

import numpy as np

BLOCK = 8
VX_LIMIT = 32
VY_LIMIT = 16
MAX_WIDTH = 160
MAX_HEIGHT = 90

# per-block schedule, in read slots
BLOCK_PERIOD = 110
LEVEL1_SLOTS = 40
SELECT_SLOTS = 6
PIXEL_FIRST_SLOT = LEVEL1_SLOTS + SELECT_SLOTS
CORNERS = [(0, 0), (0, 7), (7, 0), (7, 7)]
PIXEL_ORDER = CORNERS + [(y, x) for y in range(BLOCK) for x in range(BLOCK) if (y, x) not in CORNERS]
PIXEL_SLOT = {pixel: PIXEL_FIRST_SLOT + k for k, pixel in enumerate(PIXEL_ORDER)}

# streams
STRIP_LINES = 40
STRIP_BEATS = 2 * STRIP_LINES
PADDING_STRIPS = 3
RING_SLOTS = 12
EAST_BEATS = 16

# Pipeline depths of the built schedule: a block's slot count starts four cycles after
# its last needed beat, slot s is read four cycles after that, and a beat leaves eight
# cycles after the read of its last pixel. They move the latency, never the period.
START_DELAY = 4
READ_OFFSET = 4
PIXEL_TO_BEAT = 8


# vector codes

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_vector(code):
    """Return the saturated vector (vx, vy) of a 13-bit code and whether it was clipped."""
    vx = sign_extend(code, 7)
    vy = sign_extend(code >> 7, 6)
    clipped_x = max(-VX_LIMIT, min(VX_LIMIT, vx))
    clipped_y = max(-VY_LIMIT, min(VY_LIMIT, vy))
    return (clipped_x, clipped_y), (clipped_x, clipped_y) != (vx, vy)


def encode_vector(vector):
    vx, vy = vector
    return (vx & 0x7F) | ((vy & 0x3F) << 7)


def displacements(component):
    """Previous-frame and next-frame displacement of one component."""
    return -(component >> 1), (component + 1) >> 1


def median3(a, b, c):
    return sorted((a, b, c))[1]


# refinement of one block

class Frame:
    """Two luma images and the block vectors of one frame.

    The images may hold fewer lines than the frame (a frame of which only the first rows
    are sent); every access is checked against the lines that exist.
    """

    def __init__(self, previous, following, codes, width, height):
        self.previous = np.asarray(previous, dtype=np.int32)
        self.following = np.asarray(following, dtype=np.int32)
        self.codes = np.asarray(codes, dtype=np.int64)
        self.width = width
        self.height = height
        self.vectors = [[decode_vector(int(self.codes[r][c]))[0]
                         for c in range(self.codes.shape[1])] for r in range(self.codes.shape[0])]

    def saturated(self):
        return any(decode_vector(int(code))[1] for code in self.codes.flat)

    def differences(self, r, c, vector):
        """|P - N| of a vector over block coordinates -1..8 (index 0..9)."""
        px, nx = displacements(vector[0])
        py, ny = displacements(vector[1])
        span = np.arange(-1, BLOCK + 1)
        last_line = BLOCK * self.height - 1
        last_column = BLOCK * self.width - 1
        prev_lines = np.clip(BLOCK * r + span + py, 0, last_line)
        next_lines = np.clip(BLOCK * r + span + ny, 0, last_line)
        prev_columns = np.clip(BLOCK * c + span + px, 0, last_column)
        next_columns = np.clip(BLOCK * c + span + nx, 0, last_column)
        stored = min(self.previous.shape[0], self.following.shape[0])
        if max(prev_lines.max(), next_lines.max()) >= stored:
            raise ValueError(f"block ({r}, {c}) reads line beyond the {stored} stored lines")
        prev = self.previous[np.ix_(prev_lines, prev_columns)]
        following = self.following[np.ix_(next_lines, next_columns)]
        return np.abs(prev - following)

    def neighbours(self, r, c):
        own = self.vectors[r][c]
        north = self.vectors[r - 1][c] if r > 0 else own
        south = self.vectors[r + 1][c] if r < self.height - 1 else own
        west = self.vectors[r][c - 1] if c > 0 else own
        east = self.vectors[r][c + 1] if c < self.width - 1 else own
        return own, north, south, west, east


def distance(a, b):
    """City-block distance of two saturated vectors."""
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def choose(candidates, errors, margin=0):
    """Winner of one compare, the parent first in `candidates`.

    At margin 0 the lowest error wins and equal errors go to the earlier candidate. Above
    it the candidate nearest the parent among those whose error exceeds the lowest by less
    than the margin wins, and equal distances go to the earlier candidate.
    """
    if margin == 0:
        best = 0
        for k in range(1, len(candidates)):
            if errors[k] < errors[best]:
                best = k
        return candidates[best], best
    lowest = min(errors)
    best = None
    for k, candidate in enumerate(candidates):
        if errors[k] - lowest >= margin:
            continue
        if best is None or distance(candidate, candidates[0]) < distance(candidates[best], candidates[0]):
            best = k
    return candidates[best], best


def select_levels(frame, r, c, margin=0, level2_margin=None, forced=None):
    """Quadrant and sub-block winners of block (r, c) and the record of every compare.

    The design gives both levels of a block one margin. A different `level2_margin`, and
    `forced` winners ({(level, position): candidate index}), only serve to judge whether a
    test would see a block whose levels mixed two margins or whose compare went wrong.
    """
    forced = {} if forced is None else forced
    level2_margin = margin if level2_margin is None else level2_margin
    compares = []
    own, north, south, west, east = frame.neighbours(r, c)
    cache = {}

    def diff(vector):
        if vector not in cache:
            cache[vector] = frame.differences(r, c, vector)
        return cache[vector]

    def region_error(vector, y0, x0, size):
        return int(diff(vector)[1 + y0:1 + y0 + size, 1 + x0:1 + x0 + size].sum())

    # level 1: quadrants
    quadrant = [[None, None], [None, None]]
    for qy in range(2):
        for qx in range(2):
            candidates = [own, north if qy == 0 else south, west if qx == 0 else east]
            errors = [region_error(v, 4 * qy, 4 * qx, 4) for v in candidates]
            quadrant[qy][qx], winner = choose(candidates, errors, margin)
            if (1, (qy, qx)) in forced:
                winner = forced[(1, (qy, qx))]
                quadrant[qy][qx] = candidates[winner]
            compares.append((1, (qy, qx), candidates, errors, winner))

    # level 2: sub-blocks
    sub = [[None] * 4 for _ in range(4)]
    for sy in range(4):
        for sx in range(4):
            parent = quadrant[sy // 2][sx // 2]
            if sy % 2 == 0:
                vertical = north if sy == 0 else quadrant[0][sx // 2]
            else:
                vertical = south if sy == 3 else quadrant[1][sx // 2]
            if sx % 2 == 0:
                horizontal = west if sx == 0 else quadrant[sy // 2][0]
            else:
                horizontal = east if sx == 3 else quadrant[sy // 2][1]
            candidates = [parent, vertical, horizontal]
            errors = [region_error(v, 2 * sy, 2 * sx, 2) for v in candidates]
            sub[sy][sx], winner = choose(candidates, errors, level2_margin)
            if (2, (sy, sx)) in forced:
                winner = forced[(2, (sy, sx))]
                sub[sy][sx] = candidates[winner]
            compares.append((2, (sy, sx), candidates, errors, winner))
    return quadrant, sub, compares, diff


def refine_block(frame, r, c, trace=None, margin=0, level2_margin=None, forced=None):
    """Return the 8x8 output vectors and pass flags of block (r, c) at a tie-break margin."""
    quadrant, sub, compares, diff = select_levels(frame, r, c, margin, level2_margin, forced)
    own, north, south, west, east = frame.neighbours(r, c)

    # level 3: pixels
    vectors = [[None] * BLOCK for _ in range(BLOCK)]
    passed = [[False] * BLOCK for _ in range(BLOCK)]
    medians = [[None] * BLOCK for _ in range(BLOCK)]
    for y in range(BLOCK):
        for x in range(BLOCK):
            sy, sx = y // 2, x // 2
            parent = sub[sy][sx]
            if y % 2 == 0:
                vertical = north if y == 0 else sub[sy - 1][sx]
            else:
                vertical = south if y == BLOCK - 1 else sub[sy + 1][sx]
            if x % 2 == 0:
                horizontal = west if x == 0 else sub[sy][sx - 1]
            else:
                horizontal = east if x == BLOCK - 1 else sub[sy][sx + 1]
            median = (median3(parent[0], vertical[0], horizontal[0]),
                      median3(parent[1], vertical[1], horizontal[1]))
            medians[y][x] = median
            error_median = int(diff(median)[y:y + 3, x:x + 3].sum())
            error_own = int(diff(own)[y:y + 3, x:x + 3].sum())
            passed[y][x] = error_median <= error_own
            vectors[y][x] = median if passed[y][x] else own

    if trace is not None:
        trace.update(quadrant=quadrant, sub=sub, medians=medians, compares=compares,
                     candidates=(own, north, south, west, east))
    return vectors, passed


def east_beats(vectors, passed):
    """Sixteen 56-bit east beats of one block."""
    beats = []
    for b in range(EAST_BEATS):
        y = b // 2
        word = 0
        for k in range(4):
            x = 4 * (b % 2) + k
            pixel = encode_vector(vectors[y][x]) | (int(passed[y][x]) << 13)
            word |= pixel << (14 * k)
        beats.append(word)
    return beats


def refine_frame(frame, rows=None, blocks=None, margins=0):
    """East beats of a frame in raster order, optionally only its first blocks.

    `margins` is one margin for the frame or a list with one per block in raster order.
    """
    rows = frame.height if rows is None else rows
    beats = []
    count = 0
    for r in range(rows):
        for c in range(frame.width):
            if blocks is not None and count == blocks:
                return beats
            margin = margins if isinstance(margins, int) else margins[count]
            vectors, passed = refine_block(frame, r, c, margin=margin)
            beats.extend(east_beats(vectors, passed))
            count += 1
    return beats


# schedule

def pixel_beat_ready(start):
    """Cycle in which each east beat of a block that starts at `start` is written."""
    ready = []
    for b in range(EAST_BEATS):
        y = b // 2
        slots = [PIXEL_SLOT[(y, 4 * (b % 2) + k)] for k in range(4)]
        ready.append(start + READ_OFFSET + max(slots) + PIXEL_TO_BEAT)
    return ready


def schedule(width, height, frames=1, pace=None, period=BLOCK_PERIOD):
    """Cycle model of the block schedule with the sink always ready.

    A full-rate source (pace None) offers a beat on both west streams in every cycle; a
    paced source starts luma strip k (padding included) no earlier than k * pace. Vectors
    always come at full rate, limited by the vector store.
    """
    strips_per_row = width + PADDING_STRIPS
    total_rows = frames * height

    strip_end = {}          # (global row, strip) -> cycle of its last beat
    slot_free = {}          # stored strip number -> first cycle its slot may be written
    release = {}            # stored strip number -> cycle its slot is released
    luma_time = [0]         # next free cycle of the luma stream
    strip_counter = [0]
    stored_counter = [0]

    def stored_number(row, strip):
        return row * width + strip

    def load_strip(row, strip):
        k = strip_counter[0]
        begin = luma_time[0]
        if pace is not None:
            begin = max(begin, k * pace)
        if strip < width:
            n = stored_counter[0]
            if n >= RING_SLOTS:
                begin = max(begin, release[n - RING_SLOTS] + 1)
            stored_counter[0] += 1
        strip_end[(row, strip)] = begin + STRIP_BEATS - 1
        luma_time[0] = begin + STRIP_BEATS
        strip_counter[0] += 1

    vector_time = {}
    last_vector = [-1]
    row_start = {}

    def vector_ready(row, column):
        while (row, column) not in vector_time:
            q = len(vector_time) // width
            c = len(vector_time) % width
            allowed = 0 if q <= 2 else row_start.get(q - 2)
            if allowed is None:
                raise RuntimeError("vector model asked for a row too early")
            t = max(last_vector[0] + 1, allowed)
            vector_time[(q, c)] = t
            last_vector[0] = t
        return vector_time[(row, column)]

    starts = []
    first_beats = []
    last_needed = []
    last_beats = []
    previous_start = None
    east_time = -1
    for q in range(total_rows):
        r = q % height
        for c in range(width):
            while (q, c + 3) not in strip_end:
                next_strip = strip_counter[0] % strips_per_row
                next_row = strip_counter[0] // strips_per_row
                load_strip(next_row, next_strip)
            luma_needed = strip_end[(q, c + 3)]
            if r < height - 1:
                vector_needed = vector_ready(q + 1, c)
            elif c < width - 1:
                vector_needed = vector_ready(q, c + 1)
            else:
                vector_needed = vector_ready(q, c)
            needed = max(luma_needed, vector_needed)
            start = needed + START_DELAY
            if previous_start is not None:
                start = max(start, previous_start + period)
            if len(last_beats) >= 2:
                start = max(start, last_beats[-2] + 1)
            if c == 0:
                row_start[q] = start

            # slots whose last reader is this block
            finish = start + period - 1
            if c == width - 1:
                for s in range(max(0, width - 4), width):
                    release[stored_number(q, s)] = finish
            elif c >= 3:
                release[stored_number(q, c - 3)] = finish

            beat_times = []
            for ready in pixel_beat_ready(start):
                east_time = max(east_time + 1, ready)
                beat_times.append(east_time)
            starts.append(start)
            first_beats.append(beat_times[0])
            last_beats.append(beat_times[-1])
            last_needed.append(needed)
            previous_start = start

    intervals = [b - a for a, b in zip(first_beats, first_beats[1:])]
    latencies = [f - n for f, n in zip(first_beats, last_needed)]
    return {
        "starts": starts,
        "first_beats": first_beats,
        "last_needed": last_needed,
        "block_cycles": max(intervals) if intervals else None,
        "latency_cycles": max(latencies),
        "end": last_beats[-1],
    }


def main():
    parser = argparse.ArgumentParser(description="Tillite-MVR block schedule")
    parser.add_argument("--width", type=int, default=MAX_WIDTH)
    parser.add_argument("--height", type=int, default=3)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--period", type=int, default=BLOCK_PERIOD)
    args = parser.parse_args()
    full = schedule(args.width, args.height, args.frames, period=args.period)
    paced = schedule(args.width, args.height, args.frames, pace=args.period, period=args.period)
    print(f"frame {args.width} x {args.height} blocks, {args.frames} frames, period {args.period}")
    print(f"full rate: block_cycles {full['block_cycles']}, last beat at cycle {full['end']}")
    print(f"paced {args.period}: latency_cycles {paced['latency_cycles']}, "
          f"last beat at cycle {paced['end']}")


if __name__ == "__main__":
    main()
