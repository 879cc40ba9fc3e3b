# Reference model unit tests

import math
import random
import sys
import time

from wrangel_model import (COS, SIN, Config, Model, ScattererState, Waypoint, farrow, isqrt_trunc, merge_registers,
                           mute_mask, rotate, round_away, sat12, sin_table)

HIGH = (1 << 25) - 1
LOW = -(1 << 25)

# One sample of delay is 2^20 path units at this delay scale
UNIT_SCALE = 1 << 20


def stationary(position, gain, dwell=0):
    return Waypoint(position, (0, 0, 0), gain, dwell, 1).pack()


def origin_config(delay_scale=UNIT_SCALE, phase_scale=0, elements=None):
    if elements is None:
        elements = [[(0, 0, 0)] * 2 for _ in range(4)]
    return Config((0, 0, 0), delay_scale, phase_scale, 0, elements)


def test_isqrt_random():
    generator = random.Random(7)
    for _ in range(20000):
        value = generator.randrange(3 << 52)
        assert isqrt_trunc(value) == math.isqrt(value), value
    for value in range(0, 1000):
        assert isqrt_trunc(value) == math.isqrt(value), value


def test_isqrt_extremes():
    # Check every coordinate at the 26-bit extremes
    for point in [(HIGH,) * 3, (LOW,) * 3, (HIGH, LOW, HIGH), (0, HIGH, LOW)]:
        for other in [(HIGH,) * 3, (LOW,) * 3, (LOW, HIGH, LOW), (0, 0, 0)]:
            value = sum((point[axis] - other[axis]) ** 2 for axis in range(3))
            assert isqrt_trunc(value) == math.isqrt(value), (point, other)
    largest = 3 * ((1 << 26) - 1) ** 2
    assert isqrt_trunc(largest) == math.isqrt(largest)
    assert isqrt_trunc(largest) < 1 << 27

    # Check roots near 1.5 * 2^26 and near every power of two
    centre = 3 << 25
    for root in range(centre - 64, centre + 64):
        for value in (root * root - 1, root * root, root * root + 1, (root + 1) ** 2 - 1):
            assert isqrt_trunc(value) == math.isqrt(value), value
    for bits in range(1, 28):
        for root in ((1 << bits) - 1, 1 << bits):
            for value in (root * root - 1, root * root, root * root + 2 * root):
                assert isqrt_trunc(value) == math.isqrt(value), value


def test_path_at_extremes():
    model = Model()
    config = Config((LOW,) * 3, 0, 0, 0, [[(LOW,) * 3] * 2 for _ in range(4)])
    registers = model.reset_registers()
    for tile in range(4):
        merge_registers(registers[tile], config, tile, 2)
    step = {"position": [(HIGH,) * 3, (HIGH, LOW, HIGH)], "gain": [0, 0]}
    paths = model.paths(registers[0], step)
    assert paths["L"][0][0] == 2 * math.isqrt(3 * ((1 << 26) - 1) ** 2)
    assert paths["L"][1][1] == 2 * math.isqrt(2 * ((1 << 26) - 1) ** 2)
    assert paths["L"][0][0] < 1 << 28


def test_round_away():
    cases = [
        (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2),
        (7, 2, 2), (-7, 2, -2), (512, 10, 1), (-512, 10, -1), (511, 10, 0), (-511, 10, 0),
        (1536, 10, 2), (-1536, 10, -2), (0, 16, 0), (32768, 16, 1), (-32768, 16, -1), (-32767, 16, 0),
    ]
    for num, shift, expected in cases:
        assert round_away(num, shift) == expected, (num, shift)
    generator = random.Random(3)
    for _ in range(5000):
        num = generator.randrange(-1 << 40, 1 << 40)
        shift = generator.randrange(1, 20)
        exact = abs(num) / (1 << shift)
        magnitude = math.floor(exact + 0.5)
        assert round_away(num, shift) == (magnitude if num >= 0 else -magnitude), (num, shift)


def test_sat12():
    assert sat12(2047) == 2047
    assert sat12(2048) == 2047
    assert sat12(-2048) == -2048
    assert sat12(-5000) == -2048
    assert sat12(-3) == -3


def test_farrow():
    generator = random.Random(5)
    for _ in range(2000):
        taps = [generator.randrange(-2048, 2048) for _ in range(4)]
        assert farrow(*taps, 0) == 2 * taps[1]

    # Check a straight line and hand-worked values
    assert farrow(30, 20, 10, 0, 512) == 30
    assert farrow(100, -50, 200, 7, 300) == 15
    assert farrow(0, 0, 0, -1, 512) == 0

    # Stay within rounding of the exact cubic
    for _ in range(2000):
        t0, t1, t2, t3 = (generator.randrange(-2048, 2048) for _ in range(4))
        mu = generator.randrange(1024)
        x = mu / 1024
        exact = (2 * t1 + (t2 - t0) * x + (2 * t0 - 5 * t1 + 4 * t2 - t3) * x * x
                 + (-t0 + 3 * t1 - 3 * t2 + t3) * x ** 3)
        assert abs(farrow(t0, t1, t2, t3, mu) - exact) <= 1.5


def test_sine_table():
    table = sin_table()
    assert len(table) == 257
    assert table[0] == 0
    assert table[256] == 2047
    assert table[128] == 1448
    assert all(table[r] <= table[r + 1] for r in range(256))

    # Check that no entry lies near a rounding tie
    for r in range(1, 256):
        fraction = (2048 * math.sin(math.pi * r / 512)) % 1
        assert abs(fraction - 0.5) > 1e-6

    for p in range(1024):
        assert SIN[p] == -SIN[(p + 512) % 1024]
        assert SIN[p] == SIN[(512 - p) % 1024]
        assert COS[p] == SIN[(p + 256) % 1024]
    assert SIN[256] == 2047
    assert SIN[768] == -2047
    assert COS[0] == 2047
    assert COS[512] == -2047


def test_rotate():
    assert rotate(1000, 0, 0) == (1000, 0)
    assert rotate(1000, 0, 256) == (0, 1000)
    assert rotate(0, 1000, 256) == (-1000, 0)
    assert rotate(1000, 0, 128) == (707, 707)
    assert rotate(-1000, 0, 512) == (1000, 0)


def test_waypoint_pack():
    waypoint = Waypoint((-1, HIGH, LOW), (LOW, -2, 3), 0xFFFF, 0x1234, 1)
    word = waypoint.pack()
    assert word & ((1 << 26) - 1) == (1 << 26) - 1
    assert (word >> 26) & ((1 << 26) - 1) == HIGH
    assert (word >> 52) & ((1 << 26) - 1) == 1 << 25
    assert (word >> 156) & 0xFFFF == 0xFFFF
    assert (word >> 172) & 0xFFFF == 0x1234
    assert word >> 188 == 1
    assert Waypoint.unpack(word) == waypoint
    assert Waypoint.unpack(Waypoint().pack()) == Waypoint()


def test_mute_mask():
    frames = [0] * 20
    frames[2] = 0x08
    frames[5] = [True, False, False, False, False, False, False, True]
    masks = mute_mask(frames)
    assert masks[1] == 0
    assert all(masks[frame] & 0x08 for frame in range(2, 11))
    assert masks[11] & 0x08 == 0
    assert all(masks[frame] & 0x81 == 0x81 for frame in range(5, 14))
    assert masks[14] == 0


def test_sequencer():
    model = Model()
    memory = [0] * 256
    memory[0] = Waypoint((100, -100, 0), (128, -128, 384), 1000, 3, 0).pack()
    memory[1] = Waypoint((7, 8, 9), (256, 0, 0), 2000, 2, 1).pack()
    memory[128] = Waypoint((0, 0, 0), (0, 0, 0), 3000, 0, 0).pack()
    memory[129] = Waypoint((HIGH, 0, 0), (HIGH, 0, 0), 4000, 3, 0).pack()
    memory[255] = Waypoint((5, 5, 5), (0, 0, 0), 5000, 1, 0).pack()
    states = [ScattererState(), ScattererState()]
    pending = True

    # Hold position 0 with gain 0 while stopped
    step, pending = model.step(memory, 0, pending, states)
    assert step["position"] == [(0, 0, 0), (0, 0, 0)]
    assert step["gain"] == [0, 0]
    assert step["restart"]

    # Walk the lists, rounding ties away from zero
    steps = []
    for _ in range(8):
        step, pending = model.step(memory, 1, pending, states)
        steps.append(step)
    assert steps[0]["restart"]
    assert not any(step["restart"] for step in steps[1:])
    scatterer0 = [step["position"][0] for step in steps]
    assert scatterer0 == [(100, -100, 0), (101, -101, 2), (101, -101, 3), (7, 8, 9), (8, 8, 9),
                          (8, 8, 9), (8, 8, 9), (8, 8, 9)]
    assert [step["gain"][0] for step in steps] == [1000, 1000, 1000, 2000, 2000, 2000, 2000, 2000]

    # Wrap the 34-bit accumulator
    scatterer1 = [step["position"][1] for step in steps]
    assert scatterer1[0] == (0, 0, 0)
    assert scatterer1[1] == (HIGH, 0, 0)
    wrapped = ((HIGH << 8) + HIGH + (1 << 33)) % (1 << 34) - (1 << 33)
    assert scatterer1[2][0] == round_away(wrapped, 8)
    assert scatterer1[2][0] < 0
    assert steps[4]["index"][1] == 2

    # Stop, then restart on the rise of RUN
    step, pending = model.step(memory, 0, pending, states)
    assert step["position"][0] == (8, 8, 9)
    assert step["gain"] == [0, 0]
    assert step["restart"]
    step, pending = model.step(memory, 1, pending, states)
    assert step["restart"]
    assert step["position"][0] == (100, -100, 0)


def test_sequencer_wrap():
    model = Model()
    memory = [0] * 256
    memory[128 + 127] = Waypoint((5, 5, 5), (0, 0, 0), 5000, 1, 0).pack()
    memory[128] = Waypoint((9, 9, 9), (0, 0, 0), 6000, 1, 0).pack()
    states = [ScattererState(), ScattererState()]
    pending = True
    positions = []
    for _ in range(130):
        step, pending = model.step(memory, 1, pending, states)
        positions.append((step["index"][1], step["position"][1], step["gain"][1]))
    assert positions[127] == (127, (5, 5, 5), 5000)
    assert positions[128] == (0, (9, 9, 9), 6000)


def delayed_input(count, generator, amplitude=2048):
    return [(generator.randrange(-amplitude, amplitude), generator.randrange(-amplitude, amplitude))
            for _ in range(count)]


def test_constant_delay():
    generator = random.Random(11)
    samples = delayed_input(640, generator)

    # Place both scatterers 10.0 samples out, only scatterer 0 heard at unity gain
    memory = {0: stationary((5 << 20, 0, 0), 1 << 15), 128: stationary((5 << 20, 0, 0), 0)}
    events = {0: {"config": origin_config(), "memory": memory, "run": 1}}
    output = Model().run(samples, events)
    assert output.flags == {}
    assert all(value == (0, 0) for row in output.samples[:64] for value in row)
    assert output.debug[1]["D_end"][0][0][0] == 10 << 16
    assert output.debug[1]["base"] == [9, 9]
    for n in range(64, 640):
        expected = samples[n - 10] if n >= 10 else (0, 0)
        for value in output.samples[n]:
            assert abs(value[0] - expected[0]) <= 1 and abs(value[1] - expected[1]) <= 1, (n, value, expected)

    # Turn the carrier a quarter
    events[0]["config"] = origin_config(phase_scale=512)
    output = Model().run(samples, events)
    assert output.debug[1]["PH_end"][0][0][0] == 1 << 30
    for n in range(64, 640):
        expected = samples[n - 10]
        for value in output.samples[n]:
            assert abs(value[0] + expected[1]) <= 1 and abs(value[1] - expected[0]) <= 1, (n, value, expected)


def test_fractional_delay():
    samples = [(round(1000 * math.sin(2 * math.pi * n / 64)), round(1000 * math.cos(2 * math.pi * n / 64)))
               for n in range(512)]

    # Place the scatterer 10.5 samples out
    memory = {0: stationary((5 << 20 | 1 << 18, 0, 0), 1 << 15), 128: stationary((5 << 20, 0, 0), 0)}
    events = {0: {"config": origin_config(), "memory": memory, "run": 1}}
    output = Model().run(samples, events)
    assert output.debug[1]["D_end"][0][0][0] == (21 << 15)
    for n in range(64, 512):
        expected_i = 1000 * math.sin(2 * math.pi * (n - 10.5) / 64)
        expected_q = 1000 * math.cos(2 * math.pi * (n - 10.5) / 64)
        value = output.samples[n][3]
        assert abs(value[0] - expected_i) <= 2 and abs(value[1] - expected_q) <= 2, (n, value)


def test_zero_step_after_restart():
    generator = random.Random(13)
    samples = delayed_input(64 * 9, generator, 1000)

    # Move scatterer 0 away by an eighth of a sample each update
    memory = {0: Waypoint((5 << 20, 0, 0), (1 << 24, 0, 0), 1 << 15, 0xFFFF, 0).pack(),
              128: stationary((6 << 20, 0, 0), 1 << 14)}
    events = {0: {"config": origin_config(), "memory": memory, "run": 1}, 5: {"trigger": True}}
    output = Model().run(samples, events)
    debug = output.debug
    assert debug[0]["step"]["restart"]
    assert debug[1]["zero_step"]
    assert debug[4]["step"]["position"][0] == ((5 << 20) + 4 * (1 << 16), 0, 0)

    # Check the moving update before the restart
    assert not debug[5]["zero_step"]
    assert debug[5]["D_start"][0][0][0] == (10 << 16) + 3 * (1 << 13)
    assert debug[5]["D_end"][0][0][0] == (10 << 16) + 4 * (1 << 13)
    assert debug[5]["base"] == [9, 11]

    # Take the restart step as both ends
    assert debug[5]["step"]["restart"]
    assert debug[5]["step"]["position"][0] == (5 << 20, 0, 0)
    assert debug[6]["zero_step"]
    assert debug[6]["D_start"] == debug[6]["D_end"]
    assert debug[6]["D_end"][2][1][0] == 10 << 16
    assert debug[6]["base"] == [9, 11]
    assert debug[7]["D_start"][0][0][0] == 10 << 16
    assert debug[7]["D_end"][0][0][0] == (10 << 16) + (1 << 13)
    for n in range(6 * 64, 7 * 64):
        expected = samples[n - 10]
        scatterer1 = samples[n - 12]
        value = output.samples[n][0]
        assert abs(value[0] - expected[0] - scatterer1[0] / 2) <= 2, (n, value)
    assert output.flags == {}


def test_first_step_stopped():
    samples = [(100, -100)] * (64 * 4)
    memory = {0: stationary((5 << 20, 0, 0), 1 << 15), 128: stationary((5 << 20, 0, 0), 1 << 15)}
    events = {0: {"config": origin_config(), "memory": memory}, 2: {"run": 1}}
    output = Model().run(samples, events)

    # Take every stopped step as a zero step with gain 0
    assert output.debug[1]["zero_step"]
    assert output.debug[2]["zero_step"]
    assert output.debug[1]["gain"] == [0, 0]
    assert output.debug[1]["D_start"][0][0][0] == output.debug[1]["D_end"][0][0][0] == 65536
    assert all(value == (0, 0) for row in output.samples[:192] for value in row)
    assert output.flags == {}
    assert output.debug[3]["zero_step"]
    assert output.samples[192][5] == (200, -200)


def test_gain_follows_step():
    samples = [(100, -100)] * (64 * 6)
    memory = {0: stationary((5 << 20, 0, 0), 1 << 15), 128: stationary((5 << 20, 0, 0), 1 << 14)}
    events = {0: {"config": origin_config(), "memory": memory, "run": 1}, 3: {"run": 0}}
    output = Model().run(samples, events)

    # Keep the gain through the update in which RUN is seen low
    assert [record["gain"] for record in output.debug] == [[0, 0]] + [[1 << 15, 1 << 14]] * 3 + [[0, 0]] * 2
    assert output.samples[255][0] == (150, -150)
    assert output.samples[256][0] == (0, 0)
    assert output.debug[4]["zero_step"]
    assert output.debug[4]["D_start"] == output.debug[4]["D_end"]


def test_base_from_rounded_delay():
    generator = random.Random(23)
    samples = delayed_input(64 * 3, generator)

    # Place element 0 at 10.9998 samples and element 1 at 15.0 samples
    distance = (11 << 19) - 104
    elements = [[(0, 0, 0), (2 * distance - (15 << 20), 0, 0)]] + [[(0, 0, 0)] * 2 for _ in range(3)]
    memory = {0: stationary((distance, 0, 0), 1 << 15), 128: stationary((distance, 0, 0), 0)}
    events = {0: {"config": origin_config(elements=elements), "memory": memory, "run": 1}}
    output = Model().run(samples, events)
    assert output.debug[1]["D_end"][0][0][0] == (11 << 16) - 13
    assert output.debug[1]["D_end"][0][1][0] == 15 << 16
    assert output.debug[1]["base"] == [10, 10]
    assert output.flags == {}
    for n in range(64, 192):
        expected = samples[n - 15]
        value = output.samples[n][1]
        assert abs(value[0] - expected[0]) <= 1 and abs(value[1] - expected[1]) <= 1


def test_clamps():
    generator = random.Random(17)
    samples = delayed_input(64 * 4, generator)

    # Put tile 3's elements six samples further out than the rest
    elements = [[(0, 0, 0)] * 2 for _ in range(3)] + [[(-6 << 20, 0, 0), (0, 0, 0)]]
    memory = {0: stationary((5 << 20, 0, 0), 1 << 15), 128: stationary((5 << 20, 0, 0), 0)}
    events = {0: {"config": origin_config(elements=elements), "memory": memory, "run": 1}}
    output = Model().run(samples, events)
    assert output.flags == {(3, "TAP_CLAMP"): 64}
    assert output.debug[1]["base"] == [9, 9]
    assert output.debug[1]["D_end"][3][0][0] == 16 << 16

    # Read the clamped element's taps at window offset 4
    for n in range(64, 256):
        expected = samples[n - 14]
        value = output.samples[n][6]
        assert abs(value[0] - expected[0]) <= 1 and abs(value[1] - expected[1]) <= 1

    # Clamp tile 1 below 1.0 and tile 2 above 2040.0 from boundary 2
    memory[128] = stationary((HIGH,) * 3, 1 << 14)
    tile2 = {"delay_scale": (1 << 24) - 1, "tx": (LOW,) * 3, "elements": [(LOW,) * 3] * 2}
    events[2] = {"tile_config": {1: {"delay_offset": 20 << 16}, 2: tile2}}
    output = Model().run(samples, events)
    assert output.debug[2]["D_end"][2][0][1] < 2040 << 16
    assert output.debug[3]["D_end"][2][0][1] == 2040 << 16
    assert output.debug[3]["D_end"][1][0][0] == 1 << 16
    assert output.debug[3]["D_end"][0][0][0] == 10 << 16
    assert output.debug[3]["D_start"][1][0][0] == 10 << 16
    assert output.debug[3]["base"] == [0, 89]

    # Expect tile 1 to clamp its taps too, since its delay falls across update 3
    assert output.flags == {(3, "TAP_CLAMP"): 64, (1, "DELAY_CLAMP"): 192, (2, "DELAY_CLAMP"): 192,
                            (0, "TAP_CLAMP"): 192, (1, "TAP_CLAMP"): 192, (2, "TAP_CLAMP"): 192}


def test_speed():
    generator = random.Random(19)
    samples = delayed_input(2000, generator)
    memory = {0: Waypoint((4 << 20, 1 << 18, 0), (-3000, 2000, 500), 20000, 10, 0).pack(),
              128: Waypoint((7 << 20, -1 << 19, 5000), (5000, 0, 0), 12000, 0, 0).pack()}
    elements = [[(64 * (2 * tile + element), 0, 0) for element in range(2)] for tile in range(4)]
    events = {0: {"config": origin_config(phase_scale=0x12345678, elements=elements), "memory": memory, "run": 1}}
    start = time.time()
    Model().run(samples, events)
    seconds = time.time() - start
    print(f"  2000 samples in {seconds:.2f} s")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
            continue
        print(f"PASS {name} ({time.time() - start:.2f} s)")
    print(f"{len(tests) - failures} of {len(tests)} model tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
