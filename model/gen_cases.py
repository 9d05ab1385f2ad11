#!/usr/bin/env python3
"""Generator of the bench cases, driven by the reference model."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import trap_model as model
from trap_model import (BAND, FLUSH_IDLE, ID, INTENSITY, LINE_BEATS, LINE_PIXELS, RADIUS, READ,
                        STATUS, THRESHOLD, WEIGHTS, WRITE, WRITE_AFTER_TRANSFER,
                        WRITE_AT_TRANSFER, WRITE_NEXT_EDGE, Beat, Operation)

REGISTERS = (ID, STATUS, WEIGHTS, THRESHOLD, BAND, INTENSITY, RADIUS, FLUSH_IDLE)
STATUS_MARGIN = 128

PAPER = (0, 0, 0, 0)
SOLIDS = [
    (255, 0, 0, 0), (0, 255, 0, 0), (0, 0, 255, 0), (0, 0, 0, 255),
    (0, 255, 255, 0), (255, 0, 255, 0), (255, 255, 0, 0), (160, 110, 110, 255),
    (0, 180, 230, 0), (200, 0, 60, 40), (90, 230, 0, 0), (0, 60, 255, 120),
]
TINT_LEVELS = (24, 48, 80, 112, 144, 176, 208, 240, 255)


def pack_weights(weights):
    wc, wm, wy, wk = weights
    return wc | wm << 8 | wy << 16 | wk << 24


# images

def clip(value):
    return max(0, min(255, value))


def random_tint(rng):
    colorants = rng.sample(range(4), rng.randint(1, 3))
    return tuple(rng.choice(TINT_LEVELS) if c in colorants else 0 for c in range(4))


def make_palette(rng):
    return rng.sample(SOLIDS, 6) + [random_tint(rng) for _ in range(5)]


def make_stripes(rng, palette):
    stripes = []
    x = -40
    while x < LINE_PIXELS + 40:
        kind = rng.random()
        if kind < 0.12:
            width, colour = rng.randint(1, 2), rng.choice(palette)
        elif kind < 0.22:
            width, colour = rng.randint(60, 120), PAPER
        elif kind < 0.60:
            width, colour = rng.randint(3, 14), rng.choice(palette)
        else:
            width, colour = rng.randint(15, 90), rng.choice(palette)
        noise = rng.choice((0, 0, 0, 6, 20, 40)) if colour != PAPER else 0
        slope = rng.choice((-2, -1, 0, 0, 1, 2)) if colour != PAPER else rng.choice((-1, 0, 1))
        stripes.append({"start": x, "slope": slope, "colour": colour, "noise": noise})
        x += width
    return stripes


def stripe_line(rng, stripes, y):
    edges = sorted((stripe["start"] + stripe["slope"] * y, index) for index, stripe in enumerate(stripes))
    line = []
    for position, (start, index) in enumerate(edges):
        end = edges[position + 1][0] if position + 1 < len(edges) else LINE_PIXELS
        stripe = stripes[index]
        for _ in range(max(0, min(end, LINE_PIXELS) - max(start, 0, len(line)))):
            colour = stripe["colour"]
            if stripe["noise"]:
                colour = tuple(clip(c + rng.randint(-stripe["noise"], stripe["noise"])) for c in colour)
            line.append(colour)
    return line + [PAPER] * (LINE_PIXELS - len(line))


def add_details(rng, lines, palette):
    height = len(lines)
    for _ in range(height * LINE_PIXELS // 250):
        y, x = rng.randrange(height), rng.randrange(4, LINE_PIXELS - 10)
        colour = rng.choice(palette)
        for dy, dx in rng.choice((((0, 0),), ((0, 0), (0, 1)), ((0, 0), (1, 0)),
                                  ((0, 0), (0, 1), (1, 0), (1, 1)))):
            if y + dy < height:
                lines[y + dy][x + dx] = colour


def edge_pair(rng, settings, rise, fall, gap):
    """A centre and a neighbour with the given largest rise, largest fall and density gap.

    A limit left as None is drawn past the threshold or the band instead."""
    threshold, band = settings.threshold, settings.band
    if max(rise or 0, fall or 0, threshold + 1) > 255:
        return None
    for _ in range(3000):
        rising, falling = rng.sample(range(4), 2)
        rise_now = rise if rise is not None else rng.randint(threshold + 1, 255)
        fall_now = fall if fall is not None else rng.randint(threshold + 1, 255)
        centre = [rng.randrange(256) for _ in range(4)]
        centre[rising] = rng.randint(0, 255 - rise_now)
        centre[falling] = rng.randint(fall_now, 255)
        neighbour = list(centre)
        neighbour[rising] += rise_now
        neighbour[falling] -= fall_now
        for c in range(4):
            if c not in (rising, falling):
                neighbour[c] = clip(centre[c] + rng.randint(-threshold, threshold))
        centre, neighbour = tuple(centre), tuple(neighbour)
        difference = model.density(centre, settings.weights) - model.density(neighbour, settings.weights)
        if difference == gap if gap is not None else difference > band:
            return centre, neighbour
    return None


def add_edge_pairs(rng, lines, settings, count):
    """Isolated pairs on paper at exactly the threshold and band limits, at every window offset."""
    height = len(lines)
    offsets = model.neighbour_offsets(2, 24)
    used = set()
    threshold, band = settings.threshold, settings.band
    limits = [(threshold, None, None), (threshold + 1, None, None), (None, threshold, None),
              (None, threshold + 1, None), (None, None, band), (None, None, band + 1)]
    placed = 0
    for number in range(count):
        pair = edge_pair(rng, settings, *limits[number % len(limits)])
        if pair is None:
            continue
        for _ in range(300):
            dy, dx = rng.choice(offsets)
            y, x = rng.randrange(height), rng.randrange(8, LINE_PIXELS - 18)
            if not 0 <= y + dy < height:
                continue
            area = {(row, column)
                    for row in range(min(y, y + dy) - 2, max(y, y + dy) + 3)
                    for column in range(min(x, x + dx) - 2, max(x, x + dx) + 3)
                    if 0 <= row < height}
            if area & used or any(lines[row][column] != PAPER for row, column in area):
                continue
            lines[y][x], lines[y + dy][x + dx] = pair
            used |= area
            placed += 1
            break
    return placed


def add_close_maxima(rng, lines, settings, count):
    """Centres with two qualifying neighbours whose largest colorant differs by one, an even value and
    the next odd one, so that every compare in a max tree is tested at its least significant bit."""
    height = len(lines)
    offsets = model.neighbour_offsets(settings.radius)
    used = set()
    placed = 0
    for number in range(20 * count):
        if placed == count:
            break
        pair = edge_pair(rng, settings, None, None, None)
        if pair is None:
            continue
        centre, neighbour = pair
        weights = settings.weights
        colorant = placed % 4
        if centre[colorant] > 252:
            continue
        value = rng.randrange(centre[colorant] + 1, 254) & ~1
        if value <= centre[colorant]:
            continue
        lower, upper = list(neighbour), list(neighbour)
        lower[colorant], upper[colorant] = value, value + 1
        lower, upper = tuple(lower), tuple(upper)
        centre_density = model.density(centre, weights)
        if not all(model.qualifies(centre, centre_density, pixel, model.density(pixel, weights), settings)
                   for pixel in (lower, upper)):
            continue
        for _ in range(300):
            first, second = rng.sample(offsets, 2)
            y, x = rng.randrange(height), rng.randrange(8, LINE_PIXELS - 18)
            spots = [(y, x), (y + first[0], x + first[1]), (y + second[0], x + second[1])]
            if not all(0 <= row < height for row, _ in spots):
                continue
            area = {(row, column)
                    for row in range(y - 4, y + 5)
                    for column in range(x - 4, x + 5)
                    if 0 <= row < height}
            if area & used or any(lines[row][column] != PAPER for row, column in area):
                continue
            lines[y][x] = centre
            lines[spots[1][0]][spots[1][1]] = lower if placed % 2 else upper
            lines[spots[2][0]][spots[2][1]] = upper if placed % 2 else lower
            used |= area
            placed += 1
            break
    return placed


def border_chain(rng, palette, settings):
    """Light, dark and darker colours with a qualifying colour edge between each neighbouring pair."""
    def darker_edge(dark, light):
        return model.qualifies(dark, model.density(dark, settings.weights),
                               light, model.density(light, settings.weights), settings)

    candidates = palette + SOLIDS + [random_tint(rng) for _ in range(20)]
    for _ in range(20000):
        light, dark, darkest = rng.sample(candidates, 3)
        if darker_edge(dark, light) and darker_edge(darkest, dark):
            return light, dark, darkest
    return None


def randomise_last_word(rng, line):
    for x in range(LINE_PIXELS - 8, LINE_PIXELS - 4):
        top = 64 if x == LINE_PIXELS - 8 else rng.choice((64, 256))
        line[x] = tuple(rng.randrange(top) for _ in range(4))


def make_image(rng, height, settings):
    palette = make_palette(rng)
    stripes = make_stripes(rng, palette)
    changes = {1, height - 1} | {rng.randrange(height) for _ in range(height // 2)}
    lines = []
    for y in range(height):
        if y in changes:
            for stripe in stripes:
                if stripe["colour"] != PAPER and rng.random() < 0.3:
                    stripe["colour"] = rng.choice(palette)
        lines.append(stripe_line(rng, stripes, y))
    add_details(rng, lines, palette)
    assert add_edge_pairs(rng, lines, settings, 4 * 6) >= 12
    add_close_maxima(rng, lines, settings, 12 * len(lines))

    # Strip borders get a qualifying edge in the first and last two columns of every line, and
    # the last word gets random pixels so that it differs in every line and plane. One of them
    # stays dark enough not to saturate the density under large weights.
    chain = border_chain(rng, palette, settings)
    for line in lines:
        if chain is not None:
            light, dark, darkest = chain
            line[0:4] = [darkest, dark, light, light]
            line[LINE_PIXELS - 4:] = [light, light, dark, darkest]
        randomise_last_word(rng, line)
    return lines


def image_beats(lines):
    return [model.pixels_beat(line[x], line[x + 1]) for line in lines for x in range(0, LINE_PIXELS, 2)]


# case building

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.operations = []
        self.registers = model.RegisterFile()
        self.pending_delay = 0
        self.pending_reset = False
        self.checked_strips = set()
        self.saturating_strips = set()
        self.trapping = {}
        self.differing_strips = []

    # register port
    def operation(self, kind, address, data=0):
        beat = len(self.beats) - 1 if kind == WRITE_AFTER_TRANSFER else len(self.beats)
        self.operations.append(Operation(beat, kind, address, data))
        if kind != READ:
            self.registers.write(address, data)

    def write(self, address, data):
        self.operation(WRITE, address, data)

    def read(self, address):
        self.operation(READ, address)

    def write_at_transfer(self, address, data):
        self.operation(WRITE_AT_TRANSFER, address, data)

    def write_after_transfer(self, address, data):
        self.operation(WRITE_AFTER_TRANSFER, address, data)

    def write_next_edge(self, address, data):
        self.operation(WRITE_NEXT_EDGE, address, data)

    def program(self, kind=WRITE, weights=None, threshold=None, band=None, intensity=None,
                radius=None):
        for address, value in ((WEIGHTS, weights and pack_weights(weights)), (THRESHOLD, threshold),
                               (BAND, band), (INTENSITY, intensity), (RADIUS, radius)):
            if value is not None:
                self.operation(kind, address, value)

    def read_all(self):
        for address in REGISTERS:
            self.read(address)

    # pixel input
    def idle(self, cycles):
        self.pending_delay += cycles

    def reset(self):
        # Operations keyed to a beat run after that beat's reset, so none may be listed yet.
        assert not self.operations or self.operations[-1].beat < len(self.beats), "operation before a reset"
        self.pending_reset = True
        self.registers.reset()

    def beat(self, data, first=False, last=False):
        self.beats.append(Beat(data, first, last, self.pending_delay, self.pending_reset))
        self.pending_delay = 0
        self.pending_reset = False

    def image(self, height):
        return make_image(self.rng, height, self.registers.settings())

    def send(self, lines, start=0, stop=None, first=True, last=True, during=None, jitter=0.0):
        """Present beats start..stop-1 of an image; during maps a beat offset to an action run first."""
        data = image_beats(lines)
        stop = len(data) if stop is None else stop
        during = during or {}
        for offset in range(start, stop):
            if offset in during:
                during[offset]()
            if offset > start and self.rng.random() < jitter:
                self.idle(self.rng.randint(1, 7))
            self.beat(data[offset], first and offset == start, last and offset == stop - 1)
        if stop in during:
            during[stop]()

    def strip(self, height, delay=0, during=None, jitter=0.0):
        self.idle(delay)
        lines = self.image(height)
        self.checked_strips.add(len(self.beats))
        self.send(lines, during=during, jitter=jitter)

    def dropped(self, count, last_at=None):
        for offset in range(count):
            self.beat(self.rng.getrandbits(64), last=offset == last_at)


# checks on a generated case

def check_status_margin(case, result):
    """STATUS accesses come late enough that the erroring beat has left the input buffer."""
    resets = [index for index, beat in enumerate(case.beats) if beat.reset]
    for operation in case.operations:
        if operation.address != STATUS or operation.beat == len(case.beats):
            continue
        errors = [e for e in result.framing_errors if e < operation.beat]
        if not errors or any(errors[-1] < r <= operation.beat for r in resets):
            continue
        later = sum(result.in_strip[errors[-1] + 1:operation.beat])
        assert later >= STATUS_MARGIN, f"{case.name}: STATUS access at beat {operation.beat} too close to an error"


def check_status_alongside(case):
    """The bench runs the operations at a reset beat with in_first alongside that beat when all of
    them are reads, so busy there depends on the order of the reads."""
    for operation in case.operations:
        if operation.address != STATUS or operation.kind != READ or operation.beat == len(case.beats):
            continue
        beat = case.beats[operation.beat]
        if beat.reset and beat.first and not beat.last:
            assert any(other.kind != READ for other in case.operations if other.beat == operation.beat), \
                f"{case.name}: STATUS read alongside the in_first beat {operation.beat} after a reset"


def vertical_edges(strip, y):
    """Pixels of line y that take colour from a neighbour on another line."""
    height = len(strip.pixels)
    settings = strip.settings
    count = 0
    for x in range(8, LINE_PIXELS - 8):
        centre = strip.pixels[y][x]
        for dy, dx in model.neighbour_offsets(settings.radius):
            if dy and 0 <= y + dy < height:
                neighbour = strip.pixels[y + dy][x + dx]
                if model.qualifies(centre, model.density(centre, settings.weights), neighbour,
                                   model.density(neighbour, settings.weights), settings):
                    count += 1
                    break
    return count


def check_trapping(case, result):
    last_words = set()
    for strip in result.strips:
        if strip.padded or strip.cut:
            continue
        height = len(strip.pixels)
        for line in strip.pixels:
            for plane in range(4):
                word = (plane,) + tuple(pixel[plane] for pixel in line[-8:])
                assert word not in last_words, f"{case.name}: last word repeats"
                last_words.add(word)
            word = (4,) + tuple(model.density(pixel, strip.settings.weights) for pixel in line[-8:])
            assert word not in last_words, f"{case.name}: last density word repeats"
            last_words.add(word)
        if strip.first_beat not in case.checked_strips:
            continue

        where = f"{case.name}: strip at beat {strip.first_beat}"
        changed = [[strip.spread[y][x] != strip.pixels[y][x] for x in range(LINE_PIXELS)]
                   for y in range(height)]
        for y in {0, 1, height - 2, height - 1} & set(range(height)):
            assert any(changed[y][8:LINE_PIXELS - 8]), f"{where} line {y} untrapped"
            if height > 1:
                assert vertical_edges(strip, y), f"{where} line {y} has no edge to another line"
        for x in (0, 1, LINE_PIXELS - 2, LINE_PIXELS - 1):
            assert any(line[x] for line in changed), f"{where} column {x} untrapped"
        share = sum(map(sum, changed)) / (height * LINE_PIXELS)
        assert share > 0.01, f"{where} trapped only {share:.3f}"
        if strip.first_beat in case.saturating_strips:
            assert any(pixel[c] == 0 and spread[c] == 255
                       for pixels, spreads in zip(strip.pixels, strip.spread)
                       for pixel, spread in zip(pixels, spreads) for c in range(4)), f"{where} has no full spread"


def changed_pixels(strip, columns=LINE_PIXELS):
    return {(y, x) for y, (pixels, output) in enumerate(zip(strip.pixels, strip.output))
            for x in range(columns) if pixels[x] != output[x]}


def check_switching(case, result):
    """Strips with trapping on change pixels, and strips with it off return every pixel as it came in,
    though their spread would change some."""
    strips = {strip.first_beat: strip for strip in result.strips}
    for first_beat, trapping in case.trapping.items():
        strip = strips[first_beat]
        where = f"{case.name}: strip at beat {first_beat}"
        assert strip.spread != strip.pixels, f"{where} has nothing to trap"
        assert bool(changed_pixels(strip)) == trapping, f"{where} should {'' if trapping else 'not '}trap"

    # The last word of each copy of a page differs, so the columns near it are left out.
    for smaller, larger in case.differing_strips:
        columns = LINE_PIXELS - 16
        inner = changed_pixels(strips[smaller], columns)
        outer = changed_pixels(strips[larger], columns)
        assert inner < outer, f"{case.name}: strip at beat {larger} does not trap more than the one at {smaller}"


def finish(case):
    result = model.run_case(case.beats, case.operations)
    check_status_margin(case, result)
    check_status_alongside(case)
    check_trapping(case, result)
    check_switching(case, result)
    reads = iter(result.reads)
    operations = [Operation(op.beat, op.kind, op.address, next(reads)) if op.kind == READ else op
                  for op in case.operations]
    return {
        "in.hex": model.format_in(case.beats),
        "reg.hex": model.format_reg(operations),
        "out.hex": model.format_out(result.output),
    }


# cases

def workload():
    case = Case("workload", 101)

    # The job opens with a strip cut short on column 960, and the next strip comes after its pad
    # line but within the idle limit. The sequencer must wait for it there, because a flush would
    # leave a line-long bubble in the output. FLUSH_IDLE drops to 0 before the first output beat.
    lines = case.image(1)
    case.send(lines, stop=960 + 1)
    case.strip(5, delay=160, during={200: lambda: case.write(FLUSH_IDLE, 0)})
    for height in (4, 3):
        case.strip(height)
    case.read(STATUS)
    return case


def stalls():
    case = Case("stalls", 102)
    case.program(weights=(0x60, 0x58, 0x28, 0xE0), threshold=24, band=8, intensity=200)
    case.strip(2, jitter=0.05)
    case.program(threshold=40, band=30, intensity=256, radius=1)
    case.strip(1, delay=3, jitter=0.05)
    case.program(weights=(0x48, 0x70, 0x30, 0xC0), threshold=16, band=4, radius=2)
    case.strip(2, jitter=0.05)
    return case


def radius1():
    case = Case("radius1", 103)
    case.program(radius=1, threshold=20, band=12)
    case.strip(3, during={2: lambda: case.read(STATUS)})
    case.program(radius=1, threshold=48, band=0, intensity=160, weights=(0x70, 0x40, 0x18, 0xF0))
    case.strip(1)
    case.program(radius=1, threshold=8, band=40, intensity=256, weights=(0x50, 0x60, 0x20, 0xFF))
    case.strip(2)
    case.read(RADIUS)
    return case


def radius0():
    """RADIUS 0 turns trapping off for the strips that sample it, and 1 or 2 turn it on again."""
    case = Case("radius0", 111)

    def strip(height, trapping, **options):
        case.trapping[len(case.beats)] = trapping
        case.strip(height, **options)

    # one page of edges at radius 1, 2 and 0, each copy with its own last word
    lines = case.image(3)
    pages = []
    for radius in (1, 2, 0):
        case.write(RADIUS, radius)
        case.read(RADIUS)
        page = [list(line) for line in lines]
        for line in page:
            randomise_last_word(case.rng, line)
        pages.append(len(case.beats))
        case.checked_strips.add(len(case.beats))
        case.trapping[len(case.beats)] = radius != 0
        case.send(page)
    case.differing_strips.append((pages[0], pages[1]))
    case.read(INTENSITY)

    # back-to-back one-line strips
    sequence = (0, 2, 0, 1, 0)
    for number, radius in enumerate(sequence):
        during = {}
        if number + 1 < len(sequence):
            during[600] = lambda value=sequence[number + 1]: case.write(RADIUS, value)
        strip(1, radius != 0, during=during)

    # writes acknowledged at the in_first transfer and one edge after it
    case.write(RADIUS, 2)
    case.write_at_transfer(RADIUS, 0)
    strip(1, False)
    case.write_next_edge(RADIUS, 2)
    strip(1, False)
    case.write_next_edge(RADIUS, 0)
    strip(1, True)
    strip(1, False)
    case.write_at_transfer(RADIUS, 1)
    strip(1, True)
    case.read(RADIUS)

    # One-beat strips closed by framing errors fill the four settings entries and the staging
    # register, so in_ready stays low while the writes for the next strips are made.
    for radius in (2, 0, 0, 1, 0, 2, 0):
        case.write(RADIUS, radius)
        pair = edge_pair(case.rng, case.registers.settings(), None, None, None)
        assert pair is not None
        case.trapping[len(case.beats)] = radius != 0
        case.beat(model.pixels_beat(*pair), first=True, last=True)
    case.read(RADIUS)

    # strips with trapping off and on closed by in_last on column 500 and in_first on column 200
    case.write(RADIUS, 0)
    case.trapping[len(case.beats)] = False
    case.send(case.image(2), stop=LINE_BEATS + 501, during={300: lambda: case.write(RADIUS, 2)})
    case.dropped(12, last_at=5)
    case.trapping[len(case.beats)] = True
    case.send(case.image(2), stop=LINE_BEATS + 200, last=False,
              during={400: lambda: case.write(RADIUS, 0)})
    strip(2, False, during={300: lambda: case.write(RADIUS, 1)})

    # a flush after strips with trapping on and off, with the next in_first offered during it
    case.write(FLUSH_IDLE, 16)
    strip(1, True)
    case.idle(300)
    case.write(RADIUS, 0)
    strip(2, False)
    case.idle(300)
    case.write(RADIUS, 2)
    strip(1, True)

    # reset returns a stored 0 to 2, once the output has drained
    case.write(RADIUS, 0)
    strip(1, False)
    case.idle(4000)
    case.reset()
    case.read(RADIUS)
    strip(1, True)
    case.read(RADIUS)
    case.read(STATUS)
    return case


SETTINGS_SEQUENCE = [
    dict(weights=(0x40, 0x40, 0x40, 0x40), threshold=0x10, band=0x00, intensity=256, radius=2),
    dict(weights=(0xC0, 0xC0, 0xC0, 0xFF), threshold=0x00, band=0x30, intensity=0x80, radius=1),
    dict(weights=(0x10, 0xC0, 0x08, 0x80), threshold=0x40, band=0x02, intensity=1, radius=2),
    dict(weights=(0x90, 0x20, 0x60, 0xFF), threshold=0x08, band=0x50, intensity=0, radius=1),
    dict(weights=(0x00, 0x00, 0x00, 0xFF), threshold=0x60, band=0x18, intensity=255, radius=2),
    dict(weights=(0x50, 0x60, 0x20, 0xFF), threshold=0x20, band=0x10, intensity=0x40, radius=1),
]


def settings():
    """Every setting changes between strips, written at the in_first beat or during the strip before."""
    case = Case("settings", 104)
    heights = (1, 2, 5, 1, 3, 1)
    case.program(**SETTINGS_SEQUENCE[0])
    for number, height in enumerate(heights):
        following = SETTINGS_SEQUENCE[(number + 1) % len(SETTINGS_SEQUENCE)]
        if number % 2 == 0 and number + 1 < len(heights):
            during = {height * LINE_BEATS - 300: lambda values=following: case.program(**values)}
            case.strip(height, during=during)
        else:
            case.strip(height)
            if number + 1 < len(heights):
                case.program(**following)
        case.read(INTENSITY)
    return case


ONE_LINE_SETTINGS = [
    dict(weights=(0x50, 0x60, 0x20, 0xFF), threshold=0x20, band=0x10, intensity=256, radius=2),
    dict(weights=(0x80, 0x30, 0x40, 0xD0), threshold=0x0C, band=0x28, intensity=0x90, radius=1),
    dict(weights=(0x30, 0x90, 0x10, 0xFF), threshold=0x38, band=0x04, intensity=0xF0, radius=2),
    dict(weights=(0x60, 0x60, 0x60, 0x60), threshold=0x18, band=0x20, intensity=0x20, radius=1),
    dict(weights=(0xA0, 0x50, 0x28, 0xB0), threshold=0x04, band=0x0C, intensity=0xC0, radius=2),
    dict(weights=(0x44, 0x88, 0x22, 0xEE), threshold=0x2C, band=0x00, intensity=0x100, radius=1),
]


def onelines():
    case = Case("onelines", 105)
    case.program(**ONE_LINE_SETTINGS[0])
    for number in range(6):
        during = {}
        if number + 1 < 6:
            during[600] = lambda values=ONE_LINE_SETTINGS[number + 1]: case.program(**values)
        case.strip(1, during=during)
    return case


def late():
    case = Case("late", 106)
    case.program(threshold=0x18, band=0x0C, intensity=0xE0)
    case.strip(2)
    case.strip(2, delay=1)
    case.strip(1, delay=5)
    case.strip(2, delay=1100, during={500: lambda: case.write(FLUSH_IDLE, 16)})
    case.strip(1, delay=300)
    case.read(FLUSH_IDLE)

    # One-line strips that each find the block idle. The gaps step by one cycle, so that a STATUS
    # poll every four cycles meets busy's rise and fall at every phase.
    case.write(FLUSH_IDLE, 0)
    for gap in range(2400, 2404):
        case.strip(1, delay=gap)
    return case


def reset():
    case = Case("reset", 107)

    # reset before any traffic, then settings that the next reset must clear
    case.reset()
    case.read_all()
    case.program(weights=(0x70, 0x50, 0x30, 0xE0), threshold=0x14, band=0x08, intensity=0xA0, radius=1)
    case.write(FLUSH_IDLE, 64)

    # reset in line 2 of a strip; the source resumes mid-line and finishes the strip
    lines = case.image(3)
    cut = 2 * LINE_BEATS + 500
    case.send(lines, stop=cut, last=False)
    case.reset()
    case.read_all()
    case.send(lines, start=cut, first=False)

    # framing error, then a good strip with STATUS set
    case.idle(10)
    lines = case.image(2)
    case.send(lines, stop=LINE_BEATS + 701)
    case.dropped(20)
    case.strip(1, during={300: lambda: case.read(STATUS),
                          800: lambda: case.program(threshold=0x08, intensity=0x40)})

    # reset during the strip's flush wait, on the next strip's in_first beat
    case.idle(30)
    case.reset()
    case.read(INTENSITY)
    case.read(THRESHOLD)
    lines = case.image(3)
    cut = 2 * LINE_BEATS + 300
    case.send(lines, stop=cut, last=False, during={2: lambda: case.read(STATUS)})

    # reset early in a line with output in flight; source resumes and starts a new strip mid-line
    case.reset()
    case.send(lines, start=cut, stop=cut + 400, first=False, last=False)
    case.strip(1)
    case.read_all()
    return case


def framing():
    case = Case("framing", 108)
    case.read(STATUS)
    case.strip(1)

    # in_last in the middle of line 1, then dropped beats with a stray in_last
    lines = case.image(2)
    case.send(lines, stop=LINE_BEATS + 501)
    case.dropped(40, last_at=20)

    # in_first on column 200 of line 1, STATUS read and cleared in between
    def clear_status():
        case.read(STATUS)
        case.write(STATUS, 0)
        case.read(STATUS)
        case.write(STATUS, 0xFFFF_FFFE)
        case.read(STATUS)
        case.write(STATUS, 1)
        case.read(STATUS)
    lines = case.image(2)
    case.send(lines, stop=LINE_BEATS + 200, last=False, during={300: clear_status})

    # in_first on column 0 of line 1 without in_last
    case.program(threshold=0x18, band=0x08, intensity=0xC0)
    lines = case.image(2)
    case.send(lines, stop=LINE_BEATS, last=False, during={500: clear_status})

    # repeated errors: in_first with in_last, in_first in the first line, then good strips
    lines = case.image(1)
    data = image_beats(lines)
    case.beat(data[0], first=True, last=True)
    case.beat(data[1], first=True, last=True)
    case.program(radius=1, intensity=0x100)
    case.send(lines, stop=100, last=False)
    case.beat(data[100], first=True, last=True)
    case.beat(data[101], first=True, last=True)
    case.program(weights=(0x58, 0x68, 0x28, 0xF0), radius=2)
    case.beat(data[102], first=True, last=True)
    case.strip(2, during={300: clear_status})
    case.dropped(30, last_at=12)
    case.program(threshold=0x28, band=0x14)
    case.strip(1)
    case.read(STATUS)
    return case


def regs():
    case = Case("regs", 109)
    case.read_all()
    writes = [
        (ID, 0xFFFF_FFFF), (WEIGHTS, 0x1234_5678), (THRESHOLD, 0xFFFF_FF05), (BAND, 0xABCD_EF33),
        (INTENSITY, 300), (INTENSITY, 0xFFFF), (INTENSITY, 0x0001_0080), (INTENSITY, 257),
        (INTENSITY, 256), (INTENSITY, 0xFF), (INTENSITY, 0), (RADIUS, 0), (RADIUS, 1), (RADIUS, 2),
        (RADIUS, 3), (RADIUS, 0xFFFF_FFFC), (RADIUS, 7), (FLUSH_IDLE, 0xABCD_1234),
        (FLUSH_IDLE, 0), (FLUSH_IDLE, 0xFFFF), (STATUS, 0xFFFF_FFFF),
    ]
    for address, data in writes:
        case.write(address, data)
        case.read(address)
    unmapped = (0x01, 0x02, 0x03, 0x05, 0x09, 0x0D, 0x11, 0x15, 0x19, 0x1D, 0x1E, 0x1F,
                0x20, 0x24, 0x40, 0x80, 0xFC, 0xFF)
    for address in unmapped:
        case.write(address, 0xFFFF_FFFF)
        case.read(address)
    case.read_all()

    # stored values of out-of-range writes seen in the pixels
    case.program(weights=(0x50, 0x60, 0x20, 0xFF), threshold=0x20, band=0x10, intensity=300,
                 radius=0xFFFF_FFFD)
    case.write(FLUSH_IDLE, 0)
    case.saturating_strips.add(len(case.beats))
    case.strip(1, during={400: lambda: case.program(intensity=0x0001_0080, radius=3, threshold=0x1_0018)})
    case.strip(1)
    case.read_all()
    return case


def snapshot():
    case = Case("snapshot", 110)
    case.write(FLUSH_IDLE, 8)
    case.program(weights=(0x50, 0x60, 0x20, 0xFF), threshold=0x20, band=0x10, intensity=256, radius=2)
    case.strip(2)

    # in_first beat held through the flush; writes after its transfer belong to the next strip
    case.idle(60)
    case.program(threshold=0x10, band=0x20, intensity=0xB0, radius=1)
    case.strip(2, during={1: lambda: case.program(WRITE_AFTER_TRANSFER, weights=(0x80, 0x40, 0x30, 0xC0),
                                                  threshold=0x30, band=0x04, intensity=0x60, radius=2)})
    case.read(THRESHOLD)

    # write acknowledged at the in_first transfer belongs to the new strip
    case.write_at_transfer(INTENSITY, 0xF0)
    case.strip(1, during={1: lambda: case.write_after_transfer(THRESHOLD, 0x0C)})
    case.write_at_transfer(RADIUS, 1)
    case.strip(1, during={1: lambda: case.write_after_transfer(BAND, 0x30)})
    case.write_at_transfer(WEIGHTS, pack_weights((0x30, 0x90, 0x50, 0xE0)))
    case.strip(2, during={1: lambda: case.write_after_transfer(INTENSITY, 0x100)})
    case.idle(40)
    case.write_at_transfer(THRESHOLD, 0x1C)
    case.strip(1, during={1: lambda: case.program(WRITE_AFTER_TRANSFER, weights=(0x50, 0x60, 0x20, 0xFF),
                                                  band=0x0A, radius=2)})
    case.write_at_transfer(BAND, 0x14)
    case.strip(1)
    case.read_all()
    return case


CASES = [workload, stalls, radius1, radius0, settings, onelines, late, reset, framing, regs, snapshot]


def generate(directory):
    for make_case in CASES:
        case = make_case()
        files = finish(case)
        case_directory = directory / case.name
        case_directory.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (case_directory / name).write_text(text)
        print(f"{case.name}: {len(case.beats)} input beats, {len(case.operations)} register operations")


def check(directory):
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        # tests/cases/checks holds the own checks' bad-input generators, not bench cases
        comparison = filecmp.dircmp(scratch, directory, ignore=filecmp.DEFAULT_IGNORES + ["checks"])
        problems = list(comparison.left_only) + list(comparison.right_only)
        for name, sub in comparison.subdirs.items():
            problems += [f"{name}/{file}" for file in sub.left_only + sub.right_only]
            _, mismatch, errors = filecmp.cmpfiles(Path(scratch) / name, directory / name,
                                                   ["in.hex", "reg.hex", "out.hex"], shallow=False)
            problems += [f"{name}/{file}" for file in mismatch + errors]
    for problem in problems:
        print(f"differs: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=Path, required=True,
                        help="folder of the cases: the bench's patched copy, build/bench/tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the folder")
    arguments = parser.parse_args()
    if arguments.check:
        if not check(arguments.cases):
            print(f"{arguments.cases} differs from model/gen_cases.py")
            return 1
        print(f"{arguments.cases} matches model/gen_cases.py")
        return 0
    generate(arguments.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
