#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py: one verdict over every level and check
# ============================================================================
"""Usage: signoff_summary.py [--since STAMP] --level NAME=REPORT [--exit NAME=CODE]
                             ... --check NAME=CODE ...

Each level's verdict is read from the report.json of its sign-off run, and
each check's result from its exit code. Prints one line, SIGNOFF SUMMARY PASS
or FAIL, and exits 0 only when every level reads PASS and every check passed.
"""

import argparse
import json
import os
import sys

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")


def named_value(text):
    name, sep, value = text.partition("=")
    if not sep or not name or not value:
        raise argparse.ArgumentTypeError(f"NAME=VALUE expected, not '{text}'")
    return name, value


def exit_code(text):
    try:
        return int(text)
    except ValueError:
        return None


# ----------------------------------------------------------------------------
# Level verdicts
# ----------------------------------------------------------------------------
# A report no newer than the stamp was left by an earlier run, which the
# sign-off command did not replace, so the run is taken as missing.
def level_verdict(name, path, since):
    if not os.path.isfile(path):
        return "missing", f"no report {path}"
    if since is not None and os.path.getmtime(path) <= since:
        return "missing", f"{path} is older than this sign-off"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return "unreadable", f"{path}: {error}"
    if not isinstance(report, dict):
        return "unreadable", f"{path} holds no report object"
    if report.get("name") != name:
        return "unreadable", f"{path} is the report of '{report.get('name')}', not of {name}"
    verdict = report.get("verdict")
    if verdict not in VERDICTS:
        return "unreadable", f"{path} reads the verdict '{verdict}', which is none of {', '.join(VERDICTS)}"
    return verdict, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--since", help="file written before the first run")
    parser.add_argument("--level", type=named_value, action="append", default=[], required=True)
    parser.add_argument("--exit", type=named_value, action="append", default=[])
    parser.add_argument("--check", type=named_value, action="append", default=[])
    args = parser.parse_args()

    since = None
    if args.since is not None:
        if not os.path.isfile(args.since):
            sys.exit(f"signoff_summary: no stamp {args.since}")
        since = os.path.getmtime(args.since)

    levels = [name for name, _ in args.level]
    run_codes = dict(args.exit)
    for name in run_codes:
        if name not in levels:
            sys.exit(f"signoff_summary: --exit names {name}, which is no level")

    results = []
    failed = False
    for name, path in args.level:
        verdict, reason = level_verdict(name, path, since)
        if name in run_codes:
            code = exit_code(run_codes[name])
            if code is None:
                verdict, reason = "unreadable", f"the exit code '{run_codes[name]}' is no number"
            elif code != 0 and verdict == "PASS":
                verdict, reason = f"PASS (exit {code})", "the run exited with an error"
        if verdict != "PASS":
            failed = True
            print(f"{name}: {verdict}" + (f", {reason}" if reason else ""))
        results.append(f"{name} {verdict}")

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    for name, text in args.check:
        code = exit_code(text)
        if code == 0:
            results.append(f"{name} pass")
            continue
        failed = True
        reason = f"exit {code}" if code is not None else f"the exit code '{text}' is no number"
        print(f"{name}: fail, {reason}")
        results.append(f"{name} fail")

    print(f"SIGNOFF SUMMARY {'FAIL' if failed else 'PASS'}: {', '.join(results)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
