#!/usr/bin/env python3
# Layout of a sign-off run

import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(text):
    print(f"signoff_layout: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that a sign-off run read a given DEF, so that its parasitics belong to that layout.")
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Read the run's record of its inputs
    report = Path(args.run) / "report.json"
    if not report.is_file():
        fail(f"cannot read {report}; run the sign-off command on this layout first (make signoff), "
             "or name the folder of such a run")
    try:
        record = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report} is no JSON: {error}")
    inputs = record.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{report} lists no inputs")
    layouts = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    if not layouts:
        fail(f"{report} lists no DEF among its inputs")

    # Compare the layout
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    matched = [name for name, recorded in layouts.items() if recorded == digest]
    if not matched:
        fail(f"the run in {args.run} read {', '.join(f'{name} (sha256 {value[:12]})' for name, value in layouts.items())}, "
             f"not {args.def_file} (sha256 {digest[:12]})")
    print(f"signoff_layout: the run in {args.run} (verdict {record.get('verdict', 'unknown')}) read this layout "
          f"as {matched[0]}, sha256 {digest[:12]}")


if __name__ == "__main__":
    main()
