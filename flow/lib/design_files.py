#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Print the RTL source list for synthesis
# ============================================================================

import json
import pathlib
import sys


def rtl_files(root):
    design = root / "design.json"
    if design.exists():
        data = json.loads(design.read_text())
        files = data.get("files", {})
        if isinstance(files, dict):
            files = files.get("rtl", [])
        return [str(root / name) for name in files]
    return [str(path) for path in sorted((root / "rtl").glob("*.sv"))]


if __name__ == "__main__":
    root = pathlib.Path(sys.argv[1]).resolve()
    files = rtl_files(root)
    if not files:
        sys.exit("no RTL files found under " + str(root))
    print(" ".join(files))
