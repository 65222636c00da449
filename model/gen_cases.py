import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bpp_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# the cases follow the stage count that the top sets by default
def top_cordic_stages():
    text = (ROOT / "rtl" / "bpp.sv").read_text()
    found = re.search(r"parameter\s+int\s+CORDIC_STAGES\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("rtl/bpp.sv sets no CORDIC_STAGES")
    return int(found.group(1))


def footprint_word(lo0, hi0, slope_lo, slope_hi):
    return (lo0 & 0xFF) | (hi0 & 0xFF) << 8 | (slope_lo & 0xFF) << 16 | (slope_hi & 0xFF) << 24


# echo synthesis

def pulse(t):
    if abs(t) >= 4:
        return 0.0
    window = 0.5 + 0.5 * math.cos(math.pi * t / 4)
    if abs(t) < 1e-9:
        return window
    return window * math.sin(math.pi * t) / (math.pi * t)


class Scene:
    def __init__(self, seed, phase_rate, noise=24):
        self.rng = random.Random(seed)
        self.phase_rate = phase_rate
        self.noise = noise
        self.scatterers = []

    def add(self, x, y, z, amplitude, angle=None):
        if angle is None:
            angle = self.rng.random() * 2 * math.pi
        self.scatterers.append((x, y, z, amplitude, angle))

    def seabed(self, pitch, amplitude, height):
        for row in range(model.TILE_SIZE):
            for col in range(model.TILE_SIZE):
                self.add(col * pitch, row * pitch, height(row, col), amplitude * (0.5 + self.rng.random()))

    def channel(self, px, py, h):
        real = [0.0] * model.PING_SAMPLES
        imag = [0.0] * model.PING_SAMPLES
        for x, y, z, amplitude, angle in self.scatterers:
            distance = math.sqrt((x - px) ** 2 + (y - py) ** 2 + (h - z) ** 2)
            position = distance / 4
            carrier = angle - 2 * math.pi * self.phase_rate * position / 4096
            c, s = amplitude * math.cos(carrier), amplitude * math.sin(carrier)
            for k in range(int(position) - 3, int(position) + 5):
                if 0 <= k < model.PING_SAMPLES:
                    weight = pulse(k - position)
                    real[k] += c * weight
                    imag[k] += s * weight
        return real, imag

    def samples(self, px, py, h0, h1):
        channels = [self.channel(px, py, h) for h in (h0, h1)]
        words = []
        for k in range(model.PING_SAMPLES):
            values = []
            for real, imag in channels:
                for part in (real[k], imag[k]):
                    value = round(part) + self.rng.randint(-self.noise, self.noise)
                    values.append(max(-30000, min(30000, value)))
            words.append(model.encode_sample(values[0], values[1], values[2], values[3]))
        return words


# script building

class Builder:
    def __init__(self):
        self.script = []

    def write(self, address, value):
        self.script.append(("write", address, value & 0xFFFFFFFF))

    def check(self, address, value=None):
        self.script.append(("check", address, value))

    def wait_held(self, count):
        self.script.append(("wait_held", count))

    def wait_tiles(self, count):
        self.script.append(("wait_tiles", count))

    def idle(self, cycles):
        self.script.append(("idle", cycles))

    def end(self):
        self.script.append(("end",))

    def beat(self, tdata, user=0, last=0):
        self.script.append(("beat", tdata, user, last))

    def header(self, px, py, h0, h1, centre, row_first, row_last, last=0):
        self.beat(model.encode_header(px, py, h0, h1, centre, row_first, row_last, last), user=1)

    def samples(self, words, last_at=None):
        last_at = len(words) - 1 if last_at is None else last_at
        for index, word in enumerate(words):
            self.beat(word, last=int(index == last_at))

    def ping(self, scene, px, py, h0, h1, centre, row_first, row_last, last=0):
        self.header(px, py, h0, h1, centre, row_first, row_last, last)
        self.samples(scene.samples(px, py, h0, h1))

    def setup(self, pitch, footprint, phase_rate, read_shift, coef, run=1):
        self.check(model.REG_ID)
        self.write(model.REG_PITCH, pitch)
        self.write(model.REG_FOOTPRINT, footprint_word(*footprint))
        self.write(model.REG_PHASE_RATE, phase_rate)
        self.write(model.REG_READ_SHIFT, read_shift)
        for row, value in enumerate(coef):
            self.write(model.REG_COEF + 4 * row, value & 0xFFFF)
        self.commit(run)

    def commit(self, run):
        self.write(model.REG_CONTROL, run | model.CONTROL_COMMIT)

    def held(self, *senders):
        for send in senders:
            send()
        self.wait_held(len(senders))
        self.write(model.REG_CONTROL, 1)
        self.wait_held(0)
        self.write(model.REG_CONTROL, 0)


def ramp_coef(base, step):
    return [base + step * row for row in range(model.TILE_SIZE)]


# cases

def case_workload():
    pitch, phase_rate = 8, 12000
    py, h0, h1 = -400, 160, 280
    scene = Scene(11, phase_rate)
    scene.seabed(pitch, 260, lambda row, col: 0.2 * row + 1.5 * math.sin(col / 5) + 1.5)
    for x, y, z, amplitude in ((40, 60, 3, 3500), (150, 100, 6, 4000), (200, 200, 2, 3000),
                               (90, 220, 8, 3800), (60, 150, 5, 2500), (230, 30, 1, 3300)):
        scene.add(x, y, z, amplitude)
    build = Builder()
    build.setup(pitch, (-3, 3, -7, 9), phase_rate, 8, ramp_coef(1500, 60))
    pings = 48
    for index in range(pings):
        px = 32 + 4 * index
        build.ping(scene, px, py, h0, h1, px // pitch, 0, 31, last=int(index == pings - 1))
    pings = 16
    for index in range(pings):
        px = 56 + 8 * index
        build.ping(scene, px, py + 2, h0, h1, px // pitch, 2, 29, last=int(index == pings - 1))
    build.wait_tiles(2)
    build.idle(32)
    build.check(model.REG_STATUS, 0)
    build.end()
    return build.script, {"checks": [lambda result: expect_boundaries(result, [0, 48]), expect_stall_budget]}


def expect_stall_budget(result):
    if 100 * result.counts[1] > 10 * result.counts[0]:
        raise AssertionError(f"{result.counts[1]} bubbles exceed 10% of {result.counts[0]} updates")


STANDARD = {"pitch": 8, "phase_rate": 12000, "py": -400, "h0": 160, "h1": 280}


def standard_scene(seed):
    scene = Scene(seed, STANDARD["phase_rate"])
    scene.seabed(STANDARD["pitch"], 400, lambda row, col: 0.2 * row + 1.5 * math.cos(col / 4) + 1.5)
    for x, y, z, amplitude in ((40, 30, 3, 3000), (70, 90, 6, 3500), (180, 160, 2, 2800), (240, 240, 4, 3200)):
        scene.add(x, y, z, amplitude)
    return scene


def standard_ping(build, scene, centre, row_first, row_last, last=0, offset=0):
    px = centre * STANDARD["pitch"] + offset
    build.ping(scene, px, STANDARD["py"], STANDARD["h0"], STANDARD["h1"], centre, row_first, row_last, last)


def case_forwarding():
    scene = standard_scene(21)
    build = Builder()
    build.setup(STANDARD["pitch"], (0, 0, 0, 0), STANDARD["phase_rate"], 6, ramp_coef(-2000, 90), run=0)
    pairs = [
        (1, (3, 5, 3, 3), (3, 5, 3, 3)),
        (1, (4, 5, 4, 4), (4, 5, 4, 4)),
        (2, (10, 7, 10, 10), (10, 7, 10, 10)),
        (2, (11, 30, 11, 11), (11, 30, 11, 11)),
        (3, (12, 20, 12, 12), (12, 20, 12, 12)),
        (3, (13, 21, 13, 13), (13, 21, 13, 13)),
        (4, (20, 8, 20, 20), (20, 8, 20, 20)),
        (4, (21, 9, 21, 21), (21, 9, 21, 21)),
        (1, (5, 2, 5, 6), (5, 2, 5, 6)),
        (2, (7, 14, 7, 8), (7, 14, 7, 8)),
        (3, (25, 10, 25, 25), (25, 11, 25, 25)),
        (4, (28, 0, 28, 28), (28, 1, 28, 28)),
        (2, (31, 31, 31, 31), (31, 31, 31, 31)),
        (3, (0, -1, 0, 1), (0, -1, 0, 1)),
    ]
    # the footprint holds for a whole tile, so the pairs are grouped into one tile for each width
    widths = sorted({size for size, _, _ in pairs})
    for size in widths:
        group = [(first, second) for width, first, second in pairs if width == size]
        build.write(model.REG_FOOTPRINT, footprint_word(0, size - 1, 0, 0))
        build.commit(0)
        for number, (first, second) in enumerate(group):
            last = int(number == len(group) - 1)
            build.held(lambda: standard_ping(build, scene, first[1], first[2], first[3], offset=first[0] % 5),
                       lambda: standard_ping(build, scene, second[1], second[2], second[3], last=last,
                                             offset=second[0] % 5))
            if size == widths[0] and number == 0:
                build.script[-3:-3] = [("idle", 32), ("check", model.REG_STATUS, 2 << 3 | model.STATUS_STAGED)]
    build.write(model.REG_CONTROL, 1)
    build.wait_tiles(len(widths))
    build.end()
    return build.script, {"checks": [expect_no_bubbles, lambda result: expect_back_to_back(result, len(pairs))]}


def case_bubbles():
    scene = standard_scene(31)
    build = Builder()
    build.setup(STANDARD["pitch"], (0, 0, 0, 0), STANDARD["phase_rate"], 7, ramp_coef(1200, -70), run=0)
    groups = [
        ((-1, 1, -4, 4), [(10, 0, 13), (10, 14, 27)]),
        ((0, 0, -8, 8), [(8, 2, 11), (9, 2, 11)]),
        ((-2, 2, -12, 12), [(16, 0, 9), (16, 10, 19)]),
        ((1, 3, -16, 16), [(3, 20, 31), (28, 20, 31)]),
        ((-6, 6, 8, -8), [(15, 0, 5), (15, 8, 17)]),
        ((-8, 8, 4, -4), [(12, 4, 20), (13, 4, 20)]),
        ((-5, 4, 12, -12), [(20, 0, 3), (21, 0, 3, 1)]),
        ((0, 1, 0, 0), [(13, 29, 31), (14, 0, 1)]),
        ((0, 2, 0, -8), [(9, 6, 7), (9, 6, 7)]),
        ((0, 0, 8, 8), [(0, 0, 15), (5, 0, 15)]),
        ((0, 0, -8, -8), [(31, 10, 25), (20, 3, 9)]),
        ((0, 0, 0, 0), [(7, 7, 7), (8, 7, 7)]),
        ((0, 0, 0, 0), [(4, 0, 31), (4, 0, 31)]),
        ((12, 16, 12, 16), [(-20, 0, 12), (-10, 0, 10, 1)]),
        ((-16, -12, -16, -12), [(40, 0, 31)]),
        ((-16, -12, -16, -12), [(-64, 0, 31)]),
        ((-16, -12, -16, -12), [(10, 20, 5)]),
        ((-3, 3, -4, 4), [(0, 0, 31), (31, 0, 31, 1)]),
    ]
    # the footprint holds for a whole tile, so the groups that share one form a tile
    footprints = list(dict.fromkeys(fields for fields, _ in groups))
    for fields in footprints:
        members = [pings for shape, pings in groups if shape == fields]
        build.write(model.REG_FOOTPRINT, footprint_word(*fields))
        build.commit(0)
        for number, pings in enumerate(members):
            final = number == len(members) - 1
            build.held(*[lambda ping=ping, last=int(final and index == len(pings) - 1):
                         standard_ping(build, scene, ping[0], ping[1], ping[2], last=last, offset=ping[0] % 3)
                         for index, ping in enumerate(pings)])
    build.write(model.REG_FOOTPRINT, footprint_word(-2, 2, -12, 12))
    build.commit(1)
    pairs = sum(1 for _, pings in groups if len(pings) == 2)
    centres = [10, 13, 17, 20, 16, 12, 15]
    for number, centre in enumerate(centres):
        standard_ping(build, scene, centre, 0, 31, last=int(number == len(centres) - 1))
    build.wait_tiles(len(footprints) + 1)
    build.end()
    return build.script, {"checks": [lambda result: expect_back_to_back(result, pairs + len(centres) - 1)]}


def extreme_samples(rng):
    words = []
    for k in range(model.PING_SAMPLES):
        values = [rng.randint(-32768, 32767) for _ in range(4)]
        if k in (0, 1, 510, 511):
            values = [(-32768, 32767, 32767, -32768), (32767, -32768, -32768, 32767),
                      (-32768, -32768, 32767, 32767), (32767, 32767, -32768, -32768)][(0, 1, 510, 511).index(k)]
        words.append(model.encode_sample(*values))
    return words


def find_range(target, pitch, h_low=0):
    for px in range(-2048, 2048):
        for row in range(model.TILE_SIZE):
            for col in range(model.TILE_SIZE):
                rest = target - (col * pitch - px) ** 2 - (row * pitch) ** 2
                if rest < h_low * h_low:
                    continue
                h = math.isqrt(rest)
                if h * h == rest and h < 2048:
                    return px, h
    raise ValueError(f"no geometry reaches r2 = {target}")


def case_limits():
    rng = random.Random(41)
    build = Builder()
    full = footprint_word(-64, 63, 0, 0)
    coef = [(32767, -32768, 0, 1)[row % 4] for row in range(model.TILE_SIZE)]
    build.setup(0, (-64, 63, 0, 0), 0, 0, coef)

    def raw_ping(px, py, h0, h1, centre, row_first, row_last, last=0):
        build.header(px, py, h0, h1, centre, row_first, row_last, last)
        build.samples(extreme_samples(rng))

    for px, py, h0, h1 in ((0, 0, 0, 0), (-2048, -2048, 0, 2047), (2047, 0, 0, 2047),
                           (100, -50, 300, 2000), (2047, 2047, 2047, 2047)):
        raw_ping(px, py, h0, h1, 0, 0, 31, last=int(px == 2047 and py == 2047))
    build.wait_tiles(1)
    build.idle(32)
    for address in sorted(model.COUNTER_ADDRESSES):
        build.check(address)
    build.write(model.REG_CONTROL, 3)
    build.idle(32)
    for address in sorted(model.COUNTER_ADDRESSES):
        build.check(address, 0)
    build.check(model.REG_CONTROL, 1)

    build.write(model.REG_PITCH, 0x12FF)
    build.check(model.REG_PITCH, 0xFF)
    build.write(model.REG_PHASE_RATE, 0xABCFFFF)
    build.check(model.REG_PHASE_RATE, 0xFFFF)
    build.write(model.REG_READ_SHIFT, 0x7F)
    build.check(model.REG_READ_SHIFT, 31)
    build.write(model.REG_READ_SHIFT, 17)
    build.write(model.REG_FOOTPRINT, 0x80807F80)
    build.check(model.REG_FOOTPRINT, 0x80807F80)
    build.write(model.REG_FOOTPRINT, full)
    build.write(model.REG_ID, 0)
    build.check(model.REG_ID, model.ID_VALUE)
    build.write(model.REG_TILE_COUNT, 77)
    build.check(model.REG_TILE_COUNT, 0)
    for row in range(model.TILE_SIZE):
        build.write(model.REG_COEF + 4 * row, (0x18000, 0x7FFF, 0x10001, 0xFFFF)[row % 4])
    build.check(model.REG_COEF, 0x8000)
    build.check(model.REG_COEF + 4, 0x7FFF)
    build.commit(1)

    for px, py, h0, h1 in ((0, 0, 0, 1), (2047, 2047, 2000, 2047), (-2048, -2048, 2047, 0),
                           (1000, 500, 700, 1200)):
        raw_ping(px, py, h0, h1, 0, 0, 31, last=int(px == 1000))
    build.wait_tiles(1)
    build.idle(32)

    build.write(model.REG_PITCH, 1)
    build.write(model.REG_PHASE_RATE, 4095)
    build.write(model.REG_READ_SHIFT, 3)
    build.commit(1)
    px_inside, h_inside = find_range(2044 * 2044 - 2, 1)
    px_edge, h_edge = find_range(2044 * 2044, 1, 100)
    raw_ping(px_inside, 0, h_inside, h_edge, 0, 0, 31)
    raw_ping(px_edge, 0, h_edge, h_inside, 0, 0, 31)
    raw_ping(5, 7, 0, 1, 0, 0, 31)
    raw_ping(31, 31, 1, 0, 0, 0, 31, last=1)
    build.wait_tiles(2)
    build.idle(32)

    build.write(model.REG_CONTROL, 0)
    build.write(model.REG_PITCH, STANDARD["pitch"])
    build.write(model.REG_PHASE_RATE, 65535)
    build.write(model.REG_READ_SHIFT, 1)
    scene = standard_scene(43)
    shapes = [
        ((0, 0, 0, 0), [(10, 20, 5)]),
        ((0, 0, 0, 0), [(-64, 0, 31)]),
        ((0, 0, 0, 0), [(63, 0, 31)]),
        ((-2, 2, 0, 0), [(0, 0, 3)]),
        ((-2, 2, 0, 0), [(31, 28, 31)]),
        ((-2, 2, 0, 0), [(31, 0, 0)]),
        ((-2, 2, 0, 0), [(0, 31, 31)]),
        ((-40, 40, 0, 0), [(16, 0, 0)]),
        ((-40, 40, 0, 0), [(16, 31, 31)]),
        ((0, 0, 0, 0), [(0, 0, 31)]),
        ((0, 0, 0, 0), [(31, 0, 31)]),
        ((-128, 127, -128, 127), [(0, 10, 12)]),
        ((127, -128, 127, -128), [(0, 0, 31)]),
        ((-128, -128, -128, -128), [(63, 0, 31)]),
        ((5, 5, 8, 8), [(-64, 0, 31)]),
        ((-3, 3, 0, 0), [(29, 30, 31, 1)]),
    ]
    footprints = list(dict.fromkeys(fields for fields, _ in shapes))
    for fields in footprints:
        members = [ping for shape, pings in shapes if shape == fields for ping in pings]
        build.write(model.REG_FOOTPRINT, footprint_word(*fields))
        build.commit(0)
        for number, ping in enumerate(members):
            build.held(lambda ping=ping, last=int(number == len(members) - 1):
                       standard_ping(build, scene, ping[0], ping[1], ping[2], last=last))
    build.write(model.REG_CONTROL, 1)
    build.wait_tiles(2 + len(footprints))
    build.end()
    return build.script, {}


def case_malformed():
    scene = standard_scene(51)
    build = Builder()
    build.setup(STANDARD["pitch"], (-2, 2, -4, 4), STANDARD["phase_rate"], 6, ramp_coef(900, 45))
    py, h0, h1 = STANDARD["py"], STANDARD["h0"], STANDARD["h1"]

    def good(centre, last=0):
        standard_ping(build, scene, centre, 0, 15, last)

    def broken(centre, count, last_at=None, last=0):
        px = centre * STANDARD["pitch"]
        build.header(px, py, h0, h1, centre, 0, 15, last)
        words = scene.samples(px, py, h0, h1)
        if count > model.PING_SAMPLES:
            words += words[:count - model.PING_SAMPLES]
        build.samples(words[:count], last_at=last_at if last_at is not None else -1)

    good(5)
    broken(6, 100, last_at=99)
    build.samples(scene.samples(0, py, h0, h1)[:20], last_at=9)
    good(8)
    broken(9, 517)
    good(11)
    broken(14, 200)
    good(14)
    broken(16, 0)
    good(17)
    broken(20, 300, last_at=299, last=1)

    good(21)
    good(24)
    broken(25, 515, last_at=514)
    broken(26, 50, last=1)

    good(27)
    broken(28, 512, last=1)

    build.samples(scene.samples(0, py, h0, h1)[:3], last_at=2)
    good(10)
    good(12, last=1)
    build.wait_tiles(4)
    build.idle(32)
    build.check(model.REG_MALFORMED_COUNT)
    build.end()
    return build.script, {"checks": [lambda result: expect_count(result, 4, 11)]}


def case_stress():
    scene = standard_scene(61)
    build = Builder()
    build.setup(STANDARD["pitch"], (-4, 4, -8, 6), STANDARD["phase_rate"], 7, ramp_coef(-1500, 100))
    centres = [6 + index for index in range(20)]
    for number, centre in enumerate(centres):
        standard_ping(build, scene, centre, 0, 31, last=int(number == len(centres) - 1), offset=number % 4)
    centres = [4, 9, 14, 19, 24, 28]
    for number, centre in enumerate(centres):
        standard_ping(build, scene, centre, 6, 25, last=int(number == len(centres) - 1))
    build.wait_tiles(2)
    build.end()
    return build.script, {"unchecked": ("bubble", "readout")}


def expect_count(result, position, value):
    if result.counts[position] != value:
        raise AssertionError(f"count {model.COUNTERS[position]} is {result.counts[position]}, expected {value}")


def expect_no_bubbles(result):
    if result.counts[1]:
        raise AssertionError(f"{result.counts[1]} bubbles where forwarding should cover every repeat")


def expect_back_to_back(result, count):
    walks = [entry for entry in result.trace if entry[0] == "walk"]
    found = sum(1 for entry in walks if entry[2] == "back-to-back")
    if found != count:
        raise AssertionError(f"{found} back-to-back starts, expected {count}")


def expect_boundaries(result, isolated):
    walks = [entry for entry in result.trace if entry[0] == "walk"]
    found = [position for position, entry in enumerate(walks) if entry[2] == "isolated"]
    if found != isolated:
        raise AssertionError(f"isolated pings at {found}, expected {isolated}")


CASE_LIST = [
    ("workload", case_workload),
    ("forwarding", case_forwarding),
    ("bubbles", case_bubbles),
    ("limits", case_limits),
    ("malformed", case_malformed),
    ("stress", case_stress),
]


def main(selected):
    stages = top_cordic_stages()
    print(f"CORDIC_STAGES {stages}")
    for name, maker in CASE_LIST:
        if selected and name not in selected:
            continue
        script, options = maker()
        result = model.run_case(script, stages)
        for check in options.get("checks", []):
            check(result)
        model.write_case(CASES / name, result, options.get("unchecked", ()))
        info = result.summary()
        percent = 100.0 * info["bubbles"] / max(1, info["updates"])
        print(f"{name}: {info['pings']} pings, {info['updates']} updates, {info['bubbles']} bubbles "
              f"({percent:.2f}%), {info['back_to_back']} back-to-back starts, {info['readouts']} readouts, "
              f"about {info['cycles']} cycles")


if __name__ == "__main__":
    main(sys.argv[1:])
