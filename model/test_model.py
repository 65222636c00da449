import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bpp_model as model  # noqa: E402


def expect_bubbles(slots, expected):
    found = model.count_bubbles(slots)
    if found != expected:
        raise AssertionError(f"{found} bubbles for {slots}, expected {expected}")


def expect_equal(found, expected, what):
    if found != expected:
        raise AssertionError(f"{what}: {found}, expected {expected}")


def test_sine_table_ends():
    expect_equal(len(model.SINE), 1025, "table length")
    expect_equal(model.SINE[0], 0, "S(0)")
    expect_equal(model.SINE[1], 3, "S(1)")
    expect_equal(model.SINE[512], 1447, "S(512)")
    expect_equal(model.SINE[1023], 2047, "S(1023)")
    expect_equal(model.SINE[1024], 2047, "S(1024)")


def test_rotation_quadrants():
    expect_equal(model.rotation(0), (2047, 0), "phase 0")
    expect_equal(model.rotation(1024), (0, 2047), "phase 1024")
    expect_equal(model.rotation(2048), (-2047, 0), "phase 2048")
    expect_equal(model.rotation(3072), (0, -2047), "phase 3072")


def test_cordic_angles_of_axis_points():
    expect_equal(model.ATAN, [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5], "A[i]")
    expect_equal(model.cordic(1000, 0), (0, 6), "+x axis")
    expect_equal(model.cordic(0, 1000), (1024, 6), "+y axis")
    expect_equal(model.cordic(-1000, 0), (2048, 6), "-x axis")
    expect_equal(model.cordic(0, -1000), (3072, 6), "-y axis")
    expect_equal(model.cordic(1 << 20, 0), (4095, 6745), "+x axis, large")
    expect_equal(model.cordic(0, 0), (1136, 0), "origin")


def test_hand_worked_pixel():
    walk = model.WalkConfig(4, 0, 1000)
    samples = [(0, 0)] * model.PING_SAMPLES
    samples[2] = (1000, -500)
    samples[3] = (1200, 300)
    # r2 = 8*8 + 4*4 + 3*3 = 89, r = 603, n = 2, w = 22, phase = 2355 (q 2, i 307)
    # a = 1068, b = -225, cos = -S(717) = -1824, sin = -S(307) = -929
    expect_equal(model.contribution(1, 2, walk, 0, 0, 3, samples), (-8427, -2273), "pixel (1, 2)")


def test_segment_limit():
    walk = model.WalkConfig(1, 0, 0)
    samples = [(100, 100)] * model.PING_SAMPLES
    expect_equal(model.contribution(0, 0, walk, 0, 0, 2044, samples), (0, 0), "r2 = 2044^2")
    expect_equal(model.contribution(2, 0, walk, -2037, 0, 169, samples), (799, 799), "r2 = 2044^2 - 2")


def test_readout_rounding_and_length():
    expect_equal(model.round12(4095, 1), 2047, "rounding up into saturation")
    expect_equal(model.round12(-4097, 1), -2048, "rounding down to the floor")
    expect_equal(model.round12(-3, 1), -1, "half rounds up")
    expect_equal(model.round12(5000, 0), 2047, "READ_SHIFT 0 saturates")
    expect_equal([model.readout_cycles(stages) for stages in (6, 11, 12)], [4096, 4096, 2048], "READOUT_CYCLES")


def test_footprint_floor_and_serpentine():
    walk = model.WalkConfig(8, model.signed(0x04FC0000, 32) & 0xFFFFFFFF, 0)
    header = model.Header(model.encode_header(0, 0, 0, 0, 5, 0, 2, 0))
    rows = model.footprint_rows(header, walk)
    expect_equal([[col for _, col in row] for row in rows], [[5], [5, 4], [4, 5, 6]], "columns")


def test_bubble_rule_worked_cases():
    expect_bubbles([(6, 9), (6, 10), (6, 11), (7, 10), (7, 9)], 1)
    expect_bubbles([(31, 13), (31, 14), (0, 14), (0, 15)], 0)
    expect_bubbles([(5, 5)] * 6, 0)
    expect_bubbles([(0, 0), (0, 1), (1, 1), (0, 0)], 0)
    expect_bubbles([(0, 0), (1, 1), (2, 2), (3, 3)], 3)
    expect_bubbles([(0, 0), (0, 1), None, (1, 1)], 1)
    expect_bubbles([None, (0, 1), (1, 1), (0, 0)], 0)


def test_wrong_expectation_is_caught():
    try:
        expect_bubbles([(6, 9), (6, 10), (6, 11), (7, 10), (7, 9)], 0)
    except AssertionError:
        return
    raise AssertionError("a wrong bubble count went unnoticed")


def test_malformed_events():
    header = model.encode_header(0, 0, 0, 0, 0, 1, 0, 0)
    script = [("beat", header, 1, 0), ("beat", 0, 0, 0), ("beat", 0, 0, 1),
              ("beat", 0, 0, 1), ("beat", header, 1, 0), ("beat", header, 1, 0), ("idle", 600), ("end",)]
    block, _ = model.run_script(script, model.Corner("middle"))
    expect_equal(block.counters["malformed"], 3, "malformed events")
    expect_equal(block.counters["ping"], 0, "pings walked")


def boundary_of_two_pings(rows):
    footprint = (-64 & 0xFF) | 63 << 8
    script = [("write", model.REG_FOOTPRINT, footprint),
              ("write", model.REG_CONTROL, model.CONTROL_RUN | model.CONTROL_COMMIT)]
    for last in (0, 1):
        script.append(("beat", model.encode_header(0, 0, 0, 0, 0, 0, rows - 1, last), 1, 0))
        script += [("beat", 0, 0, int(k == model.PING_SAMPLES - 1)) for k in range(model.PING_SAMPLES)]
    script += [("wait_tiles", 1), ("end",)]
    result = model.run_case(script)
    return [entry[2] for entry in result.trace if entry[0] == "walk"][1]


def test_ping_boundaries_are_classified_or_refused():
    expect_equal(boundary_of_two_pings(12), "isolated", "384-slot walk")
    expect_equal(boundary_of_two_pings(20), "back-to-back", "640-slot walk")
    try:
        boundary_of_two_pings(16)
    except model.TimingAmbiguity:
        return
    raise AssertionError("a 512-slot walk gave an unambiguous boundary")


def small_ping(last, centre=0):
    script = [("beat", model.encode_header(0, 0, 10, 20, centre, 0, 1, last), 1, 0)]
    script += [("beat", 0, 0, int(k == model.PING_SAMPLES - 1)) for k in range(model.PING_SAMPLES)]
    return script


def run_and_commit():
    return ("write", model.REG_CONTROL, model.CONTROL_RUN | model.CONTROL_COMMIT)


def test_register_set_holds_for_a_tile():
    script = [("write", model.REG_PITCH, 4), run_and_commit()]
    script += small_ping(0) + [("idle", 64), ("write", model.REG_PITCH, 8), run_and_commit()]
    script += small_ping(1) + [("wait_tiles", 1)] + small_ping(1) + [("wait_tiles", 2), ("end",)]
    result = model.run_case(script)
    pitches = [entry[5][0] for entry in result.trace if entry[0] == "walk"]
    expect_equal(pitches, [4, 4, 8], "pitch of each walk")
    loads = [entry[1] for entry in result.trace if entry[0] == "set"]
    expect_equal(loads, [0, 2], "pings that load the set")


def test_changed_set_holds_the_first_ping_until_a_commit():
    script = [("write", model.REG_PITCH, 4), ("write", model.REG_CONTROL, model.CONTROL_RUN)]
    script += small_ping(1) + [("idle", 2000), ("check", model.REG_STATUS, None), run_and_commit(),
                               ("wait_tiles", 1), ("idle", 64), ("check", model.REG_STATUS, None), ("end",)]
    block, _ = model.run_script(script, model.Corner("middle"))
    expect_equal(block.checks, [1 << 3 | model.STATUS_CHANGED, 0], "STATUS before and after the commit")
    expect_equal(block.counters["tile"], 1, "readouts")
    try:
        model.run_script(script[:-7] + [("end",)], model.Corner("middle"))
    except model.ScriptError:
        return
    raise AssertionError("a ping waiting for a commit was taken")


def test_resync_discards_up_to_a_tile_end():
    script = [("idle", 600), ("write", model.REG_CONTROL, model.CONTROL_RESYNC), ("check", model.REG_STATUS, None)]
    script += small_ping(0) + small_ping(1) + [("idle", 800), ("check", model.REG_STATUS, None), run_and_commit()]
    script += small_ping(1) + [("wait_tiles", 1), ("end",)]
    result = model.run_case(script)
    block, _ = model.run_script(script, model.Corner("middle"))
    expect_equal(block.checks, [model.STATUS_RESYNC, 0], "STATUS in and after the discard")
    expect_equal([entry[0] for entry in result.trace if entry[0] in ("discard", "walk", "readout")],
                 ["discard", "discard", "walk", "readout"], "trace")
    expect_equal(block.counters["ping"], 1, "pings walked")
    expect_equal(block.counters["tile"], 1, "readouts")



def sample_ping(last):
    script = [("beat", model.encode_header(0, 0, 10, 20, 0, 0, 1, last), 1, 0)]
    word = model.encode_sample(60, 30, -40, 20)
    script += [("beat", word, 0, int(k == model.PING_SAMPLES - 1)) for k in range(model.PING_SAMPLES)]
    return script


def test_resync_in_mid_tile_clears_the_tile():
    alone = [run_and_commit()] + sample_ping(1) + [("wait_tiles", 1), ("end",)]
    expected = model.run_case(alone)
    cut = [run_and_commit()] + sample_ping(0) + [("wait_held", 0)]
    cut += [("write", model.REG_CONTROL, model.CONTROL_RUN | model.CONTROL_RESYNC)] + sample_ping(1)
    cut += [("idle", 800), ("check", model.REG_STATUS, None)] + sample_ping(1) + [("wait_tiles", 1), ("end",)]
    result = model.run_case(cut)
    block, _ = model.run_script(cut, model.Corner("middle"))
    expect_equal(block.checks, [0], "STATUS after the clear")
    expect_equal([entry[0] for entry in result.trace if entry[0] in ("discard", "walk", "readout")],
                 ["walk", "discard", "walk", "readout"], "trace")
    if not any(tdata >> 16 for tdata, _, _ in expected.beats):
        raise AssertionError("the ping alone reads out as zero")
    differing = sum(1 for mine, theirs in zip(result.beats, expected.beats) if mine != theirs)
    expect_equal(differing, 0, "pixels of the readout after the discard that differ from the ping alone")
    try:
        model.run_case(cut[:cut.index(("idle", 800))] + [("idle", 200), ("check", model.REG_STATUS, None), ("end",)])
    except model.TimingAmbiguity:
        return
    raise AssertionError("a STATUS read during the clear pass was allowed")


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"{test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
