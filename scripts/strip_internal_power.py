#!/usr/bin/env python3
# ============================================================================
# strip_internal_power.py : copy a Liberty view without internal power
# ============================================================================
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
kept = []
depth = 0
skipping = False
for line in lines:
    if not skipping and line.strip().startswith("internal_power"):
        skipping = True
        depth = 0
    if skipping:
        depth += line.count("{") - line.count("}")
        if depth <= 0 and "}" in line:
            skipping = False
        continue
    kept.append(line)
open(target, "w").writelines(kept)
