"""Write the design file of a patched copy of the rtl and bench.

The copy keeps the project's layout below its folder, so every rtl and bench
path of the design file gets the folder as a prefix. A release can drop bench
runs of the shared list and add its own, which the older benches do not have.
"""
import argparse
import json
from pathlib import Path

# signoff's bar on the bench runs of one design
MAX_RUNS = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("--drop", nargs="*", default=[], help="bench plusargs entries to leave out")
    parser.add_argument("--add", nargs="*", default=[], help="bench plusargs entries of this release")
    args = parser.parse_args()

    design = json.loads(Path(args.source).read_text())
    folder = Path(args.folder)
    prefix = folder.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing from the copy")

    runs = bench["plusargs"]
    for entry in args.drop:
        if entry not in runs:
            raise SystemExit(f"eco_design: {entry} is not a bench run of {args.source}")
    runs = [entry for entry in runs if entry not in args.drop]
    for entry in args.add:
        if entry in runs:
            raise SystemExit(f"eco_design: {entry} is already a bench run")
        runs.append(entry)
    if len(runs) > MAX_RUNS:
        raise SystemExit(f"eco_design: {len(runs)} bench runs, above the {MAX_RUNS} that sign-off takes")
    bench["plusargs"] = runs
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
