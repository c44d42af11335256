#!/usr/bin/env python3
# Sign-off summary

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    for level in args.levels:
        log = os.path.join(args.out, f"signoff_{level}.log")
        verdict = "no log"
        if os.path.isfile(log):
            found = re.findall(r"^(SIGNOFF \w+)", open(log).read(), re.M)
            verdict = found[-1] if found else "no verdict"
        rows.append((f"signoff {level}", verdict, verdict == "SIGNOFF PASS"))
    for check in args.checks:
        report = os.path.join(args.out, f"{check}.rpt")
        verdict = "no report"
        if os.path.isfile(report):
            lines = open(report).read().strip().split("\n")
            match = re.fullmatch(r"\S+: (PASS|FAIL|NOT LIMITED)", lines[-1]) if lines else None
            verdict = match.group(1) if match else "unreadable report"
        rows.append((check, verdict, verdict in ("PASS", "NOT LIMITED")))

    failed = [name for name, verdict, passed in rows if not passed]
    unlimited = [name for name, verdict, passed in rows if verdict == "NOT LIMITED"]
    lines = ["Sign-off summary", ""]
    lines.extend(f"{name:<20}  {verdict}" for name, verdict, passed in rows)
    lines.append("")
    lines.append(f"summary: {len(rows) - len(failed) - len(unlimited)} passed, {len(failed)} failed, "
                 f"{len(unlimited)} with no limit to check")
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "summary.rpt"), "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"summary: FAIL, the script stopped: {error!r}")
        sys.exit(1)
