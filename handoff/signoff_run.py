#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check that a sign-off run judged the hand-off's layout.")
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--def", dest="def_file", required=True, help="the hand-off's DEF")
    parser.add_argument("--whole", action="store_true", help="the run must be a whole run")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff run: FAIL {args.report} can't be read: {error}")

    failures = []
    layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    wanted = sha256(args.def_file)
    if not layouts:
        failures.append(f"{args.report} names no DEF among its inputs")
    elif wanted not in layouts.values():
        failures.append(f"the run judged {', '.join(layouts)}, whose content is not that of {args.def_file}")
    verdict = report.get("verdict", "")
    if args.whole and verdict not in ("PASS", "OPEN", "FAIL"):
        failures.append(f"the run's verdict is '{verdict}', not that of a whole run")

    figures = report.get("figures", {})
    print(f"signoff run: {report.get('name', '?')} verdict {verdict or '?'}, layout {', '.join(layouts) or 'none'}")
    for name in sorted(figures):
        if name.startswith(("ir_", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "power_")):
            print(f"signoff run: figure {name} {figures[name]}")
    for failure in failures:
        print(f"signoff run: FAIL {failure}")
    print("SIGNOFF RUN " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
