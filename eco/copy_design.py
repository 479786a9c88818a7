#!/usr/bin/env python3
"""Write the design description of the patched copy: RTL and bench from the copy, with every
vector folder of the release and the coding cases."""

import json
import sys
from pathlib import Path

source, copy, target = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.loads(Path(source).read_text())


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
Path(target).write_text(json.dumps(design, indent=2) + "\n")
