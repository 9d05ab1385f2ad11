"""Reference model of the trapping engine as seen at its pixel and register ports.

Whole strips are computed functionally, without cycle timing. Operations listed after the last
beat run once the last output beat has left."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

LINE_BEATS = 1024
LINE_PIXELS = 2 * LINE_BEATS
WINDOW_LAG = 2 * LINE_BEATS + 1

# register map
ID = 0x00
STATUS = 0x04
WEIGHTS = 0x08
THRESHOLD = 0x0C
BAND = 0x10
INTENSITY = 0x14
RADIUS = 0x18
FLUSH_IDLE = 0x1C

# NEIGHBORS of the built block
NEIGHBORS = 16
ID_BASE = 0x5452_0300

# register operations in reg.hex
WRITE = 1
READ = 2
WRITE_AT_TRANSFER = 3
WRITE_AFTER_TRANSFER = 4
WRITE_NEXT_EDGE = 5
AFTER_TRANSFER = (WRITE_AFTER_TRANSFER, WRITE_NEXT_EDGE)


@dataclass(frozen=True)
class Settings:
    weights: tuple
    threshold: int
    band: int
    intensity: int
    radius: int


@dataclass(frozen=True)
class Beat:
    data: int
    first: bool = False
    last: bool = False
    delay: int = 0
    reset: bool = False


@dataclass(frozen=True)
class Operation:
    beat: int
    kind: int
    address: int
    data: int = 0


@dataclass(frozen=True)
class OutputBeat:
    data: int = 0
    first: bool = False
    last: bool = False
    reset: bool = False


RESET_MARKER = OutputBeat(reset=True)


# pixels and beats

def unpack_pixel(word):
    return tuple((word >> shift) & 0xFF for shift in (0, 8, 16, 24))


def pack_pixel(pixel):
    c, m, y, k = pixel
    return c | m << 8 | y << 16 | k << 24


def beat_pixels(data):
    return unpack_pixel(data & 0xFFFF_FFFF), unpack_pixel(data >> 32)


def pixels_beat(lane0, lane1):
    return pack_pixel(lane0) | pack_pixel(lane1) << 32


# register file

class RegisterFile:
    def __init__(self, neighbors=NEIGHBORS):
        self.neighbors = neighbors
        self.reset()

    def reset(self):
        self.status = 0
        self.weights = 0xFF20_6050
        self.threshold = 0x20
        self.band = 0x10
        self.intensity = 256
        self.radius = 2
        self.flush_idle = 1024

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == STATUS:
            if data & 1:
                self.status = 0
        elif address == WEIGHTS:
            self.weights = data
        elif address == THRESHOLD:
            self.threshold = data & 0xFF
        elif address == BAND:
            self.band = data & 0xFF
        elif address == INTENSITY:
            self.intensity = min(data & 0xFFFF, 256)
        elif address == RADIUS:
            self.radius = min(data & 0x3, 2)
        elif address == FLUSH_IDLE:
            self.flush_idle = data & 0xFFFF

    def read(self, address):
        values = {
            ID: ID_BASE | self.neighbors,
            STATUS: self.status,
            WEIGHTS: self.weights,
            THRESHOLD: self.threshold,
            BAND: self.band,
            INTENSITY: self.intensity,
            RADIUS: self.radius,
            FLUSH_IDLE: self.flush_idle,
        }
        return values.get(address, 0)

    def flag_framing_error(self):
        self.status = 1

    def settings(self):
        # A stored radius of 0 turns trapping off by sampling an intensity of 0. The strip's
        # token carries radius 1 then, which changes no output pixel.
        if self.radius == 0:
            return Settings(unpack_pixel(self.weights), self.threshold, self.band, 0, 1)
        return Settings(unpack_pixel(self.weights), self.threshold, self.band,
                        self.intensity, self.radius)


# trapping

def density(pixel, weights):
    weighted = sum(w * c for w, c in zip(weights, pixel))
    return min(255, (weighted + 128) >> 8)


def neighbour_offsets(radius, neighbors=NEIGHBORS):
    if not 12 <= neighbors <= 24:
        raise ValueError(f"NEIGHBORS {neighbors} outside 12 to 24")
    window = [(dy, dx) for dy in range(-2, 3) for dx in range(-2, 3) if (dy, dx) != (0, 0)]
    window.sort(key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset[0], offset[1]))
    return window[:8] if radius == 1 else window[:neighbors]


def is_color_edge(centre, neighbour, threshold):
    rises = any(n - p > threshold for p, n in zip(centre, neighbour))
    falls = any(p - n > threshold for p, n in zip(centre, neighbour))
    return rises and falls


def qualifies(centre, centre_density, neighbour, neighbour_density, settings):
    return (is_color_edge(centre, neighbour, settings.threshold)
            and centre_density - neighbour_density > settings.band)


def spread_of(centre, centre_density, neighbours, settings):
    spread = centre
    for neighbour, neighbour_density in neighbours:
        if qualifies(centre, centre_density, neighbour, neighbour_density, settings):
            spread = tuple(max(s, n) for s, n in zip(spread, neighbour))
    return spread


def scale(centre, spread, intensity):
    return tuple(p + (((s - p) * intensity + 128) >> 8) for p, s in zip(centre, spread))


def trap_lines(lines, settings, neighbors=NEIGHBORS):
    """Return (spread, output) pixel lines of one strip."""
    height = len(lines)
    densities = [[density(pixel, settings.weights) for pixel in line] for line in lines]
    offsets = neighbour_offsets(settings.radius, neighbors)
    spread_lines = []
    output_lines = []
    for y in range(height):
        spread_line = []
        output_line = []
        for x in range(LINE_PIXELS):
            neighbours = [(lines[y + dy][x + dx], densities[y + dy][x + dx])
                          for dy, dx in offsets
                          if 0 <= y + dy < height and 0 <= x + dx < LINE_PIXELS]
            centre = lines[y][x]
            spread = spread_of(centre, densities[y][x], neighbours, settings)
            spread_line.append(spread)
            output_line.append(scale(centre, spread, settings.intensity))
        spread_lines.append(spread_line)
        output_lines.append(output_line)
    return spread_lines, output_lines


# strips and framing

@dataclass
class Strip:
    settings: Settings
    first_beat: int
    beats: list = field(default_factory=list)
    padded: bool = False
    cut: bool = False
    pixels: list = None
    spread: list = None
    output: list = None

    @property
    def column(self):
        return len(self.beats) % LINE_BEATS

    def pad_line(self):
        if self.column:
            self.beats.extend([0] * (LINE_BEATS - self.column))
            self.padded = True

    def trap(self, neighbors):
        beats = self.beats + [0] * (-len(self.beats) % LINE_BEATS)
        self.pixels = []
        for start in range(0, len(beats), LINE_BEATS):
            line = []
            for data in beats[start:start + LINE_BEATS]:
                line.extend(beat_pixels(data))
            self.pixels.append(line)
        self.spread, self.output = trap_lines(self.pixels, self.settings, neighbors)
        return [pixels_beat(line[x], line[x + 1]) for line in self.output for x in range(0, LINE_PIXELS, 2)]


class Ingest:
    def __init__(self, registers, neighbors):
        self.registers = registers
        self.neighbors = neighbors
        self.strip = None
        self.strips = []
        self.output = []
        self.framing_errors = []
        self.in_strip = []
        self.output_owed = False

    def take(self, index, beat):
        if beat.first:
            if self.strip is not None:
                self.framing_error(index)
                self.strip.pad_line()
                self.close()
            self.strip = Strip(self.registers.settings(), index)
        elif self.strip is None:
            self.in_strip.append(False)
            return

        self.in_strip.append(True)
        self.strip.beats.append(beat.data)
        if beat.last:
            if self.strip.column:
                self.framing_error(index)
                self.strip.pad_line()
            self.close()

    def framing_error(self, index):
        self.registers.flag_framing_error()
        self.framing_errors.append(index)

    def busy(self):
        """STATUS[1] before the next beat, or None where cycle timing decides it.

        busy rises two edges after the in_first transfer, so a read between a strip's first and
        second beat can see either value. Once a strip has closed, its output leaves at a time that
        depends on the sink, the flush and the next strip."""
        if self.strip is not None:
            return True if len(self.strip.beats) > 1 else None
        return None if self.output_owed else False

    def close(self):
        self.output_owed = True
        data = self.strip.trap(self.neighbors)
        last = len(data) - 1
        self.output.extend(OutputBeat(word, i == 0, i == last) for i, word in enumerate(data))
        self.strips.append(self.strip)
        self.strip = None

    def reset(self):
        # An open strip leaves only the beats whose window was complete before the reset.
        if self.strip is not None:
            self.strip.cut = True
            data = self.strip.trap(self.neighbors)
            sent = max(0, len(self.strip.beats) - WINDOW_LAG)
            self.output.extend(OutputBeat(word, i == 0, False) for i, word in enumerate(data[:sent]))
            self.strips.append(self.strip)
            self.strip = None
        self.output_owed = False
        self.output.append(RESET_MARKER)


@dataclass
class CaseResult:
    output: list
    reads: list
    strips: list
    framing_errors: list
    in_strip: list


def check_operations(beats, operations):
    previous = None
    for operation in operations:
        if not 0 <= operation.beat <= len(beats):
            raise ValueError(f"operation at beat {operation.beat} outside the stream")
        if operation.kind not in (WRITE, READ, WRITE_AT_TRANSFER) + AFTER_TRANSFER:
            raise ValueError(f"unknown operation {operation.kind}")
        if operation.kind in (WRITE_AT_TRANSFER,) + AFTER_TRANSFER:
            if operation.beat == len(beats) or not beats[operation.beat].first:
                raise ValueError(f"operation {operation.kind} at beat {operation.beat} needs an in_first beat")
        if previous is not None:
            if operation.beat < previous.beat:
                raise ValueError("operations out of beat order")
            if (operation.beat == previous.beat and previous.kind in (WRITE_AT_TRANSFER,) + AFTER_TRANSFER
                    and operation.kind != WRITE_AFTER_TRANSFER):
                raise ValueError(f"operation before beat {operation.beat} listed after a write at its transfer")
        previous = operation


def run_case(beats, operations, neighbors=NEIGHBORS):
    """Expected output beats (with reset markers) and register read values of one case."""
    check_operations(beats, operations)
    registers = RegisterFile(neighbors)
    ingest = Ingest(registers, neighbors)
    reads = []

    def perform(operation):
        if operation.kind == READ:
            value = registers.read(operation.address)
            if operation.address == STATUS:
                busy = ingest.busy()
                if busy is None:
                    raise ValueError(f"STATUS read at beat {operation.beat}: busy depends on cycle timing there")
                value |= int(busy) << 1
            reads.append(value)
        else:
            registers.write(operation.address, operation.data)

    pending = list(operations)
    for index, beat in enumerate(beats):
        if beat.reset:
            ingest.reset()
            registers.reset()
        while pending and pending[0].beat == index and pending[0].kind not in AFTER_TRANSFER:
            perform(pending.pop(0))
        ingest.take(index, beat)
        while pending and pending[0].beat == index:
            perform(pending.pop(0))
    ingest.output_owed = False
    for operation in pending:
        perform(operation)

    if ingest.strip is not None:
        raise ValueError("stream ends inside a strip")
    return CaseResult(ingest.output, reads, ingest.strips, ingest.framing_errors, ingest.in_strip)


# vector files

HEADER = "// generated by model/gen_cases.py, do not edit"
IN_DIGITS = 21
REG_DIGITS = 20
OUT_DIGITS = 17


def format_in(beats):
    lines = [HEADER]
    for beat in beats:
        word = (beat.delay << 68 | int(beat.reset) << 66 | int(beat.first) << 65
                | int(beat.last) << 64 | beat.data)
        lines.append(f"{word:0{IN_DIGITS}x}")
    lines.append("f" * IN_DIGITS)
    return "\n".join(lines) + "\n"


def format_reg(operations):
    lines = [HEADER]
    for operation in operations:
        word = operation.beat << 48 | operation.kind << 44 | operation.address << 32 | operation.data
        lines.append(f"{word:0{REG_DIGITS}x}")
    lines.append("f" * REG_DIGITS)
    return "\n".join(lines) + "\n"


def format_out(output):
    lines = [HEADER]
    for beat in output:
        word = int(beat.reset) << 66 | int(beat.first) << 65 | int(beat.last) << 64 | beat.data
        lines.append(f"{word:0{OUT_DIGITS}x}")
    lines.append("f" * OUT_DIGITS)
    return "\n".join(lines) + "\n"


def read_words(path, digits):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != digits:
            raise ValueError(f"{path}: line {line!r} is not {digits} hex digits")
        if line == "f" * digits:
            return words
        words.append(int(line, 16))
    raise ValueError(f"{path}: no end line")


def read_case(directory):
    beats = [Beat(data=word & (1 << 64) - 1, first=bool(word >> 65 & 1), last=bool(word >> 64 & 1),
                  delay=word >> 68, reset=bool(word >> 66 & 1))
             for word in read_words(Path(directory) / "in.hex", IN_DIGITS)]
    operations = [Operation(beat=word >> 48, kind=word >> 44 & 0xF, address=word >> 32 & 0xFF,
                            data=word & 0xFFFF_FFFF)
                  for word in read_words(Path(directory) / "reg.hex", REG_DIGITS)]
    return beats, operations


def check_case(directory, neighbors=NEIGHBORS):
    """Compare a case's out.hex and read data with the model; return a list of differences."""
    beats, operations = read_case(directory)
    result = run_case(beats, operations, neighbors)
    problems = []
    expected_reads = [operation.data for operation in operations if operation.kind == READ]
    for index, (listed, modelled) in enumerate(zip(expected_reads, result.reads)):
        if listed != modelled:
            problems.append(f"read {index}: file {listed:08x}, model {modelled:08x}")
    listed_output = read_words(Path(directory) / "out.hex", OUT_DIGITS)
    modelled_output = [int(b.reset) << 66 | int(b.first) << 65 | int(b.last) << 64 | b.data
                       for b in result.output]
    if len(listed_output) != len(modelled_output):
        problems.append(f"out.hex has {len(listed_output)} lines, model {len(modelled_output)}")
    for index, (listed, modelled) in enumerate(zip(listed_output, modelled_output)):
        if listed != modelled:
            problems.append(f"output {index}: file {listed:017x}, model {modelled:017x}")
            break
    return problems


if __name__ == "__main__":
    failed = False
    for case_directory in sys.argv[1:]:
        differences = check_case(case_directory)
        print(f"{case_directory}: {'ok' if not differences else 'MISMATCH'}")
        for line in differences:
            print(f"  {line}")
        failed |= bool(differences)
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)
