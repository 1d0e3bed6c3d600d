"""Reference model self-checks."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import echo_model as model  # noqa: E402

DEFAULTS = {address: spec[3] for address, spec in model.REGISTERS.items()}


def settings(**changes):
    registers = dict(DEFAULTS)
    for name, value in changes.items():
        registers[model.ADDRESS[name]] = value
    return model.settings_from(registers)


def test_lookahead_equals_two_updates():
    # S = 100.0, k = 4, v0 = v1 = 160: two exact single updates give 7029760
    assert model.baseline_update(6553600, 4, 160, 160, 1, 1) == 7029760


def test_frozen_samples():
    assert model.baseline_update(6553600, 4, 160, 999, 1, 0) == 6799360
    assert model.baseline_update(6553600, 4, 999, 200, 0, 1) == 6963200
    assert model.baseline_update(6553600, 4, 160, 200, 0, 0) == 6553600


def test_hold_off_and_first_word():
    config = settings(holdoff=2)
    words = [(100, 100), (1023, 100), (100, 164), (200, 200)]
    corrected = model.track_baseline(words, [config] * len(words))
    assert corrected == [100, 100, 923, 0, 0, 64, 99, 99]


def test_matched_filter_impulse():
    config = settings()
    filtered = model.matched_filter([64] + [0] * 9, [config] * 5)
    assert filtered == [8, 16, 24, 24, 16, 8, 0, 0, 0, 0]
    assert model.matched_filter([-1, 0], [config]) == [-1, -1]


def test_cfar_threshold():
    config = settings(cfar_scale=32, cfar_offset=-5)
    filtered = [16] * 30
    margin = model.cfar_margin(filtered, [config] * 15)
    # n = 12: 16 reference cells of 16, N = 16, T = 32 - 5
    assert margin[12] == 16 - 27
    # n = 4: lead cells 0 and 1 only, N = (32 + 128) >> 4 = 10, T = 20 - 5
    assert margin[4] == 16 - 15
    assert margin[19] is not None and margin[20] is None


def test_edge_interpolation():
    margin = [-100] * 200
    margin[99], margin[100], margin[105], margin[110], margin[111] = -30, 50, 80, 20, -44
    for n in range(101, 110):
        margin[n] = max(margin[n], 10)
    runs, determined = model.find_echoes(0, 199, margin)
    assert determined and runs == [(100, 110)]
    filtered = [0] * 200
    filtered[104] = 300
    echo = model.measure_echo(100, 110, 0, 199, [100] * 200, filtered, margin)
    assert (echo["lead"], echo["trail"], echo["width"]) == (1590, 1765, 175)
    assert echo["peak"] == 300 and echo["clipped"] == 0


def test_runs_cut_by_shot_edges():
    margin = [5] * 40 + [-1] * 20 + [7] * 40
    runs, _ = model.find_echoes(20, 79, margin)
    assert runs == [(20, 39), (60, 79)]
    assert model.lead_edge(margin, 20, 20) == 0
    assert model.trail_edge(margin, 79, 20, 79) == 16 * 59
    # a crossing exactly at sample e+1 is held at fraction 15
    assert model.trail_edge([9, 0], 0, 0, 5) == 15


def test_clipped_span():
    samples = [100] * 30
    samples[5] = 1023
    # with six taps an output reaches five samples back
    for start, clipped in ((10, 1), (11, 0)):
        margin = [-1] * 30
        margin[start:13] = [1] * (13 - start)
        echo = model.measure_echo(start, 12, 0, 29, samples, [0] * 30, margin)
        assert echo["clipped"] == clipped


def test_walk_correction():
    table = [model.table_data(-3 * i, 5 * i) for i in range(128)]
    clipped = {"clipped": 1, "width": 0x2F5, "peak": 900}
    unclipped = {"clipped": 0, "width": 40, "peak": 900}
    assert model.walk_correction(clipped, table, 4) == (-3 * 47, ("width", 47))
    assert model.walk_correction(unclipped, table, 4) == (5 * 56, ("peak", 56))
    assert model.walk_correction(dict(unclipped, peak=-20), table, 4) == (0, ("peak", 0))
    assert model.walk_correction(dict(unclipped, peak=9000), table, 2)[1] == ("peak", 127)
    assert model.walk_correction(clipped, None, 4) == (0, None)


def test_header_packing():
    word = model.header_word(0x5A, [4, 3, 0, 1], 0b0010, 0b1000, 0, 3, 64)
    assert word == 0x5688_70A0_000D_0000
    assert (model.header_word(0, [0] * 4, 0, 0, 300, 999, 0) >> 18) & 0xFFFF == 0xFFFF


def test_record_packing():
    word = model.record_word(2, 1, 0x33, 1, 0x1234, 0xAB, -2, 1)
    assert word == 0x24CE_2468_157F_FFD0


def test_window_at_shot_start():
    corrected = list(range(1000, 1040))
    words = model.window_samples(corrected, 0, 20, 2)
    assert words[0] == (0xF, 0)
    assert words[1] == (0x3, (1000 << 24) | (1001 << 36))
    assert words[7][0] == 0


def test_record_buffer_overflow():
    # one record every 10 edges from edge 1000, a header after every 16, in a stall from edge 990
    echoes = [{"end_edge": 1000 + 10 * n, "channel": n % 4, "shot": n // 16, "window": 0}
              for n in range(208)]
    shots = [{"end": 1000 + 10 * (16 * n + 15) + 5} for n in range(13)]
    result = {"echoes": echoes, "records": list(range(208)), "header_shots": list(range(13)),
              "headers": [model.header_word(n, [4] * 4, 0, 0, 0, 0, 0) for n in range(13)],
              "kept": [[4] * 4 for _ in range(13)]}
    model.record_drops(result, shots, [(990, 4000)])
    # 194 words are kept: 11 whole shots and 7 records of shot 11, so 25 records are dropped
    assert len(result["records"]) == 183
    assert [(result["headers"][n] >> 26) & 0xFF for n in range(13)] == [25] + [0] * 12
    assert result["kept"][11] == [2, 2, 2, 1] and result["kept"][12] == [0] * 4


def test_reset_pulse_starts_segment():
    # rst_n low at edges 0 to 7, then a pulse before edge 20 that no edge sees
    stim = model.Stimulus(40, None, [0] * 40, [1] * 40, [0] * 8 + [1] * 32, [0] * 40, [], [20])
    segments = model.find_segments(stim)
    assert [(s["release"], s["end"]) for s in segments] == [(8, 20), (20, 40)]
    assert (segments[1]["adc_from"], segments[1]["cmd_from"]) == (24, 25)
    stim.reset_pulses = [5]
    try:
        model.find_segments(stim)
    except model.StimulusError:
        return
    raise AssertionError("a pulse inside the reset was taken")


def test_test_mode_pulse_releases_at_once():
    # the same pulse with test_mode at 1: samples from edge 20, commands from edge 21
    stim = model.Stimulus(40, None, [0] * 40, [1] * 40, [0] * 8 + [1] * 32, [0] * 40, [], [20],
                          test_mode=[1] * 40)
    segments = model.find_segments(stim)
    assert [(s["release"], s["end"]) for s in segments] == [(8, 20), (20, 40)]
    assert [(s["adc_from"], s["cmd_from"]) for s in segments] == [(8, 9), (20, 21)]
    stim.bist_start[30] = 1
    try:
        model.find_segments(stim)
    except model.StimulusError:
        return
    raise AssertionError("a BIST start in test mode was taken")


def test_test_mode_rises_in_held_reset():
    # functional release at edge 4, then rst_n low at edges 20 to 27 with test_mode from edge 24
    rst_n = [0] * 4 + [1] * 16 + [0] * 8 + [1] * 12
    stim = model.Stimulus(40, None, [0] * 40, [1] * 40, rst_n, [0] * 40, [], [],
                          test_mode=[0] * 24 + [1] * 16)
    segments = model.find_segments(stim)
    assert [(s["release"], s["end"]) for s in segments] == [(4, 20), (28, 40)]
    assert [(s["adc_from"], s["cmd_from"]) for s in segments] == [(8, 9), (28, 29)]

    # refuse a switch in the cycle in which rst_n falls
    stim.test_mode = [0] * 20 + [1] * 20
    try:
        model.find_segments(stim)
    except model.StimulusError:
        return
    raise AssertionError("a test_mode switch with rst_n high at the edge before was taken")


def commands(words, edges):
    kinds = model.parse_commands(words)
    return [dict(kind, word=word, latest=edge, earliest=edge, order=order)
            for order, (word, edge, kind) in enumerate(zip(words, edges, kinds))]


def test_faulty_words_counted():
    words = [0xD000_0001, 0xA700_0001, 0xA100_0000, 0x1100_0040,
             model.register_command(0, 2), model.register_data(0x11, 5),
             model.shot_number_command(9)]
    kinds = model.parse_commands(words)
    assert [k["errors"] for k in kinds] == [1, 1, 1, 1, 0, 0, 1]
    assert kinds[6]["commit"] and not kinds[5]["commit"]


def test_pending_commit_waits_for_later_packet():
    first = model.register_packet(0, [("cfar_offset", 100)])
    second = model.register_packet(1, [("cfar_offset", 50), ("holdoff", 3)])
    items = commands(first + second, [100, 101, 150, 151, 300])
    shots, _ = model.replay_commands(items, [200, 900])
    assert shots[0]["registers"][0][0x11] == 256
    assert shots[1]["registers"][0][0x11] == 100
    assert shots[1]["registers"][1][0x03] == 3


def test_commit_lead():
    items = commands(model.register_packet(4, [("holdoff", 7)]), [90, 92])
    assert model.replay_commands(items, [100])[0][0]["registers"][2][0x03] == 7
    items = commands(model.register_packet(4, [("holdoff", 7)]), [90, 101])
    shots = model.replay_commands(items, [100, 787])[0]
    assert [s["registers"][2][0x03] for s in shots] == [16, 7]


def test_swap_only_after_complete_table():
    table_a = model.table_packet(2, [(i, 0) for i in range(128)])
    table_b = model.table_packet(2, [(i + 500, 0) for i in range(128)])
    register = model.register_packet(2, [("peak_shift", 1)])
    words = table_a + register + table_b[:40] + register
    edges = list(range(10, 10 + len(words)))
    edges[len(table_a):] = [edge + 700 for edge in edges[len(table_a):]]
    edges[len(table_a) + 2:] = [edge + 700 for edge in edges[len(table_a) + 2:]]
    shots, errors = model.replay_commands(commands(words, edges), [500, 1200, 2100])
    assert shots[0]["tables"][2][5] == 5 and shots[0]["tables"][0] is None
    assert shots[1]["tables"][2][5] == 5
    assert shots[2]["tables"][2][5] == 5
    assert len(errors) == 1


def test_shot_numbers():
    items = commands([model.shot_number_command(254)], [50])
    shots, _ = model.replay_commands(items, [10, 100, 800, 1500])
    assert [s["number"] for s in shots] == [0, 254, 255, 0]


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name, flush=True)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error), flush=True)
    print("%d of %d model tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
