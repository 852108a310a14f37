#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_files.py  RTL file list of a level, for the flow
# ----------------------------------------------------------------------------
import json
import sys
from pathlib import Path

design = Path(sys.argv[1]).resolve()
root = design.parent.parent
files = json.loads(design.read_text())["files"]
print(" ".join(str(root / name) for name in files))
