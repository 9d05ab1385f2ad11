"""Hand-worked checks of the reference model (pytest, or run directly)."""

import sys
import traceback

import trap_model as model
from trap_model import (BAND, ID, INTENSITY, LINE_BEATS, RADIUS, READ, STATUS, WRITE,
                        WRITE_AFTER_TRANSFER, WRITE_AT_TRANSFER, WRITE_NEXT_EDGE, Beat, Operation,
                        OutputBeat)

DEFAULT_WEIGHTS = (0x50, 0x60, 0x20, 0xFF)


def one_line(pixels):
    """A strip of one line, paper except for the given {column: pixel}."""
    line = [pixels.get(x, (0, 0, 0, 0)) for x in range(2 * LINE_BEATS)]
    data = [model.pixels_beat(line[x], line[x + 1]) for x in range(0, len(line), 2)]
    return [Beat(word, first=i == 0, last=i == LINE_BEATS - 1) for i, word in enumerate(data)]


def test_density():
    assert model.density((255, 0, 0, 0), DEFAULT_WEIGHTS) == 80        # 20,400 + 128 >> 8
    assert model.density((10, 20, 30, 40), (1, 2, 3, 4)) == 1          # 300 + 128 >> 8
    assert model.density((0, 0, 0, 127), (0, 0, 0, 255)) == 127        # 32,385 + 128 >> 8
    assert model.density((0, 0, 0, 128), (0, 0, 0, 255)) == 128        # 32,640 + 128 >> 8
    assert model.density((255, 255, 255, 255), DEFAULT_WEIGHTS) == 255  # 461 saturates


def test_single_edge():
    # Magenta P = (0, 200, 0, 0) left of cyan N = (180, 0, 0, 0), default T = 32.
    # D_P = 19,328 >> 8 = 75 and D_N = 14,528 >> 8 = 56, so P is darker by 19.
    # With I = 128, out_C = (180 * 128 + 128) >> 8 = 90.
    centre, neighbour = (0, 200, 0, 0), (180, 0, 0, 0)
    beats = one_line({100: centre, 101: neighbour})
    trapped = model.pixels_beat((90, 200, 0, 0), neighbour)

    for band, expected in ((18, trapped), (19, beats[50].data)):
        operations = [Operation(0, WRITE, INTENSITY, 128), Operation(0, WRITE, BAND, band)]
        output = model.run_case(beats, operations).output
        assert len(output) == LINE_BEATS
        assert output[50].data == expected
        assert all(out.data == beat.data for i, (out, beat) in enumerate(zip(output, beats)) if i != 50)
        assert output[0].first and output[-1].last


def test_intensity_saturation():
    registers = model.RegisterFile()
    for written, stored in ((300, 256), (257, 256), (256, 256), (255, 255), (0xFFFF, 256),
                            (0x0001_0080, 128), (0, 0)):
        registers.write(INTENSITY, written)
        assert registers.read(INTENSITY) == stored

    # P = 0 next to a qualifying 255 stays 255 at I = 300, where nine bits would wrap to 43
    beats = one_line({100: (0, 255, 0, 40), 101: (255, 0, 0, 0)})
    output = model.run_case(beats, [Operation(0, WRITE, INTENSITY, 300)]).output
    assert model.beat_pixels(output[50].data)[0] == (255, 255, 0, 40)


def test_radius_mapping():
    registers = model.RegisterFile()
    assert registers.read(RADIUS) == 2
    for written, stored in ((0, 0), (1, 1), (2, 2), (3, 2), (0xFFFF_FFFC, 0), (0xFFFF_FFFD, 1), (7, 2)):
        registers.write(RADIUS, written)
        assert registers.read(RADIUS) == stored
    registers.write(RADIUS, 0)
    registers.reset()
    assert registers.read(RADIUS) == 2


def test_identification():
    assert model.RegisterFile().read(ID) == 0x5452_0310
    assert model.RegisterFile(12).read(ID) == 0x5452_030C


def test_busy():
    # a strip with a stray in_last, a good one-line strip, dropped beats, and a reset
    stray = [Beat(0, first=True)] + [Beat(0)] * 9 + [Beat(0, last=True)]
    beats = stray + one_line({}) + [Beat(0)] * 3 + [Beat(0, reset=True)] + [Beat(0)]
    second = len(stray)
    reset = len(beats) - 2

    def status_read(beat):
        return model.run_case(beats, [Operation(beat, READ, STATUS)]).reads[0]

    assert status_read(0) == 0
    assert status_read(2) == 2
    assert status_read(second + 2) == 3
    assert status_read(second + LINE_BEATS - 1) == 3
    assert status_read(reset) == 0
    assert status_read(reset + 1) == 0
    assert model.run_case(beats[:reset], [Operation(reset, READ, STATUS)]).reads == [1]

    # the lag after an in_first transfer, and a closed strip's output, are cycle timing
    for beat in (1, second, second + 1, reset - 1):
        try:
            status_read(beat)
        except ValueError:
            continue
        raise AssertionError(f"STATUS read at beat {beat} was predicted")


def test_radius_off():
    # The single edge of test_single_edge, and a neighbour two columns away that only radius 2
    # reaches: (0, 200, 0, 0) at 300 and (180, 0, 0, 0) at 302, paper at 301.
    centre, neighbour = (0, 200, 0, 0), (180, 0, 0, 0)
    beats = one_line({100: centre, 101: neighbour, 300: centre, 302: neighbour})
    near = model.pixels_beat((180, 200, 0, 0), neighbour)
    far = model.pixels_beat((180, 200, 0, 0), (0, 0, 0, 0))

    for radius, expected_near, expected_far in ((2, near, far), (1, near, beats[150].data),
                                                (0, beats[50].data, beats[150].data)):
        operations = [Operation(0, WRITE, RADIUS, radius), Operation(LINE_BEATS, READ, INTENSITY),
                      Operation(LINE_BEATS, READ, RADIUS)]
        result = model.run_case(beats, operations)
        assert result.output[50].data == expected_near
        assert result.output[150].data == expected_far
        assert result.reads == [256, radius]
    assert all(out.data == beat.data for out, beat in zip(result.output, beats))
    assert result.output[0].first and result.output[-1].last


def test_radius_sampled_at_transfer():
    # Three one-line strips with the edge of test_single_edge. A write at the in_first transfer
    # applies to its strip, and one an edge later or after it applies to the next.
    line = one_line({100: (0, 200, 0, 0), 101: (180, 0, 0, 0)})
    beats = line * 3
    trapped = model.pixels_beat((180, 200, 0, 0), (180, 0, 0, 0))
    cases = (
        ([Operation(0, WRITE_AT_TRANSFER, RADIUS, 0)], (False, False, False)),
        ([Operation(0, WRITE_NEXT_EDGE, RADIUS, 0)], (True, False, False)),
        ([Operation(0, WRITE_AFTER_TRANSFER, RADIUS, 0)], (True, False, False)),
        ([Operation(0, WRITE, RADIUS, 0), Operation(LINE_BEATS, WRITE_NEXT_EDGE, RADIUS, 1)],
         (False, False, True)),
        ([Operation(0, WRITE, RADIUS, 0), Operation(LINE_BEATS, WRITE_AT_TRANSFER, RADIUS, 3)],
         (False, True, True)),
    )
    for operations, trapping in cases:
        output = model.run_case(beats, operations).output
        assert [output[strip * LINE_BEATS + 50].data == trapped for strip in range(3)] == list(trapping)


def test_neighbour_order():
    nearest = [(-1, 0), (0, -1), (0, 1), (1, 0), (-1, -1), (-1, 1), (1, -1), (1, 1)]
    distance_4 = [(-2, 0), (0, -2), (0, 2), (2, 0)]
    distance_5 = [(-2, -1), (-2, 1), (-1, -2), (-1, 2), (1, -2), (1, 2), (2, -1), (2, 1)]
    corners = [(-2, -2), (-2, 2), (2, -2), (2, 2)]
    assert model.neighbour_offsets(1, 20) == nearest
    assert model.neighbour_offsets(2, 12) == nearest + distance_4
    assert model.neighbour_offsets(2, 20) == nearest + distance_4 + distance_5
    assert model.neighbour_offsets(2, 24) == nearest + distance_4 + distance_5 + corners


def test_padding_after_stray_in_last():
    colour = model.pixels_beat((100, 0, 50, 0), (100, 0, 50, 0))
    beats = [Beat(colour, first=True)] + [Beat(colour)] * 2 + [Beat(colour, last=True)]
    beats += [Beat(colour)] * 5
    result = model.run_case(beats, [Operation(len(beats), READ, STATUS)])
    assert result.reads == [1]
    assert result.framing_errors == [3]
    assert [beat.data for beat in result.output] == [colour] * 4 + [0] * (LINE_BEATS - 4)
    assert result.output[0] == OutputBeat(colour, first=True)
    assert result.output[-1] == OutputBeat(0, last=True)


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except Exception:
                failures += 1
                print(f"FAIL {name}")
                traceback.print_exc()
    sys.exit(1 if failures else 0)
