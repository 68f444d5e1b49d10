#!/usr/bin/env python3
# ============================================================================
# trace.py : one line per clock edge of a rumur counterexample
# ============================================================================

import re
import sys

# fields worth reading in a trace of either model
FIELDS = (r"input\.(valid|write|group|row|tag|base|empty)$|\.write\.valid$|entry|"
          r"(first|second)_check\.(valid|link|repeat|fault)$|grant\.(valid|port|slot|first|announce|index)$|"
          r"slot\[\d\]\.(busy|ready|final|written|closed|length)$|"
          r"port\[\d\]\.(busy|slot|flit|next_valid|next|done|take|has|offer|unknown|cand)$|"
          r"result\.(valid|port|found|slot)$|marked|failed|request\[\d\]\.(valid|eligible|index)$|"
          r"buffer\.(valid|waiting|void)$|lane\[\d\]\.(valid|slot|row|half\[\d\]|last)$|"
          r"egress\[\d\]\.(state|flit|held\[\d\])$|verdict\[\d\]\.(valid|row)$|answer\[\d\]\.valid$")


def main():
    path = sys.argv[1]
    keep = re.compile(sys.argv[2] if len(sys.argv) > 2 else FIELDS)
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startstate")]
    if not starts:
        sys.exit(f"{path}: no trace")
    for message in lines[:starts[0]]:
        if message.startswith("\t") and "explored" not in message and "proved" not in message:
            print(message.strip())
    edge = 0
    changes = []
    head = ""
    for line in lines[starts[0]:] + ["End"]:
        if line.startswith(("Rule", "Startstate", "End")):
            if head:
                shown = " ".join(f"{name.removeprefix('s.').removeprefix('b.')}={value}"
                                 for name, value in changes
                                 if keep.search(name) and value != "Undefined")
                print(f"{edge:3d} {head} {shown}" if edge else f"{head}")
            if line.startswith("End"):
                break
            edge += line.startswith("Rule")
            head = re.sub(r'Rule "clock", | fired\.', "", line)
            changes = []
            continue
        match = re.match(r"^\s*(\S+):(.*)$", line)
        if match:
            changes.append((match.group(1), match.group(2)))


if __name__ == "__main__":
    main()
