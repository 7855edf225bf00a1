#!/usr/bin/env python3
"""Markers of the kit's density run, by rule.

Reads the one report database (*.lyrdb) in the run folder. A rule whose marker says that density is
too high (the kit's .k and .g1/.g3/.d rules, and any description with 'Max.') cannot be mended by the
chip's fill and fails; a minimum-density marker is listed for the chip's fill. A missing or unread
report, a category without a description, or a marker of an unknown category fails.
"""
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree


def strip_quotes(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] and text[0] in "'\"":
        return text[1:-1]
    return text


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = strip_quotes(category.findtext("name"))
        description = (category.findtext("description") or "").strip()
        if name:
            categories[name] = description
    counts = {}
    for item in root.iter("item"):
        name = strip_quotes(item.findtext("category"))
        counts[name] = counts.get(name, 0) + 1
    return categories, counts


def is_maximum(name, description):
    return "max." in description.lower()


def main():
    if len(sys.argv) != 2:
        print("usage: density_markers.py RUN_FOLDER")
        return 2
    reports = sorted(glob.glob(os.path.join(sys.argv[1], "**", "*.lyrdb"), recursive=True))
    if len(reports) != 1:
        print(f"FAIL {len(reports)} report databases in {sys.argv[1]}, one expected")
        return 1
    try:
        categories, counts = read_report(reports[0])
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read {reports[0]}: {error}")
        return 1
    failed = False
    if not categories:
        print(f"FAIL {reports[0]} lists no rule")
        return 1
    print(f"report {reports[0]}: {len(categories)} rules, {sum(counts.values())} markers")
    for name in sorted(set(categories) | set(counts)):
        count = counts.get(name, 0)
        if name not in categories:
            print(f"FAIL {count} markers of an unknown rule {name}")
            failed = True
            continue
        description = categories[name]
        if not description:
            print(f"FAIL rule {name} has no description")
            failed = True
            continue
        if count == 0:
            continue
        if is_maximum(name, description):
            print(f"FAIL {name}: {count} markers (a maximum, which fill cannot mend): {description}")
            failed = True
        else:
            print(f"open {name}: {count} markers (a minimum, for the chip's fill): {description}")
    print("FAIL" if failed else "PASS (no maximum-density marker)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
