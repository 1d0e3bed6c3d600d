#!/usr/bin/env python3
"""Stimulus and expected output for the echo channel partition test."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import echo_model as model  # noqa: E402

RESET_EDGES = 5
FIRST_EDGE = RESET_EDGES
TAIL_WORDS = 400

# Shot lengths in words; a length below 687 ends at the next shot's marker
SHOT_LENGTHS = [687, 687, 400, 687, 687, 687, 250, 687, 687, 687, 687, 687]
IDLE_AFTER = {4: 15}

# Bank releases of these shots wait until the summary of shot HOLD_UNTIL
HOLD_SHOTS = (3, 4, 5)
HOLD_UNTIL = 9

# Words from the marked ADC word to the last configuration edge it takes
COMMIT_REACH = 2

KIND_REGISTER = 0
KIND_TABLE = 1
KIND_COMMIT = 2
KIND_SUSPEND = 3


def build_samples(rng, shots, words):
    samples = [0] * (2 * words)
    ambient = 100.0
    for n in range(2 * words):
        ambient += rng.uniform(-0.05, 0.05)
        ambient = min(max(ambient, 70.0), 130.0)
        samples[n] = int(ambient + rng.randint(-3, 3))
    pulses = []
    for number, (start, length) in enumerate(shots):
        first = 2 * start
        last = first + 2 * length - 1
        places = [first + rng.randint(0, 6), last - rng.randint(0, 8)]
        places += [rng.randint(first + 20, last - 20) for _ in range(rng.randint(0, 6))]
        if number == 5:
            # Four close echoes to fill the record queue and the lost bit
            base = rng.randint(first + 200, last - 200)
            places += [base + 14 * i for i in range(6)]
        for centre in places:
            amplitude = rng.choice([rng.randint(150, 600), rng.randint(600, 1400)])
            width = rng.randint(1, 8)
            pulses.append((centre, amplitude, width))
    for centre, amplitude, width in pulses:
        for n in range(centre - 3 * width, centre + 3 * width + 1):
            if 0 <= n < len(samples):
                shape = max(0.0, 1.0 - abs(n - centre) / (1.5 * width + 0.5))
                samples[n] += int(amplitude * shape)
    return [min(max(s, 0), 1023) for s in samples]


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    out = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "build", "channel", "echo_channel")
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)

    # Lay out the shots
    shots = []
    word = 20
    for number, length in enumerate(SHOT_LENGTHS):
        shots.append((word, length))
        word += length + IDLE_AFTER.get(number, 0)
    words = word + TAIL_WORDS
    edges = FIRST_EDGE + words
    samples = build_samples(rng, shots, words)
    shot_edge = [FIRST_EDGE + start for start, _ in shots]
    print("gen_echo_channel: %d shots, %d words, %d edges" % (len(shots), words, edges))

    # Configuration bus words: edge -> (kind, addr, data)
    bus = {}

    def put(edge, kind, addr, data):
        while edge in bus:
            edge += 1
        bus[edge] = (kind, addr, data)
        return edge

    def register_packet(edge, writes, commit=True, swap=0):
        edge = put(edge, KIND_SUSPEND, 0, 0)
        for address, value in writes:
            edge = put(edge + 1, KIND_REGISTER, address, value)
        if commit:
            edge = put(edge + 1, KIND_COMMIT, 0, swap)
        return edge

    tables = []

    def table_packet(edge, entries):
        edge = put(edge, KIND_SUSPEND, 0, 0)
        for index, (width_value, peak_value) in enumerate(entries):
            edge = put(edge + 2, KIND_TABLE, index, model.table_data(width_value, peak_value))
        return put(edge + 1, KIND_COMMIT, 0, 1)

    def random_table():
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(128)]

    # Settings of the shots, each packet well clear of the shot starts
    table_packet(shot_edge[0] + 100, random_table())
    register_packet(shot_edge[2] - 300, [(0x11, 200), (0x12, 3), (0x04, 0xFA), (0x05, 20), (0x02, 40)])
    register_packet(shot_edge[3] - 200, [(0x03, 5)], commit=False)
    register_packet(shot_edge[3] - 150, [(0x00, 4), (0x10, 40)])
    table_packet(shot_edge[4] + 100, random_table())
    register_packet(shot_edge[6] - 100, [(0x7F, 200)])
    register_packet(shot_edge[7] - 100, [(0x13, 0), (0x12, 12)])
    register_packet(shot_edge[8] - 100, [(0x13, 1), (0x01, 2), (0x11, 0xFF80)])
    table_packet(shot_edge[9] + 100, random_table())
    register_packet(shot_edge[9] + 300, [(0x10, 60)], commit=False)
    table_packet(shot_edge[9] + 320, random_table())

    # Replay the bus as the partition takes it
    registers = {address: spec[3] for address, spec in model.REGISTERS.items()}
    staged = dict(registers)
    staged_shot = None
    pending = False
    swap_armed = False
    halves = [[None] * 128, [None] * 128]
    active = 0
    loaded = False
    number = -1
    shot_config = []
    shot_table = []
    shot_numbers = []
    bus_edges = sorted(bus)
    position = 0
    for k, edge in enumerate(shot_edge):
        load_edge = edge + COMMIT_REACH
        while position < len(bus_edges) and bus_edges[position] <= load_edge:
            kind, addr, data = bus[bus_edges[position]]
            position += 1
            if kind == KIND_REGISTER:
                if addr == 0x7F:
                    staged_shot = data & 0xFF
                elif addr in staged:
                    staged[addr] = data & ((1 << model.REGISTERS[addr][1]) - 1)
            elif kind == KIND_TABLE:
                halves[1 - active][addr] = data
            elif kind == KIND_COMMIT:
                pending = True
                swap_armed = swap_armed or bool(data & 1)
            else:
                pending = False
        if pending:
            registers = dict(staged)
            if swap_armed:
                active = 1 - active
                loaded = True
            if staged_shot is not None:
                number = staged_shot - 1
                staged_shot = None
            pending = False
            swap_armed = False
        number = (number + 1) & 0xFF
        shot_numbers.append(number)
        shot_config.append(model.settings_from(registers))
        shot_table.append(list(halves[active]) if loaded else None)
    for edge in bus_edges[position:]:
        kind, addr, data = bus[edge]
        if kind == KIND_TABLE:
            halves[1 - active][addr] = data

    # Configuration of every word: its own shot's, or the last shot's when idle
    reset_settings = model.settings_from({a: s[3] for a, s in model.REGISTERS.items()})
    settings = [reset_settings] * words
    for k, (start, length) in enumerate(shots):
        stop = shots[k + 1][0] if k + 1 < len(shots) else words
        settings[start:stop] = [shot_config[k]] * (stop - start)

    pairs = [(samples[2 * w], samples[2 * w + 1]) for w in range(words)]
    x, corrected, filtered, margin = model.channel_model(pairs, settings)

    # Ring banks under the release rule of the bench
    banks = []
    allocations = 0
    for k in range(len(shots)):
        in_use = 0
        if k > 0 and banks[k - 1] is not None:
            in_use += 1
        for j in range(k - 1):
            if j in HOLD_SHOTS and banks[j] is not None and k <= HOLD_UNTIL + 1:
                in_use += 1
        if in_use < 4:
            banks.append(allocations % 4)
            allocations += 1
        else:
            banks.append(None)

    records = []
    summaries = []
    ring = []
    for k, (start, length) in enumerate(shots):
        first = 2 * start
        last = first + 2 * length - 1
        runs, _ = model.find_echoes(first, last, margin)
        echoes = [model.measure_echo(s, e, first, last, x, filtered, margin) for s, e in runs]
        config = shot_config[k]
        window = int(banks[k] is not None and config["window_enable"] == 1)
        for index, echo in enumerate(echoes[:4]):
            correction, _source = model.walk_correction(echo, shot_table[k], config["peak_shift"])
            time = (echo["lead"] - correction) & 0xFFFF
            word = model.record_word(0, index, shot_numbers[k], echo["clipped"], time,
                                     echo["width"], echo["peak"], window)
            ws = echo["start"] >> 1
            low = max(ws - 4, 0)
            high = min(ws + 11, length - 1)
            before = max(4 - ws, 0)
            present = high - low + 1
            after = echo["end"] + 1 if echo["end"] < 2 * length - 1 else 2 * length - 1
            records.append((word, before, present, FIRST_EDGE + start + (after >> 1)))
            if window:
                for w in range(low, high + 1):
                    y0 = corrected[2 * (start + w)] & 0xFFF
                    y1 = corrected[2 * (start + w) + 1] & 0xFFF
                    ring.append((y1 << 12) | y0)
        lost = int(len(echoes) > 4)
        dropped = int(banks[k] is None)
        summaries.append((shot_numbers[k], min(len(echoes), 4), dropped, lost, banks[k] or 0))

    # Per-edge stimulus: rst_n, adc_shot, adc_data, cfg bus, rec_ready
    with open(os.path.join(out, "stim.hex"), "w") as f:
        f.write("// generated by tests/unit/channel/gen_echo_channel.py, do not edit\n")
        ready_low = 0
        for edge in range(edges):
            value = 0
            if edge >= RESET_EDGES:
                value |= 1
                w = edge - FIRST_EDGE
                value |= int(edge in shot_edge) << 1
                value |= (samples[2 * w] | (samples[2 * w + 1] << 10)) << 2
            if edge in bus:
                kind, addr, data = bus[edge]
                value |= (1 << 22) | (kind << 23) | (addr << 25) | (data << 32)
            if ready_low == 0 and rng.random() < 0.02:
                ready_low = rng.randint(1, 3)
            if ready_low:
                ready_low -= 1
            else:
                value |= 1 << 62
            f.write("%016x\n" % value)

    with open(os.path.join(out, "records.hex"), "w") as f:
        f.write("// generated by tests/unit/channel/gen_echo_channel.py, do not edit\n")
        for word, before, present, edge in records:
            f.write("%08x%02x%02x%016x\n" % (edge, before, present, word))
    with open(os.path.join(out, "summaries.hex"), "w") as f:
        f.write("// generated by tests/unit/channel/gen_echo_channel.py, do not edit\n")
        for shot, count, dropped, lost, bank in summaries:
            f.write("%02x%x%x%x%x\n" % (shot, count, dropped, lost, bank))
    with open(os.path.join(out, "ring.hex"), "w") as f:
        f.write("// generated by tests/unit/channel/gen_echo_channel.py, do not edit\n")
        for value in ring:
            f.write("%06x\n" % value)
    with open(os.path.join(out, "params.hex"), "w") as f:
        f.write("// generated by tests/unit/channel/gen_echo_channel.py, do not edit\n")
        for value in (edges, len(records), len(summaries), len(ring), HOLD_UNTIL,
                      sum(1 << s for s in HOLD_SHOTS)):
            f.write("%08x\n" % value)
    windows = sum(1 for r in records if (r[0] >> 4) & 1)
    print("gen_echo_channel: %d records, %d with windows, %d ring words, %d summaries, drops at %s"
          % (len(records), windows, len(ring), len(summaries),
             [k for k, b in enumerate(banks) if b is None]))


if __name__ == "__main__":
    main()
