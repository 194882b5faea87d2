#!/usr/bin/env python3
import argparse
import os
import sys

LINE_PIXELS = 1024
MIN_LINES = 2
MAX_LINES = 768
SUBFIELDS = 14
COLORS = 3
PLANES = COLORS * SUBFIELDS
WORDS_PER_PLANE = LINE_PIXELS // 64
WORDS_PER_LINE = PLANES * WORDS_PER_PLANE
BLOCK_COLUMNS = LINE_PIXELS // 8


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat10(value):
    return clamp(value, -512, 511)


# PICTURE GEOMETRY

def picture_geometry(pixel_words):
    """Split a pixel stream {eof, eol, sof, data[23:0]} into frames of lines."""
    frames = []
    lines = None
    line = []
    for word in pixel_words:
        data = word & 0xFFFFFF
        sof = (word >> 24) & 1
        eof = (word >> 26) & 1

        # Pixels outside a frame are dropped unless they carry px_sof
        if lines is None:
            if not sof:
                continue
            lines = []
            line = []

        # Column 1023 ends the line whatever px_eol says
        line.append(data)
        if len(line) < LINE_PIXELS:
            continue
        lines.append(line)
        line = []
        if eof:
            if not MIN_LINES <= len(lines) <= MAX_LINES:
                raise ValueError("frame of %d lines" % len(lines))
            frames.append(lines)
            lines = None
    return frames


def color_levels(lines, color):
    shift = 16 - 8 * color
    return [[(pixel >> shift) & 0xFF for pixel in line] for line in lines]


# MAPPER: TABLES

def table_entry(table, page, level):
    entry = table[page * 256 + level]
    code = entry & 0x3FFF
    residual = signed(entry >> 14, 10)
    return code, residual


def make_entry(code, residual):
    return (code & 0x3FFF) | ((residual & 0x3FF) << 14)


# MAPPER: ERROR DIFFUSION

def diffusion_terms(r):
    e7 = (7 * r) >> 4
    e3 = (3 * r) >> 4
    e5 = (5 * r) >> 4
    e1 = r - e7 - e3 - e5
    return e7, e3, e5, e1


def diffusion_step(level, e_next, e_same, table, page):
    a = 16 * level + e_next + e_same
    q = clamp((a + 8) >> 4, 0, 255)
    code, residual = table_entry(table, page, q)
    r = sat10(a - 16 * q + residual)
    return code, r


def error_diffusion(levels, table, page):
    """Code one color of a frame; levels[y][x] are 8-bit levels."""
    codes = []
    e_next = [0] * LINE_PIXELS
    for row in levels:
        code_row = [0] * LINE_PIXELS
        e7 = [0] * LINE_PIXELS
        e3 = [0] * LINE_PIXELS
        e5 = [0] * LINE_PIXELS
        e1 = [0] * LINE_PIXELS
        for x in range(LINE_PIXELS):
            e_same = e7[x - 2] if x >= 2 else 0
            code, r = diffusion_step(row[x], e_next[x], e_same, table, page)
            code_row[x] = code
            e7[x], e3[x], e5[x], e1[x] = diffusion_terms(r)
        codes.append(code_row)

        # Next line's stored error
        e_next = []
        for x in range(LINE_PIXELS):
            from_left = e1[x - 1] if x >= 1 else 0
            from_right = e3[x + 1] if x + 1 < LINE_PIXELS else 0
            e_next.append(sat10(from_left + e5[x] + from_right))
    return codes


# MAPPER: CODE WORD

def mapper(lines, tables, page):
    per_color = [error_diffusion(color_levels(lines, color), tables[color], page)
                 for color in range(COLORS)]
    words = []
    for y in range(len(lines)):
        red, green, blue = per_color[0][y], per_color[1][y], per_color[2][y]
        words.append([red[x] | (green[x] << 14) | (blue[x] << 28)
                      for x in range(LINE_PIXELS)])
    return words


# MOTION VECTORS

def motion_vectors(vector_words):
    """Split a vector stream {sof, data[15:0]} into frames of (vx, vy)."""
    frames = []
    for word in vector_words:
        if (word >> 16) & 1:
            frames.append([])
        elif not frames:
            continue
        frames[-1].append((signed(word >> 8, 8), signed(word, 8)))
    return frames


def block_rows(lines):
    return (lines + 7) // 8


# DISPLACEMENTS

def displacement(velocity, centre, limit):
    return clamp((velocity * centre + 256) >> 9, -limit, limit)


def displacements(vector, centres, horizontal_clamp):
    vx, vy = vector
    dx = [displacement(vx, centres[s], horizontal_clamp) for s in range(SUBFIELDS)]
    dy = [displacement(vy, centres[s], 1) for s in range(SUBFIELDS)]
    return dx, dy


# CORRECTOR

def corrector(codes, vectors, centres, window_columns):
    lines = len(codes)
    horizontal_clamp = (window_columns - 1) // 2
    if len(vectors) < block_rows(lines) * BLOCK_COLUMNS:
        raise ValueError("%d vectors for %d lines" % (len(vectors), lines))

    masks = [(1 << s) | (1 << (s + 14)) | (1 << (s + 28)) for s in range(SUBFIELDS)]
    output = []
    for y in range(lines):
        row = [0] * LINE_PIXELS
        for block_x in range(BLOCK_COLUMNS):
            vector = vectors[(y >> 3) * BLOCK_COLUMNS + block_x]
            dx, dy = displacements(vector, centres, horizontal_clamp)
            sources = [(codes[clamp(y + dy[s], 0, lines - 1)], dx[s], masks[s])
                       for s in range(SUBFIELDS)]
            for x in range(8 * block_x, 8 * block_x + 8):
                bits = 0
                for source_row, shift, mask in sources:
                    bits |= source_row[clamp(x + shift, 0, LINE_PIXELS - 1)] & mask
                row[x] = bits
        output.append(row)
    return output


# PLANE WRITER

def plane_writer(output):
    """Stream order of one frame: (plane, line, word, data) per port word."""
    words = []
    for y, row in enumerate(output):
        # Transpose the line: planes[p] holds bit p of every pixel, pixel x at bit x
        columns = zip(*[format(bits, "042b") for bits in reversed(row)])
        planes = [int("".join(column), 2) for column in columns][::-1]
        for p in range(PLANES):
            for w in range(WORDS_PER_PLANE):
                data = (planes[p] >> (64 * w)) & ((1 << 64) - 1)
                words.append((p, y, w, data))
    return words


# REGISTERS AND SETTINGS SNAPSHOT

SETTINGS_RESET = {
    0x010: 0xFFFFFF,
    0x014: 0,
    0x018: 0xC08040,
    0x01C: 0x080A0C0E,
    0x020: 0,
    0x024: 0,
    0x028: 0,
    0x02C: 0,
}
SETTINGS_MASK = {
    0x010: 0xFFFFFF,
    0x014: 0xFFFF,
    0x018: 0xFFFFFFF,
    0x01C: 0x0F0F0F0F,
    0x020: 0xFFFFFF,
    0x024: 0xFFFFFF,
    0x028: 0xFFFFFF,
    0x02C: 0xFFFFFF,
}
CENTRE_WORDS = [0x040 + 4 * word for word in range(16)]
SETTINGS_RESET.update({address: 0 for address in CENTRE_WORDS})
SETTINGS_MASK.update({address: 0xFFFF if address & 0xF == 0xC else 0xFFFFFFFF
                      for address in CENTRE_WORDS})
CONTROL = 0x004


class Settings:
    def __init__(self, registers):
        self.frame_time = registers[0x010]
        self.line_time = registers[0x014]
        self.thresholds = [(registers[0x018] >> (8 * i)) & 0xFF for i in range(3)]
        self.hysteresis = (registers[0x018] >> 24) & 0xF
        self.counts = [(registers[0x01C] >> (8 * page)) & 0xF for page in range(4)]
        self.sustain = [registers[0x020 + 4 * band] for band in range(4)]
        self.centres = []
        for page in range(4):
            centres = []
            for s in range(SUBFIELDS):
                word = registers[0x040 + 16 * page + 4 * (s // 4)]
                centres.append(signed(word >> (8 * (s % 4)), 8))
            self.centres.append(centres)


class RegisterMap:
    """Bus side: settings registers, COMMIT_PENDING and the three tables."""

    def __init__(self):
        self.registers = dict(SETTINGS_RESET)
        self.commit_pending = False
        self.tables = [[0] * 1024 for _ in range(COLORS)]

    def write(self, address, data):
        if address in SETTINGS_MASK:
            if self.commit_pending:
                return "ERROR"
            self.registers[address] = data & SETTINGS_MASK[address]
        elif address == CONTROL:
            if data & 1:
                self.commit_pending = True
        elif 0x1000 <= address <= 0x3FFF:
            self.tables[(address >> 12) - 1][(address >> 2) & 0x3FF] = data
        return "OKAY"

    def take_commit(self):
        self.commit_pending = False
        return Settings(self.registers)


# FRAME BUDGET

def thresholds_counted(apl, settings, counted):
    """Thresholds that count at this decision, given those that counted at the last."""
    return [apl >= threshold or (previous and apl + settings.hysteresis >= threshold)
            for threshold, previous in zip(settings.thresholds, counted)]


def frame_budget(level_sum, lines, settings, counted=(False, False, False)):
    apl = (level_sum >> 10) // (3 * lines)
    counted = thresholds_counted(apl, settings, counted)
    band = sum(counted)
    counts = settings.counts
    fitting = [page for page in range(4)
               if counts[page] * lines * settings.line_time + settings.sustain[band]
               <= settings.frame_time]
    candidates = fitting if fitting else list(range(4))
    if fitting:
        best = max(counts[page] for page in candidates)
    else:
        best = min(counts[page] for page in candidates)
    page = min(page for page in candidates if counts[page] == best)
    return apl, band, page, counted


def cfg_word(count, page, band, apl, lines, frame_number):
    return ((count & 0xF)
            | (page << 4)
            | (band << 6)
            | (apl << 8)
            | ((lines & 0x3FF) << 16)
            | ((frame_number % 64) << 26))


def frame_level_sum(lines):
    total = 0
    for line in lines:
        for pixel in line:
            total += (pixel >> 16) + ((pixel >> 8) & 0xFF) + (pixel & 0xFF)
    return total


# WHOLE STREAM

class FrameResult:
    def __init__(self, lines, page, count, apl, words, cfg):
        self.lines = lines
        self.page = page
        self.count = count
        self.apl = apl
        self.words = words
        self.cfg = cfg


def run(setup_writes, pixel_words, vector_words, midstream_writes=(), window_columns=13,
        pixel_resets=()):
    """Model one run from reset; midstream_writes holds (frame, address, data).

    pixel_resets lists the frames ahead of which the pixel domain is reset
    (rst_px_n or an MBIST test) with the bus domain running.
    """
    if window_columns % 2 == 0 or not 13 <= window_columns <= 25:
        raise ValueError("WINDOW_COLUMNS %d" % window_columns)

    bus = RegisterMap()
    for address, data in setup_writes:
        if bus.write(address, data) != "OKAY":
            raise ValueError("setup write to 0x%03x refused" % address)

    frames = picture_geometry(pixel_words)
    vector_frames = motion_vectors(vector_words)
    if len(vector_frames) < len(frames):
        raise ValueError("%d vector frames for %d frames" % (len(vector_frames), len(frames)))
    for frame, address, _ in midstream_writes:
        if frame >= len(frames) or 0x1000 <= address <= 0x3FFF:
            raise ValueError("midstream write to 0x%03x in frame %d" % (address, frame))

    # First frame after reset takes a pending commit and page 0
    snapshot = Settings(SETTINGS_RESET)
    if bus.commit_pending:
        snapshot = bus.take_commit()
    page = 0
    counted = [False] * 3
    frame_number = 0

    results = []
    for number, lines in enumerate(frames):
        # A pixel-domain reset keeps the snapshot and takes a pending commit
        # when the next frame is admitted
        if number in pixel_resets:
            if bus.commit_pending:
                snapshot = bus.take_commit()
            page = 0
            counted = [False] * 3
            frame_number = 0

        centres = snapshot.centres[page]
        count = snapshot.counts[page]

        codes = mapper(lines, bus.tables, page)
        output = corrector(codes, vector_frames[number], centres, window_columns)
        words = plane_writer(output)

        # Writes issued while this frame is input
        for frame, address, data in midstream_writes:
            if frame == number and bus.write(address, data) != "OKAY":
                raise ValueError("midstream write to 0x%03x refused in frame %d" % (address, frame))

        # Frame end
        if bus.commit_pending:
            snapshot = bus.take_commit()
        apl, band, next_page, counted = frame_budget(frame_level_sum(lines), len(lines), snapshot, counted)
        cfg = cfg_word(snapshot.counts[next_page], next_page, band, apl, len(lines), frame_number)
        results.append(FrameResult(len(lines), page, count, apl, words, cfg))
        page = next_page
        frame_number += 1
    return results


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def expect_value(plane, line, word, data):
    return (plane << 78) | (line << 68) | (word << 64) | data


def run_case_directory(directory, window_columns):
    setup = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(os.path.join(directory, "setup.hex"))]
    midstream_path = os.path.join(directory, "midstream.hex")
    midstream = [(value >> 48, (value >> 32) & 0xFFFF, value & 0xFFFFFFFF)
                 for value in (read_hex(midstream_path) if os.path.exists(midstream_path) else [])]
    pixels = read_hex(os.path.join(directory, "pixels.hex"))
    vectors = read_hex(os.path.join(directory, "vectors.hex"))
    return run(setup, pixels, vectors, midstream, window_columns)


def verify_case_directory(directory, window_columns):
    results = run_case_directory(directory, window_columns)
    first_words = [sum(len(result.words) for result in results[:number])
                   for number in range(len(results))]
    expected = {
        "expect.hex": [expect_value(*word) for result in results for word in result.words],
        "cfg.hex": [result.cfg for result in results],
        "frame_lines.hex": [result.lines for result in results],
        "frame_words.hex": first_words,
    }
    failures = 0
    for name, values in expected.items():
        stored = read_hex(os.path.join(directory, name))
        if stored != values:
            mismatch = next((i for i, pair in enumerate(zip(stored, values)) if pair[0] != pair[1]),
                            min(len(stored), len(values)))
            print("%s: %s differs from the model at line %d" % (directory, name, mismatch))
            failures += 1
    return failures


# SELF-CHECK

def self_check():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %r, expected %r" % (name, got, wanted))

    # Diffusion terms
    expect("terms of r=100", diffusion_terms(100), (43, 18, 31, 8))
    expect("terms of r=-5", diffusion_terms(-5), (-3, -1, -2, 1))

    # One diffusion step: a = 1602, q = 100, residual 32
    table = [0] * 1024
    table[256 + 100] = make_entry(0x1234, 32)
    table[256 + 0] = make_entry(0x0001, -500)
    table[256 + 255] = make_entry(0x3FFF, 480)
    expect("step at level 100", diffusion_step(100, 5, -3, table, 1), (0x1234, 34))
    expect("step clamped low", diffusion_step(0, -20, 0, table, 1), (0x0001, -512))
    expect("step clamped high", diffusion_step(255, 40, 20, table, 1), (0x3FFF, 511))

    # Two flat lines: x=2 gets e7 = 17 of x=0, line 1 starts from e5 + e3 = 19
    table = [make_entry(level & 0xFF, 40) for level in range(1024)]
    codes = error_diffusion([[10] * LINE_PIXELS] * 2, table, 0)
    expect("first line codes", codes[0][:3], [10, 10, 11])
    expect("second line code at x=0", codes[1][0], 11)

    # Rounding at a half goes up
    expect("dx at +1/2", displacement(16, 16, 8), 1)
    expect("dx at -1/2", displacement(-16, 16, 8), 0)
    expect("dx at -3/2", displacement(-48, 16, 8), -1)
    expect("dx at clamp", displacement(127, 127, 8), 8)
    expect("dy at clamp", displacement(-128, 127, 1), -1)

    # Edge clamps through the corrector
    codes = [[(y << 10) | x for x in range(LINE_PIXELS)] for y in range(3)]
    centres = [-128] * SUBFIELDS
    left_up = corrector(codes, [(127, 127)] * BLOCK_COLUMNS, centres, 17)
    expect("clamp at x=2, y=0", left_up[0][2] & 0x3FFF, 0)
    expect("clamp at x=20, y=1", left_up[1][20] & 0x3FFF, 12)
    right_down = corrector(codes, [(-128, -128)] * BLOCK_COLUMNS, centres, 17)
    expect("clamp at x=1020, y=2", right_down[2][1020] & 0x3FFF, (2 << 10) | 1023)

    # One subfield displaced on its own: dx_3 = (64 * 64 + 256) >> 9 = 8
    codes = [[0] * LINE_PIXELS for _ in range(2)]
    codes[1][500] = (1 << PLANES) - 1
    centres = [0] * SUBFIELDS
    centres[3] = 64
    moved = corrector(codes, [(64, 0)] * BLOCK_COLUMNS, centres, 17)
    subfield_3 = (1 << 3) | (1 << 17) | (1 << 31)
    expect("subfield 3 at x=492", moved[1][492], subfield_3)
    expect("other subfields at x=500", moved[1][500], ((1 << PLANES) - 1) ^ subfield_3)

    # Plane word bit order
    row = [0] * LINE_PIXELS
    row[65] = 1 << 41
    words = plane_writer([row])
    expect("plane word count", len(words), WORDS_PER_LINE)
    expect("plane 41 word 1", words[41 * 16 + 1], (41, 0, 1, 2))

    # Budget: apl 64 is band 1, page 2 ties with page 3 and wins
    registers = dict(SETTINGS_RESET)
    registers[0x010] = 20000
    registers[0x014] = 100
    registers[0x01C] = 0x0A0A0C0E
    registers[0x024] = 15000
    settings = Settings(registers)
    exact_sum = 64 * 3 * 5 * 1024
    expect("budget at apl 64", frame_budget(exact_sum, 5, settings), (64, 1, 2, [True, False, False]))
    expect("budget at apl 63", frame_budget(exact_sum - 1, 5, settings), (63, 0, 0, [False, False, False]))
    registers[0x020] = 30000
    expect("budget with no fit", frame_budget(0, 5, Settings(registers)), (0, 0, 2, [False, False, False]))

    # Hysteresis: T1 = 0x40 with H = 10 holds down to apl 54 once it counted
    registers = dict(SETTINGS_RESET)
    registers[0x018] = 0x0AC08040
    settings = Settings(registers)
    expect("hysteresis field", settings.hysteresis, 10)
    expect("hysteresis held", thresholds_counted(54, settings, [True, False, False]), [True, False, False])
    expect("hysteresis left", thresholds_counted(53, settings, [True, False, False]), [False, False, False])
    expect("hysteresis not counted before", thresholds_counted(60, settings, [False, False, False]),
           [False, False, False])

    # Out of order thresholds (T1 > T3), and the 9-bit sum near 255
    registers[0x018] = 0x0F20FFF8
    settings = Settings(registers)
    expect("hysteresis out of order", thresholds_counted(240, settings, [True, True, True]),
           [True, True, True])
    expect("hysteresis out of order, T1 and T2 dropped", thresholds_counted(232, settings, [True, True, True]),
           [False, False, True])
    expect("apl 250 under T 255", thresholds_counted(250, settings, [False, False, False]),
           [True, False, True])
    expect("apl 250 held at T 255", thresholds_counted(250, settings, [False, True, False]),
           [True, True, True])
    expect("write mask of THRESHOLDS", SETTINGS_MASK[0x018], 0x0FFFFFFF)
    expect("cfg word", cfg_word(10, 2, 1, 64, 5, 65), 0x0405406A)

    for failure in failures:
        print("FAIL " + failure)
    print("model self-check: %d failures" % len(failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--window-columns", type=int, default=13)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    status = 0
    if arguments.check:
        status |= self_check()
    for directory in arguments.cases:
        failures = verify_case_directory(directory, arguments.window_columns)
        print("%s: %s" % (directory, "matches the model" if not failures else "MISMATCH"))
        status |= 1 if failures else 0
    return status


if __name__ == "__main__":
    sys.exit(main())
