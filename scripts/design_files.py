#!/usr/bin/env python3
import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
