# Wrangel-RTE reference model

import math
from dataclasses import dataclass, field

TILES = 4
SCATTERERS = 2
UPDATE_SAMPLES = 64
LIST_LENGTH = 128
MEMORY_WORDS = 256
POSITION_BITS = 26
ACC_BITS = 34
SAMPLE_BITS = 12
DELAY_MIN = 1 << 16
DELAY_MAX = 2040 << 16
PHASE_MASK = (1 << 32) - 1
PHASE_ACC_MASK = (1 << 38) - 1
WORD_MASK = (1 << 192) - 1

# Zero history in front of sample 0, deeper than the oldest window position
HISTORY = 2048 + 8


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, SAMPLE_BITS)


def round_away(num, shift):
    if shift == 0:
        return num
    half = 1 << (shift - 1)
    if num >= 0:
        return (num + half) >> shift
    return -((half - num) >> shift)


def round_up(num, shift):
    return (num + (1 << (shift - 1))) >> shift


def isqrt_trunc(value):
    if value < 0:
        raise ValueError("square root of a negative value")

    # Take two radicand bits per result bit, as the path unit does
    root = 0
    remainder = 0
    for pair in range((value.bit_length() + 1) // 2 - 1, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * pair)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def sin_table():
    table = []
    for r in range(257):
        value = math.floor(2048 * math.sin(math.pi * r / 512) + 0.5)
        table.append(min(2047, value))
    return table


def build_sine():
    quarter = sin_table()
    sine = []
    for p in range(1024):
        quadrant = p >> 8
        r = p & 255
        if quadrant == 0:
            sine.append(quarter[r])
        elif quadrant == 1:
            sine.append(quarter[256 - r])
        elif quadrant == 2:
            sine.append(-quarter[r])
        else:
            sine.append(-quarter[256 - r])
    cosine = [sine[(p + 256) & 1023] for p in range(1024)]
    return sine, cosine


SIN, COS = build_sine()


def farrow(t0, t1, t2, t3, mu):
    c0 = 2 * t1
    c1 = t2 - t0
    c2 = 2 * t0 - 5 * t1 + 4 * t2 - t3
    c3 = -t0 + 3 * t1 - 3 * t2 + t3
    h2 = round_away(c3 * mu, 10) + c2
    h1 = round_away(h2 * mu, 10) + c1
    return round_away(h1 * mu, 10) + c0


def rotate(fi, fq, p):
    sine = SIN[p]
    cosine = COS[p]
    ri = round_away(fi * cosine - fq * sine, 11)
    rq = round_away(fi * sine + fq * cosine, 11)
    return ri, rq


def mute_bits(value):
    if isinstance(value, int):
        return value & 0xFF
    bits = 0
    for element, muted in enumerate(value):
        if muted:
            bits |= 1 << element
    return bits


def mute_mask(frame_mutes):
    # Frames before the first one given count as unmuted
    sampled = [mute_bits(value) for value in frame_mutes]
    masks = []
    for frame in range(len(sampled)):
        mask = 0
        for earlier in range(max(0, frame - 8), frame + 1):
            mask |= sampled[earlier]
        masks.append(mask)
    return masks


@dataclass
class Config:
    tx: tuple = (0, 0, 0)
    delay_scale: int = 0
    phase_scale: int = 0
    delay_offset: int = 0
    elements: list = field(default_factory=lambda: [[(0, 0, 0)] * 2 for _ in range(TILES)])


@dataclass
class TileRegisters:
    tx: tuple
    delay_scale: int
    phase_scale: int
    delay_offset: int
    elements: list


def point(value):
    return tuple(wrap_signed(int(axis), POSITION_BITS) for axis in value)


def is_point(value):
    return len(value) == 3 and all(isinstance(axis, int) for axis in value)


def field_of(source, name):
    if isinstance(source, dict):
        return source.get(name)
    return getattr(source, name, None)


def merge_registers(registers, source, tile, element_count):
    # Write only the fields that the source gives, at register width
    tx = field_of(source, "tx")
    if tx is not None:
        registers.tx = point(tx)
    delay_scale = field_of(source, "delay_scale")
    if delay_scale is not None:
        registers.delay_scale = int(delay_scale) & 0xFFFFFF
    phase_scale = field_of(source, "phase_scale")
    if phase_scale is not None:
        registers.phase_scale = int(phase_scale) & PHASE_MASK
    delay_offset = field_of(source, "delay_offset")
    if delay_offset is not None:
        registers.delay_offset = int(delay_offset) & 0x3FFFFF

    # Accept the elements of all tiles or of this tile alone
    elements = field_of(source, "elements")
    if elements is not None:
        if len(elements) > 0 and is_point(elements[0]):
            own = elements
        else:
            own = elements[tile]
        if len(own) != element_count:
            raise ValueError(f"tile {tile} needs {element_count} element positions")
        registers.elements = [point(position) for position in own]


@dataclass
class Waypoint:
    pos: tuple = (0, 0, 0)
    vel: tuple = (0, 0, 0)
    gain: int = 0
    dwell: int = 0
    last: int = 0

    def pack(self):
        word = 0
        for axis in range(3):
            word |= self.signed_field(self.pos[axis], "pos") << (26 * axis)
            word |= self.signed_field(self.vel[axis], "vel") << (78 + 26 * axis)
        if not 0 <= self.gain < 1 << 16:
            raise ValueError(f"gain {self.gain} outside 16 bits")
        if not 0 <= self.dwell < 1 << 16:
            raise ValueError(f"dwell {self.dwell} outside 16 bits")
        word |= self.gain << 156
        word |= self.dwell << 172
        word |= (1 if self.last else 0) << 188
        return word

    @staticmethod
    def signed_field(value, name):
        if not -(1 << 25) <= value < 1 << 25:
            raise ValueError(f"{name} {value} outside 26 bits signed")
        return value & ((1 << 26) - 1)

    @classmethod
    def unpack(cls, word):
        pos = tuple(wrap_signed(word >> (26 * axis), 26) for axis in range(3))
        vel = tuple(wrap_signed(word >> (78 + 26 * axis), 26) for axis in range(3))
        gain = (word >> 156) & 0xFFFF
        dwell = (word >> 172) & 0xFFFF
        last = (word >> 188) & 1
        return cls(pos, vel, gain, dwell, last)


class ScattererState:
    def __init__(self):
        self.acc = [0, 0, 0]
        self.velocity = (0, 0, 0)
        self.gain = 0
        self.remaining = 0
        self.index = 0
        self.last = 0
        self.holding = False

    def load(self, word, index):
        waypoint = Waypoint.unpack(word)
        self.acc = [axis << 8 for axis in waypoint.pos]
        self.velocity = waypoint.vel
        self.gain = waypoint.gain

        # Count the load step as the first of the dwell steps, so velocity is added dwell - 1 times
        self.remaining = max(waypoint.dwell, 1) - 1
        self.index = index
        self.last = waypoint.last
        self.holding = False

    def position(self):
        return tuple(saturate(round_away(axis, 8), POSITION_BITS) for axis in self.acc)


class Output:
    def __init__(self):
        self.samples = []
        self.flags = {}
        self.debug = []


class Model:
    def __init__(self, elements=2):
        if not 1 <= elements <= 3:
            raise ValueError("elements per tile must be 1 to 3")
        self.elements = elements

    def reset_registers(self):
        return [TileRegisters((0, 0, 0), 0, 0, 0, [(0, 0, 0)] * self.elements) for _ in range(TILES)]

    def step(self, memory, run, restart_pending, scatterers):
        # Repeat the position last sent with gain 0, without moving the accumulator
        if not run:
            return {
                "position": [state.position() for state in scatterers],
                "gain": [0] * SCATTERERS,
                "restart": True,
                "run": 0,
                "index": [state.index for state in scatterers],
            }, True

        # Load waypoint 0 of every list on a restart, otherwise advance
        for scatterer, state in enumerate(scatterers):
            if restart_pending:
                state.load(memory[scatterer * LIST_LENGTH], 0)
            else:
                self.advance(state, memory, scatterer)

        return {
            "position": [state.position() for state in scatterers],
            "gain": [state.gain for state in scatterers],
            "restart": restart_pending,
            "run": 1,
            "index": [state.index for state in scatterers],
        }, False

    def advance(self, state, memory, scatterer):
        if state.holding:
            return

        # Move within the dwell
        if state.remaining > 0:
            state.acc = [wrap_signed(state.acc[axis] + state.velocity[axis], ACC_BITS) for axis in range(3)]
            state.remaining -= 1
            return

        # Hold a last waypoint where its final dwell step left it, otherwise load the next one
        if state.last:
            state.holding = True
            return
        index = (state.index + 1) % LIST_LENGTH
        state.load(memory[scatterer * LIST_LENGTH + index], index)

    # Paths are computed for every step, but only a scatterer with a nonzero
    # gain sets DELAY_CLAMP, so a stopped scenario leaves the flag clear.
    def paths(self, registers, step):
        lengths = [[0] * SCATTERERS for _ in range(self.elements)]
        delays = [[0] * SCATTERERS for _ in range(self.elements)]
        phases = [[0] * SCATTERERS for _ in range(self.elements)]
        clamp = False
        for scatterer in range(SCATTERERS):
            position = step["position"][scatterer]
            transmit = isqrt_trunc(sum((position[axis] - registers.tx[axis]) ** 2 for axis in range(3)))
            for element in range(self.elements):
                receive_point = registers.elements[element]
                receive = isqrt_trunc(sum((position[axis] - receive_point[axis]) ** 2 for axis in range(3)))
                length = transmit + receive

                # Scale to delay and phase, then clamp the delay
                delay = round_up(length * registers.delay_scale, 24) - registers.delay_offset
                audible = step["gain"][scatterer] != 0
                if delay < DELAY_MIN:
                    delay = DELAY_MIN
                    clamp = clamp or audible
                elif delay > DELAY_MAX:
                    delay = DELAY_MAX
                    clamp = clamp or audible
                lengths[element][scatterer] = length
                delays[element][scatterer] = delay
                phases[element][scatterer] = (length * registers.phase_scale) & PHASE_MASK
        return {"L": lengths, "D": delays, "PH": phases, "delay_clamp": clamp}

    def run(self, samples, events=None):
        events = events or {}
        count = len(samples)
        width = TILES * self.elements
        output = Output()

        # Pad the history with zeros for samples before index 0
        stream_i = [0] * HISTORY + [wrap_signed(int(i), SAMPLE_BITS) for i, q in samples]
        stream_q = [0] * HISTORY + [wrap_signed(int(q), SAMPLE_BITS) for i, q in samples]

        memory = [0] * MEMORY_WORDS
        registers = self.reset_registers()
        scatterers = [ScattererState() for _ in range(SCATTERERS)]
        run = 0
        restart_pending = True
        previous_paths = None
        lanes = None

        for update in range((count + UPDATE_SAMPLES - 1) // UPDATE_SAMPLES):
            event = events.get(update, {})

            # Apply the writes seen at this boundary, ahead of its step
            for address, word in event.get("memory", {}).items():
                if not 0 <= address < MEMORY_WORDS:
                    raise ValueError(f"waypoint address {address} outside the memory")
                memory[address] = word & WORD_MASK
            if "config" in event:
                for tile in range(TILES):
                    merge_registers(registers[tile], event["config"], tile, self.elements)
            for tile, override in event.get("tile_config", {}).items():
                merge_registers(registers[tile], override, tile, self.elements)
            if "run" in event:
                run = 1 if event["run"] else 0
            if event.get("trigger"):
                restart_pending = True

            # Make the scenario step of this boundary
            step, restart_pending = self.step(memory, run, restart_pending, scatterers)

            # Send zeros until the first step has been computed
            record = {"update": update, "step": step}
            first = update * UPDATE_SAMPLES
            last = min(first + UPDATE_SAMPLES, count)
            if lanes is None:
                record.update({"D_start": None, "D_end": None, "PH_start": None, "PH_end": None,
                               "base": [0] * SCATTERERS, "gain": [0] * SCATTERERS, "zero_step": False,
                               "tap_clamp": [None] * TILES})
                for n in range(first, last):
                    output.samples.append([(0, 0)] * width)

            # Compute the samples of this update from the ends set up before
            else:
                record.update(lanes["record"])
                tap_clamp = self.compute_update(lanes, first, last, stream_i, stream_q, output)
                record["tap_clamp"] = tap_clamp
                for tile in range(TILES):
                    key = (tile, "TAP_CLAMP")
                    if tap_clamp[tile] is not None and key not in output.flags:
                        output.flags[key] = tap_clamp[tile]

            # Compute the step's paths in every tile during this update
            paths = [self.paths(registers[tile], step) for tile in range(TILES)]
            record["paths"] = paths

            # Report DELAY_CLAMP at the next boundary. The tile has set it by then, whether
            # or not the sample of that boundary arrives.
            for tile in range(TILES):
                key = (tile, "DELAY_CLAMP")
                if paths[tile]["delay_clamp"] and key not in output.flags:
                    output.flags[key] = first + UPDATE_SAMPLES

            # Start a zero step from its own end
            zero_step = step["restart"]
            start = paths if zero_step else previous_paths
            lanes = self.setup_update(start, paths, step["gain"], zero_step)
            record["reports"] = lanes["reports"]
            previous_paths = paths
            output.debug.append(record)

        return output

    def setup_update(self, start, end, gains, zero_step):
        # Report each tile's smallest integer delay minus one, per scatterer
        reports = []
        for tile in range(TILES):
            minimum = []
            for scatterer in range(SCATTERERS):
                delays = [end[tile]["D"][element][scatterer] for element in range(self.elements)]
                if not zero_step:
                    delays += [start[tile]["D"][element][scatterer] for element in range(self.elements)]
                minimum.append(((min(delays) + 32) >> 16) - 1)
            reports.append(minimum)
        base = [min(reports[tile][scatterer] for tile in range(TILES)) for scatterer in range(SCATTERERS)]

        # Collect the interpolation terms of every lane slot
        terms = []
        for tile in range(TILES):
            tile_terms = []
            for element in range(self.elements):
                element_terms = []
                for scatterer in range(SCATTERERS):
                    delay_start = start[tile]["D"][element][scatterer]
                    delay_end = end[tile]["D"][element][scatterer]
                    phase_start = start[tile]["PH"][element][scatterer]
                    phase_step = wrap_signed(end[tile]["PH"][element][scatterer] - phase_start, 32)
                    element_terms.append((delay_start * 64, delay_end - delay_start, phase_start * 64,
                                          phase_step, base[scatterer], gains[scatterer]))
                tile_terms.append(element_terms)
            terms.append(tile_terms)

        def table(source, key):
            return [[[source[tile][key][element][scatterer] for scatterer in range(SCATTERERS)]
                     for element in range(self.elements)] for tile in range(TILES)]

        record = {
            "D_start": table(start, "D"),
            "D_end": table(end, "D"),
            "PH_start": table(start, "PH"),
            "PH_end": table(end, "PH"),
            "base": base,
            "gain": list(gains),
            "zero_step": zero_step,
        }
        return {"terms": terms, "reports": reports, "record": record}

    # Only a term with a nonzero gain sets TAP_CLAMP. The check sits in the path
    # unit, so a tile whose lane clock is stopped still reports it.
    def compute_update(self, lanes, first, last, stream_i, stream_q, output):
        terms = lanes["terms"]
        tap_clamp = [None] * TILES
        for n in range(first, last):
            k = n - first
            row = []
            for tile in range(TILES):
                clamped = False
                for element_terms in terms[tile]:
                    sum_i = 0
                    sum_q = 0
                    for delay_start, delay_step, phase_start, phase_step, base, gain in element_terms:
                        # Interpolate delay and phase
                        delay = round_up(delay_start + k * delay_step, 12)
                        whole = delay >> 10
                        mu = delay & 1023
                        phase = (round_up((phase_start + k * phase_step) & PHASE_ACC_MASK, 28)) & 1023

                        # Select the taps within the window
                        offset = whole - 1 - base
                        if offset < 0:
                            offset = 0
                            clamped = clamped or gain != 0
                        elif offset > 4:
                            offset = 4
                            clamped = clamped or gain != 0
                        newest = HISTORY + n - base - offset

                        # Interpolate, rotate and weight
                        fi = farrow(stream_i[newest], stream_i[newest - 1], stream_i[newest - 2],
                                    stream_i[newest - 3], mu)
                        fq = farrow(stream_q[newest], stream_q[newest - 1], stream_q[newest - 2],
                                    stream_q[newest - 3], mu)
                        ri, rq = rotate(fi, fq, phase)
                        sum_i += ri * gain
                        sum_q += rq * gain
                    row.append((sat12(round_away(sum_i, 16)), sat12(round_away(sum_q, 16))))
                if clamped and tap_clamp[tile] is None:
                    tap_clamp[tile] = n
            output.samples.append(row)
        return tap_clamp
