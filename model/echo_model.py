"""Echo engine reference model."""

from dataclasses import dataclass, field

WORDS_PER_SHOT = 687
TAPS = 6
FULL_SCALE = 1023
TABLE_ENTRIES = 128
RING_BANKS = 4
WINDOW_BUFFER_SHOTS = 2
SHOT_WINDOWS = 16
RECORD_BUFFER_WORDS = 256
# Records are dropped once this many words wait in the record buffer, which
# keeps 64 places for headers; the output register and its spare hold two more.
RECORD_LIMIT = 192
OUTPUT_SLOTS = 2
CHANNELS = 4

# Timing assumptions, in clock edges
ADC_AFTER_RELEASE = 4
CMD_AFTER_RELEASE = 5
# With test_mode at 1, rst_n drives every reset root directly, so the first edge
# with rst_n high takes samples and the next one can take a command word.
TEST_ADC_AFTER_RELEASE = 0
TEST_CMD_AFTER_RELEASE = 1
COMMIT_LEAD = 8

# March C- makes ten passes over 256 words on port A and then on port B, so a
# run cannot be shorter than 5,120 cycles. The functional logic is taken to
# stop within 16 edges of bist_start and to restart within 16 edges of the end.
BIST_HOLD_DELAY = 16
BIST_RUN_MIN = 5120
BIST_RUN_MAX = 5200
BIST_RELEASE_DELAY = 16

# A header takes its error count, and a shot's ring bank is released, within
# these spans after the shot's last word while echo_ready is mostly high.
HEADER_SAMPLE = (-8, 250)
BANK_RELEASE = (8, 400)
DRAIN_MARGIN = 300
LONG_STALL = 64

# A record or header reaches the framer within this span after the edge of its
# last sample word; words of other channels closer than ORDER_MARGIN may merge
# in either order.
MERGE_LATENCY = (20, 40)
ORDER_MARGIN = 8

# Acceptance of command words: one a cycle, table data every second cycle,
# with slack for a slower decoder.
COMMAND_SLACK = 40
CONTROL_OVERHEAD = 3
RELEASE_OVERHEAD = 8
TABLE_PAUSE = (-2, 36)

# Registers: address -> (name, width, signed, reset value)
REGISTERS = {
    0x00: ("ambient_shift", 4, False, 6),
    0x01: ("undershoot_shift", 4, False, 4),
    0x02: ("undershoot_level", 10, False, 0),
    0x03: ("holdoff", 8, False, 16),
    0x04: ("coeff_0", 8, True, 8),
    0x05: ("coeff_1", 8, True, 16),
    0x06: ("coeff_2", 8, True, 24),
    0x07: ("coeff_3", 8, True, 32),
    0x10: ("cfar_scale", 8, False, 48),
    0x11: ("cfar_offset", 16, True, 256),
    0x12: ("peak_shift", 4, False, 4),
    0x13: ("window_enable", 1, False, 1),
}
ADDRESS = {name: address for address, (name, *_rest) in REGISTERS.items()}


class StimulusError(Exception):
    """The stimulus leaves the expected output open."""


@dataclass
class Stimulus:
    edges: int
    samples: list
    shot: list
    ready: list
    rst_n: list
    bist_start: list
    commands: list = field(default_factory=list)
    # edges before which rst_n pulses low for less than a clock period
    reset_pulses: list = field(default_factory=list)
    # test_mode at each edge, 0 where the list is empty; scan_en stays 0
    test_mode: list = field(default_factory=list)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Command words

def shot_number_command(number):
    return 0x9000_0000 | (number & 0xFF)


def register_command(target, count):
    return 0xA000_0000 | (target << 24) | (count & 0xFF)


def register_data(address, value):
    return ((address & 0x7F) << 24) | (value & 0xFF_FFFF)


def table_command(target):
    return 0xB000_0000 | (target << 24)


def table_data(width_correction, peak_correction):
    return ((peak_correction & 0x7FFF) << 15) | (width_correction & 0x7FFF)


def register_packet(target, writes):
    words = [register_command(target, len(writes))]
    words += [register_data(ADDRESS.get(name, name), value) for name, value in writes]
    return words


def table_packet(target, entries):
    return [table_command(target)] + [table_data(w, p) for w, p in entries]


# Output words

def record_word(channel, echo, shot, clipped, time, width, peak, window):
    return ((channel << 60) | (echo << 58) | (shot << 50) | (clipped << 49)
            | ((time & 0xFFFF) << 33) | (width << 21) | ((peak & 0xFFFF) << 5)
            | (window << 4))


def header_word(shot, records, dropped, lost, overflow, errors, words):
    counts = 0
    for channel, count in enumerate(records):
        counts |= count << (3 * channel)
    return ((1 << 62) | (shot << 54) | (counts << 42) | (dropped << 38)
            | (lost << 34) | (min(overflow, 255) << 26)
            | (min(errors, 255) << 18) | (words << 10))


def window_word(channel, echo, index, absent, samples):
    return ((2 << 62) | (channel << 60) | (echo << 58) | (index << 55)
            | (absent << 51) | samples)


# Channel signal processing

def settings_from(registers):
    coeff = [signed(registers[0x04 + i], 8) for i in range(TAPS // 2)]
    return {
        "ambient_shift": min(max(registers[0x00], 1), 8),
        "undershoot_shift": min(max(registers[0x01], 1), 8),
        "undershoot_level": registers[0x02],
        "holdoff": registers[0x03],
        "taps": coeff + coeff[::-1],
        "cfar_scale": registers[0x10],
        "cfar_offset": signed(registers[0x11], 16),
        "peak_shift": registers[0x12],
        "window_enable": registers[0x13],
    }


def baseline_update(state, shift, v0, v1, e0, e1):
    if e0 and e1:
        return (state - (state >> (shift - 1)) + (state >> (2 * shift))
                + (v0 << (16 - shift)) - (v0 << (16 - 2 * shift))
                + (v1 << (16 - shift)))
    if e0:
        return state - (state >> shift) + (v0 << (16 - shift))
    if e1:
        return state - (state >> shift) + (v1 << (16 - shift))
    return state


def track_baseline(words, settings):
    corrected = []
    ambient = undershoot = hold = 0
    for index, (x0, x1) in enumerate(words):
        config = settings[index]
        corrected.append(x0 - (ambient >> 16) + (undershoot >> 16))
        corrected.append(x1 - (ambient >> 16) + (undershoot >> 16))

        # freeze the ambient at full scale and for the hold-off after it
        enables = []
        for sample in (x0, x1):
            if sample == FULL_SCALE:
                hold = config["holdoff"]
                enables.append(0)
            elif hold > 0:
                hold -= 1
                enables.append(0)
            else:
                enables.append(1)

        if index == 0:
            ambient = x1 << 16
        else:
            ambient = baseline_update(ambient, config["ambient_shift"], x0, x1, *enables)
        level = config["undershoot_level"]
        undershoot = baseline_update(
            undershoot, config["undershoot_shift"],
            level if x0 == FULL_SCALE else 0, level if x1 == FULL_SCALE else 0, 1, 1)
        assert 0 <= ambient < 1 << 26 and 0 <= undershoot < 1 << 26
    return corrected


def matched_filter(corrected, settings):
    filtered = []
    for n in range(len(corrected)):
        taps = settings[n >> 1]["taps"]
        total = 0
        for i in range(TAPS):
            if n - i >= 0:
                total += taps[i] * corrected[n - i]
        filtered.append(total >> 6)
        assert -(1 << 15) <= filtered[-1] < 1 << 15
    return filtered


def cfar_margin(filtered, settings):
    """g[n] = f[n] - T[n], or None where the lagging cells are not yet known."""
    prefix = [0]
    for value in filtered:
        prefix.append(prefix[-1] + value)
    margin = []
    count = len(filtered)
    for n in range(count):
        if n + 10 >= count:
            margin.append(None)
            continue
        low = max(n - 10, 0)
        lead = prefix[n - 2] - prefix[low] if n - 3 >= 0 else 0
        lag = prefix[n + 11] - prefix[n + 3]
        noise = (lead + lag) >> 4
        config = settings[n >> 1]
        threshold = ((noise * config["cfar_scale"]) >> 4) + config["cfar_offset"]
        margin.append(filtered[n] - threshold)
    return margin


def lead_edge(margin, start, first):
    if start == first:
        return 0
    before, at = margin[start - 1], margin[start]
    return 16 * (start - first - 1) + (16 * -before) // (at - before)


def trail_edge(margin, end, first, last):
    if end == last:
        return 16 * (end - first)
    at, after = margin[end], margin[end + 1]
    return 16 * (end - first) + min((16 * at) // (at - after), 15)


def find_echoes(first, last, margin):
    """Runs of g > 0 within samples first..last; stops where g is unknown."""
    runs = []
    start = None
    for n in range(first, last + 1):
        if margin[n] is None:
            return runs, False
        if margin[n] > 0:
            if start is None:
                start = n
        elif start is not None:
            runs.append((start, n - 1))
            start = None
    if start is not None:
        runs.append((start, last))
    return runs, True


def measure_echo(start, end, first, last, samples, filtered, margin):
    lead = lead_edge(margin, start, first)
    trail = trail_edge(margin, end, first, last)
    hazards = []
    low = max(start - TAPS + 1, 0)
    return {
        "start": start - first,
        "end": end - first,
        "lead": lead,
        "trail": trail,
        "width": min(trail - lead, 4095),
        "peak": max(filtered[start:end + 1]),
        "clipped": int(any(samples[m] == FULL_SCALE for m in range(low, end + 1))),
        "hazards": hazards,
    }


def walk_correction(echo, table, peak_shift):
    if table is None:
        return 0, None
    if echo["clipped"]:
        index = min(echo["width"] >> 4, 127)
        entry, curve = table[index], "width"
    else:
        index = min(max(echo["peak"], 0) >> peak_shift, 127)
        entry, curve = table[index], "peak"
    if entry is None:
        raise StimulusError("walk-table entry %d of an undefined half is read" % index)
    value = entry & 0x7FFF if curve == "width" else (entry >> 15) & 0x7FFF
    return signed(value, 15), (curve, index)


def window_samples(corrected, base, length, start):
    """The eight words of a window as (absent, samples) pairs."""
    first_word = (start >> 1) - 4
    words = []
    for index in range(8):
        absent = 0
        data = 0
        for i in range(4):
            position = 4 * index + i
            word = first_word + (position >> 1)
            if 0 <= word < length:
                value = corrected[base + 2 * word + (position & 1)]
            else:
                absent |= 1 << i
                value = 0
            data |= (value & 0xFFF) << (12 * i)
        words.append((absent, data))
    return words


# Segments: stretches of functional operation between resets

def find_segments(stim):
    if stim.rst_n[0]:
        raise StimulusError("the stimulus must begin in reset")
    pulses = set(stim.reset_pulses)
    if any(not 0 < edge < stim.edges or not stim.rst_n[edge] for edge in pulses):
        raise StimulusError("a reset pulse must fall before an edge with rst_n high")
    test_mode = list(stim.test_mode) or [0] * stim.edges
    for edge in range(1, stim.edges):
        if test_mode[edge] != test_mode[edge - 1] and (stim.rst_n[edge] or stim.rst_n[edge - 1]):
            raise StimulusError("test_mode changes at edge %d outside a held reset" % edge)
    segments = []
    edge = 0
    dead_from = 0
    while edge < stim.edges:
        if not stim.rst_n[edge]:
            edge += 1
            continue
        # a reset pulse before an edge ends the segment there, and that edge starts the next one
        release = edge
        end = release + 1
        while end < stim.edges and stim.rst_n[end] and end not in pulses:
            end += 1

        # take the release timing from test_mode at the release edge
        adc_after, cmd_after = ADC_AFTER_RELEASE, CMD_AFTER_RELEASE
        if test_mode[release]:
            adc_after, cmd_after = TEST_ADC_AFTER_RELEASE, TEST_CMD_AFTER_RELEASE
            # test_mode also bypasses the BIST hold at every reset root
            if any(stim.bist_start[release:end]):
                raise StimulusError("BIST is not modelled with test_mode at 1")
        segment = {
            "release": release, "offers_from": dead_from,
            "adc_from": release + adc_after, "adc_late": release + adc_after,
            "cmd_from": release + cmd_after,
            "cmd_late": release + cmd_after + RELEASE_OVERHEAD,
            "end": end, "cut": end < stim.edges, "bist": None, "test_mode": test_mode[release],
        }
        starts = [e for e in range(release, end) if stim.bist_start[e]]
        while starts:
            bist = starts[0]
            if bist < segment["adc_from"] + 1:
                raise StimulusError("BIST start at edge %d too close to a reset" % bist)
            segment["end"] = bist
            segment["cut"] = True
            segment["bist"] = bist
            segments.append(segment)
            done = bist + BIST_RUN_MAX + BIST_RELEASE_DELAY
            if done >= end:
                raise StimulusError("BIST at edge %d is cut by a reset or the end" % bist)
            segment = {
                "release": bist + BIST_RUN_MIN, "offers_from": bist,
                "adc_from": bist + BIST_RUN_MIN, "adc_late": done,
                "cmd_from": bist + BIST_RUN_MIN + 1, "cmd_late": done + 1 + RELEASE_OVERHEAD,
                "end": end, "cut": end < stim.edges, "bist": None, "after_bist": bist,
                "test_mode": 0,
            }
            if any(bist + BIST_RUN_MIN < e <= done for e in starts):
                raise StimulusError("BIST start near the end of the run at edge %d" % bist)
            starts = [e for e in starts if e > done]
        segments.append(segment)
        dead_from = end
        edge = end
    return segments


def shot_starts(stim, segment, adc_from):
    return [e for e in range(adc_from, segment["end"]) if stim.shot[e]]


def long_stalls(stim, segment):
    stalls = []
    edge = segment["release"]
    while edge < segment["end"]:
        if stim.ready[edge]:
            edge += 1
            continue
        low = edge
        while edge < segment["end"] and not stim.ready[edge]:
            edge += 1
        if edge - low >= LONG_STALL:
            stalls.append((low, edge))
    return stalls


# Command stream

def parse_commands(words):
    """Kind of each word in stream order: the decoder's view, without timing."""
    kinds = []
    packet = None
    for word in words:
        info = {"control": False, "commit": False, "errors": 0, "table_data": False}
        if word >> 31:
            info["control"] = True
            if packet is not None:
                info["errors"] += 1
                packet = None
            opcode = (word >> 28) & 7
            target = (word >> 24) & 0xF
            if opcode == 1:
                info.update(kind="shot_number", commit=True, valid=True)
            elif opcode == 2 and target <= 4 and word & 0xFF:
                packet = {"kind": "register", "target": target, "left": word & 0xFF, "done": 0}
                info.update(kind="register", valid=True)
            elif opcode == 3 and target <= 4:
                packet = {"kind": "table", "target": target, "left": TABLE_ENTRIES, "done": 0}
                info.update(kind="table", valid=True)
            else:
                info.update(kind="malformed", valid=False)
                info["errors"] += 1
        elif packet is None:
            info.update(kind="stray", valid=False)
            info["errors"] += 1
        else:
            info.update(kind=packet["kind"] + "_data", valid=True, target=packet["target"],
                        entry=packet["done"])
            info["table_data"] = packet["kind"] == "table"
            packet["done"] += 1
            packet["left"] -= 1
            if packet["left"] == 0:
                info["commit"] = True
                info["complete_table"] = packet["kind"] == "table"
                packet = None
        kinds.append(info)
    return kinds


def table_pause(edge, starts):
    for start in starts:
        if start + TABLE_PAUSE[0] <= edge <= start + TABLE_PAUSE[1]:
            return start + TABLE_PAUSE[1] + 1
    return None


def schedule_commands(stim, segments):
    """Acceptance interval of each command word: (segment, earliest, latest)."""
    schedule = []
    groups = {}
    offers = [offer for _word, offer in stim.commands]
    if any(later < earlier for earlier, later in zip(offers, offers[1:])):
        raise StimulusError("command words must be offered in edge order")
    for order, (word, offer) in enumerate(stim.commands):
        index = None
        for number, segment in enumerate(segments):
            if segment["offers_from"] <= offer < segment["end"]:
                index = number
        if index is None:
            raise StimulusError("command %d offered outside every segment" % order)
        bist = segments[index].get("after_bist")
        if bist is not None and offer <= bist + BIST_HOLD_DELAY:
            raise StimulusError("command %d offered as the BIST starts" % order)
        groups.setdefault(index, []).append(order)

    for index, orders in sorted(groups.items()):
        segment = segments[index]
        starts = shot_starts(stim, segment, segment["adc_from"])
        kinds = parse_commands([stim.commands[o][0] for o in orders])
        early = late = None
        table_early = table_late = None
        for order, kind in zip(orders, kinds):
            offer = stim.commands[order][1]
            earliest = max(offer, segment["cmd_from"])
            pessimistic = max(offer + 1, segment["cmd_late"])
            if early is not None:
                earliest = max(earliest, early + 1)
                pessimistic = max(pessimistic, late + 1)
            if kind["control"]:
                pessimistic += CONTROL_OVERHEAD
            if kind["table_data"]:
                if table_early is not None and kind["entry"] > 0:
                    earliest = max(earliest, table_early + 2)
                    pessimistic = max(pessimistic, table_late + 2)
                else:
                    pessimistic += 1
                pushed = table_pause(pessimistic, starts)
                while pushed is not None:
                    pessimistic = pushed
                    pushed = table_pause(pessimistic, starts)
                table_early, table_late = earliest, pessimistic
            early, late = earliest, pessimistic
            latest = pessimistic + COMMAND_SLACK
            if latest >= segment["end"]:
                raise StimulusError("command %d cannot be taken before its segment ends" % order)
            schedule.append({"order": order, "segment": index, "earliest": earliest,
                             "latest": latest, "word": stim.commands[order][0], **kind})
    schedule.sort(key=lambda item: item["order"])
    return schedule


def overlaps(low, high, window):
    return low <= window[1] and high >= window[0]


def replay_commands(commands, starts):
    """Apply accepted words and shot starts in edge order; return each shot's state."""
    registers = {address: spec[3] for address, spec in REGISTERS.items()}
    staging = [dict(registers) for _ in range(CHANNELS)]
    working = [dict(registers) for _ in range(CHANNELS)]
    standby = [[None] * TABLE_ENTRIES for _ in range(CHANNELS)]
    active = [None] * CHANNELS
    swap = [False] * CHANNELS
    staged_number = None
    unapplied = False
    armed_edge = None
    number = None
    shots = []
    errors = []

    events = [(c["latest"], 0, c) for c in commands] + [(t, 1, t) for t in starts]
    events.sort(key=lambda item: (item[0], item[1]))
    for edge, kind, item in events:
        if kind == 1:
            if unapplied and armed_edge is not None and armed_edge <= edge - COMMIT_LEAD:
                working = [dict(s) for s in staging]
                for channel in range(CHANNELS):
                    if swap[channel]:
                        old = active[channel]
                        active[channel] = list(standby[channel])
                        standby[channel] = list(old) if old else [None] * TABLE_ENTRIES
                        swap[channel] = False
                if staged_number is not None:
                    number = staged_number - 1
                    staged_number = None
                unapplied = False
            number = 0 if number is None else (number + 1) & 0xFF
            shots.append({"edge": edge, "number": number,
                          "registers": [dict(w) for w in working],
                          "tables": [list(a) if a else None for a in active]})
            continue

        word = item["word"]
        if item["errors"]:
            errors.append((edge, item["errors"], item))
        if item["control"] and item["valid"]:
            armed_edge = None
        targets = range(CHANNELS) if item.get("target") == 4 else [item.get("target")]
        if item["kind"] == "register_data":
            address = (word >> 24) & 0x7F
            if address in REGISTERS:
                width = REGISTERS[address][1]
                for channel in targets:
                    staging[channel][address] = word & ((1 << width) - 1)
        elif item["kind"] == "table_data":
            for channel in targets:
                standby[channel][item["entry"]] = word & 0x3FFF_FFFF
        elif item["kind"] == "shot_number":
            staged_number = word & 0xFF
        if item["commit"]:
            unapplied = True
            armed_edge = edge
            if item.get("complete_table"):
                for channel in targets:
                    swap[channel] = True
    return shots, errors


# Segment model

def segment_words(stim, segment, adc_from):
    words = []
    for edge in range(adc_from, segment["end"]):
        row = []
        for channel in range(CHANNELS):
            row.append((stim.samples[channel][2 * edge], stim.samples[channel][2 * edge + 1]))
        words.append(row)
    return words


def shot_layout(starts, adc_from, end):
    shots = []
    for number, start in enumerate(starts):
        stop = start + WORDS_PER_SHOT
        if number + 1 < len(starts):
            stop = min(stop, starts[number + 1])
        complete = stop <= end
        length = min(stop, end) - start
        shots.append({"start": start, "word": start - adc_from, "length": length,
                      "complete": complete, "end": start + length - 1})
    return shots


def bank_plan(shots, stalls, window_counts, enables, ready):
    """Ring bank of every shot and channel, under the stall model."""
    stall_of = []
    for shot in shots:
        inside = [s for s in stalls if s[0] <= shot["end"] < s[1]]
        stall_of.append(inside[0] if inside else None)

    # short stalls must leave the stream free half of the time after a shot
    for number, shot in enumerate(shots):
        if stall_of[number] is None and shot["complete"]:
            span = ready[shot["end"]:shot["end"] + BANK_RELEASE[1]]
            if 2 * sum(span) < len(span):
                raise StimulusError("echo_ready is low too often after shot %d" % number)

    # check that no stall begins or ends near a shot end
    for shot in shots:
        for low, high in stalls:
            for edge in (low, high):
                if shot["end"] + HEADER_SAMPLE[0] <= edge <= shot["end"] + BANK_RELEASE[1]:
                    raise StimulusError("stall edge %d too close to the end of a shot" % edge)

    # stalled output must drain before the next shot
    drains = {}
    for stall in stalls:
        words = 0
        for number, shot in enumerate(shots):
            if stall[0] - BANK_RELEASE[1] <= shot["end"] and shot["start"] < stall[1]:
                words += 1 + sum(window_counts[number]) * 9
        drains[stall] = words + DRAIN_MARGIN

    # a shot without windows frees its banks at its summary, unless window jobs of
    # other shots are held up by a stall ahead of it
    for stall in stalls:
        near = [number for number, shot in enumerate(shots)
                if stall[0] - BANK_RELEASE[1] <= shot["end"]
                and shot["start"] < stall[1] + drains[stall]]
        flags = {enables[number][c] for number in near for c in range(CHANNELS)}
        if len(flags) > 1:
            raise StimulusError("windows disabled in some shots around the stall at edge %d"
                                % stall[0])

    banks = []
    release = []
    buffered = {}
    for number, shot in enumerate(shots):
        row = []
        for channel in range(CHANNELS):
            if not enables[number][channel]:
                row.append(None)
                continue
            in_use = 0
            unsure = []
            for older in range(number):
                if banks[older][channel] is None or not banks[older][channel]:
                    continue
                low, high = release[older]
                if high < shot["start"]:
                    continue
                if low > shot["start"]:
                    in_use += 1
                    continue
                unsure.append(older)
            # a bank whose release may fall either side of the start matters only
            # when it decides whether one of the four is free
            if unsure and in_use < RING_BANKS <= in_use + len(unsure):
                raise StimulusError("bank of shot %d may or may not be free at shot %d"
                                    % (unsure[0], number))
            row.append(in_use < RING_BANKS)
        banks.append(row)

        stall = stall_of[number]
        if stall is None:
            release.append((shot["end"] + BANK_RELEASE[0], shot["end"] + BANK_RELEASE[1]))
            continue
        if not any(row):
            release.append((shot["end"], shot["end"]))
            continue
        count = buffered.get(stall, 0)
        if sum(window_counts[number][c] for c in range(CHANNELS) if row[c]) != SHOT_WINDOWS:
            raise StimulusError("shot %d ends in a stall without 16 windows" % number)
        if count < WINDOW_BUFFER_SHOTS:
            buffered[stall] = count + 1
            release.append((shot["end"] + BANK_RELEASE[0], shot["end"] + BANK_RELEASE[1]))
        else:
            release.append((stall[1], stall[1] + drains[stall]))
    return banks, stall_of, drains


def channel_model(words, settings):
    samples = [x for pair in words for x in pair]
    corrected = track_baseline(words, settings)
    filtered = matched_filter(corrected, settings)
    margin = cfar_margin(filtered, settings)
    return samples, corrected, filtered, margin


def run_segment(stim, segment, commands, adc_from, final):
    starts = shot_starts(stim, segment, adc_from)
    shots = shot_layout(starts, adc_from, segment["end"])
    states, errors = replay_commands(commands, starts)
    stalls = long_stalls(stim, segment)
    words = segment_words(stim, segment, adc_from)

    # configuration of every word
    reset_registers = {address: spec[3] for address, spec in REGISTERS.items()}
    settings = [[settings_from(reset_registers)] * len(words) for _ in range(CHANNELS)]
    for number, (shot, state) in enumerate(zip(shots, states)):
        stop = shots[number + 1]["word"] if number + 1 < len(shots) else len(words)
        for channel in range(CHANNELS):
            config = settings_from(state["registers"][channel])
            settings[channel][shot["word"]:stop] = [config] * (stop - shot["word"])

    # echoes of every shot and channel
    signals = [channel_model([w[c] for w in words], settings[c]) for c in range(CHANNELS)]
    detected = []
    for shot, state in zip(shots, states):
        first = 2 * shot["word"]
        last = first + 2 * shot["length"] - 1
        row = []
        for channel in range(CHANNELS):
            samples, _corrected, filtered, margin = signals[channel]
            runs, determined = find_echoes(first, last, margin)
            if not shot["complete"]:
                determined = False
            echoes = [measure_echo(s, e, first, last, samples, filtered, margin) for s, e in runs]
            row.append({"echoes": echoes, "determined": determined})
        detected.append(row)

    for number, shot in enumerate(shots):
        if shot["complete"] and not all(c["determined"] for c in detected[number]):
            if final or shot["end"] + 40 < segment["end"]:
                raise StimulusError("shot %d needs samples beyond its segment" % number)
            shot["complete"] = False

    window_counts = [[min(len(c["echoes"]), 4) for c in row] for row in detected]
    enables = [[s["registers"][c][0x13] for c in range(CHANNELS)] for s in states]
    banks, stall_of, drains = bank_plan(shots, stalls, window_counts, enables,
                                           stim.ready)

    # header sampling windows for the error counts
    windows = []
    for number, shot in enumerate(shots):
        if not shot["complete"]:
            continue
        high = shot["end"] + HEADER_SAMPLE[1]
        if stall_of[number] is not None:
            high = stall_of[number][1] + drains[stall_of[number]]
        windows.append((number, (shot["end"] + HEADER_SAMPLE[0], high)))
    error_counts = [0] * len(shots)
    for edge, count, item in errors:
        for _number, window in windows:
            if overlaps(item["earliest"], item["latest"], window):
                raise StimulusError("command error of word %d may fall in either header"
                                    % item["order"])
        later = [number for number, window in windows if window[0] > edge]
        if later:
            error_counts[later[0]] += count

    # edge by which every word of the segment has left
    drained = segment["release"]
    if shots:
        drained = shots[-1]["end"] + DRAIN_MARGIN
        for stall in stalls:
            drained = max(drained, stall[1] + drains[stall])
    if final and drained > segment["end"]:
        raise StimulusError("the run ends before the last shot has drained")

    result = {"records": [], "headers": [], "windows": [], "latency": [], "echoes": [],
              "shots": [], "kept": [], "header_shots": [], "drained": drained}
    for number, (shot, state) in enumerate(zip(shots, states)):
        first = 2 * shot["word"]
        header_counts = []
        dropped = lost = 0
        window_group = []
        for channel in range(CHANNELS):
            samples, corrected, filtered, margin = signals[channel]
            echoes = detected[number][channel]["echoes"]
            bank = banks[number][channel]
            config = settings_from(state["registers"][channel])
            if bank is False:
                dropped |= 1 << channel
            if len(echoes) > 4:
                lost |= 1 << channel
            header_counts.append(min(len(echoes), 4))
            for index, echo in enumerate(echoes[:4]):
                correction, source = walk_correction(echo, state["tables"][channel],
                                                     config["peak_shift"])
                time = (echo["lead"] - correction) & 0xFFFF
                window = int(bool(bank))
                word = record_word(channel, index, state["number"], echo["clipped"], time,
                                   echo["width"], echo["peak"], window)
                last_sample = 2 * shot["length"] - 1
                after = echo["end"] + 1 if echo["end"] < last_sample else last_sample
                detail = dict(echo, shot=number, number=state["number"], channel=channel,
                              index=index, correction=correction, source=source, time=time,
                              window=window, record=word, end_edge=shot["start"] + (after >> 1))
                result["records"].append(word)
                result["echoes"].append(detail)
                result["latency"].append((detail["end_edge"], channel, index, state["number"]))
                if window:
                    pairs = window_samples(corrected, first, shot["length"], echo["start"])
                    for slot, (absent, data) in enumerate(pairs):
                        window_group.append(window_word(channel, index, slot, absent, data))
        result["shots"].append({"edge": shot["start"], "number": state["number"],
                                "complete": shot["complete"], "dropped": dropped,
                                "errors": error_counts[number], "end": shot["end"]})
        if not shot["complete"]:
            continue
        result["headers"].append(header_word(state["number"], header_counts, dropped, lost, 0,
                                             error_counts[number], len(window_group)))
        result["kept"].append(list(header_counts))
        result["header_shots"].append(number)
        result["windows"].append(window_group)
    record_drops(result, shots, stalls)
    return result


def record_drops(result, shots, stalls):
    """Drop the records that a long stall leaves no room for in the record buffer."""
    words = [(e["end_edge"], 0, e["channel"], index) for index, e in enumerate(result["echoes"])]
    words += [(shots[number]["end"], 1, 0, index)
              for index, number in enumerate(result["header_shots"])]
    words.sort()
    dropped = set()
    for low, high in stalls:
        held = [w for w in words if low - MERGE_LATENCY[0] < w[0] < high - MERGE_LATENCY[1]]
        kept = 0
        lost = []
        first_header = None
        for word in held:
            if word[1] == 1:
                if kept >= RECORD_BUFFER_WORDS + OUTPUT_SLOTS:
                    raise StimulusError("stall at edge %d drops a header" % low)
                if first_header is None and kept >= OUTPUT_SLOTS:
                    first_header = word
                kept += 1
            elif kept < RECORD_LIMIT + OUTPUT_SLOTS:
                kept += 1
            else:
                lost.append(word)
        if not lost:
            continue

        # the words that decide the outcome must be clear of the stall's edges and each other
        for word in words:
            if low - MERGE_LATENCY[1] <= word[0] <= low - MERGE_LATENCY[0]:
                raise StimulusError("a word may or may not leave before the stall at edge %d" % low)
            if word[1] == 0 and high - MERGE_LATENCY[1] <= word[0] <= high + DRAIN_MARGIN:
                raise StimulusError("a record meets the full record buffer after the stall at "
                                    "edge %d" % low)
            if word is not lost[0] and abs(word[0] - lost[0][0]) < ORDER_MARGIN:
                raise StimulusError("the first record dropped in the stall at edge %d is not "
                                    "certain" % low)
        if any(word[1] == 1 for word in held[:OUTPUT_SLOTS]) or first_header is None:
            raise StimulusError("the overflow count of the stall at edge %d has no header" % low)

        # count the drops in the first header taken from the record buffer
        header = first_header[3]
        count = min(len(lost) + ((result["headers"][header] >> 26) & 0xFF), 255)
        result["headers"][header] = (result["headers"][header] & ~(0xFF << 26)) | (count << 26)
        for word in lost:
            echo = result["echoes"][word[3]]
            if echo["window"]:
                raise StimulusError("a record with a window is dropped in the stall at edge %d"
                                    % low)
            echo["dropped"] = True
            dropped.add(word[3])
            header = result["header_shots"].index(echo["shot"])
            result["kept"][header][echo["channel"]] -= 1
    result["records"] = [word for index, word in enumerate(result["records"])
                         if index not in dropped]


def check_commands(schedule, segments, stim):
    """Every commit and packet start must fall clear of the shot starts' decision edges."""
    for item in schedule:
        if not (item["commit"] or (item["control"] and item["valid"])):
            continue
        segment = segments[item["segment"]]
        for start in shot_starts(stim, segment, segment["adc_from"]):
            if overlaps(item["earliest"], item["latest"], (start - COMMIT_LEAD + 1, start)):
                raise StimulusError("command word %d may be taken within %d edges of the "
                                    "shot start at edge %d" % (item["order"], COMMIT_LEAD, start))


def check_bist_quiet(stim, segment):
    bist = segment["bist"]
    if bist is None:
        return
    for edge in range(bist - WORDS_PER_SHOT - DRAIN_MARGIN, bist + BIST_HOLD_DELAY + 1):
        if stim.shot[edge]:
            raise StimulusError("shot at edge %d too close to the BIST start" % edge)


def simulate(stim):
    """Expected output of every segment of a run."""
    segments = find_segments(stim)
    schedule = schedule_commands(stim, segments)
    check_commands(schedule, segments, stim)
    results = []
    for number, segment in enumerate(segments):
        check_bist_quiet(stim, segment)
        commands = [item for item in schedule if item["segment"] == number]
        final = number == len(segments) - 1
        result = run_segment(stim, segment, commands, segment["adc_from"], final)
        if segment["adc_late"] != segment["adc_from"]:
            for edge in range(segment["adc_from"] - 1, segment["adc_late"] + 2):
                if stim.shot[edge]:
                    raise StimulusError("shot at edge %d while the BIST may still run" % edge)
            other = run_segment(stim, segment, commands, segment["adc_late"], final)
            for key in ("records", "headers", "windows"):
                if other[key] != result[key]:
                    raise StimulusError("output after BIST depends on the release edge")
        results.append(result)
    return {"segments": segments, "schedule": schedule, "results": results}
