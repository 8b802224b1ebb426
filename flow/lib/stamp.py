#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash of a flow stage's inputs
# ============================================================================

"""Write STAMP with the hashes of the given files and values.

The stamp is rewritten only when its content changes, so make sees a new
date exactly when an input changed in content, whatever the file dates.
Arguments of the form NAME=VALUE are hashed as text, others as files.
Files are named relative to the working directory, so that a checkout in
another folder finds its stamps unchanged.
"""

import hashlib
import os
import pathlib
import sys


def main(arguments):
    stamp = pathlib.Path(arguments[0])
    lines = []
    for item in arguments[1:]:
        path = pathlib.Path(item)
        if "=" in item and not path.exists():
            digest = hashlib.sha256(item.encode()).hexdigest()
        elif path.is_file():
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
        else:
            sys.exit(f"stamp.py: input {item} does not exist")
        name = os.path.relpath(item) if path.is_file() else item
        lines.append(f"{digest}  {name}")
    text = "\n".join(lines) + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"inputs of {stamp.stem} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
