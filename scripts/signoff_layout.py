#!/usr/bin/env python3
# Layout of a sign-off run

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def fail(text):
    print(f"signoff_layout: FAIL: {text}")
    sys.exit(1)


def read_config(path, seen=None):
    """Merge a sign-off configuration with the files that it includes."""
    seen = seen if seen is not None else set()
    if path in seen:
        fail(f"{path} includes itself")
    seen.add(path)
    try:
        text = (PROJECT / path).read_text()
    except OSError as error:
        fail(f"cannot read the configuration {path}: {error}")
    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is no TOML: {error}")
    merged = {"vars": {}, "files": {}}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        part = read_config(include, seen)
        for table in ("vars", "files"):
            merged[table].update(part[table])
        merged.setdefault("name", part.get("name"))
    for table in ("vars", "files"):
        merged[table].update(config.get(table, {}))
    if "name" in config:
        merged["name"] = config["name"]
    return merged


def expand(text, values):
    def replace(match):
        key = match.group(1) or match.group(2)
        if key in values:
            return str(values[key])
        if key in os.environ:
            return os.environ[key]
        fail(f"no value for ${key} in {text}")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, text)


def find_config(name):
    """Name the configuration in signoff/ whose run carries this name."""
    found = []
    for path in sorted((PROJECT / "signoff").glob("*.toml")):
        relative = str(path.relative_to(PROJECT))
        if relative.endswith(".limits.toml") or relative.endswith(".sources.toml"):
            continue
        config = read_config(relative)
        if expand(config.get("name") or path.stem, config["vars"]) == name:
            found.append(relative)
    if len(found) != 1:
        fail(f"{len(found)} configurations in signoff/ carry the name {name}: {', '.join(found) or 'none'}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Check that a sign-off run read a given DEF as the layout that "
                                     "its configuration names, so that its parasitics belong to that layout.")
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the run's configuration, relative to the project "
                        "(found from the run's name if not given)")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="a [vars] entry as the run was given it")
    parser.add_argument("--file", default="def", help="the [files] entry to compare (def or gds)")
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
    name = record.get("name")
    if not name:
        fail(f"{report} gives no configuration name")

    # Name the layout entry of the configuration
    config_path = args.config or find_config(name)
    config = read_config(config_path)
    values = dict(config["vars"])
    for define in args.defines:
        key, _, value = define.partition("=")
        if not key or not _:
            fail(f"-D {define} is not NAME=VALUE")
        values[key] = value
    config_name = expand(config.get("name") or Path(config_path).stem, values)
    if config_name != name:
        fail(f"the run in {args.run} is of {name}, not of {config_name} ({config_path})")
    if args.file not in config["files"]:
        fail(f"{config_path} has no [files] {args.file}")
    entry = os.path.normpath(expand(config["files"][args.file], values))
    if entry not in inputs:
        listed = ", ".join(key for key in inputs if key.endswith(Path(entry).suffix)) or "none"
        fail(f"the run in {args.run} lists no input {entry}, which {config_path} names as its {args.file}; "
             f"it lists {listed}")

    # Compare the layout
    try:
        digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    if inputs[entry] != digest:
        others = [key for key, value in inputs.items() if value == digest]
        also = f"; the run lists it as {', '.join(others)}, which is not its {args.file}" if others else ""
        fail(f"the run in {args.run} read {entry} (sha256 {inputs[entry][:12]}) as its {args.file}, "
             f"not {args.def_file} (sha256 {digest[:12]}){also}")
    print(f"signoff_layout: the run in {args.run} of {name} (verdict {record.get('verdict', 'unknown')}) read this "
          f"file as its {args.file}, {entry}, sha256 {digest[:12]}")


if __name__ == "__main__":
    main()
