#!/usr/bin/env python3
"""Spare list with one used spare unlisted."""

import re
import sys

list_path, list_target = sys.argv[1:]
print(f"reading {list_path}")
with open(list_path) as stream:
    lines = stream.readlines()

# Find the used spares and their pin lines
used = {}
pin_lines = {}
for line in lines:
    words = line.split()
    if words[:1] == ["cell"] and words[6:] == ["used"]:
        used[words[2]] = words[1]
    elif words[:1] == ["pin"] and len(words) == 4:
        pin_lines.setdefault(words[1], []).append(words[3])
print(f"used spares: {len(used)}")

# Pick the first used spare with a pin off its own tie nets
# Only such a spare breaks the rules of an unused one, so the check can
# find it once its mark and pin lines are gone.
chosen = None
for name, group in used.items():
    own_tie = re.compile(rf"spare_{re.escape(group)}_tie\d+")
    if any(net != "-" and not own_tie.fullmatch(net) for net in pin_lines.get(name, [])):
        chosen = name
        break
if chosen is None:
    print(f"FAIL {list_path} has no used spare with a pin off its own tie nets")
    sys.exit(1)

# Copy the list without its mark and pin lines
with open(list_target, "w") as target:
    for line in lines:
        words = line.split()
        if words[:1] == ["pin"] and words[1:2] == [chosen]:
            continue
        if words[:1] == ["cell"] and words[2:3] == [chosen]:
            line = " ".join(words[:6]) + "\n"
        target.write(line)
print(f"unmarking used spare {chosen} and removing its {len(pin_lines.get(chosen, []))} pin lines")
print(f"wrote {list_target}")
