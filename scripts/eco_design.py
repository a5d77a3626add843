"""Write the design file of a patched copy of the rtl and bench.

The copy keeps the project's layout below its folder, so every rtl and bench
path of the design file gets the folder as a prefix.
"""
import json
import sys
from pathlib import Path


def main():
    source = Path(sys.argv[1])
    folder = Path(sys.argv[2])
    design = json.loads(source.read_text())
    prefix = folder.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            sys.exit(f"eco_design: {name} is missing from the copy")
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
