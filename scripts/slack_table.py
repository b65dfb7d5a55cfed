#!/usr/bin/env python3
# Slack table of two sign-off runs

import argparse
import json
import re


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "hold", "recovery", "removal"):
            continue
        match = re.match(r"(-?[0-9.]+) ns", item["text"])
        if not match:
            raise SystemExit(f"slack table: unparsed item {item['name']}: {item['text']}")
        found[(mode, corner, kind)] = float(match.group(1))
    if not found:
        raise SystemExit(f"slack table: {path} has no slack items")
    return found


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of two sign-off runs side by side")
    parser.add_argument("before", help="report.json of the earlier run")
    parser.add_argument("after", help="report.json of the later run")
    arguments = parser.parse_args()
    before = slacks(arguments.before)
    after = slacks(arguments.after)
    if set(before) != set(after):
        raise SystemExit("slack table: the runs report different modes, corners or checks")
    print(f"{'mode':6} {'corner':18} {'check':9} {'before':>8} {'after':>8} {'change':>8}")
    for key in sorted(before):
        mode, corner, kind = key
        print(f"{mode:6} {corner:18} {kind:9} {before[key]:8.3f} {after[key]:8.3f} {after[key] - before[key]:+8.3f}")


if __name__ == "__main__":
    main()
