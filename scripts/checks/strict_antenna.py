#!/usr/bin/env python3
"""Antenna ratios of a GDS by the kit's antenna deck, read at each metal step"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck clears a gate's ratio when any diode sits on its whole net, even one
# that only a higher metal joins. These edits judge each metal step with the diodes
# that are joined up to that step, and drop the net-wide diode flag.
EDITS = [
    (re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0"),
    (re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\)"), "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"FAIL strict_antenna: {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = pattern.subn(replacement, text)
        if count != 1:
            fail(f"{kit_deck} changed: '{pattern.pattern}' found {count} times, not once")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        fail(f"{kit_deck} changed: script_dir set {count} times, not once")
    deck.write_text(text)


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        values = [value.text or "" for value in item.iterfind("values/value")]
        shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), "")
        ratios = [float(found) for found in re.findall(r"\[#sum_\w+\] float: ([-\d.e+]+)", " ".join(values))]
        if not shape or not ratios:
            fail(f"unparsed marker of {rule} in {report}: {' | '.join(values)[:200]}")
        markers.append((rule, item.findtext("cell", ""), shape.split(":", 1)[1].strip(), max(ratios)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--limit", type=float, default=200.0, help="cumulative ratio limit (the kit's Ant.b)")
    parser.add_argument("--out", default="build/checks/strict_antenna")
    parser.add_argument("--minutes", type=float, default=90)
    arguments = parser.parse_args()

    gds = Path(arguments.gds)
    if not gds.is_file():
        fail(f"GDS {gds} is missing")
    kit_deck = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        fail(f"kit deck {kit_deck} is missing")
    # KLayout takes a relative report path from the GDS's folder
    gds = gds.resolve()
    out = Path(arguments.out).resolve() / arguments.top
    out.mkdir(parents=True, exist_ok=True)
    deck, report, log = out / "strict.drc", out / "antenna.lyrdb", out / "antenna.log"
    report.unlink(missing_ok=True)
    write_deck(kit_deck, deck)

    # Run the deck on the whole layout
    print(f"running the antenna deck on {gds} ({arguments.top}), log in {log}", flush=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.minutes * 60)
    except FileNotFoundError:
        fail("klayout is missing")
    except subprocess.TimeoutExpired:
        fail(f"the deck had not finished after {arguments.minutes:g} minutes")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "Executing rule Ant.i" not in text or not report.is_file():
        fail(f"the deck did not run to its end (exit {result.returncode}); see {log}")

    # Judge every marker of the cumulative metal and via rules
    markers = read_markers(report)
    over = [marker for marker in markers if marker[3] > arguments.limit]
    others = [marker for marker in markers if not re.match(r"Ant\.[bd]_", marker[0])]
    for rule, cell, shape, ratio in markers:
        print(f"{rule:18} {cell:14} ratio {ratio:8.1f}  gate {shape}")
    print(f"{len(markers)} markers, {len(over)} over the ratio limit of {arguments.limit:g}, {len(others)} of other rules")
    if over or others:
        fail(f"{len(over) + len(others)} markers")
    print("PASS strict_antenna")


if __name__ == "__main__":
    main()
