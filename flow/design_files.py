#!/usr/bin/env python3
"""RTL file list of a design, one file a line."""

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
for name in design["files"]:
    print(name)
